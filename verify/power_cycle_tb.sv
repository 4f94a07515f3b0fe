// Power cycle of the switched domain on the netlist, then a four-ping frame

`timescale 1ns/1ps

module power_cycle_tb;

  `include "harness.svh"
  `include "supply.svh"

  localparam string CASE_NAME = "overlap";
  localparam int OFF_CYCLES = 3000;
  localparam int FRAME_LIMIT = 120000;

  // Case files
  string cases_folder = "tests/cases";
  logic [43:0] case_registers[0:63];
  logic [32:0] case_echo[0:16383];
  logic [33:0] case_image[0:16383];
  logic [31:0] case_counts[0:3];
  int register_count;
  int beat_count;

  task automatic load_case(input string name);
    string folder = {cases_folder, "/", name};
    for (int i = 0; i < 4; i++)
      case_counts[i] = '1;
    $readmemh({folder, "/registers.hex"}, case_registers);
    $readmemh({folder, "/echo.hex"}, case_echo);
    $readmemh({folder, "/image.hex"}, case_image);
    $readmemh({folder, "/counts.hex"}, case_counts);
    register_count = int'(case_counts[0]);
    beat_count = int'(case_counts[1]);
    if (register_count > 64 || beat_count > 16384 || case_counts[2] !== 32'd1) begin
      error($sformatf("case %s could not be read from %s as one frame", name, folder));
      finish_run();
    end
  endtask

  // Supply and watch. Every port and always-on register is watched from the resets on.
  bit supply_on = 1'b1;
  int watched_outputs = 0;
  bit watch_state = 1'b0;

  // Off, every output of a switched cell or macro is forced unknown, and the switched registers and
  // memories lose their contents. On, the forces are released onto registers that start unknown.
  task automatic vdd_sw_off();
    int known;
    switched_outputs_off();
    switched_state_lost();
    supply_on = 1'b0;
    #0.1;
    known = switched_outputs_known();
    check(known == 0, $sformatf("%0d of %0d switched outputs are known while VDD_SW is off", known, SWITCHED_OUTPUTS));
    $display("VDD_SW off at %0.3f ns: %0d switched cells, %0d outputs, %0d registers and %0d macros",
             $realtime, SWITCHED_CELLS, SWITCHED_OUTPUTS, SWITCHED_STATE_CELLS, SWITCHED_MACROS);
  endtask

  task automatic vdd_sw_on();
    switched_state_lost();
    switched_outputs_on();
    supply_on = 1'b1;
    #0.1;
    $display("VDD_SW on at %0.3f ns: %0d of %0d switched registers unknown", $realtime, switched_state_unknown(),
             SWITCHED_STATE_CELLS);
  endtask

  // Ports and always-on registers, every clk cycle. The run ends at the first cycle that shows an unknown.
  always @(negedge clk) begin
    string when;
    int found;
    when = supply_on ? "with VDD_SW on" : "while VDD_SW is off";
    found = 0;
    found += unknown_outputs(watched_outputs, when);
    if (watch_state && $isunknown(always_on_state)) begin
      for (int i = 0; i < ALWAYS_ON_STATE; i++)
        if ($isunknown(always_on_state[i])) begin
          error($sformatf("always-on register %s is unknown %s", always_on_state_name[i], when));
          found++;
        end
    end
    if (found > 0)
      finish_run();
    if (!supply_on && echo_tready !== 1'b0)
      error("echo_tready is not low while VDD_SW is off");
  end

  initial begin
    logic [63:0] bits;
    longint start;

    fork
      begin
        #(3_000_000.0);
        error("watchdog: run still going after 3 ms");
        finish_run();
      end
    join_none
    void'($value$plusargs("cases=%s", cases_folder));
    load_case(CASE_NAME);

    // Resets, power-up and the first ping of a frame, which the power cycle cuts
    apply_resets();
    watched_outputs = OUTPUTS;
    watch_state = 1'b1;
    tap.shift_dr('0, 32, bits);
    power_up("first power-up");
    for (int i = 0; i < register_count; i++)
      cfg_master.write(case_registers[i][43:32], case_registers[i][31:0]);
    for (int i = 0; i < PING_BEATS; i++)
      echo.push(case_echo[i]);
    image.armed = 1'b1;
    wait_status(FRAME_OPEN, FRAME_OPEN, 3000, "first ping");
    repeat (1000) @(posedge clk);

    // Power-down order, then VDD_SW off
    power_down();
    watched_outputs = OUTPUTS;
    vdd_sw_off();

    // The always-on side serves while the switched one is off, and the echo port stays closed.
    start = cycle;
    echo.push(case_echo[0]);
    cfg_master.expect_read(ID_ADDR, ID_VALUE);
    cfg_master.expect_read(STATUS_ADDR, ISO_ACTIVE | RST_ACTIVE | HOLD_ACTIVE);
    cfg_master.write(IRQ_ENABLE_ADDR, 32'h3);
    cfg_master.expect_read(IRQ_ENABLE_ADDR, 32'h3);
    tap.shift_dr('0, 32, bits);
    check(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE while VDD_SW is off is 0x%08x", bits[31:0]));
    while (cycle - start < OFF_CYCLES)
      @(posedge clk);
    echo.flush();

    // VDD_SW on from unknown, then the power-up order and a whole frame
    vdd_sw_on();
    repeat (20) @(posedge clk);
    power_up("after the power cycle");
    if (error_count == 0)
      $display("RESULT: every port and %0d always-on register bits known through %0d cycles with VDD_SW off",
               ALWAYS_ON_STATE, OFF_CYCLES);
    for (int i = 0; i < register_count; i++)
      cfg_master.expect_read(case_registers[i][43:32], case_registers[i][31:0]);
    for (int i = 0; i < IMAGE_BEATS; i++)
      image.expected.push_back(case_image[i]);
    for (int i = 0; i < beat_count; i++)
      echo.push(case_echo[i]);
    start = cycle;
    while (image.frames_done < 1 && cycle - start < FRAME_LIMIT)
      @(posedge clk);
    if (image.frames_done < 1)
      error($sformatf("image not finished after %0d cycles, %0d beats taken", FRAME_LIMIT, image.frame_beat));
    else
      $display("RESULT: frame of %0d pings imaged in %0d cycles, %0d beats compared", beat_count / PING_BEATS,
               image.last_beat_cycle - start, image.beats_taken);
    wait_status(32'hFFFF_FFFF, 32'h0, 3000, "idle after the image");
    cfg_master.expect_read(FRAME_COUNT_ADDR, 32'h1);
    finish_run();
  end

endmodule
