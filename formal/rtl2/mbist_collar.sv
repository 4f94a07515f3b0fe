// March test collar placed beside one macro.
// It registers the sequencer's command next to the macro, turns it into the
// macro's BIST pins, and compares the read data in the cycle after each read,
// or READ_DELAY cycles later where the data passes registers on its way.
// A mismatch sets the sticky fail bit until the next start.

module mbist_collar #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64,
  parameter bit TWO_PORT   = 1'b0,
  parameter int READ_DELAY = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  seq_clear,
  input  logic                  seq_write,
  input  logic                  seq_read,
  input  logic                  seq_down,
  input  logic                  seq_repeat,
  input  logic                  seq_data,
  input  logic [8:0]            seq_step,

  output logic                  bist_a_enable,
  output logic                  bist_a_write,
  output logic                  bist_a_read,
  output logic [ADDR_WIDTH-1:0] bist_a_addr,
  output logic [DATA_WIDTH-1:0] bist_a_wdata,
  output logic                  bist_b_enable,
  output logic                  bist_b_write,
  output logic                  bist_b_read,
  output logic [ADDR_WIDTH-1:0] bist_b_addr,
  output logic [DATA_WIDTH-1:0] bist_b_wdata,
  input  logic [DATA_WIDTH-1:0] a_rdata,
  input  logic [DATA_WIDTH-1:0] b_rdata,

  output logic                  fail
);

  localparam int GROUPS = DATA_WIDTH / 4;

  logic                  cmd_clear;
  logic                  cmd_write;
  logic                  cmd_read;
  logic                  cmd_down;
  logic                  cmd_repeat;
  logic                  cmd_data;
  logic [8:0]            cmd_step;

  logic                  in_range;
  logic [ADDR_WIDTH-1:0] address;

  logic                  pin_enable;
  logic                  pin_write;
  logic                  pin_read;
  logic                  pin_b_read;
  logic [ADDR_WIDTH-1:0] pin_address;
  logic                  pin_data;

  logic                  check_a;
  logic                  check_b;
  logic                  expected;
  logic [READ_DELAY:0]   read_delayed;
  logic [READ_DELAY:0]   b_read_delayed;
  logic [READ_DELAY:0]   data_delayed;
  logic [GROUPS-1:0]     mismatch_a;
  logic [GROUPS-1:0]     mismatch_b;

  // Command register at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_clear  <= 1'b0;
      cmd_write  <= 1'b0;
      cmd_read   <= 1'b0;
      cmd_down   <= 1'b0;
      cmd_repeat <= 1'b0;
      cmd_data   <= 1'b0;
      cmd_step   <= '0;
    end else begin
      cmd_clear  <= seq_clear;
      cmd_write  <= seq_write;
      cmd_read   <= seq_read;
      cmd_down   <= seq_down;
      cmd_repeat <= seq_repeat;
      cmd_data   <= seq_data;
      cmd_step   <= seq_step;
    end
  end

  // Address of this macro
  // A smaller macro finishes each element early and waits for the rest.
  assign in_range = (32'(cmd_step) >> ADDR_WIDTH) == 32'd0;
  assign address  = cmd_down ? ~cmd_step[ADDR_WIDTH-1:0] : cmd_step[ADDR_WIDTH-1:0];

  // BIST pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable  <= 1'b0;
      pin_write   <= 1'b0;
      pin_read    <= 1'b0;
      pin_b_read  <= 1'b0;
      pin_address <= '0;
      pin_data    <= 1'b0;
    end else begin
      pin_enable  <= in_range && (cmd_write || cmd_read);
      pin_write   <= in_range && cmd_write;
      pin_read    <= in_range && cmd_read;
      pin_b_read  <= in_range && cmd_read && cmd_repeat && TWO_PORT;
      pin_address <= address;
      pin_data    <= cmd_data;
    end
  end

  no_read_with_write: assert property (@(posedge clk) disable iff (!rst_n) !(pin_write && pin_read));

  assign bist_a_enable = pin_enable;
  assign bist_a_write  = pin_write;
  assign bist_a_read   = pin_read;
  assign bist_a_addr   = pin_address;
  assign bist_a_wdata  = {DATA_WIDTH{pin_data}};

  assign bist_b_enable = pin_b_read;
  assign bist_b_write  = 1'b0;
  assign bist_b_read   = pin_b_read;
  assign bist_b_addr   = pin_address;
  assign bist_b_wdata  = '0;

  // Read data delay
  assign read_delayed[0] = pin_read;
  assign b_read_delayed[0] = pin_b_read;
  assign data_delayed[0] = pin_data;

  for (genvar stage = 1; stage <= READ_DELAY; stage++) begin : gen_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_delayed[stage] <= 1'b0;
        b_read_delayed[stage] <= 1'b0;
        data_delayed[stage] <= 1'b0;
      end else begin
        read_delayed[stage] <= read_delayed[stage-1];
        b_read_delayed[stage] <= b_read_delayed[stage-1];
        data_delayed[stage] <= data_delayed[stage-1];
      end
    end
  end

  // Compare
  // The macro output arrives late in its cycle, so only an XOR and a
  // four-bit OR sit before the first register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a    <= 1'b0;
      check_b    <= 1'b0;
      expected   <= 1'b0;
      mismatch_a <= '0;
      mismatch_b <= '0;
      fail       <= 1'b0;
    end else begin
      check_a  <= read_delayed[READ_DELAY];
      check_b  <= b_read_delayed[READ_DELAY];
      expected <= data_delayed[READ_DELAY];

      for (int group = 0; group < GROUPS; group++) begin
        mismatch_a[group] <= check_a && (|(a_rdata[4*group +: 4] ^ {4{expected}}));
        mismatch_b[group] <= check_b && (|(b_rdata[4*group +: 4] ^ {4{expected}}));
      end

      if (cmd_clear) begin
        fail <= 1'b0;
      end else if ((|mismatch_a) || (|mismatch_b)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
