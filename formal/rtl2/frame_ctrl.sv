// Frame sequencer at the hub. After every release of the switched reset we
// zero the grid, then let the gridder scatter FRAME_LEN + 1 pings, run the
// image transform on the engine and read the image out in pixel order, with
// one credit per beat that image_tx can still hold. Ping transforms share the
// engine and are started whenever it is free, except around the image transform.
module frame_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  grid_scale,
  input  logic [31:0]  origin_x,
  input  logic [31:0]  origin_y,
  input  logic [7:0]   bin_first,
  input  logic [7:0]   bin_last,
  input  logic [7:0]   frame_len,
  input  logic [3:0]   out_shift,
  input  logic         xform_ready,
  input  logic         scat_ready,
  input  logic         engine_done,
  input  logic         map_done,
  input  logic         gridder_idle,
  input  logic [511:0] bank_rdata,
  input  logic         pix_credit,
  output logic [1:0]   owner,
  output logic         start_ping,
  output logic         start_grid,
  output logic         xform_start,
  output logic         xform_done,
  output logic         scat_start,
  output logic         scat_done,
  output logic         map_start,
  output logic [15:0]  grid_scale_frame,
  output logic [31:0]  origin_x_frame,
  output logic [31:0]  origin_y_frame,
  output logic [7:0]   bin_first_frame,
  output logic [7:0]   bin_last_frame,
  output logic         fwd_clear,
  output logic         fc_rd_valid,
  output logic [2:0]   fc_rd_bank,
  output logic [8:0]   fc_rd_addr,
  output logic         fc_clear_valid,
  output logic [8:0]   fc_clear_addr,
  output logic         pix_valid,
  output logic [31:0]  pix_data,
  output logic         pix_user,
  output logic         pix_last,
  output logic         frame_open,
  output logic         closing,
  output logic         output_active,
  output logic         clear_busy,
  output logic         frame_done,
  output logic         pass_busy
);

  localparam logic [1:0] OWNER_GRIDDER = 2'd0;
  localparam logic [1:0] OWNER_ENGINE = 2'd1;
  localparam logic [1:0] OWNER_FRAME = 2'd2;

  localparam int READ_LATENCY = 5;
  localparam logic [4:0] CREDITS = 5'd16;

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_SCATTER,
    PHASE_DRAIN,
    PHASE_TRANSFORM,
    PHASE_OUTPUT
  } phase_t;

  phase_t      phase;
  logic [8:0]  clear_count;
  logic [8:0]  scatter_count;
  logic        scatter_busy;
  logic        engine_busy;
  logic        engine_grid;
  logic [1:0]  drain_wait;
  logic [7:0]  frame_len_frame;
  logic [3:0]  out_shift_frame;

  logic        all_started;
  logic        scatter_go;
  logic        ping_go;
  logic        close_go;
  logic        drain_go;
  logic        output_go;
  logic        read_go;
  logic        last_taken;
  logic        pass_end;

  logic [11:0] pixel_count;
  logic        all_issued;
  logic [4:0]  credit_count;
  logic        pass_end_delayed;

  logic                  fc_rd_first;
  logic                  fc_rd_last;
  logic [READ_LATENCY:1] tag_valid;
  logic [READ_LATENCY:1] tag_first;
  logic [READ_LATENCY:1] tag_last;
  logic [2:0]            tag_bank [1:READ_LATENCY];

  logic [5:0]  pixel_x;
  logic [5:0]  pixel_y;
  logic [5:0]  grid_kx;
  logic [5:0]  grid_ky;

  logic [63:0]        read_word;
  logic signed [31:0] shifted_i;
  logic signed [31:0] shifted_q;
  logic [15:0]        pixel_i;
  logic [15:0]        pixel_q;

  // Phase decode
  assign owner = (phase == PHASE_SCATTER || phase == PHASE_DRAIN) ? OWNER_GRIDDER
               : (phase == PHASE_TRANSFORM) ? OWNER_ENGINE
               : OWNER_FRAME;
  assign clear_busy = (phase == PHASE_CLEAR);
  assign closing = (phase == PHASE_DRAIN) || (phase == PHASE_TRANSFORM);
  assign frame_open = (scatter_count != 9'd0);
  assign output_active = pass_busy;
  assign fc_clear_valid = (phase == PHASE_CLEAR);
  assign fc_clear_addr = clear_count;

  // Start conditions
  assign all_started = (scatter_count == {1'b0, frame_len_frame} + 9'd1);
  assign scatter_go = (phase == PHASE_SCATTER) && scat_ready && !scatter_busy && !all_started;
  assign ping_go = xform_ready && !engine_busy && !closing && !all_started && !scatter_go;
  assign close_go = (phase == PHASE_SCATTER) && all_started && !scatter_busy;
  assign drain_go = (phase == PHASE_DRAIN) && (drain_wait == 2'd3) && gridder_idle && !engine_busy;
  assign output_go = (phase == PHASE_TRANSFORM) && !engine_busy && !pass_busy;
  assign read_go = (phase == PHASE_OUTPUT) && !all_issued && (credit_count != 5'd0 || pix_credit);
  assign last_taken = tag_valid[READ_LATENCY] && tag_last[READ_LATENCY];

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      clear_count <= '0;
      drain_wait <= '0;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          clear_count <= clear_count + 9'd1;
          if (clear_count == 9'd511) begin
            phase <= PHASE_SCATTER;
          end
        end
        PHASE_SCATTER: begin
          drain_wait <= '0;
          if (close_go) begin
            phase <= PHASE_DRAIN;
          end
        end
        // The gridder's idle flag may lag its last bin by a register or two,
        // so we look at it only from the fourth cycle of the drain.
        PHASE_DRAIN: begin
          if (drain_wait != 2'd3) begin
            drain_wait <= drain_wait + 2'd1;
          end
          if (drain_go) begin
            phase <= PHASE_TRANSFORM;
          end
        end
        PHASE_TRANSFORM: begin
          if (output_go) begin
            phase <= PHASE_OUTPUT;
          end
        end
        default: begin
          if (last_taken) begin
            phase <= PHASE_CLEAR;
          end
        end
      endcase
    end
  end

  // Scatter count and the frame copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scatter_count <= '0;
      scatter_busy <= 1'b0;
      grid_scale_frame <= '0;
      origin_x_frame <= '0;
      origin_y_frame <= '0;
      bin_first_frame <= '0;
      bin_last_frame <= '0;
      frame_len_frame <= '0;
      out_shift_frame <= '0;
    end else begin
      if (scatter_go) begin
        scatter_count <= scatter_count + 9'd1;
        scatter_busy <= 1'b1;
      end else if (close_go) begin
        scatter_count <= '0;
      end
      if (map_done) begin
        scatter_busy <= 1'b0;
      end
      if (scatter_go && !frame_open) begin
        grid_scale_frame <= grid_scale;
        origin_x_frame <= origin_x;
        origin_y_frame <= origin_y;
        bin_first_frame <= bin_first;
        bin_last_frame <= bin_last;
        frame_len_frame <= frame_len;
        out_shift_frame <= out_shift;
      end
    end
  end

  // Engine use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_grid <= 1'b0;
    end else begin
      if (ping_go) begin
        engine_busy <= 1'b1;
        engine_grid <= 1'b0;
      end else if (drain_go) begin
        engine_busy <= 1'b1;
        engine_grid <= 1'b1;
      end else if (engine_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // Handshake pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ping <= 1'b0;
      start_grid <= 1'b0;
      xform_done <= 1'b0;
      scat_start <= 1'b0;
      scat_done <= 1'b0;
      fwd_clear <= 1'b0;
    end else begin
      start_ping <= ping_go;
      start_grid <= drain_go;
      xform_done <= engine_done && engine_busy && !engine_grid;
      scat_start <= scatter_go;
      scat_done <= map_done;
      fwd_clear <= drain_go || (phase == PHASE_CLEAR && clear_count == 9'd511);
    end
  end

  assign xform_start = start_ping;
  assign map_start = scat_start;

  // Pixel (x, y) lies at grid point (bitrev6(x), bitrev6(y))
  assign pixel_x = pixel_count[5:0];
  assign pixel_y = pixel_count[11:6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      grid_kx[i] = pixel_x[5-i];
      grid_ky[i] = pixel_y[5-i];
    end
  end

  // Output pass reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pixel_count <= '0;
      all_issued <= 1'b0;
      credit_count <= CREDITS;
      fc_rd_valid <= 1'b0;
      fc_rd_first <= 1'b0;
      fc_rd_last <= 1'b0;
      fc_rd_bank <= '0;
      fc_rd_addr <= '0;
    end else begin
      if (output_go) begin
        pass_busy <= 1'b1;
        all_issued <= 1'b0;
        pixel_count <= '0;
      end else if (pass_end) begin
        pass_busy <= 1'b0;
      end
      if (read_go) begin
        pixel_count <= pixel_count + 12'd1;
        if (pixel_count == 12'd4095) begin
          all_issued <= 1'b1;
        end
      end
      credit_count <= credit_count - {4'd0, read_go} + {4'd0, pix_credit};
      fc_rd_valid <= read_go;
      if (read_go) begin
        fc_rd_first <= (pixel_count == 12'd0);
        fc_rd_last <= (pixel_count == 12'd4095);
        fc_rd_bank <= {grid_ky[0], grid_kx[1:0]};
        fc_rd_addr <= {grid_ky[5:1], grid_kx[5:2]};
      end
    end
  end

  // The pass ends when the credit of its last beat has come back.
  assign pass_end = pass_busy && all_issued && pix_credit && (credit_count == CREDITS - 5'd1);

  // Read tags, aligned with the hub read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      for (int i = 1; i <= READ_LATENCY; i++) begin
        tag_bank[i] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-1:1], fc_rd_valid};
      tag_first <= {tag_first[READ_LATENCY-1:1], fc_rd_valid && fc_rd_first};
      tag_last <= {tag_last[READ_LATENCY-1:1], fc_rd_valid && fc_rd_last};
      tag_bank[1] <= fc_rd_bank;
      for (int i = 2; i <= READ_LATENCY; i++) begin
        tag_bank[i] <= tag_bank[i-1];
      end
    end
  end

  // Formatting
  assign read_word = bank_rdata[64*tag_bank[READ_LATENCY] +: 64];
  assign shifted_i = $signed(read_word[31:0]) >>> out_shift_frame;
  assign shifted_q = $signed(read_word[63:32]) >>> out_shift_frame;

  always_comb begin
    if (shifted_i[31:15] == {17{shifted_i[31]}}) begin
      pixel_i = shifted_i[15:0];
    end else begin
      pixel_i = {shifted_i[31], {15{!shifted_i[31]}}};
    end
    if (shifted_q[31:15] == {17{shifted_q[31]}}) begin
      pixel_q = shifted_q[15:0];
    end else begin
      pixel_q = {shifted_q[31], {15{!shifted_q[31]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_user <= 1'b0;
      pix_last <= 1'b0;
      pix_data <= '0;
    end else begin
      pix_valid <= tag_valid[READ_LATENCY];
      pix_user <= tag_first[READ_LATENCY];
      pix_last <= tag_last[READ_LATENCY];
      if (tag_valid[READ_LATENCY]) begin
        pix_data <= {pixel_q, pixel_i};
      end
    end
  end

  // Frame done, two cycles so that the control clock sees it once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_delayed <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      pass_end_delayed <= pass_end;
      frame_done <= pass_end || pass_end_delayed;
    end
  end

  // Handshake checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(pix_credit && credit_count == CREDITS))
    else $error("frame_ctrl: credit returned with none outstanding");
  assert property (@(posedge clk) disable iff (!rst_n) !(engine_done && !engine_busy))
    else $error("frame_ctrl: engine done while idle");
  assert property (@(posedge clk) disable iff (!rst_n) !(map_done && !scatter_busy))
    else $error("frame_ctrl: mapper done while no scatter runs");
  /* verilator lint_on SYNCASYNCNET */

endmodule
