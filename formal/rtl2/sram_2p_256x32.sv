// Two-port 256x32 ping buffer macro with its BIST port

module sram_2p_256x32 (
  input  logic        clk,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic        a_bist_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_wdata,
  input  logic        b_bist_enable,
  input  logic        b_bist_write,
  input  logic        b_bist_read,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_wdata
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_enable),
    .A_BIST_WEN  (a_bist_write),
    .A_BIST_REN  (a_bist_read),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_enable),
    .B_BIST_WEN  (b_bist_write),
    .B_BIST_REN  (b_bist_read),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
