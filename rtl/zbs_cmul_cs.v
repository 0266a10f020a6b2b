module zbs_cmul_cs #(
  parameter LANE_MULTS = 4
) (
  input  wire signed [15:0] zr,
  input  wire signed [15:0] zi,
  input  wire signed [15:0] ir,
  input  wire signed [15:0] ii,
  output wire        [39:0] re_sum,
  output wire        [39:0] re_carry,
  output wire        [39:0] im_sum,
  output wire        [39:0] im_carry
);

  function [39:0] majority;
    input [39:0] x;
    input [39:0] y;
    input [39:0] z;
    begin
      majority = (x & y) | (x & z) | (y & z);
    end
  endfunction

  wire [39:0] re_plus_sum;
  wire [39:0] re_plus_carry;
  wire [39:0] re_minus_sum;
  wire [39:0] re_minus_carry;
  wire [39:0] im_left_sum;
  wire [39:0] im_left_carry;
  wire [39:0] im_right_sum;
  wire [39:0] im_right_carry;

  generate
    if (LANE_MULTS == 3) begin : three
      wire signed [16:0] z_sum;
      wire signed [16:0] i_difference;
      wire signed [16:0] i_sum;

      assign z_sum = zr + zi;
      assign i_difference = ii - ir;
      assign i_sum = ir + ii;

      // k1 = ir (zr + zi), k2 = zr (ii - ir), k3 = zi (ir + ii)
      zbs_mul_cs #(.A_WIDTH(17), .B_WIDTH(16)) u_k1 (
        .a(z_sum),
        .b(ir),
        .negate_product(1'b0),
        .sum(im_left_sum),
        .carry(im_left_carry)
      );

      zbs_mul_cs #(.A_WIDTH(17), .B_WIDTH(16)) u_k2 (
        .a(i_difference),
        .b(zr),
        .negate_product(1'b0),
        .sum(im_right_sum),
        .carry(im_right_carry)
      );

      zbs_mul_cs #(.A_WIDTH(17), .B_WIDTH(16)) u_k3 (
        .a(i_sum),
        .b(zi),
        .negate_product(1'b0),
        .sum(re_minus_sum),
        .carry(re_minus_carry)
      );

      assign re_plus_sum = im_left_sum;
      assign re_plus_carry = im_left_carry;
    end else begin : four
      zbs_mul_cs #(.A_WIDTH(16), .B_WIDTH(16)) u_rr (
        .a(zr),
        .b(ir),
        .negate_product(1'b0),
        .sum(re_plus_sum),
        .carry(re_plus_carry)
      );

      zbs_mul_cs #(.A_WIDTH(16), .B_WIDTH(16)) u_ii (
        .a(zi),
        .b(ii),
        .negate_product(1'b0),
        .sum(re_minus_sum),
        .carry(re_minus_carry)
      );

      zbs_mul_cs #(.A_WIDTH(16), .B_WIDTH(16)) u_ri (
        .a(zr),
        .b(ii),
        .negate_product(1'b0),
        .sum(im_left_sum),
        .carry(im_left_carry)
      );

      zbs_mul_cs #(.A_WIDTH(16), .B_WIDTH(16)) u_ir (
        .a(zi),
        .b(ir),
        .negate_product(1'b0),
        .sum(im_right_sum),
        .carry(im_right_carry)
      );
    end
  endgenerate

  // real part: plus - minus
  // the subtracted pair enters inverted, and the 2 that completes its two's complement
  // goes into the free low bits of the two carry words
  wire [39:0] re_level_sum;
  wire [39:0] re_level_carry;

  assign re_level_sum = re_plus_sum ^ re_plus_carry ^ ~re_minus_sum;
  assign re_level_carry = (majority(re_plus_sum, re_plus_carry, ~re_minus_sum) << 1) | 40'd1;
  assign re_sum = re_level_sum ^ re_level_carry ^ ~re_minus_carry;
  assign re_carry = (majority(re_level_sum, re_level_carry, ~re_minus_carry) << 1) | 40'd1;

  // imaginary part: left + right
  wire [39:0] im_level_sum;
  wire [39:0] im_level_carry;

  assign im_level_sum = im_left_sum ^ im_left_carry ^ im_right_sum;
  assign im_level_carry = majority(im_left_sum, im_left_carry, im_right_sum) << 1;
  assign im_sum = im_level_sum ^ im_level_carry ^ im_right_carry;
  assign im_carry = majority(im_level_sum, im_level_carry, im_right_carry) << 1;

endmodule
