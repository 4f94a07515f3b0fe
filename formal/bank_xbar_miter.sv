// RTL 3's bank_xbar against RTL 2's at the bank buses and the hub read registers
module bank_xbar_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   owner,
  input logic [7:0]   req_valid,
  input logic [71:0]  req_addr,
  input logic [255:0] sum_data,
  input logic         rd_valid,
  input logic [2:0]   rd_bank,
  input logic [8:0]   rd_addr,
  input logic         wr_valid,
  input logic [2:0]   wr_bank_rtl2,
  input logic [8:0]   wr_addr_rtl2,
  input logic [63:0]  wr_data_rtl2,
  input logic [2:0]   wr_bank_rtl3,
  input logic [8:0]   wr_addr_rtl3,
  input logic [63:0]  wr_data_rtl3,
  input logic         fc_rd_valid,
  input logic [2:0]   fc_rd_bank,
  input logic [8:0]   fc_rd_addr,
  input logic         fc_clear_valid,
  input logic [8:0]   fc_clear_addr,
  input logic [511:0] bank_rd_data
);

  logic [7:0]   cmd_valid_rtl2, cmd_write_rtl2, cmd_rmw_rtl2;
  logic [7:0]   cmd_valid_rtl3, cmd_write_rtl3, cmd_rmw_rtl3;
  logic [71:0]  cmd_addr_rtl2, cmd_addr_rtl3;
  logic [255:0] wdata_rtl2, wdata_rtl3;
  logic [511:0] rdata_rtl2, rdata_rtl3;

  bank_xbar_rtl2 u_rtl2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owner          (owner),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .sum_data       (sum_data),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank_rtl2),
    .wr_addr        (wr_addr_rtl2),
    .wr_data        (wr_data_rtl2),
    .fc_rd_valid    (fc_rd_valid),
    .fc_rd_bank     (fc_rd_bank),
    .fc_rd_addr     (fc_rd_addr),
    .fc_clear_valid (fc_clear_valid),
    .fc_clear_addr  (fc_clear_addr),
    .bank_cmd_valid (cmd_valid_rtl2),
    .bank_cmd_write (cmd_write_rtl2),
    .bank_cmd_rmw   (cmd_rmw_rtl2),
    .bank_cmd_addr  (cmd_addr_rtl2),
    .bank_wdata     (wdata_rtl2),
    .bank_rd_data   (bank_rd_data),
    .bank_rdata     (rdata_rtl2)
  );

  bank_xbar u_rtl3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owner          (owner),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .sum_data       (sum_data),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank_rtl3),
    .wr_addr        (wr_addr_rtl3),
    .wr_data        (wr_data_rtl3),
    .fc_rd_valid    (fc_rd_valid),
    .fc_rd_bank     (fc_rd_bank),
    .fc_rd_addr     (fc_rd_addr),
    .fc_clear_valid (fc_clear_valid),
    .fc_clear_addr  (fc_clear_addr),
    .bank_cmd_valid (cmd_valid_rtl3),
    .bank_cmd_write (cmd_write_rtl3),
    .bank_cmd_rmw   (cmd_rmw_rtl3),
    .bank_cmd_addr  (cmd_addr_rtl3),
    .bank_wdata     (wdata_rtl3),
    .bank_rd_data   (bank_rd_data),
    .bank_rdata     (rdata_rtl3)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The engines of RTL 2 and RTL 3 agree on a write request only while wr_valid
  // is set (fft_engine_users), so each crossbar gets its own otherwise.
  always_comb begin
    if (wr_valid) assume ({wr_bank_rtl3, wr_addr_rtl3, wr_data_rtl3} == {wr_bank_rtl2, wr_addr_rtl2, wr_data_rtl2});
  end

  // Reads that left for each bank five cycles ago, whose users take the hub
  // read register now
  logic [7:0] read_issued;
  logic [7:0] read_age [1:5];

  assign read_issued = u_rtl2.next_valid & ~u_rtl2.next_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++) begin
        read_age[k] <= '0;
      end
    end else begin
      read_age[1] <= read_issued;
      for (int k = 2; k <= 5; k++) begin
        read_age[k] <= read_age[k - 1];
      end
    end
  end

  always_comb begin
    if (started) begin
      commands_equal: assert ({cmd_valid_rtl3, cmd_write_rtl3, cmd_rmw_rtl3, cmd_addr_rtl3}
                              == {cmd_valid_rtl2, cmd_write_rtl2, cmd_rmw_rtl2, cmd_addr_rtl2});
      write_data_equal: assert (wdata_rtl3 == wdata_rtl2);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_read
    always_comb begin
      if (started && read_age[5][b]) begin
        read_data_equal: assert (rdata_rtl3[64*b +: 64] == rdata_rtl2[64*b +: 64]);
      end
    end
  end

endmodule
