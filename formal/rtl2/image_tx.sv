// Image port: pixel FIFO and the output register beside the east clamps.
// Every beat that leaves returns a credit to frame_ctrl, which never has more
// than 16 beats in flight, so the FIFO cannot overflow.
module image_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [31:0] pix_data,
  input  logic        pix_user,
  input  logic        pix_last,
  input  logic        image_tready,
  output logic [31:0] image_tdata,
  output logic        image_tvalid,
  output logic        image_tlast,
  output logic        image_tuser,
  output logic        pix_credit,
  output logic        port_busy
);

  localparam int DEPTH = 16;

  logic [33:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill_count;
  logic        fifo_empty;
  logic        beat_taken;
  logic        load_output;

  assign fifo_empty = (fill_count == 5'd0);
  assign beat_taken = image_tvalid & image_tready;
  assign load_output = !fifo_empty & (!image_tvalid | image_tready);

  // FIFO storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (pix_valid) begin
      entry[write_pointer] <= {pix_last, pix_user, pix_data};
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill_count <= '0;
    end else begin
      if (pix_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill_count <= fill_count + {4'd0, pix_valid} - {4'd0, load_output};
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_tvalid <= 1'b0;
      image_tlast <= 1'b0;
      image_tuser <= 1'b0;
      image_tdata <= '0;
    end else if (load_output) begin
      image_tvalid <= 1'b1;
      {image_tlast, image_tuser, image_tdata} <= entry[read_pointer];
    end else if (beat_taken) begin
      image_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_credit <= 1'b0;
    end else begin
      pix_credit <= beat_taken;
    end
  end

  assign port_busy = !fifo_empty | image_tvalid;

  // Credit overrun
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(pix_valid && fill_count == DEPTH[4:0] && !load_output))
    else $error("image_tx: pixel written into a full FIFO");
  /* verilator lint_on SYNCASYNCNET */

endmodule
