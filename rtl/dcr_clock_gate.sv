// Integrated clock gate on an ASAP7 latch-based cell.
module dcr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_en on functional gates
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
