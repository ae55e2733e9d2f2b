// Behavioral models of the kit cells that the clock controllers use, for Verilator.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(*) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

module AND2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
