// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST data register.
// TDO and its enable are registered on the rising edge of tck from the next
// state, so they carry the values the standard launches half a period later.
// The MBIST select and start cross into clk through synchronizers here, and
// the test status comes back as fail bits qualified by a synchronized done.

module tap (
  input  logic       tap_tck,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  input  logic       tap_trst_n,
  input  logic       clk,
  input  logic       mbist_done,
  input  logic [9:0] mbist_fail,
  output logic       tap_tdo,
  output logic       tap_tdo_en,
  output logic       mbist_select,
  output logic       mbist_start
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0]  INSTR_IDCODE = 4'b0001;
  localparam logic [3:0]  INSTR_MBIST  = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h15AF_0001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic        mbist_instruction;
  logic        start_toggle;
  logic        start_wait;
  logic        start_request;
  logic        done_synced;
  logic [9:0]  fail_synced;
  logic        done_valid;
  logic        done_seen;
  logic        done_held;
  logic [9:0]  fail_held;
  logic [9:0]  fail_shown;
  logic        start_synced;
  logic        start_seen;
  logic        tdo_next;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Instruction register
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tap_tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    instruction_next = instruction;
    if (state_next == TEST_LOGIC_RESET) begin
      instruction_next = INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end
  end

  // Data registers
  // One shift register serves every instruction, and TDI enters at the top
  // of the selected register's length.
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE: dr_shift_next = IDCODE_VALUE;
        INSTR_MBIST:  dr_shift_next = {20'd0, fail_shown, |fail_shown, done_held};
        default:      dr_shift_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE: dr_shift_next = {tap_tdi, dr_shift[31:1]};
        INSTR_MBIST:  dr_shift_next = {20'd0, tap_tdi, dr_shift[11:1]};
        default:      dr_shift_next = {31'd0, tap_tdi};
      endcase
    end
  end

  assign start_request = (state == UPDATE_DR) && (instruction == INSTR_MBIST) && dr_shift[0];

  // Test data out
  always_comb begin
    case (state_next)
      SHIFT_IR: tdo_next = ir_shift_next[0];
      SHIFT_DR: tdo_next = dr_shift_next[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  // Registers on tck
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state             <= TEST_LOGIC_RESET;
      instruction       <= INSTR_IDCODE;
      ir_shift          <= 4'b0001;
      dr_shift          <= '0;
      mbist_instruction <= 1'b0;
      start_toggle      <= 1'b0;
      tap_tdo           <= 1'b0;
      tap_tdo_en        <= 1'b0;
    end else begin
      state             <= state_next;
      instruction       <= instruction_next;
      ir_shift          <= ir_shift_next;
      dr_shift          <= dr_shift_next;
      mbist_instruction <= (instruction_next == INSTR_MBIST);
      tap_tdo           <= tdo_next;
      tap_tdo_en        <= (state_next == SHIFT_IR) || (state_next == SHIFT_DR);

      if (start_request) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  // Test status into tck
  // The fail bits are steady before done rises, so they are taken as a set at
  // the first edge at which the synchronized done is high. rst_n can drop done
  // and every fail bit at any time, and each first stage may resolve that fall
  // either way, so done shows one edge later and only if it is still high.
  // The fail bits show only with done, and both clear at the same edge. After
  // a start the old done is ignored until the synchronized done is seen low.
  sync_2ff u_done_sync (
    .clk      (tap_tck),
    .rst_n    (tap_trst_n),
    .data_in  (mbist_done),
    .data_out (done_synced)
  );

  for (genvar macro = 0; macro < 10; macro++) begin : gen_fail_sync
    sync_2ff u_fail_sync (
      .clk      (tap_tck),
      .rst_n    (tap_trst_n),
      .data_in  (mbist_fail[macro]),
      .data_out (fail_synced[macro])
    );
  end

  assign done_valid = done_synced && !start_wait && !start_request;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      start_wait <= 1'b0;
      done_seen  <= 1'b0;
      done_held  <= 1'b0;
      fail_held  <= '0;
    end else begin
      if (start_request) begin
        start_wait <= 1'b1;
      end else if (!done_synced) begin
        start_wait <= 1'b0;
      end

      done_seen <= done_valid;
      done_held <= done_valid && done_seen;

      if (!done_valid) begin
        fail_held <= '0;
      end else if (!done_seen) begin
        fail_held <= fail_synced;
      end
    end
  end

  assign fail_shown = done_held ? fail_held : '0;

  // Select and start into clk
  // tap_trst_n clears these clk registers at once and releases them through
  // its own synchronizer, like every other reset of the block.
  logic trst_clk_n;

  sync_2ff u_trst_sync (
    .clk      (clk),
    .rst_n    (tap_trst_n),
    .data_in  (1'b1),
    .data_out (trst_clk_n)
  );

  sync_2ff u_select_sync (
    .clk      (clk),
    .rst_n    (trst_clk_n),
    .data_in  (mbist_instruction),
    .data_out (mbist_select)
  );

  sync_2ff u_start_sync (
    .clk      (clk),
    .rst_n    (trst_clk_n),
    .data_in  (start_toggle),
    .data_out (start_synced)
  );

  always_ff @(posedge clk or negedge trst_clk_n) begin
    if (!trst_clk_n) begin
      start_seen  <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      start_seen  <= start_synced;
      mbist_start <= start_synced ^ start_seen;
    end
  end

endmodule
