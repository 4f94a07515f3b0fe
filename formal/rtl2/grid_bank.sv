// One grid bank beside its macro. Commands from the hub are registered here and go
// straight to the macro in the next cycle. A read-modify-write read schedules its own
// write three cycles later, so the address and write strobes of that slot come from
// local registers and only the sum crosses the strip in the write cycle.

module grid_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic        cmd_rmw,
  input  logic [8:0]  cmd_addr,
  input  logic [63:0] wdata,

  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // Command register
  logic       command_valid;
  logic       command_write;
  logic       command_rmw;
  logic [8:0] command_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_rmw <= 1'b0;
      command_addr <= '0;
    end else begin
      command_valid <= cmd_valid;
      command_write <= cmd_write;
      command_rmw <= cmd_rmw;
      command_addr <= cmd_addr;
    end
  end

  // Write slot of a read-modify-write
  logic [2:0] rmw_pending;
  logic [8:0] rmw_addr [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_pending <= '0;
      rmw_addr[0] <= '0;
      rmw_addr[1] <= '0;
      rmw_addr[2] <= '0;
    end else begin
      rmw_pending <= {rmw_pending[1:0], command_valid & command_rmw};
      rmw_addr[0] <= command_addr;
      rmw_addr[1] <= rmw_addr[0];
      rmw_addr[2] <= rmw_addr[1];
    end
  end

  logic write_slot;

  assign write_slot = rmw_pending[2];

  // Macro port
  logic [63:0] macro_rdata;
  logic        macro_enable;
  logic       macro_write;
  logic       macro_read;
  logic [8:0] macro_addr;

  assign macro_enable = command_valid | write_slot;
  assign macro_write = write_slot | (command_valid & command_write);
  assign macro_read = command_valid & !command_write & !write_slot;
  assign macro_addr = write_slot ? rmw_addr[2] : command_addr;

  sram_1p_512x64 u_sram (
    .clk         (clk),
    .enable      (macro_enable),
    .write       (macro_write),
    .read        (macro_read),
    .addr        (macro_addr),
    .wdata       (wdata),
    .rdata       (macro_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // Read register
  // A_DOUT changes only after a read, so the register is clocked only in the
  // cycle after one, functional or BIST. It has no reset because the memory
  // test reads through it while the functional logic is held in reset, and
  // A_DOUT arrives too late in its cycle for the collar to compare it directly.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_done <= macro_read | (bist_en & bist_read);
  end

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= macro_rdata;
  end

  // Schedule checks
  /* verilator lint_off SYNCASYNCNET */
  write_slot_free: assert property (@(posedge clk) disable iff (!rst_n) !(write_slot && command_valid))
    else $error("grid_bank: command in the write slot of a read-modify-write");

endmodule
