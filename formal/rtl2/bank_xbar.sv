// Bank buses at the hub. The owner's requests are registered per bank before the long
// run to the banks, and the banks' read registers are registered again on arrival.
// Write data leaves on one bus per bank column, shared by banks c and c + 4: the
// gridder's sums go out in the cycle they are made, while engine and clear data are
// delayed two cycles to meet their write at the macro.

module bank_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   owner,

  input  logic [7:0]   req_valid,
  input  logic [71:0]  req_addr,
  input  logic [255:0] sum_data,

  input  logic         rd_valid,
  input  logic [2:0]   rd_bank,
  input  logic [8:0]   rd_addr,
  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [8:0]   wr_addr,
  input  logic [63:0]  wr_data,

  input  logic         fc_rd_valid,
  input  logic [2:0]   fc_rd_bank,
  input  logic [8:0]   fc_rd_addr,
  input  logic         fc_clear_valid,
  input  logic [8:0]   fc_clear_addr,

  output logic [7:0]   bank_cmd_valid,
  output logic [7:0]   bank_cmd_write,
  output logic [7:0]   bank_cmd_rmw,
  output logic [71:0]  bank_cmd_addr,
  output logic [255:0] bank_wdata,

  input  logic [511:0] bank_rd_data,
  output logic [511:0] bank_rdata
);

  localparam logic [1:0] OWNER_GRIDDER = 2'd0;
  localparam logic [1:0] OWNER_ENGINE = 2'd1;
  localparam logic [1:0] OWNER_FRAME = 2'd2;

  // Owner mux
  logic [7:0]  next_valid;
  logic [7:0]  next_write;
  logic [7:0]  next_rmw;
  logic [71:0] next_addr;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      next_valid[b] = 1'b0;
      next_write[b] = 1'b0;
      next_rmw[b] = 1'b0;
      next_addr[9*b +: 9] = bank_cmd_addr[9*b +: 9];

      case (owner)
        OWNER_GRIDDER: begin
          if (req_valid[b]) begin
            next_valid[b] = 1'b1;
            next_rmw[b] = 1'b1;
            next_addr[9*b +: 9] = req_addr[9*b +: 9];
          end
        end
        OWNER_ENGINE: begin
          if (wr_valid && wr_bank == 3'(b)) begin
            next_valid[b] = 1'b1;
            next_write[b] = 1'b1;
            next_addr[9*b +: 9] = wr_addr;
          end else if (rd_valid && rd_bank == 3'(b)) begin
            next_valid[b] = 1'b1;
            next_addr[9*b +: 9] = rd_addr;
          end
        end
        OWNER_FRAME: begin
          if (fc_clear_valid) begin
            next_valid[b] = 1'b1;
            next_write[b] = 1'b1;
            next_addr[9*b +: 9] = fc_clear_addr;
          end else if (fc_rd_valid && fc_rd_bank == 3'(b)) begin
            next_valid[b] = 1'b1;
            next_addr[9*b +: 9] = fc_rd_addr;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Command registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_cmd_valid <= '0;
      bank_cmd_write <= '0;
      bank_cmd_rmw <= '0;
      bank_cmd_addr <= '0;
    end else begin
      bank_cmd_valid <= next_valid;
      bank_cmd_write <= next_write;
      bank_cmd_rmw <= next_rmw;
      bank_cmd_addr <= next_addr;
    end
  end

  // Write data of the engine and the clear
  logic [63:0] write_data_first;
  logic [63:0] write_data_second;
  logic [3:0]  write_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_first <= '0;
      write_data_second <= '0;
      write_due <= '0;
    end else begin
      write_data_first <= (owner == OWNER_ENGINE) ? wr_data : '0;
      write_data_second <= write_data_first;
      for (int c = 0; c < 4; c++) begin
        write_due[c] <= (bank_cmd_valid[c] & bank_cmd_write[c]) | (bank_cmd_valid[c+4] & bank_cmd_write[c+4]);
      end
    end
  end

  // Column write buses
  // The mux follows the write that is due at the macro, not the owner, so that a change
  // of owner never sends one user's data into the other's write.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bank_wdata[64*c +: 64] = write_due[c] ? write_data_second : sum_data[64*c +: 64];
    end
  end

  // Hub read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rdata <= '0;
    end else begin
      bank_rdata <= bank_rd_data;
    end
  end

  // Request checks
  /* verilator lint_off SYNCASYNCNET */
  gridder_owns: assert property (@(posedge clk) disable iff (!rst_n) !(|req_valid) || owner == OWNER_GRIDDER)
    else $error("bank_xbar: gridder request while it does not own the banks");
  engine_owns: assert property (@(posedge clk) disable iff (!rst_n) !(rd_valid | wr_valid) || owner == OWNER_ENGINE)
    else $error("bank_xbar: engine request while it does not own the banks");
  frame_owns: assert property (@(posedge clk) disable iff (!rst_n) !(fc_rd_valid | fc_clear_valid) || owner == OWNER_FRAME)
    else $error("bank_xbar: frame_ctrl request while it does not own the banks");
  engine_one_per_bank: assert property (@(posedge clk) disable iff (!rst_n) !(rd_valid && wr_valid && rd_bank == wr_bank))
    else $error("bank_xbar: engine read and write to one bank in one cycle");
  frame_one_per_bank: assert property (@(posedge clk) disable iff (!rst_n) !(fc_rd_valid && fc_clear_valid))
    else $error("bank_xbar: frame_ctrl read during a clear");

endmodule
