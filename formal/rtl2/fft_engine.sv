// FFT engine: the ping transform in a ping buffer and the 2D inverse image
// transform in the grid banks, on one butterfly datapath. The sequencer issues
// the point reads, and every read request is delayed in a shift register until
// the butterfly result of that point is written back to the same place, 12
// cycles later on the ping buffers and 14 on the banks. With a delay of 2
// modulo 4 and the sequencer's bank order, no bank is read in a cycle in which
// it is written.

module fft_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start_ping,
  input  logic         start_grid,
  output logic         done,

  output logic         eng_rd_en,
  output logic [7:0]   eng_rd_addr,
  input  logic [31:0]  eng_rd_data,
  output logic         eng_wr_en,
  output logic [7:0]   eng_wr_addr,
  output logic [31:0]  eng_wr_data,

  output logic         rd_valid,
  output logic [2:0]   rd_bank,
  output logic [8:0]   rd_addr,
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [8:0]   wr_addr,
  output logic [63:0]  wr_data,
  input  logic [511:0] bank_rdata
);

  // Read latency and write delay, in cycles after the read request
  localparam int PING_LATENCY = 3;
  localparam int GRID_LATENCY = 5;
  localparam int PING_DELAY = 12;
  localparam int GRID_DELAY = 14;

  logic       ping_mode;
  logic       grid_mode;
  logic       req_ping;
  logic       req_grid;
  logic       req_first;
  logic       req_swap;
  logic [6:0] req_twiddle;
  logic [2:0] req_bank;
  logic [8:0] req_addr;

  // Request history, index k holding the request of k cycles ago
  logic       past_ping [1:GRID_DELAY];
  logic       past_grid [1:GRID_DELAY];
  logic [2:0] past_bank [1:GRID_DELAY];
  logic [8:0] past_addr [1:GRID_DELAY];
  logic       past_first [1:GRID_LATENCY];
  logic       past_swap [1:GRID_LATENCY];
  logic [6:0] past_twiddle [1:GRID_LATENCY];

  logic        in_valid;
  logic        in_first;
  logic        in_swap;
  logic [6:0]  in_twiddle;
  logic [63:0] in_data;
  logic [63:0] bank_word;
  logic [63:0] out_data;

  fft_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_ping  (start_ping),
    .start_grid  (start_grid),
    .ping_mode   (ping_mode),
    .grid_mode   (grid_mode),
    .done        (done),
    .req_ping    (req_ping),
    .req_grid    (req_grid),
    .req_first   (req_first),
    .req_swap    (req_swap),
    .req_twiddle (req_twiddle),
    .req_bank    (req_bank),
    .req_addr    (req_addr)
  );

  // Read requests
  assign eng_rd_en = req_ping;
  assign eng_rd_addr = req_addr[7:0];
  assign rd_valid = req_grid;
  assign rd_bank = req_bank;
  assign rd_addr = req_addr;

  // Request history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= GRID_DELAY; k++) begin
        past_ping[k] <= 1'b0;
        past_grid[k] <= 1'b0;
        past_bank[k] <= '0;
        past_addr[k] <= '0;
      end
      for (int k = 1; k <= GRID_LATENCY; k++) begin
        past_first[k] <= 1'b0;
        past_swap[k] <= 1'b0;
        past_twiddle[k] <= '0;
      end
    end else begin
      past_ping[1] <= req_ping;
      past_grid[1] <= req_grid;
      past_bank[1] <= req_bank;
      past_addr[1] <= req_addr;
      for (int k = 2; k <= GRID_DELAY; k++) begin
        past_ping[k] <= past_ping[k - 1];
        past_grid[k] <= past_grid[k - 1];
        past_bank[k] <= past_bank[k - 1];
        past_addr[k] <= past_addr[k - 1];
      end

      past_first[1] <= req_first;
      past_swap[1] <= req_swap;
      past_twiddle[1] <= req_twiddle;
      for (int k = 2; k <= GRID_LATENCY; k++) begin
        past_first[k] <= past_first[k - 1];
        past_swap[k] <= past_swap[k - 1];
        past_twiddle[k] <= past_twiddle[k - 1];
      end
    end
  end

  // Read data into the butterfly, ping words sign-extended from 16 bits
  assign bank_word = bank_rdata[64 * past_bank[GRID_LATENCY] +: 64];

  always_comb begin
    if (grid_mode) begin
      in_valid = past_grid[GRID_LATENCY];
      in_first = past_first[GRID_LATENCY];
      in_swap = past_swap[GRID_LATENCY];
      in_twiddle = past_twiddle[GRID_LATENCY];
      in_data = bank_word;
    end else begin
      in_valid = past_ping[PING_LATENCY];
      in_first = past_first[PING_LATENCY];
      in_swap = past_swap[PING_LATENCY];
      in_twiddle = past_twiddle[PING_LATENCY];
      in_data = {{16{eng_rd_data[31]}}, eng_rd_data[31:16], {16{eng_rd_data[15]}}, eng_rd_data[15:0]};
    end
  end

  fft_butterfly u_butterfly (
    .clk        (clk),
    .rst_n      (rst_n),
    .grid_mode  (grid_mode),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_swap    (in_swap),
    .in_twiddle (in_twiddle),
    .in_data    (in_data),
    .out_data   (out_data)
  );

  // Write requests, in read order to the address that was read
  assign eng_wr_en = past_ping[PING_DELAY];
  assign eng_wr_addr = past_addr[PING_DELAY][7:0];
  assign eng_wr_data = {out_data[47:32], out_data[15:0]};
  assign wr_valid = past_grid[GRID_DELAY];
  assign wr_bank = past_bank[GRID_DELAY];
  assign wr_addr = past_addr[GRID_DELAY];
  assign wr_data = out_data;

  // Single-port banks take one access a cycle
  bank_one_access: assert property (@(posedge clk) disable iff (!rst_n)
                   !(rd_valid && wr_valid && rd_bank == wr_bank))
    else $error("bank %0d read and written in one cycle", rd_bank);
  one_mode: assert property (@(posedge clk) disable iff (!rst_n) !(ping_mode && grid_mode));

endmodule
