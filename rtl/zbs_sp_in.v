module zbs_sp_in (
  input  wire        clk,
  input  wire        crst_n,
  input  wire        scan_en,
  input  wire        sp_valid,
  input  wire [63:0] sp_data,
  output reg         sp_ready,
  input  wire        cready,
  input  wire        hold,
  input  wire        busy,
  input  wire        clear_valid,
  input  wire [5:0]  clear_k,
  input  wire        grant,
  output wire        wr_req,
  output wire [5:0]  wr_k,
  output wire [31:0] wr_s,
  output wire        wr_staging,
  output reg  [47:0] pending,
  output wire        pending_any,
  output wire        held,
  output reg         badidx
);

  reg [7:0]  entry_k0;
  reg [7:0]  entry_k1;
  reg [31:0] entry_s0;
  reg [31:0] entry_s1;
  wire       entry1_clk;
  reg [1:0]  entry_valid;
  reg [1:0]  entry_late;
  reg        write_slot;
  reg        read_slot;
  reg        fresh;
  reg        fresh_slot;
  integer    i;

  // the free slot loads the port whenever sp_ready is high, so sp_valid only sets the valid bit
  wire accept = sp_valid & sp_ready;

  // a beat is late when busy is high in the cycle after its accepting edge; busy low clears the mark.
  // late beats wait while hold is high, so the initial pass never copies a beat accepted at or after the start edge.
  wire [1:0] fresh_mask = fresh ? (fresh_slot ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] late_now = {2{busy}} & (fresh_mask | entry_late);

  // head of the buffer
  wire       head_valid = entry_valid[read_slot];
  wire [7:0] head_k = read_slot ? entry_k1 : entry_k0;
  wire       head_bad = head_k[7] | head_k[6] | (head_k[5] & head_k[4]);
  wire       head_late = late_now[read_slot];
  wire       drop = head_valid & head_bad;
  wire       write = wr_req & grant;
  wire       pop = drop | write;

  assign wr_req = head_valid & !head_bad & !(hold & head_late);
  assign wr_k = head_k[5:0];
  assign wr_s = read_slot ? entry_s1 : entry_s0;
  assign wr_staging = busy;
  assign pending_any = |pending;
  assign held = |entry_valid;

  // occupancy after this edge
  wire one_held = entry_valid[0] ^ entry_valid[1];
  wire two_held = entry_valid[0] & entry_valid[1];
  wire full_next = !pop & (two_held | (one_held & accept));

  // the free entry loads the port whenever sp_ready is high; entry 1 is written only when entry 0 is taken,
  // so it has a clock gate of its own
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      entry_k0 <= 8'd0;
      entry_s0 <= 32'd0;
    end else if (sp_ready & !write_slot) begin
      entry_k0 <= sp_data[39:32];
      entry_s0 <= sp_data[31:0];
    end
  end

  zbs_icg u_entry1_icg (
    .clk(clk),
    .en((sp_ready & write_slot) | !crst_n),
    .test_en(scan_en),
    .gclk(entry1_clk)
  );

  always @(posedge entry1_clk or negedge crst_n) begin
    if (!crst_n) begin
      entry_k1 <= 8'd0;
      entry_s1 <= 32'd0;
    end else begin
      entry_k1 <= sp_data[39:32];
      entry_s1 <= sp_data[31:0];
    end
  end

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      entry_valid <= 2'b00;
      entry_late <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fresh <= 1'b0;
      fresh_slot <= 1'b0;
      sp_ready <= 1'b0;
      badidx <= 1'b0;
    end else begin
      entry_late <= late_now;
      if (accept) begin
        entry_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (pop) begin
        entry_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
      fresh <= accept;
      fresh_slot <= write_slot;
      sp_ready <= cready & !hold & !full_next;
      badidx <= drop;
    end
  end

  // pending bits: a write while busy sets, a write while idle or the initial pass clears; set wins. The bits
  // are clocked only in the cycles in which one of them may load.
  wire       pending_clk;

  zbs_icg u_pending_icg (
    .clk(clk),
    .en(write | clear_valid | !crst_n),
    .test_en(scan_en),
    .gclk(pending_clk)
  );

  always @(posedge pending_clk or negedge crst_n) begin
    if (!crst_n) begin
      pending <= 48'd0;
    end else begin
      for (i = 0; i < 48; i = i + 1) begin
        if (write & busy & (wr_k == i[5:0])) begin
          pending[i] <= 1'b1;
        end else if ((write & !busy & (wr_k == i[5:0])) | (clear_valid & (clear_k == i[5:0]))) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

endmodule
