// RTL 3's cfg_regs gate enables as a monitor on RTL 2's cfg_regs
module cfg_regs_gates (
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

  cfg_regs_rtl2 u_cfg_regs (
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

  // RTL 3's enables, from RTL 2's state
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

  // Captured addresses and data
  gate_check #(
    .WIDTH (10)
  ) u_write_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (write_word_enable),
    .compare (write_word_enable),
    .value   (u_cfg_regs.write_word),
    .load    (write_word_load)
  );

  gate_check #(
    .WIDTH (36)
  ) u_write_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (write_data_enable),
    .compare (write_data_enable),
    .value   ({u_cfg_regs.write_data, u_cfg_regs.write_strobe}),
    .load    (write_data_load)
  );

  gate_check #(
    .WIDTH (10)
  ) u_read_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (read_word_enable),
    .compare (read_word_enable),
    .value   (u_cfg_regs.read_word),
    .load    (read_word_load)
  );

  // Read/write registers
  gate_check #(
    .WIDTH (1)
  ) u_ctrl_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (ctrl_enable_enable),
    .compare (ctrl_enable_enable),
    .value   (u_cfg_regs.ctrl_enable),
    .load    (write_data[0])
  );

  gate_check #(
    .WIDTH (2)
  ) u_irq_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (irq_enable_enable),
    .compare (irq_enable_enable),
    .value   (u_cfg_regs.irq_enable),
    .load    (write_data[1:0])
  );

  gate_check #(
    .WIDTH (3)
  ) u_pwr_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (pwr_ctrl_enable),
    .compare (pwr_ctrl_enable),
    .value   ({u_cfg_regs.pwr_hold, u_cfg_regs.pwr_sw_rst, u_cfg_regs.pwr_iso}),
    .load    (write_data[2:0])
  );

  gate_check #(
    .WIDTH (8)
  ) u_bin_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (bin_first_enable),
    .compare (bin_first_enable),
    .value   (u_cfg_regs.bin_first),
    .load    (write_data[7:0])
  );

  gate_check #(
    .WIDTH (8)
  ) u_bin_last (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (bin_last_enable),
    .compare (bin_last_enable),
    .value   (u_cfg_regs.bin_last),
    .load    (write_data[15:8])
  );

  gate_check #(
    .WIDTH (8)
  ) u_frame_len (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (frame_len_enable),
    .compare (frame_len_enable),
    .value   (u_cfg_regs.frame_len),
    .load    (write_data[7:0])
  );

  gate_check #(
    .WIDTH (4)
  ) u_out_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (out_shift_enable),
    .compare (out_shift_enable),
    .value   (u_cfg_regs.out_shift),
    .load    (write_data[3:0])
  );

  for (genvar lane = 0; lane < 4; lane++) begin : gen_origin
    gate_check #(
      .WIDTH (8)
    ) u_origin_x (
      .clk     (clk),
      .rst_n   (rst_n),
      .started (started),
      .enable  (origin_x_enable[lane]),
      .compare (origin_x_enable[lane]),
      .value   (u_cfg_regs.origin_x[8*lane +: 8]),
      .load    (write_data[8*lane +: 8])
    );

    gate_check #(
      .WIDTH (8)
    ) u_origin_y (
      .clk     (clk),
      .rst_n   (rst_n),
      .started (started),
      .enable  (origin_y_enable[lane]),
      .compare (origin_y_enable[lane]),
      .value   (u_cfg_regs.origin_y[8*lane +: 8]),
      .load    (write_data[8*lane +: 8])
    );
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_grid_scale
    gate_check #(
      .WIDTH (8)
    ) u_grid_scale (
      .clk     (clk),
      .rst_n   (rst_n),
      .started (started),
      .enable  (grid_scale_enable[lane]),
      .compare (grid_scale_enable[lane]),
      .value   (u_cfg_regs.grid_scale[8*lane +: 8]),
      .load    (write_data[8*lane +: 8])
    );
  end

  // Responses
  gate_check #(
    .WIDTH (34)
  ) u_read_response (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (read_response_enable),
    .compare (read_response_enable),
    .value   ({u_cfg_regs.cfg_rdata, u_cfg_regs.cfg_rresp}),
    .load    (read_response_load)
  );

  gate_check #(
    .WIDTH (2)
  ) u_write_response (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .enable  (write_response_enable),
    .compare (write_response_enable),
    .value   (u_cfg_regs.cfg_bresp),
    .load    (write_response_load)
  );

  // Reset values and the interrupt clear of RTL 3
  always_comb begin
    if (!rst_n) begin
      reset_values: assert ({u_cfg_regs.write_word, u_cfg_regs.write_data, u_cfg_regs.write_strobe, u_cfg_regs.read_word,
                             u_cfg_regs.ctrl_enable, u_cfg_regs.irq_enable,
                             u_cfg_regs.pwr_hold, u_cfg_regs.pwr_sw_rst, u_cfg_regs.pwr_iso,
                             u_cfg_regs.bin_first, u_cfg_regs.bin_last, u_cfg_regs.frame_len, u_cfg_regs.out_shift,
                             u_cfg_regs.grid_scale, u_cfg_regs.origin_x, u_cfg_regs.origin_y,
                             u_cfg_regs.cfg_rdata, u_cfg_regs.cfg_rresp, u_cfg_regs.cfg_bresp} == reset_state);
    end
    irq_clear_equal: assert (u_cfg_regs.irq_clear == irq_clear);
  end

endmodule
