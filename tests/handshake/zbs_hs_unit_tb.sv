`timescale 1ns/1ps

// Unit simulation of the AHB front end and the clock-domain handshake (doc/spec.rst, Wait states of a crossing
// access; doc/interface.rst, Transfers and Resets). The real zbs_rst_sync, zbs_ahb_fe and zbs_cdc_hs are connected
// as in zbs_top. The compute side is a model: cready as zbs_seq makes it, and a responder that answers a request
// seen in cycle R in cycle R + 1 + x.
//
// Plusargs: +seed=N, +clk_ps=N (8333 or 6667), +hclk_ps=N (13333), +jitter_ps=N (200), +accesses=N (per
// block), +refusal_timing=old (expect ERROR from the first data-phase cycle of a refusal), +max_waits=N (the
// upper bound on the wait states of every crossing access; by default the bound that the interface states).
module zbs_hs_unit_tb;

  // settings
  int unsigned seed = 1;
  int clk_ps = 8333;
  int hclk_ps = 13333;
  int jitter_ps = 200;
  int accesses = 600;
  int max_waits = -1;
  bit refusal_old = 1'b0;

  localparam realtime DRIVE_NS = 1.5;
  localparam realtime RELEASE_NS = 1.0;
  localparam int TRACE_MAX = 120;
  localparam int MESSAGE_LIMIT = 20;

  // kinds
  localparam int K_IDLE = 0;
  localparam int K_FORMAT = 1;
  localparam int K_REG_READ = 2;
  localparam int K_REG_WRITE = 3;
  localparam int K_MEM_READ = 4;
  localparam int K_MEM_WRITE = 5;
  localparam int K_MEM_ERROR = 6;

  // format error cases
  localparam int F_SIZE = 0;
  localparam int F_ALIGN = 1;
  localparam int F_REG_BYTE = 2;
  localparam int F_UNMAPPED = 3;

  // start of a crossing access
  localparam int S_IDLE = 0;
  localparam int S_BACK = 1;
  localparam int S_HRESET = 2;
  localparam int S_ANY = 3;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // internal nets, named as in zbs_top
  wire crst_n;
  wire h_start;
  wire h_write;
  wire [15:0] h_addr;
  wire [1:0] h_size;
  wire [31:0] h_wdata;
  wire h_idle;
  wire h_cready;
  wire h_done;
  wire h_err;
  wire [31:0] h_rdata;
  wire cready;
  wire c_req;
  wire c_write;
  wire [15:0] c_addr;
  wire [1:0] c_size;
  wire [31:0] c_wdata;
  logic c_done;
  logic [31:0] c_rdata;
  logic c_err;

  zbs_rst_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst_out_n(crst_n)
  );

  zbs_ahb_fe u_ahb_fe (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .h_start(h_start),
    .h_write(h_write),
    .h_addr(h_addr),
    .h_size(h_size),
    .h_wdata(h_wdata),
    .h_idle(h_idle),
    .h_cready(h_cready),
    .h_done(h_done),
    .h_err(h_err),
    .h_rdata(h_rdata)
  );

  zbs_cdc_hs u_cdc_hs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .h_start(h_start),
    .h_write(h_write),
    .h_addr(h_addr),
    .h_size(h_size),
    .h_wdata(h_wdata),
    .h_idle(h_idle),
    .h_cready(h_cready),
    .h_done(h_done),
    .h_err(h_err),
    .h_rdata(h_rdata),
    .clk(clk),
    .crst_n(crst_n),
    .c_ready(cready),
    .c_req(c_req),
    .c_write(c_write),
    .c_addr(c_addr),
    .c_size(c_size),
    .c_wdata(c_wdata),
    .c_done(c_done),
    .c_rdata(c_rdata),
    .c_err(c_err)
  );

  // random numbers
  int unsigned rng_main;
  int unsigned rng_hclk;
  int unsigned rng_clk;

  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rnd32();
    return xorshift(rng_main);
  endfunction

  function automatic int rnd(input int low, input int high);
    return low + int'(xorshift(rng_main) % (high - low + 1));
  endfunction

  function automatic int rnd_on(ref int unsigned state, input int low, input int high);
    return low + int'(xorshift(state) % (high - low + 1));
  endfunction

  // misses
  int misses = 0;

  function automatic void fail(input string message);
    misses++;
    if (misses <= MESSAGE_LIMIT)
      $error("HS_UNIT MISS %s at %0.3f ns", message, $realtime);
  endfunction

  // clocks, random start phase and jitter
  int hclk_edges = 0;
  int clk_edges = 0;

  task automatic hclk_source();
    int period;
    #(real'(rnd_on(rng_hclk, 0, hclk_ps - 1)) / 1000.0);
    forever begin
      period = hclk_ps + rnd_on(rng_hclk, -jitter_ps, jitter_ps);
      hclk_edges++;
      hclk = 1'b1;
      #(real'(period / 2) / 1000.0);
      hclk = 1'b0;
      #(real'(period - period / 2) / 1000.0);
    end
  endtask

  task automatic clk_source();
    int period;
    #(real'(rnd_on(rng_clk, 0, clk_ps - 1)) / 1000.0);
    forever begin
      period = clk_ps + rnd_on(rng_clk, -jitter_ps, jitter_ps);
      clk_edges++;
      clk = 1'b1;
      #(real'(period / 2) / 1000.0);
      clk = 1'b0;
      #(real'(period - period / 2) / 1000.0);
    end
  endtask

  // compute ready, as zbs_seq makes it
  logic [1:0] ready_shift;

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      ready_shift <= 2'b00;
    end else begin
      ready_shift <= {ready_shift[0], 1'b1};
    end
  end

  assign cready = ready_shift[1];

  // cready as the fabric side sees it
  logic [1:0] ref_sync;
  int ref_ready_edge = -1;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ref_sync <= 2'b00;
    end else begin
      ref_sync <= {ref_sync[0], cready};
    end
  end

  always @(posedge ref_sync[1]) begin
    ref_ready_edge = hclk_edges;
  end

  // bus sampled in the middle of each hclk cycle
  logic s_hready;
  logic s_hresp;
  logic [31:0] s_hrdata;
  logic s_ready_ref;

  always @(negedge hclk) begin
    s_hready = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    s_ready_ref = ref_sync[1];
    if (hresetn === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
    if (hresetn === 1'b1 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail($sformatf("hreadyout %b hresp %b unknown", ahb_hreadyout, ahb_hresp));
  end

  // the access in its data phase, as the responder sees it
  int cur_id = -1;
  bit [15:0] cur_addr;
  bit cur_write;
  bit [1:0] cur_size;
  bit [31:0] cur_wdata;
  int cur_x;
  bit cur_err;
  bit [31:0] cur_rdata;
  int req_count [int];
  realtime req_time [int];
  int exp_reqs [int];

  // responder, answer in cycle R + 1 + x
  // c_err and c_rdata carry noise outside the answer cycle
  bit r_busy;
  int r_left;
  bit r_err;
  bit [31:0] r_rdata;
  bit c_req_last;

  task automatic responder_request();
    if (cur_id < 0) begin
      fail("c_req with no access in its data phase");
      return;
    end
    if (req_count.exists(cur_id))
      req_count[cur_id]++;
    else
      req_count[cur_id] = 1;
    req_time[cur_id] = $realtime;
    if (c_addr !== cur_addr || c_write !== cur_write || c_size !== cur_size)
      fail($sformatf("request of access %0d: address %h write %b size %0d, the access has %h %b %0d", cur_id,
                     c_addr, c_write, c_size, cur_addr, cur_write, cur_size));
    if (cur_write && c_wdata !== cur_wdata)
      fail($sformatf("request of access %0d: write data %h, the bus gave %h", cur_id, c_wdata, cur_wdata));
    if (r_busy)
      fail($sformatf("request of access %0d while the one before is unanswered", cur_id));
  endtask

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      c_done <= 1'b0;
      c_err <= 1'b0;
      c_rdata <= 32'h0;
      r_busy <= 1'b0;
      r_left <= 0;
      c_req_last <= 1'b0;
    end else begin
      c_done <= 1'b0;
      c_err <= 1'(rnd32());
      c_rdata <= rnd32();
      c_req_last <= c_req;
      if (c_req && c_req_last)
        fail("c_req high in two cycles in a row");
      if (c_req) begin
        responder_request();
        if (cur_x == 0) begin
          c_done <= 1'b1;
          c_err <= cur_err;
          c_rdata <= cur_rdata;
        end else begin
          r_busy <= 1'b1;
          r_left <= cur_x;
          r_err <= cur_err;
          r_rdata <= cur_rdata;
        end
      end else if (r_busy) begin
        if (r_left == 1) begin
          c_done <= 1'b1;
          c_err <= r_err;
          c_rdata <= r_rdata;
          r_busy <= 1'b0;
        end
        r_left <= r_left - 1;
      end
    end
  end

  // compute reset and request withdrawal times
  realtime crst_fall_time = 0.0;
  realtime crst_rise_time = 0.0;
  int crst_fall_hedge = 0;
  realtime hreq_fall_time = 0.0;
  int hreq_fall_hedge = 0;

  always @(negedge crst_n) begin
    crst_fall_time = $realtime;
    crst_fall_hedge = hclk_edges;
  end

  always @(posedge crst_n) begin
    crst_rise_time = $realtime;
  end

  always @(negedge u_cdc_hs.h_req) begin
    hreq_fall_time = $realtime;
    hreq_fall_hedge = hclk_edges;
  end

  // derived bounds (doc/spec.rst, Wait states of a crossing access)
  int lo0 [5];
  int hi0 [5];
  int back_min;
  int back_max;
  int stated_x [7];
  string kind_names [7] = '{"idle", "format", "reg_read", "reg_write", "mem_read", "mem_write", "mem_error"};
  string start_names [4] = '{"idle", "back", "hreset", "any"};
  string format_names [4] = '{"size", "align", "reg_byte", "unmapped"};

  function automatic void derive_bounds();
    int t_min = clk_ps - jitter_ps;
    int t_max = clk_ps + jitter_ps;
    int h_min = hclk_ps - jitter_ps;
    int h_max = hclk_ps + jitter_ps;
    for (int x = 0; x < 5; x++) begin
      lo0[x] = 4 + (4 + x) * t_min / h_max + 1;
      hi0[x] = 4 + (5 + x) * t_max / h_min + 1;
    end
    back_min = 2 * t_min / h_max + 1;
    back_max = 3 * t_max / h_min + 1;
    stated_x[K_REG_READ] = 0;
    stated_x[K_REG_WRITE] = 0;
    stated_x[K_MEM_READ] = 4;
    stated_x[K_MEM_WRITE] = 1;
    stated_x[K_MEM_ERROR] = 1;
  endfunction

  // stated bound of a kind, any start
  function automatic int stated_high(input int kind);
    int extra = back_max - 1 > 1 ? back_max - 1 : 1;
    return hi0[stated_x[kind]] + extra;
  endfunction

  // address map (doc/interface.rst, Address map)
  int map_base [8] = '{'h0000, 'h1000, 'h2000, 'h3000, 'h4000, 'h4400, 'h5000, 'h6000};
  int map_size [8] = '{'h1000, 'h1000, 'h1000, 'h1000, 'h0200, 'h0200, 'h0200, 'h0800};

  function automatic int region_of(input bit [15:0] addr);
    for (int r = 0; r < 8; r++)
      if (int'(addr) >= map_base[r] && int'(addr) < map_base[r] + map_size[r])
        return r;
    return -1;
  endfunction

  // the format checks of doc/interface.rst, ERROR responses
  function automatic bit format_error(input bit [15:0] addr, input bit [2:0] size);
    int region = region_of(addr);
    if (size > 3'd2)
      return 1'b1;
    if ((size == 3'd2 && addr[1:0] != 2'b00) || (size == 3'd1 && addr[0]))
      return 1'b1;
    if (region == 0 && size != 3'd2)
      return 1'b1;
    return region < 0;
  endfunction

  // transfers
  typedef struct {
    int id;
    int kind;
    int fcase;
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [15:0] addr;
    bit [31:0] wdata;
    int x;
    bit err;
    bit [31:0] rdata;
    bit sweep;
    bit reset_abort;
    // results
    int accept_edge;
    int end_edge;
    bit after_hreset;
    int d_low;
    int d_high;
    bit abandoned;
    bit done;
    bit refused;
    bit crossed;
    int waits;
    int len;
    bit [TRACE_MAX-1:0] tr_ready;
    bit [TRACE_MAX-1:0] tr_resp;
    bit [TRACE_MAX-1:0] tr_ref;
    bit [31:0] last_rdata;
  } op_t;

  int next_id = 0;

  function automatic op_t new_op();
    op_t op;
    op.id = -1;
    op.kind = K_IDLE;
    op.fcase = -1;
    op.sel = 1'b0;
    op.trans = 2'b00;
    op.write = 1'(rnd32());
    op.size = 3'(rnd32());
    op.addr = 16'(rnd32());
    op.wdata = rnd32();
    op.x = 0;
    op.err = 1'b0;
    op.rdata = rnd32();
    op.sweep = 1'b0;
    op.reset_abort = 1'b0;
    op.accept_edge = -1;
    op.end_edge = -1;
    op.after_hreset = 1'b0;
    op.d_low = 0;
    op.d_high = 0;
    op.abandoned = 1'b0;
    op.done = 1'b0;
    op.refused = 1'b0;
    op.crossed = 1'b0;
    op.waits = -1;
    op.len = 0;
    op.tr_ready = '0;
    op.tr_resp = '0;
    op.tr_ref = '0;
    op.last_rdata = 32'h0;
    return op;
  endfunction

  // an IDLE transfer to the slave, or a transfer to another slave
  function automatic op_t make_idle();
    op_t op = new_op();
    op.sel = 1'(rnd32());
    op.trans = op.sel ? 2'b00 : 2'(rnd32());
    return op;
  endfunction

  function automatic bit [15:0] mem_address(output bit [2:0] size);
    int region = rnd(1, 7);
    int offset;
    size = 3'(rnd(0, 2));
    offset = rnd(0, map_size[region] / 4 - 1) * 4;
    if (size == 3'd0)
      offset += rnd(0, 3);
    else if (size == 3'd1)
      offset += 2 * rnd(0, 1);
    return 16'(map_base[region] + offset);
  endfunction

  // well-formed access, stated x or swept x
  function automatic op_t make_access(input int kind, input bit sweep);
    op_t op = new_op();
    op.kind = kind;
    op.sel = 1'b1;
    op.trans = rnd(0, 1) ? 2'b10 : 2'b11;
    op.write = kind == K_REG_WRITE || kind == K_MEM_WRITE || (kind == K_MEM_ERROR && rnd(0, 1));
    if (kind == K_REG_READ || kind == K_REG_WRITE) begin
      op.size = 3'd2;
      op.addr = 16'(rnd(0, 1023) * 4);
    end else begin
      op.addr = mem_address(op.size);
    end
    op.sweep = sweep;
    op.x = sweep ? rnd(0, 4) : stated_x[kind];
    op.err = kind == K_MEM_ERROR;
    return op;
  endfunction

  function automatic op_t make_format(input int fcase);
    op_t op = new_op();
    op.kind = K_FORMAT;
    op.fcase = fcase;
    op.sel = 1'b1;
    op.trans = rnd(0, 1) ? 2'b10 : 2'b11;
    case (fcase)
      F_SIZE: begin
        op.addr = rnd(0, 1) ? 16'(rnd(0, 'h0FFF)) : mem_address(op.size);
        op.size = 3'(rnd(3, 7));
      end
      F_ALIGN: begin
        op.addr = mem_address(op.size);
        if (rnd(0, 1)) begin
          op.size = 3'd2;
          op.addr = {op.addr[15:2], 2'(rnd(1, 3))};
        end else begin
          op.size = 3'd1;
          op.addr = {op.addr[15:2], rnd(0, 1) ? 2'b01 : 2'b11};
        end
      end
      F_REG_BYTE: begin
        op.size = 3'(rnd(0, 1));
        op.addr = 16'(rnd(0, 1023) * 4 + (op.size == 3'd0 ? rnd(0, 3) : 2 * rnd(0, 1)));
      end
      default: begin
        op.size = 3'd2;
        do
          op.addr = {16'(rnd32())} & 16'hFFFC;
        while (region_of(op.addr) >= 0);
      end
    endcase
    return op;
  endfunction

  function automatic op_t make_random(input bit sweep, input int format_percent);
    if (rnd(0, 99) < format_percent)
      return make_format(rnd(0, 3));
    return make_access(rnd(K_REG_READ, K_MEM_ERROR), sweep);
  endfunction

  // statistics, set 0 by kind, set 1 by x
  int st_count [2][7][4];
  int st_min [2][7][4];
  int st_max [2][7][4];
  int st_low [2][7][4];
  int st_high [2][7][4];
  int refusals_rst_low = 0;
  int refusals_before_ready = 0;
  int refusals_hreset = 0;
  int format_count [4];
  int format_hreset = 0;
  int idle_count = 0;
  int cross_hreset = 0;
  int cross_hreset_abandon = 0;
  int error_answers = 0;
  int edge_count [5];
  int edge_refused [5];
  int withdraw_count = 0;
  int withdraw_late = 0;
  int short_count = 0;
  int short_late = 0;
  realtime crst_low_min = 1.0e9;
  realtime crst_low_max = 0.0;
  realtime withdraw_min = 1.0e9;
  realtime withdraw_max = -1.0e9;
  int last_hs_eb_edge = -1000;
  int hreset_release_edge = -1000;

  function automatic void note_waits(input int set, input int kind, input int start, input int waits, input int low,
                                     input int high);
    for (int s = 0; s < 4; s++) begin
      if (s != start && s != S_ANY)
        continue;
      if (st_count[set][kind][s] == 0 || waits < st_min[set][kind][s])
        st_min[set][kind][s] = waits;
      if (st_count[set][kind][s] == 0 || waits > st_max[set][kind][s])
        st_max[set][kind][s] = waits;
      if (st_count[set][kind][s] == 0 || low < st_low[set][kind][s])
        st_low[set][kind][s] = low;
      if (st_count[set][kind][s] == 0 || high > st_high[set][kind][s])
        st_high[set][kind][s] = high;
      st_count[set][kind][s]++;
    end
  endfunction

  // bus driver
  task automatic drive_address(input op_t op);
    ahb_hsel = op.sel;
    ahb_htrans = op.trans;
    ahb_hwrite = op.write;
    ahb_hsize = op.size;
    ahb_haddr = op.addr;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'(rnd32());
    ahb_hwrite = 1'(rnd32());
    ahb_hsize = 3'(rnd32());
    ahb_haddr = 16'(rnd32());
  endtask

  // the address phase is taken at this edge
  task automatic accept(ref op_t op);
    int eb_gap;
    op.id = next_id++;
    op.accept_edge = hclk_edges;
    op.after_hreset = hclk_edges == hreset_release_edge + 1;
    eb_gap = hclk_edges - last_hs_eb_edge;
    op.d_low = back_min + 1 - eb_gap > 0 ? back_min + 1 - eb_gap : 0;
    op.d_high = back_max + 1 - eb_gap > 0 ? back_max + 1 - eb_gap : 0;
    if (op.after_hreset) begin
      op.d_low = 1;
      op.d_high = 1;
    end
    if (op.sel && op.trans[1] && !format_error(op.addr, op.size)) begin
      cur_id = op.id;
      cur_addr = op.addr;
      cur_write = op.write;
      cur_size = op.size[1:0];
      cur_wdata = op.wdata;
      cur_x = op.x;
      cur_err = op.err;
      cur_rdata = op.rdata;
    end
  endtask

  // the response, checked cycle by cycle
  task automatic judge(ref op_t op);
    int lead = 0;
    bit fmt;
    bit ready_low;
    bit ready_high;
    int low;
    int high;
    int start;
    string what;
    op.done = 1'b1;
    op.end_edge = hclk_edges;
    while (lead < op.len && !op.tr_ready[lead] && !op.tr_resp[lead])
      lead++;
    what = $sformatf("access %0d (%s %s 0x%04h size %0d, accepted at hclk edge %0d)", op.id, kind_names[op.kind],
                     op.write ? "write" : "read", op.addr, op.size, op.accept_edge);
    if (!(op.sel && op.trans[1])) begin
      idle_count++;
      if (op.len != 1 || !op.tr_ready[0] || op.tr_resp[0])
        fail($sformatf("idle transfer: %0d cycles, hreadyout %b hresp %b, a zero-wait OKAY expected", op.len,
                       op.tr_ready[0], op.tr_resp[0]));
      return;
    end
    fmt = format_error(op.addr, op.size);
    if (fmt != (op.kind == K_FORMAT))
      fail($sformatf("%s: generated as %s", what, kind_names[op.kind]));
    exp_reqs[op.id] = 0;
    if (fmt) begin
      if (op.len != 2 || op.tr_ready[0] || !op.tr_resp[0] || !op.tr_ready[1] || !op.tr_resp[1])
        fail($sformatf("%s: format error answered in %0d cycles (%0d OKAY wait states), ERROR from the first %s",
                       what, op.len, lead, "data-phase cycle expected"));
      if (op.fcase >= 0)
        format_count[op.fcase]++;
      if (op.after_hreset)
        format_hreset++;
      return;
    end
    // refused or crossing, by what the fabric side sees in the cycle in which the access is decided
    ready_low = op.tr_ref[op.d_low];
    ready_high = op.tr_ref[op.d_high];
    if (ready_low != ready_high)
      fail($sformatf("%s: the bench made an access whose outcome it cannot tell", what));
    if (!ready_low) begin
      op.refused = 1'b1;
      if (refusal_old) begin
        if (op.len != 2 || op.tr_ready[0] || !op.tr_resp[0] || !op.tr_ready[1] || !op.tr_resp[1])
          fail($sformatf("%s: refusal with %0d OKAY wait states, ERROR from the first data-phase cycle expected",
                         what, lead));
      end else begin
        if (op.len != op.d_low + 3 || lead != op.d_low + 1 || op.tr_ready[lead] || !op.tr_resp[lead] ||
            !op.tr_ready[lead + 1] || !op.tr_resp[lead + 1])
          fail($sformatf("refusal: %s answered in %0d cycles with %0d OKAY wait states, %0d and then ERROR expected",
                         what, op.len, lead, op.d_low + 1));
      end
      if (op.after_hreset)
        refusals_hreset++;
      else if (rst_n === 1'b0)
        refusals_rst_low++;
      else
        refusals_before_ready++;
      return;
    end
    op.crossed = 1'b1;
    op.waits = lead;
    exp_reqs[op.id] = op.reset_abort ? -1 : 1;
    if (op.reset_abort) begin
      if (op.len != lead + 2 || op.tr_ready[lead] || !op.tr_resp[lead] || !op.tr_ready[lead + 1] ||
          !op.tr_resp[lead + 1])
        fail($sformatf("%s: access waiting at the compute reset not answered ERROR", what));
      last_hs_eb_edge = op.end_edge - 3;
      return;
    end
    if (op.err) begin
      error_answers++;
      if (op.len != lead + 2 || op.tr_ready[lead] || !op.tr_resp[lead] || !op.tr_ready[lead + 1] ||
          !op.tr_resp[lead + 1])
        fail($sformatf("%s: ERROR answer not %0d OKAY wait states and two ERROR cycles", what, lead));
      last_hs_eb_edge = op.end_edge - 3;
    end else begin
      if (op.len != lead + 1 || !op.tr_ready[lead] || op.tr_resp[lead])
        fail($sformatf("%s: not %0d OKAY wait states and an OKAY cycle", what, lead));
      if (!op.write && op.last_rdata !== op.rdata)
        fail($sformatf("%s: read data %h, the compute side gave %h", what, op.last_rdata, op.rdata));
      last_hs_eb_edge = op.end_edge - 2;
    end
    low = lo0[op.x] + op.d_low;
    high = hi0[op.x] + op.d_high;
    if (lead < low || lead > high)
      fail($sformatf("%s: %0d wait states with the answer in R+%0d, derived %0d to %0d", what, lead, op.x + 1, low,
                     high));
    if (lead > max_waits)
      fail($sformatf("%s: %0d wait states, above max_waits %0d", what, lead, max_waits));
    start = op.after_hreset ? S_HRESET : op.d_high > 0 ? S_BACK : S_IDLE;
    if (op.after_hreset)
      cross_hreset++;
    note_waits(op.sweep, op.sweep ? op.x : op.kind, start, lead, low, high);
  endtask

  // a job starts at edge + DRIVE_NS, each address phase overlapping the data phase before. it returns at
  // edge + DRIVE_NS with the bus idle, or at the edge at which hresetn is seen low.
  task automatic run_job(ref op_t ops [$]);
    int next = 0;
    int data = -1;
    forever begin
      if (next < ops.size())
        drive_address(ops[next]);
      else
        drive_idle();
      if (data < 0 || !ops[data].write)
        ahb_hwdata = rnd32();
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        if (data >= 0) begin
          ops[data].abandoned = 1'b1;
          exp_reqs[ops[data].id] = -1;
        end
        drive_idle();
        return;
      end
      if (data >= 0) begin
        ops[data].tr_ready[ops[data].len] = s_hready;
        ops[data].tr_resp[ops[data].len] = s_hresp;
        ops[data].tr_ref[ops[data].len] = s_ready_ref;
        ops[data].last_rdata = s_hrdata;
        ops[data].len++;
        if (s_hready) begin
          judge(ops[data]);
          data = -1;
        end else if (ops[data].len >= TRACE_MAX) begin
          fail($sformatf("access %0d still in its data phase after %0d cycles", ops[data].id, ops[data].len));
          finish_run();
        end
      end
      if (s_hready) begin
        if (next < ops.size()) begin
          data = next;
          next++;
          accept(ops[data]);
        end else if (data < 0) begin
          #(DRIVE_NS);
          drive_idle();
          return;
        end
      end
      #(DRIVE_NS);
      if (data >= 0 && ops[data].write)
        ahb_hwdata = ops[data].wdata;
    end
  endtask

  task automatic sync_hclk();
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      drive_idle();
      sync_hclk();
    end
  endtask

  // transfers with random idle gaps, a third of them back to back
  task automatic add_with_gap(ref op_t ops [$], input op_t op, input int gap_max);
    int gap = rnd(0, 2) == 0 ? 0 : rnd(0, gap_max);
    repeat (gap)
      ops.push_back(make_idle());
    ops.push_back(op);
  endtask

  task automatic block(input bit sweep, input int count);
    op_t ops [$];
    for (int i = 0; i < count; i++) begin
      add_with_gap(ops, make_random(sweep, 8), 6);
      if (ops.size() >= 40 || i == count - 1) begin
        run_job(ops);
        ops.delete();
      end
    end
  endtask

  // minimum low times (doc/interface.rst, Resets)
  function automatic realtime rst_min_ns();
    return (4 * clk_ps > 3 * hclk_ps ? 4 * clk_ps : 3 * hclk_ps) / 1000.0;
  endfunction

  function automatic realtime hrst_min_ns();
    return (4 * clk_ps > 2 * hclk_ps ? 4 * clk_ps : 2 * hclk_ps) / 1000.0;
  endfunction

  // hresetn low for at least low_ns, released RELEASE_NS after an hclk edge
  // returns in the first hclk cycle after the release
  task automatic pulse_hresetn(input realtime low_ns);
    realtime fall = $realtime;
    hresetn = 1'b0;
    last_hs_eb_edge = -1000;
    do
      @(posedge hclk);
    while ($realtime + RELEASE_NS < fall + low_ns);
    #(RELEASE_NS);
    hresetn = 1'b1;
    hreset_release_edge = hclk_edges;
    #(DRIVE_NS - RELEASE_NS);
  endtask

  task automatic wait_fabric_ready(input bit level);
    while (ref_sync[1] !== level)
      idle_cycles(1);
  endtask

  // offset 0 is the first hclk cycle in which the fabric side sees cready
  task automatic note_edge(input op_t op);
    int offset;
    int slot;
    if (op.kind == K_FORMAT || !op.done)
      return;
    offset = op.accept_edge - 1 - ref_ready_edge;
    slot = offset <= -3 ? 0 : offset >= 1 ? 4 : offset + 3;
    edge_count[slot]++;
    if (op.refused)
      edge_refused[slot]++;
    if (op.refused != (offset <= -2))
      fail($sformatf("access %0d with its address phase %0d hclk cycles from the first ready cycle: %s", op.id,
                     offset, op.refused ? "refused" : "crossed"));
  endtask

  // refusals, then accesses around the edge of ready
  task automatic not_ready_round(input int mode);
    op_t ops [$];
    realtime fall;
    idle_cycles(rnd(3, 6));
    #(real'(rnd(0, hclk_ps - 2000)) / 1000.0);
    rst_n = 1'b0;
    fall = $realtime;
    sync_hclk();
    wait_fabric_ready(1'b0);
    for (int i = rnd(3, 8); i > 0; i--)
      add_with_gap(ops, make_random(rnd(0, 1), 30), 2);
    run_job(ops);
    ops.delete();
    while ($realtime < fall + rst_min_ns())
      idle_cycles(1);
    #(real'(rnd(0, hclk_ps - 2000)) / 1000.0);
    rst_n = 1'b1;
    sync_hclk();
    case (mode)
      0: begin
        wait_fabric_ready(1'b1);
        ops.push_back(make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
      end
      1: begin
        while (!(ref_sync[0] === 1'b1 && ref_sync[1] === 1'b0))
          idle_cycles(1);
        ops.push_back(make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
      end
      2: begin
        // cready high before the next hclk edge
        while (!((ready_shift[0] === 1'b1 || cready === 1'b1) || ref_sync[0] === 1'b1))
          idle_cycles(1);
        ops.push_back(make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
      end
      3: begin
        idle_cycles(rnd(0, 8));
        ops.push_back(make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
      end
      default: begin
        for (int i = 0; i < 8; i++)
          ops.push_back(make_random(1'b0, 15));
      end
    endcase
    run_job(ops);
    wait_fabric_ready(1'b1);
    foreach (ops[i])
      note_edge(ops[i]);
  endtask

  // access in the first cycle after hresetn
  task automatic hreset_round(input int mode);
    op_t ops [$];
    op_t first [$];
    bit held = mode == 2;
    realtime fall;
    idle_cycles(rnd(3, 6));
    if (held) begin
      #(real'(rnd(0, hclk_ps - 2000)) / 1000.0);
      rst_n = 1'b0;
      fall = $realtime;
      sync_hclk();
      wait_fabric_ready(1'b0);
    end
    if (mode == 3) begin
      // hresetn during an access, often while the compute side takes the request
      ops.push_back(make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
      fork
        run_job(ops);
        begin
          if (rnd(0, 2) > 0) begin
            @(posedge u_cdc_hs.h_req);
            #(real'(rnd(0, 3 * clk_ps)) / 1000.0);
          end else begin
            #(real'(rnd(0, 8 * hclk_ps)) / 1000.0);
          end
          pulse_hresetn(hrst_min_ns());
        end
      join
      if (ops[0].abandoned)
        cross_hreset_abandon++;
    end else begin
      #(real'(rnd(0, hclk_ps - 2000)) / 1000.0);
      pulse_hresetn(hrst_min_ns());
    end
    if (hreset_release_edge != hclk_edges)
      fail("bench missed the first hclk cycle after hresetn rose");
    first.push_back(mode == 1 ? make_format(rnd(0, 3)) : make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
    for (int i = rnd(0, 3); i > 0; i--)
      first.push_back(make_random(1'b0, 15));
    run_job(first);
    if (held) begin
      while ($realtime < fall + rst_min_ns())
        idle_cycles(1);
      rst_n = 1'b1;
      wait_fabric_ready(1'b1);
    end
  endtask

  // compute reset while an access waits for its answer. the short reset, two clk periods and below the
  // interface's minimum, leaves the request high for clk cycles after the reset ends, which exercises c_sync_valid.
  task automatic compute_reset_round(input bit short_reset);
    op_t ops [$];
    idle_cycles(rnd(3, 6));
    ops.push_back(make_access(rnd(K_REG_READ, K_MEM_WRITE), 1'b0));
    ops[0].x = 40;
    ops[0].reset_abort = 1'b1;
    fork
      run_job(ops);
      begin
        @(posedge u_cdc_hs.h_req);
        #(real'(rnd(0, 3 * hclk_ps)) / 1000.0);
        rst_n = 1'b0;
        #(short_reset ? 2 * clk_ps / 1000.0 : rst_min_ns());
        rst_n = 1'b1;
      end
    join
    sync_hclk();
    wait_fabric_ready(1'b1);
    if (!ops[0].done)
      fail($sformatf("access %0d at the compute reset did not end", ops[0].id));
    if (hreq_fall_hedge - crst_fall_hedge != 3)
      fail($sformatf("h_req fell at the hclk edge %0d after the compute reset, the third expected",
                     hreq_fall_hedge - crst_fall_hedge));
    if (req_time.exists(ops[0].id) && req_time[ops[0].id] > crst_fall_time)
      fail($sformatf("access %0d started again after the compute reset", ops[0].id));
    if (short_reset) begin
      short_count++;
      if (hreq_fall_time > crst_rise_time)
        short_late++;
    end else begin
      withdraw_count++;
      if (crst_rise_time - crst_fall_time < crst_low_min)
        crst_low_min = crst_rise_time - crst_fall_time;
      if (crst_rise_time - crst_fall_time > crst_low_max)
        crst_low_max = crst_rise_time - crst_fall_time;
      if (hreq_fall_time - crst_rise_time < withdraw_min)
        withdraw_min = hreq_fall_time - crst_rise_time;
      if (hreq_fall_time - crst_rise_time > withdraw_max)
        withdraw_max = hreq_fall_time - crst_rise_time;
      if (hreq_fall_time > crst_rise_time)
        withdraw_late++;
    end
    // next access crosses normally
    ops.delete();
    ops.push_back(make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
    run_job(ops);
  endtask

  // the run
  task automatic power_up();
    op_t ops [$];
    rst_n = 1'b0;
    hresetn = 1'b0;
    drive_idle();
    #(rst_min_ns() + hrst_min_ns());
    // fabric side out of reset first
    @(posedge hclk);
    #(DRIVE_NS);
    pulse_hresetn(0.0);
    ops.push_back(make_access(rnd(K_REG_READ, K_MEM_ERROR), 1'b0));
    for (int i = 0; i < 6; i++)
      add_with_gap(ops, make_random(1'b0, 30), 2);
    run_job(ops);
    #(real'(rnd(0, hclk_ps - 2000)) / 1000.0);
    rst_n = 1'b1;
    sync_hclk();
    wait_fabric_ready(1'b1);
  endtask

  task automatic report();
    for (int set = 0; set < 2; set++) begin
      for (int kind = 0; kind < 7; kind++) begin
        if (set == 0 && kind < K_REG_READ)
          continue;
        if (set == 1 && kind > 4)
          continue;
        for (int s = 0; s < 4; s++) begin
          if (st_count[set][kind][s] == 0 && s != S_ANY)
            continue;
          $display("HS_UNIT WAITS clk_ps=%0d hclk_ps=%0d jitter_ps=%0d kind=%s answer=R+%0d start=%s count=%0d min=%0d %s",
                   clk_ps, hclk_ps, jitter_ps, set == 0 ? kind_names[kind] : "sweep",
                   (set == 0 ? stated_x[kind] : kind) + 1, start_names[s], st_count[set][kind][s],
                   st_min[set][kind][s], $sformatf("max=%0d derived_min=%0d derived_max=%0d", st_max[set][kind][s],
                                                   st_low[set][kind][s], st_high[set][kind][s]));
        end
      end
    end
    for (int kind = K_REG_READ; kind <= K_MEM_ERROR; kind++)
      $display("HS_UNIT BOUND clk_ps=%0d hclk_ps=%0d jitter_ps=%0d kind=%s answer=R+%0d min=%0d max=%0d", clk_ps,
               hclk_ps, jitter_ps, kind_names[kind], stated_x[kind] + 1, lo0[stated_x[kind]], stated_high(kind));
    $display("HS_UNIT BOUND clk_ps=%0d hclk_ps=%0d jitter_ps=%0d kind=all max_waits=%0d", clk_ps, hclk_ps, jitter_ps,
             max_waits);
    $display("HS_UNIT REFUSALS clk_ps=%0d rst_low=%0d before_ready=%0d after_hresetn=%0d", clk_ps, refusals_rst_low,
             refusals_before_ready, refusals_hreset);
    $display("HS_UNIT FORMAT clk_ps=%0d size=%0d align=%0d reg_byte=%0d unmapped=%0d after_hresetn=%0d", clk_ps,
             format_count[F_SIZE], format_count[F_ALIGN], format_count[F_REG_BYTE], format_count[F_UNMAPPED],
             format_hreset);
    $display("HS_UNIT READY_EDGE clk_ps=%0d %s", clk_ps,
             $sformatf("early=%0d/%0d minus2=%0d/%0d minus1=%0d/%0d first=%0d/%0d later=%0d/%0d (refused/accesses)",
                       edge_refused[0], edge_count[0], edge_refused[1], edge_count[1], edge_refused[2],
                       edge_count[2], edge_refused[3], edge_count[3], edge_refused[4], edge_count[4]));
    $display("HS_UNIT HRESET clk_ps=%0d crossing_first=%0d abandoned_before=%0d", clk_ps, cross_hreset,
             cross_hreset_abandon);
    $display("HS_UNIT OTHER clk_ps=%0d error_answers=%0d idle_transfers=%0d sim_ns=%0d", clk_ps, error_answers,
             idle_count, int'($realtime));
    $display("HS_UNIT WITHDRAW clk_ps=%0d count=%0d crst_low_ns=%0.3f..%0.3f hreq_fall_after_crst_rise_ns=%0.3f..%0.3f late=%0d",
             clk_ps, withdraw_count, crst_low_min, crst_low_max, withdraw_min, withdraw_max, withdraw_late);
    $display("HS_UNIT SHORT_RESET clk_ps=%0d count=%0d hreq_high_at_crst_rise=%0d", clk_ps, short_count, short_late);
  endtask

  task automatic coverage();
    for (int kind = K_REG_READ; kind <= K_MEM_ERROR; kind++)
      if (st_count[0][kind][S_ANY] == 0 || st_count[0][kind][S_BACK] == 0)
        fail($sformatf("not covered: %s at its stated answer time, from idle and back to back", kind_names[kind]));
    for (int x = 0; x < 5; x++)
      if (st_count[1][x][S_ANY] == 0)
        fail($sformatf("not covered: answer in R+%0d", x + 1));
    for (int f = 0; f < 4; f++)
      if (format_count[f] == 0)
        fail($sformatf("not covered: format error %s", format_names[f]));
    if (refusals_rst_low == 0 || refusals_before_ready == 0 || refusals_hreset == 0)
      fail("not covered: a refusal with rst_n low, before ready and after hresetn");
    if (format_hreset == 0 || cross_hreset == 0)
      fail("not covered: a format error and a crossing access in the first cycle after hresetn");
    if (edge_count[3] == 0 || edge_count[2] == 0 || edge_refused[1] == 0)
      fail("not covered: accesses in the first ready cycle, the cycle before and refused two cycles before");
    if (withdraw_count == 0 || short_late == 0 || error_answers == 0)
      fail("not covered: a compute reset during an access, at its minimum and short, and an ERROR answer");
  endtask

  task automatic finish_run();
    idle_cycles(20);
    foreach (exp_reqs[id]) begin
      int seen = req_count.exists(id) ? req_count[id] : 0;
      if ((exp_reqs[id] >= 0 && seen != exp_reqs[id]) || seen > 1)
        fail($sformatf("access %0d: %0d requests to the compute side, %0s expected", id, seen,
                       exp_reqs[id] < 0 ? "at most 1" : $sformatf("%0d", exp_reqs[id])));
    end
    foreach (req_count[id])
      if (!exp_reqs.exists(id))
        fail($sformatf("access %0d: a request to the compute side with no crossing access", id));
    report();
    coverage();
    if (misses == 0)
      $display("HS_UNIT PASS");
    else
      $display("HS_UNIT FAIL %0d", misses);
    $finish;
  endtask

  initial begin
    string text;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("accesses=%d", accesses));
    if ($value$plusargs("refusal_timing=%s", text))
      refusal_old = text == "old";
    rng_main = seed * 32'h9E3779B1 ^ 32'h2545F491;
    rng_hclk = seed * 32'h85EBCA6B ^ 32'h68E31DA4;
    rng_clk = seed * 32'hC2B2AE35 ^ 32'h1B873593;
    derive_bounds();
    max_waits = stated_high(K_REG_READ);
    for (int kind = K_REG_WRITE; kind <= K_MEM_ERROR; kind++)
      if (stated_high(kind) > max_waits)
        max_waits = stated_high(kind);
    void'($value$plusargs("max_waits=%d", max_waits));
    $display("HS_UNIT RUN seed=%0d clk_ps=%0d hclk_ps=%0d jitter_ps=%0d accesses=%0d refusal_timing=%s max_waits=%0d",
             seed, clk_ps, hclk_ps, jitter_ps, accesses, refusal_old ? "old" : "rtl", max_waits);
    fork
      hclk_source();
      clk_source();
    join_none
    power_up();
    block(1'b0, accesses);
    block(1'b1, accesses);
    for (int round = 0; round < 20; round++)
      not_ready_round(round % 5);
    for (int round = 0; round < 16; round++)
      hreset_round(round % 4);
    for (int round = 0; round < 12; round++)
      compute_reset_round(round % 3 == 2);
    block(1'b0, accesses / 2);
    finish_run();
  end

  // time limit
  initial begin
    #(5ms);
    fail("time limit reached");
    $display("HS_UNIT FAIL %0d", misses);
    $finish;
  end

endmodule
