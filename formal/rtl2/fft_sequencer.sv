// FFT sequencer: issues the point reads of both transforms, one butterfly every
// two cycles. A ping is 8 stages of 128 butterflies with an idle gap after each
// stage that lets its last write land before the next stage reads. The image
// transform takes two grid lines at a time, stage by stage in turn, so one line
// drains while the other runs, and only the end of each pass has a gap.

module fft_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start_ping,
  input  logic       start_grid,

  output logic       ping_mode,
  output logic       grid_mode,
  output logic       done,
  output logic       req_ping,
  output logic       req_grid,
  output logic       req_first,
  output logic       req_swap,
  output logic [6:0] req_twiddle,
  output logic [2:0] req_bank,
  output logic [8:0] req_addr
);

  // Idle cycles after a stage (ping) or a pass (grid). The next read must come
  // at least one cycle after the last write request, which trails its read by
  // 12 cycles on the ping buffers and 14 on the grid banks.
  localparam logic [3:0] PING_GAP = 4'd12;
  localparam logic [3:0] GRID_GAP = 4'd14;

  logic       point;
  logic [6:0] butterfly;
  logic [2:0] stage;
  logic       line;
  logic [4:0] pair;
  logic       pass;
  logic [3:0] gap;
  logic       running;
  logic       finishing;

  logic       issue;
  logic       last_butterfly;
  logic       last_stage;
  logic [2:0] span_bit;
  logic [7:0] point_a;
  logic [7:0] point_b;
  logic       swap;
  logic       take_b;
  logic [7:0] position;
  logic [5:0] grid_line;
  logic [5:0] kx;
  logic [5:0] ky;
  logic [6:0] twiddle;

  // Position of the a point: a zero bit inserted into the butterfly number at
  // the span bit, so b is a with that bit set.
  function automatic logic [7:0] insert_zero(input logic [6:0] value, input logic [2:0] bit_index);
    logic [7:0] low_mask;
    low_mask = (8'd1 << bit_index) - 8'd1;
    return ({1'b0, value} & low_mask) | (({1'b0, value} & ~low_mask) << 1);
  endfunction

  // Butterfly geometry
  assign issue = running && !finishing && gap == 4'd0;
  assign last_butterfly = ping_mode ? butterfly == 7'd127 : butterfly == 7'd31;
  assign last_stage = ping_mode ? stage == 3'd7 : stage == 3'd5;
  assign span_bit = (ping_mode ? 3'd7 : 3'd5) - stage;
  assign point_a = insert_zero(butterfly, span_bit);
  assign point_b = point_a | (8'd1 << span_bit);

  // Every second span-1 butterfly of the column pass reads b first, so that
  // the two banks of a column alternate between consecutive butterflies.
  assign swap = grid_mode && pass && stage == 3'd5 && butterfly[0];
  assign take_b = point ^ swap;
  assign position = take_b ? point_b : point_a;

  // Grid point of the position. Rows 2p and 2p + 1 lie in opposite bank
  // parities and columns 2p and 2p + 1 in neighbouring bank columns, so the
  // two lines of a pair never share a bank.
  assign grid_line = {pair, line};
  assign kx = pass ? grid_line : position[5:0];
  assign ky = pass ? position[5:0] : grid_line;

  // Twiddle index, four times larger on the grid
  assign twiddle = ping_mode ? butterfly << stage : butterfly << (stage + 3'd2);

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_mode <= 1'b0;
      grid_mode <= 1'b0;
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      point <= 1'b0;
      butterfly <= '0;
      stage <= '0;
      line <= 1'b0;
      pair <= '0;
      pass <= 1'b0;
      gap <= '0;
    end else begin
      done <= 1'b0;

      if (!running) begin
        if (start_ping || start_grid) begin
          ping_mode <= start_ping;
          grid_mode <= start_grid && !start_ping;
          running <= 1'b1;
          point <= 1'b0;
          butterfly <= '0;
          stage <= '0;
          line <= 1'b0;
          pair <= '0;
          pass <= 1'b0;
        end
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end else if (finishing) begin
        // The final gap has passed, so the last write request has left
        running <= 1'b0;
        finishing <= 1'b0;
        ping_mode <= 1'b0;
        grid_mode <= 1'b0;
        done <= 1'b1;
      end else begin
        point <= !point;

        if (point) begin
          butterfly <= butterfly + 7'd1;
        end

        if (point && last_butterfly) begin
          butterfly <= '0;

          if (ping_mode) begin
            stage <= stage + 3'd1;
            gap <= PING_GAP;
            finishing <= last_stage;
          end else begin
            line <= !line;
            if (line) begin
              stage <= stage + 3'd1;
              if (last_stage) begin
                stage <= '0;
                pair <= pair + 5'd1;
                if (pair == 5'd31) begin
                  pass <= 1'b1;
                  gap <= GRID_GAP;
                  finishing <= pass;
                end
              end
            end
          end
        end
      end
    end
  end

  // Read request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ping <= 1'b0;
      req_grid <= 1'b0;
      req_first <= 1'b0;
      req_swap <= 1'b0;
      req_twiddle <= '0;
      req_bank <= '0;
      req_addr <= '0;
    end else begin
      req_ping <= issue && ping_mode;
      req_grid <= issue && grid_mode;
      req_first <= !point;
      req_swap <= swap;
      req_twiddle <= twiddle;
      if (ping_mode) begin
        req_bank <= '0;
        req_addr <= {1'b0, position};
      end else begin
        req_bank <= {ky[0], kx[1:0]};
        req_addr <= {ky[5:1], kx[5:2]};
      end
    end
  end

endmodule
