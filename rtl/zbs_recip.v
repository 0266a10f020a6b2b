module zbs_recip (
  input  wire        clk,
  input  wire [15:0] v_re,
  input  wire [15:0] v_im,
  output reg  [23:0] recip
);

  localparam RECIP_LATENCY = 7;

  function [15:0] seed_value;
    input integer index;
    integer value;
    begin
      value = ((1 << 24) + 129 + 2 * index) / (2 * (129 + 2 * index));
      seed_value = value[15:0];
    end
  endfunction

  integer n;
  integer b;

  // squared magnitude, Q4.28
  reg [31:0] magnitude;

  always @(posedge clk) begin
    magnitude <= $signed(v_re) * $signed(v_re) + $signed(v_im) * $signed(v_im);
  end

  // normalise to the leading one
  reg  [4:0]  lead_next;
  wire [31:0] normalised;
  reg  [15:0] mantissa [2:3];
  reg  [4:0]  lead [2:6];
  reg         zero [2:6];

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
    mantissa[2] <= normalised[31:16];
    lead[2] <= lead_next;
    zero[2] <= magnitude == 32'd0;
    mantissa[3] <= mantissa[2];
    for (n = 3; n <= 6; n = n + 1) begin
      lead[n] <= lead[n-1];
      zero[n] <= zero[n-1];
    end
  end

  // seed from mantissa bits 14:9
  wire [15:0] seed_table [0:63];
  reg  [15:0] seed [3:4];

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : entry
      assign seed_table[i] = seed_value(i);
    end
  endgenerate

  always @(posedge clk) begin
    seed[3] <= seed_table[mantissa[2][14:9]];
    seed[4] <= seed[3];
  end

  // newton step: t = RNE(mantissa * seed, 16), d = 2 - t, r1 = RNE(seed * d, 15)
  // with t = high + round, d = ~high + !round, so the correction enters the second product as one more row
  reg  [31:0] estimate;
  wire [15:0] estimate_inverse;
  wire        estimate_round;
  reg  [32:0] refined;
  wire        refined_round;
  reg  [17:0] inverse;

  always @(posedge clk) begin
    estimate <= mantissa[3] * seed[3];
  end

  assign estimate_inverse = ~estimate[31:16];
  assign estimate_round = estimate[15] & ((|estimate[14:0]) | estimate[16]);

  always @(posedge clk) begin
    refined <= seed[4] * estimate_inverse + (estimate_round ? 33'd0 : {17'd0, seed[4]});
  end

  assign refined_round = refined[14] & ((|refined[13:0]) | refined[15]);

  always @(posedge clk) begin
    inverse <= refined[32:15] + {17'd0, refined_round};
  end

  // scale by 2^(28 - lead): saturate above, round to nearest even below
  wire [45:0] shifted;
  reg  [23:0] scaled;

  assign shifted = {28'd0, inverse} << (5'd28 - lead[6]);

  always @* begin
    case (lead[6])
      5'd29: scaled = {7'd0, inverse[17:1]} + {23'd0, inverse[0] & inverse[1]};
      5'd30: scaled = {8'd0, inverse[17:2]} + {23'd0, inverse[1] & (inverse[0] | inverse[2])};
      5'd31: scaled = {9'd0, inverse[17:3]} + {23'd0, inverse[2] & ((|inverse[1:0]) | inverse[3])};
      default: scaled = (|shifted[45:24]) ? 24'hffffff : shifted[23:0];
    endcase
  end

  always @(posedge clk) begin
    recip <= zero[6] ? 24'hffffff : scaled;
  end

endmodule
