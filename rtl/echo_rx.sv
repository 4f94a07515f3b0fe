// Echo port. We count the beats of every ping, forward its header and samples
// to the ping buffers and decide at the last beat whether the ping is committed
// or aborted. Headers wait for CTRL.ENABLE, the switched domain and a credit,
// which is a free buffer that no header on its way has claimed yet. A ping cut
// by an early or late tlast, or by the switched domain going away, is dropped
// up to its tlast and reported on ping_dropped.
module echo_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] echo_tdata,
  input  logic        echo_tvalid,
  input  logic        echo_tlast,
  output logic        echo_tready,
  input  logic        ctrl_enable,
  input  logic        sw_ready,
  input  logic        sw_reset,
  input  logic [1:0]  free_count,
  input  logic [1:0]  claim_count,
  output logic        fill_valid,
  output logic        fill_header,
  output logic [31:0] fill_data,
  output logic        fill_commit,
  output logic        fill_abort,
  output logic        ping_dropped
);

  typedef enum logic [1:0] {
    MODE_HEADER,
    MODE_SAMPLES,
    MODE_OVERRUN,
    MODE_LOST
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [7:0] sample_count;
  logic [1:0] sent_count;
  logic [1:0] sent_next;
  logic [1:0] credits_next;
  logic       drop_delayed;
  logic       ready_q;

  logic beat;
  logic last_sample;
  logic ping_open;
  logic header_take;
  logic header_drop;
  logic sample_take;
  logic sample_commit;
  logic sample_short;
  logic overrun_end;
  logic lost_end;
  logic forward;
  logic abort_now;
  logic header_abort;
  logic drop_event;

  // The levels behind sw_ready change on the very edge at which a request
  // takes effect, so the port closes in that cycle and not one later.
  assign echo_tready = ready_q & sw_ready;
  assign beat = echo_tvalid & echo_tready;
  assign last_sample = (sample_count == 8'd255);
  assign ping_open = (mode == MODE_SAMPLES) | (mode == MODE_OVERRUN);

  // Beat decode
  assign header_take = beat & (mode == MODE_HEADER) & !echo_tlast;
  assign sample_take = beat & (mode == MODE_SAMPLES) & (last_sample | !echo_tlast);
  assign sample_commit = sample_take & echo_tlast;
  assign sample_short = beat & (mode == MODE_SAMPLES) & !last_sample & echo_tlast;
  assign overrun_end = beat & (mode == MODE_OVERRUN) & echo_tlast;
  assign lost_end = beat & echo_tlast & (mode == MODE_LOST);
  assign header_drop = beat & echo_tlast & (mode == MODE_HEADER);

  assign forward = header_take | sample_take;
  assign header_abort = sample_short | overrun_end;

  // An open ping is aborted as soon as the switched domain goes away. After a
  // reset the abort finds no buffer filling, but under isolation alone it frees
  // the buffer that the ping had claimed.
  assign abort_now = header_abort | (!sw_ready & ping_open);
  assign drop_event = header_drop | header_abort | lost_end;

  // Next mode
  always_comb begin
    mode_next = mode;
    if (!sw_ready) begin
      if (ping_open) begin
        mode_next = MODE_LOST;
      end
    end else begin
      case (mode)
        MODE_HEADER: begin
          if (header_take) begin
            mode_next = MODE_SAMPLES;
          end
        end
        MODE_SAMPLES: begin
          if (beat & echo_tlast) begin
            mode_next = MODE_HEADER;
          end else if (beat & last_sample) begin
            mode_next = MODE_OVERRUN;
          end
        end
        default: begin
          if (beat & echo_tlast) begin
            mode_next = MODE_HEADER;
          end
        end
      endcase
    end
  end

  // Credits. Headers sent and headers claimed by the ping buffers are counted
  // modulo 4, and their difference is still on its way. A freed buffer shows
  // in free_count at once, so the credit never runs ahead of the buffers.
  always_comb begin
    if (sw_reset) begin
      sent_next = '0;
    end else begin
      sent_next = sent_count + {1'b0, header_take};
    end
    credits_next = free_count - (sent_next - claim_count);
  end

  // Framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_HEADER;
      sample_count <= '0;
      sent_count <= '0;
    end else begin
      mode <= mode_next;
      sent_count <= sent_next;
      if (header_take) begin
        sample_count <= '0;
      end else if (sample_take) begin
        sample_count <= sample_count + 8'd1;
      end
    end
  end

  // Ready for the next cycle. We hold one cycle after a drop so that two
  // ping_dropped pulses never merge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= sw_ready & !drop_event
                     & ((mode_next != MODE_HEADER) | (ctrl_enable & (credits_next != 2'd0)));
    end
  end

  // Fill bus to the ping buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_header <= 1'b0;
      fill_commit <= 1'b0;
      fill_abort <= 1'b0;
      fill_data <= '0;
    end else begin
      fill_valid <= forward;
      fill_header <= header_take;
      fill_commit <= sample_commit;
      fill_abort <= abort_now;
      if (beat) begin
        fill_data <= echo_tdata;
      end
    end
  end

  // Two-cycle drop pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_delayed <= 1'b0;
      ping_dropped <= 1'b0;
    end else begin
      drop_delayed <= drop_event;
      ping_dropped <= drop_event | drop_delayed;
    end
  end

  // Credit range
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !sw_ready || (sent_count - claim_count) <= free_count)
    else $error("echo_rx: more headers on their way than free buffers");
  /* verilator lint_on SYNCASYNCNET */

endmodule
