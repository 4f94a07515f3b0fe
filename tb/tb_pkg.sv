// Register map and error reporting of the top-level testbench

`timescale 1ns/1ps

package tb_pkg;

  // Register addresses
  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] CTRL_ADDR        = 12'h004;
  localparam logic [11:0] STATUS_ADDR      = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR  = 12'h010;
  localparam logic [11:0] PWR_CTRL_ADDR    = 12'h014;
  localparam logic [11:0] GRID_SCALE_ADDR  = 12'h020;
  localparam logic [11:0] ORIGIN_X_ADDR    = 12'h024;
  localparam logic [11:0] ORIGIN_Y_ADDR    = 12'h028;
  localparam logic [11:0] BIN_RANGE_ADDR   = 12'h02C;
  localparam logic [11:0] FRAME_LEN_ADDR   = 12'h030;
  localparam logic [11:0] OUT_SHIFT_ADDR   = 12'h034;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h038;
  localparam logic [11:0] DROP_COUNT_ADDR  = 12'h03C;

  // STATUS bits
  localparam logic [31:0] ISO_ACTIVE    = 32'h001;
  localparam logic [31:0] ISO_PENDING   = 32'h002;
  localparam logic [31:0] RST_ACTIVE    = 32'h004;
  localparam logic [31:0] RST_PENDING   = 32'h008;
  localparam logic [31:0] HOLD_ACTIVE   = 32'h010;
  localparam logic [31:0] MBIST_ACTIVE  = 32'h020;
  localparam logic [31:0] FRAME_OPEN    = 32'h100;
  localparam logic [31:0] CLOSING       = 32'h200;
  localparam logic [31:0] OUTPUT_ACTIVE = 32'h400;
  localparam logic [31:0] CLEAR_BUSY    = 32'h800;

  // IRQ_STATUS bits
  localparam logic [31:0] FRAME_DONE   = 32'h1;
  localparam logic [31:0] PING_DROPPED = 32'h2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE     = 32'h5A5F_0002;
  localparam logic [31:0] IDCODE_VALUE = 32'h15AF_0001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST  = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int IMAGE_BEATS = 4096;
  localparam int PING_BEATS  = 257;

  // Drive inputs this long after the clock edge, in ns
  localparam real HOLD_NS = 1.0;

  int error_count = 0;
  localparam int ERROR_LIMIT = 12;

  function automatic void error(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      error(message);
  endfunction

endpackage
