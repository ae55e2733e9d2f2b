// Test clock sequencer on clk_shift for the core, ts and pclk trees.
module dcr_test_seq (
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_select,   // to the clk_core controller
  output logic ts_select,     // to the clk_ts controller
  output logic pclk_pulse,    // to the pclk test mux
  output logic shift_enable   // to all three trees
);

  logic shift_phase;
  logic occ_phase;
  logic [2:0] occ_count;

  assign shift_phase = test_mode & scan_en;

  // EDGE COUNT
  // occ_count is the number of clk_shift edges since shift_phase last changed,
  // saturating at 7. It rests at 7 in the functional mode.
  always_ff @(posedge clk_shift) begin
    occ_phase <= shift_phase;
    if (!test_mode) begin
      occ_count <= 3'd7;
    end else if (shift_phase != occ_phase) begin
      occ_count <= 3'd1;
    end else if (occ_count != 3'd7) begin
      occ_count <= occ_count + 3'd1;
    end
  end

  // CAPTURE SEQUENCE
  assign core_select = ~occ_phase;
  assign ts_select = ~occ_phase & (occ_count >= 3'd2);
  assign pclk_pulse = ~occ_phase & ((occ_count == 3'd3) | (occ_count == 3'd4));

  // SHIFT RESTART
  // scan_en stops every tree before the first edge that samples it low. The
  // count holds the trees after scan_en rises until both switches are back on
  // clk_shift.
  assign shift_enable = shift_phase & occ_phase & (occ_count >= 3'd5);

endmodule
