// FFT butterfly: a' = (a + b) >>> 1 and b' = sat(((a - b) * w) >>> 15) on
// 32-bit complex parts, one butterfly every two cycles. The two points arrive
// in consecutive cycles and leave in the same order exactly nine cycles after
// each arrived. The complex multiply takes two cycles on one set of four
// partial-product multipliers, the real part first, then the imaginary part.

module fft_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grid_mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_swap,
  input  logic [6:0]  in_twiddle,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  // Markers of the first point, one per cycle after its arrival
  logic [7:1] marker;

  logic [63:0] in_point;
  logic        in_point_swap;
  logic [6:0]  in_point_twiddle;
  logic [63:0] first_point;
  logic        first_swap;
  logic [6:0]  first_twiddle;

  logic signed [31:0] a_re;
  logic signed [31:0] a_im;
  logic signed [31:0] b_re;
  logic signed [31:0] b_im;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;

  logic signed [31:0] half_re;
  logic signed [31:0] half_im;
  logic signed [32:0] diff_re;
  logic signed [32:0] diff_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic               add_swap;

  logic signed [15:0] w_first;
  logic signed [15:0] w_second;
  logic signed [33:0] product_re_low;
  logic signed [31:0] product_re_high;
  logic signed [33:0] product_im_low;
  logic signed [31:0] product_im_high;

  logic signed [34:0] total_low;
  logic signed [32:0] total_high;
  logic signed [19:0] sum_low;
  logic signed [32:0] sum_high;

  logic signed [35:0] scaled;
  logic signed [31:0] saturated;

  logic [63:0] a_hold;
  logic        hold_swap;
  logic [31:0] result_re;
  logic [63:0] pair_a;
  logic [63:0] pair_b;
  logic        pair_swap;
  logic [63:0] out_stage;

  // Saturate to 32 bits, or to 16 bits sign-extended in ping mode
  function automatic logic signed [31:0] saturate(input logic signed [35:0] value, input logic wide);
    logic signed [35:0] limit;
    limit = wide ? 36'sh07FFFFFFF : 36'sh000007FFF;
    if (value > limit) begin
      return limit[31:0];
    end else if (value < -limit - 36'sd1) begin
      return ~limit[31:0];
    end else begin
      return value[31:0];
    end
  endfunction

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_point <= '0;
      in_point_swap <= 1'b0;
      in_point_twiddle <= '0;
      marker <= '0;
    end else begin
      in_point <= in_data;
      in_point_swap <= in_swap;
      in_point_twiddle <= in_twiddle;
      marker <= {marker[6:1], in_valid && in_first};
    end
  end

  // First point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_point <= '0;
      first_swap <= 1'b0;
      first_twiddle <= '0;
    end else if (marker[1]) begin
      first_point <= in_point;
      first_swap <= in_point_swap;
      first_twiddle <= in_point_twiddle;
    end
  end

  // Sum and difference. A swapped butterfly delivered b first.
  assign a_re = first_swap ? in_point[31:0] : first_point[31:0];
  assign a_im = first_swap ? in_point[63:32] : first_point[63:32];
  assign b_re = first_swap ? first_point[31:0] : in_point[31:0];
  assign b_im = first_swap ? first_point[63:32] : in_point[63:32];
  assign sum_re = a_re + b_re;
  assign sum_im = a_im + b_im;

  twiddle_table u_twiddle_table (
    .index     (first_twiddle),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_re <= '0;
      half_im <= '0;
      diff_re <= '0;
      diff_im <= '0;
      w_re <= '0;
      w_im <= '0;
      add_swap <= 1'b0;
    end else if (marker[2]) begin
      half_re <= sum_re[32:1];
      half_im <= sum_im[32:1];
      diff_re <= a_re - b_re;
      diff_im <= a_im - b_im;
      w_re <= table_cos;
      w_im <= grid_mode ? table_sin : -table_sin;
      add_swap <= first_swap;
    end
  end

  // Partial products, split at bit 17 of the difference: the real part's
  // terms (d_re w_re, d_im w_im) in the first cycle, the imaginary part's
  // (d_re w_im, d_im w_re) in the second.
  assign w_first = marker[3] ? w_re : w_im;
  assign w_second = marker[3] ? w_im : w_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re_low <= '0;
      product_re_high <= '0;
      product_im_low <= '0;
      product_im_high <= '0;
    end else begin
      product_re_low <= $signed({1'b0, diff_re[16:0]}) * w_first;
      product_re_high <= $signed(diff_re[32:17]) * w_first;
      product_im_low <= $signed({1'b0, diff_im[16:0]}) * w_second;
      product_im_high <= $signed(diff_im[32:17]) * w_second;
    end
  end

  // Pair the terms. Only bits 34:15 of the low sum are kept, because the high
  // sum joins it 17 bits up and the result is shifted down by 15 and floored.
  assign total_low = marker[4] ? product_re_low - product_im_low : product_re_low + product_im_low;
  assign total_high = marker[4] ? product_re_high - product_im_high : product_re_high + product_im_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low <= '0;
      sum_high <= '0;
    end else begin
      sum_low <= total_low[34:15];
      sum_high <= total_high;
    end
  end

  // Join, scale and saturate
  assign scaled = (36'(sum_high) <<< 2) + 36'(sum_low);
  assign saturated = saturate(scaled, grid_mode);

  // Results, held until both leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_hold <= '0;
      hold_swap <= 1'b0;
      result_re <= '0;
      pair_a <= '0;
      pair_b <= '0;
      pair_swap <= 1'b0;
    end else begin
      if (marker[4]) begin
        a_hold <= {half_im, half_re};
        hold_swap <= add_swap;
      end

      if (marker[5]) begin
        result_re <= saturated;
      end

      if (marker[6]) begin
        pair_a <= a_hold;
        pair_b <= {saturated, result_re};
        pair_swap <= hold_swap;
      end
    end
  end

  // Output in read order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_stage <= '0;
      out_data <= '0;
    end else begin
      if (marker[7] != pair_swap) begin
        out_stage <= pair_a;
      end else begin
        out_stage <= pair_b;
      end
      out_data <= out_stage;
    end
  end

endmodule
