// Multiplier first stage: partial products reduced to a registered sum and carry pair.
module dcr_mult_cs #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int P_W = 32,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic           clk,
  input  logic [A_W-1:0] a,
  input  logic [B_W-1:0] b,
  output logic [P_W-1:0] sum,    // product mod 2^P_W is sum + carry
  output logic [P_W-1:0] carry
);

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = B_W;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [P_W-1:0] multiplicand;
  logic [P_W-1:0] tree [LEVELS+1][B_W];
  logic           sign_correction;

  // PARTIAL PRODUCTS
  if (A_SIGNED) begin : g_signed_a
    assign multiplicand = P_W'(signed'(a));
  end else begin : g_unsigned_a
    assign multiplicand = P_W'(a);
  end

  // A signed multiplier's top row is subtracted as its complement plus one; the one goes
  // into bit 0 of the final carry, which the tree always leaves at zero.
  for (genvar i = 0; i < B_W; i++) begin : g_row
    if (B_SIGNED && i == B_W - 1) begin : g_negative
      assign tree[0][i] = {P_W{b[i]}} & ~(multiplicand << i);
    end else begin : g_positive
      assign tree[0][i] = {P_W{b[i]}} & (multiplicand << i);
    end
  end

  assign sign_correction = B_SIGNED ? b[B_W-1] : 1'b0;

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = rows_at(l);
    for (genvar g = 0; g < IN / 3; g++) begin : g_adder
      assign tree[l+1][2*g] = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
      assign tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1])
                              | (tree[l][3*g] & tree[l][3*g+2])
                              | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
    end
    for (genvar r = 0; r < IN % 3; r++) begin : g_pass
      assign tree[l+1][2*(IN/3)+r] = tree[l][3*(IN/3)+r];
    end
  end

  always_ff @(posedge clk) begin
    sum <= tree[LEVELS][0];
    carry <= tree[LEVELS][1] | P_W'(sign_correction);
  end

endmodule
