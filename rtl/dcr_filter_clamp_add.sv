// Adds a signed term to a 40-bit unsigned value and clamps the sum to the unsigned range.
module dcr_filter_clamp_add #(
  parameter int TERM_W = 28
) (
  input  logic [39:0]       value,
  input  logic [TERM_W-1:0] term,
  output logic [39:0]       sum
);

  localparam int HIGH_W = 40 - TERM_W;

  logic [TERM_W:0]   low;
  logic [HIGH_W-1:0] high;
  logic [HIGH_W-1:0] high_up;
  logic [HIGH_W-1:0] high_down;

  // Only the term's width needs a carry chain. The bits above take the carry out and the
  // sign, so they are -1, 0 or +1 on the value and are formed beside the low add.
  assign low = {1'b0, value[TERM_W-1:0]} + {1'b0, term};
  assign high = value[39:TERM_W];
  assign high_up = high + 1'b1;
  assign high_down = high - 1'b1;

  always_comb begin
    case ({term[TERM_W-1], low[TERM_W]})
      2'b01: sum = (&high) ? {40{1'b1}} : {high_up, low[TERM_W-1:0]};
      2'b10: sum = (~|high) ? 40'd0 : {high_down, low[TERM_W-1:0]};
      default: sum = {high, low[TERM_W-1:0]};
    endcase
  end

endmodule
