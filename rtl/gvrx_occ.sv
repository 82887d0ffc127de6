// On-chip clock controller

module gvrx_occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic [1:0] test_seen;
  logic       mode_seen;
  logic       shift_seen;
  logic [1:0] pulses_left;
  logic       fast_enable;
  logic       scan_enable;
  logic       fast_leg;
  logic       scan_leg;

  // Bring the test controls into the fast clock
  gvrx_sync #(
    .WIDTH (2)
  ) u_test_sync (
    .clk      (fast_clk),
    .data_in  ({scan_mode, scan_en}),
    .data_out (test_seen)
  );

  assign mode_seen = test_seen[1];
  assign shift_seen = test_seen[0];

  // Count capture pulses, loaded in shift and cleared in functional mode
  always_ff @(posedge fast_clk) begin
    if (!mode_seen) begin
      pulses_left <= 2'd0;
    end else if (shift_seen) begin
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  // Open the fast leg in functional mode and for each counted pulse
  always_ff @(posedge fast_clk) begin
    fast_enable <= !mode_seen || (!shift_seen && pulses_left != 2'd0);
  end

  // The scan leg follows the pins directly, so no shift edge is lost. This is safe because scan_clk is held low
  // around every scan_en change, and the fast leg only opens after the synchronizer has seen scan_en low.
  assign scan_enable = scan_mode && scan_en;

  // Gate each leg
  gvrx_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_leg)
  );

  gvrx_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_leg)
  );

  // Merge the legs, at most one of which is open
  OR2x2_ASAP7_75t_SL u_merge (
    .A (fast_leg),
    .B (scan_leg),
    .Y (clk_out)
  );

endmodule
