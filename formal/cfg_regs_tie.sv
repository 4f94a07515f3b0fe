// The monitor's cfg_regs enables against the gate enables of RTL 3 itself
module cfg_regs_tie (
  input logic        clk,
  input logic        rst_n,
  input logic [11:0] cfg_awaddr,
  input logic        cfg_awvalid,
  input logic [31:0] cfg_wdata,
  input logic [3:0]  cfg_wstrb,
  input logic        cfg_wvalid,
  input logic        cfg_bready,
  input logic [11:0] cfg_araddr,
  input logic        cfg_arvalid,
  input logic        cfg_rready,
  input logic [9:0]  status,
  input logic        frame_done,
  input logic        ping_dropped
);

  cfg_regs u_cfg_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (),
    .cfg_bresp     (),
    .cfg_bvalid    (),
    .cfg_bready    (cfg_bready),
    .cfg_araddr    (cfg_araddr),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (),
    .cfg_rdata     (),
    .cfg_rresp     (),
    .cfg_rvalid    (),
    .cfg_rready    (cfg_rready),
    .cfg_irq       (),
    .ctrl_enable   (),
    .pwr_iso       (),
    .pwr_sw_rst    (),
    .pwr_hold      (),
    .grid_scale    (),
    .origin_x      (),
    .origin_y      (),
    .bin_first     (),
    .bin_last      (),
    .frame_len     (),
    .out_shift     (),
    .iso_active    (status[0]),
    .iso_pending   (status[1]),
    .rst_active    (status[2]),
    .rst_pending   (status[3]),
    .hold_active   (status[4]),
    .mbist_active  (status[5]),
    .frame_open    (status[6]),
    .closing       (status[7]),
    .output_active (status[8]),
    .clear_busy    (status[9]),
    .frame_done    (frame_done),
    .ping_dropped  (ping_dropped)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The monitor's enables, from RTL 3's own state
  logic [31:0] write_data;
  logic        write_word_enable;
  logic        write_data_enable;
  logic        read_word_enable;
  logic        ctrl_enable_enable;
  logic        irq_enable_enable;
  logic        pwr_ctrl_enable;
  logic        bin_first_enable;
  logic        bin_last_enable;
  logic        frame_len_enable;
  logic        out_shift_enable;
  logic [1:0]  grid_scale_enable;
  logic [3:0]  origin_x_enable;
  logic [3:0]  origin_y_enable;
  logic        read_response_enable;
  logic        write_response_enable;
  logic [9:0]  write_word_load;
  logic [35:0] write_data_load;
  logic [9:0]  read_word_load;
  logic [33:0] read_response_load;
  logic [1:0]  write_response_load;
  logic [1:0]  irq_clear;
  logic [205:0] reset_state;

  assign write_data = u_cfg_regs.write_data;

  cfg_regs_enables u_enables (
    .rst_n                 (rst_n),
    .cfg_awaddr            (cfg_awaddr),
    .cfg_awvalid           (cfg_awvalid),
    .cfg_awready           (u_cfg_regs.cfg_awready),
    .cfg_wdata             (cfg_wdata),
    .cfg_wstrb             (cfg_wstrb),
    .cfg_wvalid            (cfg_wvalid),
    .cfg_wready            (u_cfg_regs.cfg_wready),
    .cfg_araddr            (cfg_araddr),
    .cfg_arvalid           (cfg_arvalid),
    .cfg_arready           (u_cfg_regs.cfg_arready),
    .write_now             (u_cfg_regs.write_now),
    .read_now              (u_cfg_regs.read_now),
    .write_word            (u_cfg_regs.write_word),
    .write_data            (write_data),
    .write_strobe          (u_cfg_regs.write_strobe),
    .read_value            (u_cfg_regs.read_value),
    .read_mapped           (u_cfg_regs.read_mapped),
    .write_mapped          (u_cfg_regs.write_mapped),
    .write_word_enable     (write_word_enable),
    .write_data_enable     (write_data_enable),
    .read_word_enable      (read_word_enable),
    .ctrl_enable_enable    (ctrl_enable_enable),
    .irq_enable_enable     (irq_enable_enable),
    .pwr_ctrl_enable       (pwr_ctrl_enable),
    .bin_first_enable      (bin_first_enable),
    .bin_last_enable       (bin_last_enable),
    .frame_len_enable      (frame_len_enable),
    .out_shift_enable      (out_shift_enable),
    .grid_scale_enable     (grid_scale_enable),
    .origin_x_enable       (origin_x_enable),
    .origin_y_enable       (origin_y_enable),
    .read_response_enable  (read_response_enable),
    .write_response_enable (write_response_enable),
    .write_word_load       (write_word_load),
    .write_data_load       (write_data_load),
    .read_word_load        (read_word_load),
    .read_response_load    (read_response_load),
    .write_response_load   (write_response_load),
    .irq_clear             (irq_clear),
    .reset_state           (reset_state)
  );

  // Each gate's enable pin
  always_comb begin
    write_word_gate: assert (u_cfg_regs.u_gate_write_word.enable == write_word_enable);
    write_data_gate: assert (u_cfg_regs.u_gate_write_data.enable == write_data_enable);
    read_word_gate: assert (u_cfg_regs.u_gate_read_word.enable == read_word_enable);
    ctrl_enable_gate: assert (u_cfg_regs.u_gate_ctrl_enable.enable == ctrl_enable_enable);
    irq_enable_gate: assert (u_cfg_regs.u_gate_irq_enable.enable == irq_enable_enable);
    pwr_ctrl_gate: assert (u_cfg_regs.u_gate_pwr_ctrl.enable == pwr_ctrl_enable);
    bin_first_gate: assert (u_cfg_regs.u_gate_bin_first.enable == bin_first_enable);
    bin_last_gate: assert (u_cfg_regs.u_gate_bin_last.enable == bin_last_enable);
    frame_len_gate: assert (u_cfg_regs.u_gate_frame_len.enable == frame_len_enable);
    out_shift_gate: assert (u_cfg_regs.u_gate_out_shift.enable == out_shift_enable);
    read_response_gate: assert (u_cfg_regs.u_gate_read_response.enable == read_response_enable);
    write_response_gate: assert (u_cfg_regs.u_gate_write_response.enable == write_response_enable);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_origin_gate
    always_comb begin
      origin_x_gate: assert (u_cfg_regs.gen_origin[lane].u_gate_origin_x.enable == origin_x_enable[lane]);
      origin_y_gate: assert (u_cfg_regs.gen_origin[lane].u_gate_origin_y.enable == origin_y_enable[lane]);
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_grid_scale_gate
    always_comb begin
      grid_scale_gate: assert (u_cfg_regs.gen_grid_scale[lane].u_gate_grid_scale.enable == grid_scale_enable[lane]);
    end
  end

  // What each register takes. The gates pass every edge here, so every
  // register loads in every cycle.
  logic [205:0] loads;
  logic [205:0] registers;

  assign loads = {write_word_load, write_data_load, read_word_load,
                  write_data[0], write_data[1:0], write_data[2:0],
                  write_data[7:0], write_data[15:8], write_data[7:0], write_data[3:0],
                  write_data[15:0], write_data, write_data,
                  read_response_load, write_response_load};

  assign registers = {u_cfg_regs.write_word, u_cfg_regs.write_data, u_cfg_regs.write_strobe, u_cfg_regs.read_word,
                      u_cfg_regs.ctrl_enable, u_cfg_regs.irq_enable,
                      u_cfg_regs.pwr_hold, u_cfg_regs.pwr_sw_rst, u_cfg_regs.pwr_iso,
                      u_cfg_regs.bin_first, u_cfg_regs.bin_last, u_cfg_regs.frame_len, u_cfg_regs.out_shift,
                      u_cfg_regs.grid_scale, u_cfg_regs.origin_x, u_cfg_regs.origin_y,
                      u_cfg_regs.cfg_rdata, u_cfg_regs.cfg_rresp, u_cfg_regs.cfg_bresp};

  gate_check #(
    .WIDTH (206)
  ) u_registers (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (1'b1),
    .compare (1'b1),
    .value   (registers),
    .load    (loads)
  );

  // Reset values and the interrupt clear
  always_comb begin
    if (!rst_n) begin
      reset_values: assert (registers == reset_state);
    end
    irq_clear_equal: assert (u_cfg_regs.irq_clear == irq_clear);
  end

endmodule
