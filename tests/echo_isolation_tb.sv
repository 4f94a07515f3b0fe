// Echo port as isolation, the switched reset or the MBIST instruction takes effect, picked by +request

`timescale 1ns/1ps

module echo_isolation_tb;

  import tb_pkg::*;

  localparam int LAST_SAMPLE = PING_BEATS - 1;
  localparam int IMAGE_LIMIT = 120000;
  localparam real MARGIN_NS = 1.5;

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

  echo_source echo (
    .clk    (clk),
    .tdata  (echo_tdata),
    .tvalid (echo_tvalid),
    .tready (echo_tready),
    .tlast  (echo_tlast)
  );

  image_sink image (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (image_tdata),
    .tvalid (image_tvalid),
    .tready (image_tready),
    .tlast  (image_tlast),
    .tuser  (image_tuser)
  );

  // Clock and static inputs
  real clk_period_ns = 8.695;
  longint cycle = 0;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Request under test
  string request = "";
  string request_name;
  string closed_name;
  logic [31:0] closed_status;

  // Edges seen on the block's own nets. They only aim the requests and prove
  // the aim, and every verdict on the echo port is taken at the ports and
  // registers. The nets are those of the top module, because a flattened
  // netlist keeps no instance names.
  logic [3:0] request_seen = '0;
  logic       domain_down = 1'b1;
  longint     request_edge = -1;
  longint     down_edge = -1;

  always @(negedge clk) begin
    if ({dut.mbist_select, dut.pwr_hold, dut.pwr_sw_rst, dut.pwr_iso} !== request_seen) begin
      request_edge = cycle;
      request_seen = {dut.mbist_select, dut.pwr_hold, dut.pwr_sw_rst, dut.pwr_iso};
    end
    if ((dut.iso_active || dut.rst_active || dut.hold_active) !== domain_down) begin
      domain_down = !domain_down;
      if (domain_down)
        down_edge = cycle;
    end
  end

  // The TAP updates its instruction at the tck edge that leaves Update-IR,
  // two tck periods after tap_tdo_en falls at the end of Shift-IR.
  realtime update_time = 0;

  always @(negedge tap_tdo_en)
    update_time = $realtime + 2.0 * tap.period_ns;

  // Echo port. A beat seen at the falling edge is taken at the next rising edge.
  longint beat_edges[$];
  longint offer_edge = -1;
  logic   valid_before = 1'b0;
  bit     echo_closed = 1'b0;
  bit     closed_reported = 1'b0;

  always @(negedge clk) begin
    if (echo_tvalid && echo_tready)
      beat_edges.push_back(cycle + 1);
    if (echo_tvalid && !valid_before)
      offer_edge = cycle;
    valid_before = echo_tvalid;
    if (echo_closed && rst_n && echo_tready && !closed_reported) begin
      error($sformatf("echo_tready is high in the cycle after edge %0d, while the switched domain is %s", cycle, closed_name));
      closed_reported = 1'b1;
    end
  end

  // Test case files
  string cases_folder = "tests/cases";
  logic [43:0] case_registers[0:63];
  logic [32:0] case_echo[0:16383];
  logic [33:0] case_image[0:16383];
  logic [31:0] case_counts[0:3];
  int register_count;
  int beat_count;
  int frames_sent = 0;
  int pings_dropped = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {cases_folder, "/", name};
    for (int i = 0; i < 4; i++)
      case_counts[i] = '1;
    $readmemh({folder, "/registers.hex"}, case_registers);
    $readmemh({folder, "/echo.hex"}, case_echo);
    $readmemh({folder, "/image.hex"}, case_image);
    $readmemh({folder, "/counts.hex"}, case_counts);
    register_count = int'(case_counts[0]);
    beat_count = int'(case_counts[1]);
    if (register_count > 64 || beat_count != PING_BEATS || case_counts[2] != 1 || case_counts[3] != 0)
      $fatal(1, "BENCH FAIL: case %s in %s is missing or is not one good ping making one image", name, folder);
  endtask

  task automatic configure_case();
    for (int i = 0; i < register_count; i++)
      cfg_master.write(case_registers[i][43:32], case_registers[i][31:0]);
  endtask

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Just after the rising clk edge number
  task automatic wait_edge(input longint number, input string what);
    while (cycle < number) begin
      @(posedge clk);
      #(HOLD_NS);
    end
    if (cycle != number)
      error($sformatf("%s: edge %0d had passed when it was waited for (now %0d)", what, number, cycle));
  endtask

  task automatic wait_echo_taken(input int limit, input string what);
    longint start = cycle;
    while (echo.beats.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: %0d echo beats still waiting after %0d cycles", what, echo.beats.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_image_frames(input longint count, input int limit, input string what);
    longint start = cycle;
    while (image.frames_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: image not finished after %0d cycles (%0d beats of it taken)", what, limit, image.frame_beat));
        return;
      end
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    cfg_master.read(STATUS_ADDR, status);
    if ((status & mask) !== value)
      error($sformatf("%s: STATUS is 0x%03x, expected 0x%03x under mask 0x%03x", what, status, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      cfg_master.read(STATUS_ADDR, status);
      if ((status & mask) === value)
        return;
      if (cycle - start > limit) begin
        error($sformatf("%s: STATUS still 0x%03x after %0d cycles, expected 0x%03x under mask 0x%03x",
                        what, status, limit, value, mask));
        return;
      end
    end
  endtask

  // Both resets together at their minimum lengths, from before the first clock edge
  task automatic reset_both();
    real trst_length_ns;
    trst_length_ns = tap.period_ns > 4.0 * clk_period_ns ? tap.period_ns : 4.0 * clk_period_ns + 1.0;
    #(clk_period_ns / 8.0);
    fork
      tap.pulse_trst(trst_length_ns);
      begin
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(HOLD_NS);
        rst_n = 1'b1;
      end
    join
    cfg_master.monitor_armed = 1'b1;
  endtask

  // Clock edges on a straight line from one measured edge
  longint  reference_edge;
  realtime reference_time;
  realtime clock_period;

  function automatic realtime edge_time(input longint number);
    return reference_time + real'(number - reference_edge) * clock_period;
  endfunction

  function automatic longint first_edge_after(input realtime moment);
    return reference_edge + longint'($floor((moment - reference_time) / clock_period)) + 1;
  endfunction

  function automatic bit same_time(input realtime first, input realtime second);
    return first - second < 0.001 && second - first < 0.001;
  endfunction

  task automatic measure_clock();
    @(posedge clk);
    reference_time = $realtime;
    #(HOLD_NS);
    reference_edge = cycle;
    @(posedge clk);
    clock_period = $realtime - reference_time;
  endtask

  // PWR_CTRL write started just after a control edge. The lag, in clk edges,
  // to the edge at which the register changes is measured on power-up.
  longint write_lag = -1;

  task automatic timed_write(input logic [31:0] value, input string what);
    longint start;
    @(posedge cfg_aclk);
    #(HOLD_NS);
    start = cycle;
    cfg_master.write(PWR_CTRL_ADDR, value);
    wait_cycles(8);
    if (request_edge < start) begin
      error($sformatf("%s: PWR_CTRL = 0x%0x did not reach the power control", what, value));
    end else if (write_lag < 0) begin
      write_lag = request_edge - start;
      $display("PWR_CTRL changes %0d clk edges after a write is started", write_lag);
    end else begin
      check(request_edge - start == write_lag,
            $sformatf("%s: PWR_CTRL changed %0d clk edges after the write was started, before %0d",
                      what, request_edge - start, write_lag));
    end
  endtask

  task automatic power_up();
    expect_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, "before power-up");
    timed_write(32'h3, "hold released");
    expect_status(32'h3F, ISO_ACTIVE | RST_ACTIVE, "hold released");
    image.armed = 1'b1;
    timed_write(32'h1, "switched reset released");
    wait_status(CLEAR_BUSY, 32'h0, 2000, "grid clear under isolation");
    expect_status(32'h3F, ISO_ACTIVE, "switched reset released");
    timed_write(32'h0, "isolation released");
    wait_status(32'hFFFF_FFFF, 32'h0, 2000, "power-up");
  endtask

  // MBIST load started just after a tck edge. Its update comes a whole number
  // of tck periods later, and mbist_select rises a fixed count of clk edges
  // after it. A load whose update comes within MARGIN_NS of a clk edge is not
  // used, because the synchronizer could then take it on either edge.
  int update_lag = -1;
  int select_lag = -1;

  // From the tck edge at start, the first load after at least skip more tck
  // edges whose update falls clear of the clk edges
  task automatic clear_load(input realtime start, input int skip, output int edges, output longint first_after);
    realtime update;
    for (edges = skip; edges < skip + 100; edges++) begin
      update = start + real'(edges + update_lag) * tap.period_ns;
      first_after = first_edge_after(update);
      if (update - edge_time(first_after - 1) >= MARGIN_NS && edge_time(first_after) - update >= MARGIN_NS)
        return;
    end
    $fatal(1, "BENCH FAIL: no tck edge found for the MBIST load");
  endtask

  task automatic load_mbist_at(input realtime start, input int edges);
    repeat (edges) @(posedge tap_tck);
    check(same_time($realtime, start + real'(edges) * tap.period_ns),
          $sformatf("MBIST load starts %0.3f ns after the tck edge it was planned from", $realtime - start));
    tap.load_ir(IR_MBIST);
  endtask

  task automatic measure_instruction();
    realtime start;
    int edges;
    longint first_after;
    tap.load_ir(IR_BYPASS);

    // Update lag in tck periods
    @(posedge tap_tck);
    start = $realtime;
    tap.load_ir(IR_MBIST);
    wait_cycles(10);
    update_lag = int'((update_time - start) / tap.period_ns);
    check(update_lag > 0 && same_time(update_time, start + real'(update_lag) * tap.period_ns),
          $sformatf("MBIST update %0.3f ns after the load started, not a whole number of tck periods", update_time - start));
    tap.load_ir(IR_BYPASS);
    wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 200, "MBIST left after the first load");

    // Select lag in clk edges, from a load whose update is clear of the clk edges
    @(posedge tap_tck);
    start = $realtime;
    clear_load(start, 1, edges, first_after);
    load_mbist_at(start, edges);
    wait_cycles(10);
    check(same_time(update_time, start + real'(edges + update_lag) * tap.period_ns),
          $sformatf("MBIST update at %0.3f ns, planned for %0.3f ns", update_time, start + real'(edges + update_lag) * tap.period_ns));
    select_lag = request_edge - first_after + 1;
    $display("MBIST update %0d tck periods after the load starts, mbist_select rises %0d clk edges after it",
             update_lag, select_lag);
    tap.load_ir(IR_BYPASS);
    wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 200, "MBIST left after the second load");
    if (select_lag < 1)
      $fatal(1, "BENCH FAIL: could not measure when the MBIST instruction takes effect");
  endtask

  // Plan the request so that it changes at an edge no earlier than earliest
  longint  planned_write;
  realtime planned_start;
  int      planned_tck_edges;

  task automatic plan_request(input longint earliest, output longint change);
    longint first_after;
    if (request == "mbist") begin
      @(posedge tap_tck);
      planned_start = $realtime;
      planned_tck_edges = 0;
      do begin
        clear_load(planned_start, planned_tck_edges + 1, planned_tck_edges, first_after);
        change = first_after + select_lag - 1;
      end while (change < earliest);
    end else begin
      @(posedge cfg_aclk);
      #(HOLD_NS);
      planned_write = cycle;
      while (planned_write + write_lag < earliest)
        planned_write += 2;
      change = planned_write + write_lag;
    end
  endtask

  // Must start in the time step in which plan_request returned
  task automatic act_request();
    if (request == "mbist") begin
      load_mbist_at(planned_start, planned_tck_edges);
    end else begin
      wait_edge(planned_write, "PWR_CTRL write");
      check(cfg_aclk === 1'b1, $sformatf("PWR_CTRL write started at edge %0d, which is not a control edge", cycle));
      cfg_master.write(PWR_CTRL_ADDR, request == "iso" ? 32'h1 : 32'h2);
    end
  endtask

  task automatic release_request();
    echo_closed = 1'b0;
    if (request == "mbist")
      tap.load_ir(IR_BYPASS);
    else
      cfg_master.write(PWR_CTRL_ADDR, 32'h0);
  endtask

  // The ping of the case, its header shown from edge shown on and taken at the next if ready
  task automatic offer_ping(input longint shown);
    wait_edge(shown - 1, "ping offered");
    @(negedge clk);
    #(HOLD_NS);
    for (int i = 0; i < PING_BEATS; i++)
      echo.push(case_echo[i]);
  endtask

  task automatic close_at(input longint edge_number);
    wait_edge(edge_number, "port closed");
    closed_reported = 1'b0;
    echo_closed = 1'b1;
  endtask

  // The request, the ping and the port's closing run side by side, each in a
  // process of its own. A fork and join in the sequence would be simpler, but
  // the simulator's coverage build splits long sequences and loses the join.
  event   request_start;
  event   offer_start;
  event   close_start;
  longint offer_shown;
  longint close_edge;
  int     sides_done;

  initial forever begin
    @(request_start);
    act_request();
    sides_done++;
  end

  initial forever begin
    @(offer_start);
    offer_ping(offer_shown);
    sides_done++;
  end

  initial forever begin
    @(close_start);
    close_at(close_edge);
    sides_done++;
  end

  task automatic request_with_ping(input longint shown, input longint closed);
    offer_shown = shown;
    close_edge = closed;
    sides_done = 0;
    -> request_start;
    -> offer_start;
    -> close_start;
    wait (sides_done == 3);
  endtask

  // The request must change at edge change and the domain go down at the next
  function automatic bit check_aim(input longint change, input string what);
    check(request_edge == change,
          $sformatf("%s: the request changed at edge %0d, aimed at %0d, so the run misses its cycle", what, request_edge, change));
    check(down_edge == change + 1,
          $sformatf("%s: the domain went down at edge %0d, aimed at %0d, so the run misses its cycle", what, down_edge, change + 1));
    return request_edge == change && down_edge == change + 1;
  endfunction

  task automatic check_counters(input int frames, input int drops, input logic [31:0] irq, input string what);
    cfg_master.expect_read(FRAME_COUNT_ADDR, frames);
    cfg_master.expect_read(DROP_COUNT_ADDR, drops);
    cfg_master.expect_read(IRQ_STATUS_ADDR, irq);
    cfg_master.write(IRQ_STATUS_ADDR, irq);
    cfg_master.expect_read(IRQ_STATUS_ADDR, 32'h0);
    $display("%s: FRAME_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS 0x%0x checked", what, frames, drops, irq);
  endtask

  // A ping at full rate whose last sample meets the request. The request
  // changes at edge header + 254 and takes effect at header + 255, so the
  // 257th beat, with echo_tlast, must wait for the release. The ping is then
  // dropped up to its echo_tlast and counted once.
  task automatic cut_ping();
    longint change;
    longint header;
    bit aimed = 1'b0;
    string what = {"ping cut by ", request_name};
    beat_edges.delete();
    plan_request(cycle + PING_BEATS + 4, change);
    header = change - (LAST_SAMPLE - 2);
    request_with_ping(header - 1, change + 1);
    wait_edge(change + 8, what);

    // The aim, from the header as taken
    if (beat_edges.size() < LAST_SAMPLE) begin
      error($sformatf("%s: %0d beats taken by edge %0d, so the run misses its cycle", what, beat_edges.size(), cycle));
    end else begin
      check(beat_edges[0] == header, $sformatf("%s: header taken at edge %0d, aimed at %0d", what, beat_edges[0], header));
      for (int k = 1; k < LAST_SAMPLE; k++)
        if (beat_edges[k] != beat_edges[0] + k) begin
          error($sformatf("%s: beat %0d taken at edge header + %0d, not at full rate", what, k, beat_edges[k] - beat_edges[0]));
          break;
        end
      aimed = check_aim(beat_edges[0] + LAST_SAMPLE - 2, what);
    end

    // The 257th beat waits
    if (aimed && beat_edges.size() > LAST_SAMPLE)
      error($sformatf("%s: the 257th beat (echo_tlast) was taken at edge header + %0d while the switched domain was %s",
                      what, beat_edges[LAST_SAMPLE] - beat_edges[0], closed_name));
    expect_status(32'h3F, closed_status, what);
    wait_cycles(100);

    // Release, then the ping is dropped up to its echo_tlast
    release_request();
    wait_status(32'h3F | CLEAR_BUSY, 32'h0, 3000, {what, ", released"});
    wait_echo_taken(1000, {what, ", 257th beat after the release"});
    check(beat_edges.size() == PING_BEATS, $sformatf("%s: %0d beats taken, expected %0d", what, beat_edges.size(), PING_BEATS));
    pings_dropped++;
    wait_cycles(40);
    check_counters(frames_sent, pings_dropped, PING_DROPPED, what);

    // The next ping makes a correct image
    for (int i = 0; i < IMAGE_BEATS; i++)
      image.expected.push_back(case_image[i]);
    for (int i = 0; i < PING_BEATS; i++)
      echo.push(case_echo[i]);
    wait_image_frames(frames_sent + 1, IMAGE_LIMIT, {what, ", next frame"});
    frames_sent++;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, {what, ", idle after the next image"});
    check_counters(frames_sent, pings_dropped, FRAME_DONE, {what, ", next frame"});
  endtask

  // A header offered from the edge at which the request takes effect waits
  // for the release, and its ping is imaged.
  task automatic header_at_effect();
    longint change;
    longint offered;
    string what = {"header offered as ", request_name, " takes effect"};
    beat_edges.delete();
    plan_request(cycle + 12, change);
    request_with_ping(change + 1, change + 1);
    wait_edge(change + 8, what);
    offered = offer_edge;
    check(offered == change + 1, $sformatf("%s: header shown from edge %0d, aimed at %0d", what, offered, change + 1));
    if (check_aim(offered - 1, what) && beat_edges.size() > 0)
      error($sformatf("%s: the header shown from edge %0d was taken at edge %0d while the switched domain was %s",
                      what, offered, beat_edges[0], closed_name));
    expect_status(32'h3F, closed_status, what);
    wait_cycles(100);

    for (int i = 0; i < IMAGE_BEATS; i++)
      image.expected.push_back(case_image[i]);
    release_request();
    wait_echo_taken(3000, {what, ", ping after the release"});
    wait_image_frames(frames_sent + 1, IMAGE_LIMIT, what);
    frames_sent++;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, {what, ", idle after the image"});
    check_counters(frames_sent, pings_dropped, FRAME_DONE, what);
  endtask

  // Run selection and watchdog
  initial begin
    fork
      begin
        #(4_000_000.0);
        $fatal(1, "BENCH FAIL: watchdog, still running after 4000 us");
      end
    join_none

    void'($value$plusargs("request=%s", request));
    void'($value$plusargs("cases=%s", cases_folder));
    case (request)
      "iso": begin
        request_name = "isolation";
        closed_name = "isolated";
        closed_status = ISO_ACTIVE;
      end
      "reset": begin
        request_name = "the switched reset";
        closed_name = "in reset";
        closed_status = RST_ACTIVE;
      end
      "mbist": begin
        request_name = "the MBIST instruction";
        closed_name = "in reset under the MBIST instruction";
        closed_status = RST_ACTIVE | MBIST_ACTIVE;
      end
      default: begin
        $fatal(1, "BENCH FAIL: give +request=iso, +request=reset or +request=mbist");
      end
    endcase
    $display("request %s, clk %0.3f ns", request, clk_period_ns);

    reset_both();
    measure_clock();
    if (request == "mbist")
      measure_instruction();
    power_up();

    // One ping a frame, headers taken
    load_case("single");
    configure_case();
    cfg_master.expect_read(FRAME_LEN_ADDR, 32'h0);
    cfg_master.expect_read(CTRL_ADDR, 32'h1);

    cut_ping();
    header_at_effect();

    wait_cycles(20);
    if (error_count != 0)
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
