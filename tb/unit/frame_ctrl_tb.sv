// Unit bench of frame_ctrl with the pixel path to the image port
`timescale 1ns/1ps
module frame_ctrl_tb;

  localparam real PERIOD = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = !clk;

  // Power-up reset, asserted before the first edge
  initial #1 rst_n = 1'b0;

  // Live configuration
  logic [15:0] grid_scale = 16'h1000;
  logic [31:0] origin_x = '0;
  logic [31:0] origin_y = '0;
  logic [7:0]  bin_first = 8'd0;
  logic [7:0]  bin_last = 8'd255;
  logic [7:0]  frame_len = 8'd3;
  logic [3:0]  out_shift = 4'd0;

  // Unit ports
  logic         xform_ready;
  logic         scat_ready;
  logic         engine_done;
  logic         map_done;
  logic         gridder_idle;
  logic [511:0] bank_rdata;
  logic         pix_credit_hub;
  logic [1:0]   owner;
  logic         start_ping;
  logic         start_grid;
  logic         xform_start;
  logic         xform_done;
  logic         scat_start;
  logic         scat_done;
  logic         map_start;
  logic [15:0]  grid_scale_frame;
  logic [31:0]  origin_x_frame;
  logic [31:0]  origin_y_frame;
  logic [7:0]   bin_first_frame;
  logic [7:0]   bin_last_frame;
  logic         fwd_clear;
  logic         fc_rd_valid;
  logic [2:0]   fc_rd_bank;
  logic [8:0]   fc_rd_addr;
  logic         fc_clear_valid;
  logic [8:0]   fc_clear_addr;
  logic         pix_valid;
  logic [31:0]  pix_data;
  logic         pix_user;
  logic         pix_last;
  logic         frame_open;
  logic         closing;
  logic         output_active;
  logic         clear_busy;
  logic         frame_done;
  logic         pass_busy;

  frame_ctrl dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .grid_scale       (grid_scale),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .frame_len        (frame_len),
    .out_shift        (out_shift),
    .xform_ready      (xform_ready),
    .scat_ready       (scat_ready),
    .engine_done      (engine_done),
    .map_done         (map_done),
    .gridder_idle     (gridder_idle),
    .bank_rdata       (bank_rdata),
    .pix_credit       (pix_credit_hub),
    .owner            (owner),
    .start_ping       (start_ping),
    .start_grid       (start_grid),
    .xform_start      (xform_start),
    .xform_done       (xform_done),
    .scat_start       (scat_start),
    .scat_done        (scat_done),
    .map_start        (map_start),
    .grid_scale_frame (grid_scale_frame),
    .origin_x_frame   (origin_x_frame),
    .origin_y_frame   (origin_y_frame),
    .bin_first_frame  (bin_first_frame),
    .bin_last_frame   (bin_last_frame),
    .fwd_clear        (fwd_clear),
    .fc_rd_valid      (fc_rd_valid),
    .fc_rd_bank       (fc_rd_bank),
    .fc_rd_addr       (fc_rd_addr),
    .fc_clear_valid   (fc_clear_valid),
    .fc_clear_addr    (fc_clear_addr),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_user         (pix_user),
    .pix_last         (pix_last),
    .frame_open       (frame_open),
    .closing          (closing),
    .output_active    (output_active),
    .clear_busy       (clear_busy),
    .frame_done       (frame_done),
    .pass_busy        (pass_busy)
  );

  // Pixel path as at the top: two stages each way
  logic [34:0] pix_bus_east;
  logic        pix_credit_east;
  logic        image_tready = 1'b0;
  logic [31:0] image_tdata;
  logic        image_tvalid;
  logic        image_tlast;
  logic        image_tuser;
  logic        port_busy;

  bus_pipe #(.WIDTH(35), .STAGES(2)) u_pixel_pipe (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({pix_last, pix_user, pix_data, pix_valid}),
    .data_out (pix_bus_east)
  );

  bus_pipe #(.WIDTH(1), .STAGES(2)) u_credit_pipe (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pix_credit_east),
    .data_out (pix_credit_hub)
  );

  image_tx u_image_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_bus_east[0]),
    .pix_data     (pix_bus_east[32:1]),
    .pix_user     (pix_bus_east[33]),
    .pix_last     (pix_bus_east[34]),
    .image_tready (image_tready),
    .image_tdata  (image_tdata),
    .image_tvalid (image_tvalid),
    .image_tlast  (image_tlast),
    .image_tuser  (image_tuser),
    .pix_credit   (pix_credit_east),
    .port_busy    (port_busy)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    for (int i = 0; i < 6; i++) begin
      bitrev6[i] = value[5-i];
    end
  endfunction

  function automatic logic [15:0] format_part(input logic [31:0] value, input logic [3:0] shift);
    longint scaled;
    scaled = longint'($signed(value)) >>> shift;
    if (scaled > 32767) begin
      return 16'h7fff;
    end
    if (scaled < -32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Grid banks and the hub read path
  logic [63:0] bank [8][512];
  logic        read_pipe_valid [1:5];
  logic [2:0]  read_pipe_bank [1:5];
  logic [63:0] read_pipe_data [1:5];
  int          clear_writes;

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 512; w++) begin
        bank[b][w] = {$urandom, $urandom};
      end
    end
  end

  always @(posedge clk) begin
    if (fc_clear_valid && rst_n) begin
      if (owner != 2'd2) begin
        fail("clear while frame_ctrl does not own the banks");
      end
      for (int b = 0; b < 8; b++) begin
        bank[b][fc_clear_addr] = '0;
      end
      clear_writes++;
    end
    if (fc_rd_valid && rst_n && owner != 2'd2) begin
      fail("pixel read while frame_ctrl does not own the banks");
    end
    read_pipe_valid[1] <= fc_rd_valid;
    read_pipe_bank[1] <= fc_rd_bank;
    read_pipe_data[1] <= bank[fc_rd_bank][fc_rd_addr];
    for (int i = 2; i <= 5; i++) begin
      read_pipe_valid[i] <= read_pipe_valid[i-1];
      read_pipe_bank[i] <= read_pipe_bank[i-1];
      read_pipe_data[i] <= read_pipe_data[i-1];
    end
  end

  // Only the addressed bank carries the word; the others carry noise.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rdata[64*b +: 64] = {32'hdead0000 | 32'(b), 32'hbeef0000 | 32'(b)};
    end
    if (read_pipe_valid[5]) begin
      bank_rdata[64*read_pipe_bank[5] +: 64] = read_pipe_data[5];
    end
  end

  // Ping buffers: counts of full, transforming, ready and scattering pings
  int  pings_full;
  int  pings_transforming;
  int  pings_ready;
  int  pings_scattering;
  int  fill_timer;
  bit  ping_source_on = 1'b1;

  assign xform_ready = (pings_full > 0);
  assign scat_ready = (pings_ready > 0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pings_full <= 0;
      pings_transforming <= 0;
      pings_ready <= 0;
      pings_scattering <= 0;
      fill_timer <= 30;
    end else begin
      automatic int full = pings_full;
      automatic int transforming = pings_transforming;
      automatic int ready = pings_ready;
      automatic int scattering = pings_scattering;
      if (xform_start) begin
        if (full == 0 || transforming != 0) begin
          fail("xform_start without a full buffer");
        end
        full--;
        transforming++;
      end
      if (xform_done) begin
        if (transforming == 0) begin
          fail("xform_done without a transform");
        end
        transforming--;
        ready++;
      end
      if (scat_start) begin
        if (ready == 0 || scattering != 0) begin
          fail("scat_start without a ready buffer");
        end
        ready--;
        scattering++;
      end
      if (scat_done) begin
        if (scattering == 0) begin
          fail("scat_done without a scatter");
        end
        scattering--;
      end
      if (fill_timer > 0) begin
        fill_timer <= fill_timer - 1;
      end else if (ping_source_on && full + transforming + ready + scattering < 2) begin
        full++;
        fill_timer <= $urandom_range(20, 120);
      end
      pings_full <= full;
      pings_transforming <= transforming;
      pings_ready <= ready;
      pings_scattering <= scattering;
    end
  end

  // Engine
  int          engine_timer;
  bit          engine_running;
  bit          engine_on_grid;
  logic [63:0] image_grid [8][512];
  int          pings_transformed_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_running <= 1'b0;
      engine_on_grid <= 1'b0;
      engine_done <= 1'b0;
      engine_timer <= 0;
    end else begin
      engine_done <= 1'b0;
      if (start_ping || start_grid) begin
        if (engine_running) begin
          fail("engine started while it runs");
        end
        if (start_ping && start_grid) begin
          fail("ping and image transform started together");
        end
        engine_running <= 1'b1;
        engine_on_grid <= start_grid;
        engine_timer <= start_grid ? 300 : $urandom_range(40, 160);
        if (start_ping && (output_active || clear_busy)) begin
          pings_transformed_late++;
        end
        if (start_grid) begin
          if (pings_scattering != 0 || !gridder_idle) begin
            fail("image transform started before the scatter drained");
          end
          if (!fwd_clear) begin
            fail("no forwarding clear with the image transform start");
          end
        end
      end else if (engine_running) begin
        if (engine_on_grid && owner != 2'd1) begin
          fail("engine does not own the banks during the image transform");
        end
        if (engine_timer == 1) begin
          engine_running <= 1'b0;
          engine_done <= 1'b1;
          // The image lands in the banks as the transform ends.
          if (engine_on_grid) begin
            for (int b = 0; b < 8; b++) begin
              for (int w = 0; w < 512; w++) begin
                logic [63:0] word;
                case ($urandom_range(0, 3))
                  0: word = {$urandom, $urandom};
                  1: word = {32'($signed($urandom_range(0, 65535)) - 32768), 32'($signed($urandom_range(0, 65535)) - 32768)};
                  2: word = {32'h7fffffff, 32'h80000000};
                  default: word = {32'($urandom_range(0, 4095)), 32'(-$signed($urandom_range(0, 4095)))};
                endcase
                bank[b][w] = word;
                image_grid[b][w] = word;
              end
            end
          end
        end
        engine_timer <= engine_timer - 1;
      end
    end
  end

  // Mapper and gridder
  int  map_timer;
  bit  map_running;
  int  idle_lag;

  assign gridder_idle = !map_running && (idle_lag == 0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_running <= 1'b0;
      map_done <= 1'b0;
      map_timer <= 0;
      idle_lag <= 0;
    end else begin
      map_done <= 1'b0;
      if (idle_lag > 0) begin
        idle_lag <= idle_lag - 1;
      end
      if (map_start) begin
        if (map_running) begin
          fail("mapper started while it runs");
        end
        map_running <= 1'b1;
        map_timer <= $urandom_range(30, 90);
      end else if (map_running) begin
        if (owner != 2'd0) begin
          fail("gridder does not own the banks during scatter");
        end
        // Scatter leaves marks that the next clear must remove.
        bank[$urandom_range(0, 7)][$urandom_range(0, 511)] = 64'h1;
        if (map_timer == 1) begin
          map_running <= 1'b0;
          map_done <= 1'b1;
          idle_lag <= $urandom_range(1, 15);
        end
        map_timer <= map_timer - 1;
      end else if (idle_lag > 0 && owner != 2'd0) begin
        fail("gridder lost the banks before it went idle");
      end
    end
  end

  // Frame copy and the cleared grid at the first scatter of a frame
  typedef struct packed {
    logic [15:0] grid_scale;
    logic [31:0] origin_x;
    logic [31:0] origin_y;
    logic [7:0]  bin_first;
    logic [7:0]  bin_last;
    logic [7:0]  frame_len;
    logic [3:0]  out_shift;
  } frame_config_t;

  frame_config_t live_previous;
  frame_config_t frame_config;
  int            frame_scatters;
  int            frames_opened;
  logic [3:0]    shift_queue [$];

  always @(posedge clk) begin
    live_previous <= '{grid_scale, origin_x, origin_y, bin_first, bin_last, frame_len, out_shift};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_scatters <= 0;
    end else begin
      if (map_start) begin
        if (frame_scatters == 0) begin
          frame_config = live_previous;
          frames_opened++;
          for (int b = 0; b < 8; b++) begin
            for (int w = 0; w < 512; w++) begin
              if (bank[b][w] != '0) begin
                fail($sformatf("bank %0d word %0d not cleared before the frame", b, w));
                b = 8;
                break;
              end
            end
          end
        end
        if ({grid_scale_frame, origin_x_frame, origin_y_frame, bin_first_frame, bin_last_frame}
            != {frame_config.grid_scale, frame_config.origin_x, frame_config.origin_y,
                frame_config.bin_first, frame_config.bin_last}) begin
          fail("frame copy differs from the configuration at the frame's first scatter");
        end
        frame_scatters <= frame_scatters + 1;
      end
      if (start_grid) begin
        if (frame_scatters != int'(frame_config.frame_len) + 1) begin
          fail($sformatf("frame closed after %0d scatters, expected %0d",
                         frame_scatters, int'(frame_config.frame_len) + 1));
        end
        frame_scatters <= 0;
        shift_queue.push_back(frame_config.out_shift);
      end
    end
  end

  // Expected image, queued when the transform ends
  logic [33:0] expected_beats [$];

  always @(posedge clk) begin
    if (rst_n && engine_done && engine_on_grid) begin
      automatic logic [3:0] shift = shift_queue.pop_front();
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          automatic logic [5:0] kx = bitrev6(6'(x));
          automatic logic [5:0] ky = bitrev6(6'(y));
          automatic logic [63:0] word = image_grid[{ky[0], kx[1:0]}][{ky[5:1], kx[5:2]}];
          expected_beats.push_back({(x == 63 && y == 63), (x == 0 && y == 0),
                                    format_part(word[63:32], shift), format_part(word[31:0], shift)});
        end
      end
    end
  end

  // Image port sink
  int  ready_percent = 100;
  int  beats_taken;
  int  frames_received;
  int  first_beat_cycle;
  int  cycle;
  int  pass_cycles [$];
  int  last_beat_cycle;
  logic        held_valid;
  logic [33:0] held_beat;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_tready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      image_tready <= ($urandom_range(1, 100) <= ready_percent);
      if (held_valid && (!image_tvalid || {image_tlast, image_tuser, image_tdata} != held_beat)) begin
        fail("image beat withdrawn or changed before it was taken");
      end
      held_valid <= image_tvalid && !image_tready;
      held_beat <= {image_tlast, image_tuser, image_tdata};
      if (image_tvalid && image_tready) begin
        automatic logic [33:0] expected;
        if (expected_beats.size() == 0) begin
          fail("image beat with none expected");
        end else begin
          expected = expected_beats.pop_front();
          if ({image_tlast, image_tuser, image_tdata} != expected) begin
            fail($sformatf("beat %0d: got %09h, expected %09h", beats_taken,
                           {image_tlast, image_tuser, image_tdata}, expected));
          end
        end
        if (image_tuser) begin
          first_beat_cycle = cycle;
        end
        if (image_tlast) begin
          frames_received++;
          last_beat_cycle = cycle;
          pass_cycles.push_back(cycle - first_beat_cycle + 1);
        end
        beats_taken++;
      end
    end
  end

  // Frame done and the busy flag of the output pass
  int frame_done_pulses;
  int frame_done_width;
  int fwd_clear_pulses;

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_done) begin
        frame_done_width++;
      end else if (frame_done_width != 0) begin
        if (frame_done_width != 2) begin
          fail($sformatf("frame_done lasted %0d cycles", frame_done_width));
        end
        frame_done_width = 0;
      end
      if (frame_done && frame_done_width == 1) begin
        frame_done_pulses++;
        if (cycle - last_beat_cycle > 8 || frames_received != frame_done_pulses) begin
          fail("frame_done not right after the image's last beat");
        end
        if (pass_busy) begin
          fail("pass_busy still set at frame_done");
        end
      end
      if ((image_tvalid || port_busy) && !pass_busy && !frame_done) begin
        fail("the image port holds a beat while no pass runs");
      end
      if (fwd_clear) begin
        fwd_clear_pulses++;
      end
      if (output_active != pass_busy) begin
        fail("output_active and pass_busy differ");
      end
    end
  end

  // Status order: clear, open, closing, output, clear, ...
  typedef enum {EXPECT_CLEAR, EXPECT_OPEN, EXPECT_CLOSING, EXPECT_OUTPUT} status_step_t;

  status_step_t status_step;
  logic [3:0]   status_previous;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_step <= EXPECT_CLEAR;
      status_previous <= '0;
    end else begin
      automatic logic [3:0] status = {output_active, closing, frame_open, clear_busy};
      automatic logic [3:0] rising = status & ~status_previous;
      automatic status_step_t step = status_step;
      if (int'(clear_busy) + int'(frame_open) + int'(closing) > 1) begin
        fail("clear_busy, frame_open and closing overlap");
      end
      if (closing && output_active) begin
        fail("closing and output_active overlap");
      end
      for (int i = 0; i < 4; i++) begin
        if (rising[i]) begin
          if (i != int'(step)) begin
            fail($sformatf("status bit %0d rose in step %0d", i, int'(step)));
          end
          step = status_step_t'((i + 1) % 4);
        end
      end
      status_step <= step;
      status_previous <= status;
    end
  end

  // Test sequence
  task automatic wait_frames(input int count);
    automatic int target = frames_received + count;
    while (frames_received < target) begin
      @(posedge clk);
    end
  endtask

  task automatic apply_reset();
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // The first clear after reset zeroes every word
    @(negedge clear_busy);
    if (clear_writes != 512) begin
      fail($sformatf("first clear wrote %0d words", clear_writes));
    end

    // Frame 1 at full port rate
    ready_percent = 100;
    wait (frame_open);
    repeat (50) @(posedge clk);
    grid_scale <= 16'h0abc;
    origin_x <= 32'h00123456;
    out_shift <= 4'd4;
    frame_len <= 8'd1;
    wait_frames(1);
    if (pass_cycles[0] != 4096) begin
      fail($sformatf("full-rate pass took %0d cycles for 4096 beats", pass_cycles[0]));
    end

    // Frame 2 with the new copy and a slow port
    ready_percent = 30;
    wait (frame_open);
    repeat (20) @(posedge clk);
    out_shift <= 4'd15;
    bin_first <= 8'd7;
    frame_len <= 8'd0;
    wait_frames(1);

    // Frame 3 is cut by the switched reset during scatter
    ready_percent = 70;
    wait (frame_open);
    repeat (40) @(posedge clk);
    apply_reset();
    clear_writes = 0;
    @(negedge clear_busy);
    if (clear_writes != 512) begin
      fail($sformatf("clear after the reset wrote %0d words", clear_writes));
    end

    // Frames 4 and 5 with FRAME_LEN 0 and 2, bursty port
    ready_percent = 55;
    wait (frame_open);
    frame_len <= 8'd2;
    out_shift <= 4'd1;
    wait_frames(2);

    repeat (20) @(posedge clk);
    if (expected_beats.size() != 0) begin
      fail("beats left over");
    end
    if (frame_done_pulses != frames_received) begin
      fail($sformatf("%0d frame_done pulses for %0d frames", frame_done_pulses, frames_received));
    end
    if (pings_transformed_late == 0) begin
      fail("no ping transform ran during an output pass or clear");
    end
    if (fwd_clear_pulses < 2 * frames_received) begin
      fail("too few forwarding clears");
    end
    $display("frames %0d, beats %0d, full-rate pass %0d cycles, late ping transforms %0d",
             frames_received, beats_taken, pass_cycles[0], pings_transformed_late);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
