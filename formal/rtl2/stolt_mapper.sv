// Stolt mapper: places the bins of one ping on the wavenumber grid. At start
// it latches the header and the frame configuration and forms the per-bin steps
// 2 cos and 2 sin times the grid scale by shift and add, one bit of the scale a
// cycle, while the first bins are already being read. The coordinates then
// step once per bin from bin 0, and every bin from BIN_FIRST to BIN_LAST is read
// from the ping buffer and handed to the gridder with its footprint origin and
// phases. Reads run ahead into a two-entry queue, so a bin is ready at least
// every four cycles while the gridder takes them.

module stolt_mapper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        done,
  input  logic [15:0] scat_cos,
  input  logic [15:0] scat_sin,
  input  logic [15:0] grid_scale,
  input  logic [31:0] origin_x,
  input  logic [31:0] origin_y,
  input  logic [7:0]  bin_first,
  input  logic [7:0]  bin_last,

  output logic        map_rd_en,
  output logic [7:0]  map_rd_addr,
  input  logic [31:0] map_rd_data,

  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q,
  output logic [16:0] bin_fx,
  output logic [16:0] bin_fy,
  output logic [4:0]  bin_px,
  output logic [4:0]  bin_py
);

  localparam int QUEUE_DEPTH = 2;
  localparam int READ_LATENCY = 3;

  logic        running;
  logic [4:0]  setup;
  logic        steps_ready;
  logic [15:0] cos_value;
  logic [15:0] sin_value;
  logic [15:0] scale;
  logic [7:0]  first_bin;
  logic [7:0]  last_bin;

  logic [31:0] product_x;
  logic [31:0] product_y;
  logic [31:0] step_x;
  logic [31:0] step_y;
  logic [31:0] x;
  logic [31:0] y;
  logic [7:0]  coord_bin;
  logic        skipping;

  logic        reading;
  logic [7:0]  read_bin;
  logic [1:0]  credits;
  logic        issue;
  logic [READ_LATENCY:1] in_flight;

  logic [31:0] queue [QUEUE_DEPTH];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;
  logic        taken;
  logic        last_out;
  logic        empty_range;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int j = 0; j < 8; j++) begin
      bitrev8[j] = value[7 - j];
    end
  endfunction

  assign empty_range = bin_first > bin_last;
  assign taken = bin_valid && bin_ready;
  assign skipping = steps_ready && coord_bin < first_bin;
  assign push = in_flight[READ_LATENCY];
  assign pop = queue_count != 2'd0 && steps_ready && !skipping && (!bin_valid || taken);
  assign issue = reading && (credits != 2'd0 || pop);

  // Start, setup and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      setup <= '0;
      steps_ready <= 1'b0;
      done <= 1'b0;
      cos_value <= '0;
      sin_value <= '0;
      first_bin <= '0;
      last_bin <= '0;
    end else begin
      done <= 1'b0;

      if (start && !running) begin
        cos_value <= scat_cos;
        sin_value <= scat_sin;
        first_bin <= bin_first;
        last_bin <= bin_last;
        steps_ready <= 1'b0;
        if (empty_range) begin
          done <= 1'b1;
        end else begin
          running <= 1'b1;
          setup <= 5'd16;
        end
      end else if (running) begin
        if (setup != 5'd0) begin
          setup <= setup - 5'd1;
          steps_ready <= setup == 5'd1;
        end
        if (taken && last_out) begin
          running <= 1'b0;
          steps_ready <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Products cos * GRID_SCALE and sin * GRID_SCALE, most significant scale bit
  // first. Both fit 32 bits, and the steps are the products shifted down by 10.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
      product_x <= '0;
      product_y <= '0;
    end else if (start && !running) begin
      scale <= grid_scale;
      product_x <= '0;
      product_y <= '0;
    end else if (setup != 5'd0) begin
      scale <= scale << 1;
      product_x <= (product_x << 1) + (scale[15] ? {{16{cos_value[15]}}, cos_value} : 32'd0);
      product_y <= (product_y << 1) + (scale[15] ? {{16{sin_value[15]}}, sin_value} : 32'd0);
    end
  end

  assign step_x = {{10{product_x[31]}}, product_x[31:10]};
  assign step_y = {{10{product_y[31]}}, product_y[31:10]};

  // Coordinates of bin coord_bin, stepped past the bins below BIN_FIRST and
  // then once per bin handed on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      coord_bin <= '0;
    end else if (start && !running) begin
      x <= origin_x;
      y <= origin_y;
      coord_bin <= '0;
    end else if (skipping || pop) begin
      x <= x + step_x;
      y <= y + step_y;
      coord_bin <= coord_bin + 8'd1;
    end
  end

  // Bin reads. A credit is a free queue entry, so the queue never overflows.
  // The entry that pops this cycle is lent at once to keep four cycles a bin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_bin <= '0;
      credits <= '0;
      map_rd_en <= 1'b0;
      map_rd_addr <= '0;
      in_flight <= '0;
    end else begin
      if (start && !running) begin
        reading <= !empty_range;
        read_bin <= bin_first;
        credits <= 2'(QUEUE_DEPTH);
      end else begin
        if (issue) begin
          read_bin <= read_bin + 8'd1;
          if (read_bin == last_bin) begin
            reading <= 1'b0;
          end
        end
        credits <= credits - 2'(issue) + 2'(pop);
      end

      map_rd_en <= issue;
      map_rd_addr <= bitrev8(read_bin);
      in_flight <= {in_flight[READ_LATENCY - 1:1], map_rd_en};
    end
  end

  // Bin queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue[queue_tail] <= map_rd_data;
        queue_tail <= !queue_tail;
      end
      if (pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // Bin to the gridder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_i <= '0;
      bin_q <= '0;
      bin_fx <= '0;
      bin_fy <= '0;
      bin_px <= '0;
      bin_py <= '0;
      last_out <= 1'b0;
    end else if (pop) begin
      bin_valid <= 1'b1;
      bin_i <= queue[queue_head][15:0];
      bin_q <= queue[queue_head][31:16];
      bin_fx <= {x[31], x[31:16]} - 17'd1;
      bin_fy <= {y[31], y[31:16]} - 17'd1;
      bin_px <= x[15:11];
      bin_py <= y[15:11];
      last_out <= coord_bin == last_bin;
    end else if (taken) begin
      bin_valid <= 1'b0;
    end
  end

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !(start && running))
    else $error("mapper started while busy");
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 2'(QUEUE_DEPTH)))
    else $error("bin queue overflow");

endmodule
