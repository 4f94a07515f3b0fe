// Unit bench of image_tx: AXI4-Stream rules under random back-pressure
`timescale 1ns/1ps
module image_tx_tb;

  localparam real PERIOD = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = !clk;

  // Power-up reset, asserted before the first edge
  initial #1 rst_n = 1'b0;

  logic        pix_valid = 1'b0;
  logic [31:0] pix_data = '0;
  logic        pix_user = 1'b0;
  logic        pix_last = 1'b0;
  logic        image_tready = 1'b0;
  logic [31:0] image_tdata;
  logic        image_tvalid;
  logic        image_tlast;
  logic        image_tuser;
  logic        pix_credit;
  logic        port_busy;

  image_tx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_user     (pix_user),
    .pix_last     (pix_last),
    .image_tready (image_tready),
    .image_tdata  (image_tdata),
    .image_tvalid (image_tvalid),
    .image_tlast  (image_tlast),
    .image_tuser  (image_tuser),
    .pix_credit   (pix_credit),
    .port_busy    (port_busy)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // Source with 16 credits
  int          send_percent = 100;
  int          ready_percent = 100;
  int          credits;
  int          sent;
  int          taken;
  int          credits_back;
  logic [33:0] in_flight [$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      credits = 16;
      in_flight.delete();
    end else begin
      automatic logic [33:0] beat;
      if (pix_credit) begin
        credits++;
        credits_back++;
      end
      pix_valid <= 1'b0;
      if (credits > 0 && $urandom_range(1, 100) <= send_percent) begin
        beat = {sent % 64 == 63, sent % 64 == 0, $urandom};
        credits--;
        sent++;
        in_flight.push_back(beat);
        pix_valid <= 1'b1;
        {pix_last, pix_user, pix_data} <= beat;
      end
    end
  end

  // Sink and port rules
  logic        held_valid;
  logic [33:0] held_beat;
  logic        taken_previous;
  int          written;
  int          burst_length;
  int          longest_burst;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_tready <= 1'b0;
      held_valid <= 1'b0;
      taken_previous <= 1'b0;
      written = 0;
      taken = 0;
    end else begin
      automatic logic [33:0] expected;
      automatic int outstanding = written - taken;
      image_tready <= ($urandom_range(1, 100) <= ready_percent);
      if (held_valid && (!image_tvalid || {image_tlast, image_tuser, image_tdata} != held_beat)) begin
        fail("beat withdrawn or changed before it was taken");
      end
      if (port_busy != (outstanding != 0)) begin
        fail($sformatf("port_busy %0d with %0d beats held", port_busy, outstanding));
      end
      if (pix_credit != taken_previous) begin
        fail("pix_credit does not follow the beat taken");
      end
      held_valid <= image_tvalid && !image_tready;
      held_beat <= {image_tlast, image_tuser, image_tdata};
      taken_previous <= image_tvalid && image_tready;
      if (pix_valid) begin
        written++;
      end
      if (image_tvalid && image_tready) begin
        taken++;
        burst_length++;
        if (burst_length > longest_burst) begin
          longest_burst = burst_length;
        end
        expected = in_flight.pop_front();
        if ({image_tlast, image_tuser, image_tdata} != expected) begin
          fail($sformatf("beat %0d: got %09h, expected %09h", taken,
                         {image_tlast, image_tuser, image_tdata}, expected));
        end
      end else begin
        burst_length = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n && image_tvalid) begin
      fail("image_tvalid during reset");
    end
  end

  task automatic run_phase(input string name, input int send, input int ready, input int cycles);
    automatic int start_count = taken;
    send_percent = send;
    ready_percent = ready;
    repeat (cycles) @(negedge clk);
    $display("%s: %0d beats", name, taken - start_count);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Full rate both sides
    longest_burst = 0;
    run_phase("full rate", 100, 100, 2000);
    if (longest_burst < 1900) begin
      fail($sformatf("longest burst at full rate %0d beats", longest_burst));
    end

    run_phase("random back-pressure", 100, 40, 4000);
    run_phase("sparse sink", 100, 5, 4000);
    run_phase("sparse source", 20, 90, 4000);
    run_phase("both random", 60, 60, 4000);

    // rst_n in mid-traffic withdraws the beat; the port works from the first cycle after
    @(negedge clk);
    while (!(image_tvalid && !image_tready)) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    #1;
    if (image_tvalid || port_busy) begin
      fail("reset did not clear the port");
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_phase("after reset", 100, 70, 4000);

    send_percent = 0;
    ready_percent = 100;
    repeat (40) @(negedge clk);
    if (in_flight.size() != 0 || port_busy || credits != 16) begin
      fail("beats or credits left over");
    end
    $display("sent %0d, credits back %0d", sent, credits_back);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 100000);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
