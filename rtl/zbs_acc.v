module zbs_acc (
  input  wire        clk,
  input  wire        clear,
  input  wire [39:0] re_sum,
  input  wire [39:0] re_carry,
  input  wire [39:0] im_sum,
  input  wire [39:0] im_carry,
  output reg  [39:0] acc_re,
  output reg  [39:0] acc_im
);

  // the lane clock gate is the enable, so every gated edge accumulates
  wire [39:0] base_re;
  wire [39:0] base_im;
  wire [39:0] merge_re_sum;
  wire [39:0] merge_re_carry;
  wire [39:0] merge_im_sum;
  wire [39:0] merge_im_carry;

  assign base_re = clear ? 40'd0 : acc_re;
  assign base_im = clear ? 40'd0 : acc_im;

  // 3:2 merge of product pair and accumulator
  assign merge_re_sum = base_re ^ re_sum ^ re_carry;
  assign merge_re_carry = ((base_re & re_sum) | (base_re & re_carry) | (re_sum & re_carry)) << 1;
  assign merge_im_sum = base_im ^ im_sum ^ im_carry;
  assign merge_im_carry = ((base_im & im_sum) | (base_im & im_carry) | (im_sum & im_carry)) << 1;

  always @(posedge clk) begin
    acc_re <= merge_re_sum + merge_re_carry;
    acc_im <= merge_im_sum + merge_im_carry;
  end

endmodule
