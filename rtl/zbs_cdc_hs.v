module zbs_cdc_hs (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire        h_start,
  input  wire        h_write,
  input  wire [15:0] h_addr,
  input  wire [1:0]  h_size,
  input  wire [31:0] h_wdata,
  output wire        h_idle,
  output wire        h_cready,
  output reg         h_done,
  output wire        h_err,
  output reg  [31:0] h_rdata,

  input  wire        clk,
  input  wire        crst_n,
  input  wire        c_ready,
  output reg         c_req,
  output reg         c_write,
  output reg  [15:0] c_addr,
  output reg  [1:0]  c_size,
  output reg  [31:0] c_wdata,
  input  wire        c_done,
  input  wire [31:0] c_rdata,
  input  wire        c_err
);

  // hclk side
  reg        h_req;
  reg [1:0]  h_sync_valid;
  reg        resp_err;
  reg        h_abort;
  reg        hold_write;
  reg [15:0] hold_addr;
  reg [1:0]  hold_size;
  reg [31:0] hold_wdata;
  wire       h_ack_s;
  wire       h_cready_s;
  wire       answer_hclk;
  wire       hold_hclk;

  // clk side
  reg        c_ack;
  reg        c_busy;
  reg        c_armed;
  reg [1:0]  c_sync_valid;
  reg        ack_err;
  reg [31:0] ack_rdata;
  wire       c_req_s;
  wire       access_clk;
  wire       answer_clk;

  // synchronisers
  zbs_sync2 u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(c_ack),
    .q(h_ack_s)
  );

  zbs_sync2 u_ready_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(c_ready),
    .q(h_cready_s)
  );

  zbs_sync2 u_req_sync (
    .clk(clk),
    .rst_n(crst_n),
    .d(h_req),
    .q(c_req_s)
  );

  // hclk request and completion
  wire h_ack_seen = h_req & h_ack_s;
  wire h_ready_lost = h_req & !h_ack_s & !h_cready_s;
  wire h_finish = h_ack_seen | h_ready_lost;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      h_sync_valid <= 2'b00;
      h_req <= 1'b0;
      h_done <= 1'b0;
      h_abort <= 1'b0;
    end else begin
      h_sync_valid <= {h_sync_valid[0], 1'b1};
      if (h_start) begin
        h_req <= 1'b1;
      end else if (h_finish) begin
        h_req <= 1'b0;
      end
      h_done <= h_finish;
      if (h_finish) begin
        h_abort <= h_ready_lost;
      end
    end
  end

  // read data and error, clocked by the synchronised acknowledge
  zbs_icg u_answer_hclk_icg (
    .clk(hclk),
    .en(h_ack_seen | !hresetn),
    .test_en(scan_en),
    .gclk(answer_hclk)
  );

  always @(posedge answer_hclk or negedge hresetn) begin
    if (!hresetn) begin
      h_rdata <= 32'd0;
      resp_err <= 1'b0;
    end else begin
      h_rdata <= ack_rdata;
      resp_err <= ack_err;
    end
  end

  // hold registers have no reset: an hresetn pulse must not change them while the clk side samples them
  zbs_icg u_hold_icg (
    .clk(hclk),
    .en(h_start),
    .test_en(scan_en),
    .gclk(hold_hclk)
  );

  always @(posedge hold_hclk) begin
    hold_write <= h_write;
    hold_addr <= h_addr;
    hold_size <= h_size;
    hold_wdata <= h_wdata;
  end

  assign h_idle = h_sync_valid[1] & !h_req & !h_ack_s;
  assign h_cready = h_cready_s;
  assign h_err = h_abort | resp_err;

  // clk request acceptance and acknowledge
  wire c_req_low = c_sync_valid[1] & !c_req_s;
  wire c_start = c_req_s & c_armed & !c_busy;
  wire c_answer = c_busy & c_done & c_req_s & !c_armed;

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      c_sync_valid <= 2'b00;
      c_req <= 1'b0;
      c_busy <= 1'b0;
      c_armed <= 1'b0;
      c_ack <= 1'b0;
    end else begin
      c_sync_valid <= {c_sync_valid[0], 1'b1};
      c_req <= c_start;
      if (c_start) begin
        c_busy <= 1'b1;
      end else if (c_done) begin
        c_busy <= 1'b0;
      end
      if (c_req_low) begin
        c_armed <= 1'b1;
      end else if (c_start) begin
        c_armed <= 1'b0;
      end
      if (c_answer) begin
        c_ack <= 1'b1;
      end else if (c_req_low) begin
        c_ack <= 1'b0;
      end
    end
  end

  // access registers, clocked by the synchronised request
  zbs_icg u_access_icg (
    .clk(clk),
    .en(c_start | !crst_n),
    .test_en(scan_en),
    .gclk(access_clk)
  );

  always @(posedge access_clk or negedge crst_n) begin
    if (!crst_n) begin
      c_write <= 1'b0;
      c_addr <= 16'd0;
      c_size <= 2'd0;
      c_wdata <= 32'd0;
    end else begin
      c_write <= hold_write;
      c_addr <= hold_addr;
      c_size <= hold_size;
      c_wdata <= hold_wdata;
    end
  end

  // answer registers have no reset: crst_n must not change them while the hclk side samples them
  zbs_icg u_answer_icg (
    .clk(clk),
    .en(c_answer),
    .test_en(scan_en),
    .gclk(answer_clk)
  );

  always @(posedge answer_clk) begin
    ack_rdata <= c_rdata;
    ack_err <= c_err;
  end

endmodule
