module zbs_conv (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire [15:0] v_new_re,
  input  wire [15:0] v_new_im,
  input  wire [15:0] v_old_re,
  input  wire [15:0] v_old_im,
  input  wire [15:0] tol,
  output reg         converged
);

  localparam CONV_LATENCY = 3;

  wire signed [16:0] difference_re;
  wire signed [16:0] difference_im;
  reg                delta_valid;
  reg                delta_first;
  reg         [15:0] delta_re;
  reg         [15:0] delta_im;
  wire        [15:0] delta;
  reg         [15:0] largest;
  wire               largest_clk;

  assign difference_re = $signed(v_new_re) - $signed(v_old_re);
  assign difference_im = $signed(v_new_im) - $signed(v_old_im);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= in_valid;
    end
  end

  // absolute differences; 65535 at most, so 16 bits
  always @(posedge clk) begin
    delta_first <= in_first;
    delta_re <= difference_re[16] ? -difference_re[15:0] : difference_re[15:0];
    delta_im <= difference_im[16] ? -difference_im[15:0] : difference_im[15:0];
  end

  // running maximum over the iteration
  assign delta = delta_re > delta_im ? delta_re : delta_im;

  zbs_icg u_icg (
    .clk(clk),
    .en(delta_valid),
    .test_en(scan_en),
    .gclk(largest_clk)
  );

  always @(posedge largest_clk) begin
    largest <= (delta_first || delta > largest) ? delta : largest;
  end

  always @(posedge clk) begin
    converged <= largest <= tol;
  end

endmodule
