// RTL 3's request history in the FFT engine where the engine reads it
module fft_engine_users (
  input logic         clk,
  input logic         rst_n,
  input logic         start_ping,
  input logic         start_grid,
  input logic [31:0]  eng_rd_data,
  input logic [511:0] bank_rdata
);

  localparam int PING_LATENCY = 3;
  localparam int GRID_LATENCY = 5;
  localparam int PING_DELAY = 12;
  localparam int GRID_DELAY = 14;

  fft_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_ping  (start_ping),
    .start_grid  (start_grid),
    .done        (),
    .eng_rd_en   (),
    .eng_rd_addr (),
    .eng_rd_data (eng_rd_data),
    .eng_wr_en   (),
    .eng_wr_addr (),
    .eng_wr_data (),
    .rd_valid    (),
    .rd_bank     (),
    .rd_addr     (),
    .wr_valid    (),
    .wr_bank     (),
    .wr_addr     (),
    .wr_data     (),
    .bank_rdata  (bank_rdata)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Requests of the last cycles. RTL 2 shifts every stage in every cycle, so
  // its history holds exactly these.
  logic [2:0] bank [1:GRID_DELAY];
  logic [8:0] address [1:GRID_DELAY];
  logic [8:0] tags [1:GRID_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= GRID_DELAY; k++) begin
        bank[k] <= '0;
        address[k] <= '0;
      end
      for (int k = 1; k <= GRID_LATENCY; k++) begin
        tags[k] <= '0;
      end
    end else begin
      bank[1] <= u_engine.req_bank;
      address[1] <= u_engine.req_addr;
      tags[1] <= {u_engine.req_first, u_engine.req_swap, u_engine.req_twiddle};
      for (int k = 2; k <= GRID_DELAY; k++) begin
        bank[k] <= bank[k - 1];
        address[k] <= address[k - 1];
      end
      for (int k = 2; k <= GRID_LATENCY; k++) begin
        tags[k] <= tags[k - 1];
      end
    end
  end

  // Point into the butterfly: the bank word that the grid read selects and the tags
  logic grid_point;
  logic ping_point;
  logic point_valid;

  assign grid_point = u_engine.grid_mode && u_engine.past_grid[GRID_LATENCY];
  assign ping_point = !u_engine.grid_mode && u_engine.past_ping[PING_LATENCY];

  always_comb begin
    if (started && grid_point) begin
      grid_bank_read: assert (u_engine.past_bank[GRID_LATENCY] == bank[GRID_LATENCY]);
      grid_tags: assert ({u_engine.past_first[GRID_LATENCY], u_engine.past_swap[GRID_LATENCY],
                          u_engine.past_twiddle[GRID_LATENCY]} == tags[GRID_LATENCY]);
    end
    if (started && ping_point) begin
      ping_tags: assert ({u_engine.past_first[PING_LATENCY], u_engine.past_swap[PING_LATENCY],
                          u_engine.past_twiddle[PING_LATENCY]} == tags[PING_LATENCY]);
    end
  end

  // The butterfly reads its point register under marker[1] and marker[2] only,
  // and there the point must have come with in_valid.
  always_ff @(posedge clk) begin
    point_valid <= u_engine.in_valid;
  end

  always_comb begin
    if (started && rst_n && (u_engine.u_butterfly.marker[1] || u_engine.u_butterfly.marker[2])) begin
      butterfly_point_valid: assert (point_valid);
    end
  end

  // Write requests
  always_comb begin
    if (started && u_engine.wr_valid) begin
      grid_write: assert ({u_engine.wr_bank, u_engine.wr_addr} == {bank[GRID_DELAY], address[GRID_DELAY]});
    end
    if (started && u_engine.eng_wr_en) begin
      ping_write: assert (u_engine.eng_wr_addr == address[PING_DELAY][7:0]);
    end
  end

endmodule
