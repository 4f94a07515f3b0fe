// Read of the MBIST register at a fall of rst_n placed against a tck edge or the test's done

`timescale 1ns/1ps

module mbist_crossing_tb;

  import tb_pkg::*;

  localparam int MBIST_BITS = 12;
  localparam logic [11:0] TEST_RESULT = 12'h00b;
  localparam string STUCK_CELL = "gen_bank[1].u_bank.u_sram.u_macro:300:37:0";
  localparam int DONE_LIMIT = 8000;
  localparam int CAPTURE_PERIODS = 3;
  localparam int CASE_TRIALS = 16;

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
  realtime rise_time = 0;

  always @(posedge tap_tdo_en)
    capture_time = $realtime;

  always @(posedge tap_tck)
    rise_time = $realtime;

  // Done of the memory test at its hub. It only places the fall of rst_n,
  // and every verdict is taken from the TAP's data register.
  realtime hub_done_time = 0;

  always @(posedge dut.u_mbist.done)
    hub_done_time = $realtime;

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

  // Scans of the data register until done; returns the register
  task automatic wait_done(input string what, output logic [11:0] result);
    logic [63:0] bits;
    longint start = cycle;
    do begin
      tap.shift_dr('0, MBIST_BITS, bits);
      if (cycle - start > DONE_LIMIT) begin
        error($sformatf("%s: memory test not done after %0d cycles", what, cycle - start));
        break;
      end
    end while (!bits[0]);
    result = bits[11:0];
  endtask

  // Trial plan
  // A trial at an edge lets rst_n fall offset_ns from the tck edge E at which
  // the scan starts. A trial after done starts the test once more and lets
  // rst_n fall offset_ns from the edge_index-th tck edge after the hub's done,
  // or offset_ns after the done itself when edge_index is 0, with E the next
  // tck edge.
  localparam int GROUPS = 4;
  localparam int CASE_GROUP = 0;
  localparam int WINDOW_GROUP = 1;
  localparam int SKEW_GROUP = 2;
  localparam int DONE_GROUP = 3;
  string group_name[GROUPS] = '{"case", "window", "skew", "done"};

  int  window_ps[13] = '{-80, -60, -51, -49, -45, -35, -25, -10, -5, -1, 1, 10, 30};
  real skew_offsets_ns[10] = '{-0.5, -1.0, -2.0, -3.0, -4.0, -5.0, -6.0, -7.0, -8.0, -9.0};

  int  plan_group[$];
  int  plan_edge[$];
  real plan_offset_ns[$];

  function automatic void plan(int group, int edge_index, real offset_ns);
    plan_group.push_back(group);
    plan_edge.push_back(edge_index);
    plan_offset_ns.push_back(offset_ns);
  endfunction

  // Outcomes
  int seed = 1;
  real skew_ns = 0.0;
  int trials_run = 0;
  int capture_errors = 0;
  int result_count[GROUPS] = '{default: 0};
  int zero_count[GROUPS] = '{default: 0};
  int other_count[GROUPS] = '{default: 0};

  function automatic string placement(int trial);
    if (plan_group[trial] != DONE_GROUP)
      return $sformatf("rst_n %0d ps from E", longint'($floor(plan_offset_ns[trial] * 1000.0 + 0.5)));
    if (plan_edge[trial] == 0)
      return $sformatf("rst_n %0.3f ns after the hub's done, E the next tck edge", plan_offset_ns[trial]);
    return $sformatf("rst_n %0d ps from E, E tck edge %0d after the hub's done",
                     longint'($floor(plan_offset_ns[trial] * 1000.0 + 0.5)), plan_edge[trial]);
  endfunction

  // One trial: the failing test to done, then the scan at E across the fall
  task automatic run_trial(input int trial);
    int group = plan_group[trial];
    real offset_ns = plan_offset_ns[trial];
    string what;
    logic [11:0] result;
    logic [63:0] bits;
    realtime scan_edge;
    realtime fall_target;
    realtime start;
    realtime fall_time;
    longint fall_ps;

    what = $sformatf("trial %0d (%s, seed %0d, %s)", trial, group_name[group], seed, placement(trial));

    reset_both();
    tap.load_ir(IR_MBIST);
    wait_status(32'h3F, RST_ACTIVE | MBIST_ACTIVE, 200, {what, ", MBIST instruction"});
    tap.shift_dr(64'h1, MBIST_BITS, bits);
    wait_done(what, result);
    check(result === TEST_RESULT,
          $sformatf("%s: memory test ended with MBIST register 0x%03x, expected 0x%03x", what, result, TEST_RESULT));

    // Edge E and the fall
    if (group == DONE_GROUP) begin
      realtime restart_time;
      longint restart_cycle;
      tap.shift_dr(64'h1, MBIST_BITS, bits);
      restart_time = $realtime;
      restart_cycle = cycle;
      wait (hub_done_time > restart_time || cycle - restart_cycle > DONE_LIMIT);
      if (hub_done_time <= restart_time) begin
        error($sformatf("%s: no done at the hub after the second start", what));
        return;
      end
      scan_edge = rise_time + tap.period_ns;
      while (scan_edge <= hub_done_time)
        scan_edge += tap.period_ns;
      if (plan_edge[trial] == 0) begin
        fall_target = hub_done_time + offset_ns;
        while (scan_edge <= fall_target)
          scan_edge += tap.period_ns;
      end else begin
        scan_edge += real'(plan_edge[trial] - 1) * tap.period_ns;
        fall_target = scan_edge + offset_ns;
        if (fall_target < hub_done_time)
          fall_target = hub_done_time;
      end
    end else begin
      @(posedge tap_tck);
      scan_edge = $realtime + tap.period_ns;
      fall_target = scan_edge + offset_ns;
    end

    fork
      begin
        if (scan_edge - $realtime > tap.period_ns / 2.0)
          #(scan_edge - $realtime - tap.period_ns / 2.0);
        @(posedge tap_tck);
        start = $realtime;
        tap.shift_dr('0, MBIST_BITS, bits);
      end
      begin
        if (fall_target > $realtime)
          #(fall_target - $realtime);
        rst_n = 1'b0;
        fall_time = $realtime;
      end
    join
    trials_run++;

    // The scan must start at E and capture three tck periods later
    check(start - scan_edge < 0.0005 && scan_edge - start < 0.0005,
          $sformatf("%s: scan started at %0.3f ns, not at E %0.3f ns", what, start, scan_edge));
    check(capture_time - start > CAPTURE_PERIODS * tap.period_ns - 0.0005 &&
          capture_time - start < CAPTURE_PERIODS * tap.period_ns + 0.0005,
          $sformatf("%s: Capture-DR ended %0.3f ns after the scan started, not %0d tck periods", what,
                    capture_time - start, CAPTURE_PERIODS));
    fall_ps = longint'($floor((fall_time - start) * 1000.0 + 0.5));

    // A capture reads the test's result, or 0x000 once rst_n has cleared the
    // memory test. Done alone would report the failing macro as passing.
    result = bits[11:0];
    $display("%s: fall %0d ps from E, MBIST register 0x%03x", what, fall_ps, result);
    if (result === TEST_RESULT) begin
      result_count[group]++;
    end else if (result === 12'h000) begin
      zero_count[group]++;
    end else begin
      string note = "";
      if (result[0] === 1'b1)
        note = " (done without the fail bits of the test)";
      else if (result[11:1] !== '0)
        note = " (fail bits without done)";
      other_count[group]++;
      capture_errors++;
      $display("ERROR at %0.3f ns: %s: fall %0d ps from E, MBIST register 0x%03x, expected 0x%03x or 0x000%s",
               $realtime, what, fall_ps, result, TEST_RESULT, note);
    end
  endtask

  initial begin
    string spec;
    int planned;
    int result_total = 0;
    int zero_total = 0;
    int other_total = 0;
    bit both_expected[GROUPS];
    string failure = "";

    fork
      begin
        #(40_000_000.0);
        $fatal(1, "BENCH FAIL: watchdog, still running after 40 ms");
      end
    join_none

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_skew_ns=%f", skew_ns));
    if (!$value$plusargs("stuck_cell=%s", spec) || spec != STUCK_CELL)
      $fatal(1, "BENCH FAIL: give +stuck_cell=%s", STUCK_CELL);

    // The case, falls inside and around the setup window, falls up to one clk
    // period ahead of E for the skew of the clamp's outputs, and falls after
    // the hub's done while done and fail are on their way into tck
    for (int i = 0; i < CASE_TRIALS; i++)
      plan(CASE_GROUP, 0, -0.020);
    for (int pass = 0; pass < 2; pass++)
      foreach (window_ps[i])
        plan(WINDOW_GROUP, 0, real'(window_ps[i]) / 1000.0);
    for (int pass = 0; pass < (skew_ns > 0.0 ? 3 : 1); pass++)
      foreach (skew_offsets_ns[i])
        plan(SKEW_GROUP, 0, skew_offsets_ns[i]);
    plan(DONE_GROUP, 0, 0.0);
    plan(DONE_GROUP, 0, 1.0);
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      plan(DONE_GROUP, edge_index, -0.020);
      plan(DONE_GROUP, edge_index, -0.020);
      plan(DONE_GROUP, edge_index, -0.045);
      plan(DONE_GROUP, edge_index, -0.005);
      plan(DONE_GROUP, edge_index, tap.period_ns / 2.0);
    end
    planned = plan_group.size();
    $display("seed %0d, input skew up to %0.3f ns, %0d trials planned, tck %0.1f ns, clk %0.3f ns", seed, skew_ns,
             planned, tap.period_ns, clk_period_ns);

    foreach (plan_group[trial])
      run_trial(trial);

    // Outcomes by group
    both_expected[CASE_GROUP] = skew_ns == 0.0;
    both_expected[WINDOW_GROUP] = skew_ns == 0.0;
    both_expected[SKEW_GROUP] = skew_ns > 0.0;
    both_expected[DONE_GROUP] = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      $display("%s trials: 0x%03x %0d, 0x000 %0d, other %0d", group_name[group], TEST_RESULT, result_count[group],
               zero_count[group], other_count[group]);
      result_total += result_count[group];
      zero_total += zero_count[group];
      other_total += other_count[group];
      if (both_expected[group] && (result_count[group] == 0 || zero_count[group] == 0))
        failure = {failure, $sformatf(", every %s trial read the same value", group_name[group])};
    end
    $display("trials %0d of %0d: 0x%03x %0d, 0x000 %0d, other %0d", trials_run, planned, TEST_RESULT,
             result_total, zero_total, other_total);

    if (trials_run != planned)
      failure = {failure, $sformatf(", %0d of %0d trials ran", trials_run, planned)};
    if (result_total == 0 || zero_total == 0)
      failure = {failure, ", every trial read the same value"};
    if (capture_errors != 0)
      failure = {failure, $sformatf(", %0d captures neither 0x%03x nor 0x000", capture_errors, TEST_RESULT)};
    if (error_count != 0)
      failure = {failure, $sformatf(", %0d other errors", error_count)};
    if (failure != "") begin
      $display("BENCH FAIL seed %0d%s", seed, failure);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
