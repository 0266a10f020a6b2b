// Reciprocal of |V|^2 for the load-update unit: stages 2 to 7 of its schedule.
// The squares (stage 1) and the two Newton products (stages 5 and 6) are made on the unit's shared
// multiplier M1 (and M0 for Vr^2); this module supplies their operands and takes the products back.
// Its registers are loaded in every cycle of the unit's clock, so a value that a later stage needs again
// is copied. m = 0 needs no flag of its own: its mantissa is 0 and its p is 0, so r1 = 2 SEED[0] and the
// scaling by 2^28 saturates R to 2^24 - 1, as the specification's step 2 gives it.
module zbs_recip (
  input  wire        clk,
  input  wire [31:0] square_re,
  input  wire [31:0] square_im,
  input  wire [32:0] product,
  input  wire        recip_load,
  input  wire        estimate_next,
  output wire [15:0] newton_operand,
  output wire [15:0] estimate_seed,
  output wire [15:0] refine_inverse,
  output wire [15:0] refine_addend,
  output wire        refine_carry,
  output reg  [23:0] recip
);

  function [15:0] seed_value;
    input integer index;
    integer value;
    begin
      value = ((1 << 24) + 129 + 2 * index) / (2 * (129 + 2 * index));
      seed_value = value[15:0];
    end
  endfunction

  integer b;

  // stage 2: squared magnitude, Q4.28
  reg [31:0] magnitude;

  always @(posedge clk) begin
    magnitude <= square_re + square_im;
  end

  // stage 3: normalise to the leading one
  reg  [4:0]  lead_next;
  wire [31:0] normalised;
  reg  [15:0] mantissa;
  reg  [4:0]  lead3;

  always @* begin
    lead_next = 5'd0;
    for (b = 1; b < 32; b = b + 1) begin
      if (magnitude[b]) begin
        lead_next = b[4:0];
      end
    end
  end

  assign normalised = magnitude << (5'd31 - lead_next);

  always @(posedge clk) begin
    mantissa <= normalised[31:16];
    lead3 <= lead_next;
  end

  // stage 4: seed from mantissa bits 14:9
  wire [15:0] seed_table [0:63];
  reg  [15:0] seed4;
  reg  [4:0]  lead4;

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : entry
      assign seed_table[i] = seed_value(i);
    end
  endgenerate

  always @(posedge clk) begin
    seed4 <= seed_table[mantissa[14:9]];
    lead4 <= lead3;
  end

  // stages 5 and 6: M1's first operand, loaded in stage 4 with the mantissa (for t = mantissa * seed) and in
  // stage 5 with the seed (for r1)
  reg  [15:0] newton;
  reg  [4:0]  lead5;

  assign estimate_seed = seed4;
  assign newton_operand = newton;

  always @(posedge clk) begin
    newton <= estimate_next ? mantissa : seed4;
    lead5 <= lead4;
  end

  // stage 6: with t = RNE(mantissa * seed, 16) = high + round, M1 forms
  // seed * ~high + (round ? 0 : seed) + 2^14 = seed * (2 - t) + 2^14, for r1 = RNE(seed * (2 - t), 15);
  // the rounding reaches the product only through the addend, beside the Booth coding of ~high
  wire        estimate_round;
  reg  [4:0]  lead6;

  assign estimate_round = product[15] & ((|product[14:0]) | product[16]);
  assign refine_inverse = ~product[31:16];
  assign refine_addend = estimate_round ? 16'h4000 : {newton[15:14] + 2'd1, newton[13:0]};
  assign refine_carry = !estimate_round & (&newton[15:14]);

  always @(posedge clk) begin
    lead6 <= lead5;
  end

  // stage 7: r1 is the sum above 2^15, the tie (no bit below 2^15) rounded to even. For every mantissa
  // (2^15 to 2^16 - 1), r1 lies in [2^15, 2^16) (model/test_zbs_model.py, test_newton_step_range), so
  // r1 << (28 - lead) fits 24 bits exactly for lead 20 to 28 and saturates below lead 20; m = 0 takes
  // lead 0 and saturates. Lead 29 to 31 rounds to nearest even.
  wire [15:0] inverse;
  wire [3:0]  shift;
  reg  [23:0] scaled;

  assign inverse = {product[30:16], product[15] & (|product[14:0])};
  assign shift = 4'd12 - lead6[3:0];

  always @* begin
    case (lead6)
      5'd29: scaled = {9'd0, inverse[15:1]} + {23'd0, inverse[0] & inverse[1]};
      5'd30: scaled = {10'd0, inverse[15:2]} + {23'd0, inverse[1] & (inverse[0] | inverse[2])};
      5'd31: scaled = {11'd0, inverse[15:3]} + {23'd0, inverse[2] & ((|inverse[1:0]) | inverse[3])};
      default: scaled = (lead6 < 5'd20) ? 24'hffffff : {8'd0, inverse} << shift;
    endcase
  end

  // R is held for the two products of stages 8 and 9
  always @(posedge clk) begin
    if (recip_load) begin
      recip <= scaled;
    end
  end

endmodule
