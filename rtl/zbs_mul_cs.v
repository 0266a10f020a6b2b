// With NEGATE = 1 the pair sums to -(a * b) while negate is high: every Booth digit changes its sign.
module zbs_mul_cs #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 16,
  parameter NEGATE = 0
) (
  input  wire signed [A_WIDTH-1:0] a,
  input  wire signed [B_WIDTH-1:0] b,
  input  wire                      negate_product,
  output wire        [39:0]        sum,
  output wire        [39:0]        carry
);

  localparam WIDTH = 40;
  localparam B_EVEN = B_WIDTH + B_WIDTH % 2;
  localparam DIGITS = B_EVEN / 2;

  // the last digit's negate bit gets a row of its own where it would meet a bit of the sign constant
  localparam LAST_NEGATE_ROW = (2 * DIGITS - 2 >= A_WIDTH) ? 1 : 0;
  localparam ROWS = DIGITS + 1 + LAST_NEGATE_ROW;

  function integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1)
        rows_after = (rows_after / 3) * 2 + rows_after % 3;
    end
  endfunction

  function integer tree_depth;
    input integer rows;
    integer count;
    begin
      tree_depth = 0;
      for (count = rows; count > 2; count = (count / 3) * 2 + count % 3)
        tree_depth = tree_depth + 1;
    end
  endfunction

  // each partial product row is sign extended by an inverted sign bit plus this constant, all modulo 2^40
  function [WIDTH-1:0] sign_constant;
    input integer digits;
    integer j;
    begin
      sign_constant = {WIDTH{1'b0}};
      for (j = 0; j < digits; j = j + 1)
        sign_constant = sign_constant - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * j));
    end
  endfunction

  localparam DEPTH = tree_depth(ROWS);
  localparam [WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

  wire [B_EVEN:0]    b_padded;
  wire [A_WIDTH:0]   a_single;
  wire [A_WIDTH:0]   a_double;
  wire [DIGITS-1:0]  negate;
  wire [WIDTH-1:0]   leaf [0:ROWS-1];

  assign b_padded = {{(B_EVEN - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  // radix-4 booth rows
  genvar j;
  genvar level;
  genvar g;
  generate
    for (j = 0; j < DIGITS; j = j + 1) begin : digit
      wire                 one;
      wire                 two;
      wire [A_WIDTH:0]     magnitude;
      wire [A_WIDTH:0]     partial;
      wire [WIDTH-1:0]     placed;

      assign one = b_padded[2*j+1] ^ b_padded[2*j];
      assign two = (b_padded[2*j+2] & ~b_padded[2*j+1] & ~b_padded[2*j]) | (~b_padded[2*j+2] & b_padded[2*j+1] & b_padded[2*j]);
      if (NEGATE) begin : signed_digit
        assign negate[j] = b_padded[2*j+2] ^ negate_product;
      end else begin : plain_digit
        assign negate[j] = b_padded[2*j+2];
      end
      assign magnitude = ({(A_WIDTH+1){one}} & a_single) | ({(A_WIDTH+1){two}} & a_double);
      assign partial = magnitude ^ {(A_WIDTH+1){negate[j]}};
      assign placed = {{(WIDTH-A_WIDTH-1){1'b0}}, ~partial[A_WIDTH], partial[A_WIDTH-1:0]} << (2 * j);

      if (j == 0) begin : first
        assign leaf[j] = placed;
      end else begin : later
        assign leaf[j] = placed | ({{(WIDTH-1){1'b0}}, negate[j-1]} << (2 * j - 2));
      end
    end

    if (LAST_NEGATE_ROW) begin : negate_row
      assign leaf[DIGITS] = SIGN_CONSTANT;
      assign leaf[DIGITS+1] = {{(WIDTH-1){1'b0}}, negate[DIGITS-1]} << (2 * DIGITS - 2);
    end else begin : constant_row
      assign leaf[DIGITS] = SIGN_CONSTANT | ({{(WIDTH-1){1'b0}}, negate[DIGITS-1]} << (2 * DIGITS - 2));
    end

    // 3:2 compressor tree
    for (level = 0; level <= DEPTH; level = level + 1) begin : tree
      localparam COUNT = rows_after(ROWS, level);
      wire [WIDTH-1:0] row [0:COUNT-1];

      if (level == 0) begin : leaves
        for (g = 0; g < ROWS; g = g + 1) begin : copy
          assign row[g] = leaf[g];
        end
      end else begin : compress
        localparam GROUPS = rows_after(ROWS, level - 1) / 3;
        localparam REST = rows_after(ROWS, level - 1) % 3;

        for (g = 0; g < GROUPS; g = g + 1) begin : group
          wire [WIDTH-1:0] x;
          wire [WIDTH-1:0] y;
          wire [WIDTH-1:0] z;
          wire [WIDTH-2:0] majority;

          assign x = tree[level-1].row[3*g];
          assign y = tree[level-1].row[3*g+1];
          assign z = tree[level-1].row[3*g+2];
          assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
          assign row[2*g] = x ^ y ^ z;
          assign row[2*g+1] = {majority, 1'b0};
        end

        for (g = 0; g < REST; g = g + 1) begin : pass
          assign row[2*GROUPS+g] = tree[level-1].row[3*GROUPS+g];
        end
      end
    end
  endgenerate

  assign sum = tree[DEPTH].row[0];
  assign carry = tree[DEPTH].row[1];

endmodule
