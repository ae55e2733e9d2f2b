// Multiply-add first stage: radix-4 Booth partial products and addends reduced to a registered sum and carry pair.
module dcr_mult_cs #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int P_W = 32,
  parameter int ADDENDS = 1,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic                           clk,
  input  logic [A_W-1:0]                 a,
  input  logic [B_W-1:0]                 b,
  input  logic [ADDENDS-1:0][P_W-1:0]    addend,
  output logic [P_W-1:0]                 sum,    // (a * b + addends) mod 2^P_W is sum + carry
  output logic [P_W-1:0]                 carry
);

  // Booth digits of b, and the width of one digit times a with its sign
  localparam int DIGITS = B_SIGNED ? (B_W + 1) / 2 : (B_W + 2) / 2;
  localparam int ROW_W = A_W + 2;

  // Every row's sign extension is replaced by its inverted sign bit and one constant row.
  function automatic logic [P_W-1:0] sign_constant();
    logic [P_W-1:0] constant;
    constant = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (ROW_W - 1 + 2 * i < P_W) begin
        constant = constant - (P_W'(1) << (ROW_W - 1 + 2 * i));
      end
    end
    return constant;
  endfunction

  localparam logic [P_W-1:0] SIGN_CONSTANT = sign_constant();
  localparam int LAST_NEGATE = 2 * (DIGITS - 1);
  localparam bit LAST_NEGATE_FREE = LAST_NEGATE >= P_W || SIGN_CONSTANT[LAST_NEGATE] == 1'b0;
  localparam int ROWS = DIGITS + ADDENDS + (LAST_NEGATE_FREE ? 1 : 2);

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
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

  logic [ROW_W-1:0]       multiplicand;
  logic [2*DIGITS:0]      multiplier;
  logic [DIGITS-1:0]      one;
  logic [DIGITS-1:0]      two;
  logic [DIGITS-1:0]      negate;
  logic [ROW_W-1:0]       digit_row [DIGITS];
  logic [P_W-1:0]         tree [LEVELS+1][ROWS];

  // OPERANDS
  if (A_SIGNED) begin : g_signed_a
    assign multiplicand = ROW_W'(signed'(a));
  end else begin : g_unsigned_a
    assign multiplicand = ROW_W'(a);
  end

  if (B_SIGNED) begin : g_signed_b
    assign multiplier = {(2 * DIGITS)'(signed'(b)), 1'b0};
  end else begin : g_unsigned_b
    assign multiplier = {(2 * DIGITS)'(b), 1'b0};
  end

  // BOOTH DIGITS
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] bits;

    assign bits = multiplier[2*i +: 3];
    assign one[i] = bits[1] ^ bits[0];
    assign two[i] = (bits == 3'b100) || (bits == 3'b011);
    assign negate[i] = bits[2];

    for (genvar j = 0; j < ROW_W; j++) begin : g_bit
      logic magnitude;

      if (j == 0) begin : g_low
        assign magnitude = one[i] & multiplicand[0];
      end else begin : g_upper
        assign magnitude = (one[i] & multiplicand[j]) | (two[i] & multiplicand[j-1]);
      end

      if (j == ROW_W - 1) begin : g_sign
        assign digit_row[i][j] = ~(magnitude ^ negate[i]);
      end else begin : g_value
        assign digit_row[i][j] = magnitude ^ negate[i];
      end
    end
  end

  // PARTIAL PRODUCT ROWS
  // A negative digit adds its one at the row's own weight, in the free low bits of the next row.
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [P_W+ROW_W+2*DIGITS-1:0] placed;

    if (i == 0) begin : g_first
      assign placed = {{(P_W + 2 * DIGITS){1'b0}}, digit_row[i]};
    end else begin : g_next
      assign placed = ({{(P_W + 2 * DIGITS){1'b0}}, digit_row[i]} << (2 * i))
                    | ((P_W + ROW_W + 2 * DIGITS)'(negate[i-1]) << (2 * i - 2));
    end

    assign tree[0][i] = placed[P_W-1:0];
  end

  for (genvar k = 0; k < ADDENDS; k++) begin : g_addend
    assign tree[0][DIGITS+k] = addend[k];
  end

  if (LAST_NEGATE >= P_W) begin : g_constant_only
    assign tree[0][DIGITS+ADDENDS] = SIGN_CONSTANT;
  end else if (LAST_NEGATE_FREE) begin : g_constant_negate
    assign tree[0][DIGITS+ADDENDS] = SIGN_CONSTANT | (P_W'(negate[DIGITS-1]) << LAST_NEGATE);
  end else begin : g_constant_and_negate
    assign tree[0][DIGITS+ADDENDS] = SIGN_CONSTANT;
    assign tree[0][DIGITS+ADDENDS+1] = P_W'(negate[DIGITS-1]) << LAST_NEGATE;
  end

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
    carry <= tree[LEVELS][1];
  end

endmodule
