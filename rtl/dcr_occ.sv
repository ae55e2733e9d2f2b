// On-chip clock controller at the root of one fast clock tree.
module dcr_occ (
  input  logic clk_pll,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic select_pll,    // from dcr_test_seq
  input  logic shift_enable,  // from dcr_test_seq
  output logic clk_root
);

  logic pll_selected;
  logic mux_clk;
  logic [1:0] occ_pulse_state;
  logic pulse_enable;

  // CLOCK SWITCH
  dcr_clock_mux u_mux (
    .clk_pll      (clk_pll),
    .clk_shift    (clk_shift),
    .test_mode    (test_mode),
    .select_pll   (select_pll),
    .pll_selected (pll_selected),
    .clk_out      (mux_clk)
  );

  // PULSE COUNT
  // The count runs idle, first, second, done in Gray order, so the gate enable
  // is a flop output. The falling edge gives the gate half a PLL period of
  // setup and of hold against the switch output.
  always_ff @(negedge clk_pll) begin
    if (!pll_selected) begin
      occ_pulse_state <= 2'b00;
    end else begin
      case (occ_pulse_state)
        2'b00:   occ_pulse_state <= 2'b01;
        2'b01:   occ_pulse_state <= 2'b11;
        default: occ_pulse_state <= 2'b10;
      endcase
    end
  end

  assign pulse_enable = occ_pulse_state[0] | ~test_mode;

  // PULSE GATE
  dcr_clock_gate u_pulse_gate (
    .clk         (mux_clk),
    .enable      (pulse_enable),
    .test_enable (shift_enable),
    .gated_clk   (clk_root)
  );

endmodule
