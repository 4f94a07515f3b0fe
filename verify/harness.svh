// Ports, drivers and resets of the netlist benches, included in the bench module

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
  clk = 1'b0;
  forever begin
    #(clk_period_ns / 2.0);
    clk = ~clk;
  end
end

always @(posedge clk)
  cycle <= cycle + 1;

// Output ports by name. The first twelve are the control outputs.
localparam int OUTPUTS = 18;
localparam int CONTROL_OUTPUTS = 12;
logic [31:0] output_value [OUTPUTS];
string output_name [OUTPUTS] = '{
  "echo_tready", "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq", "cfg_aclk",
  "image_tvalid", "image_tlast", "image_tuser", "tap_tdo_en",
  "cfg_bresp", "cfg_rdata", "cfg_rresp", "image_tdata", "tap_tdo", "scan_out"
};
int output_width [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 32, 2, 32, 1, 24};

assign output_value = '{
  echo_tready, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq, cfg_aclk,
  image_tvalid, image_tlast, image_tuser, tap_tdo_en,
  cfg_bresp, cfg_rdata, cfg_rresp, image_tdata, tap_tdo, scan_out
};

// Reports every output among the first count that holds an unknown bit
function automatic int unknown_outputs(input int count, input string when);
  int found = 0;
  string bits;
  for (int i = 0; i < count; i++) begin
    if ($isunknown(output_value[i])) begin
      bits = "";
      for (int b = output_width[i] - 1; b >= 0; b--)
        bits = {bits, $sformatf("%b", output_value[i][b])};
      error($sformatf("%s is unknown %s (%s)", output_name[i], when, bits));
      found++;
    end
  end
  return found;
endfunction

// Both resets at their minimum lengths, from the start of the run. tap_trst_n covers one whole TCK cycle
// that begins and ends with TCK low, which also covers four clk cycles.
task automatic apply_resets();
  if (tap.period_ns < 4.0 * clk_period_ns)
    $fatal(1, "the TCK period no longer covers four clk cycles");
  #(clk_period_ns / 8.0);
  fork
    begin
      @(tap.drive_point);
      tap.pulse_trst(tap.period_ns);
    end
    begin
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #(HOLD_NS);
      rst_n = 1'b1;
    end
  join
  cfg_master.monitor_armed = 1'b1;
endtask

task automatic read_status(output logic [31:0] status);
  cfg_master.read(STATUS_ADDR, status);
endtask

task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
  logic [31:0] status;
  longint start = cycle;
  forever begin
    read_status(status);
    if ((status & mask) === value)
      return;
    if (cycle - start > limit) begin
      error($sformatf("%s: STATUS is 0x%03x after %0d cycles, expected 0x%03x under mask 0x%03x",
                      what, status, limit, value, mask));
      return;
    end
  end
endtask

// Power-up and power-down order of the switched domain through PWR_CTRL
task automatic power_up(input string what);
  wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 100, {what, ": before power-up"});
  cfg_master.write(PWR_CTRL_ADDR, 32'h3);
  wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE, 100, {what, ": hold released"});
  cfg_master.write(PWR_CTRL_ADDR, 32'h1);
  wait_status(32'h3F, ISO_ACTIVE, 100, {what, ": switched reset released"});
  cfg_master.write(PWR_CTRL_ADDR, 32'h0);
  wait_status(32'hFFFF_FFFF, 32'h0, 2000, {what, ": isolation released and grid cleared"});
endtask

task automatic power_down();
  cfg_master.write(PWR_CTRL_ADDR, 32'h1);
  wait_status(ISO_ACTIVE, ISO_ACTIVE, 2000, "power-down: isolation");
  cfg_master.write(PWR_CTRL_ADDR, 32'h3);
  wait_status(RST_ACTIVE, RST_ACTIVE, 2000, "power-down: switched reset");
  cfg_master.write(PWR_CTRL_ADDR, 32'h7);
  wait_status(32'h3F, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE, 100, "power-down: hold");
endtask

// Ends the run with its verdict
task automatic finish_run();
  if (error_count == 0) begin
    $display("BENCH PASS");
    $finish;
  end
  $display("BENCH FAIL: %0d errors", error_count);
  $fatal(1, "bench failed");
endtask
