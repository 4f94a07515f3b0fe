// Read of the MBIST register across a fall of rst_n, after a test that found a stuck cell

`timescale 1ns/1ps

module mbist_reset_read_tb;

  import tb_pkg::*;

  localparam int MBIST_BITS = 12;
  localparam int DONE_LIMIT = 8000;
  localparam int CAPTURE_PERIODS = 3;
  localparam int LAST_OFFSET_NS = 150;
  localparam int OFFSET_STEP_NS = 10;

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

  // Capture-DR ends at the tck edge that raises tap_tdo_en for Shift-DR
  realtime capture_time = 0;

  always @(posedge tap_tdo_en)
    capture_time = $realtime;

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

  // Both resets together, with rst_n released just after a clk edge
  task automatic reset_both();
    fork
      tap.pulse_trst(tap.period_ns > 4.0 * clk_period_ns ? tap.period_ns : 4.0 * clk_period_ns + 1.0);
      begin
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(HOLD_NS);
        rst_n = 1'b1;
      end
    join
  endtask

  // Memory test from both resets to done; returns the MBIST register
  task automatic memory_test(input string what, output logic [11:0] result);
    logic [63:0] bits;
    longint start;
    reset_both();
    tap.load_ir(IR_MBIST);
    wait_status(32'h3F, RST_ACTIVE | MBIST_ACTIVE, 200, {what, ", MBIST instruction"});
    tap.shift_dr(64'h1, MBIST_BITS, bits);
    start = cycle;
    do begin
      tap.shift_dr('0, MBIST_BITS, bits);
      if (cycle - start > DONE_LIMIT) begin
        error($sformatf("%s: memory test not done after %0d cycles", what, cycle - start));
        break;
      end
    end while (!bits[0]);
    result = bits[11:0];
  endtask

  // The register may read the test's own result, or 0x000 once rst_n has
  // cleared the memory test. Done with other fail bits, such as done alone,
  // reports the failing macro as passing.
  function automatic void check_read(input logic [11:0] value, input logic [11:0] expected, input string what);
    check(value === expected || value === 12'h000,
          $sformatf("%s: MBIST register 0x%03x, expected 0x%03x or 0x000%s", what, value, expected,
                    value[0] === 1'b1 ? " (done without the fail bits of the test)" : ""));
  endfunction

  initial begin
    string spec;
    logic [11:0] expected;
    logic [11:0] result;
    logic [63:0] bits;
    realtime start;
    realtime fall_time;
    string what;

    fork
      begin
        #(2_000_000.0);
        $fatal(1, "BENCH FAIL: watchdog, still running after 2000 us");
      end
    join_none

    // +stuck_cell sticks a cell in the macros whose path holds its name, and
    // +expect_mbist (hex) is what the test must end with.
    expected = 12'h001;
    if (!$value$plusargs("stuck_cell=%s", spec) || !$value$plusargs("expect_mbist=%h", expected))
      $fatal(1, "BENCH FAIL: give +stuck_cell=NAME:WORD:BIT:VALUE and +expect_mbist=HEX");
    if (expected[1:0] !== 2'b11 || expected[11:2] === '0)
      $fatal(1, "BENCH FAIL: +expect_mbist=%03x is not a test with a failing macro", expected);
    $display("stuck cell %s, MBIST register expected 0x%03x, tck %0.1f ns", spec, expected, tap.period_ns);

    // The scan starts at a tck edge in Run-Test/Idle, and Capture-DR ends
    // three tck periods later. rst_n falls offset ns after the start, less
    // 1 ns, so that no fall shares a time step with a tck edge.
    for (int offset = 0; offset <= LAST_OFFSET_NS; offset += OFFSET_STEP_NS) begin
      what = $sformatf("rst_n at %0d ns", offset);
      memory_test(what, result);
      check(result === expected,
            $sformatf("%s: memory test ended with MBIST register 0x%03x, expected 0x%03x", what, result, expected));

      @(posedge tap_tck);
      fork
        begin
          @(posedge tap_tck);
          start = $realtime;
          tap.shift_dr('0, MBIST_BITS, bits);
        end
        begin
          #(tap.period_ns + real'(offset) - 1.0);
          rst_n = 1'b0;
          fall_time = $realtime;
        end
      join
      check(capture_time - start > CAPTURE_PERIODS * tap.period_ns - 0.001 &&
            capture_time - start < CAPTURE_PERIODS * tap.period_ns + 0.001,
            $sformatf("%s: Capture-DR ended %0.3f ns after the scan started, not %0d tck periods", what,
                      capture_time - start, CAPTURE_PERIODS));
      $display("%s: fall %0.1f ns before the capture edge, MBIST register 0x%03x", what, capture_time - fall_time,
               bits[11:0]);
      check_read(bits[11:0], expected, what);

      // Release, then read again
      @(posedge clk);
      #(HOLD_NS);
      rst_n = 1'b1;
      repeat (8) @(posedge clk);
      tap.shift_dr('0, MBIST_BITS, bits);
      check_read(bits[11:0], expected, {what, ", next read after the release"});
    end

    repeat (20) @(posedge clk);
    if (error_count != 0)
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
