// Netlist from unknown: no output of the block is unknown once both resets have had their minimum length,
// nor after the switched domain is powered up

`timescale 1ns/1ps

module reset_x_tb;

  `include "harness.svh"

  localparam int WATCH_CYCLES = 200;

  bit powered = 1'b0;

  initial begin
    logic [63:0] bits;
    int found;

    fork
      begin
        #(200_000.0);
        error("watchdog: run still going after 200 us");
        finish_run();
      end
    join_none

    apply_resets();
    $display("resets released at %0.3f ns", $realtime);

    // Every clk cycle after the release
    found = 0;
    for (int i = 0; i < WATCH_CYCLES && found == 0; i++) begin
      @(negedge clk);
      found = unknown_outputs(OUTPUTS, $sformatf("%0d cycles after the resets", i));
    end
    if (found == 0)
      $display("RESULT: no output unknown in %0d cycles after the resets", WATCH_CYCLES);

    // The block answers at its reset values
    cfg_master.expect_read(ID_ADDR, ID_VALUE);
    cfg_master.expect_read(STATUS_ADDR, 32'h15);
    cfg_master.expect_read(PWR_CTRL_ADDR, 32'h7);
    tap.shift_dr('0, 32, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE after the resets is 0x%08x", bits[31:0]));
    void'(unknown_outputs(OUTPUTS, "after the first accesses"));

    // Power-up order, watching every output from the release of isolation
    fork
      begin
        power_up("power-up");
        powered = 1'b1;
      end
      begin
        wait (cfg_master.monitor_armed);
        forever begin
          @(negedge clk);
          if (unknown_outputs(OUTPUTS, "during power-up") > 0)
            finish_run();
          if (powered)
            break;
        end
      end
    join
    found = 0;
    for (int i = 0; i < WATCH_CYCLES && found == 0; i++) begin
      @(negedge clk);
      found = unknown_outputs(OUTPUTS, $sformatf("%0d cycles after the power-up", i));
    end
    if (found == 0)
      $display("RESULT: no output unknown through the power-up and %0d cycles after it", WATCH_CYCLES);
    finish_run();
  end

endmodule
