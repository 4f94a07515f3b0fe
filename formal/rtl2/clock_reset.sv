// Control clock, switched clock gate, reset synchronizers and power control.
// The power-control registers on clk turn the PWR_CTRL requests and the TAP's
// MBIST instruction into the switched domain's reset, input hold and
// isolation states, and wait for the output side to go idle before asserting
// the reset or the isolation.

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pwr_iso,
  input  logic pwr_sw_rst,
  input  logic pwr_hold,
  input  logic mbist_select,
  input  logic out_busy,
  output logic ctl_clk,
  output logic clk_sw,
  output logic rst_clk_n,
  output logic rst_ctl_n,
  output logic sw_rst_n,
  output logic mbist_rst_n,
  output logic output_pass,
  output logic input_pass,
  output logic iso_active,
  output logic iso_pending,
  output logic rst_active,
  output logic rst_pending,
  output logic hold_active,
  output logic mbist_active
);

  logic clk_synced_n;
  logic ctl_synced_n;
  logic ctl_phase;
  logic reset_request;
  logic hold_settled;

  // Reset synchronizers
  sync_2ff u_clk_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (clk_synced_n)
  );

  assign rst_clk_n = test_mode ? rst_n : clk_synced_n;

  sync_2ff u_ctl_reset_sync (
    .clk      (ctl_clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (ctl_synced_n)
  );

  assign rst_ctl_n = test_mode ? rst_n : ctl_synced_n;

  // Control clock
  // The gate latches its enable while clk is low, so a toggle register on clk
  // lets exactly every second pulse through.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ctl_phase <= 1'b0;
    end else begin
      ctl_phase <= !ctl_phase;
    end
  end

  clock_gate u_ctl_gate (
    .clk_in      (clk),
    .enable      (ctl_phase),
    .test_enable (test_mode),
    .clk_out     (ctl_clk)
  );

  // Switched clock
  clock_gate u_sw_gate (
    .clk_in      (clk),
    .enable      (!hold_active),
    .test_enable (test_mode),
    .clk_out     (clk_sw)
  );

  // Power control
  assign reset_request = pwr_sw_rst || pwr_hold || mbist_select;

  // The switched clock runs for two cycles after the hold ends before any
  // reset or clamp of the switched domain is released, so that every switched
  // register has been clocked in reset before its outputs are seen.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      rst_active   <= 1'b1;
      hold_active  <= 1'b1;
      hold_settled <= 1'b0;
      iso_active   <= 1'b1;
      mbist_active <= 1'b0;
    end else begin
      if (!reset_request && hold_settled) begin
        rst_active <= 1'b0;
      end else if (reset_request && !out_busy) begin
        rst_active <= 1'b1;
      end

      hold_active <= pwr_hold && rst_active && !mbist_select;
      hold_settled <= !hold_active && !(pwr_hold && rst_active && !mbist_select);

      if (mbist_select && hold_settled) begin
        iso_active <= 1'b0;
      end else if (hold_active) begin
        iso_active <= 1'b1;
      end else if (!pwr_iso && !mbist_select && hold_settled) begin
        iso_active <= 1'b0;
      end else if (pwr_iso && !mbist_select && !out_busy) begin
        iso_active <= 1'b1;
      end

      mbist_active <= mbist_select && rst_active && hold_settled;
    end
  end

  assign rst_pending = reset_request && !rst_active;
  assign iso_pending = pwr_iso && !iso_active && !mbist_select;

  // Switched-domain resets
  assign sw_rst_n    = test_mode ? rst_n : !rst_active;
  assign mbist_rst_n = test_mode ? rst_n : mbist_active;

  // Clamp enables
  assign output_pass = !iso_active || test_mode;
  assign input_pass  = !hold_active || test_mode;

endmodule
