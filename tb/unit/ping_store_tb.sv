// Unit bench of ping_store: buffer roles, order, abort and the three ports
`timescale 1ns/1ps

module ping_store_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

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
  logic         eng_rd_en = 1'b0;
  logic [7:0]   eng_rd_addr = '0;
  logic [31:0]  eng_rd_data;
  logic         eng_wr_en = 1'b0;
  logic [7:0]   eng_wr_addr = '0;
  logic [31:0]  eng_wr_data = '0;
  logic         scat_ready;
  logic         scat_start = 1'b0;
  logic         scat_done = 1'b0;
  logic [15:0]  scat_cos;
  logic [15:0]  scat_sin;
  logic         map_rd_en = 1'b0;
  logic [7:0]   map_rd_addr = '0;
  logic [31:0]  map_rd_data;
  logic         bist_en = 1'b0;
  logic [1:0]   bist_a_enable = '0;
  logic [1:0]   bist_a_write = '0;
  logic [1:0]   bist_a_read = '0;
  logic [15:0]  bist_a_addr = '0;
  logic [63:0]  bist_a_wdata = '0;
  logic [1:0]   bist_b_enable = '0;
  logic [1:0]   bist_b_write = '0;
  logic [1:0]   bist_b_read = '0;
  logic [15:0]  bist_b_addr = '0;
  logic [63:0]  bist_b_wdata = '0;
  logic [63:0]  ping_a_rdata;
  logic [63:0]  ping_b_rdata;

  int           errors = 0;
  int           frees = 0;

  always #4.3475 clk = !clk;

  ping_store dut (.*);

  // Expected levels. The bench raises each request for one cycle, and a header
  // is only sent to a free buffer, so a claim, abort or end of scatter moves the
  // levels on the edge that samples it.
  int           buffers_used = 0;
  int           claims = 0;
  logic [1:0]   free_previous = 2'd2;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fill_valid && fill_header) begin
        buffers_used++;
        claims++;
      end
      if (fill_abort || scat_done) begin
        buffers_used--;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (free_count !== 2'(2 - buffers_used) || claim_count !== 2'(claims)) begin
        $error("free_count %0d claim_count %0d, expected %0d and %0d", free_count, claim_count,
               2 - buffers_used, 2'(claims));
        errors++;
      end
      if (free_count > free_previous) begin
        frees += int'(free_count) - int'(free_previous);
      end
      free_previous = free_count;
    end
  end

  function automatic logic [31:0] sample(input int ping, input int index);
    return 32'(ping * 32'h9E3779B1 + index * 32'h01000193 + index * index);
  endfunction

  function automatic logic [31:0] header(input int ping);
    return 32'(ping * 32'h2545F491 + 32'h1234);
  endfunction

  // Sends a ping's header and samples; abort_at > 0 stops it there with fill_abort
  task automatic fill(input int ping, input int abort_at = 0);
    fill_valid = 1'b1;
    fill_header = 1'b1;
    fill_data = header(ping);
    @(negedge clk);
    fill_header = 1'b0;
    for (int n = 1; n <= 256; n++) begin
      if (n == abort_at) begin
        fill_valid = 1'b0;
        fill_abort = 1'b1;
        @(negedge clk);
        fill_abort = 1'b0;
        return;
      end
      fill_data = sample(ping, n - 1);
      fill_commit = n == 256;
      @(negedge clk);
    end
    fill_valid = 1'b0;
    fill_commit = 1'b0;
  endtask

  // Reads every word through the engine port and writes its complement back
  task automatic transform(input int ping);
    logic [31:0] word;
    if (!xform_ready) begin
      $error("ping %0d: xform_ready low", ping);
      errors++;
    end
    xform_start = 1'b1;
    @(negedge clk);
    xform_start = 1'b0;
    for (int n = 0; n < 256 + 3; n++) begin
      eng_rd_en = n < 256;
      eng_rd_addr = 8'(n);
      eng_wr_en = 1'b0;
      if (n >= 3) begin
        word = eng_rd_data;
        if (word !== sample(ping, n - 3)) begin
          $error("ping %0d: engine read %0d gave %h, expected %h", ping, n - 3, word, sample(ping, n - 3));
          errors++;
        end
        eng_wr_en = 1'b1;
        eng_wr_addr = 8'(n - 3);
        eng_wr_data = ~word;
      end
      @(negedge clk);
    end
    eng_rd_en = 1'b0;
    eng_wr_en = 1'b0;
    @(negedge clk);
    xform_done = 1'b1;
    @(negedge clk);
    xform_done = 1'b0;
  endtask

  // Reads every word through the mapper port and checks the complement
  task automatic scatter(input int ping);
    logic [1:0] free_before;
    if (!scat_ready) begin
      $error("ping %0d: scat_ready low", ping);
      errors++;
    end
    scat_start = 1'b1;
    @(negedge clk);
    scat_start = 1'b0;
    for (int n = 0; n < 256 + 3; n++) begin
      map_rd_en = n < 256;
      map_rd_addr = 8'(255 - n);
      if ({scat_sin, scat_cos} !== header(ping)) begin
        $error("ping %0d: header %h, expected %h", ping, {scat_sin, scat_cos}, header(ping));
        errors++;
      end
      if (n >= 3 && map_rd_data !== ~sample(ping, 255 - (n - 3))) begin
        $error("ping %0d: mapper read %0d gave %h", ping, 255 - (n - 3), map_rd_data);
        errors++;
      end
      @(negedge clk);
    end
    map_rd_en = 1'b0;
    free_before = free_count;
    scat_done = 1'b1;
    @(negedge clk);
    scat_done = 1'b0;
    @(negedge clk);
    if (free_count != free_before + 2'd1) begin
      $error("ping %0d: free_count went from %0d to %0d at the end of scatter", ping, free_before, free_count);
      errors++;
    end
  endtask

  task automatic expect_flags(input logic xform, input logic scat, input string where);
    if (xform_ready !== xform || scat_ready !== scat) begin
      $error("%s: xform_ready %b scat_ready %b, expected %b %b", where, xform_ready, scat_ready, xform, scat);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_flags(1'b0, 1'b0, "after reset");

    // Ping 1 into buffer 0
    fill(1);
    expect_flags(1'b1, 1'b0, "ping 1 full");

    // Ping 2 fills buffer 1 while ping 1 is transformed
    fork
      transform(1);
      fill(2);
    join
    expect_flags(1'b1, 1'b1, "ping 1 ready, ping 2 full");

    // Both port B in use at once
    fork
      scatter(1);
      transform(2);
    join
    expect_flags(1'b0, 1'b1, "ping 2 ready");

    // Ping 3 is cut short and ping 4 takes the same buffer
    fork
      begin
        fill(3, 100);
        expect_flags(1'b0, 1'b0, "ping 3 aborted");
        fill(4);
      end
      scatter(2);
    join
    expect_flags(1'b1, 1'b0, "ping 4 full");

    // Two full buffers leave in header order
    fill(5);
    transform(4);
    transform(5);
    scatter(4);
    scatter(5);
    expect_flags(1'b0, 1'b0, "all scattered");

    // A ping cut before its first sample
    fill(6, 1);
    fill(7);
    transform(7);
    scatter(7);

    // Five scatters and two aborts free a buffer, and seven headers wrap the claim count.
    if (frees != 7 || free_count != 2'd2 || claim_count != 2'd3) begin
      $error("%0d frees, free_count %0d, claim_count %0d, expected 7, 2 and 3", frees, free_count, claim_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ping_store_tb");
    end else begin
      $display("FAIL ping_store_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
