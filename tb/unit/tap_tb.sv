// Unit bench of tap, driven bit by bit with TDO sampled at rising tck edges
`timescale 1ns/1ps

module tap_tb;

  logic       tap_tck = 1'b0;
  logic       tap_tms = 1'b1;
  logic       tap_tdi = 1'b0;
  logic       tap_trst_n = 1'b1;
  logic       clk = 1'b0;
  logic       mbist_done = 1'b0;
  logic [9:0] mbist_fail = '0;
  logic       tap_tdo;
  logic       tap_tdo_en;
  logic       mbist_select;
  logic       mbist_start;

  int         errors = 0;
  int         start_pulses = 0;
  int         busy_cycles = 0;
  logic [9:0] fail_pattern = 10'b10_0010_0100;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR_SCAN, CAPTURE_DR, SHIFT_DR,
    EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR, SELECT_IR_SCAN, CAPTURE_IR,
    SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t model_state = TEST_LOGIC_RESET;

  always #4.3475 clk = !clk;

  tap dut (.*);

  // Memory test stand-in on clk
  always @(posedge clk) begin
    if (mbist_start) begin
      start_pulses++;
      if (mbist_done || busy_cycles == 0) begin
        mbist_done  <= 1'b0;
        mbist_fail  <= '0;
        busy_cycles <= 60;
      end
    end else if (busy_cycles > 0) begin
      busy_cycles <= busy_cycles - 1;
      if (busy_cycles == 30) begin
        mbist_fail <= fail_pattern;
      end
      if (busy_cycles == 1) begin
        mbist_done <= 1'b1;
      end
    end
    if (mbist_start && !mbist_select) begin
      $error("start without select");
      errors++;
    end
  end

  // TDO and its enable change only after rising tck edges
  always @(tap_tdo or tap_tdo_en) begin
    if ($time > 0 && tap_trst_n && tap_tck !== 1'b1) begin
      $error("tdo changed while tck is low");
      errors++;
    end
  end

  // Reference state machine
  function automatic state_t next_state(state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  // One tck cycle
  // TMS and TDI change while tck is low, and TDO is sampled just before the
  // rising edge, as a board would sample it.
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #24;
    tdo = tap_tdo;
    if (tap_tdo_en !== ((model_state == SHIFT_DR) || (model_state == SHIFT_IR))) begin
      $error("tdo_en %b in state %s", tap_tdo_en, model_state.name());
      errors++;
    end
    #1;
    tap_tck = 1'b1;
    model_state = next_state(model_state, tms);
    #25;
    tap_tck = 1'b0;
  endtask

  task automatic idle(input int cycles);
    logic tdo;
    repeat (cycles) step(1'b0, 1'b0, tdo);
  endtask

  // Shift from Run-Test/Idle through a register and back to Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    step(1'b1, 1'b0, tdo);
    if (instruction) begin
      step(1'b1, 1'b0, tdo);
    end
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    scan(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== 4'b0001) begin
      $error("Capture-IR gave %b", captured[3:0]);
      errors++;
    end
  endtask

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $error("%s: %h, expected %h", name, actual, expected);
      errors++;
    end
  endtask

  logic [31:0] captured;
  logic        tdo;
  int          pulses_before;

  initial begin
    #1;
    tap_trst_n = 1'b0;
    #100;
    tap_trst_n = 1'b1;
    #100;
    check("select after trst", 32'(mbist_select), 0);
    step(1'b0, 1'b0, tdo);

    // IDCODE after reset, with a pause in the middle
    scan(1'b0, 32, 32'h0, captured);
    check("IDCODE", captured, 32'h15AF_0001);

    // BYPASS for 1111 and an unused code
    load_instruction(4'b1111);
    scan(1'b0, 9, 32'h1AB, captured);
    check("BYPASS 1111", captured[8:0], {8'hAB, 1'b0});
    load_instruction(4'b0101);
    scan(1'b0, 9, 32'h155, captured);
    check("BYPASS 0101", captured[8:0], {8'h55, 1'b0});

    // IDCODE again by instruction
    load_instruction(4'b0001);
    scan(1'b0, 32, 32'hFFFF_FFFF, captured);
    check("IDCODE by instruction", captured, 32'h15AF_0001);

    // IDCODE selected by Test-Logic-Reset through TMS
    load_instruction(4'b1111);
    repeat (5) step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    scan(1'b0, 32, 32'h0, captured);
    check("IDCODE after five TMS ones", captured, 32'h15AF_0001);

    // MBIST select, capture and start
    load_instruction(4'b1000);
    repeat (3) @(posedge clk);
    check("select", 32'(mbist_select), 1);
    scan(1'b0, 12, 32'h0, captured);
    check("MBIST capture before start", captured[11:0], 12'h000);
    pulses_before = start_pulses;
    scan(1'b0, 12, 32'h001, captured);
    idle(1);
    check("one start pulse", start_pulses - pulses_before, 1);
    scan(1'b0, 12, 32'h000, captured);
    check("MBIST capture while running", captured[11:0], 12'h000);
    idle(20);
    scan(1'b0, 12, 32'h000, captured);
    check("MBIST capture when done", captured[11:0], {fail_pattern, 1'b1, 1'b1});
    check("no start for bit 0 = 0", start_pulses - pulses_before, 1);

    // Restart hides the old result until the new run is done
    fail_pattern = 10'b00_0000_0000;
    scan(1'b0, 12, 32'hFFF, captured);
    check("capture in the start scan", captured[11:0], {10'b10_0010_0100, 1'b1, 1'b1});
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    check("capture right after start", dut.dr_shift[11:0], 12'h000);
    step(1'b0, 1'b0, tdo);
    check("two start pulses", start_pulses - pulses_before, 2);
    idle(20);
    scan(1'b0, 12, 32'h000, captured);
    check("MBIST capture, second run", captured[11:0], 12'h001);

    // Leaving the instruction drops the select
    load_instruction(4'b0001);
    repeat (3) @(posedge clk);
    check("select after leaving", 32'(mbist_select), 0);

    // tap_trst_n in the middle of a scan
    load_instruction(4'b1000);
    repeat (3) @(posedge clk);
    check("select again", 32'(mbist_select), 1);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b1, tdo);
    #3;
    tap_trst_n = 1'b0;
    model_state = TEST_LOGIC_RESET;
    #2;
    check("tdo_en at trst", 32'(tap_tdo_en), 0);
    #40;
    tap_trst_n = 1'b1;
    check("select at trst", 32'(mbist_select), 0);
    step(1'b0, 1'b0, tdo);
    scan(1'b0, 32, 32'h0, captured);
    check("IDCODE after trst", captured, 32'h15AF_0001);

    if (errors == 0) begin
      $display("PASS tap_tb");
    end else begin
      $display("FAIL tap_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
