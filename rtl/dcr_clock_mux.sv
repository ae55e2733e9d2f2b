// Glitch-free switch between a PLL clock and clk_shift.
module dcr_clock_mux (
  input  logic clk_pll,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic select_pll,    // clk_shift domain
  output logic pll_selected,  // clk_pll domain, changes on the falling edge
  output logic clk_out
);

  logic occ_grant;
  logic occ_shift_on;
  logic occ_pll_on;
  logic grant_seen;
  logic pll_seen;
  logic pll_leg_enable;
  logic shift_leg_enable;
  logic pll_leg;
  logic shift_leg;

  // SHIFT SIDE
  dcr_sync2 occ_pll_on_sync (
    .clk (clk_shift),
    .d   (occ_pll_on),
    .q   (pll_seen)
  );

  // The grant to the PLL side is a four-phase request. It rises only once the
  // PLL leg is seen off and falls only once it is seen on, so the legs are
  // never on together. Both flops work on the falling edge, so the shift leg
  // always ends on a whole pulse. The functional mode presets the PLL side, so
  // that the switch is in a known state when test mode is entered.
  always_ff @(negedge clk_shift) begin
    if (!test_mode) begin
      occ_grant <= 1'b1;
      occ_shift_on <= 1'b0;
    end else begin
      if (occ_grant) begin
        occ_grant <= select_pll | ~pll_seen;
      end else begin
        occ_grant <= select_pll & ~pll_seen;
      end
      occ_shift_on <= ~select_pll & ~occ_grant & ~pll_seen;
    end
  end

  // PLL SIDE
  dcr_sync2 occ_grant_sync (
    .clk (clk_pll),
    .d   (occ_grant),
    .q   (grant_seen)
  );

  always_ff @(negedge clk_pll) begin
    occ_pll_on <= grant_seen;
  end

  assign pll_selected = occ_pll_on;

  // LEG GATES
  // test_mode overrides both leg enables in the functional mode, so that the
  // PLL clock reaches the tree even when clk_shift does not run.
  assign pll_leg_enable = occ_pll_on | ~test_mode;
  assign shift_leg_enable = occ_shift_on & test_mode;

  AND2x2_ASAP7_75t_L u_pll_leg (
    .A (clk_pll),
    .B (pll_leg_enable),
    .Y (pll_leg)
  );

  AND2x2_ASAP7_75t_L u_shift_leg (
    .A (clk_shift),
    .B (shift_leg_enable),
    .Y (shift_leg)
  );

  OR2x2_ASAP7_75t_L u_merge (
    .A (pll_leg),
    .B (shift_leg),
    .Y (clk_out)
  );

endmodule
