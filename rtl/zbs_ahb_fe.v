module zbs_ahb_fe (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output reg         ahb_hresp,

  output wire        h_start,
  output wire        h_write,
  output wire [15:0] h_addr,
  output wire [1:0]  h_size,
  output wire [31:0] h_wdata,
  input  wire        h_idle,
  input  wire        h_cready,
  input  wire        h_done,
  input  wire        h_err,
  input  wire [31:0] h_rdata
);

  reg        dp_cross;
  reg        dp_started;
  reg        dp_write;
  reg [15:0] dp_addr;
  reg [1:0]  dp_size;

  // address phase
  wire accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // format checks
  wire size_bad = ahb_hsize[2] | (ahb_hsize[1] & ahb_hsize[0]);
  wire misaligned = (ahb_hsize[1] & (ahb_haddr[1] | ahb_haddr[0])) | (ahb_hsize[0] & ahb_haddr[0]);
  wire page_low = ahb_haddr[15:14] == 2'b00;
  wire region_reg = page_low & (ahb_haddr[13:12] == 2'b00);
  wire region_z = page_low & (ahb_haddr[13:12] != 2'b00);
  wire region_i = (ahb_haddr[15:12] == 4'h4) & !ahb_haddr[11] & !ahb_haddr[9];
  wire region_v = (ahb_haddr[15:12] == 4'h5) & (ahb_haddr[11:9] == 3'b000);
  wire region_l = (ahb_haddr[15:12] == 4'h6) & !ahb_haddr[11];
  wire mapped = region_reg | region_z | region_i | region_v | region_l;
  wire reg_not_word = region_reg & (ahb_hsize != 3'd2);
  wire format_err = size_bad | misaligned | reg_not_word | !mapped;

  // data phase of a crossing access
  wire dp_check = dp_cross & !dp_started;
  wire cross_go = dp_check & h_idle & h_cready;
  wire cross_refuse = dp_check & h_idle & !h_cready;
  wire cross_end = dp_started & h_done;
  wire error_begin = cross_refuse | (cross_end & h_err);
  wire okay_end = cross_end & !h_err;
  wire error_first = ahb_hresp & !ahb_hreadyout;

  // the address phase's fields, clocked only at an accepted transfer
  wire accept_hclk;

  zbs_icg u_accept_icg (
    .clk(hclk),
    .en(accept | !hresetn),
    .test_en(scan_en),
    .gclk(accept_hclk)
  );

  always @(posedge accept_hclk or negedge hresetn) begin
    if (!hresetn) begin
      dp_write <= 1'b0;
      dp_addr <= 16'd0;
      dp_size <= 2'd0;
    end else begin
      dp_write <= ahb_hwrite;
      dp_addr <= ahb_haddr;
      dp_size <= ahb_hsize[1:0];
    end
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dp_cross <= 1'b0;
      dp_started <= 1'b0;
    end else begin
      if (accept) begin
        dp_cross <= !format_err;
      end else if (cross_refuse | cross_end) begin
        dp_cross <= 1'b0;
      end
      if (cross_go) begin
        dp_started <= 1'b1;
      end else if (cross_end) begin
        dp_started <= 1'b0;
      end
    end
  end

  // response
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      if (accept) begin
        ahb_hreadyout <= 1'b0;
      end else if (error_first | okay_end) begin
        ahb_hreadyout <= 1'b1;
      end
      if (accept) begin
        ahb_hresp <= format_err;
      end else if (error_begin) begin
        ahb_hresp <= 1'b1;
      end else if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
      end
    end
  end

  assign h_start = cross_go;
  assign h_write = dp_write;
  assign h_addr = dp_addr;
  assign h_size = dp_size;
  assign h_wdata = ahb_hwdata;
  assign ahb_hrdata = h_rdata;

endmodule
