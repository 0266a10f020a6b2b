module zbs_rowfin (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [39:0] acc_re,
  input  wire [39:0] acc_im,
  input  wire [15:0] v0_re,
  input  wire [15:0] v0_im,
  output reg         out_valid,
  output reg  [15:0] v_re,
  output reg  [15:0] v_im,
  output reg         sat
);

  localparam ROWFIN_LATENCY = 1;

  // acc + (v0 << 10) rounded at bit 10: the sum's low ten bits are the accumulator's, so the
  // round-up decision needs no carry and enters the upper add as its carry in
  wire signed [31:0] upper_re;
  wire signed [31:0] upper_im;
  wire signed [31:0] offset_re;
  wire signed [31:0] offset_im;
  wire               round_re;
  wire               round_im;
  wire signed [31:0] rounded_re;
  wire signed [31:0] rounded_im;
  wire               high_re;
  wire               low_re;
  wire               high_im;
  wire               low_im;

  assign upper_re = {{2{acc_re[39]}}, acc_re[39:10]};
  assign upper_im = {{2{acc_im[39]}}, acc_im[39:10]};
  assign offset_re = {{16{v0_re[15]}}, v0_re};
  assign offset_im = {{16{v0_im[15]}}, v0_im};
  assign round_re = acc_re[9] & ((|acc_re[8:0]) | (acc_re[10] ^ v0_re[0]));
  assign round_im = acc_im[9] & ((|acc_im[8:0]) | (acc_im[10] ^ v0_im[0]));
  assign rounded_re = upper_re + offset_re + {31'd0, round_re};
  assign rounded_im = upper_im + offset_im + {31'd0, round_im};

  // saturate to 16 bits
  assign high_re = rounded_re > 32'sd32767;
  assign low_re = rounded_re < -32'sd32768;
  assign high_im = rounded_im > 32'sd32767;
  assign low_im = rounded_im < -32'sd32768;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // the results are clocked only at the edge after a row's end
  wire               result_clk;

  zbs_icg u_icg (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(result_clk)
  );

  always @(posedge result_clk) begin
    v_re <= high_re ? 16'h7fff : low_re ? 16'h8000 : rounded_re[15:0];
    v_im <= high_im ? 16'h7fff : low_im ? 16'h8000 : rounded_im[15:0];
    sat <= high_re | low_re | high_im | low_im;
  end

endmodule
