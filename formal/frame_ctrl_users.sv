// frame_ctrl's reads of the hub read registers
module frame_ctrl_users (
  input logic         clk,
  input logic         rst_n,
  input logic [15:0]  grid_scale,
  input logic [31:0]  origin_x,
  input logic [31:0]  origin_y,
  input logic [7:0]   bin_first,
  input logic [7:0]   bin_last,
  input logic [7:0]   frame_len,
  input logic [3:0]   out_shift,
  input logic         xform_ready,
  input logic         scat_ready,
  input logic         engine_done,
  input logic         map_done,
  input logic         gridder_idle,
  input logic [511:0] bank_rdata,
  input logic         pix_credit
);

  localparam int READ_LATENCY = 5;
  localparam logic [1:0] OWNER_FRAME = 2'd2;

  logic [1:0] owner;
  logic       fc_rd_valid;
  logic [2:0] fc_rd_bank;
  logic       fc_clear_valid;

  frame_ctrl u_frame_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .grid_scale       (grid_scale),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .frame_len        (frame_len),
    .out_shift        (out_shift),
    .xform_ready      (xform_ready),
    .scat_ready       (scat_ready),
    .engine_done      (engine_done),
    .map_done         (map_done),
    .gridder_idle     (gridder_idle),
    .bank_rdata       (bank_rdata),
    .pix_credit       (pix_credit),
    .owner            (owner),
    .start_ping       (),
    .start_grid       (),
    .xform_start      (),
    .xform_done       (),
    .scat_start       (),
    .scat_done        (),
    .map_start        (),
    .grid_scale_frame (),
    .origin_x_frame   (),
    .origin_y_frame   (),
    .bin_first_frame  (),
    .bin_last_frame   (),
    .fwd_clear        (),
    .fc_rd_valid      (fc_rd_valid),
    .fc_rd_bank       (fc_rd_bank),
    .fc_rd_addr       (),
    .fc_clear_valid   (fc_clear_valid),
    .fc_clear_addr    (),
    .pix_valid        (),
    .pix_data         (),
    .pix_user         (),
    .pix_last         (),
    .frame_open       (),
    .closing          (),
    .output_active    (),
    .clear_busy       (),
    .frame_done       (),
    .pass_busy        ()
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Reads of the last cycles
  logic       read_valid [1:READ_LATENCY];
  logic [2:0] read_bank [1:READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= READ_LATENCY; k++) begin
        read_valid[k] <= 1'b0;
        read_bank[k] <= '0;
      end
    end else begin
      read_valid[1] <= fc_rd_valid;
      read_bank[1] <= fc_rd_bank;
      for (int k = 2; k <= READ_LATENCY; k++) begin
        read_valid[k] <= read_valid[k - 1];
        read_bank[k] <= read_bank[k - 1];
      end
    end
  end

  // frame_ctrl takes bank_rdata only through read_word into pix_data, under
  // tag_valid[5]. The word must be that of its own read five cycles before, and
  // that read must have left while frame_ctrl owns the banks.
  always_comb begin
    if (started && fc_rd_valid) begin
      read_issued: assert (owner == OWNER_FRAME && !fc_clear_valid);
    end
    if (started && u_frame_ctrl.tag_valid[READ_LATENCY]) begin
      own_read: assert (read_valid[READ_LATENCY] && u_frame_ctrl.tag_bank[READ_LATENCY] == read_bank[READ_LATENCY]);
    end
  end

endmodule
