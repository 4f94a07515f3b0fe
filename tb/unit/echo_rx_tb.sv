// Unit bench of echo_rx: framing, drops, credits, resets and isolation
`timescale 1ns/1ps
module echo_rx_tb;

  localparam real PERIOD = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = !clk;

  // Power-up reset, asserted before the first edge
  initial #1 rst_n = 1'b0;

  logic [31:0] echo_tdata = '0;
  logic        echo_tvalid = 1'b0;
  logic        echo_tlast = 1'b0;
  logic        echo_tready;
  logic        ctrl_enable = 1'b1;
  logic        sw_ready = 1'b1;
  logic        sw_reset = 1'b0;
  logic [1:0]  free_count;
  logic [1:0]  claim_count;
  logic        fill_valid;
  logic        fill_header;
  logic [31:0] fill_data;
  logic        fill_commit;
  logic        fill_abort;
  logic        ping_dropped;

  echo_rx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .echo_tdata   (echo_tdata),
    .echo_tvalid  (echo_tvalid),
    .echo_tlast   (echo_tlast),
    .echo_tready  (echo_tready),
    .ctrl_enable  (ctrl_enable),
    .sw_ready     (sw_ready),
    .sw_reset     (sw_reset),
    .free_count   (free_count),
    .claim_count  (claim_count),
    .fill_valid   (fill_valid),
    .fill_header  (fill_header),
    .fill_data    (fill_data),
    .fill_commit  (fill_commit),
    .fill_abort   (fill_abort),
    .ping_dropped (ping_dropped)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  function automatic logic [31:0] beat_data(input int id, input int index);
    return {8'(id), 8'(index >> 8) ^ 8'h5a, 16'(index)};
  endfunction

  // Port rules
  logic sw_ready_previous;
  int   drops;
  int   drop_width;
  int   commit_pulses;

  always @(posedge clk) begin
    if (!rst_n && echo_tready) begin
      fail("ready during rst_n");
    end
    if (rst_n && echo_tready && !sw_ready_previous) begin
      fail("ready while the switched domain was not ready");
    end
    if (rst_n && echo_tready && !sw_ready) begin
      fail("ready in a cycle in which the switched domain is not ready");
    end
    sw_ready_previous <= sw_ready;
    if (rst_n && fill_commit) begin
      commit_pulses++;
    end
    // Back-to-back drops make one long pulse, two cycles per drop.
    if (ping_dropped) begin
      drop_width++;
    end else begin
      if (drop_width % 2 != 0) begin
        fail($sformatf("ping_dropped lasted %0d cycles", drop_width));
      end
      drops += drop_width / 2;
      drop_width = 0;
    end
  end

  // Fill bus as it leaves echo_rx
  bit ping_open;
  int open_samples;
  int open_id;
  int commits;
  int aborts;
  int stray_aborts;
  int forwarded;
  int headers_sent;

  // Ping buffers behind a fill pipe of claim_delay stages. A buffer is claimed
  // by its header at the end of the pipe and freed some time after its ping is
  // committed, or at once by an abort. The levels change on the edge of the
  // claim or free, as the buffer states do.
  typedef struct packed {
    logic valid;
    logic header;
    logic commit;
    logic aborted;
  } fill_entry_t;

  fill_entry_t fill_pipe [$];
  int          claim_delay = 2;
  bit          buffer_filling;
  int          buffers_full;
  int          headers_claimed;
  int          free_timers [$];
  bit          hold_frees;
  bit          free_request;
  logic [1:0]  store_free = 2'd2;
  logic [1:0]  store_claims = '0;
  bit          levels_clamped;

  // Isolation clamps both levels to zero
  assign free_count = levels_clamped ? 2'd0 : store_free;
  assign claim_count = levels_clamped ? 2'd0 : store_claims;

  function automatic int buffers_free();
    return 2 - buffers_full - int'(buffer_filling);
  endfunction

  // Credits as echo_rx should see them with the levels unclamped
  function automatic int credits();
    return buffers_free() - (headers_sent - headers_claimed);
  endfunction

  function automatic bit store_idle();
    foreach (fill_pipe[n]) begin
      if (fill_pipe[n].valid || fill_pipe[n].aborted) begin
        return 1'b0;
      end
    end
    return !buffer_filling && buffers_full == 0 && headers_sent == headers_claimed;
  endfunction

  task automatic reset_store();
    fill_pipe.delete();
    free_timers.delete();
    buffer_filling = 1'b0;
    buffers_full = 0;
    headers_sent = 0;
    headers_claimed = 0;
    free_request = 1'b0;
    ping_open = 1'b0;
    store_free <= 2'd2;
    store_claims <= '0;
  endtask

  task automatic watch_fill_bus();
    if (fill_abort) begin
      if (fill_valid) begin
        fail("abort together with a beat");
      end
      if (ping_open) begin
        ping_open = 1'b0;
        aborts++;
      end else begin
        stray_aborts++;
      end
    end
    if (fill_valid) begin
      forwarded++;
    end
    if (fill_valid && fill_header) begin
      if (ping_open) begin
        fail("header while a ping is open");
      end
      if (credits() < 1) begin
        fail("header sent with no free buffer");
      end
      headers_sent++;
      ping_open = 1'b1;
      open_samples = 0;
      open_id = int'(fill_data[31:24]);
      if (fill_data != beat_data(open_id, 0)) begin
        fail("header data");
      end
    end else if (fill_valid) begin
      if (!ping_open) begin
        fail("sample outside a ping");
      end
      open_samples++;
      if (open_samples > 256) begin
        fail("more than 256 samples forwarded");
      end
      if (fill_data != beat_data(open_id, open_samples)) begin
        fail($sformatf("ping %0d sample %0d data %08h", open_id, open_samples, fill_data));
      end
    end
    if (fill_commit) begin
      if (!fill_valid || !ping_open || open_samples != 256) begin
        fail("commit of an incomplete ping");
      end
      ping_open = 1'b0;
      commits++;
    end
  endtask

  task automatic run_store();
    fill_entry_t entry;

    // Pipe to the buffers
    fill_pipe.push_back('{fill_valid, fill_header, fill_commit, fill_abort});
    while (fill_pipe.size() > claim_delay) begin
      entry = fill_pipe.pop_front();
      if (entry.valid && entry.header) begin
        if (buffer_filling) begin
          fail("header reached the buffers while one is filling");
        end else if (buffers_full == 2) begin
          fail("header with no free buffer");
        end else begin
          buffer_filling = 1'b1;
          headers_claimed++;
        end
      end
      if (entry.valid && entry.commit && buffer_filling) begin
        buffer_filling = 1'b0;
        buffers_full++;
        free_timers.push_back($urandom_range(40, 300));
      end
      if (entry.aborted && buffer_filling) begin
        buffer_filling = 1'b0;
      end
    end

    // Transform and scatter, oldest buffer first
    if (free_request && buffers_full != 0) begin
      void'(free_timers.pop_front());
      buffers_full--;
      free_request = 1'b0;
    end else if (free_timers.size() != 0 && !hold_frees) begin
      if (free_timers[0] == 0) begin
        void'(free_timers.pop_front());
        buffers_full--;
      end else begin
        free_timers[0]--;
      end
    end

    store_free <= 2'(buffers_free());
    store_claims <= 2'(headers_claimed);
  endtask

  // A header that waits with the switched domain ready, enabled and a credit
  // free for three cycles has lost that credit. A drop holds ready for one
  // cycle and a new credit takes one more to reach ready.
  int credit_stall;

  function automatic bit header_beat(input logic [31:0] data);
    logic [31:0] header = beat_data(0, 0);
    return data[23:0] == header[23:0];
  endfunction

  task automatic check_credit_use();
    if (sw_ready && sw_ready_previous && ctrl_enable && echo_tvalid && !echo_tready
        && header_beat(echo_tdata) && credits() > 0) begin
      credit_stall++;
      if (credit_stall == 3) begin
        fail($sformatf("header waits with %0d credits free", credits()));
      end
    end else begin
      credit_stall = 0;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || sw_reset) begin
      credit_stall = 0;
      reset_store();
    end else begin
      check_credit_use();
      watch_fill_bus();
      run_store();
    end
  end

  // Source: holds a beat until it is taken and, once a header is in,
  // expects every other beat of the ping to be taken at once.
  int  gap_percent = 0;
  bit  samples_wait_ok;
  bit  ping_disturbed;
  int  header_wait;
  int  id = 1;
  int  fork_id;
  int  beats_seen;
  int  wait_at_release;

  // Called at a falling edge; returns at the falling edge after the last beat
  // was taken, so that the next ping can follow without a gap.
  task automatic send_ping(input int id, input int tlast_index);
    automatic int index = 0;
    automatic bit taken;
    header_wait = 0;
    forever begin
      if (!echo_tvalid && $urandom_range(1, 100) > gap_percent) begin
        echo_tvalid = 1'b1;
        echo_tdata = beat_data(id, index);
        echo_tlast = (index == tlast_index);
      end
      taken = echo_tvalid && echo_tready;
      if (echo_tvalid && !echo_tready) begin
        if (index == 0) begin
          header_wait++;
        end else if (sw_ready && sw_ready_previous && rst_n && !samples_wait_ok && !ping_disturbed) begin
          fail($sformatf("ping %0d beat %0d waited", id, index));
        end
      end
      @(negedge clk);
      if (taken) begin
        index++;
        echo_tvalid = 1'b0;
        echo_tlast = 1'b0;
        if (index > tlast_index) begin
          break;
        end
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_counts(input string name, input int want_commits, input int want_drops);
    idle(8);
    if (commits != want_commits || drops != want_drops) begin
      fail($sformatf("%s: %0d commits and %0d drops, expected %0d and %0d",
                     name, commits, drops, want_commits, want_drops));
    end else begin
      $display("%s: commits %0d, drops %0d", name, commits, drops);
    end
  endtask

  task automatic wait_all_free();
    while (!store_idle()) begin
      @(negedge clk);
    end
  endtask

  // Two pings go at once and a third waits until a buffer is freed
  task automatic expect_two_credits(input string name);
    int third;
    hold_frees = 1'b1;
    repeat (2) begin
      send_ping(id++, 256);
      if (header_wait > 2) begin
        fail($sformatf("%s: header waited %0d cycles with a free buffer", name, header_wait));
      end
    end
    third = id++;
    fork
      send_ping(third, 256);
      begin
        idle(200);
        if (header_wait < 190) begin
          fail($sformatf("%s: third header was taken without a free buffer", name));
        end
        hold_frees = 1'b0;
      end
    join
  endtask

  // Isolation alone, with the levels clamped from cycle clamp_from to clamp_until
  task automatic isolate(input int cycles, input int clamp_from, input int clamp_until);
    sw_ready = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      levels_clamped = n >= clamp_from && n < clamp_until;
      @(negedge clk);
    end
    levels_clamped = 1'b0;
    sw_ready = 1'b1;
  endtask

  task automatic switched_reset(input int cycles, input bit clamped);
    sw_ready = 1'b0;
    sw_reset = 1'b1;
    levels_clamped = clamped;
    idle(cycles);
    levels_clamped = 1'b0;
    sw_reset = 1'b0;
    sw_ready = 1'b1;
  endtask

  // Mostly whole pings, some cut short or too long
  function automatic int random_tlast();
    case ($urandom_range(0, 9))
      0: return $urandom_range(0, 1);
      1: return $urandom_range(2, 255);
      2: return $urandom_range(257, 300);
      default: return 256;
    endcase
  endfunction

  bit random_traffic;

  // Isolation or a switched reset at random times while random_traffic is set
  task automatic disturb();
    int cycles;
    while (random_traffic) begin
      repeat ($urandom_range(100, 2000)) begin
        if (random_traffic) begin
          @(negedge clk);
        end
      end
      if (!random_traffic) begin
        break;
      end
      ping_disturbed = 1'b1;
      cycles = $urandom_range(1, 40);
      if ($urandom_range(0, 3) == 0) begin
        switched_reset(cycles, 1'($urandom_range(0, 1)));
      end else if ($urandom_range(0, 1) == 0) begin
        isolate(cycles, 0, cycles);
      end else begin
        isolate(cycles, $urandom_range(0, cycles), $urandom_range(0, cycles));
      end
      ping_disturbed = 1'b1;
    end
  endtask

  initial begin
    // An access waits at the port from the first cycle after rst_n
    idle(3);
    echo_tvalid = 1'b1;
    echo_tdata = beat_data(id, 0);
    @(negedge clk);
    rst_n = 1'b1;
    send_ping(id++, 256);
    expect_counts("first cycle after rst_n", 1, 0);
    if (header_wait > 1) begin
      fail($sformatf("header after reset waited %0d cycles", header_wait));
    end

    // Normal pings with gaps
    gap_percent = 30;
    repeat (3) send_ping(id++, 256);
    expect_counts("normal pings", 4, 0);
    gap_percent = 0;
    wait_all_free();

    // Back-pressure: two buffers held, the third header waits
    hold_frees = 1'b1;
    send_ping(id++, 256);
    send_ping(id++, 256);
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(200);
        if (header_wait < 190) begin
          fail("third header was taken without a free buffer");
        end
        hold_frees = 1'b0;
      end
    join
    expect_counts("credit back-pressure", 7, 0);
    wait_all_free();

    // Short pings return their credit: one buffer held, two short pings, one full
    hold_frees = 1'b1;
    send_ping(id++, 256);
    send_ping(id++, 100);
    send_ping(id++, 1);
    send_ping(id++, 256);
    if (aborts != 2) begin
      fail($sformatf("%0d aborts after two short pings", aborts));
    end
    hold_frees = 1'b0;
    expect_counts("short pings", 9, 2);
    wait_all_free();

    // Headers with tlast back to back are dropped one by one
    hold_frees = 1'b1;
    send_ping(id++, 256);
    repeat (3) send_ping(id++, 0);
    send_ping(id++, 256);
    if (aborts != 2) begin
      fail("a header with tlast was forwarded");
    end
    hold_frees = 1'b0;
    expect_counts("header with tlast", 11, 5);
    wait_all_free();

    // Long ping: 256 samples in, no commit, abort at the late tlast
    send_ping(id++, 300);
    idle(4);
    if (aborts != 3) begin
      fail("long ping not aborted");
    end
    send_ping(id++, 256);
    expect_counts("long ping", 12, 6);
    wait_all_free();

    // CTRL.ENABLE low holds headers but not samples
    ctrl_enable = 1'b0;
    idle(1);
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(60);
        if (header_wait < 55) begin
          fail("header taken while disabled");
        end
        ctrl_enable = 1'b1;
        idle(100);
        ctrl_enable = 1'b0;
      end
    join
    ctrl_enable = 1'b1;
    expect_counts("enable", 13, 6);
    wait_all_free();

    // rst_n mid-ping, and a new header waiting from the first cycle after it
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(120);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    echo_tvalid = 1'b1;
    echo_tdata = beat_data(id, 0);
    echo_tlast = 1'b0;
    idle(4);
    rst_n = 1'b1;
    send_ping(id++, 256);
    expect_counts("rst_n mid-ping", 14, 6);
    wait_all_free();

    // Switched reset mid-ping: the rest of the ping is dropped after release
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(90);
        sw_ready = 1'b0;
        sw_reset = 1'b1;
        idle(20);
        sw_reset = 1'b0;
        beats_seen = forwarded;
        sw_ready = 1'b1;
      end
    join
    idle(4);
    if (forwarded != beats_seen) begin
      fail("beats of the interrupted ping forwarded after release");
    end
    send_ping(id++, 256);
    expect_counts("switched reset mid-ping", 15, 7);

    // Isolation alone mid-ping: the abort frees the open buffer
    wait_all_free();
    samples_wait_ok = 1'b1;
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(150);
        isolate(30, 0, 30);
      end
    join
    samples_wait_ok = 1'b0;
    if (ping_open || !store_idle()) begin
      fail("open buffer left after isolation mid-ping");
    end
    send_ping(id++, 256);
    expect_counts("isolation mid-ping", 16, 8);
    wait_all_free();

    // Switched domain away between pings: nothing is lost
    isolate(10, 0, 10);
    send_ping(id++, 256);
    expect_counts("not ready between pings", 17, 8);
    wait_all_free();

    // sw_ready falls in the cycle in which a header is offered. The header
    // waits until the domain is ready again, and its ping is used.
    @(negedge clk);
    while (!echo_tready) begin
      @(negedge clk);
    end
    sw_ready = 1'b0;
    sw_reset = 1'b1;
    // The source looks at echo_tready once the fall of sw_ready has reached it.
    #0.001;
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(6);
        sw_reset = 1'b0;
        sw_ready = 1'b1;
      end
    join
    expect_counts("not ready as a header is offered", 18, 8);
    wait_all_free();

    // Isolation alone with a header on its way. While the levels read 0, the
    // header is claimed, its ping is aborted and the other buffer is freed.
    claim_delay = 4;
    hold_frees = 1'b1;
    send_ping(id++, 256);
    samples_wait_ok = 1'b1;
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        while (!(fill_valid && fill_header)) begin
          @(negedge clk);
        end
        sw_ready = 1'b0;
        levels_clamped = 1'b1;
        idle(10);
        if (headers_claimed != headers_sent || buffers_free() != 1) begin
          fail("header not claimed and aborted while isolated");
        end
        free_request = 1'b1;
        idle(30);
        if (buffers_free() != 2) begin
          fail("buffers not freed while isolated");
        end
        levels_clamped = 1'b0;
        sw_ready = 1'b1;
      end
    join
    samples_wait_ok = 1'b0;
    expect_counts("isolation with a header on its way", 19, 9);
    expect_two_credits("credits after isolation with a header on its way");
    expect_counts("credits after isolation with a header on its way", 22, 9);
    wait_all_free();
    claim_delay = 2;

    // Isolation alone between pings, with both buffers full and a header
    // waiting. A buffer is freed while the levels read 0, which must give
    // exactly one credit after release.
    hold_frees = 1'b1;
    send_ping(id++, 256);
    send_ping(id++, 256);
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(20);
        sw_ready = 1'b0;
        idle(5);
        levels_clamped = 1'b1;
        idle(10);
        free_request = 1'b1;
        idle(20);
        levels_clamped = 1'b0;
        idle(5);
        wait_at_release = header_wait;
        sw_ready = 1'b1;
      end
    join
    if (header_wait < 55) begin
      fail("header taken before its buffer was freed");
    end
    if (header_wait > wait_at_release + 3) begin
      fail($sformatf("header waited %0d cycles after isolation", header_wait - wait_at_release));
    end
    fork_id = id++;
    fork
      send_ping(fork_id, 256);
      begin
        idle(200);
        if (header_wait < 190) begin
          fail("isolation gave a credit with no free buffer");
        end
        hold_frees = 1'b0;
      end
    join
    expect_counts("isolation with a buffer freed", 26, 9);
    wait_all_free();

    // Random traffic, claim delays and random frees, with isolation and
    // switched resets at random times. Every ping ends in one commit or drop.
    for (int delay = 0; delay <= 4; delay++) begin
      int commits_before;
      int drops_before;

      claim_delay = delay;
      commits_before = commit_pulses;
      drops_before = drops;
      random_traffic = 1'b1;
      fork
        begin
          repeat (24) begin
            gap_percent = $urandom_range(0, 40);
            ping_disturbed = 1'b0;
            send_ping(id++, random_tlast());
          end
          random_traffic = 1'b0;
        end
        disturb();
      join
      gap_percent = 0;
      idle(8);
      if (commit_pulses - commits_before + drops - drops_before != 24) begin
        fail($sformatf("claim delay %0d: 24 pings ended in %0d commits and %0d drops", delay,
                       commit_pulses - commits_before, drops - drops_before));
      end else begin
        $display("random traffic, claim delay %0d: commits %0d, drops %0d", delay,
                 commit_pulses - commits_before, drops - drops_before);
      end
      wait_all_free();
    end
    claim_delay = 2;
    ping_disturbed = 1'b0;
    expect_two_credits("credits after random traffic");

    idle(400);
    if (!store_idle() || ping_open) begin
      fail("buffers left in use");
    end
    $display("aborts %0d, stray aborts %0d", aborts, stray_aborts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 300000);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
