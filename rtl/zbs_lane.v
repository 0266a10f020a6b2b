module zbs_lane #(
  parameter LANE_MULTS = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [63:0] z_word,
  input  wire        z_half,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire        in_last,
  input  wire [15:0] i_re,
  input  wire [15:0] i_im,
  output reg         row_done,
  output wire [39:0] acc_re,
  output wire [39:0] acc_im
);

  wire        gclk;
  reg         operand_valid;
  reg         product_valid;
  reg  [15:0] z_re;
  reg  [15:0] z_im;
  reg  [15:0] current_re;
  reg  [15:0] current_im;
  reg         operand_first;
  reg         operand_last;
  wire [39:0] cmul_re_sum;
  wire [39:0] cmul_re_carry;
  wire [39:0] cmul_im_sum;
  wire [39:0] cmul_im_carry;
  reg  [39:0] product_re_sum;
  reg  [39:0] product_re_carry;
  reg  [39:0] product_im_sum;
  reg  [39:0] product_im_carry;
  reg         product_first;
  reg         product_last;

  zbs_icg u_icg (
    .clk(clk),
    .en(in_valid | operand_valid | product_valid),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // valid pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      row_done <= product_valid & product_last;
    end
  end

  // operand registers
  // a cycle without a column loads a zero current, so its product adds nothing at the accumulator
  always @(posedge gclk) begin
    z_re <= z_half ? z_word[63:48] : z_word[31:16];
    z_im <= z_half ? z_word[47:32] : z_word[15:0];
    current_re <= in_valid ? i_re : 16'd0;
    current_im <= in_valid ? i_im : 16'd0;
    operand_first <= in_valid & in_first;
    operand_last <= in_last;
  end

  // complex product to carry-save
  zbs_cmul_cs #(.LANE_MULTS(LANE_MULTS)) u_cmul (
    .zr(z_re),
    .zi(z_im),
    .ir(current_re),
    .ii(current_im),
    .re_sum(cmul_re_sum),
    .re_carry(cmul_re_carry),
    .im_sum(cmul_im_sum),
    .im_carry(cmul_im_carry)
  );

  always @(posedge gclk) begin
    product_re_sum <= cmul_re_sum;
    product_re_carry <= cmul_re_carry;
    product_im_sum <= cmul_im_sum;
    product_im_carry <= cmul_im_carry;
    product_first <= operand_first;
    product_last <= operand_last;
  end

  // accumulate
  zbs_acc u_acc (
    .clk(gclk),
    .clear(product_first),
    .re_sum(product_re_sum),
    .re_carry(product_re_carry),
    .im_sum(product_im_sum),
    .im_carry(product_im_carry),
    .acc_re(acc_re),
    .acc_im(acc_im)
  );

endmodule
