// AXI4-Lite slave and register file on ctl_clk.
// We hold a write address and its data, in whichever order they come, and do
// the write in the cycle after both are there. A read is done in the cycle
// after its address is taken, so a read and a write done in the same cycle
// return the old value. Events from clk are two-cycle pulses, which exactly
// one ctl_clk edge samples.

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  output logic        ctrl_enable,
  output logic        pwr_iso,
  output logic        pwr_sw_rst,
  output logic        pwr_hold,
  output logic [15:0] grid_scale,
  output logic [31:0] origin_x,
  output logic [31:0] origin_y,
  output logic [7:0]  bin_first,
  output logic [7:0]  bin_last,
  output logic [7:0]  frame_len,
  output logic [3:0]  out_shift,

  input  logic        iso_active,
  input  logic        iso_pending,
  input  logic        rst_active,
  input  logic        rst_pending,
  input  logic        hold_active,
  input  logic        mbist_active,
  input  logic        frame_open,
  input  logic        closing,
  input  logic        output_active,
  input  logic        clear_busy,
  input  logic        frame_done,
  input  logic        ping_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h5A5F_0002;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] WORD_PWR_CTRL    = 10'h005;
  localparam logic [9:0] WORD_GRID_SCALE  = 10'h008;
  localparam logic [9:0] WORD_ORIGIN_X    = 10'h009;
  localparam logic [9:0] WORD_ORIGIN_Y    = 10'h00A;
  localparam logic [9:0] WORD_BIN_RANGE   = 10'h00B;
  localparam logic [9:0] WORD_FRAME_LEN   = 10'h00C;
  localparam logic [9:0] WORD_OUT_SHIFT   = 10'h00D;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h00E;
  localparam logic [9:0] WORD_DROP_COUNT  = 10'h00F;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        write_address_full;
  logic [9:0]  write_word;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_full;
  logic [9:0]  read_word;

  logic        write_now;
  logic        read_now;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;
  logic        bvalid_next;
  logic        rvalid_next;

  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  logic [9:0]  status_sampled;
  logic        frame_done_sampled;
  logic        ping_dropped_sampled;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] frame_count;
  logic [15:0] drop_count;
  logic [1:0]  irq_clear;
  logic        drop_clear;

  // Handshakes
  assign aw_taken = cfg_awvalid && cfg_awready;
  assign w_taken  = cfg_wvalid && cfg_wready;
  assign ar_taken = cfg_arvalid && cfg_arready;

  assign write_now = write_address_full && write_data_full;
  assign read_now  = read_address_full;

  assign write_address_full_next = aw_taken || (write_address_full && !write_now);
  assign write_data_full_next    = w_taken || (write_data_full && !write_now);
  assign read_address_full_next  = ar_taken || (read_address_full && !read_now);
  assign bvalid_next = write_now || (cfg_bvalid && !cfg_bready);
  assign rvalid_next = read_now || (cfg_rvalid && !cfg_rready);

  // Channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      read_address_full  <= 1'b0;
      cfg_awready        <= 1'b0;
      cfg_wready         <= 1'b0;
      cfg_arready        <= 1'b0;
      cfg_bvalid         <= 1'b0;
      cfg_rvalid         <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full    <= write_data_full_next;
      read_address_full  <= read_address_full_next;
      cfg_awready        <= !write_address_full_next && !bvalid_next;
      cfg_wready         <= !write_data_full_next && !bvalid_next;
      cfg_arready        <= !read_address_full_next && !rvalid_next;
      cfg_bvalid         <= bvalid_next;
      cfg_rvalid         <= rvalid_next;
    end
  end

  // Captured addresses and data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word   <= '0;
      write_data   <= '0;
      write_strobe <= '0;
      read_word    <= '0;
    end else begin
      if (aw_taken) begin
        write_word <= cfg_awaddr[11:2];
      end

      if (w_taken) begin
        write_data   <= cfg_wdata;
        write_strobe <= cfg_wstrb;
      end

      if (ar_taken) begin
        read_word <= cfg_araddr[11:2];
      end
    end
  end

  // Event and status sampling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sampled       <= '0;
      frame_done_sampled   <= 1'b0;
      ping_dropped_sampled <= 1'b0;
    end else begin
      status_sampled       <= {clear_busy, output_active, closing, frame_open,
                               mbist_active, hold_active, rst_pending, rst_active,
                               iso_pending, iso_active};
      frame_done_sampled   <= frame_done;
      ping_dropped_sampled <= ping_dropped;
    end
  end

  // Write decode
  for (genvar i = 0; i < 4; i++) begin : gen_byte_mask
    assign byte_mask[8*i +: 8] = {8{write_strobe[i]}};
  end

  always_comb begin
    case (write_word)
      WORD_ID, WORD_CTRL, WORD_STATUS, WORD_IRQ_STATUS, WORD_IRQ_ENABLE,
      WORD_PWR_CTRL, WORD_GRID_SCALE, WORD_ORIGIN_X, WORD_ORIGIN_Y,
      WORD_BIN_RANGE, WORD_FRAME_LEN, WORD_OUT_SHIFT, WORD_FRAME_COUNT,
      WORD_DROP_COUNT: write_mapped = 1'b1;
      default:         write_mapped = 1'b0;
    endcase
  end

  assign irq_clear = (write_now && write_word == WORD_IRQ_STATUS) ? (write_data[1:0] & byte_mask[1:0]) : 2'b00;

  // Any write to DROP_COUNT clears it, whatever its strobes.
  assign drop_clear = write_now && write_word == WORD_DROP_COUNT;

  // Read/write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      irq_enable  <= '0;
      pwr_iso     <= 1'b1;
      pwr_sw_rst  <= 1'b1;
      pwr_hold    <= 1'b1;
      grid_scale  <= 16'h1000;
      origin_x    <= '0;
      origin_y    <= '0;
      bin_first   <= 8'h00;
      bin_last    <= 8'hFF;
      frame_len   <= 8'd3;
      out_shift   <= '0;
    end else if (write_now) begin
      case (write_word)
        WORD_CTRL: begin
          if (write_strobe[0]) begin
            ctrl_enable <= write_data[0];
          end
        end
        WORD_IRQ_ENABLE: begin
          if (write_strobe[0]) begin
            irq_enable <= write_data[1:0];
          end
        end
        WORD_PWR_CTRL: begin
          if (write_strobe[0]) begin
            pwr_iso    <= write_data[0];
            pwr_sw_rst <= write_data[1];
            pwr_hold   <= write_data[2];
          end
        end
        WORD_GRID_SCALE: begin
          grid_scale <= (grid_scale & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
        end
        WORD_ORIGIN_X: begin
          origin_x <= (origin_x & ~byte_mask) | (write_data & byte_mask);
        end
        WORD_ORIGIN_Y: begin
          origin_y <= (origin_y & ~byte_mask) | (write_data & byte_mask);
        end
        WORD_BIN_RANGE: begin
          if (write_strobe[0]) begin
            bin_first <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            bin_last  <= write_data[15:8];
          end
        end
        WORD_FRAME_LEN: begin
          if (write_strobe[0]) begin
            frame_len <= write_data[7:0];
          end
        end
        WORD_OUT_SHIFT: begin
          if (write_strobe[0]) begin
            out_shift <= write_data[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupt status and counters
  // An event wins over a clear of the same bit in the same cycle, and a drop in the cycle of a
  // DROP_COUNT write leaves the count at 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status  <= '0;
      frame_count <= '0;
      drop_count  <= '0;
      cfg_irq     <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {ping_dropped_sampled, frame_done_sampled};

      if (frame_done_sampled) begin
        frame_count <= frame_count + 16'd1;
      end

      if (drop_clear) begin
        drop_count <= {15'd0, ping_dropped_sampled};
      end else if (ping_dropped_sampled) begin
        drop_count <= drop_count + 16'd1;
      end

      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  // Read mux
  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CTRL:        read_value = {31'd0, ctrl_enable};
      WORD_STATUS:      read_value = {20'd0, status_sampled[9:6], 2'd0, status_sampled[5:0]};
      WORD_IRQ_STATUS:  read_value = {30'd0, irq_status};
      WORD_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
      WORD_PWR_CTRL:    read_value = {29'd0, pwr_hold, pwr_sw_rst, pwr_iso};
      WORD_GRID_SCALE:  read_value = {16'd0, grid_scale};
      WORD_ORIGIN_X:    read_value = origin_x;
      WORD_ORIGIN_Y:    read_value = origin_y;
      WORD_BIN_RANGE:   read_value = {16'd0, bin_last, bin_first};
      WORD_FRAME_LEN:   read_value = {24'd0, frame_len};
      WORD_OUT_SHIFT:   read_value = {28'd0, out_shift};
      WORD_FRAME_COUNT: read_value = {16'd0, frame_count};
      WORD_DROP_COUNT:  read_value = {16'd0, drop_count};
      default: begin
        read_value  = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_rresp <= RESP_OKAY;
      cfg_bresp <= RESP_OKAY;
    end else begin
      if (read_now) begin
        cfg_rdata <= read_value;
        cfg_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end

      if (write_now) begin
        cfg_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

endmodule
