// Unit bench of clock_reset with the kit clock-gate model
`timescale 1ns/1ps

module clock_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic pwr_iso = 1'b1;
  logic pwr_sw_rst = 1'b1;
  logic pwr_hold = 1'b1;
  logic mbist_select = 1'b0;
  logic out_busy = 1'b0;
  logic ctl_clk;
  logic clk_sw;
  logic rst_clk_n;
  logic rst_ctl_n;
  logic sw_rst_n;
  logic mbist_rst_n;
  logic output_pass;
  logic input_pass;
  logic iso_active;
  logic iso_pending;
  logic rst_active;
  logic rst_pending;
  logic hold_active;
  logic mbist_active;

  int   errors = 0;
  int   clk_edges = 0;
  int   ctl_edges = 0;
  int   sw_edges = 0;

  always #4.3475 clk = !clk;

  clock_reset dut (.*);

  // Edge counters
  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge ctl_clk) begin
    ctl_edges++;
    if (clk !== 1'b1) begin
      $error("ctl_clk edge without a clk edge");
      errors++;
    end
  end

  always @(posedge clk_sw) begin
    sw_edges++;
  end

  // Gated clocks never glitch
  // A gated clock may only rise with clk and must be low whenever clk is.
  always @(negedge clk) begin
    #0.01;
    if (ctl_clk !== 1'b0 || clk_sw !== 1'b0) begin
      $error("gated clock high while clk is low");
      errors++;
    end
  end

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $error("%s: %h, expected %h", name, actual, expected);
      errors++;
    end
  endtask

  // Status in STATUS order: mbist, hold, rst_pending, rst, iso_pending, iso
  function automatic logic [5:0] status();
    return {mbist_active, hold_active, rst_pending, rst_active, iso_pending, iso_active};
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic write_power(input logic [2:0] value);
    @(posedge clk);
    #0.5;
    {pwr_hold, pwr_sw_rst, pwr_iso} = value;
  endtask

  task automatic check_clocks(input string name, input bit sw_running);
    int clk_start;
    int ctl_start;
    int sw_start;
    clk_start = clk_edges;
    ctl_start = ctl_edges;
    sw_start  = sw_edges;
    cycles(20);
    check({name, ": ctl_clk pulses"}, ctl_edges - ctl_start, (clk_edges - clk_start) / 2);
    check({name, ": clk_sw pulses"}, sw_edges - sw_start, sw_running ? clk_edges - clk_start : 0);
  endtask

  int clk_start;
  int ctl_start;
  int sw_start;

  initial begin
    // Reset and its release
    #1;
    rst_n = 1'b0;
    cycles(4);
    check("resets asserted", {rst_clk_n, rst_ctl_n, sw_rst_n, mbist_rst_n}, 4'b0000);
    check("reset status", status(), 6'b01_0101);
    check("clamps closed", {output_pass, input_pass}, 2'b00);
    #2.3;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("rst_clk_n after one edge", rst_clk_n, 1'b0);
    @(posedge clk);
    #1;
    check("rst_clk_n after two edges", rst_clk_n, 1'b1);
    check("rst_ctl_n before ctl_clk runs", rst_ctl_n, 1'b0);
    cycles(6);
    check("rst_ctl_n released", rst_ctl_n, 1'b1);
    check("status after release", status(), 6'b01_0101);
    check("sw_rst_n held", sw_rst_n, 1'b0);
    check_clocks("held", 1'b0);

    // Power-up order
    write_power(3'b011);
    cycles(3);
    check("hold released", status(), 6'b00_0101);
    check("input clamps open", {output_pass, input_pass}, 2'b01);
    check_clocks("released hold", 1'b1);
    write_power(3'b001);
    cycles(2);
    check("reset released", status(), 6'b00_0001);
    check("sw_rst_n released", sw_rst_n, 1'b1);
    write_power(3'b000);
    cycles(2);
    check("isolation released", status(), 6'b00_0000);
    check("output clamps open", {output_pass, input_pass}, 2'b11);

    // Power-down order, with the output side busy
    out_busy = 1'b1;
    write_power(3'b001);
    cycles(5);
    check("isolation pending", status(), 6'b00_0010);
    check("outputs still pass", output_pass, 1'b1);
    write_power(3'b011);
    cycles(5);
    check("both pending", status(), 6'b00_1010);
    check("sw_rst_n while pending", sw_rst_n, 1'b1);
    @(posedge clk);
    #0.5;
    out_busy = 1'b0;
    cycles(1);
    check("both active", status(), 6'b00_0101);
    check("sw_rst_n asserted", sw_rst_n, 1'b0);
    check("output clamps closed", output_pass, 1'b0);
    out_busy = 1'b1;
    cycles(3);
    check("busy after assertion changes nothing", status(), 6'b00_0101);
    out_busy = 1'b0;
    write_power(3'b111);
    cycles(2);
    check("held again", status(), 6'b01_0101);
    check_clocks("held again", 1'b0);

    // Memory test from the held state
    @(posedge clk);
    #0.5;
    mbist_select = 1'b1;
    cycles(3);
    check("mbist status", status(), 6'b10_0100);
    check("mbist resets", {sw_rst_n, mbist_rst_n}, 2'b01);
    check("mbist clamps", {output_pass, input_pass}, 2'b11);
    check_clocks("mbist", 1'b1);
    @(posedge clk);
    #0.5;
    mbist_select = 1'b0;
    cycles(3);
    check("after mbist", status(), 6'b01_0101);
    check("after mbist resets", {sw_rst_n, mbist_rst_n}, 2'b00);

    // Memory test while an image leaves
    write_power(3'b011);
    write_power(3'b001);
    write_power(3'b000);
    cycles(3);
    out_busy = 1'b1;
    mbist_select = 1'b1;
    cycles(4);
    check("mbist pending", status(), 6'b00_1000);
    check("no mbist release while pending", mbist_rst_n, 1'b0);
    out_busy = 1'b0;
    cycles(3);
    check("mbist after idle", status(), 6'b10_0100);
    mbist_select = 1'b0;
    cycles(2);
    check("functional again", status(), 6'b00_0000);
    check("functional resets", {sw_rst_n, mbist_rst_n}, 2'b10);

    // Test mode
    write_power(3'b111);
    cycles(2);
    test_mode = 1'b1;
    #0.5;
    check("test mode clamps", {output_pass, input_pass}, 2'b11);
    check("test mode resets", {rst_clk_n, rst_ctl_n, sw_rst_n, mbist_rst_n}, 4'b1111);
    clk_start = clk_edges;
    ctl_start = ctl_edges;
    sw_start  = sw_edges;
    cycles(10);
    check("test mode ctl_clk", ctl_edges - ctl_start, clk_edges - clk_start);
    check("test mode clk_sw", sw_edges - sw_start, clk_edges - clk_start);
    rst_n = 1'b0;
    #0.5;
    check("test mode resets follow rst_n", {rst_clk_n, rst_ctl_n, sw_rst_n, mbist_rst_n}, 4'b0000);
    cycles(2);
    rst_n = 1'b1;
    #0.5;
    check("test mode resets released", {rst_clk_n, rst_ctl_n, sw_rst_n, mbist_rst_n}, 4'b1111);
    test_mode = 1'b0;
    cycles(4);

    // rst_n while running
    write_power(3'b011);
    write_power(3'b001);
    write_power(3'b000);
    cycles(3);
    check("running", status(), 6'b00_0000);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    {pwr_hold, pwr_sw_rst, pwr_iso} = 3'b111;
    #0.5;
    check("rst_n status", status(), 6'b01_0101);
    check("rst_n resets", {rst_clk_n, rst_ctl_n, sw_rst_n, mbist_rst_n}, 4'b0000);
    cycles(4);
    rst_n = 1'b1;
    cycles(8);
    check("after rst_n", status(), 6'b01_0101);

    if (errors == 0) begin
      $display("PASS clock_reset_tb");
    end else begin
      $display("FAIL clock_reset_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
