module zbs_load (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [5:0]  in_k,
  input  wire [15:0] v_re,
  input  wire [15:0] v_im,
  input  wire [15:0] y_re,
  input  wire [15:0] y_im,
  input  wire [15:0] s_re,
  input  wire [15:0] s_im,
  output wire        out_valid,
  output wire [5:0]  out_k,
  output reg  [15:0] i_re,
  output reg  [15:0] i_im
);

  localparam LOAD_LATENCY = 11;

  // stages 1 to 7 form the reciprocal, 8 and 9 the load admittance, 10 and 11 the current
  localparam S_STAGE = 7;
  localparam Y_STAGE = 8;
  localparam V_STAGE = 9;

  integer n;

  wire gclk;
  reg  [LOAD_LATENCY:1] valid;

  zbs_icg u_icg (
    .clk(clk),
    .en(in_valid | (|valid[LOAD_LATENCY-1:1])),
    .test_en(scan_en),
    .gclk(gclk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {LOAD_LATENCY{1'b0}};
    end else begin
      valid <= {valid[LOAD_LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LOAD_LATENCY];

  // operand delay lines
  reg [5:0]  index [1:LOAD_LATENCY];
  reg [31:0] voltage [1:V_STAGE];
  reg [31:0] admittance [1:Y_STAGE];
  reg [31:0] power [1:S_STAGE];

  always @(posedge gclk) begin
    index[1] <= in_k;
    voltage[1] <= {v_re, v_im};
    admittance[1] <= {y_re, y_im};
    power[1] <= {s_re, s_im};
    for (n = 2; n <= LOAD_LATENCY; n = n + 1) begin
      index[n] <= index[n-1];
    end
    for (n = 2; n <= V_STAGE; n = n + 1) begin
      voltage[n] <= voltage[n-1];
    end
    for (n = 2; n <= Y_STAGE; n = n + 1) begin
      admittance[n] <= admittance[n-1];
    end
    for (n = 2; n <= S_STAGE; n = n + 1) begin
      power[n] <= power[n-1];
    end
  end

  assign out_k = index[LOAD_LATENCY];

  // reciprocal of |V|^2, UQ8.16
  wire [23:0] recip;

  zbs_recip u_recip (
    .clk(gclk),
    .v_re(v_re),
    .v_im(v_im),
    .recip(recip)
  );

  // conj(S) * R
  wire signed [15:0] power_re;
  wire signed [15:0] power_im;
  reg  signed [40:0] scaled_re;
  reg  signed [40:0] scaled_im;

  assign power_re = power[S_STAGE][31:16];
  assign power_im = power[S_STAGE][15:0];

  always @(posedge gclk) begin
    scaled_re <= power_re * $signed({1'b0, recip});
    scaled_im <= power_im * $signed({1'b0, recip});
  end

  // Yeff = SAT(Y +- RNE(S * R, 16), 16)
  wire signed [15:0] base_re;
  wire signed [15:0] base_im;
  wire               scaled_re_round;
  wire               scaled_im_round;
  wire signed [25:0] effective_re;
  wire signed [25:0] effective_im;
  reg  signed [15:0] yeff_re;
  reg  signed [15:0] yeff_im;

  assign base_re = admittance[Y_STAGE][31:16];
  assign base_im = admittance[Y_STAGE][15:0];
  assign scaled_re_round = scaled_re[15] & ((|scaled_re[14:0]) | scaled_re[16]);
  assign scaled_im_round = scaled_im[15] & ((|scaled_im[14:0]) | scaled_im[16]);
  assign effective_re = {{10{base_re[15]}}, base_re} + {scaled_re[40], scaled_re[40:16]} + {25'd0, scaled_re_round};
  assign effective_im = {{10{base_im[15]}}, base_im} - {scaled_im[40], scaled_im[40:16]} - {25'd0, scaled_im_round};

  always @(posedge gclk) begin
    yeff_re <= effective_re > 26'sd32767 ? 16'sh7fff : effective_re < -26'sd32768 ? 16'sh8000 : effective_re[15:0];
    yeff_im <= effective_im > 26'sd32767 ? 16'sh7fff : effective_im < -26'sd32768 ? 16'sh8000 : effective_im[15:0];
  end

  // V * Yeff
  wire signed [15:0] voltage_re;
  wire signed [15:0] voltage_im;
  reg  signed [32:0] current_re;
  reg  signed [32:0] current_im;

  assign voltage_re = voltage[V_STAGE][31:16];
  assign voltage_im = voltage[V_STAGE][15:0];

  always @(posedge gclk) begin
    current_re <= voltage_re * yeff_re - voltage_im * yeff_im;
    current_im <= voltage_re * yeff_im + voltage_im * yeff_re;
  end

  // I = SAT(RNE(V * Yeff, 14), 16)
  wire               current_re_round;
  wire               current_im_round;
  wire signed [19:0] rounded_re;
  wire signed [19:0] rounded_im;

  assign current_re_round = current_re[13] & ((|current_re[12:0]) | current_re[14]);
  assign current_im_round = current_im[13] & ((|current_im[12:0]) | current_im[14]);
  assign rounded_re = {current_re[32], current_re[32:14]} + {19'd0, current_re_round};
  assign rounded_im = {current_im[32], current_im[32:14]} + {19'd0, current_im_round};

  always @(posedge gclk) begin
    i_re <= rounded_re > 20'sd32767 ? 16'h7fff : rounded_re < -20'sd32768 ? 16'h8000 : rounded_re[15:0];
    i_im <= rounded_im > 20'sd32767 ? 16'h7fff : rounded_im < -20'sd32768 ? 16'h8000 : rounded_im[15:0];
  end

endmodule
