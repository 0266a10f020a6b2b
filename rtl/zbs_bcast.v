module zbs_bcast (
  input  wire        clk,
  input  wire        crst_n,
  input  wire        scan_en,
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

  reg  [31:0] spine_current;
  wire [1:0]  capture_clk;
  wire        spine_clk;
  wire [2:0]  lane_clk;

  // capture at the macro outputs, each on a clock gated by its read flag
  zbs_icg u_imem0_capture_icg (
    .clk(clk),
    .en(capture_en[0] | !crst_n),
    .test_en(scan_en),
    .gclk(capture_clk[0])
  );

  zbs_icg u_imem1_capture_icg (
    .clk(clk),
    .en(capture_en[1] | !crst_n),
    .test_en(scan_en),
    .gclk(capture_clk[1])
  );

  always @(posedge capture_clk[0] or negedge crst_n) begin
    if (!crst_n) begin
      imem0_capture <= 64'd0;
    end else begin
      imem0_capture <= imem0_dout;
    end
  end

  always @(posedge capture_clk[1] or negedge crst_n) begin
    if (!crst_n) begin
      imem1_capture <= 64'd0;
    end else begin
      imem1_capture <= imem1_dout;
    end
  end

  // buffer and half-word select
  wire [63:0] buffer_word = spine_buffer ? imem1_capture : imem0_capture;
  wire [31:0] entry = spine_half ? buffer_word[63:32] : buffer_word[31:0];

  zbs_icg u_spine_icg (
    .clk(clk),
    .en(spine_en),
    .test_en(scan_en),
    .gclk(spine_clk)
  );

  always @(posedge spine_clk) begin
    spine_current <= entry;
  end

  // one copy at each lane, each with a clock gate of its own beside it
  zbs_icg u_lane0_icg (
    .clk(clk),
    .en(lane_en),
    .test_en(scan_en),
    .gclk(lane_clk[0])
  );

  zbs_icg u_lane1_icg (
    .clk(clk),
    .en(lane_en),
    .test_en(scan_en),
    .gclk(lane_clk[1])
  );

  zbs_icg u_lane2_icg (
    .clk(clk),
    .en(lane_en),
    .test_en(scan_en),
    .gclk(lane_clk[2])
  );

  always @(posedge lane_clk[0]) begin
    lane0_current <= spine_current;
  end

  always @(posedge lane_clk[1]) begin
    lane1_current <= spine_current;
  end

  always @(posedge lane_clk[2]) begin
    lane2_current <= spine_current;
  end

endmodule
