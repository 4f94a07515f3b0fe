// Memory test through the TAP with a stuck cell in every macro of a kind

`timescale 1ns/1ps

module mbist_cells_tb;

  import tb_pkg::*;

  localparam int MBIST_BITS = 12;
  localparam int DONE_LIMIT = 8000;

  logic        clk;
  logic        rst_n;
  logic [31:0] echo_tdata;
  logic        echo_tvalid;
  logic        echo_tready;
  logic        echo_tlast;
  logic        cfg_aclk;
  logic [11:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [11:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        cfg_irq;
  logic        tap_tck;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_trst_n;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic [31:0] image_tdata;
  logic        image_tvalid;
  logic        image_tready;
  logic        image_tlast;
  logic        image_tuser;

  sas_former dut (.*);

  axi_lite_master cfg_master (
    .aclk    (cfg_aclk),
    .rst_n   (rst_n),
    .awaddr  (cfg_awaddr),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .bresp   (cfg_bresp),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .araddr  (cfg_araddr),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready)
  );

  tap_driver tap (
    .tck    (tap_tck),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .trst_n (tap_trst_n),
    .tdo    (tap_tdo),
    .tdo_en (tap_tdo_en)
  );

  // Clock and idle ports
  real clk_period_ns = 8.695;
  longint cycle = 0;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    echo_tdata = '0;
    echo_tvalid = 1'b0;
    echo_tlast = 1'b0;
    image_tready = 1'b1;
    rst_n = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      cfg_master.read(STATUS_ADDR, status);
      if ((status & mask) === value)
        return;
      if (cycle - start > limit) begin
        error($sformatf("%s: STATUS still 0x%03x after %0d cycles", what, status, limit));
        return;
      end
    end
  endtask

  initial begin
    string spec;
    logic [11:0] expected;
    logic [63:0] bits;
    longint start;

    fork
      begin
        #(400_000.0);
        $display("BENCH FAIL: watchdog, still running after 400 us");
        $finish;
      end
    join_none

    // The memory models stick the cell in every instance whose path holds the
    // name in +stuck_cell, so each collar must flag its own macro.
    // +expect_mbist gives the MBIST register (hex) that the test must end with.
    expected = 12'h001;
    if (!$value$plusargs("stuck_cell=%s", spec) || !$value$plusargs("expect_mbist=%h", expected))
      error("give +stuck_cell=NAME:WORD:BIT:VALUE and +expect_mbist=HEX");
    $display("stuck cell %s, MBIST register expected 0x%03x, clk %0.3f ns", spec, expected, clk_period_ns);

    // Both resets together, rst_n from before the first clock edge
    fork
      tap.pulse_trst(tap.period_ns > 4.0 * clk_period_ns ? tap.period_ns : 4.0 * clk_period_ns + 1.0);
      begin
        repeat (4) @(posedge clk);
        #(HOLD_NS);
        rst_n = 1'b1;
      end
    join

    tap.load_ir(IR_MBIST);
    wait_status(32'h3F, RST_ACTIVE | MBIST_ACTIVE, 200, "MBIST instruction");
    tap.shift_dr('0, MBIST_BITS, bits);
    check(bits[0] === 1'b0, $sformatf("MBIST register is 0x%03x before the test", bits[11:0]));

    // Start, then read until done
    tap.shift_dr(64'h1, MBIST_BITS, bits);
    start = cycle;
    do begin
      tap.shift_dr('0, MBIST_BITS, bits);
      if (cycle - start > DONE_LIMIT) begin
        error($sformatf("memory test not done after %0d cycles", cycle - start));
        break;
      end
    end while (!bits[0]);
    check(bits[11:0] === expected,
          $sformatf("memory test ended with MBIST register 0x%03x, expected 0x%03x", bits[11:0], expected));
    tap.shift_dr('0, MBIST_BITS, bits);
    check(bits[11:0] === expected,
          $sformatf("MBIST register 0x%03x on the next capture, expected 0x%03x", bits[11:0], expected));

    repeat (20) @(posedge clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
