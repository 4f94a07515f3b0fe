// RTL 3's MBIST gate enables, from the state of either RTL version
module mbist_enables (
  input  logic       rst_n,
  input  logic       start,
  input  logic       bist_en,
  input  logic       running,
  input  logic       draining,
  input  logic [3:0] drain_count,
  input  logic       collar_enable,
  output logic       reload,
  output logic       sequencer_enable,
  output logic       collar_gate_enable,
  output logic       collar_enable_next,
  output logic [44:0] sequencer_reload
);

  assign reload           = rst_n && !bist_en;
  assign sequencer_enable = start || running || draining || reload;

  // collar_enable loads behind the sequencer gate
  always_comb begin
    if (reload) begin
      collar_enable_next = start;
    end else if (start && !running && !draining) begin
      collar_enable_next = 1'b1;
    end else if (draining && drain_count == 4'd1) begin
      collar_enable_next = 1'b0;
    end else begin
      collar_enable_next = collar_enable;
    end
  end

  assign collar_gate_enable = collar_enable || reload;

  // What the reload branch gives the sequencer's flops, in the order of
  // sequencer_state (the collars' flops all take 0)
  assign sequencer_reload = {start, 3'd0, 9'd0, 1'b0,
                             1'b0, 4'd0, 1'b0,
                             start, 1'b0, 1'b0, 1'b0,
                             1'b0, 1'b0, 9'd0,
                             10'd0};

endmodule
