// The gridder's reads of the hub read registers
module gridder_users #(
  parameter int LANES = 2
) (
  input logic         clk,
  input logic         rst_n,
  input logic         bin_valid,
  input logic [15:0]  bin_i,
  input logic [15:0]  bin_q,
  input logic [16:0]  bin_fx,
  input logic [16:0]  bin_fy,
  input logic [4:0]   bin_px,
  input logic [4:0]   bin_py,
  input logic [511:0] bank_rdata,
  input logic         fwd_clear
);

  localparam int READ_LATENCY = 5;

  logic [7:0] req_valid;

  gridder #(
    .LANES (LANES)
  ) u_gridder (
    .clk        (clk),
    .rst_n      (rst_n),
    .bin_valid  (bin_valid),
    .bin_ready  (),
    .bin_i      (bin_i),
    .bin_q      (bin_q),
    .bin_fx     (bin_fx),
    .bin_fy     (bin_fy),
    .bin_px     (bin_px),
    .bin_py     (bin_py),
    .req_valid  (req_valid),
    .req_addr   (),
    .sum_data   (),
    .bank_rdata (bank_rdata),
    .fwd_clear  (fwd_clear),
    .idle       ()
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
  logic [7:0] read_valid [1:READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= READ_LATENCY; k++) begin
        read_valid[k] <= '0;
      end
    end else begin
      read_valid[1] <= req_valid;
      for (int k = 2; k <= READ_LATENCY; k++) begin
        read_valid[k] <= read_valid[k - 1];
      end
    end
  end

  // A lane adds a bank's word only where its source select names that bank, and
  // there the word must be that of the lane's own read five cycles before.
  // Sources 0 and 1 are banks lane and lane + 4 at four lanes (2 and 3 forward
  // the lane's last sums), and source k is bank lane + 2k at two.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    for (genvar k = 0; k < 4; k++) begin : gen_source
      localparam int BANK = (LANES == 4) ? lane + 4 * k : lane + 2 * k;

      if (LANES == 2 || k < 2) begin : gen_bank
        always_comb begin
          if (started && u_gridder.source_select[lane][k]) begin
            own_read: assert (read_valid[READ_LATENCY][BANK]);
          end
        end
      end
    end
  end

endmodule
