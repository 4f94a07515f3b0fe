// Flops of the synthesized netlist, with a state that the capture reference can deposit

`timescale 1ns/10ps

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;

  reg state;

  assign Q = state;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;

  reg state;

  assign Q = state;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
endmodule
