// Model of the kit's latch-based clock gate, whose Liberty function Yosys cannot read.
module CLOCK_GATE_CELL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
