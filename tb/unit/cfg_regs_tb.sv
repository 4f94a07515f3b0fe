// Unit bench of cfg_regs with an AXI4-Lite driver
`timescale 1ns/1ps

module cfg_regs_tb;

  logic        clk = 1'b0;
  logic        ctl_phase = 1'b0;
  logic        ctl_enable_latched = 1'b0;
  logic        ctl_clk;
  logic        rst_n = 1'b1;

  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic        cfg_irq;

  logic        ctrl_enable;
  logic        pwr_iso;
  logic        pwr_sw_rst;
  logic        pwr_hold;
  logic [15:0] grid_scale;
  logic [31:0] origin_x;
  logic [31:0] origin_y;
  logic [7:0]  bin_first;
  logic [7:0]  bin_last;
  logic [7:0]  frame_len;
  logic [3:0]  out_shift;

  logic        iso_active = 1'b1;
  logic        iso_pending = 1'b0;
  logic        rst_active = 1'b1;
  logic        rst_pending = 1'b0;
  logic        hold_active = 1'b1;
  logic        mbist_active = 1'b0;
  logic        frame_open = 1'b0;
  logic        closing = 1'b0;
  logic        output_active = 1'b0;
  logic        clear_busy = 1'b0;
  logic        frame_done = 1'b0;
  logic        ping_dropped = 1'b0;

  int          errors = 0;
  int          frame_pulses = 0;
  int          drop_pulses = 0;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks
  // ctl_clk passes every second clk pulse, as the gate in clock_reset does.
  always #4.3475 clk = !clk;

  always @(posedge clk) begin
    ctl_phase <= !ctl_phase;
  end

  always @(negedge clk) begin
    ctl_enable_latched <= ctl_phase;
  end

  assign ctl_clk = clk && ctl_enable_latched;

  cfg_regs dut (
    .clk (ctl_clk),
    .*
  );

  // Checks
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
        $error("handshake signal high in reset");
        errors++;
      end
    end
  end

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $error("%s: %h, expected %h", name, actual, expected);
      errors++;
    end
  endtask

  // AXI4-Lite driver
  // order 0 presents address and data together, 1 the address first and 2
  // the data first, gap cycles apart.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, input int gap,
                           input int b_delay, output logic [1:0] response);
    bit aw_done = 0;
    bit w_done = 0;
    int cycle = 0;
    @(posedge ctl_clk);
    #1;
    while (!(aw_done && w_done)) begin
      if (!aw_done && (order != 2 || cycle >= gap)) begin
        cfg_awaddr  = address;
        cfg_awvalid = 1'b1;
      end
      if (!w_done && (order != 1 || cycle >= gap)) begin
        cfg_wdata  = data;
        cfg_wstrb  = strobe;
        cfg_wvalid = 1'b1;
      end
      @(posedge ctl_clk);
      if (cfg_awvalid && cfg_awready) begin
        aw_done = 1;
      end
      if (cfg_wvalid && cfg_wready) begin
        w_done = 1;
      end
      #1;
      if (aw_done) begin
        cfg_awvalid = 1'b0;
        cfg_awaddr  = 'x;
      end
      if (w_done) begin
        cfg_wvalid = 1'b0;
        cfg_wdata  = 'x;
      end
      cycle++;
      if (cycle > 100) begin
        $error("write handshake timeout");
        errors++;
        return;
      end
    end
    repeat (b_delay) begin
      @(posedge ctl_clk);
      #1;
    end
    if (b_delay > 0 && !cfg_bvalid) begin
      $error("bvalid fell without bready");
      errors++;
    end
    cfg_bready = 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!cfg_bvalid);
    response = cfg_bresp;
    #1;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int r_delay,
                          output logic [31:0] data, output logic [1:0] response);
    logic [31:0] held;
    @(posedge ctl_clk);
    #1;
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!cfg_arready);
    #1;
    cfg_arvalid = 1'b0;
    cfg_araddr  = 'x;
    if (r_delay > 0) begin
      while (!cfg_rvalid) begin
        @(posedge ctl_clk);
        #1;
      end
      held = cfg_rdata;
      repeat (r_delay) begin
        @(posedge ctl_clk);
        #1;
        if (!cfg_rvalid || cfg_rdata !== held) begin
          $error("read data not held under back-pressure");
          errors++;
        end
      end
    end
    cfg_rready = 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!cfg_rvalid);
    data = cfg_rdata;
    response = cfg_rresp;
    #1;
    cfg_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, 0, response);
    check($sformatf("bresp %h", address), 32'(response), 32'(OKAY));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, 0, data, response);
    check($sformatf("read %h", address), data, expected);
    check($sformatf("rresp %h", address), 32'(response), 32'(expected_response));
  endtask

  // Two-cycle clk pulses
  task automatic pulse_frame_done();
    @(posedge clk);
    #0.2;
    frame_done = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;
    frame_done = 1'b0;
    frame_pulses++;
  endtask

  task automatic pulse_ping_dropped();
    @(posedge clk);
    #0.2;
    ping_dropped = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;
    ping_dropped = 1'b0;
    drop_pulses++;
  endtask

  // Reset values and the first access after release
  task automatic check_reset_values();
    #1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    read_expect(12'h000, 32'h5A5F_0002, OKAY);
    read_expect(12'h004, 32'h0000_0000, OKAY);
    read_expect(12'h008, 32'h0000_0015, OKAY);
    read_expect(12'h00C, 32'h0000_0000, OKAY);
    read_expect(12'h010, 32'h0000_0000, OKAY);
    read_expect(12'h014, 32'h0000_0007, OKAY);
    read_expect(12'h020, 32'h0000_1000, OKAY);
    read_expect(12'h024, 32'h0000_0000, OKAY);
    read_expect(12'h028, 32'h0000_0000, OKAY);
    read_expect(12'h02C, 32'h0000_FF00, OKAY);
    read_expect(12'h030, 32'h0000_0003, OKAY);
    read_expect(12'h034, 32'h0000_0000, OKAY);
    read_expect(12'h038, 32'h0000_0000, OKAY);
    read_expect(12'h03C, 32'h0000_0000, OKAY);
    check("reset outputs", {ctrl_enable, pwr_hold, pwr_sw_rst, pwr_iso, grid_scale, bin_last, bin_first},
          {1'b0, 3'b111, 16'h1000, 8'hFF, 8'h00});
    check("reset outputs 2", {frame_len, out_shift, cfg_irq}, {8'd3, 4'd0, 1'b0});
  endtask

  // Unmapped and read-only addresses
  task automatic check_unmapped();
    logic [1:0] response;
    read_expect(12'h018, 32'h0, SLVERR);
    read_expect(12'h01C, 32'h0, SLVERR);
    read_expect(12'h040, 32'h0, SLVERR);
    read_expect(12'hFFC, 32'h0, SLVERR);
    axi_write(12'h018, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
    check("unmapped bresp", 32'(response), 32'(SLVERR));
    axi_write(12'h800, 32'hFFFF_FFFF, 4'hF, 1, 2, 0, response);
    check("unmapped bresp 2", 32'(response), 32'(SLVERR));
    read_expect(12'h020, 32'h0000_1000, OKAY);
    write_ok(12'h000, 32'h1234_5678);
    read_expect(12'h000, 32'h5A5F_0002, OKAY);
  endtask

  // Both orders of address and data, and byte strobes
  task automatic check_writes();
    logic [1:0] response;
    axi_write(12'h024, 32'h1111_2222, 4'hF, 1, 3, 0, response);
    check("aw first bresp", 32'(response), 32'(OKAY));
    read_expect(12'h024, 32'h1111_2222, OKAY);
    axi_write(12'h028, 32'h3333_4444, 4'hF, 2, 4, 0, response);
    check("w first bresp", 32'(response), 32'(OKAY));
    read_expect(12'h028, 32'h3333_4444, OKAY);
    check("origin outputs", origin_x ^ origin_y, 32'h1111_2222 ^ 32'h3333_4444);

    axi_write(12'h024, 32'hAABB_CCDD, 4'b0101, 0, 0, 0, response);
    read_expect(12'h024, 32'h11BB_22DD, OKAY);
    axi_write(12'h024, 32'hAABB_CCDD, 4'b1000, 2, 1, 0, response);
    read_expect(12'h024, 32'hAABB_22DD, OKAY);
    axi_write(12'h02C, 32'h0000_4010, 4'b0010, 0, 0, 0, response);
    read_expect(12'h02C, 32'h0000_4000, OKAY);
    axi_write(12'h02C, 32'h0000_4010, 4'b0001, 0, 0, 0, response);
    read_expect(12'h02C, 32'h0000_4010, OKAY);
    check("bin range outputs", {bin_last, bin_first}, 16'h4010);
    axi_write(12'h004, 32'h0000_0001, 4'b1110, 0, 0, 0, response);
    read_expect(12'h004, 32'h0, OKAY);

    write_ok(12'h004, 32'hFFFF_FFFF);
    read_expect(12'h004, 32'h1, OKAY);
    write_ok(12'h030, 32'hFFFF_FF07);
    read_expect(12'h030, 32'h07, OKAY);
    write_ok(12'h034, 32'hFFFF_FFFA);
    read_expect(12'h034, 32'h0A, OKAY);
    write_ok(12'h014, 32'hFFFF_FFF2);
    read_expect(12'h014, 32'h2, OKAY);
    check("power outputs", {pwr_hold, pwr_sw_rst, pwr_iso}, 3'b010);
    write_ok(12'h010, 32'hFFFF_FFFF);
    read_expect(12'h010, 32'h3, OKAY);
    check("control outputs", {ctrl_enable, frame_len, out_shift}, {1'b1, 8'd7, 4'hA});
  endtask

  // Back-pressure on B and R
  task automatic check_back_pressure();
    logic [31:0] data;
    logic [1:0]  response;
    axi_write(12'h020, 32'hFFFF_2345, 4'hF, 0, 0, 5, response);
    check("delayed bresp", 32'(response), 32'(OKAY));
    axi_read(12'h020, 6, data, response);
    check("delayed read", data, 32'h0000_2345);
    check("grid_scale", 32'(grid_scale), 32'h2345);
  endtask

  // Status bits
  task automatic check_status();
    {clear_busy, output_active, closing, frame_open, mbist_active, hold_active,
     rst_pending, rst_active, iso_pending, iso_active} = 10'b10_1010_1010;
    read_expect(12'h008, 32'h0000_0A2A, OKAY);
    {clear_busy, output_active, closing, frame_open, mbist_active, hold_active,
     rst_pending, rst_active, iso_pending, iso_active} = 10'b01_0101_0101;
    read_expect(12'h008, 32'h0000_0515, OKAY);
  endtask

  // Events and the interrupt
  task automatic check_interrupt();
    logic [1:0] response;
    pulse_frame_done();
    repeat (3) @(posedge clk);
    read_expect(12'h00C, 32'h1, OKAY);
    if (!cfg_irq) begin
      $error("cfg_irq low with an enabled event");
      errors++;
    end
    pulse_ping_dropped();
    repeat (3) @(posedge clk);
    read_expect(12'h00C, 32'h3, OKAY);
    write_ok(12'h00C, 32'h1);
    read_expect(12'h00C, 32'h2, OKAY);
    axi_write(12'h00C, 32'h2, 4'b0000, 0, 0, 0, response);
    read_expect(12'h00C, 32'h2, OKAY);
    write_ok(12'h00C, 32'h2);
    read_expect(12'h00C, 32'h0, OKAY);
    repeat (2) @(posedge ctl_clk);
    if (cfg_irq) begin
      $error("cfg_irq high after clear");
      errors++;
    end
    write_ok(12'h010, 32'h2);
    pulse_frame_done();
    repeat (4) @(posedge ctl_clk);
    if (cfg_irq) begin
      $error("cfg_irq high for a disabled event");
      errors++;
    end
    write_ok(12'h00C, 32'h3);
  endtask

  // Pulses at both clk phases, back to back and spaced
  task automatic check_counters();
    for (int n = 0; n < 40; n++) begin
      fork
        pulse_frame_done();
        begin
          if (n % 3 != 0) begin
            pulse_ping_dropped();
          end
        end
      join
      repeat (n % 4) @(posedge clk);
    end
    repeat (4) @(posedge clk);
    read_expect(12'h038, 32'(frame_pulses), OKAY);
    read_expect(12'h03C, 32'(drop_pulses), OKAY);
  endtask

  // Event in the cycle of its clear
  // The clear is issued at every offset around a pulse, and the bench
  // watches for the cycle where both meet.
  task automatic check_clear_meets_event();
    logic [1:0] response;
    int         coincidences = 0;
    for (int offset = 0; offset < 12; offset++) begin
      write_ok(12'h00C, 32'h3);
      fork
        axi_write(12'h00C, 32'h1, 4'hF, 0, 0, 0, response);
        begin
          repeat (offset) @(posedge clk);
          pulse_frame_done();
        end
        begin
          repeat (12) begin
            @(posedge ctl_clk);
            if (dut.write_now && dut.write_word == 10'h003 && dut.frame_done_sampled) begin
              coincidences++;
              @(posedge ctl_clk);
              if (dut.irq_status[0] !== 1'b1) begin
                $error("event lost to a clear in the same cycle");
                errors++;
              end
            end
          end
        end
      join
      repeat (4) @(posedge clk);
    end
    if (coincidences == 0) begin
      $error("no event met its clear");
      errors++;
    end
    $display("event and clear met %0d times", coincidences);
  endtask

  // Read and write of one register taken in one cycle
  task automatic check_same_cycle();
    write_ok(12'h020, 32'h0000_1111);
    @(posedge ctl_clk);
    #1;
    cfg_awaddr  = 12'h020;
    cfg_awvalid = 1'b1;
    cfg_wdata   = 32'h0000_2222;
    cfg_wstrb   = 4'hF;
    cfg_wvalid  = 1'b1;
    cfg_araddr  = 12'h020;
    cfg_arvalid = 1'b1;
    @(posedge ctl_clk);
    if (!(cfg_awready && cfg_wready && cfg_arready)) begin
      $error("same-cycle handshake not taken");
      errors++;
    end
    #1;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready  = 1'b1;
    cfg_rready  = 1'b1;
    fork
      begin
        do begin
          @(posedge ctl_clk);
        end while (!cfg_rvalid);
        check("same-cycle read", cfg_rdata, 32'h0000_1111);
      end
      begin
        do begin
          @(posedge ctl_clk);
        end while (!cfg_bvalid);
        check("same-cycle bresp", 32'(cfg_bresp), 32'(OKAY));
      end
    join
    #1;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    read_expect(12'h020, 32'h0000_2222, OKAY);
  endtask

  // Reset in mid-transfer
  task automatic check_reset_mid_transfer();
    @(posedge ctl_clk);
    #1;
    cfg_awaddr  = 12'h024;
    cfg_awvalid = 1'b1;
    @(posedge ctl_clk);
    #1;
    rst_n = 1'b0;
    cfg_awvalid = 1'b0;
    #0.1;
    check("outputs at reset", {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}, 5'b0);
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    read_expect(12'h014, 32'h7, OKAY);
    read_expect(12'h024, 32'h0, OKAY);
    read_expect(12'h038, 32'h0, OKAY);
  endtask

  // DROP_COUNT, which any write clears
  // The accesses and pings below are aimed at ctl_clk edges. A write taken at
  // edge n clears at edge n+1, a read taken at edge n returns the count from
  // before edge n+1, and a ping sampled at edge n is counted at edge n+1.
  int     ctl_edges = 0;
  int     clear_meets_drop = 0;
  int     read_meets_drop = 0;

  always @(posedge ctl_clk) begin
    ctl_edges++;
    if (dut.write_now && dut.write_word == 10'h00F && dut.ping_dropped_sampled) begin
      clear_meets_drop++;
    end
    if (dut.read_now && dut.read_word == 10'h00F && dut.ping_dropped_sampled) begin
      read_meets_drop++;
    end
  end

  task automatic wait_ctl_edge(input int number);
    if (ctl_edges > number) begin
      $error("ctl_clk edge %0d has passed", number);
      errors++;
    end
    while (ctl_edges < number) begin
      @(posedge ctl_clk);
      #0.1;
    end
  endtask

  task automatic aimed_ping(input int number);
    wait_ctl_edge(number - 1);
    ping_dropped = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;
    ping_dropped = 1'b0;
    drop_pulses++;
  endtask

  task automatic aimed_clear(input int number, input logic [31:0] data, input logic [3:0] strobe);
    wait_ctl_edge(number - 1);
    cfg_awaddr  = 12'h03C;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = strobe;
    cfg_wvalid  = 1'b1;
    @(posedge ctl_clk);
    if (!(cfg_awready && cfg_wready)) begin
      $error("DROP_COUNT write not taken at ctl_clk edge %0d", number);
      errors++;
    end
    while (!(cfg_awready && cfg_wready)) begin
      @(posedge ctl_clk);
    end
    #1;
    cfg_awvalid = 1'b0;
    cfg_awaddr  = 'x;
    cfg_wvalid  = 1'b0;
    cfg_wdata   = 'x;
    cfg_bready  = 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!cfg_bvalid);
    check("aimed clear bresp", 32'(cfg_bresp), 32'(OKAY));
    #1;
    cfg_bready = 1'b0;
  endtask

  task automatic aimed_read(input int number, output logic [31:0] data);
    wait_ctl_edge(number - 1);
    cfg_araddr  = 12'h03C;
    cfg_arvalid = 1'b1;
    @(posedge ctl_clk);
    if (!cfg_arready) begin
      $error("DROP_COUNT read not taken at ctl_clk edge %0d", number);
      errors++;
    end
    while (!cfg_arready) begin
      @(posedge ctl_clk);
    end
    #1;
    cfg_arvalid = 1'b0;
    cfg_araddr  = 'x;
    cfg_rready  = 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!cfg_rvalid);
    data = cfg_rdata;
    check("aimed read rresp", 32'(cfg_rresp), 32'(OKAY));
    #1;
    cfg_rready = 1'b0;
  endtask

  task automatic set_drop_count(input int count);
    write_ok(12'h03C, 32'h0);
    repeat (count) pulse_ping_dropped();
    repeat (4) @(posedge ctl_clk);
    read_expect(12'h03C, 32'(count), OKAY);
  endtask

  task automatic check_drop_clear();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] irq_status_before;
    logic [31:0] frame_count_before;
    logic [11:0] address;
    logic [1:0]  response;
    logic [1:0]  write_response;
    logic [3:0]  strobe;
    int          base;
    int          meets_before;

    // Any data and strobes, none included, in each channel order
    for (int i = 0; i < 16; i++) begin
      set_drop_count(1 + i % 3);
      data = (i % 4 == 0) ? 32'h0 : $urandom;
      axi_write(12'h03C, data, i[3:0], i % 3, i % 2, 0, response);
      check($sformatf("clear bresp, strobes %b", i[3:0]), 32'(response), 32'(OKAY));
      read_expect(12'h03C, 32'h0, OKAY);
    end

    // Other counters and status left alone
    set_drop_count(3);
    pulse_frame_done();
    repeat (4) @(posedge ctl_clk);
    axi_read(12'h00C, 0, irq_status_before, response);
    axi_read(12'h038, 0, frame_count_before, response);
    write_ok(12'h03C, 32'hFFFF_FFFF);
    read_expect(12'h03C, 32'h0, OKAY);
    read_expect(12'h00C, irq_status_before, OKAY);
    read_expect(12'h038, frame_count_before, OKAY);

    // Writes one address bit away
    set_drop_count(2);
    for (int bit_index = 2; bit_index < 12; bit_index++) begin
      address = 12'h03C ^ (12'h1 << bit_index);
      axi_read(address, 0, data, response);
      axi_write(address, data, 4'hF, 0, 0, 0, write_response);
      check($sformatf("bresp %h against its rresp", address), 32'(write_response), 32'(response));
    end
    read_expect(12'h03C, 32'h2, OKAY);

    // Read and clear taken at the same edge, and one edge apart
    for (int skew = -1; skew <= 1; skew++) begin
      set_drop_count(3);
      base = ctl_edges + 4;
      fork
        aimed_clear(base, $urandom, 4'hF);
        aimed_read(base + skew, data);
      join
      expected = (skew <= 0) ? 32'h3 : 32'h0;
      check($sformatf("read taken %0d edges after a clear", skew), data, expected);
      read_expect(12'h03C, 32'h0, OKAY);
    end

    // Ping counted in the cycle of the clear, and around it
    for (int strobe_case = 0; strobe_case < 2; strobe_case++) begin
      strobe = (strobe_case == 0) ? 4'hF : 4'h0;
      for (int delta = -2; delta <= 2; delta++) begin
        set_drop_count(2);
        meets_before = clear_meets_drop;
        base = ctl_edges + 6;
        fork
          aimed_clear(base, $urandom, strobe);
          aimed_ping(base + delta);
        join
        check($sformatf("clear and ping %0d edges apart met", delta), 32'(clear_meets_drop - meets_before),
              32'(delta == 0));
        repeat (4) @(posedge ctl_clk);
        expected = (delta >= 0) ? 32'h1 : 32'h0;
        axi_read(12'h03C, 0, data, response);
        check($sformatf("ping sampled %0d edges after a clear with strobes %b", delta, strobe), data, expected);
      end
    end

    // Ping counted in the cycle of a read, and around it
    for (int delta = -2; delta <= 2; delta++) begin
      set_drop_count(4);
      meets_before = read_meets_drop;
      base = ctl_edges + 6;
      fork
        aimed_read(base, data);
        aimed_ping(base + delta);
      join
      check($sformatf("read and ping %0d edges apart met", delta), 32'(read_meets_drop - meets_before),
            32'(delta == 0));
      expected = (delta >= 0) ? 32'h4 : 32'h5;
      check($sformatf("read with a ping sampled %0d edges after it", delta), data, expected);
      repeat (4) @(posedge ctl_clk);
      read_expect(12'h03C, 32'h5, OKAY);
    end

    // Wrap from 0xFFFF, then a clear
    set_drop_count(32'hFFFF);
    pulse_ping_dropped();
    repeat (4) @(posedge ctl_clk);
    read_expect(12'h03C, 32'h0, OKAY);
    pulse_ping_dropped();
    repeat (4) @(posedge ctl_clk);
    read_expect(12'h03C, 32'h1, OKAY);
    write_ok(12'h03C, 32'h0);
    read_expect(12'h03C, 32'h0, OKAY);
  endtask

  initial begin
    check_reset_values();
    check_unmapped();
    check_writes();
    check_back_pressure();
    check_status();
    check_interrupt();
    check_counters();
    check_clear_meets_event();
    check_same_cycle();
    check_reset_mid_transfer();
    check_drop_clear();

    if (errors == 0) begin
      $display("PASS cfg_regs_tb");
    end else begin
      $display("FAIL cfg_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
