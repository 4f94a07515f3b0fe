// RTL 3's grid_bank against RTL 2's at the macro pins and the read gate
module grid_bank_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        cmd_valid,
  input logic        cmd_write,
  input logic        cmd_rmw,
  input logic [8:0]  cmd_addr,
  input logic [63:0] wdata,
  input logic        bist_en,
  input logic        bist_enable,
  input logic        bist_write,
  input logic        bist_read,
  input logic [8:0]  bist_addr,
  input logic [63:0] bist_wdata
);

  grid_bank_rtl2 u_rtl2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_rmw     (cmd_rmw),
    .cmd_addr    (cmd_addr),
    .wdata       (wdata),
    .rd_data     (),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  grid_bank u_rtl3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_rmw     (cmd_rmw),
    .cmd_addr    (cmd_addr),
    .wdata       (wdata),
    .rd_data     (),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The macro reads its address only while enabled. The read register of each
  // copy loads the same macro output under its gate, so the gate's enable
  // stands for it.
  always_comb begin
    if (started) begin
      enable_equal: assert (u_rtl3.macro_enable == u_rtl2.macro_enable);
      command_equal: assert ({u_rtl3.macro_write, u_rtl3.macro_read} == {u_rtl2.macro_write, u_rtl2.macro_read});
      address_equal: assert (!u_rtl2.macro_enable || u_rtl3.macro_addr == u_rtl2.macro_addr);
      read_gate_equal: assert (u_rtl3.read_done == u_rtl2.read_done);
    end
  end

endmodule
