// Unit bench of stolt_mapper against the mapping formulas
`timescale 1ns/1ps

module stolt_mapper_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        start = 1'b0;
  logic        done;
  logic [15:0] scat_cos = '0;
  logic [15:0] scat_sin = '0;
  logic [15:0] grid_scale = '0;
  logic [31:0] origin_x = '0;
  logic [31:0] origin_y = '0;
  logic [7:0]  bin_first = '0;
  logic [7:0]  bin_last = '0;
  logic        map_rd_en;
  logic [7:0]  map_rd_addr;
  logic [31:0] map_rd_data;
  logic        bin_valid;
  logic        bin_ready = 1'b0;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic [16:0] bin_fx;
  logic [16:0] bin_fy;
  logic [4:0]  bin_px;
  logic [4:0]  bin_py;

  // Ready patterns of the gridder
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOTS = 2;

  int          ready_mode = READY_ALWAYS;
  int          errors = 0;
  int          cycle = 0;

  always #4.3475 clk = !clk;

  stolt_mapper dut (.*);

  // Ping buffer read port, three cycles from request to data
  logic [31:0] memory [256];
  logic        request_valid = 1'b0;
  logic [7:0]  request_addr = '0;
  logic [31:0] macro_data = '0;

  always @(posedge clk) begin
    request_valid <= map_rd_en;
    request_addr <= map_rd_addr;
    if (request_valid) begin
      macro_data <= memory[request_addr];
    end
    map_rd_data <= macro_data;
    cycle <= cycle + 1;
  end

  // Gridder
  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: bin_ready = 1'b1;
      READY_RANDOM: bin_ready = 1'($urandom_range(0, 2) == 0);
      default: bin_ready = cycle % 4 == 0;
    endcase
  end

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int j = 0; j < 8; j++) begin
      bitrev8[j] = value[7 - j];
    end
  endfunction

  // Runs one ping and checks every read, bin and the done pulse
  task automatic run_ping(input logic signed [15:0] cos_value, input logic signed [15:0] sin_value,
                          input logic [15:0] scale, input logic [31:0] x0, input logic [31:0] y0,
                          input int first, input int last, input int mode);
    int cycles;

    ready_mode = mode;
    for (int n = 0; n < 256; n++) begin
      memory[n] = $urandom;
    end

    @(negedge clk);
    scat_cos = cos_value;
    scat_sin = sin_value;
    grid_scale = scale;
    origin_x = x0;
    origin_y = y0;
    bin_first = 8'(first);
    bin_last = 8'(last);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // The inputs need not hold after start
    scat_cos = '1;
    scat_sin = '1;
    grid_scale = '1;
    origin_x = '1;
    origin_y = '1;
    bin_first = 8'(last);
    bin_last = 8'(first);

    cycles = 0;
    while (done_count == 0 && cycles < 3000) begin
      @(negedge clk);
      cycles++;
    end

    // A second done pulse or a late bin would show here
    repeat (8) @(negedge clk);
  endtask

  // Expected bin m
  logic signed [15:0] expect_cos;
  logic signed [15:0] expect_sin;
  logic [15:0]        expect_scale;
  logic [31:0]        expect_x0;
  logic [31:0]        expect_y0;
  int                 expect_first;
  int                 expect_last;
  int                 read_index;
  int                 bin_index;
  int                 done_count;
  int                 last_take_cycle;
  int                 longest_gap;
  int                 missed_slots;
  int                 start_cycle;
  int                 done_cycle;
  logic               waiting;
  logic [75:0]        waiting_bin;

  task automatic expect_bin(input int m, output logic [15:0] i, output logic [15:0] q,
                            output logic [16:0] fx, output logic [16:0] fy,
                            output logic [4:0] px, output logic [4:0] py);
    longint step_x;
    longint step_y;
    logic [31:0] x;
    logic [31:0] y;
    step_x = (longint'(expect_cos) * longint'(expect_scale)) >>> 10;
    step_y = (longint'(expect_sin) * longint'(expect_scale)) >>> 10;
    x = 32'(longint'(expect_x0) + longint'(m) * step_x);
    y = 32'(longint'(expect_y0) + longint'(m) * step_y);
    i = memory[bitrev8(8'(m))][15:0];
    q = memory[bitrev8(8'(m))][31:16];
    fx = 17'(($signed(x) >>> 16) - 1);
    fy = 17'(($signed(y) >>> 16) - 1);
    px = x[15:11];
    py = y[15:11];
  endtask

  always @(posedge clk) begin
    logic [15:0] i;
    logic [15:0] q;
    logic [16:0] fx;
    logic [16:0] fy;
    logic [4:0]  px;
    logic [4:0]  py;

    if (start) begin
      expect_cos = scat_cos;
      expect_sin = scat_sin;
      expect_scale = grid_scale;
      expect_x0 = origin_x;
      expect_y0 = origin_y;
      expect_first = bin_first;
      expect_last = bin_last;
      read_index = bin_first;
      bin_index = bin_first;
      done_count = 0;
      last_take_cycle = -1;
      longest_gap = 0;
      missed_slots = 0;
      start_cycle = cycle;
      waiting = 1'b0;
    end else if (rst_n) begin
      if (map_rd_en) begin
        if (read_index > expect_last || map_rd_addr != bitrev8(8'(read_index))) begin
          $error("read of address %0d, expected bin %0d", map_rd_addr, read_index);
          errors++;
        end
        read_index++;
      end

      // A bin held back must not change
      if (waiting && (!bin_valid || {bin_i, bin_q, bin_fx, bin_fy, bin_px, bin_py} != waiting_bin)) begin
        $error("bin %0d changed while waiting", bin_index);
        errors++;
      end
      waiting = bin_valid && !bin_ready;
      waiting_bin = {bin_i, bin_q, bin_fx, bin_fy, bin_px, bin_py};

      if (ready_mode == READY_SLOTS && bin_ready && !bin_valid
          && bin_index > expect_first && bin_index <= expect_last) begin
        missed_slots++;
      end

      if (bin_valid && bin_ready) begin
        expect_bin(bin_index, i, q, fx, fy, px, py);
        if (bin_index > expect_last || done_count != 0) begin
          $error("bin handed over after the last one");
          errors++;
        end else if ({bin_i, bin_q, bin_fx, bin_fy, bin_px, bin_py} != {i, q, fx, fy, px, py}) begin
          $error("bin %0d: i %h q %h fx %0d fy %0d px %0d py %0d, expected %h %h %0d %0d %0d %0d",
                 bin_index, bin_i, bin_q, $signed(bin_fx), $signed(bin_fy), bin_px, bin_py,
                 i, q, $signed(fx), $signed(fy), px, py);
          errors++;
        end
        if (last_take_cycle >= 0 && cycle - last_take_cycle > longest_gap) begin
          longest_gap = cycle - last_take_cycle;
        end
        last_take_cycle = cycle;
        bin_index++;
      end

      if (done) begin
        done_count++;
        done_cycle = cycle;
        if (bin_index <= expect_last) begin
          $error("done after %0d of %0d bins", bin_index - expect_first, expect_last - expect_first + 1);
          errors++;
        end
      end
    end
  end

  task automatic check_ping(input string name, input int max_gap);
    int expected_bins;
    expected_bins = expect_last >= expect_first ? expect_last - expect_first + 1 : 0;
    if (done_count != 1) begin
      $error("%s: %0d done pulses", name, done_count);
      errors++;
    end
    if (bin_index - expect_first != expected_bins) begin
      $error("%s: %0d bins, expected %0d", name, bin_index - expect_first, expected_bins);
      errors++;
    end
    if (expected_bins == 0 && done_cycle - start_cycle > 1) begin
      $error("%s: done %0d cycles after start", name, done_cycle - start_cycle);
      errors++;
    end
    if (max_gap > 0 && longest_gap > max_gap) begin
      $error("%s: %0d cycles between bins with the gridder ready", name, longest_gap);
      errors++;
    end
    if (missed_slots != 0) begin
      $error("%s: %0d gridder slots without a bin", name, missed_slots);
      errors++;
    end
    $display("%s: %0d bins, longest interval %0d", name, expected_bins, longest_gap);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_ping(16'sd31335, 16'sd9580, 16'h00F0, 32'h0020_0000, 32'h0020_0000, 0, 255, READY_ALWAYS);
    check_ping("full range, ready", 4);

    run_ping(16'sd31335, 16'sd9580, 16'h00F0, 32'h0020_0000, 32'h0020_0000, 0, 255, READY_SLOTS);
    check_ping("full range, one bin in four", 4);

    run_ping(-16'sd23170, -16'sd23170, 16'hFFFF, 32'hFFF9_C000, 32'h0046_8000, 20, 200, READY_RANDOM);
    check_ping("largest scale, random ready", 0);

    run_ping(-16'sd32768, 16'sd32767, 16'h8000, 32'h7FFF_0000, 32'h8000_1234, 0, 255, READY_ALWAYS);
    check_ping("wrapping coordinates", 4);

    run_ping(16'sd12345, -16'sd28001, 16'h0600, 32'h0000_0000, 32'h0000_0000, 77, 77, READY_RANDOM);
    check_ping("one bin", 0);

    run_ping(16'sd12345, -16'sd28001, 16'h0600, 32'h0000_0000, 32'h0000_0000, 255, 255, READY_SLOTS);
    check_ping("last bin only", 0);

    run_ping(16'sd1000, 16'sd1000, 16'h1000, 32'h0000_0000, 32'h0000_0000, 200, 100, READY_ALWAYS);
    check_ping("empty range", 0);

    for (int n = 0; n < 20; n++) begin
      int low;
      int high;
      low = $urandom_range(0, 255);
      high = $urandom_range(low, 255);
      run_ping(16'($urandom), 16'($urandom), 16'($urandom), $urandom, $urandom, low, high, n % 3);
      check_ping($sformatf("random %0d", n), n % 3 == READY_ALWAYS ? 4 : 0);
    end

    if (errors == 0) begin
      $display("PASS stolt_mapper_tb");
    end else begin
      $display("FAIL stolt_mapper_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
