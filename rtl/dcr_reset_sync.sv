// Reset synchronizer of one clock domain.
module dcr_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous, active low
  input  logic test_mode,
  output logic early_reset,  // asserted at once, released on the second edge
  output logic reset         // asserted on the second edge, released on the fourth
);

  logic clear_n;
  logic release_sync_stage1;
  logic release_sync_stage2;
  logic reset_stage1;
  logic reset_stage2;

  // The clear is blocked in test mode, so that these two flops, which have no
  // scan twin, settle released and the scan-loaded reset stages decide.
  assign clear_n = rst_n | test_mode;

  // RELEASE STAGES
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_sync_stage1 <= 1'b0;
      release_sync_stage2 <= 1'b0;
    end else begin
      release_sync_stage1 <= 1'b1;
      release_sync_stage2 <= release_sync_stage1;
    end
  end

  assign early_reset = ~release_sync_stage2;

  // RESET STAGES
  always_ff @(posedge clk) begin
    reset_stage1 <= ~release_sync_stage2;
    reset_stage2 <= reset_stage1;
  end

  assign reset = reset_stage2;

endmodule
