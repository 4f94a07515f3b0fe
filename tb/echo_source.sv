// Echo stream source with optional idle cycles between beats

`timescale 1ns/1ps

module echo_source (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast
);

  import tb_pkg::*;

  logic [32:0] beats[$];
  int unsigned gap_percent = 0;
  bit flush_request = 1'b0;
  longint cycle = 0;
  longint taken_count = 0;
  bit header_next = 1'b1;
  longint header_cycles[$];
  realtime header_times[$];
  longint last_tlast_cycle = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  task automatic push(input logic [32:0] beat);
    beats.push_back(beat);
  endtask

  task automatic flush();
    flush_request = 1'b1;
    while (flush_request)
      @(posedge clk);
  endtask

  initial begin
    bit taken;
    forever begin
      @(negedge clk);
      taken = tvalid && tready;
      @(posedge clk);
      cycle++;
      #(HOLD_NS);
      if (taken) begin
        taken_count++;
        if (header_next) begin
          header_cycles.push_back(cycle);
          header_times.push_back($realtime - HOLD_NS);
        end
        header_next = tlast;
        if (tlast)
          last_tlast_cycle = cycle;
        void'(beats.pop_front());
      end
      if (flush_request) begin
        beats.delete();
        header_next = 1'b1;
        tvalid = 1'b0;
        flush_request = 1'b0;
      end else if (taken || !tvalid) begin
        // A beat that is shown stays until it is taken.
        if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
          tvalid = 1'b1;
          {tlast, tdata} = beats[0];
        end else begin
          tvalid = 1'b0;
        end
      end
    end
  end

endmodule
