// RTL 3's echo bus and ping store against RTL 2's, at the store's outputs and buffer ports
module echo_pipe_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [35:0] fill_bus,
  input logic        xform_start,
  input logic        xform_done,
  input logic        eng_rd_en,
  input logic [7:0]  eng_rd_addr,
  input logic        eng_wr_en,
  input logic [7:0]  eng_wr_addr,
  input logic [31:0] eng_wr_data,
  input logic        scat_start,
  input logic        scat_done,
  input logic        map_rd_en,
  input logic [7:0]  map_rd_addr,
  input logic        bist_en,
  input logic [1:0]  bist_a_enable,
  input logic [1:0]  bist_a_write,
  input logic [1:0]  bist_a_read,
  input logic [15:0] bist_a_addr,
  input logic [63:0] bist_a_wdata,
  input logic [1:0]  bist_b_enable,
  input logic [1:0]  bist_b_write,
  input logic [1:0]  bist_b_read,
  input logic [15:0] bist_b_addr,
  input logic [63:0] bist_b_wdata
);

  logic [35:0] bus_rtl2;
  logic [35:0] bus_rtl3;
  logic [37:0] store_rtl2;
  logic [37:0] store_rtl3;

  bus_pipe_rtl2 #(
    .WIDTH  (36),
    .STAGES (2)
  ) u_pipe_rtl2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fill_bus),
    .data_out (bus_rtl2)
  );

  bus_pipe #(
    .WIDTH   (36),
    .STAGES  (2),
    .PAYLOAD ({2'b00, {32{1'b1}}, 2'b00})
  ) u_pipe_rtl3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fill_bus),
    .data_out (bus_rtl3)
  );

  ping_store_rtl2 u_store_rtl2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (bus_rtl2[0]),
    .fill_header   (bus_rtl2[1]),
    .fill_data     (bus_rtl2[33:2]),
    .fill_commit   (bus_rtl2[34]),
    .fill_abort    (bus_rtl2[35]),
    .free_count    (store_rtl2[1:0]),
    .claim_count   (store_rtl2[3:2]),
    .xform_ready   (store_rtl2[4]),
    .xform_start   (xform_start),
    .xform_done    (xform_done),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_data   (),
    .eng_wr_en     (eng_wr_en),
    .eng_wr_addr   (eng_wr_addr),
    .eng_wr_data   (eng_wr_data),
    .scat_ready    (store_rtl2[5]),
    .scat_start    (scat_start),
    .scat_done     (scat_done),
    .scat_cos      (store_rtl2[21:6]),
    .scat_sin      (store_rtl2[37:22]),
    .map_rd_en     (map_rd_en),
    .map_rd_addr   (map_rd_addr),
    .map_rd_data   (),
    .bist_en       (bist_en),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_a_write),
    .bist_a_read   (bist_a_read),
    .bist_a_addr   (bist_a_addr),
    .bist_a_wdata  (bist_a_wdata),
    .bist_b_enable (bist_b_enable),
    .bist_b_write  (bist_b_write),
    .bist_b_read   (bist_b_read),
    .bist_b_addr   (bist_b_addr),
    .bist_b_wdata  (bist_b_wdata),
    .ping_a_rdata  (),
    .ping_b_rdata  ()
  );

  ping_store u_store_rtl3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (bus_rtl3[0]),
    .fill_header   (bus_rtl3[1]),
    .fill_data     (bus_rtl3[33:2]),
    .fill_commit   (bus_rtl3[34]),
    .fill_abort    (bus_rtl3[35]),
    .free_count    (store_rtl3[1:0]),
    .claim_count   (store_rtl3[3:2]),
    .xform_ready   (store_rtl3[4]),
    .xform_start   (xform_start),
    .xform_done    (xform_done),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_data   (),
    .eng_wr_en     (eng_wr_en),
    .eng_wr_addr   (eng_wr_addr),
    .eng_wr_data   (eng_wr_data),
    .scat_ready    (store_rtl3[5]),
    .scat_start    (scat_start),
    .scat_done     (scat_done),
    .scat_cos      (store_rtl3[21:6]),
    .scat_sin      (store_rtl3[37:22]),
    .map_rd_en     (map_rd_en),
    .map_rd_addr   (map_rd_addr),
    .map_rd_data   (),
    .bist_en       (bist_en),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_a_write),
    .bist_a_read   (bist_a_read),
    .bist_a_addr   (bist_a_addr),
    .bist_a_wdata  (bist_a_wdata),
    .bist_b_enable (bist_b_enable),
    .bist_b_write  (bist_b_write),
    .bist_b_read   (bist_b_read),
    .bist_b_addr   (bist_b_addr),
    .bist_b_wdata  (bist_b_wdata),
    .ping_a_rdata  (),
    .ping_b_rdata  ()
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The read data registers take the buffers' outputs, which are free in each
  // copy, so the buffers' port registers stand for them.
  always_comb begin
    if (started) begin
      outputs_equal: assert (store_rtl3 == store_rtl2);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_buffer
    always_comb begin
      if (started) begin
        port_equal: assert ({u_store_rtl3.a_enable[i], u_store_rtl3.a_addr[i], u_store_rtl3.a_wdata[i],
                             u_store_rtl3.b_enable[i], u_store_rtl3.b_addr[i]}
                            == {u_store_rtl2.a_enable[i], u_store_rtl2.a_addr[i], u_store_rtl2.a_wdata[i],
                                u_store_rtl2.b_enable[i], u_store_rtl2.b_addr[i]});
        role_equal: assert ({u_store_rtl3.state[i], u_store_rtl3.header_cos[i], u_store_rtl3.header_sin[i]}
                            == {u_store_rtl2.state[i], u_store_rtl2.header_cos[i], u_store_rtl2.header_sin[i]});
      end
    end
  end

  // Registers that hold the same in both, which the induction needs
  always_comb begin
    if (started) begin
      pointers_equal: assert ({u_store_rtl3.fill_ptr, u_store_rtl3.xform_ptr, u_store_rtl3.scat_ptr, u_store_rtl3.sample_count}
                              == {u_store_rtl2.fill_ptr, u_store_rtl2.xform_ptr, u_store_rtl2.scat_ptr, u_store_rtl2.sample_count});
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_stage
    always_comb begin
      if (started) begin
        control_equal: assert ({u_pipe_rtl3.stage[i][35:34], u_pipe_rtl3.stage[i][1:0]}
                               == {u_pipe_rtl2.stage[i][35:34], u_pipe_rtl2.stage[i][1:0]});
        data_equal: assert (!u_pipe_rtl2.stage[i][0] || u_pipe_rtl3.stage[i] == u_pipe_rtl2.stage[i]);
      end
    end
  end

endmodule
