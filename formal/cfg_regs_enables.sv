// RTL 3's cfg_regs gate enables and what each gate lets in, from the state of either RTL version
module cfg_regs_enables (
  input  logic        rst_n,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  input  logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  input  logic        cfg_wready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  input  logic        cfg_arready,
  input  logic        write_now,
  input  logic        read_now,
  input  logic [9:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [31:0] read_value,
  input  logic        read_mapped,
  input  logic        write_mapped,

  output logic        write_word_enable,
  output logic        write_data_enable,
  output logic        read_word_enable,
  output logic        ctrl_enable_enable,
  output logic        irq_enable_enable,
  output logic        pwr_ctrl_enable,
  output logic        bin_first_enable,
  output logic        bin_last_enable,
  output logic        frame_len_enable,
  output logic        out_shift_enable,
  output logic [1:0]  grid_scale_enable,
  output logic [3:0]  origin_x_enable,
  output logic [3:0]  origin_y_enable,
  output logic        read_response_enable,
  output logic        write_response_enable,

  output logic [9:0]  write_word_load,
  output logic [35:0] write_data_load,
  output logic [9:0]  read_word_load,
  output logic [33:0] read_response_load,
  output logic [1:0]  write_response_load,

  output logic [1:0]   irq_clear,
  output logic [205:0] reset_state
);

  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] WORD_PWR_CTRL    = 10'h005;
  localparam logic [9:0] WORD_GRID_SCALE  = 10'h008;
  localparam logic [9:0] WORD_ORIGIN_X    = 10'h009;
  localparam logic [9:0] WORD_ORIGIN_Y    = 10'h00A;
  localparam logic [9:0] WORD_BIN_RANGE   = 10'h00B;
  localparam logic [9:0] WORD_FRAME_LEN   = 10'h00C;
  localparam logic [9:0] WORD_OUT_SHIFT   = 10'h00D;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic in_reset;

  assign in_reset = !rst_n;

  // Captured addresses and data
  assign write_word_enable = (cfg_awvalid && cfg_awready) || in_reset;
  assign write_data_enable = (cfg_wvalid && cfg_wready) || in_reset;
  assign read_word_enable  = (cfg_arvalid && cfg_arready) || in_reset;

  assign write_word_load = cfg_awaddr[11:2];
  assign write_data_load = {cfg_wdata, cfg_wstrb};
  assign read_word_load  = cfg_araddr[11:2];

  // Read/write registers, which load their lanes of write_data
  assign ctrl_enable_enable = (write_now && write_word == WORD_CTRL && write_strobe[0]) || in_reset;
  assign irq_enable_enable  = (write_now && write_word == WORD_IRQ_ENABLE && write_strobe[0]) || in_reset;
  assign pwr_ctrl_enable    = (write_now && write_word == WORD_PWR_CTRL && write_strobe[0]) || in_reset;
  assign bin_first_enable   = (write_now && write_word == WORD_BIN_RANGE && write_strobe[0]) || in_reset;
  assign bin_last_enable    = (write_now && write_word == WORD_BIN_RANGE && write_strobe[1]) || in_reset;
  assign frame_len_enable   = (write_now && write_word == WORD_FRAME_LEN && write_strobe[0]) || in_reset;
  assign out_shift_enable   = (write_now && write_word == WORD_OUT_SHIFT && write_strobe[0]) || in_reset;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_origin
    assign origin_x_enable[lane] = (write_now && write_word == WORD_ORIGIN_X && write_strobe[lane]) || in_reset;
    assign origin_y_enable[lane] = (write_now && write_word == WORD_ORIGIN_Y && write_strobe[lane]) || in_reset;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_grid_scale
    assign grid_scale_enable[lane] = (write_now && write_word == WORD_GRID_SCALE && write_strobe[lane]) || in_reset;
  end

  // Responses
  assign read_response_enable  = read_now || in_reset;
  assign write_response_enable = write_now || in_reset;

  assign read_response_load  = {read_value, read_mapped ? RESP_OKAY : RESP_SLVERR};
  assign write_response_load = write_mapped ? RESP_OKAY : RESP_SLVERR;

  // Interrupt clear, without the byte mask
  assign irq_clear = (write_now && write_word == WORD_IRQ_STATUS) ? (write_data[1:0] & {2{write_strobe[0]}}) : 2'b00;

  // Reset values, in the order of the registers of cfg_regs_gates
  assign reset_state = {10'd0, 32'd0, 4'd0, 10'd0,
                        1'b0, 2'd0, 3'b111,
                        8'h00, 8'hFF, 8'd3, 4'd0,
                        16'h1000, 32'd0, 32'd0,
                        32'd0, RESP_OKAY, RESP_OKAY};

endmodule
