module zbs_chk (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_check,
  input  wire [15:0] acc_re,
  input  wire [15:0] acc_im,
  output reg         mismatch
);

  localparam CHK_LATENCY = 1;

  reg [15:0] total_re;
  reg [15:0] total_im;
  wire       total_clk;

  // data rows add up modulo 2^16; the checksum row compares and starts the next iteration at zero
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= in_valid & in_check & ((total_re != acc_re) | (total_im != acc_im));
    end
  end

  // the totals are clocked only at the edge after a row's end
  zbs_icg u_icg (
    .clk(clk),
    .en(in_valid | !rst_n),
    .test_en(scan_en),
    .gclk(total_clk)
  );

  always @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_re <= 16'd0;
      total_im <= 16'd0;
    end else begin
      total_re <= in_check ? 16'd0 : total_re + acc_re;
      total_im <= in_check ? 16'd0 : total_im + acc_im;
    end
  end

endmodule
