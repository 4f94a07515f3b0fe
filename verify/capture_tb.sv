// Scan capture of sas_former, through the chains of the stitched netlist and by deposit in the synthesized one

`timescale 1ns/1ps

// Each load shifts in while the previous one shifts out, as on a tester. The script compares the results file.
module capture_tb;

  `include "capture_ports.svh"
  `include "capture_final.svh"

  localparam time PERIOD = 50ns;
  localparam time STROBE = PERIOD / 2 - 5ns;

  int loads;
  int cycles;
  int scan_file;
  int pins_file;
  int results;
  string name;
  logic [23:0] scan_word;
  logic [PIN_BITS-1:0] load_pins;
  logic [GATES-1:0] enables;
  logic [CHAIN_FLOPS-1:0] loaded;

  task automatic shift_cycle(input int unloading, input int cycle);
    if ($fscanf(scan_file, "%h\n", scan_word) != 1)
      $fatal(1, "scan data ends before load %0d, cycle %0d", unloading + 1, cycle);
    scan_in = scan_word;
    #(STROBE);
    if (unloading >= 0)
      $fdisplay(results, "unload %0d %0d %b", unloading, cycle, scan_out);
    #(PERIOD / 2 - STROBE) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    pins = SHIFT_PINS;
    if (!$value$plusargs("loads=%d", loads) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +loads=N or +cycles=N");
    if (!$value$plusargs("scan=%s", name) || (scan_file = $fopen(name, "r")) == 0)
      $fatal(1, "no readable +scan=FILE");
    if (!$value$plusargs("pins=%s", name) || (pins_file = $fopen(name, "r")) == 0)
      $fatal(1, "no readable +pins=FILE");
    if (!$value$plusargs("results=%s", name) || (results = $fopen(name, "w")) == 0)
      $fatal(1, "no writable +results=FILE");

    // Load k shifts in while load k - 1 shifts out, and one more pass unloads the last
    for (int load = 0; load <= loads; load++) begin
      for (int cycle = 0; cycle < cycles; cycle++)
        shift_cycle(load - 1, cycle);
      if (load == loads)
        break;

      // Capture, with every input changed while clk is low
      if ($fscanf(pins_file, "%h\n", load_pins) != 1)
        $fatal(1, "no inputs for load %0d", load);
      scan_en = 1'b0;
      scan_in = '0;
      pins = load_pins;
      #(STROBE);
      sample_gates(enables);
      sample_loaded(loaded);
      $fdisplay(results, "outputs %0d %b", load, outputs);
      $fdisplay(results, "gates %0d %b", load, enables);
      $fdisplay(results, "loaded %0d %b", load, loaded);
      #(PERIOD / 2 - STROBE) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      scan_en = 1'b1;
      pins = SHIFT_PINS;
    end

    $fdisplay(results, "done %0d loads, %0.1f us", loads, $realtime / 1000.0);
    $fclose(results);
    $finish;
  end

endmodule

// A survey run only reads the gate enables and flop inputs of each state, without a clock pulse
module capture_reference_tb;

  `include "capture_ports.svh"
  `include "capture_reference.svh"

  int loads;
  int capture;
  int states_file;
  int pins_file;
  int results;
  string name;
  logic [FLOPS-1:0] state;
  logic [FLOPS-1:0] data;
  logic [PIN_BITS-1:0] load_pins;
  logic [GATES-1:0] enables;
  logic [UNSCANNED-1:0] resets;

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pins = SHIFT_PINS;
    if (!$value$plusargs("loads=%d", loads))
      $fatal(1, "no +loads=N");
    capture = $test$plusargs("capture");
    if (!$value$plusargs("states=%s", name) || (states_file = $fopen(name, "r")) == 0)
      $fatal(1, "no readable +states=FILE");
    if (!$value$plusargs("pins=%s", name) || (pins_file = $fopen(name, "r")) == 0)
      $fatal(1, "no readable +pins=FILE");
    if (!$value$plusargs("results=%s", name) || (results = $fopen(name, "w")) == 0)
      $fatal(1, "no writable +results=FILE");
    #10;

    for (int load = 0; load < loads; load++) begin
      if ($fscanf(states_file, "%h\n", state) != 1 || $fscanf(pins_file, "%h\n", load_pins) != 1)
        $fatal(1, "no state or inputs for load %0d", load);
      pins = load_pins;
      deposit(state);
      #20;
      sample_gates(enables);
      sample_data(data);
      $fdisplay(results, "gates %0d %b", load, enables);
      $fdisplay(results, "data %0d %b", load, data);
      if (capture) begin
        sample_resets(resets);
        $fdisplay(results, "outputs %0d %b", load, outputs);
        $fdisplay(results, "resets %0d %b", load, resets);
        #5 clk = 1'b1;
        #20;
        sample_state(state);
        $fdisplay(results, "state %0d %b", load, state);
        clk = 1'b0;
      end
      #5;
    end

    $fdisplay(results, "done %0d loads", loads);
    $fclose(results);
    $finish;
  end

endmodule
