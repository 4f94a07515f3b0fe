// Memory test of the netlist through the TAP alone, with PWR_CTRL left at its reset value

`timescale 1ns/1ps

module mbist_tb;

  `include "harness.svh"
  `include "sram_hooks.svh"

  localparam int MBIST_BITS = 12;
  localparam int DONE_LIMIT = 8000;

  initial begin
    logic [63:0] bits;
    logic [11:0] expected;
    longint start;
    int stuck_macro;
    int stuck_address;
    int stuck_bit;
    int stuck_value;

    fork
      begin
        #(300_000.0);
        error("watchdog: run still going after 300 us");
        finish_run();
      end
    join_none

    // +stuck_macro=N sticks one bit of macro N, in the order of the fail bits, and the test must flag it.
    stuck_macro = -1;
    stuck_address = 77;
    stuck_bit = 5;
    stuck_value = 0;
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    expected = 12'h001;
    if (stuck_macro >= 0) begin
      expected |= 12'h002 | (12'h004 << stuck_macro);
      $display("RESULT: bit %0d of word %0d of %s stuck at %0d", stuck_bit, stuck_address, macro_name[stuck_macro], stuck_value);
      fork
        stick_cell(stuck_macro, stuck_address, stuck_bit, stuck_value[0]);
      join_none
    end

    apply_resets();
    tap.load_ir(IR_MBIST);
    tap.shift_dr('0, MBIST_BITS, bits);
    check(bits[0] === 1'b0, $sformatf("MBIST register is 0x%03x before any test, done is not 0", bits[11:0]));

    // Start, then read until done
    tap.shift_dr(64'h1, MBIST_BITS, bits);
    start = cycle;
    do begin
      tap.shift_dr('0, MBIST_BITS, bits);
      if (cycle - start > DONE_LIMIT) begin
        error($sformatf("memory test not done after %0d cycles, register 0x%03x", cycle - start, bits[11:0]));
        finish_run();
      end
    end while (bits[0] !== 1'b1);
    $display("RESULT: memory test done within %0d clk cycles, register 0x%03x", cycle - start, bits[11:0]);

    for (int i = 0; i < MACROS; i++)
      if (bits[2 + i] !== expected[2 + i])
        error($sformatf("fail bit of %s is %b, expected %b", macro_name[i], bits[2 + i], expected[2 + i]));
    check(bits[11:0] === expected, $sformatf("MBIST register is 0x%03x, expected 0x%03x", bits[11:0], expected));
    finish_run();
  end

endmodule
