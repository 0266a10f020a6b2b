// Load-update unit: I = V * (Y + conj(S) / |V|^2) for one bus-phase, in 11 stages and four shared
// multipliers (specification, Load-update pipeline). A request enters exactly three cycles after the
// previous one or into an empty unit, so every request in flight stands in a stage of one residue modulo
// 3, and a multiplier that serves stages of different residues is used once a cycle at most.
//
//   stage  residue  multipliers
//     1       1     M0 Vr*Vr, M1 Vi*Vi
//     5       2     M1 mant*SEED
//     6       0     M1 SEED*~t_high + addend
//     8       2     M0 S_re*R
//     9       0     M0 -S_im*R
//    10       1     M2 Vr*Yeff_re, M3 Vi*Yeff_re
//    11       2     M2 Vr*Yeff_im + M3's, M3 -Vi*Yeff_im + M2's
//
// The current's rounding and saturation are made in front of the current buffer's port register.
module zbs_load (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [15:0] v_re,
  input  wire [15:0] v_im,
  input  wire [15:0] y_re,
  input  wire [15:0] y_im,
  input  wire [15:0] s_re,
  input  wire [15:0] s_im,
  output wire        out_valid,
  output wire [5:0]  out_k,
  output wire [15:0] i_re,
  output wire [15:0] i_im
);

  localparam LOAD_STAGES = 11;

  integer n;

  // requests in flight: valid[n] holds a request in stage n
  reg  [LOAD_STAGES:1] valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {LOAD_STAGES{1'b0}};
    end else begin
      valid <= {valid[LOAD_STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[LOAD_STAGES];

  // the multipliers' steps, one register each beside valid, so that the operand selects start at registers
  // of the unit: M0 on S * R in stages 8 and 9 (else on Vr * Vr), M1 on the Newton products in stages 5 and
  // 6 (else on Vi * Vi). In a cycle with no step of theirs M0 and M1 take V from the register in front of the
  // unit, which changes only when a request enters, so their operands hold except in the first such cycle
  // after a step on R and S or on the Newton operands: a select from registers cannot stay on those, since a
  // request may enter in that cycle and its stage 1 needs V at once
  reg         power_step;
  reg         estimate_step;
  reg         refine_step;
  reg         newton_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_step <= 1'b0;
      estimate_step <= 1'b0;
      refine_step <= 1'b0;
      newton_step <= 1'b0;
    end else begin
      power_step <= valid[6] | valid[7];
      estimate_step <= valid[3];
      refine_step <= valid[4];
      newton_step <= valid[3] | valid[4];
    end
  end

  // entry rule: a request enters exactly three cycles after the previous one, or into an empty unit
  always @(posedge clk) begin
    if (rst_n & in_valid & (|valid[LOAD_STAGES:1])) begin
      assert (valid[3] & !valid[2] & !valid[1]);
    end
  end

  // datapath clock: open while a request is in a stage whose registers still have to be loaded
  wire gclk;

  zbs_icg u_icg (
    .clk(clk),
    .en(in_valid | (|valid[LOAD_STAGES-1:1])),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // operand clock of M2 and M3: V held and Yeff are loaded only in stages 9 and 10, the cycles whose values
  // stages 10 and 11 read, so that M2 and M3 see no new operand in a cycle with no step of theirs
  wire operand_clk;

  zbs_icg u_operand_icg (
    .clk(clk),
    .en(valid[8] | valid[9]),
    .test_en(scan_en),
    .gclk(operand_clk)
  );

  // slot registers: three sets of V and Y and two of S, each on its own clock gate, open in the cycle in
  // which the set is written. The register in front of the unit holds a request until the next one enters,
  // three cycles at least, so the sets are written from it in the request's stage 3. A set of V and Y is
  // written again by the third request after, in the cycle after the request's stage 11; a set of S by the
  // second request after, in the request's stage 9, the cycle of its last read of S.
  reg  [1:0]  slot_next;
  reg  [31:0] slot_v [0:2];
  reg  [31:0] slot_y [0:2];
  reg  [31:0] slot_s [0:1];
  reg         power_next;
  wire [2:0]  slot_clk;
  wire [1:0]  power_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next <= 2'd0;
      power_next <= 1'b0;
    end else if (valid[2]) begin
      slot_next <= (slot_next == 2'd2) ? 2'd0 : slot_next + 2'd1;
      power_next <= !power_next;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : slot
      zbs_icg u_icg (
        .clk(clk),
        .en(valid[2] & (slot_next == g)),
        .test_en(scan_en),
        .gclk(slot_clk[g])
      );

      always @(posedge slot_clk[g]) begin
        slot_v[g] <= {v_re, v_im};
        slot_y[g] <= {y_re, y_im};
      end
    end
    for (g = 0; g < 2; g = g + 1) begin : power_slot
      zbs_icg u_icg (
        .clk(clk),
        .en(valid[2] & (power_next == g)),
        .test_en(scan_en),
        .gclk(power_clk[g])
      );

      always @(posedge power_clk[g]) begin
        slot_s[g] <= {s_re, s_im};
      end
    end
  endgenerate

  // slot reads: S in stages 8 (real) and 9 (imaginary), Y in stages 9 and 10, and V into a holding register
  // in stages 9 and 10 (on the operand clock), which serves M2 and M3 in stages 10 and 11 and holds until the
  // next request's stage 9. Requests pass every stage in the order in which they entered, so a read pointer
  // moves on to the next set after a request's last read through it.
  reg                s_slot;
  reg  [1:0]         y_slot;
  wire [31:0]        s_word;
  wire [31:0]        y_word;
  reg  [31:0]        v_word;
  wire signed [15:0] power;
  wire signed [15:0] admittance;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_slot <= 1'b0;
      y_slot <= 2'd0;
    end else begin
      if (valid[8]) begin
        s_slot <= !s_slot;
      end
      if (valid[9]) begin
        y_slot <= (y_slot == 2'd2) ? 2'd0 : y_slot + 2'd1;
      end
    end
  end

  assign s_word = s_slot ? slot_s[1] : slot_s[0];
  assign y_word = (y_slot == 2'd0) ? slot_y[0] : (y_slot == 2'd1) ? slot_y[1] : slot_y[2];
  assign power = valid[7] ? s_word[31:16] : s_word[15:0];
  assign admittance = valid[8] ? y_word[31:16] : y_word[15:0];

  always @(posedge operand_clk) begin
    v_word <= (y_slot == 2'd0) ? slot_v[0] : (y_slot == 2'd1) ? slot_v[1] : slot_v[2];
  end

  // results leave in the order k = 0 to 47 in every initial pass and every iteration, 48 of them each, so
  // the unit counts them from a compute reset and carries no k
  reg  [5:0]  result_k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_k <= 6'd0;
    end else if (valid[LOAD_STAGES]) begin
      result_k <= (result_k == 6'd47) ? 6'd0 : result_k + 6'd1;
    end
  end

  assign out_k = result_k;

  // reciprocal, stages 2 to 7
  reg  signed [39:0] m0_product;
  reg  signed [32:0] m1_product;
  wire        [15:0] newton_operand;
  wire        [15:0] estimate_seed;
  wire        [15:0] refine_inverse;
  wire        [15:0] refine_addend;
  wire               refine_carry;
  wire        [23:0] recip;

  zbs_recip u_recip (
    .clk(gclk),
    .square_re(m0_product[31:0]),
    .square_im(m1_product[31:0]),
    .product(m1_product),
    .recip_load(valid[6]),
    .estimate_next(valid[3]),
    .newton_operand(newton_operand),
    .estimate_seed(estimate_seed),
    .refine_inverse(refine_inverse),
    .refine_addend(refine_addend),
    .refine_carry(refine_carry),
    .recip(recip)
  );

  // The four multipliers are radix-4 Booth multipliers to a carry-save pair (zbs_mul_cs, as in the lanes);
  // the pair, with an addend where one is named, is resolved into the product register.

  // M0, 25 x 16 bits signed, the 16-bit operand Booth-coded: Vr*Vr (stage 1), R*S_re (stage 8), -(R*S_im)
  // (stage 9); |S*R| < 2^39
  wire signed [24:0] m0_a;
  wire signed [15:0] m0_b;
  wire        [39:0] m0_sum;
  wire        [39:0] m0_carry;

  assign m0_a = power_step ? {1'b0, recip} : {{9{v_re[15]}}, v_re};
  assign m0_b = power_step ? power : v_re;

  zbs_mul_cs #(.A_WIDTH(25), .B_WIDTH(16), .NEGATE(1)) u_m0 (
    .a(m0_a),
    .b(m0_b),
    .negate_product(valid[8]),
    .sum(m0_sum),
    .carry(m0_carry)
  );

  always @(posedge gclk) begin
    m0_product <= m0_sum + m0_carry;
  end

  // M1, 17 x 17 bits signed with an addend: Vi*Vi (stage 1), mant*SEED (stage 5), SEED*~t_high + addend
  // (stage 6), whose 2^14 is the rounding of r1
  wire signed [16:0] m1_a;
  wire signed [16:0] m1_b;
  wire signed [16:0] m1_c;
  wire        [39:0] m1_sum;
  wire        [39:0] m1_carry;

  // the Booth-coded operand (b) has the shorter select: the mantissa or the seed, else Vi
  assign m1_a = estimate_step ? {1'b0, estimate_seed} : refine_step ? {1'b0, refine_inverse} : {v_im[15], v_im};
  assign m1_b = newton_step ? {1'b0, newton_operand} : {v_im[15], v_im};
  assign m1_c = {17{refine_step}} & {refine_carry, refine_addend};

  zbs_mul_cs #(.A_WIDTH(17), .B_WIDTH(17)) u_m1 (
    .a(m1_a),
    .b(m1_b),
    .negate_product(1'b0),
    .sum(m1_sum),
    .carry(m1_carry)
  );

  always @(posedge gclk) begin
    m1_product <= m1_sum[32:0] + m1_carry[32:0] + {16'd0, m1_c};
  end

  // Yeff = SAT(Y + RNE(P, 16), 16), with P = S_re*R for the real part in stage 9 and P = -(S_im*R) for the
  // imaginary part in stage 10: RNE(-x) = -RNE(x), so Y_im - RNE(S_im*R) is formed on the same adder. Yeff is
  // on the operand clock: it holds Yeff_im from stage 10 until the next request's stage 9.
  wire        [25:0] scaled_high;
  wire               scaled_round;
  wire signed [25:0] effective;
  reg  signed [15:0] yeff;

  assign scaled_high = {m0_product[39], m0_product[39], m0_product[39:16]};
  assign scaled_round = m0_product[15] & ((|m0_product[14:0]) | m0_product[16]);
  assign effective = {{10{admittance[15]}}, admittance} + scaled_high + {25'd0, scaled_round};

  always @(posedge operand_clk) begin
    yeff <= effective > 26'sd32767 ? 16'sh7fff : effective < -26'sd32768 ? 16'sh8000 : effective[15:0];
  end

  // M2 and M3, 16 x 16 bits signed with an addend; M2 takes Vr and M3 takes Vi in both of their stages:
  // stage 10: M2 = Vr*Yeff_re + 2^13, M3 = Vi*Yeff_re + 2^13 (the 2^13 for the rounding below);
  // stage 11: M2 = Vr*Yeff_im + (M3) = I_im, M3 = -(Vi*Yeff_im) + (M2) = I_re.
  // M3 negates in every cycle but stage 10's (no stage 10 stands beside a stage 11, by the entry rule), so
  // that after stage 11 its negate input holds with its operands.
  wire signed [15:0] voltage_re;
  wire signed [15:0] voltage_im;
  wire        [32:0] m2_c;
  wire        [32:0] m3_c;
  wire        [39:0] m2_sum;
  wire        [39:0] m2_carry;
  wire        [39:0] m3_sum;
  wire        [39:0] m3_carry;
  reg         [32:0] m2_product;
  reg         [32:0] m3_product;

  assign voltage_re = v_word[31:16];
  assign voltage_im = v_word[15:0];
  assign m2_c = ({33{valid[10]}} & m3_product) | {19'd0, valid[9], 13'd0};
  assign m3_c = ({33{valid[10]}} & m2_product) | {19'd0, valid[9], 13'd0};

  zbs_mul_cs #(.A_WIDTH(16), .B_WIDTH(16)) u_m2 (
    .a(voltage_re),
    .b(yeff),
    .negate_product(1'b0),
    .sum(m2_sum),
    .carry(m2_carry)
  );

  zbs_mul_cs #(.A_WIDTH(16), .B_WIDTH(16), .NEGATE(1)) u_m3 (
    .a(voltage_im),
    .b(yeff),
    .negate_product(!valid[9]),
    .sum(m3_sum),
    .carry(m3_carry)
  );

  always @(posedge gclk) begin
    m2_product <= m2_sum[32:0] + m2_carry[32:0] + m2_c;
    m3_product <= m3_sum[32:0] + m3_carry[32:0] + m3_c;
  end

  // I = SAT(RNE(V * Yeff, 14), 16), in front of the port register: with 2^13 added, the bits above 2^14 are
  // the rounded value, and a tie (no bit below 2^14) is taken to even
  wire signed [18:0] rounded_re;
  wire signed [18:0] rounded_im;

  assign rounded_re = {m3_product[32:15], m3_product[14] & (|m3_product[13:0])};
  assign rounded_im = {m2_product[32:15], m2_product[14] & (|m2_product[13:0])};
  assign i_re = rounded_re > 19'sd32767 ? 16'h7fff : rounded_re < -19'sd32768 ? 16'h8000 : rounded_re[15:0];
  assign i_im = rounded_im > 19'sd32767 ? 16'h7fff : rounded_im < -19'sd32768 ? 16'h8000 : rounded_im[15:0];

endmodule
