// Unit bench of the grid update path: gridder, bank_xbar and eight grid banks on the kit SRAM models
`timescale 1ns/1ps

module gridder_tb #(
  parameter int LANES = 4,
  parameter int RANDOM_BINS = 3000
);

  localparam logic [1:0] OWNER_GRIDDER = 2'd0;
  localparam logic [1:0] OWNER_ENGINE = 2'd1;
  localparam logic [1:0] OWNER_FRAME = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  // Gridder
  logic         bin_valid = 1'b0;
  logic         bin_ready;
  logic [15:0]  bin_i = '0;
  logic [15:0]  bin_q = '0;
  logic [16:0]  bin_fx = '0;
  logic [16:0]  bin_fy = '0;
  logic [4:0]   bin_px = '0;
  logic [4:0]   bin_py = '0;
  logic [7:0]   req_valid;
  logic [71:0]  req_addr;
  logic [255:0] sum_data;
  logic [511:0] bank_rdata;
  logic         fwd_clear = 1'b0;
  logic         idle;

  gridder #(
    .LANES (LANES)
  ) u_gridder (
    .clk        (clk),
    .rst_n      (rst_n),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready),
    .bin_i      (bin_i),
    .bin_q      (bin_q),
    .bin_fx     (bin_fx),
    .bin_fy     (bin_fy),
    .bin_px     (bin_px),
    .bin_py     (bin_py),
    .req_valid  (req_valid),
    .req_addr   (req_addr),
    .sum_data   (sum_data),
    .bank_rdata (bank_rdata),
    .fwd_clear  (fwd_clear),
    .idle       (idle)
  );

  // Bank buses
  logic [1:0]   owner = OWNER_FRAME;
  logic         rd_valid = 1'b0;
  logic [2:0]   rd_bank = '0;
  logic [8:0]   rd_addr = '0;
  logic         wr_valid = 1'b0;
  logic [2:0]   wr_bank = '0;
  logic [8:0]   wr_addr = '0;
  logic [63:0]  wr_data = '0;
  logic         fc_rd_valid = 1'b0;
  logic [2:0]   fc_rd_bank = '0;
  logic [8:0]   fc_rd_addr = '0;
  logic         fc_clear_valid = 1'b0;
  logic [8:0]   fc_clear_addr = '0;
  logic [7:0]   bank_cmd_valid;
  logic [7:0]   bank_cmd_write;
  logic [7:0]   bank_cmd_rmw;
  logic [71:0]  bank_cmd_addr;
  logic [255:0] bank_wdata;
  logic [511:0] bank_rd_data;

  bank_xbar u_bank_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .owner          (owner),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .sum_data       (sum_data),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .fc_rd_valid    (fc_rd_valid),
    .fc_rd_bank     (fc_rd_bank),
    .fc_rd_addr     (fc_rd_addr),
    .fc_clear_valid (fc_clear_valid),
    .fc_clear_addr  (fc_clear_addr),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_rmw   (bank_cmd_rmw),
    .bank_cmd_addr  (bank_cmd_addr),
    .bank_wdata     (bank_wdata),
    .bank_rd_data   (bank_rd_data),
    .bank_rdata     (bank_rdata)
  );

  // Grid banks
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    grid_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (1'b0),
      .cmd_valid   (bank_cmd_valid[b]),
      .cmd_write   (bank_cmd_write[b]),
      .cmd_rmw     (bank_cmd_rmw[b]),
      .cmd_addr    (bank_cmd_addr[9*b +: 9]),
      .wdata       (bank_wdata[64*(b % 4) +: 64]),
      .rd_data     (bank_rd_data[64*b +: 64]),
      .bist_en     (1'b0),
      .bist_enable (1'b0),
      .bist_write  (1'b0),
      .bist_read   (1'b0),
      .bist_addr   (9'd0),
      .bist_wdata  (64'd0)
    );
  end

  int errors = 0;

  // Kaiser-Bessel table
  logic [4:0]  table_phase = '0;
  logic [59:0] table_weights;
  int          weight [32][4];

  kb_table u_reference_table (
    .phase   (table_phase),
    .weights (table_weights)
  );

  // Golden scatter-add
  typedef struct {
    int signed_i;
    int signed_q;
    int fx;
    int fy;
    int px;
    int py;
    int delay;
  } bin_entry;

  bin_entry bin_list [$];
  int       golden_i [64][64];
  int       golden_q [64][64];

  function automatic void golden_scatter(bin_entry entry);
    for (int u = 0; u < 4; u++) begin
      for (int t = 0; t < 4; t++) begin
        int kx;
        int ky;
        int w;
        kx = entry.fx + t;
        ky = entry.fy + u;
        if (kx >= 0 && kx < 64 && ky >= 0 && ky < 64) begin
          w = (weight[entry.px][t] * weight[entry.py][u]) >> 15;
          golden_i[ky][kx] += (entry.signed_i * w) >>> 8;
          golden_q[ky][kx] += (entry.signed_q * w) >>> 8;
        end
      end
    end
  endfunction

  function automatic int bank_of(int kx, int ky);
    return (kx % 4) + 4 * (ky % 2);
  endfunction

  function automatic int word_of(int kx, int ky);
    return 16 * (ky / 2) + kx / 4;
  endfunction

  // Bin stimulus
  function automatic bin_entry make_bin(int fx, int fy, int delay);
    bin_entry entry;
    entry.signed_i = $signed(16'($urandom));
    entry.signed_q = $signed(16'($urandom));
    if ($urandom_range(15) == 0) begin
      entry.signed_i = ($urandom_range(1) != 0) ? 32767 : -32768;
      entry.signed_q = ($urandom_range(1) != 0) ? 32767 : -32768;
    end
    entry.fx = fx;
    entry.fy = fy;
    entry.px = int'($urandom_range(31));
    entry.py = int'($urandom_range(31));
    entry.delay = delay;
    return entry;
  endfunction

  function automatic void add_directed_bins();
    int x;
    int y;
    int steps_y [8] = '{2, 3, -2, -1, 0, 2, -3, 1};
    int steps_x [6] = '{1, 3, 5, -3, -1, 0};
    int edges [8] = '{-3, -2, -1, 0, 60, 61, 62, 63};

    // Overlapping neighbours, row steps that meet in-flight writes
    x = 20;
    y = 10;
    for (int n = 0; n < 200; n++) begin
      bin_list.push_back(make_bin(x, y, 0));
      y += steps_y[n % 8];
      x += (n % 5 == 4) ? 1 : 0;
    end

    // Same footprint again and again
    for (int n = 0; n < 40; n++) begin
      bin_list.push_back(make_bin(33, 41, 0));
    end

    // Odd column steps
    x = 2;
    y = 30;
    for (int n = 0; n < 200; n++) begin
      bin_list.push_back(make_bin(x, y, 0));
      x += steps_x[n % 6];
      y += steps_y[(n + 3) % 8];
      if (x > 60) begin
        x = 0;
      end
    end

    // Footprints partly off the grid
    for (int a = 0; a < 8; a++) begin
      for (int c = 0; c < 8; c++) begin
        bin_list.push_back(make_bin(edges[a], edges[c], 0));
        bin_list.push_back(make_bin(edges[a], 30, 0));
        bin_list.push_back(make_bin(30, edges[c], 0));
      end
    end

    // Footprints wholly off the grid
    bin_list.push_back(make_bin(-4, 20, 0));
    bin_list.push_back(make_bin(64, 20, 0));
    bin_list.push_back(make_bin(20, -4, 0));
    bin_list.push_back(make_bin(20, 64, 0));
    bin_list.push_back(make_bin(-65536, 10, 0));
    bin_list.push_back(make_bin(10, 65535, 0));
    bin_list.push_back(make_bin(65535, -65536, 0));
    bin_list.push_back(make_bin(-32769, 32766, 0));
    bin_list.push_back(make_bin(1000, 1000, 0));

    // Missing bins between overlapping neighbours
    for (int n = 0; n < 60; n++) begin
      bin_list.push_back(make_bin(40 + (n % 3), 20 + 2 * (n % 4), n % 3));
    end
  endfunction

  function automatic void add_random_bins(int count);
    int x;
    int y;
    x = int'($urandom_range(63));
    y = int'($urandom_range(63));
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(49) == 0) begin
        x = int'($urandom_range(72)) - 6;
        y = int'($urandom_range(72)) - 6;
      end else begin
        x += int'($urandom_range(8)) - 4;
        y += int'($urandom_range(8)) - 4;
      end
      if (x < -8 || x > 68) begin
        x = 30;
      end
      if (y < -8 || y > 68) begin
        y = 30;
      end
      bin_list.push_back(make_bin(x, y, ($urandom_range(9) == 0) ? int'($urandom_range(12)) : 0));
    end
  endfunction

  // Bin feeder, one bin at a time with its delay errors_before it
  int   feed_first = 0;
  int   feed_end = 0;
  logic feed_go = 1'b0;
  int   feed_index = 0;
  int   feed_wait = 0;

  always @(posedge clk) begin
    int index;
    int wait_left;
    index = feed_index;
    wait_left = feed_wait;
    if (feed_go) begin
      index = feed_first;
      wait_left = bin_list[feed_first].delay;
    end else if (bin_valid && bin_ready) begin
      index++;
      wait_left = (index < feed_end) ? bin_list[index].delay : 0;
    end

    if (bin_valid && !bin_ready) begin
      bin_valid <= 1'b1;
    end else if (index < feed_end && wait_left == 0) begin
      bin_valid <= 1'b1;
      bin_i <= 16'(bin_list[index].signed_i);
      bin_q <= 16'(bin_list[index].signed_q);
      bin_fx <= 17'(bin_list[index].fx);
      bin_fy <= 17'(bin_list[index].fy);
      bin_px <= 5'(bin_list[index].px);
      bin_py <= 5'(bin_list[index].py);
    end else begin
      bin_valid <= 1'b0;
      if (wait_left > 0) begin
        wait_left--;
      end
    end
    feed_index <= index;
    feed_wait <= wait_left;
  end

  // Memory shadow, updated by every write the macros see. A read-modify-write must add
  // to the newest value of its word, whether it came from the macro or was forwarded.
  int rmw_writes = 0;
  int forwarded = 0;

  for (genvar b = 0; b < 8; b++) begin : gen_shadow
    logic [63:0] shadow [512];

    always @(posedge clk) begin
      logic [8:0]  address;
      logic [63:0] data;
      logic [63:0] operand;
      if (rst_n && gen_bank[b].u_bank.macro_enable && gen_bank[b].u_bank.macro_write) begin
        address = gen_bank[b].u_bank.macro_addr;
        data = bank_wdata[64*(b % 4) +: 64];
        if (gen_bank[b].u_bank.write_slot) begin
          operand = u_gridder.operand[(b % 4) % LANES];
          rmw_writes++;
          if (operand !== shadow[address]) begin
            $error("bank %0d word %0d: update added to %h, newest value %h", b, address, operand, shadow[address]);
            errors++;
          end
        end
        shadow[address] = data;
      end
    end
  end

  if (LANES == 4) begin : gen_forward_count
    always @(posedge clk) begin
      int hits;
      hits = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (u_gridder.source_select[lane][3:2] != 2'b00) begin
          hits++;
        end
      end
      forwarded += hits;
    end
  end

  // Idle only once every write slot has passed
  for (genvar b = 0; b < 8; b++) begin : gen_idle_check
    always @(posedge clk) begin
      if (rst_n && idle && gen_bank[b].u_bank.rmw_pending != '0) begin
        $error("gridder idle while bank %0d has a write pending", b);
        errors++;
      end
    end
  end

  // Read checks, five cycles after the request
  logic [3:0] read_pipe_valid = '0;
  logic [2:0] read_pipe_bank [5];
  logic [8:0] read_pipe_word [5];
  logic       read_pipe_last = 1'b0;
  logic [63:0] expected_word [8][512];
  logic [63:0] observed_word [8][512];
  int         reads_checked = 0;

  always @(posedge clk) begin
    logic       request;
    logic [2:0] bank;
    logic [8:0] word;
    request = (owner == OWNER_ENGINE && rd_valid) || (owner == OWNER_FRAME && fc_rd_valid);
    bank = (owner == OWNER_ENGINE) ? rd_bank : fc_rd_bank;
    word = (owner == OWNER_ENGINE) ? rd_addr : fc_rd_addr;
    read_pipe_valid <= {read_pipe_valid[2:0], request};
    read_pipe_last <= read_pipe_valid[3];
    read_pipe_bank[0] <= bank;
    read_pipe_word[0] <= word;
    for (int n = 1; n < 5; n++) begin
      read_pipe_bank[n] <= read_pipe_bank[n-1];
      read_pipe_word[n] <= read_pipe_word[n-1];
    end
    if (read_pipe_last) begin
      reads_checked++;
      observed_word[read_pipe_bank[4]][read_pipe_word[4]] = bank_rdata[64*read_pipe_bank[4] +: 64];
      if (bank_rdata[64*read_pipe_bank[4] +: 64] !== expected_word[read_pipe_bank[4]][read_pipe_word[4]]) begin
        $error("read bank %0d word %0d: %h, expected %h", read_pipe_bank[4], read_pipe_word[4],
               bank_rdata[64*read_pipe_bank[4] +: 64], expected_word[read_pipe_bank[4]][read_pipe_word[4]]);
        errors++;
      end
    end
  end

  // Steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_golden();
    for (int ky = 0; ky < 64; ky++) begin
      for (int kx = 0; kx < 64; kx++) begin
        expected_word[bank_of(kx, ky)][word_of(kx, ky)] = {golden_q[ky][kx], golden_i[ky][kx]};
      end
    end
  endtask

  task automatic clear_grid();
    owner <= OWNER_FRAME;
    for (int n = 0; n < 512; n++) begin
      @(posedge clk);
      fc_clear_valid <= 1'b1;
      fc_clear_addr <= 9'(n);
    end
    @(posedge clk);
    fc_clear_valid <= 1'b0;
    fwd_clear <= 1'b1;
    @(posedge clk);
    fwd_clear <= 1'b0;
    for (int ky = 0; ky < 64; ky++) begin
      for (int kx = 0; kx < 64; kx++) begin
        golden_i[ky][kx] = 0;
        golden_q[ky][kx] = 0;
      end
    end
    expect_golden();

    // Spot reads by frame_ctrl
    for (int n = 0; n < 64; n++) begin
      @(posedge clk);
      fc_rd_valid <= 1'b1;
      fc_rd_bank <= 3'(n);
      fc_rd_addr <= 9'(n * 37);
    end
    @(posedge clk);
    fc_rd_valid <= 1'b0;
    wait_cycles(8);
  endtask

  // The engine writes every word with a random value and reads words back as it goes,
  // never reading the bank it writes in the same cycle.
  task automatic engine_fill();
    int order [4096];
    int count;
    owner <= OWNER_ENGINE;
    for (int n = 0; n < 4096; n++) begin
      order[n] = n;
    end
    order.shuffle();
    count = 0;
    foreach (order[n]) begin
      int kx;
      int ky;
      int read_kx;
      int read_ky;
      kx = order[n] % 64;
      ky = order[n] / 64;
      case ($urandom_range(3))
        0: golden_i[ky][kx] = 32'h7fff_f000 + int'($urandom_range(8191));
        1: golden_i[ky][kx] = 32'h8000_0fff - int'($urandom_range(8191));
        default: golden_i[ky][kx] = int'($urandom);
      endcase
      golden_q[ky][kx] = ($urandom_range(1) != 0) ? 32'h7fff_ff00 : int'($urandom);
      @(posedge clk);
      wr_valid <= 1'b1;
      wr_bank <= 3'(bank_of(kx, ky));
      wr_addr <= 9'(word_of(kx, ky));
      wr_data <= {golden_q[ky][kx], golden_i[ky][kx]};
      rd_valid <= 1'b0;
      if (n >= 8) begin
        read_kx = order[n - 8] % 64;
        read_ky = order[n - 8] / 64;
        if (bank_of(read_kx, read_ky) != bank_of(kx, ky)) begin
          rd_valid <= 1'b1;
          rd_bank <= 3'(bank_of(read_kx, read_ky));
          rd_addr <= 9'(word_of(read_kx, read_ky));
          count++;
        end
      end
      expected_word[bank_of(kx, ky)][word_of(kx, ky)] = {golden_q[ky][kx], golden_i[ky][kx]};
    end
    @(posedge clk);
    wr_valid <= 1'b0;
    rd_valid <= 1'b0;
    wait_cycles(8);
    $display("engine fill: 4096 writes, %0d reads beside them", count);

    owner <= OWNER_FRAME;
    @(posedge clk);
    fwd_clear <= 1'b1;
    @(posedge clk);
    fwd_clear <= 1'b0;
  endtask

  task automatic scatter(int first, int last);
    owner <= OWNER_GRIDDER;
    @(posedge clk);
    for (int n = first; n < last; n++) begin
      golden_scatter(bin_list[n]);
    end
    feed_first <= first;
    feed_end <= last;
    feed_go <= 1'b1;
    @(posedge clk);
    feed_go <= 1'b0;
    wait_cycles(2);
    while (feed_index < last) begin
      @(posedge clk);
    end
    while (!idle) begin
      @(posedge clk);
    end
    owner <= OWNER_ENGINE;
  endtask

  task automatic read_grid(string label);
    int errors_before;
    errors_before = errors;
    expect_golden();
    owner <= OWNER_ENGINE;
    for (int n = 0; n < 4096; n++) begin
      @(posedge clk);
      rd_valid <= 1'b1;
      rd_bank <= 3'(bank_of(n % 64, n / 64));
      rd_addr <= 9'(word_of(n % 64, n / 64));
    end
    @(posedge clk);
    rd_valid <= 1'b0;
    wait_cycles(8);
    $display("%s: grid read back, %0d mismatches", label, errors - errors_before);
  endtask

  initial begin
    int seed;
    int first_end;
    int second_begin;
    int dump;
    string dump_path;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int p = 0; p < 32; p++) begin
      table_phase = 5'(p);
      #1;
      for (int t = 0; t < 4; t++) begin
        weight[p][t] = int'(table_weights[15*t +: 15]);
      end
    end

    add_directed_bins();
    first_end = bin_list.size();
    add_random_bins(RANDOM_BINS);
    bin_list.push_back(make_bin(30, 30, 0));

    // The second round opens two rows on from the last bin of the first, so that its first
    // updates meet the words of the last forwarding entries.
    second_begin = bin_list.size();
    bin_list.push_back(make_bin(30, 32, 0));
    add_random_bins(500);

    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);

    // Round one: random grid, then directed and random bins
    clear_grid();
    engine_fill();
    dump = $value$plusargs("dump=%s", dump_path);
    if (dump != 0) begin
      write_grid({dump_path, "/initial.txt"}, 1'b0);
    end
    scatter(0, second_begin);
    read_grid($sformatf("LANES=%0d round one (%0d bins, %0d directed)", LANES, second_begin, first_end));
    if (dump != 0) begin
      write_grid({dump_path, "/final.txt"}, 1'b1);
      write_bins({dump_path, "/bins.txt"}, 0, second_begin);
    end

    // Round two: cleared grid
    if ($test$plusargs("skip_clear")) begin
      owner <= OWNER_FRAME;
      @(posedge clk);
      for (int ky = 0; ky < 64; ky++) begin
        for (int kx = 0; kx < 64; kx++) begin
          golden_i[ky][kx] = 0;
          golden_q[ky][kx] = 0;
        end
      end
      for (int n = 0; n < 512; n++) begin
        @(posedge clk);
        fc_clear_valid <= 1'b1;
        fc_clear_addr <= 9'(n);
      end
      @(posedge clk);
      fc_clear_valid <= 1'b0;
      wait_cycles(4);
    end else begin
      clear_grid();
    end
    scatter(second_begin, bin_list.size());
    read_grid($sformatf("LANES=%0d round two (%0d bins)", LANES, bin_list.size() - second_begin));

    if ($test$plusargs("collide")) begin
      collide();
    end

    $display("LANES=%0d: %0d read-modify-writes, %0d forwarded, %0d reads checked", LANES, rmw_writes, forwarded,
             reads_checked);
    if (errors == 0) begin
      $display("PASS gridder_tb LANES=%0d", LANES);
    end else begin
      $error("FAIL gridder_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

  // Engine reads of a bank just after its last scatter request meet that update's write
  // slot, which the bank must report.
  logic [7:0] last_requests;

  always @(posedge clk) begin
    if (req_valid != '0) begin
      last_requests <= req_valid;
    end
  end

  task automatic collide();
    owner <= OWNER_GRIDDER;
    feed_first <= 0;
    feed_end <= 1;
    feed_go <= 1'b1;
    @(posedge clk);
    feed_go <= 1'b0;
    while (req_valid == '0) begin
      @(posedge clk);
    end
    while (req_valid != '0) begin
      @(posedge clk);
    end
    owner <= OWNER_ENGINE;
    for (int b = 7; b >= 0; b--) begin
      if (last_requests[b]) begin
        rd_bank <= 3'(b);
      end
    end
    rd_addr <= 9'd0;
    rd_valid <= 1'b1;
    wait_cycles(3);
    rd_valid <= 1'b0;
    wait_cycles(10);
  endtask

  // Grid as written or as read back, one point a line in row-major order
  task automatic write_grid(string path, bit observed);
    int file;
    logic [63:0] word;
    file = $fopen(path, "w");
    for (int ky = 0; ky < 64; ky++) begin
      for (int kx = 0; kx < 64; kx++) begin
        word = observed ? observed_word[bank_of(kx, ky)][word_of(kx, ky)] : expected_word[bank_of(kx, ky)][word_of(kx, ky)];
        $fwrite(file, "%0d %0d\n", $signed(word[31:0]), $signed(word[63:32]));
      end
    end
    $fclose(file);
  endtask

  task automatic write_bins(string path, int first, int last);
    int file;
    file = $fopen(path, "w");
    for (int n = first; n < last; n++) begin
      $fwrite(file, "%0d %0d %0d %0d %0d %0d\n", bin_list[n].signed_i, bin_list[n].signed_q, bin_list[n].fx, bin_list[n].fy,
              bin_list[n].px, bin_list[n].py);
    end
    $fclose(file);
  endtask

endmodule
