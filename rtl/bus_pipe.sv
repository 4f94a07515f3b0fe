// Pipeline registers on a long bus
module bus_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  // Bits that are read only while bit 0 (the valid) is set. They load only with their
  // valid, so that synthesis can stop their clock while the bus is idle.
  parameter logic [WIDTH-1:0] PAYLOAD = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      for (int j = 0; j < WIDTH; j++) begin
        if (!PAYLOAD[j] || data_in[0]) begin
          stage[0][j] <= data_in[j];
        end
      end
      for (int i = 1; i < STAGES; i++) begin
        for (int j = 0; j < WIDTH; j++) begin
          if (!PAYLOAD[j] || stage[i-1][0]) begin
            stage[i][j] <= stage[i-1][j];
          end
        end
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
