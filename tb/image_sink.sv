// Image stream sink that compares every beat with the model's image

`timescale 1ns/1ps

module image_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic        tuser
);

  import tb_pkg::*;

  // Expected beats are {tuser, tlast, tdata}.
  logic [33:0] expected[$];
  int unsigned ready_percent = 100;
  bit hold_ready = 1'b0;
  bit armed = 1'b0;
  longint cycle = 0;
  longint beats_taken = 0;
  longint frame_beat = 0;
  longint frames_done = 0;
  longint last_beat_cycle = 0;

  logic        held_valid = 1'b0;
  logic [33:0] held_beat = '0;
  bit          reset_seen = 1'b0;

  initial
    tready = 1'b0;

  // Expected beats of the frame being cut are dropped with rst_n.
  task automatic discard();
    expected.delete();
    frame_beat = 0;
  endtask

  always @(negedge rst_n)
    reset_seen = 1'b1;

  initial begin
    bit taken;
    logic [33:0] beat;
    logic [33:0] want;
    forever begin
      want = '0;
      @(negedge clk);
      beat = {tuser, tlast, tdata};
      taken = tvalid && tready;

      // A beat on offer stays, unchanged, until it is taken
      if (armed && rst_n && !reset_seen && held_valid) begin
        if (!tvalid)
          error($sformatf("image_tvalid fell before beat %0d was taken", frame_beat));
        else if (beat !== held_beat)
          error($sformatf("image beat %0d changed while it waited: 0x%09x became 0x%09x", frame_beat, held_beat, beat));
      end
      held_valid = rst_n && tvalid && !tready;
      held_beat = beat;
      reset_seen = !rst_n;

      if (armed && !rst_n && tvalid)
        error("image_tvalid is high while rst_n is asserted");

      if (armed && rst_n && taken) begin
        if (expected.size() == 0) begin
          error($sformatf("image beat 0x%09x arrived when none was expected", beat));
        end else begin
          want = expected.pop_front();
          if (beat !== want) begin
            error($sformatf("image beat %0d of frame %0d: got tuser %b tlast %b tdata 0x%08x, expected tuser %b tlast %b tdata 0x%08x",
                            frame_beat, frames_done, beat[33], beat[32], beat[31:0], want[33], want[32], want[31:0]));
          end
        end
        beats_taken++;
        frame_beat++;
        if (want[32]) begin
          frames_done++;
          frame_beat = 0;
          last_beat_cycle = cycle + 1;
        end
      end

      @(posedge clk);
      cycle++;
      #(HOLD_NS);
      tready = !hold_ready && $urandom_range(99) < ready_percent;
    end
  end

endmodule
