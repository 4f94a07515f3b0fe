// RTL 3's pixel bus and image port against RTL 2's, at the image port
module pixel_pipe_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        pix_valid,
  input logic [31:0] pix_data,
  input logic        pix_user,
  input logic        pix_last,
  input logic        image_tready
);

  logic [34:0] bus_rtl2;
  logic [34:0] bus_rtl3;
  logic [36:0] port_rtl2;
  logic [36:0] port_rtl3;

  bus_pipe_rtl2 #(
    .WIDTH  (35),
    .STAGES (2)
  ) u_pipe_rtl2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({pix_last, pix_user, pix_data, pix_valid}),
    .data_out (bus_rtl2)
  );

  bus_pipe #(
    .WIDTH   (35),
    .STAGES  (2),
    .PAYLOAD ({{34{1'b1}}, 1'b0})
  ) u_pipe_rtl3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({pix_last, pix_user, pix_data, pix_valid}),
    .data_out (bus_rtl3)
  );

  image_tx_rtl2 u_port_rtl2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (bus_rtl2[0]),
    .pix_data     (bus_rtl2[32:1]),
    .pix_user     (bus_rtl2[33]),
    .pix_last     (bus_rtl2[34]),
    .image_tready (image_tready),
    .image_tdata  (port_rtl2[31:0]),
    .image_tvalid (port_rtl2[32]),
    .image_tlast  (port_rtl2[33]),
    .image_tuser  (port_rtl2[34]),
    .pix_credit   (port_rtl2[35]),
    .port_busy    (port_rtl2[36])
  );

  image_tx u_port_rtl3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (bus_rtl3[0]),
    .pix_data     (bus_rtl3[32:1]),
    .pix_user     (bus_rtl3[33]),
    .pix_last     (bus_rtl3[34]),
    .image_tready (image_tready),
    .image_tdata  (port_rtl3[31:0]),
    .image_tvalid (port_rtl3[32]),
    .image_tlast  (port_rtl3[33]),
    .image_tuser  (port_rtl3[34]),
    .pix_credit   (port_rtl3[35]),
    .port_busy    (port_rtl3[36])
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (started) begin
      port_equal: assert (port_rtl3 == port_rtl2);
    end
  end

  // Registers that hold the same in both, which the induction needs: the
  // valids, every beat that travels with its valid, and the whole port
  for (genvar i = 0; i < 2; i++) begin : gen_stage
    always_comb begin
      if (started) begin
        valid_equal: assert (u_pipe_rtl3.stage[i][0] == u_pipe_rtl2.stage[i][0]);
        beat_equal: assert (!u_pipe_rtl2.stage[i][0] || u_pipe_rtl3.stage[i] == u_pipe_rtl2.stage[i]);
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : gen_entry
    always_comb begin
      if (started) begin
        entry_equal: assert (u_port_rtl3.entry[i] == u_port_rtl2.entry[i]);
      end
    end
  end

  always_comb begin
    if (started) begin
      fifo_equal: assert ({u_port_rtl3.write_pointer, u_port_rtl3.read_pointer, u_port_rtl3.fill_count}
                          == {u_port_rtl2.write_pointer, u_port_rtl2.read_pointer, u_port_rtl2.fill_count});
    end
  end

endmodule
