// Scan shift through every chain of a stitched netlist of sas_former

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam time PERIOD = 50ns;
  localparam logic [3:0] PATTERN = 4'b0011;
  // Cycles after the longest chain is full, so that the step into the complement reaches every output
  localparam int MARGIN = 16;

  logic        clk = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  int length [CHAINS];
  int longest;
  int flush;
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int failed;
  string lengths_file;

  sas_former dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .echo_tdata   ('0),
    .echo_tvalid  (1'b0),
    .echo_tready  (),
    .echo_tlast   (1'b0),
    .cfg_aclk     (),
    .cfg_awaddr   ('0),
    .cfg_awvalid  (1'b0),
    .cfg_awready  (),
    .cfg_wdata    ('0),
    .cfg_wstrb    ('0),
    .cfg_wvalid   (1'b0),
    .cfg_wready   (),
    .cfg_bresp    (),
    .cfg_bvalid   (),
    .cfg_bready   (1'b0),
    .cfg_araddr   ('0),
    .cfg_arvalid  (1'b0),
    .cfg_arready  (),
    .cfg_rdata    (),
    .cfg_rresp    (),
    .cfg_rvalid   (),
    .cfg_rready   (1'b0),
    .cfg_irq      (),
    .tap_tck      (1'b0),
    .tap_tms      (1'b1),
    .tap_tdi      (1'b0),
    .tap_trst_n   (1'b0),
    .tap_tdo      (),
    .tap_tdo_en   (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .image_tdata  (),
    .image_tvalid (),
    .image_tready (1'b0),
    .image_tlast  (),
    .image_tuser  ()
  );

  // Bit that enters chain i at cycle t. Each chain starts at its own phase of the pattern, so that two
  // chains of one length that were crossed still differ, and the second half is the complement.
  function automatic logic stimulus(int i, int t);
    return PATTERN[3 - (t + i) % 4] ^ (t >= flush);
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    $readmemh(lengths_file, length);
    longest = 0;
    foreach (length[i]) begin
      longest = (length[i] > longest) ? length[i] : longest;
      first_known[i] = -1;
      mismatches[i] = 0;
    end
    flush = longest + MARGIN;

    // The tester strobes each output just before the rising edge, so after t edges chain i shows the
    // bit that entered at cycle t - length. Every flop starts unknown, so the chain is still unknown
    // one cycle before that.
    for (int t = 0; t < 2 * flush; t++) begin
      foreach (scan_in[i]) begin
        scan_in[i] = stimulus(i, t);
      end
      #(PERIOD / 2 - 5ns);
      foreach (length[i]) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i])) begin
          first_known[i] = t;
        end
        if (t >= length[i] && scan_out[i] !== stimulus(i, t - length[i])) begin
          mismatches[i]++;
        end
      end
      #5ns clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    failed = 0;
    foreach (length[i]) begin
      if (mismatches[i] != 0 || first_known[i] != length[i]) begin
        failed++;
      end
      $display("chain %0d length %0d first_known %0d mismatches %0d %s", i, length[i], first_known[i],
               mismatches[i], (mismatches[i] == 0 && first_known[i] == length[i]) ? "pass" : "FAIL");
    end
    $display("shifted %0d cycles, %0.1f us", 2 * flush, $realtime / 1000.0);
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("%0d chains do not shift the pattern through their length", failed);
    end
    $finish;
  end

endmodule
