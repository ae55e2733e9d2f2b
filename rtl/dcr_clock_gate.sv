// Integrated clock gate on an ASAP7 latch-based cell.
//
// A gate that replaces a hold mux (a load gate) ties test_enable low here, and
// the scan stage of the flow connects it to scan_en, as it connects every scan
// flop's SE, so that every flop behind it shifts in scan shift. Tied low, the
// RTL and the netlist ahead of scan keep the function of release 1.0 while
// scan_en is high, as the shift mode of the bench requires of a design without
// chains. The clock controllers' gates and the configuration gate, which
// release 1.0 already had, keep their own test enables.
module dcr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
