// Unit bench of fft_engine with ping_store and a cycle model of the grid banks
`timescale 1ns/1ps

module fft_engine_tb;

  localparam int MAX_PINGS = 16;
  localparam int MAX_GRIDS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         start_ping = 1'b0;
  logic         start_grid = 1'b0;
  logic         done;
  logic         eng_rd_en;
  logic [7:0]   eng_rd_addr;
  logic [31:0]  eng_rd_data;
  logic         eng_wr_en;
  logic [7:0]   eng_wr_addr;
  logic [31:0]  eng_wr_data;
  logic         rd_valid;
  logic [2:0]   rd_bank;
  logic [8:0]   rd_addr;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [8:0]   wr_addr;
  logic [63:0]  wr_data;
  logic [511:0] bank_rdata;

  logic         fill_valid = 1'b0;
  logic         fill_header = 1'b0;
  logic [31:0]  fill_data = '0;
  logic         fill_commit = 1'b0;
  logic         fill_abort = 1'b0;
  logic [1:0]   free_count;
  logic [1:0]   claim_count;
  logic         xform_ready;
  logic         xform_start = 1'b0;
  logic         xform_done = 1'b0;
  logic         scat_ready;
  logic         scat_start = 1'b0;
  logic         scat_done = 1'b0;
  logic [15:0]  scat_cos;
  logic [15:0]  scat_sin;
  logic         map_rd_en = 1'b0;
  logic [7:0]   map_rd_addr = '0;
  logic [31:0]  map_rd_data;
  logic [63:0]  ping_a_rdata;
  logic [63:0]  ping_b_rdata;

  logic [31:0]  ping_in [MAX_PINGS * 257];
  logic [31:0]  ping_out [MAX_PINGS * 256];
  logic [63:0]  grid_in [MAX_GRIDS * 4096];
  logic [63:0]  grid_out [MAX_GRIDS * 4096];
  logic [31:0]  counts [2];
  string        vectors;

  int           errors = 0;
  int           ping_cycles = 0;
  int           grid_cycles = 0;

  always #4.3475 clk = !clk;

  fft_engine dut (.*);

  ping_store u_ping_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_header   (fill_header),
    .fill_data     (fill_data),
    .fill_commit   (fill_commit),
    .fill_abort    (fill_abort),
    .free_count    (free_count),
    .claim_count   (claim_count),
    .xform_ready   (xform_ready),
    .xform_start   (xform_start),
    .xform_done    (xform_done),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_data   (eng_rd_data),
    .eng_wr_en     (eng_wr_en),
    .eng_wr_addr   (eng_wr_addr),
    .eng_wr_data   (eng_wr_data),
    .scat_ready    (scat_ready),
    .scat_start    (scat_start),
    .scat_done     (scat_done),
    .scat_cos      (scat_cos),
    .scat_sin      (scat_sin),
    .map_rd_en     (map_rd_en),
    .map_rd_addr   (map_rd_addr),
    .map_rd_data   (map_rd_data),
    .bist_en       (1'b0),
    .bist_a_enable ('0),
    .bist_a_write  ('0),
    .bist_a_read   ('0),
    .bist_a_addr   ('0),
    .bist_a_wdata  ('0),
    .bist_b_enable ('0),
    .bist_b_write  ('0),
    .bist_b_read   ('0),
    .bist_b_addr   ('0),
    .bist_b_wdata  ('0),
    .ping_a_rdata  (ping_a_rdata),
    .ping_b_rdata  (ping_b_rdata)
  );

  // Grid banks as seen through the crossbar. A read request in cycle R is
  // registered at the hub and at the bank, read by the macro at the end of
  // R + 2, registered at the bank and at the hub, and shown in R + 5. A write
  // request in W is written by the macro at the end of W + 2.
  logic [63:0] bank_memory [8][512];
  logic        read_command_valid [1:2];
  logic [2:0]  read_command_bank [1:2];
  logic [8:0]  read_command_addr [1:2];
  logic        write_command_valid [1:2];
  logic [2:0]  write_command_bank [1:2];
  logic [8:0]  write_command_addr [1:2];
  logic [63:0] write_command_data [1:2];
  logic [63:0] macro_dout [8];
  logic [63:0] bank_register [8];
  logic        bank_read [8];
  logic        bank_read_register [8];
  int          bank_conflicts = 0;

  always @(posedge clk) begin
    read_command_valid[1] <= rd_valid;
    read_command_bank[1] <= rd_bank;
    read_command_addr[1] <= rd_addr;
    read_command_valid[2] <= read_command_valid[1];
    read_command_bank[2] <= read_command_bank[1];
    read_command_addr[2] <= read_command_addr[1];
    write_command_valid[1] <= wr_valid;
    write_command_bank[1] <= wr_bank;
    write_command_addr[1] <= wr_addr;
    write_command_data[1] <= wr_data;
    write_command_valid[2] <= write_command_valid[1];
    write_command_bank[2] <= write_command_bank[1];
    write_command_addr[2] <= write_command_addr[1];
    write_command_data[2] <= write_command_data[1];

    for (int b = 0; b < 8; b++) begin
      bank_read[b] <= read_command_valid[2] && read_command_bank[2] == b;
      if (read_command_valid[2] && read_command_bank[2] == b) begin
        macro_dout[b] <= bank_memory[b][read_command_addr[2]];
      end
      bank_read_register[b] <= bank_read[b];
      bank_register[b] <= macro_dout[b];
      // A bank that was not read shows noise, so a wrong bank select fails
      bank_rdata[64*b +: 64] <= bank_read_register[b] ? bank_register[b] : {$urandom, $urandom};
    end

    if (write_command_valid[2]) begin
      if (read_command_valid[2] && read_command_bank[2] == write_command_bank[2]) begin
        $error("bank %0d read and written by the macro in one cycle", write_command_bank[2]);
        bank_conflicts++;
      end
      bank_memory[write_command_bank[2]][write_command_addr[2]] = write_command_data[2];
    end
  end

  // Engine port rules
  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_valid && wr_valid && rd_bank == wr_bank) begin
        $error("read and write request to bank %0d in one cycle", rd_bank);
        errors++;
      end
      if ((eng_rd_en || eng_wr_en) && (rd_valid || wr_valid)) begin
        $error("ping and bank requests at once");
        errors++;
      end
    end
  end

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic fill_ping(input int index);
    fill_valid = 1'b1;
    fill_header = 1'b1;
    fill_data = ping_in[257 * index];
    @(negedge clk);
    fill_header = 1'b0;
    for (int n = 1; n <= 256; n++) begin
      fill_data = ping_in[257 * index + n];
      fill_commit = n == 256;
      @(negedge clk);
    end
    fill_valid = 1'b0;
    fill_commit = 1'b0;
  endtask

  task automatic transform_ping();
    int cycles;
    if (!xform_ready) begin
      $error("no full buffer to transform");
      errors++;
    end
    xform_start = 1'b1;
    start_ping = 1'b1;
    @(negedge clk);
    xform_start = 1'b0;
    start_ping = 1'b0;
    cycles = 1;
    while (!done && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $error("ping transform did not finish");
      errors++;
    end
    if (ping_cycles == 0) begin
      ping_cycles = cycles;
    end else if (cycles != ping_cycles) begin
      $error("ping transform took %0d cycles, before %0d", cycles, ping_cycles);
      errors++;
    end
    pulse(xform_done);
  endtask

  task automatic check_ping(input int index);
    logic [31:0] seen [256];
    logic [1:0] free_before;
    int mismatches = 0;
    if (!scat_ready) begin
      $error("ping %0d: no transformed buffer", index);
      errors++;
    end
    if ({scat_sin, scat_cos} != ping_in[257 * index]) begin
      $error("ping %0d: header %h, expected %h", index, {scat_sin, scat_cos}, ping_in[257 * index]);
      errors++;
    end
    scat_start = 1'b1;
    @(negedge clk);
    scat_start = 1'b0;
    for (int n = 0; n < 256 + 3; n++) begin
      map_rd_en = n < 256;
      map_rd_addr = 8'(n);
      if (n >= 3) begin
        seen[n - 3] = map_rd_data;
      end
      @(negedge clk);
    end
    map_rd_en = 1'b0;
    for (int n = 0; n < 256; n++) begin
      if (seen[n] !== ping_out[256 * index + n]) begin
        if (mismatches < 8) begin
          $error("ping %0d address %0d: %h, expected %h", index, n, seen[n], ping_out[256 * index + n]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("ping %0d: %0d of 256 words differ", index, mismatches);
      errors++;
    end
    free_before = free_count;
    scat_done = 1'b1;
    @(negedge clk);
    scat_done = 1'b0;
    if (free_count != free_before + 2'd1) begin
      $error("ping %0d: free_count went from %0d to %0d at the end of scatter", index, free_before, free_count);
      errors++;
    end
  endtask

  task automatic run_grid(input int index);
    int cycles;
    int mismatches = 0;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 512; w++) begin
        bank_memory[b][w] = grid_in[4096 * index + 512 * b + w];
      end
    end
    start_grid = 1'b1;
    @(negedge clk);
    start_grid = 1'b0;
    cycles = 1;
    while (!done && cycles < 60000) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $error("image transform did not finish");
      errors++;
    end
    if (grid_cycles == 0) begin
      grid_cycles = cycles;
    end else if (cycles != grid_cycles) begin
      $error("image transform took %0d cycles, before %0d", cycles, grid_cycles);
      errors++;
    end

    // Let the last write reach the macro
    repeat (3) @(negedge clk);
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 512; w++) begin
        if (bank_memory[b][w] !== grid_out[4096 * index + 512 * b + w]) begin
          if (mismatches < 8) begin
            $error("grid %0d bank %0d word %0d: %h, expected %h", index, b, w,
                   bank_memory[b][w], grid_out[4096 * index + 512 * b + w]);
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $error("grid %0d: %0d of 4096 words differ", index, mismatches);
      errors++;
    end
  endtask

  initial begin
    int ping_cases;
    int grid_cases;

    // Vectors come from tb/unit/fft_vectors.py
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL fft_engine_tb: no +vectors=FOLDER");
    end
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({vectors, "/counts.hex"}, counts);
    ping_cases = int'(counts[0]);
    grid_cases = int'(counts[1]);
    if (ping_cases < 1 || ping_cases > MAX_PINGS || grid_cases < 1 || grid_cases > MAX_GRIDS) begin
      $fatal(1, "FAIL fft_engine_tb: no vectors in %s", vectors);
    end
    $readmemh({vectors, "/ping_in.hex"}, ping_in, 0, 257 * ping_cases - 1);
    $readmemh({vectors, "/ping_out.hex"}, ping_out, 0, 256 * ping_cases - 1);
    $readmemh({vectors, "/grid_in.hex"}, grid_in, 0, 4096 * grid_cases - 1);
    $readmemh({vectors, "/grid_out.hex"}, grid_out, 0, 4096 * grid_cases - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Pings two at a time, so both buffers are used in turn
    for (int p = 0; p < ping_cases; p += 2) begin
      fill_ping(p);
      if (p + 1 < ping_cases) begin
        fill_ping(p + 1);
      end
      transform_ping();
      if (p + 1 < ping_cases) begin
        transform_ping();
      end
      check_ping(p);
      if (p + 1 < ping_cases) begin
        check_ping(p + 1);
      end
    end

    for (int g = 0; g < grid_cases; g++) begin
      run_grid(g);
    end

    if (free_count != 2'd2 || claim_count != 2'(ping_cases)) begin
      $error("free_count %0d claim_count %0d after %0d pings", free_count, claim_count, ping_cases);
      errors++;
    end

    $display("FIGURE fft_ping_cycles %0d", ping_cycles);
    $display("FIGURE fft_image_cycles %0d", grid_cycles);
    errors += bank_conflicts;
    if (errors == 0) begin
      $display("PASS fft_engine_tb: %0d pings, %0d grids", ping_cases, grid_cases);
    end else begin
      $display("FAIL fft_engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
