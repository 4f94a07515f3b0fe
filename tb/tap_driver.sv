// IEEE 1149.1 driver with its own free-running TCK

`timescale 1ns/1ps

module tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo,
  input  logic tdo_en
);

  import tb_pkg::*;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  real period_ns = 50.0;
  bit running = 1'b1;
  bit state_known = 1'b0;
  tap_state_t state = TEST_LOGIC_RESET;
  logic tdo_seen = 1'b0;
  logic tdo_en_seen = 1'b0;
  event drive_point;
  event sample_point;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
      default:          return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TMS and TDI change after the falling edge, and TDO is taken just
  // before the rising edge, which is where a board samples it.
  initial begin
    #($urandom_range(9999) / 2000.0);
    forever begin
      if (!running) begin
        #(period_ns);
      end else begin
        tck = 1'b0;
        -> drive_point;
        #(period_ns / 2.0 - 0.5);
        tdo_seen = tdo;
        tdo_en_seen = tdo_en;
        if (state_known && trst_n) begin
          if (tdo_en !== (state == SHIFT_DR || state == SHIFT_IR))
            error($sformatf("tap_tdo_en is %b in TAP state %s", tdo_en, state.name()));
        end
        if (!trst_n) begin
          state = TEST_LOGIC_RESET;
          state_known = 1'b1;
          if (tdo_en !== 1'b0)
            error("tap_tdo_en is high while tap_trst_n is asserted");
        end else begin
          state = next_state(state, tms);
        end
        -> sample_point;
        #0.5;
        tck = 1'b1;
        #(period_ns / 2.0);
      end
    end
  end

  // One TCK cycle; TDO as seen at its rising edge
  task automatic clock(input logic select, input logic data, output logic seen);
    @(drive_point);
    tms = select;
    tdi = data;
    @(sample_point);
    seen = tdo_seen;
  endtask

  task automatic clocks(input logic select, input int count);
    logic seen;
    repeat (count) clock(select, 1'b0, seen);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    clocks(1'b1, 5);
    clocks(1'b0, 1);
  endtask

  task automatic go_idle();
    if (state != RUN_TEST_IDLE) begin
      if (state != TEST_LOGIC_RESET)
        clocks(1'b1, 5);
      clocks(1'b0, 1);
    end
  endtask

  task automatic pulse_trst(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // Shift the instruction register from Run-Test/Idle and back; returns what Capture-IR loaded
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic seen;
    go_idle();
    clocks(1'b1, 2);
    clocks(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], seen);
      captured[i] = seen;
    end
    clocks(1'b1, 1);
    clocks(1'b0, 1);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001)
      error($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // Shift length bits of the data register, LSB first, and update
  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic seen;
    go_idle();
    clocks(1'b1, 1);
    clocks(1'b0, 2);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], seen);
      data_out[i] = seen;
    end
    clocks(1'b1, 1);
    clocks(1'b0, 1);
  endtask

  // From Exit1 through Pause for count clocks to Exit2
  task automatic pause(input int count);
    clocks(1'b0, count);
    clocks(1'b1, 1);
  endtask

  // As shift_dr, but Shift-DR is left for Pause-DR after first_part bits and
  // entered again from Exit2-DR. With pause_at_end the update also comes
  // from Exit2-DR.
  task automatic shift_dr_paused(input logic [63:0] data_in, input int length, input int first_part,
                                 input int pause_clocks, input bit pause_at_end, output logic [63:0] data_out);
    logic seen;
    go_idle();
    clocks(1'b1, 1);
    clocks(1'b0, 2);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == first_part - 1 || i == length - 1, data_in[i], seen);
      data_out[i] = seen;
      if (i == first_part - 1 && i != length - 1) begin
        pause(pause_clocks);
        clocks(1'b0, 1);
      end
    end
    if (pause_at_end)
      pause(pause_clocks);
    clocks(1'b1, 1);
    clocks(1'b0, 1);
  endtask

  // Enter Shift-DR and shift only count bits, staying in Shift-DR
  task automatic shift_dr_partial(input int count);
    logic seen;
    go_idle();
    clocks(1'b1, 1);
    clocks(1'b0, 2);
    repeat (count) clock(1'b0, 1'b0, seen);
  endtask

endmodule
