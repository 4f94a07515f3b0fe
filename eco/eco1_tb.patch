--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -39,7 +39,7 @@
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5A5F_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h5A5F_0002;
   localparam logic [31:0] IDCODE_VALUE = 32'h15AF_0001;
 
   // TAP instructions
--- a/tb/sas_former_tb.sv
+++ b/tb/sas_former_tb.sv
@@ -980,12 +980,10 @@
     cfg_master.write(STATUS_ADDR, 32'hFFFF_FFFF);
     cfg_master.write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
     cfg_master.write(FRAME_COUNT_ADDR, 32'hFFFF_FFFF);
-    cfg_master.write(DROP_COUNT_ADDR, 32'hFFFF_FFFF);
     cfg_master.expect_read(ID_ADDR, ID_VALUE);
     cfg_master.expect_read(STATUS_ADDR, 32'h15);
     cfg_master.expect_read(IRQ_STATUS_ADDR, 32'h0);
     cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);
-    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
 
     // Byte strobes
     cfg_master.read(ORIGIN_X_ADDR, shadow);
@@ -1084,12 +1082,280 @@
     end
     cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);
 
+    // A write clears DROP_COUNT
+    cfg_master.write(DROP_COUNT_ADDR, 32'hFFFF_FFFF);
+    pings_dropped = 0;
+    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
+
     // rst_n brings every register back
     pulse_rst_n(4);
     note_rst_n();
     check_reset_values("after the second rst_n");
   endtask
 
+  // ECO 1: a write clears DROP_COUNT
+
+  // Control cycle, and its half (cfg_aclk), in which the echo port took the last tlast
+  longint tlast_cycle = 0;
+  logic   tlast_half = 1'b0;
+
+  always @(negedge clk)
+    if (echo_tvalid && echo_tready && echo_tlast) begin
+      tlast_cycle = cfg_master.cycle;
+      tlast_half = cfg_aclk;
+    end
+
+  // Lags seen at the ports, in control cycles
+  longint read_lag = 0;
+  longint write_lag = 0;
+  longint drop_lag = 0;
+  logic   drop_half = 1'b0;
+  int     write_seen = -1;
+  int     count_seen = -1;
+
+  // Just after the rising edge of cfg_aclk that starts control cycle number
+  task automatic wait_control_cycle(input longint number, input string what);
+    if (cfg_master.cycle >= number)
+      error($sformatf("%s: control cycle %0d has already begun", what, number));
+    while (cfg_master.cycle < number) begin
+      @(posedge cfg_aclk);
+      #(HOLD_NS);
+    end
+  endtask
+
+  task automatic aimed_read(input longint target, input logic [11:0] address, output logic [31:0] data,
+                            input string what);
+    logic [1:0] response;
+    wait_control_cycle(target - read_lag, what);
+    cfg_master.read_full(address, data, response);
+    check(response === OKAY, $sformatf("%s: read of 0x%03x answered %b", what, address, response));
+    check(cfg_master.read_taken_cycle == target,
+          $sformatf("%s: read taken in control cycle %0d, aimed at %0d", what, cfg_master.read_taken_cycle, target));
+  endtask
+
+  task automatic aimed_write(input longint target, input logic [11:0] address, input logic [31:0] data,
+                             input logic [3:0] strobe, input string what);
+    logic [1:0] response;
+    wait_control_cycle(target - write_lag, what);
+    cfg_master.write_full(address, data, strobe, 0, 0, response);
+    check(response === OKAY, $sformatf("%s: write to 0x%03x answered %b", what, address, response));
+    check(cfg_master.write_taken_cycle == target,
+          $sformatf("%s: write taken in control cycle %0d, aimed at %0d", what, cfg_master.write_taken_cycle, target));
+  endtask
+
+  // A header with tlast, offered in the first half of control cycle start
+  task automatic launch_drop(input longint start, input string what);
+    wait_control_cycle(start, what);
+    @(negedge clk);
+    echo.push({1'b1, 32'h0000_7FFF});
+    pings_dropped++;
+    wait_echo_taken(200, what);
+  endtask
+
+  task automatic aimed_drop(input longint start, input string what);
+    launch_drop(start, what);
+    check(tlast_cycle == start + drop_lag && tlast_half === drop_half,
+          $sformatf("%s: tlast taken in control cycle %0d with cfg_aclk %b, expected %0d with %b",
+                    what, tlast_cycle, tlast_half, start + drop_lag, drop_half));
+  endtask
+
+  task automatic drop_pings(input int count);
+    for (int i = 0; i < count; i++)
+      drop_one_ping();
+    wait_cycles(40);
+  endtask
+
+  task automatic test_drop_clear();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] old_count;
+    logic [31:0] expected;
+    logic [3:0]  strobe;
+    logic [1:0]  response;
+    logic [1:0]  write_response;
+    logic [11:0] address;
+    longint start;
+    longint meet;
+    reset_both();
+
+    // ID of the ECO 1 part
+    cfg_master.expect_read(ID_ADDR, ID_VALUE);
+    cfg_master.write(ID_ADDR, 32'h0);
+    cfg_master.expect_read(ID_ADDR, ID_VALUE);
+    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
+    power_up();
+    cfg_master.write(CTRL_ADDR, 32'h1);
+
+    // Lags of the master from the start of a control cycle
+    wait_control_cycle(cfg_master.cycle + 1, "read lag");
+    start = cfg_master.cycle;
+    cfg_master.read(ID_ADDR, value);
+    read_lag = cfg_master.read_taken_cycle - start;
+    wait_control_cycle(cfg_master.cycle + 1, "write lag");
+    start = cfg_master.cycle;
+    cfg_master.write(ORIGIN_Y_ADDR, 32'h0);
+    write_lag = cfg_master.write_taken_cycle - start;
+
+    // First read after a write that returns the new value, on ORIGIN_Y
+    old_value = 32'h0;
+    for (int skew = -1; skew <= 4; skew++) begin
+      data = $urandom;
+      if (data == old_value)
+        data = ~old_value;
+      start = cfg_master.cycle + 8;
+      fork
+        aimed_write(start, ORIGIN_Y_ADDR, data, 4'hF, "write timing");
+        aimed_read(start + skew, ORIGIN_Y_ADDR, value, "write timing");
+      join
+      if (write_seen < 0 && value === data)
+        write_seen = skew;
+      else
+        check(value === (write_seen < 0 ? old_value : data),
+              $sformatf("ORIGIN_Y read %0d control cycles after a write gave 0x%08x, old 0x%08x, new 0x%08x",
+                        skew, value, old_value, data));
+      old_value = data;
+    end
+    if (write_seen < 1) begin
+      error($sformatf("ORIGIN_Y: a write was first seen by a read taken %0d control cycles after it", write_seen));
+      return;
+    end
+
+    // First read after a dropped ping's tlast that returns the new count
+    start = cfg_master.cycle + 8;
+    launch_drop(start, "first drop");
+    drop_lag = tlast_cycle - start;
+    drop_half = tlast_half;
+    wait_cycles(40);
+    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);
+    for (int delay = 0; delay < 24; delay++) begin
+      start = cfg_master.cycle + 8;
+      fork
+        aimed_drop(start, "count timing");
+        aimed_read(start + drop_lag + delay, DROP_COUNT_ADDR, value, "count timing");
+      join
+      if (count_seen < 0 && value === pings_dropped)
+        count_seen = delay;
+      else
+        check(value === (count_seen < 0 ? pings_dropped - 1 : pings_dropped),
+              $sformatf("DROP_COUNT read %0d control cycles after a drop's tlast gave %0d, expected %0d or %0d",
+                        delay, value, pings_dropped - 1, pings_dropped));
+      wait_cycles(40);
+      if (count_seen >= 0 && delay > count_seen)
+        break;
+    end
+    if (count_seen < 0) begin
+      error("DROP_COUNT: no read within 24 control cycles of a dropped ping returned its count");
+      return;
+    end
+    meet = drop_lag + count_seen - write_seen;
+    $display("drop seen by a read %0d control cycles after its tlast, a write %0d after it is taken",
+             count_seen, write_seen);
+    $display("a clear taken %0d control cycles after a drop's tlast is done in the cycle that counts the drop",
+             count_seen - write_seen);
+
+    // Read in the cycle that counts a drop, with no write
+    drop_pings(2);
+    old_count = pings_dropped;
+    start = cfg_master.cycle + 16 + read_lag + (meet < 0 ? -meet : 0);
+    fork
+      aimed_drop(start, "read with a drop");
+      aimed_read(start + meet, DROP_COUNT_ADDR, value, "read with a drop");
+    join
+    check(value === old_count,
+          $sformatf("read in the cycle that counts a drop gave %0d, expected %0d", value, old_count));
+    wait_cycles(40);
+    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);
+
+    // Read and clear of DROP_COUNT taken skew cycles apart
+    for (int skew = -2; skew <= write_seen + 1; skew++) begin
+      drop_pings(2);
+      old_count = pings_dropped;
+      start = cfg_master.cycle + 8;
+      fork
+        aimed_write(start, DROP_COUNT_ADDR, $urandom, 4'hF, "read and clear");
+        aimed_read(start + skew, DROP_COUNT_ADDR, value, "read and clear");
+      join
+      pings_dropped = 0;
+      expected = skew < write_seen ? old_count : 32'h0;
+      check(value === expected, $sformatf("DROP_COUNT read taken %0d control cycles after a clear gave %0d, expected %0d",
+                                          skew, value, expected));
+      cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
+    end
+
+    // Clear done in the cycle that counts a drop, with a read taken with it.
+    // The write taken meet cycles after the drop's start is done in that cycle.
+    for (int strobe_case = 0; strobe_case < 2; strobe_case++)
+      for (int delta = -2; delta <= 2; delta++) begin
+        strobe = strobe_case == 0 ? 4'hF : 4'h0;
+        cfg_master.write(DROP_COUNT_ADDR, 32'h0);
+        pings_dropped = 0;
+        drop_pings(2);
+        old_count = pings_dropped;
+        start = cfg_master.cycle + 16 + write_lag + read_lag + (meet < 0 ? -meet : 0);
+        fork
+          aimed_drop(start, "drop and clear");
+          aimed_write(start + meet + delta, DROP_COUNT_ADDR, $urandom, strobe, "drop and clear");
+          aimed_read(start + meet + delta, DROP_COUNT_ADDR, value, "drop and clear");
+        join
+        wait_cycles(40);
+        expected = delta >= write_seen ? old_count + 1 : old_count;
+        check(value === expected,
+              $sformatf("read taken with a clear done %0d control cycles after a drop is counted gave %0d, expected %0d",
+                        delta, value, expected));
+        pings_dropped = delta <= 0 ? 1 : 0;
+        cfg_master.read(DROP_COUNT_ADDR, value);
+        check(value === pings_dropped,
+              $sformatf("clear with strobes %b done %0d control cycles after a drop is counted left DROP_COUNT at %0d, expected %0d",
+                        strobe, delta, value, pings_dropped));
+      end
+
+    // Any data and strobes clear, in either channel order
+    for (int i = 0; i < 16; i++) begin
+      drop_pings(1 + i % 3);
+      data = i % 5 == 0 ? 32'h0 : $urandom;
+      cfg_master.write_full(DROP_COUNT_ADDR, data, i[3:0], i % 3, i % 2, response);
+      check(response === OKAY, $sformatf("clear with strobes %b answered %b", i[3:0], response));
+      pings_dropped = 0;
+      cfg_master.read(DROP_COUNT_ADDR, value);
+      check(value === 32'h0, $sformatf("write of 0x%08x with strobes %b left DROP_COUNT at %0d", data, i[3:0], value));
+    end
+
+    // Writes one address bit away leave the count alone
+    drop_pings(3);
+    for (int bit_index = 2; bit_index < 12; bit_index++) begin
+      address = DROP_COUNT_ADDR ^ (12'h1 << bit_index);
+      cfg_master.read_full(address, value, response);
+      cfg_master.write_full(address, value, 4'hF, 0, 0, write_response);
+      check(write_response === response,
+            $sformatf("write to 0x%03x answered %b, its read %b", address, write_response, response));
+    end
+    cfg_master.expect_read(DROP_COUNT_ADDR, pings_dropped);
+
+    // The clear leaves IRQ_STATUS and FRAME_COUNT
+    cfg_master.expect_read(IRQ_STATUS_ADDR, PING_DROPPED);
+    cfg_master.write(DROP_COUNT_ADDR, 32'hFFFF_FFFF);
+    pings_dropped = 0;
+    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
+    cfg_master.expect_read(IRQ_STATUS_ADDR, PING_DROPPED);
+    cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h0);
+
+    // Wrap from 0xFFFF, then a clear
+    for (int i = 0; i < 32'hFFFF; i++)
+      echo.push({1'b1, 32'h0000_7FFF});
+    pings_dropped += 32'hFFFF;
+    wait_echo_taken(400000, "65,535 dropped pings");
+    wait_cycles(40);
+    cfg_master.expect_read(DROP_COUNT_ADDR, 32'hFFFF);
+    drop_pings(1);
+    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h0);
+    drop_pings(1);
+    cfg_master.expect_read(DROP_COUNT_ADDR, 32'h1);
+    cfg_master.write(DROP_COUNT_ADDR, 32'h0);
+    pings_dropped = 0;
+    check_counters("drop_clear");
+  endtask
+
   // Run selection and watchdog
   initial begin
     string test;
@@ -1113,8 +1379,11 @@
       "framing":    limit_us = 900.0;
       "mbist":      limit_us = 1200.0;
       "case":       limit_us = 1500.0;
+      "drop_clear": limit_us = 1500.0;
       default:      limit_us = 300.0;
     endcase
+    if (test != "drop_clear" && $test$plusargs("drop_clear"))
+      limit_us += 1500.0;
     fork
       begin
         #(limit_us * 1000.0);
@@ -1136,8 +1405,14 @@
       "tap":        test_tap();
       "registers":  test_registers();
       "case":       test_case();
+      "drop_clear": test_drop_clear();
       default:      error($sformatf("unknown test %s", test));
     endcase
+
+    // +drop_clear adds the ECO 1 tests to another run
+    if (test != "drop_clear" && $test$plusargs("drop_clear"))
+      test_drop_clear();
+
     wait_cycles(20);
     if (error_count == 0)
       $display("BENCH PASS");
--- a/tb/unit/cfg_regs_tb.sv
+++ b/tb/unit/cfg_regs_tb.sv
@@ -238,7 +238,7 @@
     repeat (8) @(posedge clk);
     #0.5;
     rst_n = 1'b1;
-    read_expect(12'h000, 32'h5A5F_0001, OKAY);
+    read_expect(12'h000, 32'h5A5F_0002, OKAY);
     read_expect(12'h004, 32'h0000_0000, OKAY);
     read_expect(12'h008, 32'h0000_0015, OKAY);
     read_expect(12'h00C, 32'h0000_0000, OKAY);
@@ -270,7 +270,7 @@
     check("unmapped bresp 2", 32'(response), 32'(SLVERR));
     read_expect(12'h020, 32'h0000_1000, OKAY);
     write_ok(12'h000, 32'h1234_5678);
-    read_expect(12'h000, 32'h5A5F_0001, OKAY);
+    read_expect(12'h000, 32'h5A5F_0002, OKAY);
   endtask
 
   // Both orders of address and data, and byte strobes
@@ -483,6 +483,209 @@
     read_expect(12'h038, 32'h0, OKAY);
   endtask
 
+  // DROP_COUNT, which any write clears
+  // The accesses and pings below are aimed at ctl_clk edges. A write taken at
+  // edge n clears at edge n+1, a read taken at edge n returns the count from
+  // before edge n+1, and a ping sampled at edge n is counted at edge n+1.
+  int     ctl_edges = 0;
+  int     clear_meets_drop = 0;
+  int     read_meets_drop = 0;
+
+  always @(posedge ctl_clk) begin
+    ctl_edges++;
+    if (dut.write_now && dut.write_word == 10'h00F && dut.ping_dropped_sampled) begin
+      clear_meets_drop++;
+    end
+    if (dut.read_now && dut.read_word == 10'h00F && dut.ping_dropped_sampled) begin
+      read_meets_drop++;
+    end
+  end
+
+  task automatic wait_ctl_edge(input int number);
+    if (ctl_edges > number) begin
+      $error("ctl_clk edge %0d has passed", number);
+      errors++;
+    end
+    while (ctl_edges < number) begin
+      @(posedge ctl_clk);
+      #0.1;
+    end
+  endtask
+
+  task automatic aimed_ping(input int number);
+    wait_ctl_edge(number - 1);
+    ping_dropped = 1'b1;
+    repeat (2) @(posedge clk);
+    #0.2;
+    ping_dropped = 1'b0;
+    drop_pulses++;
+  endtask
+
+  task automatic aimed_clear(input int number, input logic [31:0] data, input logic [3:0] strobe);
+    wait_ctl_edge(number - 1);
+    cfg_awaddr  = 12'h03C;
+    cfg_awvalid = 1'b1;
+    cfg_wdata   = data;
+    cfg_wstrb   = strobe;
+    cfg_wvalid  = 1'b1;
+    @(posedge ctl_clk);
+    if (!(cfg_awready && cfg_wready)) begin
+      $error("DROP_COUNT write not taken at ctl_clk edge %0d", number);
+      errors++;
+    end
+    while (!(cfg_awready && cfg_wready)) begin
+      @(posedge ctl_clk);
+    end
+    #1;
+    cfg_awvalid = 1'b0;
+    cfg_awaddr  = 'x;
+    cfg_wvalid  = 1'b0;
+    cfg_wdata   = 'x;
+    cfg_bready  = 1'b1;
+    do begin
+      @(posedge ctl_clk);
+    end while (!cfg_bvalid);
+    check("aimed clear bresp", 32'(cfg_bresp), 32'(OKAY));
+    #1;
+    cfg_bready = 1'b0;
+  endtask
+
+  task automatic aimed_read(input int number, output logic [31:0] data);
+    wait_ctl_edge(number - 1);
+    cfg_araddr  = 12'h03C;
+    cfg_arvalid = 1'b1;
+    @(posedge ctl_clk);
+    if (!cfg_arready) begin
+      $error("DROP_COUNT read not taken at ctl_clk edge %0d", number);
+      errors++;
+    end
+    while (!cfg_arready) begin
+      @(posedge ctl_clk);
+    end
+    #1;
+    cfg_arvalid = 1'b0;
+    cfg_araddr  = 'x;
+    cfg_rready  = 1'b1;
+    do begin
+      @(posedge ctl_clk);
+    end while (!cfg_rvalid);
+    data = cfg_rdata;
+    check("aimed read rresp", 32'(cfg_rresp), 32'(OKAY));
+    #1;
+    cfg_rready = 1'b0;
+  endtask
+
+  task automatic set_drop_count(input int count);
+    write_ok(12'h03C, 32'h0);
+    repeat (count) pulse_ping_dropped();
+    repeat (4) @(posedge ctl_clk);
+    read_expect(12'h03C, 32'(count), OKAY);
+  endtask
+
+  task automatic check_drop_clear();
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [31:0] irq_status_before;
+    logic [31:0] frame_count_before;
+    logic [11:0] address;
+    logic [1:0]  response;
+    logic [1:0]  write_response;
+    logic [3:0]  strobe;
+    int          base;
+    int          meets_before;
+
+    // Any data and strobes, none included, in each channel order
+    for (int i = 0; i < 16; i++) begin
+      set_drop_count(1 + i % 3);
+      data = (i % 4 == 0) ? 32'h0 : $urandom;
+      axi_write(12'h03C, data, i[3:0], i % 3, i % 2, 0, response);
+      check($sformatf("clear bresp, strobes %b", i[3:0]), 32'(response), 32'(OKAY));
+      read_expect(12'h03C, 32'h0, OKAY);
+    end
+
+    // Other counters and status left alone
+    set_drop_count(3);
+    pulse_frame_done();
+    repeat (4) @(posedge ctl_clk);
+    axi_read(12'h00C, 0, irq_status_before, response);
+    axi_read(12'h038, 0, frame_count_before, response);
+    write_ok(12'h03C, 32'hFFFF_FFFF);
+    read_expect(12'h03C, 32'h0, OKAY);
+    read_expect(12'h00C, irq_status_before, OKAY);
+    read_expect(12'h038, frame_count_before, OKAY);
+
+    // Writes one address bit away
+    set_drop_count(2);
+    for (int bit_index = 2; bit_index < 12; bit_index++) begin
+      address = 12'h03C ^ (12'h1 << bit_index);
+      axi_read(address, 0, data, response);
+      axi_write(address, data, 4'hF, 0, 0, 0, write_response);
+      check($sformatf("bresp %h against its rresp", address), 32'(write_response), 32'(response));
+    end
+    read_expect(12'h03C, 32'h2, OKAY);
+
+    // Read and clear taken at the same edge, and one edge apart
+    for (int skew = -1; skew <= 1; skew++) begin
+      set_drop_count(3);
+      base = ctl_edges + 4;
+      fork
+        aimed_clear(base, $urandom, 4'hF);
+        aimed_read(base + skew, data);
+      join
+      expected = (skew <= 0) ? 32'h3 : 32'h0;
+      check($sformatf("read taken %0d edges after a clear", skew), data, expected);
+      read_expect(12'h03C, 32'h0, OKAY);
+    end
+
+    // Ping counted in the cycle of the clear, and around it
+    for (int strobe_case = 0; strobe_case < 2; strobe_case++) begin
+      strobe = (strobe_case == 0) ? 4'hF : 4'h0;
+      for (int delta = -2; delta <= 2; delta++) begin
+        set_drop_count(2);
+        meets_before = clear_meets_drop;
+        base = ctl_edges + 6;
+        fork
+          aimed_clear(base, $urandom, strobe);
+          aimed_ping(base + delta);
+        join
+        check($sformatf("clear and ping %0d edges apart met", delta), 32'(clear_meets_drop - meets_before),
+              32'(delta == 0));
+        repeat (4) @(posedge ctl_clk);
+        expected = (delta >= 0) ? 32'h1 : 32'h0;
+        axi_read(12'h03C, 0, data, response);
+        check($sformatf("ping sampled %0d edges after a clear with strobes %b", delta, strobe), data, expected);
+      end
+    end
+
+    // Ping counted in the cycle of a read, and around it
+    for (int delta = -2; delta <= 2; delta++) begin
+      set_drop_count(4);
+      meets_before = read_meets_drop;
+      base = ctl_edges + 6;
+      fork
+        aimed_read(base, data);
+        aimed_ping(base + delta);
+      join
+      check($sformatf("read and ping %0d edges apart met", delta), 32'(read_meets_drop - meets_before),
+            32'(delta == 0));
+      expected = (delta >= 0) ? 32'h4 : 32'h5;
+      check($sformatf("read with a ping sampled %0d edges after it", delta), data, expected);
+      repeat (4) @(posedge ctl_clk);
+      read_expect(12'h03C, 32'h5, OKAY);
+    end
+
+    // Wrap from 0xFFFF, then a clear
+    set_drop_count(32'hFFFF);
+    pulse_ping_dropped();
+    repeat (4) @(posedge ctl_clk);
+    read_expect(12'h03C, 32'h0, OKAY);
+    pulse_ping_dropped();
+    repeat (4) @(posedge ctl_clk);
+    read_expect(12'h03C, 32'h1, OKAY);
+    write_ok(12'h03C, 32'h0);
+    read_expect(12'h03C, 32'h0, OKAY);
+  endtask
+
   initial begin
     check_reset_values();
     check_unmapped();
@@ -494,6 +697,7 @@
     check_clear_meets_event();
     check_same_cycle();
     check_reset_mid_transfer();
+    check_drop_clear();
 
     if (errors == 0) begin
       $display("PASS cfg_regs_tb");
