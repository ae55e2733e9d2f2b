// Test mux and gate at the root of the pclk tree.
module dcr_pclk_mux (
  input  logic pclk,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic capture_pulse,  // from dcr_test_seq
  input  logic shift_enable,   // from dcr_test_seq
  output logic clk_root
);

  logic func_mode;
  logic mux_clk;
  logic gate_enable;

  assign func_mode = ~test_mode;

  // TEST MUX
  // test_mode is static within a mode, so a plain AO22 serves, and pclk need
  // not run in test.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (pclk),
    .A2 (func_mode),
    .B1 (clk_shift),
    .B2 (test_mode),
    .Y  (mux_clk)
  );

  // CAPTURE GATE
  assign gate_enable = func_mode | capture_pulse;

  dcr_clock_gate u_gate (
    .clk         (mux_clk),
    .enable      (gate_enable),
    .test_enable (shift_enable),
    .gated_clk   (clk_root)
  );

endmodule
