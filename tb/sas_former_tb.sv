// Top-level testbench of sas_former; +test=NAME picks the run

`timescale 1ns/1ps

module sas_former_tb;

  import tb_pkg::*;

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

  // No port takes a transfer while the logic behind it is in reset
  bit armed = 1'b0;
  bit echo_closed = 1'b1;

  always @(negedge clk) begin
    if (armed && !rst_n) begin
      if (echo_tready)
        error("echo_tready is high while rst_n is asserted");
      if (cfg_awready || cfg_wready || cfg_arready)
        error($sformatf("AXI4-Lite readies (aw %b, w %b, ar %b) high while rst_n is asserted", cfg_awready, cfg_wready, cfg_arready));
      if (cfg_bvalid || cfg_rvalid)
        error("cfg_bvalid or cfg_rvalid is high while rst_n is asserted");
    end
    if (armed && rst_n && echo_closed && echo_tready)
      error("echo_tready is high while the switched domain is isolated, in reset or held");
  end

  // Test case files
  string cases_folder = "tests/cases";
  logic [43:0] case_registers[0:63];
  logic [32:0] case_echo[0:16383];
  logic [33:0] case_image[0:16383];
  logic [31:0] case_counts[0:3];
  int register_count;
  int beat_count;
  int frame_count;
  int drop_count;

  // What FRAME_COUNT and DROP_COUNT must read, counted since rst_n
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
    frame_count = int'(case_counts[2]);
    drop_count = int'(case_counts[3]);
    if (register_count > 64 || beat_count > 16384 || frame_count * IMAGE_BEATS > 16384) begin
      error($sformatf("case %s could not be read from %s", name, folder));
      $display("BENCH FAIL: test case missing");
      $finish;
    end
  endtask

  task automatic configure_case();
    for (int i = 0; i < register_count; i++)
      cfg_master.write(case_registers[i][43:32], case_registers[i][31:0]);
  endtask

  task automatic read_back_case();
    for (int i = 0; i < register_count; i++)
      cfg_master.expect_read(case_registers[i][43:32], case_registers[i][31:0]);
  endtask

  task automatic push_echo(input int first, input int count);
    for (int i = first; i < first + count; i++)
      echo.push(case_echo[i]);
  endtask

  task automatic expect_image(input int first_frame, input int frames);
    for (int i = first_frame * IMAGE_BEATS; i < (first_frame + frames) * IMAGE_BEATS; i++)
      image.expected.push_back(case_image[i]);
  endtask

  // Index of the first beat of ping number, counted by tlast
  function automatic int ping_start(input int number);
    int found = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (found == number)
        return i;
      if (case_echo[i][32])
        found++;
    end
    return beat_count;
  endfunction

  function automatic int ping_length(input int number);
    int start = ping_start(number);
    for (int i = start; i < beat_count; i++)
      if (case_echo[i][32])
        return i - start + 1;
    return 0;
  endfunction

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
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
        error($sformatf("%s: image %0d not finished after %0d cycles (%0d beats of it taken, %0d echo beats waiting)",
                        what, count, limit, image.frame_beat, echo.beats.size()));
        return;
      end
    end
  endtask

  task automatic wait_image_beat(input longint beat, input int limit, input string what);
    longint start = cycle;
    while (image.frame_beat < beat) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: image beat %0d not reached after %0d cycles", what, beat, limit));
        return;
      end
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    cfg_master.read(STATUS_ADDR, status);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== value)
      error($sformatf("%s: STATUS is 0x%03x, expected 0x%03x under mask 0x%03x", what, status, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      read_status(status);
      if ((status & mask) === value)
        return;
      if (cycle - start > limit) begin
        error($sformatf("%s: STATUS still 0x%03x after %0d cycles, expected 0x%03x under mask 0x%03x",
                        what, status, limit, value, mask));
        return;
      end
    end
  endtask

  // Resets
  real trst_length_ns;

  task automatic note_rst_n();
    echo.flush();
    image.discard();
    frames_sent = 0;
    pings_dropped = 0;
    echo_closed = 1'b1;
  endtask

  // rst_n alone for cycles clk cycles, asserted and released just after an edge
  task automatic pulse_rst_n(input int cycles);
    @(posedge clk);
    #(HOLD_NS);
    rst_n = 1'b0;
    armed = 1'b1;
    repeat (cycles) @(posedge clk);
    #(HOLD_NS);
    rst_n = 1'b1;
  endtask

  // Both resets together at their minimum lengths. The first time they are
  // asserted before the first clock edge, so no edge finds the random start
  // state out of reset.
  task automatic reset_both();
    trst_length_ns = tap.period_ns > 4.0 * clk_period_ns ? tap.period_ns : 4.0 * clk_period_ns + 1.0;
    if ($realtime < clk_period_ns / 4.0)
      #(clk_period_ns / 8.0);
    else begin
      @(posedge clk);
      #(HOLD_NS);
    end
    fork
      tap.pulse_trst(trst_length_ns);
      begin
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(HOLD_NS);
        rst_n = 1'b1;
      end
    join

    // From a random start a flop whose reset net starts low sees no edge,
    // and keeps its value until its clock runs in reset. ctl_clk starts
    // after rst_n and the switched clock after the hold, so the port
    // checks are armed after the first release and the image port once
    // the switched clock has run in reset.
    armed = 1'b1;
    cfg_master.monitor_armed = 1'b1;
    frames_sent = 0;
    pings_dropped = 0;
    echo_closed = 1'b1;
  endtask

  // Power-up order of the switched domain, from PWR_CTRL = 0x7
  task automatic power_up();
    expect_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, "before power-up");
    cfg_master.write(PWR_CTRL_ADDR, 32'h3);
    expect_status(32'h3F, ISO_ACTIVE | RST_ACTIVE, "hold released");
    image.armed = 1'b1;
    cfg_master.write(PWR_CTRL_ADDR, 32'h1);
    wait_status(CLEAR_BUSY, 32'h0, 2000, "grid clear under isolation");
    expect_status(32'h3F, ISO_ACTIVE, "switched reset released");
    echo_closed = 1'b0;
    cfg_master.write(PWR_CTRL_ADDR, 32'h0);
    wait_status(32'hFFFF_FFFF, 32'h0, 2000, "power-up");
  endtask

  // Counters and interrupt status after a whole image
  task automatic check_counters(input string what);
    logic [31:0] value;
    cfg_master.expect_read(FRAME_COUNT_ADDR, frames_sent & 32'hFFFF);
    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped & 32'hFFFF);
    cfg_master.read(IRQ_STATUS_ADDR, value);
    if (frames_sent > 0 && !value[0])
      error($sformatf("%s: IRQ_STATUS.FRAME_DONE is not set after an image", what));
    if (pings_dropped > 0 && !value[1])
      error($sformatf("%s: IRQ_STATUS.PING_DROPPED is not set after a dropped ping", what));
    cfg_master.write(IRQ_STATUS_ADDR, value);
    cfg_master.expect_read(IRQ_STATUS_ADDR, 32'h0);
  endtask

  task automatic check_frame_counted(input string what);
    logic [31:0] value;
    wait_cycles(20);
    cfg_master.read(FRAME_COUNT_ADDR, value);
    check(value === (frames_sent & 32'hFFFF), $sformatf("%s: FRAME_COUNT is %0d, expected %0d", what, value, frames_sent));
    cfg_master.read(IRQ_STATUS_ADDR, value);
    check(value[0] === 1'b1, $sformatf("%s: IRQ_STATUS.FRAME_DONE is not set", what));
  endtask

  // One case from the start of its stream to its last image beat
  task automatic run_case(input string name);
    load_case(name);
    configure_case();
    expect_image(0, frame_count);
    push_echo(0, beat_count);
    wait_image_frames(image.frames_done + frame_count, frame_count * 90000 + 20000, name);
    frames_sent += frame_count;
    pings_dropped += drop_count;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, {name, " idle after its image"});
    check_counters(name);
  endtask

  // Runs

  task automatic test_workload();
    int count;
    real mean;
    longint steady_header;
    realtime window_end;
    reset_both();
    power_up();
    load_case("workload");
    configure_case();
    expect_image(0, frame_count);
    push_echo(0, beat_count);
    wait_image_frames(1, 200000, "workload");
    frames_sent = 1;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, "workload idle after its image");
    check_counters("workload");

    // Throughput over the pings after the first two, whose buffers were free
    count = echo.header_cycles.size();
    if (count < 6) begin
      error($sformatf("workload: %0d headers taken, too few to measure", count));
      return;
    end
    mean = real'(echo.header_cycles[count - 1] - echo.header_cycles[2]) / real'(count - 3);
    $display("FIGURE ping_cycles %0d", longint'(mean + 0.5));
    $display("FIGURE frame_close_cycles %0d", image.last_beat_cycle - echo.last_tlast_cycle);

    // A steady-state header waits for the scatter of the ping two before it
    // to free a buffer, so the 1,024 cycles up to it are full-rate gridding.
    steady_header = 5;
    window_end = echo.header_times[steady_header];
    $display("FIGURE scatter_start_ns %0d", longint'(window_end - 1024.0 * clk_period_ns));
    $display("FIGURE scatter_end_ns %0d", longint'(window_end));
    for (int i = 1; i < count; i++)
      $display("header %0d taken %0d cycles after the one before", i, echo.header_cycles[i] - echo.header_cycles[i - 1]);
  endtask

  task automatic test_stalls();
    string name = "overlap";
    void'($value$plusargs("case=%s", name));
    echo.gap_percent = $urandom_range(20, 50);
    image.ready_percent = $urandom_range(30, 80);
    cfg_master.ready_percent = 50;
    $display("source idle %0d%%, sink ready %0d%%", echo.gap_percent, image.ready_percent);
    reset_both();
    power_up();
    run_case(name);
  endtask

  // rst_n released in either clk phase of the control clock, and an access
  // started in each control cycle around the release
  task automatic reset_release_access(input int phase, input int offset);
    logic [31:0] value;
    logic [1:0] response;
    @(posedge cfg_aclk);
    repeat (phase) @(posedge clk);
    #(HOLD_NS);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (offset < 0) begin
      fork
        cfg_master.read_full(ID_ADDR, value, response);
        cfg_master.write(IRQ_ENABLE_ADDR, 32'h3);
        begin
          @(posedge clk);
          #(HOLD_NS);
          rst_n = 1'b1;
        end
      join
    end else begin
      @(posedge clk);
      #(HOLD_NS);
      rst_n = 1'b1;
      repeat (offset) @(posedge cfg_aclk);
      fork
        cfg_master.read_full(ID_ADDR, value, response);
        cfg_master.write(IRQ_ENABLE_ADDR, 32'h3);
      join
    end
    if (value !== ID_VALUE || response !== OKAY)
      error($sformatf("ID read starting %0d control cycles after rst_n (phase %0d) gave 0x%08x, %b", offset, phase, value, response));
    cfg_master.expect_read(IRQ_ENABLE_ADDR, 32'h3);
    cfg_master.expect_read(PWR_CTRL_ADDR, 32'h7);
  endtask

  task automatic test_resets();
    logic [63:0] bits;
    reset_both();
    note_rst_n();

    // From a random start, both resets at their minimum lengths
    cfg_master.expect_read(ID_ADDR, ID_VALUE);
    expect_status(32'hFFFF_FFFF, 32'h15, "after both resets");
    cfg_master.expect_read(PWR_CTRL_ADDR, 32'h7);
    tap.shift_dr('0, 32, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE after both resets is 0x%08x", bits[31:0]));

    for (int phase = 0; phase < 2; phase++)
      for (int offset = -1; offset <= 2; offset++)
        reset_release_access(phase, offset);

    // rst_n mid-ping; the source starts over and an access comes in the first cycle after
    power_up();
    load_case("single");
    configure_case();
    push_echo(0, 100);
    wait_echo_taken(1000, "first 100 beats");
    pulse_rst_n(4);
    note_rst_n();
    fork
      push_echo(0, beat_count);
      begin
        cfg_master.expect_read(PWR_CTRL_ADDR, 32'h7);
        cfg_master.expect_read(CTRL_ADDR, 32'h0);
        cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);
        power_up();
        configure_case();
      end
    join

    // rst_n while the image leaves
    expect_image(0, 1);
    wait_image_beat(1500, 120000, "image before rst_n");
    pulse_rst_n(4);
    note_rst_n();
    expect_status(32'hFFFF_FFFF, 32'h15, "after rst_n mid-output");
    cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);
    wait_cycles(200);

    // Clean frame, with tap_trst_n at its minimum length mid-shift meanwhile
    power_up();
    fork
      run_case("single");
      begin
        tap.shift_dr_partial(10);
        @(tap.drive_point);
        tap.pulse_trst(trst_length_ns);
        tap.shift_dr('0, 32, bits);
        check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE after tap_trst_n mid-shift is 0x%08x", bits[31:0]));
      end
    join
  endtask

  task automatic test_switched();
    reset_both();
    power_up();

    // Switched reset at its minimum length, two writes, in the first ping of a frame
    load_case("single");
    configure_case();
    push_echo(0, 60);
    wait_echo_taken(1000, "first 60 beats");
    cfg_master.write(PWR_CTRL_ADDR, 32'h2);
    cfg_master.write(PWR_CTRL_ADDR, 32'h0);
    expect_status(RST_ACTIVE | RST_PENDING, 32'h0, "first access after the switched reset");
    push_echo(60, beat_count - 60);
    pings_dropped++;
    wait_echo_taken(3000, "rest of the cut ping");
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, "grid clear after the switched reset");
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h1);
    cfg_master.expect_read(IRQ_STATUS_ADDR, PING_DROPPED);

    // The next frame's configuration is written while this one runs
    expect_image(0, 1);
    push_echo(0, beat_count);
    wait_status(FRAME_OPEN, FRAME_OPEN, 5000, "frame open");
    load_case("overlap");
    configure_case();
    read_back_case();

    // Switched reset requested while the image waits at the port
    wait_image_beat(1000, 120000, "image before the reset request");
    image.hold_ready = 1'b1;
    wait_cycles(20);
    cfg_master.write(PWR_CTRL_ADDR, 32'h2);
    expect_status(RST_ACTIVE | RST_PENDING, RST_PENDING, "reset request while the image waits");
    wait_cycles(300);
    expect_status(RST_ACTIVE | RST_PENDING, RST_PENDING, "reset request still waiting");
    image.hold_ready = 1'b0;
    wait_image_frames(1, 20000, "image finished before the switched reset");
    frames_sent++;
    check_frame_counted("image finished under a pending switched reset");
    wait_status(RST_ACTIVE | RST_PENDING, RST_ACTIVE, 200, "switched reset after the image");
    echo_closed = 1'b1;

    // Release with the next header already waiting, then the new configuration's frame
    expect_image(0, frame_count);
    push_echo(0, beat_count);
    wait_cycles(50);
    echo_closed = 1'b0;
    cfg_master.write(PWR_CTRL_ADDR, 32'h0);
    expect_status(RST_ACTIVE | RST_PENDING | ISO_ACTIVE, 32'h0, "first access after release");
    wait_image_frames(2, 100000, "frame after the switched reset");
    frames_sent++;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, "idle after the last image");
    check_counters("switched");
  endtask

  task automatic test_isolation();
    int third;
    reset_both();
    power_up();

    // Isolation mid-ping with two pings buffered; only the cut ping is lost
    load_case("overlap");
    configure_case();
    expect_image(0, 1);
    third = ping_start(2);
    push_echo(0, third + 100);
    wait_echo_taken(8000, "two pings and part of a third");
    cfg_master.write(PWR_CTRL_ADDR, 32'h1);
    expect_status(ISO_ACTIVE | ISO_PENDING, ISO_ACTIVE, "isolation mid-ping");
    echo_closed = 1'b1;
    push_echo(third + 100, PING_BEATS - 100);
    wait_cycles(400);
    echo_closed = 1'b0;
    cfg_master.write(PWR_CTRL_ADDR, 32'h0);
    expect_status(ISO_ACTIVE | ISO_PENDING, 32'h0, "isolation released");
    pings_dropped++;
    push_echo(third, beat_count - third);

    // Isolation requested while the image waits at the port
    wait_image_beat(1000, 150000, "image before the isolation request");
    image.hold_ready = 1'b1;
    wait_cycles(20);
    cfg_master.write(PWR_CTRL_ADDR, 32'h1);
    expect_status(ISO_ACTIVE | ISO_PENDING, ISO_PENDING, "isolation request while the image waits");
    wait_cycles(300);
    expect_status(ISO_ACTIVE | ISO_PENDING, ISO_PENDING, "isolation request still waiting");
    image.hold_ready = 1'b0;
    wait_image_frames(1, 20000, "image finished before isolation");
    frames_sent++;
    check_frame_counted("image finished under a pending isolation");
    wait_status(ISO_ACTIVE | ISO_PENDING, ISO_ACTIVE, 200, "isolation after the image");
    echo_closed = 1'b1;
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h1);

    // Power-down order, then up again
    cfg_master.write(PWR_CTRL_ADDR, 32'h3);
    wait_status(RST_ACTIVE, RST_ACTIVE, 200, "power-down reset");
    cfg_master.write(PWR_CTRL_ADDR, 32'h7);
    wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 200, "power-down hold");
    power_up();

    // The input hold alone brings the reset and isolation with it
    cfg_master.write(PWR_CTRL_ADDR, 32'h4);
    wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 200, "input hold");
    echo_closed = 1'b1;
    power_up();

    run_case("single");
  endtask

  // Footprints partly and wholly off the grid, then the overlap case, whose
  // configuration is written while the first frame runs
  task automatic test_footprints();
    int first_frames;
    reset_both();
    power_up();
    load_case("offgrid");
    configure_case();
    expect_image(0, frame_count);
    push_echo(0, beat_count);
    first_frames = frame_count;
    pings_dropped += drop_count;
    wait_status(FRAME_OPEN, FRAME_OPEN, 5000, "offgrid frame open");
    load_case("overlap");
    configure_case();
    read_back_case();
    expect_image(0, frame_count);
    push_echo(0, beat_count);
    wait_image_frames(first_frames + frame_count, 200000, "offgrid and overlap");
    frames_sent += first_frames + frame_count;
    pings_dropped += drop_count;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, "idle after the images");
    check_counters("footprints");
  endtask

  task automatic test_case();
    string name = "single";
    void'($value$plusargs("case=%s", name));
    reset_both();
    power_up();
    run_case(name);
  endtask

  task automatic test_two_frames();
    reset_both();
    power_up();
    run_case("two_frames");

    // One ping a frame. The third ping is sent once the first image has left,
    // so the engine is still transforming it when the second frame closes.
    load_case("narrow");
    configure_case();
    expect_image(0, frame_count);
    push_echo(0, ping_start(2));
    wait_image_frames(image.frames_done + 1, 90000, "narrow, first image");
    push_echo(ping_start(2), beat_count - ping_start(2));
    wait_image_frames(image.frames_done + frame_count - 1, (frame_count - 1) * 90000, "narrow, later images");
    frames_sent += frame_count;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, "narrow idle after its images");
    check_counters("narrow");
  endtask

  // Short, long and header-only pings, after rst_n cut a good ping whose
  // rest then arrives as the first beats after the reset
  task automatic test_framing();
    int good;
    reset_both();
    power_up();
    load_case("framing");
    configure_case();
    good = 0;
    while (ping_length(good) != PING_BEATS)
      good++;
    push_echo(ping_start(good), 100);
    wait_echo_taken(1000, "first 100 beats");
    pulse_rst_n(4);
    frames_sent = 0;
    pings_dropped = 0;
    echo_closed = 1'b1;
    push_echo(ping_start(good) + 100, PING_BEATS - 100);
    power_up();
    pings_dropped++;
    run_case("framing");
  endtask

  // A request other than all ones is written to PWR_CTRL while the test runs.
  task automatic mbist_run(input string what, input logic [31:0] request = '1);
    logic [63:0] bits;
    longint start;
    tap.shift_dr(64'h1, 12, bits);
    start = cycle;
    if (request !== '1) begin
      cfg_master.write(PWR_CTRL_ADDR, request);
      expect_status(32'h3F, RST_ACTIVE | MBIST_ACTIVE,
                    $sformatf("%s: PWR_CTRL 0x%0x written while the test runs", what, request));
    end
    tap.shift_dr('0, 12, bits);
    check(bits[0] === 1'b0, $sformatf("%s: MBIST done is still set after the start", what));
    while (!bits[0]) begin
      tap.shift_dr('0, 12, bits);
      if (cycle - start > 8000) begin
        error($sformatf("%s: memory test not done after %0d cycles", what, cycle - start));
        return;
      end
    end
    $display("%s: memory test done within %0d cycles", what, cycle - start);
    check(bits[11:1] === '0, $sformatf("%s: memory test fail bits 0x%03x", what, bits[11:1]));
    tap.shift_dr('0, 12, bits);
    check(bits[11:0] === 12'h001, $sformatf("%s: MBIST register 0x%03x after done, expected 0x001", what, bits[11:0]));
  endtask

  task automatic test_mbist();
    logic [63:0] bits;
    reset_both();

    // From rst_n through the TAP alone
    tap.load_ir(IR_MBIST);
    wait_status(32'h3F, RST_ACTIVE | MBIST_ACTIVE, 200, "MBIST instruction");
    image.armed = 1'b1;
    tap.shift_dr('0, 12, bits);
    check(bits[0] === 1'b0, "MBIST done is set before any test");
    mbist_run("from rst_n");
    mbist_run("second test in one instruction");

    // Isolation and the hold stay released whatever PWR_CTRL asks
    mbist_run("power requests cleared", 32'h0);
    mbist_run("power requests set again", 32'h7);

    // tap_trst_n at its minimum length while a test runs
    tap.shift_dr(64'h1, 12, bits);
    wait_cycles(1000);
    @(tap.drive_point);
    tap.pulse_trst(trst_length_ns);
    tap.shift_dr('0, 32, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE after tap_trst_n is 0x%08x", bits[31:0]));
    wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 200, "MBIST left by tap_trst_n");
    wait_cycles(6000);
    tap.load_ir(IR_MBIST);
    wait_status(32'h3F, RST_ACTIVE | MBIST_ACTIVE, 200, "MBIST instruction again");
    mbist_run("after tap_trst_n");
    tap.load_ir(IR_BYPASS);
    wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 200, "MBIST left");

    // MBIST loaded while a frame runs; the frame is lost
    power_up();
    load_case("single");
    configure_case();
    push_echo(0, beat_count);
    wait_status(FRAME_OPEN, FRAME_OPEN, 5000, "frame open");
    tap.load_ir(IR_MBIST);
    wait_status(RST_ACTIVE | MBIST_ACTIVE, RST_ACTIVE | MBIST_ACTIVE, 200, "MBIST during a frame");
    echo_closed = 1'b1;
    wait_cycles(200);
    echo_closed = 1'b0;
    tap.reset_by_tms();
    wait_status(32'hFFFF_FFFF, 32'h0, 2000, "MBIST left and grid cleared");
    cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);
    expect_image(0, 1);
    push_echo(0, beat_count);
    wait_image_frames(1, 80000, "frame after MBIST");
    frames_sent = 1;
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, "idle after the image");
    check_counters("mbist");
  endtask

  task automatic expect_bypass(input string what);
    logic [63:0] pattern;
    logic [63:0] bits;
    pattern = {$urandom, $urandom};
    tap.shift_dr(pattern, 17, bits);
    check(bits[0] === 1'b0, $sformatf("%s: BYPASS captured %b, expected 0", what, bits[0]));
    check(bits[16:1] === pattern[15:0], $sformatf("%s: BYPASS gave 0x%04x for 0x%04x", what, bits[16:1], pattern[15:0]));
  endtask

  // MBIST register that a test must end with, given the macro named by +stuck_cell
  function automatic logic [11:0] expected_mbist();
    string spec;
    string prefix[2] = '{"gen_bank[", "gen_ping["};
    int first_bit[2] = '{2, 10};
    int index;
    if (!$value$plusargs("stuck_cell=%s", spec))
      return 12'h001;
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i + prefix[kind].len() < spec.len(); i++)
        if (spec.substr(i, i + prefix[kind].len() - 1) == prefix[kind]) begin
          index = spec.getc(i + prefix[kind].len()) - 8'h30;
          return 12'h003 | (12'h001 << (first_bit[kind] + index));
        end
    error($sformatf("stuck_cell=%s names no grid bank or ping store macro", spec));
    return 12'h001;
  endfunction

  task automatic tap_memory_test(input logic [11:0] expected);
    logic [63:0] bits;
    longint start;
    tap.shift_dr(64'h1, 12, bits);
    start = cycle;
    do begin
      tap.shift_dr('0, 12, bits);
      if (cycle - start > 8000) begin
        error($sformatf("memory test through the TAP not done after %0d cycles", cycle - start));
        return;
      end
    end while (!bits[0]);
    check(bits[11:0] === expected,
          $sformatf("memory test through the TAP ended with MBIST register 0x%03x, expected 0x%03x", bits[11:0], expected));
    tap.shift_dr('0, 12, bits);
    check(bits[11:0] === expected,
          $sformatf("MBIST register 0x%03x on the next capture, expected 0x%03x", bits[11:0], expected));
  endtask

  task automatic test_tap();
    logic [63:0] bits;
    logic [63:0] pattern;
    logic [3:0] captured;
    reset_both();

    // IDCODE after tap_trst_n, and the register is 32 bits long
    pattern = {$urandom, $urandom};
    tap.shift_dr(pattern, 48, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE after tap_trst_n is 0x%08x", bits[31:0]));
    check(bits[47:32] === pattern[15:0], "IDCODE register is not 32 bits long");

    // IDCODE again, shifted in two parts around Pause-DR
    tap.shift_dr_paused(pattern, 48, 13, 3, 1'b0, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE shifted around Pause-DR is 0x%08x", bits[31:0]));
    check(bits[47:32] === pattern[15:0], "IDCODE shifted around Pause-DR lost bits of TDI");

    tap.shift_ir(IR_BYPASS, captured);
    check(captured === 4'b0001, $sformatf("Capture-IR gave %b", captured));
    expect_bypass("BYPASS");
    pattern = {$urandom, $urandom};
    tap.shift_dr_paused(pattern, 17, 5, 1, 1'b1, bits);
    check(bits[0] === 1'b0 && bits[16:1] === pattern[15:0],
          $sformatf("BYPASS around Pause-DR gave 0x%05x for 0x%04x", bits[16:0], pattern[15:0]));

    // Test-Logic-Reset by TMS selects IDCODE again
    tap.reset_by_tms();
    tap.shift_dr('0, 32, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE after Test-Logic-Reset by TMS is 0x%08x", bits[31:0]));

    // Every code other than IDCODE and MBIST is BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST)
        continue;
      tap.load_ir(code[3:0]);
      expect_bypass($sformatf("instruction %b", code[3:0]));
    end

    // MBIST register is 12 bits long; an update with bit 0 clear starts nothing
    tap.load_ir(IR_MBIST);
    wait_status(32'h3F, RST_ACTIVE | MBIST_ACTIVE, 200, "MBIST instruction");
    image.armed = 1'b1;
    pattern = {52'h0, 12'hABC};
    tap.shift_dr_paused(pattern, 24, 6, 2, 1'b1, bits);
    check(bits[23:12] === 12'hABC, $sformatf("MBIST register is not 12 bits long (0x%03x)", bits[23:12]));
    tap.shift_dr('0, 12, bits);
    check(bits[0] === 1'b0, "MBIST done is set though no test was started");

    // Memory test, failing only the macro that +stuck_cell names
    tap_memory_test(expected_mbist());
    tap.load_ir(IR_IDCODE);
    tap.shift_dr('0, 32, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE selected by its code is 0x%08x", bits[31:0]));

    // tap_trst_n mid-shift, and IDCODE read from the first cycle after it
    tap.load_ir(IR_BYPASS);
    tap.shift_dr_partial(7);
    @(tap.drive_point);
    tap.pulse_trst(trst_length_ns);
    tap.shift_dr('0, 32, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE after tap_trst_n mid-shift is 0x%08x", bits[31:0]));
    expect_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, "after the TAP tests");
  endtask

  // Register access rules
  logic [31:0] register_mask[int];

  task automatic check_reset_values(input string what);
    cfg_master.expect_read(ID_ADDR, ID_VALUE);
    cfg_master.expect_read(CTRL_ADDR, 32'h0);
    cfg_master.expect_read(STATUS_ADDR, 32'h15);
    cfg_master.expect_read(IRQ_STATUS_ADDR, 32'h0);
    cfg_master.expect_read(IRQ_ENABLE_ADDR, 32'h0);
    cfg_master.expect_read(PWR_CTRL_ADDR, 32'h7);
    cfg_master.expect_read(GRID_SCALE_ADDR, 32'h1000);
    cfg_master.expect_read(ORIGIN_X_ADDR, 32'h0);
    cfg_master.expect_read(ORIGIN_Y_ADDR, 32'h0);
    cfg_master.expect_read(BIN_RANGE_ADDR, 32'hFF00);
    cfg_master.expect_read(FRAME_LEN_ADDR, 32'h3);
    cfg_master.expect_read(OUT_SHIFT_ADDR, 32'h0);
    cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
  endtask

  task automatic expect_unmapped(input logic [11:0] address);
    logic [31:0] value;
    logic [1:0] response;
    cfg_master.read_full(address, value, response);
    check(value === 32'h0 && response === SLVERR,
          $sformatf("read of unmapped 0x%03x gave 0x%08x, %b", address, value, response));
    cfg_master.write_full(address, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
    check(response === SLVERR, $sformatf("write to unmapped 0x%03x answered %b", address, response));
  endtask

  // A header with tlast: one dropped ping
  task automatic drop_one_ping();
    echo.push({1'b1, 32'h0000_7FFF});
    pings_dropped++;
    wait_echo_taken(200, "header with tlast");
  endtask

  bit irq_seen = 1'b0;

  always @(negedge cfg_aclk)
    if (cfg_irq)
      irq_seen = 1'b1;

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] shadow;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    longint taken;
    int same_cycle;
    int unmapped[6] = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    reset_both();

    // Reset values and unmapped addresses
    check_reset_values("after rst_n");
    foreach (unmapped[i])
      expect_unmapped(unmapped[i][11:0]);

    // Writable bits of each register; read-only registers ignore writes
    register_mask[CTRL_ADDR] = 32'h1;
    register_mask[IRQ_ENABLE_ADDR] = 32'h3;
    register_mask[PWR_CTRL_ADDR] = 32'h7;
    register_mask[GRID_SCALE_ADDR] = 32'hFFFF;
    register_mask[ORIGIN_X_ADDR] = 32'hFFFF_FFFF;
    register_mask[ORIGIN_Y_ADDR] = 32'hFFFF_FFFF;
    register_mask[BIN_RANGE_ADDR] = 32'hFFFF;
    register_mask[FRAME_LEN_ADDR] = 32'hFF;
    register_mask[OUT_SHIFT_ADDR] = 32'hF;
    foreach (register_mask[address]) begin
      cfg_master.write(address[11:0], 32'hFFFF_FFFF);
      cfg_master.expect_read(address[11:0], register_mask[address]);
    end
    cfg_master.write(CTRL_ADDR, 32'h0);
    cfg_master.write(IRQ_ENABLE_ADDR, 32'h0);
    foreach (unmapped[i])
      expect_unmapped(unmapped[i][11:0]);
    cfg_master.write(ID_ADDR, 32'h0);
    cfg_master.write(STATUS_ADDR, 32'hFFFF_FFFF);
    cfg_master.write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
    cfg_master.write(FRAME_COUNT_ADDR, 32'hFFFF_FFFF);
    cfg_master.expect_read(ID_ADDR, ID_VALUE);
    cfg_master.expect_read(STATUS_ADDR, 32'h15);
    cfg_master.expect_read(IRQ_STATUS_ADDR, 32'h0);
    cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);

    // Byte strobes
    cfg_master.read(ORIGIN_X_ADDR, shadow);
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = $urandom;
      cfg_master.write_full(ORIGIN_X_ADDR, data, strobe[3:0], 0, 0, response);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow[8 * b +: 8] = data[8 * b +: 8];
      cfg_master.expect_read(ORIGIN_X_ADDR, shadow);
    end
    cfg_master.read(GRID_SCALE_ADDR, shadow);
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = $urandom;
      cfg_master.write_full(GRID_SCALE_ADDR, data, strobe[3:0], 0, 0, response);
      for (int b = 0; b < 2; b++)
        if (strobe[b])
          shadow[8 * b +: 8] = data[8 * b +: 8];
      cfg_master.expect_read(GRID_SCALE_ADDR, shadow);
    end

    // Address and data in either order, held until both are there
    for (int order = 1; order <= 2; order++)
      for (int gap = 0; gap < 4; gap++) begin
        data = $urandom;
        cfg_master.write_full(ORIGIN_Y_ADDR, data, 4'hF, order, gap, response);
        check(response === OKAY, $sformatf("write with order %0d, gap %0d answered %b", order, gap, response));
        cfg_master.expect_read(ORIGIN_Y_ADDR, data);
      end

    // A read taken no later than a write to the same register returns the old value
    same_cycle = 0;
    cfg_master.read(ORIGIN_Y_ADDR, old_value);
    for (int skew = -2; skew <= 2; skew++) begin
      data = $urandom;
      fork
        begin
          repeat (skew < 0 ? -skew : 0) @(posedge cfg_aclk);
          cfg_master.write(ORIGIN_Y_ADDR, data);
        end
        begin
          repeat (skew > 0 ? skew : 0) @(posedge cfg_aclk);
          cfg_master.read(ORIGIN_Y_ADDR, value);
        end
      join
      if (cfg_master.read_taken_cycle == cfg_master.write_taken_cycle)
        same_cycle++;
      if (cfg_master.read_taken_cycle <= cfg_master.write_taken_cycle)
        check(value === old_value, $sformatf("read taken with or before a write returned 0x%08x, expected the old 0x%08x", value, old_value));
      else
        check(value === old_value || value === data, $sformatf("read after a write returned 0x%08x", value));
      old_value = data;
    end
    $display("read and write taken in one cycle %0d times", same_cycle);

    // Interrupts; headers need the domain up and CTRL.ENABLE
    power_up();
    echo.push({1'b1, 32'h0000_7FFF});
    wait_cycles(100);
    check(echo.beats.size() == 1, "a header was taken while CTRL.ENABLE was 0");
    cfg_master.write(CTRL_ADDR, 32'h1);
    pings_dropped++;
    wait_echo_taken(200, "header after CTRL.ENABLE");
    wait_cycles(20);
    cfg_master.expect_read(IRQ_STATUS_ADDR, PING_DROPPED);
    check(!cfg_irq, "cfg_irq is high with IRQ_ENABLE clear");
    cfg_master.write(IRQ_ENABLE_ADDR, PING_DROPPED);
    wait_cycles(8);
    check(cfg_irq, "cfg_irq is low with PING_DROPPED set and enabled");
    cfg_master.write(IRQ_STATUS_ADDR, FRAME_DONE);
    cfg_master.expect_read(IRQ_STATUS_ADDR, PING_DROPPED);
    cfg_master.write(IRQ_STATUS_ADDR, PING_DROPPED);
    cfg_master.expect_read(IRQ_STATUS_ADDR, 32'h0);
    wait_cycles(8);
    check(!cfg_irq, "cfg_irq stays high after IRQ_STATUS was cleared");
    drop_one_ping();
    wait_cycles(20);
    check(cfg_irq, "cfg_irq is low after a dropped ping");

    // The clear lands at each cycle around the event; the event is never lost
    for (int delay = 0; delay < 16; delay++) begin
      cfg_master.write(IRQ_STATUS_ADDR, PING_DROPPED);
      wait_cycles(8);
      irq_seen = 1'b0;
      taken = echo.taken_count;
      echo.push({1'b1, 32'h0000_7FFF});
      pings_dropped++;
      while (echo.taken_count == taken)
        @(posedge clk);
      repeat (delay) @(posedge cfg_aclk);
      cfg_master.write(IRQ_STATUS_ADDR, PING_DROPPED);
      repeat (30) @(posedge cfg_aclk);
      cfg_master.read(IRQ_STATUS_ADDR, value);
      check(value[1] || irq_seen, $sformatf("PING_DROPPED lost when cleared %0d control cycles after the ping", delay));
      check(cfg_irq === value[1], "cfg_irq does not follow IRQ_STATUS and IRQ_ENABLE");
    end
    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);

    // A write clears DROP_COUNT
    cfg_master.write(DROP_COUNT_ADDR, 32'hFFFF_FFFF);
    pings_dropped = 0;
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);

    // rst_n brings every register back
    pulse_rst_n(4);
    note_rst_n();
    check_reset_values("after the second rst_n");
  endtask

  // ECO 1: a write clears DROP_COUNT

  // Control cycle, and its half (cfg_aclk), in which the echo port took the last tlast
  longint tlast_cycle = 0;
  logic   tlast_half = 1'b0;

  always @(negedge clk)
    if (echo_tvalid && echo_tready && echo_tlast) begin
      tlast_cycle = cfg_master.cycle;
      tlast_half = cfg_aclk;
    end

  // Lags seen at the ports, in control cycles
  longint read_lag = 0;
  longint write_lag = 0;
  longint drop_lag = 0;
  logic   drop_half = 1'b0;
  int     write_seen = -1;
  int     count_seen = -1;

  // Just after the rising edge of cfg_aclk that starts control cycle number
  task automatic wait_control_cycle(input longint number, input string what);
    if (cfg_master.cycle >= number)
      error($sformatf("%s: control cycle %0d has already begun", what, number));
    while (cfg_master.cycle < number) begin
      @(posedge cfg_aclk);
      #(HOLD_NS);
    end
  endtask

  task automatic aimed_read(input longint target, input logic [11:0] address, output logic [31:0] data,
                            input string what);
    logic [1:0] response;
    wait_control_cycle(target - read_lag, what);
    cfg_master.read_full(address, data, response);
    check(response === OKAY, $sformatf("%s: read of 0x%03x answered %b", what, address, response));
    check(cfg_master.read_taken_cycle == target,
          $sformatf("%s: read taken in control cycle %0d, aimed at %0d", what, cfg_master.read_taken_cycle, target));
  endtask

  task automatic aimed_write(input longint target, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input string what);
    logic [1:0] response;
    wait_control_cycle(target - write_lag, what);
    cfg_master.write_full(address, data, strobe, 0, 0, response);
    check(response === OKAY, $sformatf("%s: write to 0x%03x answered %b", what, address, response));
    check(cfg_master.write_taken_cycle == target,
          $sformatf("%s: write taken in control cycle %0d, aimed at %0d", what, cfg_master.write_taken_cycle, target));
  endtask

  // A header with tlast, offered in the first half of control cycle start
  task automatic launch_drop(input longint start, input string what);
    wait_control_cycle(start, what);
    @(negedge clk);
    echo.push({1'b1, 32'h0000_7FFF});
    pings_dropped++;
    wait_echo_taken(200, what);
  endtask

  task automatic aimed_drop(input longint start, input string what);
    launch_drop(start, what);
    check(tlast_cycle == start + drop_lag && tlast_half === drop_half,
          $sformatf("%s: tlast taken in control cycle %0d with cfg_aclk %b, expected %0d with %b",
                    what, tlast_cycle, tlast_half, start + drop_lag, drop_half));
  endtask

  task automatic drop_pings(input int count);
    for (int i = 0; i < count; i++)
      drop_one_ping();
    wait_cycles(40);
  endtask

  task automatic test_drop_clear();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] old_count;
    logic [31:0] expected;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [1:0]  write_response;
    logic [11:0] address;
    longint start;
    longint meet;
    reset_both();

    // ID of the ECO 1 part
    cfg_master.expect_read(ID_ADDR, ID_VALUE);
    cfg_master.write(ID_ADDR, 32'h0);
    cfg_master.expect_read(ID_ADDR, ID_VALUE);
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
    power_up();
    cfg_master.write(CTRL_ADDR, 32'h1);

    // Lags of the master from the start of a control cycle
    wait_control_cycle(cfg_master.cycle + 1, "read lag");
    start = cfg_master.cycle;
    cfg_master.read(ID_ADDR, value);
    read_lag = cfg_master.read_taken_cycle - start;
    wait_control_cycle(cfg_master.cycle + 1, "write lag");
    start = cfg_master.cycle;
    cfg_master.write(ORIGIN_Y_ADDR, 32'h0);
    write_lag = cfg_master.write_taken_cycle - start;

    // First read after a write that returns the new value, on ORIGIN_Y
    old_value = 32'h0;
    for (int skew = -1; skew <= 4; skew++) begin
      data = $urandom;
      if (data == old_value)
        data = ~old_value;
      start = cfg_master.cycle + 8;
      fork
        aimed_write(start, ORIGIN_Y_ADDR, data, 4'hF, "write timing");
        aimed_read(start + skew, ORIGIN_Y_ADDR, value, "write timing");
      join
      if (write_seen < 0 && value === data)
        write_seen = skew;
      else
        check(value === (write_seen < 0 ? old_value : data),
              $sformatf("ORIGIN_Y read %0d control cycles after a write gave 0x%08x, old 0x%08x, new 0x%08x",
                        skew, value, old_value, data));
      old_value = data;
    end
    if (write_seen < 1) begin
      error($sformatf("ORIGIN_Y: a write was first seen by a read taken %0d control cycles after it", write_seen));
      return;
    end

    // First read after a dropped ping's tlast that returns the new count
    start = cfg_master.cycle + 8;
    launch_drop(start, "first drop");
    drop_lag = tlast_cycle - start;
    drop_half = tlast_half;
    wait_cycles(40);
    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);
    for (int delay = 0; delay < 24; delay++) begin
      start = cfg_master.cycle + 8;
      fork
        aimed_drop(start, "count timing");
        aimed_read(start + drop_lag + delay, DROP_COUNT_ADDR, value, "count timing");
      join
      if (count_seen < 0 && value === pings_dropped)
        count_seen = delay;
      else
        check(value === (count_seen < 0 ? pings_dropped - 1 : pings_dropped),
              $sformatf("DROP_COUNT read %0d control cycles after a drop's tlast gave %0d, expected %0d or %0d",
                        delay, value, pings_dropped - 1, pings_dropped));
      wait_cycles(40);
      if (count_seen >= 0 && delay > count_seen)
        break;
    end
    if (count_seen < 0) begin
      error("DROP_COUNT: no read within 24 control cycles of a dropped ping returned its count");
      return;
    end
    meet = drop_lag + count_seen - write_seen;
    $display("drop seen by a read %0d control cycles after its tlast, a write %0d after it is taken",
             count_seen, write_seen);
    $display("a clear taken %0d control cycles after a drop's tlast is done in the cycle that counts the drop",
             count_seen - write_seen);

    // Read in the cycle that counts a drop, with no write
    drop_pings(2);
    old_count = pings_dropped;
    start = cfg_master.cycle + 16 + read_lag + (meet < 0 ? -meet : 0);
    fork
      aimed_drop(start, "read with a drop");
      aimed_read(start + meet, DROP_COUNT_ADDR, value, "read with a drop");
    join
    check(value === old_count,
          $sformatf("read in the cycle that counts a drop gave %0d, expected %0d", value, old_count));
    wait_cycles(40);
    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);

    // Read and clear of DROP_COUNT taken skew cycles apart
    for (int skew = -2; skew <= write_seen + 1; skew++) begin
      drop_pings(2);
      old_count = pings_dropped;
      start = cfg_master.cycle + 8;
      fork
        aimed_write(start, DROP_COUNT_ADDR, $urandom, 4'hF, "read and clear");
        aimed_read(start + skew, DROP_COUNT_ADDR, value, "read and clear");
      join
      pings_dropped = 0;
      expected = skew < write_seen ? old_count : 32'h0;
      check(value === expected, $sformatf("DROP_COUNT read taken %0d control cycles after a clear gave %0d, expected %0d",
                                          skew, value, expected));
      cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
    end

    // Clear done in the cycle that counts a drop, with a read taken with it.
    // The write taken meet cycles after the drop's start is done in that cycle.
    for (int strobe_case = 0; strobe_case < 2; strobe_case++)
      for (int delta = -2; delta <= 2; delta++) begin
        strobe = strobe_case == 0 ? 4'hF : 4'h0;
        cfg_master.write(DROP_COUNT_ADDR, 32'h0);
        pings_dropped = 0;
        drop_pings(2);
        old_count = pings_dropped;
        start = cfg_master.cycle + 16 + write_lag + read_lag + (meet < 0 ? -meet : 0);
        fork
          aimed_drop(start, "drop and clear");
          aimed_write(start + meet + delta, DROP_COUNT_ADDR, $urandom, strobe, "drop and clear");
          aimed_read(start + meet + delta, DROP_COUNT_ADDR, value, "drop and clear");
        join
        wait_cycles(40);
        expected = delta >= write_seen ? old_count + 1 : old_count;
        check(value === expected,
              $sformatf("read taken with a clear done %0d control cycles after a drop is counted gave %0d, expected %0d",
                        delta, value, expected));
        pings_dropped = delta <= 0 ? 1 : 0;
        cfg_master.read(DROP_COUNT_ADDR, value);
        check(value === pings_dropped,
              $sformatf("clear with strobes %b done %0d control cycles after a drop is counted left DROP_COUNT at %0d, expected %0d",
                        strobe, delta, value, pings_dropped));
      end

    // Any data and strobes clear, in either channel order
    for (int i = 0; i < 16; i++) begin
      drop_pings(1 + i % 3);
      data = i % 5 == 0 ? 32'h0 : $urandom;
      cfg_master.write_full(DROP_COUNT_ADDR, data, i[3:0], i % 3, i % 2, response);
      check(response === OKAY, $sformatf("clear with strobes %b answered %b", i[3:0], response));
      pings_dropped = 0;
      cfg_master.read(DROP_COUNT_ADDR, value);
      check(value === 32'h0, $sformatf("write of 0x%08x with strobes %b left DROP_COUNT at %0d", data, i[3:0], value));
    end

    // Writes one address bit away leave the count alone
    drop_pings(3);
    for (int bit_index = 2; bit_index < 12; bit_index++) begin
      address = DROP_COUNT_ADDR ^ (12'h1 << bit_index);
      cfg_master.read_full(address, value, response);
      cfg_master.write_full(address, value, 4'hF, 0, 0, write_response);
      check(write_response === response,
            $sformatf("write to 0x%03x answered %b, its read %b", address, write_response, response));
    end
    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);

    // The clear leaves IRQ_STATUS and FRAME_COUNT
    cfg_master.expect_read(IRQ_STATUS_ADDR, PING_DROPPED);
    cfg_master.write(DROP_COUNT_ADDR, 32'hFFFF_FFFF);
    pings_dropped = 0;
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
    cfg_master.expect_read(IRQ_STATUS_ADDR, PING_DROPPED);
    cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);

    // Wrap from 0xFFFF, then a clear
    for (int i = 0; i < 32'hFFFF; i++)
      echo.push({1'b1, 32'h0000_7FFF});
    pings_dropped += 32'hFFFF;
    wait_echo_taken(400000, "65,535 dropped pings");
    wait_cycles(40);
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'hFFFF);
    drop_pings(1);
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
    drop_pings(1);
    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h1);
    cfg_master.write(DROP_COUNT_ADDR, 32'h0);
    pings_dropped = 0;
    check_counters("drop_clear");
  endtask

  // Run selection and watchdog
  initial begin
    string test;
    int seed;
    real limit_us;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    case (test)
      "workload":   limit_us = 900.0;
      "stalls":     limit_us = 900.0;
      "resets":     limit_us = 2000.0;
      "switched":   limit_us = 1500.0;
      "isolation":  limit_us = 1500.0;
      "footprints": limit_us = 1500.0;
      "two_frames": limit_us = 3500.0;
      "framing":    limit_us = 900.0;
      "mbist":      limit_us = 1200.0;
      "case":       limit_us = 1500.0;
      "drop_clear": limit_us = 1500.0;
      default:      limit_us = 300.0;
    endcase
    if (test != "drop_clear" && $test$plusargs("drop_clear"))
      limit_us += 1500.0;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog, test %s still running after %0.0f us", test, limit_us);
        $finish;
      end
    join_none
    $display("test %s, seed %0d, clk %0.3f ns", test, seed, clk_period_ns);
    case (test)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "resets":     test_resets();
      "switched":   test_switched();
      "isolation":  test_isolation();
      "footprints": test_footprints();
      "two_frames": test_two_frames();
      "framing":    test_framing();
      "mbist":      test_mbist();
      "tap":        test_tap();
      "registers":  test_registers();
      "case":       test_case();
      "drop_clear": test_drop_clear();
      default:      error($sformatf("unknown test %s", test));
    endcase

    // +drop_clear adds the ECO 1 tests to another run
    if (test != "drop_clear" && $test$plusargs("drop_clear"))
      test_drop_clear();

    wait_cycles(20);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
