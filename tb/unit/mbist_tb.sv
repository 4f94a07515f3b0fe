// Unit bench of mbist with the kit SRAM models
`timescale 1ns/1ps

module mbist_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         start = 1'b0;
  logic [511:0] bank_rdata_raw;
  logic [511:0] bank_read_data;
  logic [63:0]  ping_a_rdata;
  logic [63:0]  ping_b_rdata;
  logic         done;
  logic [9:0]   fail;
  logic         bist_en;
  logic [7:0]   bank_bist_enable;
  logic [7:0]   bank_bist_write;
  logic [7:0]   bank_bist_read;
  logic [71:0]  bank_bist_addr;
  logic [511:0] bank_bist_wdata;
  logic [1:0]   ping_bist_a_enable;
  logic [1:0]   ping_bist_a_write;
  logic [1:0]   ping_bist_a_read;
  logic [15:0]  ping_bist_a_addr;
  logic [63:0]  ping_bist_a_wdata;
  logic [1:0]   ping_bist_b_enable;
  logic [1:0]   ping_bist_b_write;
  logic [1:0]   ping_bist_b_read;
  logic [15:0]  ping_bist_b_addr;
  logic [63:0]  ping_bist_b_wdata;

  logic         stuck_bank = 1'b0;
  logic         stuck_low = 1'b0;
  logic         stuck_ping = 1'b0;
  int           errors = 0;

  always #4.3475 clk = !clk;

  mbist dut (.*);

  // Grid bank macros
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (1'b0),
      .A_WEN       (1'b0),
      .A_REN       (1'b0),
      .A_ADDR      (9'd0),
      .A_DIN       (64'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (bank_rdata_raw[64*b +: 64]),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bank_bist_enable[b]),
      .A_BIST_WEN  (bank_bist_write[b]),
      .A_BIST_REN  (bank_bist_read[b]),
      .A_BIST_ADDR (bank_bist_addr[9*b +: 9]),
      .A_BIST_DIN  (bank_bist_wdata[64*b +: 64]),
      .A_BIST_BM   ({64{1'b1}})
    );
  end

  // Read registers of the grid banks, clocked after every read as in grid_bank
  logic [7:0] bank_read_done;

  always_ff @(posedge clk) begin
    bank_read_done <= bank_bist_read & {8{bist_en}};
    for (int b = 0; b < 8; b++) begin
      if (bank_read_done[b]) begin
        bank_read_data[64*b +: 64] <= bank_rdata_raw[64*b +: 64];
      end
    end
  end

  // Ping buffer macros
  for (genvar i = 0; i < 2; i++) begin : gen_ping
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (1'b0),
      .A_WEN       (1'b0),
      .A_REN       (1'b0),
      .A_ADDR      (8'd0),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (ping_a_rdata[32*i +: 32]),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (ping_bist_a_enable[i]),
      .A_BIST_WEN  (ping_bist_a_write[i]),
      .A_BIST_REN  (ping_bist_a_read[i]),
      .A_BIST_ADDR (ping_bist_a_addr[8*i +: 8]),
      .A_BIST_DIN  (ping_bist_a_wdata[32*i +: 32]),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (1'b0),
      .B_WEN       (1'b0),
      .B_REN       (1'b0),
      .B_ADDR      (8'd0),
      .B_DIN       (32'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (ping_b_rdata[32*i +: 32]),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (ping_bist_b_enable[i]),
      .B_BIST_WEN  (ping_bist_b_write[i]),
      .B_BIST_REN  (ping_bist_b_read[i]),
      .B_BIST_ADDR (ping_bist_b_addr[8*i +: 8]),
      .B_BIST_DIN  (ping_bist_b_wdata[32*i +: 32]),
      .B_BIST_BM   ({32{1'b1}})
    );
  end

  // Stuck-at faults in the arrays
  // Bit 17 of word 300 in bank 5 and bit 3 of word 200 in ping buffer 1 are
  // held at 1, and bit 63 of word 0 in bank 2 at 0, between clock edges.
  always @(negedge clk) begin
    if (stuck_low) begin
      gen_bank[2].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0][63] = 1'b0;
    end
    if (stuck_bank) begin
      gen_bank[5].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b1;
    end
    if (stuck_ping) begin
      gen_ping[1].u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200][3] = 1'b1;
    end
  end

  // Port protocol checks
  always @(posedge clk) begin
    if (rst_n && bist_en) begin
      if ((bank_bist_write & bank_bist_read) != 8'd0) begin
        $error("bank read and write in one cycle");
        errors++;
      end
      if (ping_bist_b_write != 2'd0) begin
        $error("port B written");
        errors++;
      end
    end
  end

  task automatic run_test(input logic [9:0] expected_fail, input string name);
    int cycles;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    @(negedge clk);
    if (done) begin
      $error("%s: done still high after start", name);
      errors++;
    end
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $error("%s: no done", name);
      errors++;
    end
    if (fail !== expected_fail) begin
      $error("%s: fail %b, expected %b", name, fail, expected_fail);
      errors++;
    end
    $display("%s: done after %0d cycles, fail %b", name, cycles, fail);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_en !== 1'b0 || done !== 1'b0 || fail !== 10'd0) begin
      $error("outputs not idle in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (bist_en !== 1'b1) begin
      $error("bist_en low after release");
      errors++;
    end

    run_test(10'b00_0000_0000, "clean");

    stuck_bank = 1'b1;
    run_test(10'b00_0010_0000, "bank 5 bit stuck at 1");
    stuck_bank = 1'b0;

    stuck_low = 1'b1;
    run_test(10'b00_0000_0100, "bank 2 bit stuck at 0");
    stuck_low = 1'b0;

    stuck_ping = 1'b1;
    run_test(10'b10_0000_0000, "ping 1 bit stuck at 1");
    stuck_ping = 1'b0;

    // Port B alone
    // Port B reads only in the last element, where 0 is expected, so a forced
    // 1 on its output must fail ping buffer 0 alone.
    force gen_ping[0].u_macro.B_DOUT[9] = 1'b1;
    run_test(10'b01_0000_0000, "ping 0 port B output stuck at 1");
    release gen_ping[0].u_macro.B_DOUT[9];

    run_test(10'b00_0000_0000, "clean again");

    // Start during a run is ignored
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1000) @(negedge clk);
    run_test(10'b00_0000_0000, "start during a run");

    // Reset clears the status
    rst_n = 1'b0;
    @(negedge clk);
    if (done !== 1'b0 || fail !== 10'd0 || bist_en !== 1'b0) begin
      $error("reset did not clear the status");
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (errors == 0) begin
      $display("PASS mbist_tb");
    end else begin
      $display("FAIL mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
