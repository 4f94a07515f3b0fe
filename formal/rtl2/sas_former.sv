// Wavenumber-domain image former of a circular SAS.
// Echo pings enter at the west, are transformed and scattered onto the grid
// banks at the hub, and the inverse-transformed image leaves at the east.
// The always-on units and the clamps sit at the ends of the strip, and every
// signal that crosses between the two supplies passes an iso_clamp.

module sas_former #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] echo_tdata,
  input  logic        echo_tvalid,
  output logic        echo_tready,
  input  logic        echo_tlast,

  output logic        cfg_aclk,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  input  logic        tap_trst_n,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  output logic [31:0] image_tdata,
  output logic        image_tvalid,
  input  logic        image_tready,
  output logic        image_tlast,
  output logic        image_tuser
);

  // Clocks and resets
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
  logic mbist_select;
  logic pwr_iso;
  logic pwr_sw_rst;
  logic pwr_hold;
  logic out_busy_aon;

  // Configuration, always-on side
  logic        ctrl_enable;
  logic [15:0] grid_scale;
  logic [31:0] origin_x;
  logic [31:0] origin_y;
  logic [7:0]  bin_first;
  logic [7:0]  bin_last;
  logic [7:0]  frame_len;
  logic [3:0]  out_shift;

  // Echo path, always-on side
  logic        fill_valid;
  logic        fill_header;
  logic [31:0] fill_data;
  logic        fill_commit;
  logic        fill_abort;
  logic        ping_dropped;
  logic [1:0]  free_count_aon;
  logic [1:0]  claim_count_aon;
  logic        sw_ready;

  // Status into the always-on side
  logic       frame_open_aon;
  logic       closing_aon;
  logic       output_active_aon;
  logic       clear_busy_aon;
  logic       frame_done_aon;
  logic       mbist_done_aon;
  logic [9:0] mbist_fail_aon;
  logic       mbist_start;

  clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .pwr_iso      (pwr_iso),
    .pwr_sw_rst   (pwr_sw_rst),
    .pwr_hold     (pwr_hold),
    .mbist_select (mbist_select),
    .out_busy     (out_busy_aon),
    .ctl_clk      (ctl_clk),
    .clk_sw       (clk_sw),
    .rst_clk_n    (rst_clk_n),
    .rst_ctl_n    (rst_ctl_n),
    .sw_rst_n     (sw_rst_n),
    .mbist_rst_n  (mbist_rst_n),
    .output_pass  (output_pass),
    .input_pass   (input_pass),
    .iso_active   (iso_active),
    .iso_pending  (iso_pending),
    .rst_active   (rst_active),
    .rst_pending  (rst_pending),
    .hold_active  (hold_active),
    .mbist_active (mbist_active)
  );

  assign cfg_aclk = ctl_clk;

  cfg_regs u_cfg_regs (
    .clk           (ctl_clk),
    .rst_n         (rst_ctl_n),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (cfg_bresp),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_araddr    (cfg_araddr),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_irq       (cfg_irq),
    .ctrl_enable   (ctrl_enable),
    .pwr_iso       (pwr_iso),
    .pwr_sw_rst    (pwr_sw_rst),
    .pwr_hold      (pwr_hold),
    .grid_scale    (grid_scale),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .frame_len     (frame_len),
    .out_shift     (out_shift),
    .iso_active    (iso_active),
    .iso_pending   (iso_pending),
    .rst_active    (rst_active),
    .rst_pending   (rst_pending),
    .hold_active   (hold_active),
    .mbist_active  (mbist_active),
    .frame_open    (frame_open_aon),
    .closing       (closing_aon),
    .output_active (output_active_aon),
    .clear_busy    (clear_busy_aon),
    .frame_done    (frame_done_aon),
    .ping_dropped  (ping_dropped)
  );

  tap u_tap (
    .tap_tck      (tap_tck),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_trst_n   (tap_trst_n),
    .tap_tdo      (tap_tdo),
    .tap_tdo_en   (tap_tdo_en),
    .clk          (clk),
    .mbist_done   (mbist_done_aon),
    .mbist_fail   (mbist_fail_aon),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start)
  );

  assign sw_ready = !rst_active && !hold_active && !iso_active;

  echo_rx u_echo_rx (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .echo_tdata   (echo_tdata),
    .echo_tvalid  (echo_tvalid),
    .echo_tready  (echo_tready),
    .echo_tlast   (echo_tlast),
    .ctrl_enable  (ctrl_enable),
    .sw_ready     (sw_ready),
    .sw_reset     (rst_active),
    .free_count   (free_count_aon),
    .claim_count  (claim_count_aon),
    .fill_valid   (fill_valid),
    .fill_header  (fill_header),
    .fill_data    (fill_data),
    .fill_commit  (fill_commit),
    .fill_abort   (fill_abort),
    .ping_dropped (ping_dropped)
  );

  // West input clamps
  localparam int WEST_IN_WIDTH = 36 + 108 + 2;

  logic [WEST_IN_WIDTH-1:0] west_in_aon;
  logic [WEST_IN_WIDTH-1:0] west_in_sw;

  assign west_in_aon = {
    test_mode,
    mbist_start,
    out_shift,
    frame_len,
    bin_last,
    bin_first,
    origin_y,
    origin_x,
    grid_scale,
    fill_abort,
    fill_commit,
    fill_data,
    fill_header,
    fill_valid
  };

  iso_clamp #(
    .WIDTH (WEST_IN_WIDTH)
  ) u_iso_west_in (
    .data_in  (west_in_aon),
    .enable   (input_pass),
    .data_out (west_in_sw)
  );

  logic        test_mode_sw;
  logic        mbist_start_sw;
  logic [3:0]  out_shift_sw;
  logic [7:0]  frame_len_sw;
  logic [7:0]  bin_last_sw;
  logic [7:0]  bin_first_sw;
  logic [31:0] origin_y_sw;
  logic [31:0] origin_x_sw;
  logic [15:0] grid_scale_sw;
  logic [35:0] fill_bus_sw;

  assign {
    test_mode_sw,
    mbist_start_sw,
    out_shift_sw,
    frame_len_sw,
    bin_last_sw,
    bin_first_sw,
    origin_y_sw,
    origin_x_sw,
    grid_scale_sw,
    fill_bus_sw
  } = west_in_sw;

  // Echo bus to the hub
  logic [35:0] fill_bus_hub;

  bus_pipe #(
    .WIDTH  (36),
    .STAGES (2)
  ) u_echo_pipe (
    .clk      (clk_sw),
    .rst_n    (sw_rst_n),
    .data_in  (fill_bus_sw),
    .data_out (fill_bus_hub)
  );

  // Ping buffers
  logic         xform_ready;
  logic         xform_start;
  logic         xform_done;
  logic         eng_ping_rd_en;
  logic [7:0]   eng_ping_rd_addr;
  logic [31:0]  eng_ping_rd_data;
  logic         eng_ping_wr_en;
  logic [7:0]   eng_ping_wr_addr;
  logic [31:0]  eng_ping_wr_data;
  logic         scat_ready;
  logic         scat_start;
  logic         scat_done;
  logic [15:0]  scat_cos;
  logic [15:0]  scat_sin;
  logic         map_rd_en;
  logic [7:0]   map_rd_addr;
  logic [31:0]  map_rd_data;
  logic [1:0]   free_count_sw;
  logic [1:0]   claim_count_sw;

  logic         bist_en;
  logic [1:0]   ping_bist_a_enable;
  logic [1:0]   ping_bist_a_write;
  logic [1:0]   ping_bist_a_read;
  logic [15:0]  ping_bist_a_addr;
  logic [63:0]  ping_bist_a_wdata;
  logic [1:0]   ping_bist_b_enable;
  logic [1:0]   ping_bist_b_write;
  logic [1:0]   ping_bist_b_read;
  logic [15:0]  ping_bist_b_addr;
  logic [63:0]  ping_bist_b_wdata;
  logic [63:0]  ping_a_rdata;
  logic [63:0]  ping_b_rdata;

  ping_store u_ping_store (
    .clk              (clk_sw),
    .rst_n            (sw_rst_n),
    .fill_valid       (fill_bus_hub[0]),
    .fill_header      (fill_bus_hub[1]),
    .fill_data        (fill_bus_hub[33:2]),
    .fill_commit      (fill_bus_hub[34]),
    .fill_abort       (fill_bus_hub[35]),
    .free_count       (free_count_sw),
    .claim_count      (claim_count_sw),
    .xform_ready      (xform_ready),
    .xform_start      (xform_start),
    .xform_done       (xform_done),
    .eng_rd_en        (eng_ping_rd_en),
    .eng_rd_addr      (eng_ping_rd_addr),
    .eng_rd_data      (eng_ping_rd_data),
    .eng_wr_en        (eng_ping_wr_en),
    .eng_wr_addr      (eng_ping_wr_addr),
    .eng_wr_data      (eng_ping_wr_data),
    .scat_ready       (scat_ready),
    .scat_start       (scat_start),
    .scat_done        (scat_done),
    .scat_cos         (scat_cos),
    .scat_sin         (scat_sin),
    .map_rd_en        (map_rd_en),
    .map_rd_addr      (map_rd_addr),
    .map_rd_data      (map_rd_data),
    .bist_en          (bist_en),
    .bist_a_enable    (ping_bist_a_enable),
    .bist_a_write     (ping_bist_a_write),
    .bist_a_read      (ping_bist_a_read),
    .bist_a_addr      (ping_bist_a_addr),
    .bist_a_wdata     (ping_bist_a_wdata),
    .bist_b_enable    (ping_bist_b_enable),
    .bist_b_write     (ping_bist_b_write),
    .bist_b_read      (ping_bist_b_read),
    .bist_b_addr      (ping_bist_b_addr),
    .bist_b_wdata     (ping_bist_b_wdata),
    .ping_a_rdata     (ping_a_rdata),
    .ping_b_rdata     (ping_b_rdata)
  );

  // Shared transform engine
  logic         engine_start_ping;
  logic         engine_start_grid;
  logic         engine_done;
  logic         eng_bank_rd_valid;
  logic [2:0]   eng_bank_rd_bank;
  logic [8:0]   eng_bank_rd_addr;
  logic         eng_bank_wr_valid;
  logic [2:0]   eng_bank_wr_bank;
  logic [8:0]   eng_bank_wr_addr;
  logic [63:0]  eng_bank_wr_data;
  logic [511:0] bank_rdata;

  fft_engine u_fft_engine (
    .clk          (clk_sw),
    .rst_n        (sw_rst_n),
    .start_ping   (engine_start_ping),
    .start_grid   (engine_start_grid),
    .done         (engine_done),
    .eng_rd_en    (eng_ping_rd_en),
    .eng_rd_addr  (eng_ping_rd_addr),
    .eng_rd_data  (eng_ping_rd_data),
    .eng_wr_en    (eng_ping_wr_en),
    .eng_wr_addr  (eng_ping_wr_addr),
    .eng_wr_data  (eng_ping_wr_data),
    .rd_valid     (eng_bank_rd_valid),
    .rd_bank      (eng_bank_rd_bank),
    .rd_addr      (eng_bank_rd_addr),
    .wr_valid     (eng_bank_wr_valid),
    .wr_bank      (eng_bank_wr_bank),
    .wr_addr      (eng_bank_wr_addr),
    .wr_data      (eng_bank_wr_data),
    .bank_rdata   (bank_rdata)
  );

  // Stolt mapping
  logic         map_start;
  logic         map_done;
  logic [15:0]  grid_scale_frame;
  logic [31:0]  origin_x_frame;
  logic [31:0]  origin_y_frame;
  logic [7:0]   bin_first_frame;
  logic [7:0]   bin_last_frame;
  logic         bin_valid;
  logic         bin_ready;
  logic [15:0]  bin_i;
  logic [15:0]  bin_q;
  logic [16:0]  bin_fx;
  logic [16:0]  bin_fy;
  logic [4:0]   bin_px;
  logic [4:0]   bin_py;

  stolt_mapper u_stolt_mapper (
    .clk          (clk_sw),
    .rst_n        (sw_rst_n),
    .start        (map_start),
    .done         (map_done),
    .scat_cos     (scat_cos),
    .scat_sin     (scat_sin),
    .grid_scale   (grid_scale_frame),
    .origin_x     (origin_x_frame),
    .origin_y     (origin_y_frame),
    .bin_first    (bin_first_frame),
    .bin_last     (bin_last_frame),
    .map_rd_en    (map_rd_en),
    .map_rd_addr  (map_rd_addr),
    .map_rd_data  (map_rd_data),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_i        (bin_i),
    .bin_q        (bin_q),
    .bin_fx       (bin_fx),
    .bin_fy       (bin_fy),
    .bin_px       (bin_px),
    .bin_py       (bin_py)
  );

  // Scatter lanes
  logic [7:0]   grd_req_valid;
  logic [71:0]  grd_req_addr;
  logic [255:0] grd_sum_data;
  logic         fwd_clear;
  logic         gridder_idle;

  gridder #(
    .LANES (LANES)
  ) u_gridder (
    .clk        (clk_sw),
    .rst_n      (sw_rst_n),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready),
    .bin_i      (bin_i),
    .bin_q      (bin_q),
    .bin_fx     (bin_fx),
    .bin_fy     (bin_fy),
    .bin_px     (bin_px),
    .bin_py     (bin_py),
    .req_valid  (grd_req_valid),
    .req_addr   (grd_req_addr),
    .sum_data   (grd_sum_data),
    .bank_rdata (bank_rdata),
    .fwd_clear  (fwd_clear),
    .idle       (gridder_idle)
  );

  // Bank buses
  logic [1:0]   bank_owner;
  logic         fc_rd_valid;
  logic [2:0]   fc_rd_bank;
  logic [8:0]   fc_rd_addr;
  logic         fc_clear_valid;
  logic [8:0]   fc_clear_addr;
  logic [7:0]   bank_cmd_valid;
  logic [7:0]   bank_cmd_write;
  logic [7:0]   bank_cmd_rmw;
  logic [71:0]  bank_cmd_addr;
  logic [255:0] bank_wdata;
  logic [511:0] bank_rd_data;

  bank_xbar u_bank_xbar (
    .clk            (clk_sw),
    .rst_n          (sw_rst_n),
    .owner          (bank_owner),
    .req_valid      (grd_req_valid),
    .req_addr       (grd_req_addr),
    .sum_data       (grd_sum_data),
    .rd_valid       (eng_bank_rd_valid),
    .rd_bank        (eng_bank_rd_bank),
    .rd_addr        (eng_bank_rd_addr),
    .wr_valid       (eng_bank_wr_valid),
    .wr_bank        (eng_bank_wr_bank),
    .wr_addr        (eng_bank_wr_addr),
    .wr_data        (eng_bank_wr_data),
    .fc_rd_valid    (fc_rd_valid),
    .fc_rd_bank     (fc_rd_bank),
    .fc_rd_addr     (fc_rd_addr),
    .fc_clear_valid (fc_clear_valid),
    .fc_clear_addr  (fc_clear_addr),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_rmw   (bank_cmd_rmw),
    .bank_cmd_addr  (bank_cmd_addr),
    .bank_wdata     (bank_wdata),
    .bank_rd_data   (bank_rd_data),
    .bank_rdata     (bank_rdata)
  );

  // Grid banks
  logic [7:0]   bank_bist_enable;
  logic [7:0]   bank_bist_write;
  logic [7:0]   bank_bist_read;
  logic [71:0]  bank_bist_addr;
  logic [511:0] bank_bist_wdata;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    grid_bank u_bank (
      .clk          (clk_sw),
      .rst_n        (sw_rst_n),
      .test_mode    (test_mode_sw),
      .cmd_valid    (bank_cmd_valid[b]),
      .cmd_write    (bank_cmd_write[b]),
      .cmd_rmw      (bank_cmd_rmw[b]),
      .cmd_addr     (bank_cmd_addr[9*b +: 9]),
      .wdata        (bank_wdata[64*(b % 4) +: 64]),
      .rd_data      (bank_rd_data[64*b +: 64]),
      .bist_en      (bist_en),
      .bist_enable  (bank_bist_enable[b]),
      .bist_write   (bank_bist_write[b]),
      .bist_read    (bank_bist_read[b]),
      .bist_addr    (bank_bist_addr[9*b +: 9]),
      .bist_wdata   (bank_bist_wdata[64*b +: 64])
    );
  end

  // Frame sequence and output pass
  logic        pix_valid;
  logic [31:0] pix_data;
  logic        pix_user;
  logic        pix_last;
  logic        pix_credit_hub;
  logic        frame_open;
  logic        closing;
  logic        output_active;
  logic        clear_busy;
  logic        frame_done;
  logic        pass_busy;

  frame_ctrl u_frame_ctrl (
    .clk              (clk_sw),
    .rst_n            (sw_rst_n),
    .grid_scale       (grid_scale_sw),
    .origin_x         (origin_x_sw),
    .origin_y         (origin_y_sw),
    .bin_first        (bin_first_sw),
    .bin_last         (bin_last_sw),
    .frame_len        (frame_len_sw),
    .out_shift        (out_shift_sw),
    .xform_ready      (xform_ready),
    .scat_ready       (scat_ready),
    .engine_done      (engine_done),
    .map_done         (map_done),
    .gridder_idle     (gridder_idle),
    .bank_rdata       (bank_rdata),
    .pix_credit       (pix_credit_hub),
    .owner            (bank_owner),
    .start_ping       (engine_start_ping),
    .start_grid       (engine_start_grid),
    .xform_start      (xform_start),
    .xform_done       (xform_done),
    .scat_start       (scat_start),
    .scat_done        (scat_done),
    .map_start        (map_start),
    .grid_scale_frame (grid_scale_frame),
    .origin_x_frame   (origin_x_frame),
    .origin_y_frame   (origin_y_frame),
    .bin_first_frame  (bin_first_frame),
    .bin_last_frame   (bin_last_frame),
    .fwd_clear        (fwd_clear),
    .fc_rd_valid      (fc_rd_valid),
    .fc_rd_bank       (fc_rd_bank),
    .fc_rd_addr       (fc_rd_addr),
    .fc_clear_valid   (fc_clear_valid),
    .fc_clear_addr    (fc_clear_addr),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_user         (pix_user),
    .pix_last         (pix_last),
    .frame_open       (frame_open),
    .closing          (closing),
    .output_active    (output_active),
    .clear_busy       (clear_busy),
    .frame_done       (frame_done),
    .pass_busy        (pass_busy)
  );

  // Pixel bus to the east and credits back
  logic [34:0] pix_bus_east;
  logic        pix_credit_east;

  bus_pipe #(
    .WIDTH  (35),
    .STAGES (2)
  ) u_pixel_pipe (
    .clk      (clk_sw),
    .rst_n    (sw_rst_n),
    .data_in  ({pix_last, pix_user, pix_data, pix_valid}),
    .data_out (pix_bus_east)
  );

  bus_pipe #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_credit_pipe (
    .clk      (clk_sw),
    .rst_n    (sw_rst_n),
    .data_in  (pix_credit_east),
    .data_out (pix_credit_hub)
  );

  // East clamps and image port
  logic        image_tready_sw;
  logic [31:0] image_tdata_sw;
  logic        image_tvalid_sw;
  logic        image_tlast_sw;
  logic        image_tuser_sw;
  logic        port_busy;

  // tready is clamped with the outputs, so that no beat is taken while the
  // port is isolated and shows none.
  iso_clamp #(
    .WIDTH (1)
  ) u_iso_east_in (
    .data_in  (image_tready),
    .enable   (output_pass),
    .data_out (image_tready_sw)
  );

  image_tx u_image_tx (
    .clk          (clk_sw),
    .rst_n        (sw_rst_n),
    .pix_valid    (pix_bus_east[0]),
    .pix_data     (pix_bus_east[32:1]),
    .pix_user     (pix_bus_east[33]),
    .pix_last     (pix_bus_east[34]),
    .image_tready (image_tready_sw),
    .image_tdata  (image_tdata_sw),
    .image_tvalid (image_tvalid_sw),
    .image_tlast  (image_tlast_sw),
    .image_tuser  (image_tuser_sw),
    .pix_credit   (pix_credit_east),
    .port_busy    (port_busy)
  );

  iso_clamp #(
    .WIDTH (35)
  ) u_iso_east_out (
    .data_in  ({image_tuser_sw, image_tlast_sw, image_tvalid_sw, image_tdata_sw}),
    .enable   (output_pass),
    .data_out ({image_tuser, image_tlast, image_tvalid, image_tdata})
  );

  // Memory test
  logic       mbist_done;
  logic [9:0] mbist_fail;

  mbist u_mbist (
    .clk              (clk_sw),
    .rst_n            (mbist_rst_n),
    .start            (mbist_start_sw),
    .bank_read_data   (bank_rd_data),
    .ping_a_rdata     (ping_a_rdata),
    .ping_b_rdata     (ping_b_rdata),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .bist_en          (bist_en),
    .bank_bist_enable (bank_bist_enable),
    .bank_bist_write  (bank_bist_write),
    .bank_bist_read   (bank_bist_read),
    .bank_bist_addr   (bank_bist_addr),
    .bank_bist_wdata  (bank_bist_wdata),
    .ping_bist_a_enable (ping_bist_a_enable),
    .ping_bist_a_write  (ping_bist_a_write),
    .ping_bist_a_read   (ping_bist_a_read),
    .ping_bist_a_addr   (ping_bist_a_addr),
    .ping_bist_a_wdata  (ping_bist_a_wdata),
    .ping_bist_b_enable (ping_bist_b_enable),
    .ping_bist_b_write  (ping_bist_b_write),
    .ping_bist_b_read   (ping_bist_b_read),
    .ping_bist_b_addr   (ping_bist_b_addr),
    .ping_bist_b_wdata  (ping_bist_b_wdata)
  );

  // West output clamps
  localparam int WEST_OUT_WIDTH = 21;

  logic                      out_busy_sw;
  logic [WEST_OUT_WIDTH-1:0] west_out_sw;
  logic [WEST_OUT_WIDTH-1:0] west_out_aon;

  // The output stays busy through the frame-done pulse, so that isolation or
  // the switched reset never clamps the pulse before the registers see it.
  assign out_busy_sw = pass_busy || frame_done || port_busy;

  assign west_out_sw = {
    mbist_fail,
    mbist_done,
    out_busy_sw,
    frame_done,
    clear_busy,
    output_active,
    closing,
    frame_open,
    claim_count_sw,
    free_count_sw
  };

  iso_clamp #(
    .WIDTH (WEST_OUT_WIDTH)
  ) u_iso_west_out (
    .data_in  (west_out_sw),
    .enable   (output_pass),
    .data_out (west_out_aon)
  );

  assign {
    mbist_fail_aon,
    mbist_done_aon,
    out_busy_aon,
    frame_done_aon,
    clear_busy_aon,
    output_active_aon,
    closing_aon,
    frame_open_aon,
    claim_count_aon,
    free_count_aon
  } = west_out_aon;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
