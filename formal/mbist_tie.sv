// The monitor's MBIST enables against the gate enables of RTL 3 itself
module mbist_tie (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [511:0] bank_read_data,
  input logic [63:0]  ping_a_rdata,
  input logic [63:0]  ping_b_rdata
);

  mbist u_mbist (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .bank_read_data     (bank_read_data),
    .ping_a_rdata       (ping_a_rdata),
    .ping_b_rdata       (ping_b_rdata),
    .done               (),
    .fail               (),
    .bist_en            (),
    .bank_bist_enable   (),
    .bank_bist_write    (),
    .bank_bist_read     (),
    .bank_bist_addr     (),
    .bank_bist_wdata    (),
    .ping_bist_a_enable (),
    .ping_bist_a_write  (),
    .ping_bist_a_read   (),
    .ping_bist_a_addr   (),
    .ping_bist_a_wdata  (),
    .ping_bist_b_enable (),
    .ping_bist_b_write  (),
    .ping_bist_b_read   (),
    .ping_bist_b_addr   (),
    .ping_bist_b_wdata  ()
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The monitor's enables, taken from RTL 3's own state
  logic reload;
  logic sequencer_enable;
  logic collar_gate_enable;
  logic collar_enable_next;
  logic [44:0] sequencer_reload;

  mbist_enables u_enables (
    .rst_n              (rst_n),
    .start              (start),
    .bist_en            (u_mbist.bist_en),
    .running            (u_mbist.running),
    .draining           (u_mbist.draining),
    .drain_count        (u_mbist.drain_count),
    .collar_enable      (u_mbist.collar_enable),
    .reload             (reload),
    .sequencer_enable   (sequencer_enable),
    .collar_gate_enable (collar_gate_enable),
    .collar_enable_next (collar_enable_next),
    .sequencer_reload   (sequencer_reload)
  );

  // The gates pass every edge here, so a register is checked only where its
  // gate is open in RTL 3.
  always_ff @(posedge clk) begin
    if (started && $past(rst_n) && rst_n && $past(sequencer_enable)) begin
      collar_enable_loads: assert (u_mbist.collar_enable == $past(collar_enable_next));
    end
  end

  always_comb begin
    sequencer_gate: assert (u_mbist.u_gate.enable == sequencer_enable);
  end

  // The reload branch of RTL 3
  logic [44:0] sequencer_state;

  assign sequencer_state = {u_mbist.running, u_mbist.element, u_mbist.step, u_mbist.second_operation,
                            u_mbist.draining, u_mbist.drain_count, u_mbist.done,
                            u_mbist.seq_clear, u_mbist.seq_write, u_mbist.seq_read, u_mbist.seq_down,
                            u_mbist.seq_repeat, u_mbist.seq_data, u_mbist.seq_step,
                            u_mbist.fail};

  gate_check #(
    .WIDTH (45)
  ) u_sequencer (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (1'b1),
    .compare (reload),
    .value   (sequencer_state),
    .load    (sequencer_reload)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_bank_collar
    logic [67:0] state;

    assign state = {u_mbist.gen_collar[b].u_collar.cmd_clear, u_mbist.gen_collar[b].u_collar.cmd_write,
                    u_mbist.gen_collar[b].u_collar.cmd_read, u_mbist.gen_collar[b].u_collar.cmd_down,
                    u_mbist.gen_collar[b].u_collar.cmd_repeat, u_mbist.gen_collar[b].u_collar.cmd_data,
                    u_mbist.gen_collar[b].u_collar.cmd_step,
                    u_mbist.gen_collar[b].u_collar.pin_enable, u_mbist.gen_collar[b].u_collar.pin_write,
                    u_mbist.gen_collar[b].u_collar.pin_read, u_mbist.gen_collar[b].u_collar.pin_b_read,
                    u_mbist.gen_collar[b].u_collar.pin_address, u_mbist.gen_collar[b].u_collar.pin_data,
                    u_mbist.gen_collar[b].u_collar.read_delayed[1], u_mbist.gen_collar[b].u_collar.b_read_delayed[1],
                    u_mbist.gen_collar[b].u_collar.data_delayed[1],
                    u_mbist.gen_collar[b].u_collar.check_a, u_mbist.gen_collar[b].u_collar.check_b,
                    u_mbist.gen_collar[b].u_collar.expected,
                    u_mbist.gen_collar[b].u_collar.mismatch_a, u_mbist.gen_collar[b].u_collar.mismatch_b,
                    u_mbist.gen_collar[b].u_collar.fail};

    always_comb begin
      collar_gate: assert (u_mbist.gen_collar[b].u_collar.u_gate.enable == collar_gate_enable);
    end

    gate_check #(
      .WIDTH (68)
    ) u_collar (
      .clk     (clk),
      .rst_n   (rst_n),
      .started (started),
      .enable  (1'b1),
      .compare (reload),
      .value   (state),
      .load    (68'd0)
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_ping_collar
    logic [47:0] state;

    assign state = {u_mbist.gen_ping_collar[i].u_collar.cmd_clear, u_mbist.gen_ping_collar[i].u_collar.cmd_write,
                    u_mbist.gen_ping_collar[i].u_collar.cmd_read, u_mbist.gen_ping_collar[i].u_collar.cmd_down,
                    u_mbist.gen_ping_collar[i].u_collar.cmd_repeat, u_mbist.gen_ping_collar[i].u_collar.cmd_data,
                    u_mbist.gen_ping_collar[i].u_collar.cmd_step,
                    u_mbist.gen_ping_collar[i].u_collar.pin_enable, u_mbist.gen_ping_collar[i].u_collar.pin_write,
                    u_mbist.gen_ping_collar[i].u_collar.pin_read, u_mbist.gen_ping_collar[i].u_collar.pin_b_read,
                    u_mbist.gen_ping_collar[i].u_collar.pin_address, u_mbist.gen_ping_collar[i].u_collar.pin_data,
                    u_mbist.gen_ping_collar[i].u_collar.check_a, u_mbist.gen_ping_collar[i].u_collar.check_b,
                    u_mbist.gen_ping_collar[i].u_collar.expected,
                    u_mbist.gen_ping_collar[i].u_collar.mismatch_a, u_mbist.gen_ping_collar[i].u_collar.mismatch_b,
                    u_mbist.gen_ping_collar[i].u_collar.fail};

    always_comb begin
      collar_gate: assert (u_mbist.gen_ping_collar[i].u_collar.u_gate.enable == collar_gate_enable);
    end

    gate_check #(
      .WIDTH (48)
    ) u_collar (
      .clk     (clk),
      .rst_n   (rst_n),
      .started (started),
      .enable  (1'b1),
      .compare (reload),
      .value   (state),
      .load    (48'd0)
    );
  end

endmodule
