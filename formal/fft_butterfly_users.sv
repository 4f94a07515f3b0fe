// RTL 3's butterfly tags where the butterfly reads them
module fft_butterfly_users (
  input logic        clk,
  input logic        rst_n,
  input logic        grid_mode,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_swap,
  input logic [6:0]  in_twiddle,
  input logic [63:0] in_data
);

  fft_butterfly u_butterfly (
    .clk        (clk),
    .rst_n      (rst_n),
    .grid_mode  (grid_mode),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_swap    (in_swap),
    .in_twiddle (in_twiddle),
    .in_data    (in_data),
    .out_data   ()
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // What RTL 2's input register holds: the tags of the cycle before. First_swap
  // and first_twiddle take the tags only under marker[1].
  logic [7:0] tags_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_before <= '0;
    end else begin
      tags_before <= {in_swap, in_twiddle};
    end
  end

  always_comb begin
    if (started && u_butterfly.marker[1]) begin
      tags_of_first: assert ({u_butterfly.in_point_swap, u_butterfly.in_point_twiddle} == tags_before);
    end
  end

endmodule
