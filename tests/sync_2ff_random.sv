// Two-flop synchronizer for testbenches, with a first stage that resolves a late input at random

`timescale 1ps/1ps

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  // An input that changed less than SETUP_PS before the clock edge puts the
  // first stage into its setup window, and the stage then takes 0 or 1 at
  // random, as a flop does that goes metastable and resolves either way.
  localparam longint SETUP_PS = 50;

  logic stage1_q;
  logic stage2_q;

  // Random source
  // Every instance has a generator of its own, seeded by +seed and its path,
  // so that the first stages of a bus resolve independently.
  int unsigned random_state;
  int unsigned seed = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Input skew
  // +sync_skew_ns=MAX delays the input of every instance by its own amount
  // between 0 and MAX, drawn again at each reset. It models the paths into
  // the synchronizers, such as the west clamp's done and fail outputs, which
  // are each bounded to one clk period with no bound on their skew.
  real    skew_max_ns = 0.0;
  longint skew_max_ps = 0;
  longint delay_ps = 0;

  function automatic void draw_delay();
    delay_ps = skew_max_ps == 0 ? 0 : longint'(next_random() % (skew_max_ps + 1));
  endfunction

  initial begin
    string place;
    place = $sformatf("%m");
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h811C_9DC5;
    for (int i = 0; i < place.len(); i++)
      random_state = (random_state ^ int'(place.getc(i))) * 32'h0100_0193;
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    if ($value$plusargs("sync_skew_ns=%f", skew_max_ns))
      skew_max_ps = longint'(skew_max_ns * 1000.0);
    draw_delay();
  end

  always @(negedge rst_n)
    draw_delay();

  // Input history
  // Changes wait here until the clock edge that sees them through the delay.
  // An input that never changed, such as the constant of a reset
  // synchronizer, is taken as it stands, and before its first change an
  // input held the complement of its new value.
  longint change_time[$];
  logic   change_value[$];
  bit     changed = 1'b0;
  logic   settled;
  longint settled_time = -1_000_000;

  always @(data_in) begin
    if (!changed)
      settled = !data_in;
    change_time.push_back($time);
    change_value.push_back(data_in);
    changed = 1'b1;
  end

  function automatic logic first_stage_input();
    longint seen_time;
    seen_time = $time - delay_ps;
    while (change_time.size() > 0 && change_time[0] <= seen_time) begin
      settled = change_value.pop_front();
      settled_time = change_time.pop_front();
    end
    if (!changed)
      return data_in;
    if (seen_time - settled_time < SETUP_PS)
      return logic'((next_random() >> 16) & 1);
    return settled;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= first_stage_input();
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
