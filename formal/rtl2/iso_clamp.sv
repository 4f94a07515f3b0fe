// Isolation clamp, forces every bit low while enable is low

module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    sg13g2_and2_1 u_and (
      .A (data_in[i]),
      .B (enable),
      .X (data_out[i])
    );
  end

endmodule
