// Scatter-add lanes. Each bin is spread over its 4x4 footprint, one footprint row a cycle
// at four lanes and half a row at two, and every tap is a read-modify-write of its grid
// word. Lane j always serves bank column j, so only the weights rotate with fx, and the
// rows alternate in parity so that each bank reads and writes in turn. The taps are weighted
// while the reads are in flight, the sums go back to the banks five cycles after the request,
// and at four lanes each bank's last write is forwarded to a read that came too early for it.

module gridder #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [15:0]  bin_i,
  input  logic [15:0]  bin_q,
  input  logic [16:0]  bin_fx,
  input  logic [16:0]  bin_fy,
  input  logic [4:0]   bin_px,
  input  logic [4:0]   bin_py,

  output logic [7:0]   req_valid,
  output logic [71:0]  req_addr,
  output logic [255:0] sum_data,
  input  logic [511:0] bank_rdata,
  input  logic         fwd_clear,
  output logic         idle
);

  localparam int SLOT_CYCLES = 16 / LANES;
  localparam int PHASE_BITS = $clog2(SLOT_CYCLES);

  if (LANES != 2 && LANES != 4) begin : gen_lanes_check
    $error("gridder: LANES must be 2 or 4");
  end

  // Slot phase
  logic [PHASE_BITS-1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      bin_ready <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      bin_ready <= phase == PHASE_BITS'(SLOT_CYCLES - 2);
    end
  end

  // Bin register
  logic        accept;
  logic        bin_held;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic [16:0] held_fx;
  logic [16:0] held_fy;
  logic [4:0]  held_px;
  logic [4:0]  held_py;

  assign accept = bin_valid & bin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_held <= 1'b0;
      held_i <= '0;
      held_q <= '0;
      held_fx <= '0;
      held_fy <= '0;
      held_px <= '0;
      held_py <= '0;
    end else begin
      if (bin_ready) begin
        bin_held <= bin_valid;
      end
      if (accept) begin
        held_i <= bin_i;
        held_q <= bin_q;
        held_fx <= bin_fx;
        held_fy <= bin_fy;
        held_px <= bin_px;
        held_py <= bin_py;
      end
    end
  end

  // Row and half of this cycle
  logic [1:0] issue_row;
  logic       issue_half;

  if (LANES == 4) begin : gen_order_four
    assign issue_row = phase;
    assign issue_half = 1'b0;
  end else begin : gen_order_two
    assign issue_row = {phase[2], phase[0]};
    assign issue_half = phase[1];
  end

  // Footprint columns
  logic [15:0] column_base;
  logic [15:0] column_block [4];
  logic [3:0]  column_valid;

  assign column_base = {held_fx[16], held_fx[16:2]};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_block[c] = column_base + 16'(2'(c) < held_fx[1:0]);
      column_valid[c] = column_block[c][15:4] == '0;
    end
  end

  // Footprint row
  logic [1:0]  row_offset;
  logic [17:0] row;
  logic        row_valid;
  logic [4:0]  row_word;

  assign row_offset = issue_row ^ {1'b0, held_fy[0]};
  assign row = {held_fy[16], held_fy} + 18'(row_offset);
  assign row_valid = row[17:6] == '0;
  assign row_word = row[5:1];

  // Requests
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      req_valid[b] = bin_held & row_valid & column_valid[b%4] & (row[0] == 1'(b / 4));
      if (LANES == 2) begin
        req_valid[b] = req_valid[b] & (issue_half == 1'((b % 4) / 2));
      end
      req_addr[9*b +: 9] = {row_word, column_block[b%4][3:0]};
    end
  end

  // Lanes of this cycle
  logic [LANES-1:0] issue_valid;
  logic [8:0]       issue_word [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] column;
      column = (LANES == 4) ? 2'(lane) : 2'(lane) + {issue_half, 1'b0};
      issue_valid[lane] = bin_held & row_valid & column_valid[column];
      issue_word[lane] = {row_word, column_block[column][3:0]};
    end
  end

  // Request pipeline, index n holding the requests of n cycles ago
  logic [LANES-1:0] pipe_valid [1:5];
  logic [8:0]       pipe_word [1:5][LANES];
  logic [1:0]       pipe_row [1:5];
  logic             pipe_half [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= 5; n++) begin
        pipe_valid[n] <= '0;
        pipe_row[n] <= '0;
        pipe_half[n] <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          pipe_word[n][lane] <= '0;
        end
      end
    end else begin
      pipe_valid[1] <= issue_valid;
      pipe_row[1] <= issue_row;
      pipe_half[1] <= issue_half;
      pipe_word[1] <= issue_word;
      for (int n = 2; n <= 5; n++) begin
        pipe_valid[n] <= pipe_valid[n-1];
        pipe_row[n] <= pipe_row[n-1];
        pipe_half[n] <= pipe_half[n-1];
        pipe_word[n] <= pipe_word[n-1];
      end
    end
  end

  // Weights of the bin
  // Loaded in the slot's third cycle, so that it still holds the bin of every row
  // that reaches the weight stage three cycles after its request.
  logic [59:0] table_x;
  logic [59:0] table_y;
  logic [1:0]  tap_column [4];
  logic [1:0]  tap_row [4];
  logic [14:0] weight_x [4];
  logic [14:0] weight_y [4];
  logic [15:0] weight_bin_i;
  logic [15:0] weight_bin_q;

  kb_table u_table_x (
    .phase   (held_px),
    .weights (table_x)
  );

  kb_table u_table_y (
    .phase   (held_py),
    .weights (table_y)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tap_column[c] = 2'(c) - held_fx[1:0];
      tap_row[c] = 2'(c) ^ {1'b0, held_fy[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        weight_x[c] <= '0;
        weight_y[c] <= '0;
      end
      weight_bin_i <= '0;
      weight_bin_q <= '0;
    end else if (phase == PHASE_BITS'(2)) begin
      for (int c = 0; c < 4; c++) begin
        weight_x[c] <= table_x[15 * tap_column[c] +: 15];
        weight_y[c] <= table_y[15 * tap_row[c] +: 15];
      end
      weight_bin_i <= held_i;
      weight_bin_q <= held_q;
    end
  end

  // Weight stage, three cycles after the request
  logic [29:0] weight_product [LANES];
  logic [14:0] tap_weight [LANES];
  logic [15:0] tap_bin_i;
  logic [15:0] tap_bin_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] column;
      column = (LANES == 4) ? 2'(lane) : 2'(lane) + {pipe_half[3], 1'b0};
      weight_product[lane] = weight_x[column] * weight_y[pipe_row[3]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tap_weight[lane] <= '0;
      end
      tap_bin_i <= '0;
      tap_bin_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        tap_weight[lane] <= weight_product[lane][29:15];
      end
      tap_bin_i <= weight_bin_i;
      tap_bin_q <= weight_bin_q;
    end
  end

  // Tap stage, four cycles after the request
  logic signed [31:0] product_i [LANES];
  logic signed [31:0] product_q [LANES];
  logic signed [22:0] tap_i [LANES];
  logic signed [22:0] tap_q [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_i[lane] = $signed(tap_bin_i) * $signed({1'b0, tap_weight[lane]});
      product_q[lane] = $signed(tap_bin_q) * $signed({1'b0, tap_weight[lane]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tap_i[lane] <= '0;
        tap_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        tap_i[lane] <= product_i[lane][30:8];
        tap_q[lane] <= product_q[lane][30:8];
      end
    end
  end

  // Operand sources of the add, one-hot selects made a cycle ahead
  logic [3:0]  source_select [LANES];
  logic [63:0] source [LANES][4];
  logic [63:0] operand [LANES];
  logic [63:0] sum [LANES];

  if (LANES == 4) begin : gen_forward
    // Last write of each bank
    logic [7:0]  forward_valid;
    logic [8:0]  forward_word [8];
    logic [63:0] forward_sum [8];
    logic [3:0]  forward_hit;

    // A bank is written only in cycles of the other parity from its requests, so its
    // entry cannot change between the compare here and the add a cycle later.
    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [2:0] bank;
        bank = {pipe_row[4][0], 2'(lane)};
        forward_hit[lane] = forward_valid[bank] & (forward_word[bank] == pipe_word[4][lane]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int lane = 0; lane < 4; lane++) begin
          source_select[lane] <= '0;
        end
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (!pipe_valid[4][lane]) begin
            source_select[lane] <= '0;
          end else if (forward_hit[lane]) begin
            source_select[lane] <= pipe_row[4][0] ? 4'b1000 : 4'b0100;
          end else begin
            source_select[lane] <= pipe_row[4][0] ? 4'b0010 : 4'b0001;
          end
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        source[lane][0] = bank_rdata[64*lane +: 64];
        source[lane][1] = bank_rdata[64*(lane+4) +: 64];
        source[lane][2] = forward_sum[lane];
        source[lane][3] = forward_sum[lane+4];
      end
    end

    // The clear wins over a write in the same cycle, because it follows the last scatter.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_valid <= '0;
        for (int b = 0; b < 8; b++) begin
          forward_word[b] <= '0;
          forward_sum[b] <= '0;
        end
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (pipe_valid[5][b%4] && pipe_row[5][0] == 1'(b / 4)) begin
            forward_valid[b] <= 1'b1;
            forward_word[b] <= pipe_word[5][b%4];
            forward_sum[b] <= sum[b%4];
          end
        end
        if (fwd_clear) begin
          forward_valid <= '0;
        end
      end
    end

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        sum_data[64*c +: 64] = sum[c];
      end
    end
  end else begin : gen_no_forward
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int lane = 0; lane < LANES; lane++) begin
          source_select[lane] <= '0;
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          source_select[lane] <= pipe_valid[4][lane] ? 4'(1 << {pipe_row[4][0], pipe_half[4]}) : 4'b0000;
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 4; k++) begin
          source[lane][k] = bank_rdata[64*(lane + 2*k) +: 64];
        end
      end
    end

    // Bank columns c and c + 2 share a lane, and only the bank in its write slot takes the sum.
    always_comb begin
      for (int c = 0; c < 4; c++) begin
        sum_data[64*c +: 64] = sum[c%LANES];
      end
    end
  end

  // Add, five cycles after the request
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] = '0;
      for (int k = 0; k < 4; k++) begin
        operand[lane] = operand[lane] | ({64{source_select[lane][k]}} & source[lane][k]);
      end
      sum[lane][31:0] = operand[lane][31:0] + 32'(tap_i[lane]);
      sum[lane][63:32] = operand[lane][63:32] + 32'(tap_q[lane]);
    end
  end

  // Idle
  logic pipe_busy;

  always_comb begin
    pipe_busy = 1'b0;
    for (int n = 1; n <= 5; n++) begin
      pipe_busy = pipe_busy | (|pipe_valid[n]);
    end
  end

  assign idle = !(bin_held | accept | pipe_busy);

  // Schedule checks
  /* verilator lint_off SYNCASYNCNET */
  if (LANES == 4) begin : gen_check_four
    bank_turns: assert property (@(posedge clk) disable iff (!rst_n) (req_valid & ($past(req_valid) | $past(req_valid, 3))) == '0)
      else $error("gridder: bank requested one or three cycles after its last request");
  end else begin : gen_check_two
    bank_turns: assert property (@(posedge clk) disable iff (!rst_n)
                                 (req_valid & ($past(req_valid) | $past(req_valid, 2) | $past(req_valid, 3))) == '0)
      else $error("gridder: bank requested within three cycles of its last request");
  end

  clear_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !fwd_clear || idle)
    else $error("gridder: forwarding cleared while updates are in flight");

endmodule
