// We run March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)
// on all ten macros at once. The sequencer here steps through the elements one
// operation a cycle and broadcasts each operation to a collar beside every
// macro, which drives the BIST pins and checks the read data. Done rises once
// the last compare has reached the fail register.

module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [511:0] bank_read_data,
  input  logic [63:0]  ping_a_rdata,
  input  logic [63:0]  ping_b_rdata,
  output logic         done,
  output logic [9:0]   fail,
  output logic         bist_en,

  output logic [7:0]   bank_bist_enable,
  output logic [7:0]   bank_bist_write,
  output logic [7:0]   bank_bist_read,
  output logic [71:0]  bank_bist_addr,
  output logic [511:0] bank_bist_wdata,

  output logic [1:0]   ping_bist_a_enable,
  output logic [1:0]   ping_bist_a_write,
  output logic [1:0]   ping_bist_a_read,
  output logic [15:0]  ping_bist_a_addr,
  output logic [63:0]  ping_bist_a_wdata,
  output logic [1:0]   ping_bist_b_enable,
  output logic [1:0]   ping_bist_b_write,
  output logic [1:0]   ping_bist_b_read,
  output logic [15:0]  ping_bist_b_addr,
  output logic [63:0]  ping_bist_b_wdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  logic       running;
  logic [2:0] element;
  logic [8:0] step;
  logic       second_operation;
  logic [3:0] drain_count;
  logic       draining;

  logic       two_operations;
  logic       operation_read;
  logic       last_operation_of_step;

  logic       seq_clear;
  logic       seq_write;
  logic       seq_read;
  logic       seq_down;
  logic       seq_repeat;
  logic       seq_data;
  logic [8:0] seq_step;

  logic [9:0] collar_fail;

  // Release marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else begin
      bist_en <= 1'b1;
    end
  end

  // Operation of the current cycle
  assign two_operations         = (element != 3'd0) && (element != LAST_ELEMENT);
  assign operation_read         = (element != 3'd0) && !second_operation;
  assign last_operation_of_step = !two_operations || second_operation;

  // Sequencer
  // A start during a run is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      element          <= '0;
      step             <= '0;
      second_operation <= 1'b0;
      draining         <= 1'b0;
      drain_count      <= '0;
      done             <= 1'b0;
    end else begin
      if (start && !running && !draining) begin
        running          <= 1'b1;
        element          <= '0;
        step             <= '0;
        second_operation <= 1'b0;
        done             <= 1'b0;
      end else if (running) begin
        if (!last_operation_of_step) begin
          second_operation <= 1'b1;
        end else begin
          second_operation <= 1'b0;
          step             <= step + 9'd1;

          if (step == 9'd511) begin
            element <= element + 3'd1;

            if (element == LAST_ELEMENT) begin
              running     <= 1'b0;
              draining    <= 1'b1;
              drain_count <= DRAIN_CYCLES;
            end
          end
        end
      end

      if (draining) begin
        drain_count <= drain_count - 4'd1;

        if (drain_count == 4'd1) begin
          draining <= 1'b0;
          done     <= 1'b1;
        end
      end
    end
  end

  // Command to the collars
  // The read data value is the complement of what the element writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_clear  <= 1'b0;
      seq_write  <= 1'b0;
      seq_read   <= 1'b0;
      seq_down   <= 1'b0;
      seq_repeat <= 1'b0;
      seq_data   <= 1'b0;
      seq_step   <= '0;
    end else begin
      seq_clear  <= start && !running && !draining;
      seq_write  <= running && !operation_read;
      seq_read   <= running && operation_read;
      seq_down   <= (element == 3'd3) || (element == 3'd4);
      seq_repeat <= element == LAST_ELEMENT;
      seq_data   <= operation_read ? !element[0] : element[0];
      seq_step   <= step;
    end
  end

  // Collars of the grid banks
  for (genvar b = 0; b < 8; b++) begin : gen_collar
    mbist_collar #(
      .ADDR_WIDTH (9),
      .DATA_WIDTH (64),
      .TWO_PORT   (1'b0),
      .READ_DELAY (1)
    ) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .seq_clear     (seq_clear),
      .seq_write     (seq_write),
      .seq_read      (seq_read),
      .seq_down      (seq_down),
      .seq_repeat    (seq_repeat),
      .seq_data      (seq_data),
      .seq_step      (seq_step),
      .bist_a_enable (bank_bist_enable[b]),
      .bist_a_write  (bank_bist_write[b]),
      .bist_a_read   (bank_bist_read[b]),
      .bist_a_addr   (bank_bist_addr[9*b +: 9]),
      .bist_a_wdata  (bank_bist_wdata[64*b +: 64]),
      .bist_b_enable (),
      .bist_b_write  (),
      .bist_b_read   (),
      .bist_b_addr   (),
      .bist_b_wdata  (),
      .a_rdata       (bank_read_data[64*b +: 64]),
      .b_rdata       (64'd0),
      .fail          (collar_fail[b])
    );
  end

  // Collars of the ping buffers
  for (genvar i = 0; i < 2; i++) begin : gen_ping_collar
    mbist_collar #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (32),
      .TWO_PORT   (1'b1)
    ) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .seq_clear     (seq_clear),
      .seq_write     (seq_write),
      .seq_read      (seq_read),
      .seq_down      (seq_down),
      .seq_repeat    (seq_repeat),
      .seq_data      (seq_data),
      .seq_step      (seq_step),
      .bist_a_enable (ping_bist_a_enable[i]),
      .bist_a_write  (ping_bist_a_write[i]),
      .bist_a_read   (ping_bist_a_read[i]),
      .bist_a_addr   (ping_bist_a_addr[8*i +: 8]),
      .bist_a_wdata  (ping_bist_a_wdata[32*i +: 32]),
      .bist_b_enable (ping_bist_b_enable[i]),
      .bist_b_write  (ping_bist_b_write[i]),
      .bist_b_read   (ping_bist_b_read[i]),
      .bist_b_addr   (ping_bist_b_addr[8*i +: 8]),
      .bist_b_wdata  (ping_bist_b_wdata[32*i +: 32]),
      .a_rdata       (ping_a_rdata[32*i +: 32]),
      .b_rdata       (ping_b_rdata[32*i +: 32]),
      .fail          (collar_fail[8 + i])
    );
  end

  // Fail register at the hub
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= collar_fail;
    end
  end

endmodule
