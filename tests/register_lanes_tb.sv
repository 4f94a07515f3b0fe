// Writes of random data and byte strobes to the read/write registers, with every register read back after each

`timescale 1ns/1ps

module register_lanes_tb;

  import tb_pkg::*;

  localparam int REGISTERS = 9;
  localparam int WRITES = 60;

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

  // Read/write registers, their writable bits and reset values
  logic [11:0] address [REGISTERS] = '{CTRL_ADDR, IRQ_ENABLE_ADDR, PWR_CTRL_ADDR, GRID_SCALE_ADDR, ORIGIN_X_ADDR,
                                       ORIGIN_Y_ADDR, BIN_RANGE_ADDR, FRAME_LEN_ADDR, OUT_SHIFT_ADDR};
  logic [31:0] mask [REGISTERS] = '{32'h1, 32'h3, 32'h7, 32'hFFFF, 32'hFFFF_FFFF,
                                    32'hFFFF_FFFF, 32'hFFFF, 32'hFF, 32'hF};
  logic [31:0] shadow [REGISTERS] = '{32'h0, 32'h0, 32'h7, 32'h1000, 32'h0,
                                      32'h0, 32'hFF00, 32'h3, 32'h0};

  task automatic read_all(input string what);
    logic [31:0] value;
    for (int i = 0; i < REGISTERS; i++) begin
      cfg_master.read(address[i], value);
      check(value === shadow[i], $sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address[i], value, shadow[i]));
    end
  endtask

  initial begin
    int seed;
    int target;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;

    fork
      begin
        #(2_000_000.0);
        $display("BENCH FAIL: watchdog, still running after 2000 us");
        $finish;
      end
    join_none

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("register lanes, seed %0d, clk %0.3f ns", seed, clk_period_ns);

    // Both resets together, rst_n from before the first clock edge
    fork
      tap.pulse_trst(tap.period_ns > 4.0 * clk_period_ns ? tap.period_ns : 4.0 * clk_period_ns + 1.0);
      begin
        repeat (4) @(posedge clk);
        #(HOLD_NS);
        rst_n = 1'b1;
      end
    join
    read_all("after rst_n");

    // PWR_CTRL keeps its reset value, so that the switched domain stays held,
    // and the other registers' writes still reach its bits if a lane leaks.
    for (int n = 0; n < WRITES; n++) begin
      target = $urandom_range(REGISTERS - 1);
      data = address[target] == PWR_CTRL_ADDR ? 32'h7 : $urandom;
      strobe = 4'($urandom_range(15, 1));
      cfg_master.write_full(address[target], data, strobe, 0, 0, response);
      check(response === OKAY, $sformatf("write %0d to 0x%03x answered %b", n, address[target], response));
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow[target][8 * b +: 8] = data[8 * b +: 8];
      shadow[target] &= mask[target];
      read_all($sformatf("after write %0d", n));
    end

    repeat (20) @(posedge clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
