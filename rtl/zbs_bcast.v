module zbs_bcast (
  input  wire        clk,
  input  wire        crst_n,
  input  wire [63:0] imem0_dout,
  input  wire [63:0] imem1_dout,
  input  wire [1:0]  capture_en,
  input  wire        spine_en,
  input  wire        spine_buffer,
  input  wire        spine_half,
  input  wire        lane_en,
  output reg  [63:0] imem0_capture,
  output reg  [63:0] imem1_capture,
  output reg  [31:0] lane0_current,
  output reg  [31:0] lane1_current,
  output reg  [31:0] lane2_current
);

  reg [31:0] spine_current;

  // capture at the macro outputs
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      imem0_capture <= 64'd0;
      imem1_capture <= 64'd0;
    end else begin
      if (capture_en[0]) begin
        imem0_capture <= imem0_dout;
      end
      if (capture_en[1]) begin
        imem1_capture <= imem1_dout;
      end
    end
  end

  // buffer and half-word select
  wire [63:0] buffer_word = spine_buffer ? imem1_capture : imem0_capture;
  wire [31:0] entry = spine_half ? buffer_word[63:32] : buffer_word[31:0];

  always @(posedge clk) begin
    if (spine_en) begin
      spine_current <= entry;
    end
  end

  // one copy at each lane
  always @(posedge clk) begin
    if (lane_en) begin
      lane0_current <= spine_current;
      lane1_current <= spine_current;
      lane2_current <= spine_current;
    end
  end

endmodule
