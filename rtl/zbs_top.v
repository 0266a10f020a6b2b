module zbs_top #(
  parameter LANE_MULTS = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,

  input  wire        sp_valid,
  input  wire [63:0] sp_data,
  output wire        sp_ready,

  output wire        vo_valid,
  output wire [63:0] vo_data,
  input  wire        vo_ready,

  input  wire        step_start,
  output wire        step_busy,
  output wire        step_done,
  output wire        step_converged,
  output wire        step_fault,

  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp
);

  // scan chains are inserted after synthesis
  assign scan_out = 8'd0;

  // resets
  wire        crst_n;
  wire        frst_c_n;

  zbs_rst_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(crst_n)
  );

  zbs_rst_sync u_frst_sync (
    .clk(clk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(frst_c_n)
  );

  // host interface
  wire        h_start;
  wire        h_write;
  wire [15:0] h_addr;
  wire [1:0]  h_size;
  wire [31:0] h_wdata;
  wire        h_idle;
  wire        h_cready;
  wire        h_done;
  wire        h_err;
  wire [31:0] h_rdata;
  wire        cready;
  wire        c_req;
  wire        c_write;
  wire [15:0] c_addr;
  wire [1:0]  c_size;
  wire [31:0] c_wdata;
  wire        c_done;
  wire [31:0] c_rdata;
  wire        c_err;

  zbs_ahb_fe u_ahb_fe (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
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
    .scan_en(scan_en),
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

  // set-point stream
  wire        sp_hold;
  wire        sp_clear_valid;
  wire [5:0]  sp_clear_k;
  wire        sp_grant;
  wire        sp_wr_req;
  wire [5:0]  sp_wr_k;
  wire [31:0] sp_wr_s;
  wire        sp_wr_staging;
  wire [47:0] pending;
  wire        pending_any;
  wire        sp_held;
  wire        badidx;

  zbs_sp_in u_sp_in (
    .clk(clk),
    .crst_n(crst_n),
    .scan_en(scan_en),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_ready(sp_ready),
    .cready(cready),
    .hold(sp_hold),
    .busy(step_busy),
    .clear_valid(sp_clear_valid),
    .clear_k(sp_clear_k),
    .grant(sp_grant),
    .wr_req(sp_wr_req),
    .wr_k(sp_wr_k),
    .wr_s(sp_wr_s),
    .wr_staging(sp_wr_staging),
    .pending(pending),
    .pending_any(pending_any),
    .held(sp_held),
    .badidx(badidx)
  );

  // voltage stream
  wire        vo_push;
  wire [63:0] vo_push_data;
  wire [2:0]  vo_free;
  wire        vo_pop;

  zbs_vo_out u_vo_out (
    .clk(clk),
    .crst_n(crst_n),
    .scan_en(scan_en),
    .vo_valid(vo_valid),
    .vo_data(vo_data),
    .vo_ready(vo_ready),
    .push(vo_push),
    .push_data(vo_push_data),
    .free(vo_free),
    .pop(vo_pop)
  );

  // register file
  wire        start;
  wire        step_end;
  wire        flat;
  wire [15:0] tol;
  wire [15:0] tol_step;
  wire        iter_start;
  wire        iter_end;
  wire        load_latency_valid;
  wire [7:0]  load_latency;
  wire        final_saturated;
  wire [3:0]  final_iterations;
  wire [2:0]  mismatch;
  wire        mem_req;
  wire [2:0]  mem_sel;
  wire        mem_write;
  wire [8:0]  mem_addr;
  wire [31:0] mem_wdata;
  wire [7:0]  mem_byte_en;
  wire        mem_grant;
  wire [63:0] zmem0_capture;
  wire [63:0] zmem1_capture;
  wire [63:0] zmem2_capture;
  wire [63:0] imem0_capture;
  wire [63:0] imem1_capture;
  wire [63:0] vmem_capture;
  wire [63:0] lmem_capture;

  zbs_regs u_regs (
    .clk(clk),
    .crst_n(crst_n),
    .frst_c_n(frst_c_n),
    .scan_en(scan_en),
    .c_req(c_req),
    .c_write(c_write),
    .c_addr(c_addr),
    .c_size(c_size),
    .c_wdata(c_wdata),
    .c_done(c_done),
    .c_rdata(c_rdata),
    .c_err(c_err),
    .step_start(step_start),
    .start(start),
    .step_busy(step_busy),
    .step_end(step_end),
    .step_converged(step_converged),
    .vo_valid(vo_valid),
    .vo_ready(vo_ready),
    .iter_start(iter_start),
    .iter_end(iter_end),
    .load_latency_valid(load_latency_valid),
    .load_latency(load_latency),
    .final_saturated(final_saturated),
    .final_iterations(final_iterations),
    .mismatch(mismatch),
    .badidx(badidx),
    .pending(pending),
    .pending_any(pending_any),
    .sp_held(sp_held),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_byte_en(mem_byte_en),
    .mem_grant(mem_grant),
    .zmem0_capture(zmem0_capture),
    .zmem1_capture(zmem1_capture),
    .zmem2_capture(zmem2_capture),
    .imem0_capture(imem0_capture),
    .imem1_capture(imem1_capture),
    .vmem_capture(vmem_capture),
    .lmem_capture(lmem_capture),
    .flat(flat),
    .tol(tol),
    .step_fault(step_fault)
  );

  // sequencer
  wire        lane_valid;
  wire        lane_first;
  wire        lane_last;
  wire        lane_half;
  wire        row_check;
  wire [1:0]  imem_capture_en;
  wire        spine_en;
  wire        spine_buffer;
  wire        spine_half;
  wire        lane_current_en;
  wire [31:0] row_v0_0;
  wire [31:0] row_v0_1;
  wire [31:0] row_v0_2;
  wire [31:0] rowfin_v_0;
  wire [31:0] rowfin_v_1;
  wire [31:0] rowfin_v_2;
  wire [2:0]  rowfin_sat;
  wire        conv_valid;
  wire        conv_first;
  wire [31:0] conv_v_new;
  wire [31:0] conv_v_old;
  wire        conv_converged;
  wire        load_valid;
  wire [31:0] load_v;
  wire [31:0] load_y;
  wire [31:0] load_s;
  wire        load_out_valid;
  wire [5:0]  load_out_k;
  wire [15:0] load_out_re;
  wire [15:0] load_out_im;

  wire [2:0]  zmem_men;
  wire [2:0]  zmem_wen;
  wire [2:0]  zmem_ren;
  wire [8:0]  zmem0_addr;
  wire [8:0]  zmem1_addr;
  wire [8:0]  zmem2_addr;
  wire [63:0] zmem_din;
  wire [63:0] zmem_bm;
  wire [63:0] zmem0_dout;
  wire [63:0] zmem1_dout;
  wire [63:0] zmem2_dout;
  wire [1:0]  imem_men;
  wire [1:0]  imem_wen;
  wire [1:0]  imem_ren;
  wire [5:0]  imem0_addr;
  wire [5:0]  imem1_addr;
  wire [63:0] imem0_din;
  wire [63:0] imem1_din;
  wire [63:0] imem0_bm;
  wire [63:0] imem1_bm;
  wire [63:0] imem0_dout;
  wire [63:0] imem1_dout;
  wire        vmem_men;
  wire        vmem_wen;
  wire        vmem_ren;
  wire [5:0]  vmem_addr;
  wire [63:0] vmem_din;
  wire [63:0] vmem_bm;
  wire [63:0] vmem_dout;
  wire        lmem_men;
  wire        lmem_wen;
  wire        lmem_ren;
  wire [7:0]  lmem_addr;
  wire [63:0] lmem_din;
  wire [63:0] lmem_bm;
  wire [63:0] lmem_dout;

  zbs_seq u_seq (
    .clk(clk),
    .crst_n(crst_n),
    .scan_en(scan_en),
    .step_start(step_start),
    .step_busy(step_busy),
    .step_done(step_done),
    .step_end(step_end),
    .step_converged(step_converged),
    .cready(cready),
    .start(start),
    .flat(flat),
    .tol(tol),
    .step_fault(step_fault),
    .tol_step(tol_step),
    .iter_start(iter_start),
    .iter_end(iter_end),
    .load_latency_valid(load_latency_valid),
    .load_latency(load_latency),
    .final_saturated(final_saturated),
    .final_iterations(final_iterations),
    .sp_hold(sp_hold),
    .sp_clear_valid(sp_clear_valid),
    .sp_clear_k(sp_clear_k),
    .sp_grant(sp_grant),
    .sp_wr_req(sp_wr_req),
    .sp_wr_k(sp_wr_k),
    .sp_wr_s(sp_wr_s),
    .sp_wr_staging(sp_wr_staging),
    .sp_pending(pending),
    .vo_push(vo_push),
    .vo_push_data(vo_push_data),
    .vo_free(vo_free),
    .vo_pop(vo_pop),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_byte_en(mem_byte_en),
    .mem_grant(mem_grant),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_half(lane_half),
    .row_check(row_check),
    .imem_capture_en(imem_capture_en),
    .spine_en(spine_en),
    .spine_buffer(spine_buffer),
    .spine_half(spine_half),
    .lane_current_en(lane_current_en),
    .row_v0_0(row_v0_0),
    .row_v0_1(row_v0_1),
    .row_v0_2(row_v0_2),
    .rowfin_v_0(rowfin_v_0),
    .rowfin_v_1(rowfin_v_1),
    .rowfin_v_2(rowfin_v_2),
    .rowfin_sat(rowfin_sat),
    .conv_valid(conv_valid),
    .conv_first(conv_first),
    .conv_v_new(conv_v_new),
    .conv_v_old(conv_v_old),
    .conv_converged(conv_converged),
    .load_valid(load_valid),
    .load_v(load_v),
    .load_y(load_y),
    .load_s(load_s),
    .load_out_valid(load_out_valid),
    .load_out_k(load_out_k),
    .load_out_i({load_out_re, load_out_im}),
    .zmem_men(zmem_men),
    .zmem_wen(zmem_wen),
    .zmem_ren(zmem_ren),
    .zmem0_addr(zmem0_addr),
    .zmem1_addr(zmem1_addr),
    .zmem2_addr(zmem2_addr),
    .zmem_din(zmem_din),
    .zmem_bm(zmem_bm),
    .zmem0_dout(zmem0_dout),
    .zmem1_dout(zmem1_dout),
    .zmem2_dout(zmem2_dout),
    .zmem0_capture(zmem0_capture),
    .zmem1_capture(zmem1_capture),
    .zmem2_capture(zmem2_capture),
    .imem_men(imem_men),
    .imem_wen(imem_wen),
    .imem_ren(imem_ren),
    .imem0_addr(imem0_addr),
    .imem1_addr(imem1_addr),
    .imem0_din(imem0_din),
    .imem1_din(imem1_din),
    .imem0_bm(imem0_bm),
    .imem1_bm(imem1_bm),
    .vmem_men(vmem_men),
    .vmem_wen(vmem_wen),
    .vmem_ren(vmem_ren),
    .vmem_addr(vmem_addr),
    .vmem_din(vmem_din),
    .vmem_bm(vmem_bm),
    .vmem_dout(vmem_dout),
    .vmem_capture(vmem_capture),
    .lmem_men(lmem_men),
    .lmem_wen(lmem_wen),
    .lmem_ren(lmem_ren),
    .lmem_addr(lmem_addr),
    .lmem_din(lmem_din),
    .lmem_bm(lmem_bm),
    .lmem_dout(lmem_dout),
    .lmem_capture(lmem_capture)
  );

  // memories
  zbs_sram_512x64 u_zmem0 (
    .clk(clk),
    .men(zmem_men[0]),
    .wen(zmem_wen[0]),
    .ren(zmem_ren[0]),
    .addr(zmem0_addr),
    .din(zmem_din),
    .bm(zmem_bm),
    .dout(zmem0_dout)
  );

  zbs_sram_512x64 u_zmem1 (
    .clk(clk),
    .men(zmem_men[1]),
    .wen(zmem_wen[1]),
    .ren(zmem_ren[1]),
    .addr(zmem1_addr),
    .din(zmem_din),
    .bm(zmem_bm),
    .dout(zmem1_dout)
  );

  zbs_sram_512x64 u_zmem2 (
    .clk(clk),
    .men(zmem_men[2]),
    .wen(zmem_wen[2]),
    .ren(zmem_ren[2]),
    .addr(zmem2_addr),
    .din(zmem_din),
    .bm(zmem_bm),
    .dout(zmem2_dout)
  );

  zbs_sram_64x64 u_imem0 (
    .clk(clk),
    .men(imem_men[0]),
    .wen(imem_wen[0]),
    .ren(imem_ren[0]),
    .addr(imem0_addr),
    .din(imem0_din),
    .bm(imem0_bm),
    .dout(imem0_dout)
  );

  zbs_sram_64x64 u_imem1 (
    .clk(clk),
    .men(imem_men[1]),
    .wen(imem_wen[1]),
    .ren(imem_ren[1]),
    .addr(imem1_addr),
    .din(imem1_din),
    .bm(imem1_bm),
    .dout(imem1_dout)
  );

  zbs_sram_64x64 u_vmem (
    .clk(clk),
    .men(vmem_men),
    .wen(vmem_wen),
    .ren(vmem_ren),
    .addr(vmem_addr),
    .din(vmem_din),
    .bm(vmem_bm),
    .dout(vmem_dout)
  );

  zbs_sram_256x64 u_lmem (
    .clk(clk),
    .men(lmem_men),
    .wen(lmem_wen),
    .ren(lmem_ren),
    .addr(lmem_addr),
    .din(lmem_din),
    .bm(lmem_bm),
    .dout(lmem_dout)
  );

  // current broadcast
  wire [31:0] lane0_current;
  wire [31:0] lane1_current;
  wire [31:0] lane2_current;

  zbs_bcast u_bcast (
    .clk(clk),
    .crst_n(crst_n),
    .scan_en(scan_en),
    .imem0_dout(imem0_dout),
    .imem1_dout(imem1_dout),
    .capture_en(imem_capture_en),
    .spine_en(spine_en),
    .spine_buffer(spine_buffer),
    .spine_half(spine_half),
    .lane_en(lane_current_en),
    .imem0_capture(imem0_capture),
    .imem1_capture(imem1_capture),
    .lane0_current(lane0_current),
    .lane1_current(lane1_current),
    .lane2_current(lane2_current)
  );

  // lanes
  wire [2:0]  row_done;
  wire [39:0] acc0_re;
  wire [39:0] acc0_im;
  wire [39:0] acc1_re;
  wire [39:0] acc1_im;
  wire [39:0] acc2_re;
  wire [39:0] acc2_im;

  zbs_lane #(
    .LANE_MULTS(LANE_MULTS)
  ) u_lane0 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .z_word(zmem0_capture),
    .z_half(lane_half),
    .in_valid(lane_valid),
    .in_first(lane_first),
    .in_last(lane_last),
    .i_re(lane0_current[31:16]),
    .i_im(lane0_current[15:0]),
    .row_done(row_done[0]),
    .acc_re(acc0_re),
    .acc_im(acc0_im)
  );

  zbs_lane #(
    .LANE_MULTS(LANE_MULTS)
  ) u_lane1 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .z_word(zmem1_capture),
    .z_half(lane_half),
    .in_valid(lane_valid),
    .in_first(lane_first),
    .in_last(lane_last),
    .i_re(lane1_current[31:16]),
    .i_im(lane1_current[15:0]),
    .row_done(row_done[1]),
    .acc_re(acc1_re),
    .acc_im(acc1_im)
  );

  zbs_lane #(
    .LANE_MULTS(LANE_MULTS)
  ) u_lane2 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .z_word(zmem2_capture),
    .z_half(lane_half),
    .in_valid(lane_valid),
    .in_first(lane_first),
    .in_last(lane_last),
    .i_re(lane2_current[31:16]),
    .i_im(lane2_current[15:0]),
    .row_done(row_done[2]),
    .acc_re(acc2_re),
    .acc_im(acc2_im)
  );

  // row finalise and checksum, one each per lane
  zbs_rowfin u_rowfin0 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(row_done[0] & !row_check),
    .acc_re(acc0_re),
    .acc_im(acc0_im),
    .v0_re(row_v0_0[31:16]),
    .v0_im(row_v0_0[15:0]),
    .out_valid(),
    .v_re(rowfin_v_0[31:16]),
    .v_im(rowfin_v_0[15:0]),
    .sat(rowfin_sat[0])
  );

  zbs_rowfin u_rowfin1 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(row_done[1] & !row_check),
    .acc_re(acc1_re),
    .acc_im(acc1_im),
    .v0_re(row_v0_1[31:16]),
    .v0_im(row_v0_1[15:0]),
    .out_valid(),
    .v_re(rowfin_v_1[31:16]),
    .v_im(rowfin_v_1[15:0]),
    .sat(rowfin_sat[1])
  );

  zbs_rowfin u_rowfin2 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(row_done[2] & !row_check),
    .acc_re(acc2_re),
    .acc_im(acc2_im),
    .v0_re(row_v0_2[31:16]),
    .v0_im(row_v0_2[15:0]),
    .out_valid(),
    .v_re(rowfin_v_2[31:16]),
    .v_im(rowfin_v_2[15:0]),
    .sat(rowfin_sat[2])
  );

  zbs_chk u_chk0 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(row_done[0]),
    .in_check(row_check),
    .acc_re(acc0_re[15:0]),
    .acc_im(acc0_im[15:0]),
    .mismatch(mismatch[0])
  );

  zbs_chk u_chk1 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(row_done[1]),
    .in_check(row_check),
    .acc_re(acc1_re[15:0]),
    .acc_im(acc1_im[15:0]),
    .mismatch(mismatch[1])
  );

  zbs_chk u_chk2 (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(row_done[2]),
    .in_check(row_check),
    .acc_re(acc2_re[15:0]),
    .acc_im(acc2_im[15:0]),
    .mismatch(mismatch[2])
  );

  // convergence
  zbs_conv u_conv (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(conv_valid),
    .in_first(conv_first),
    .v_new_re(conv_v_new[31:16]),
    .v_new_im(conv_v_new[15:0]),
    .v_old_re(conv_v_old[31:16]),
    .v_old_im(conv_v_old[15:0]),
    .tol(tol_step),
    .converged(conv_converged)
  );

  // load update
  zbs_load u_load (
    .clk(clk),
    .rst_n(crst_n),
    .scan_en(scan_en),
    .in_valid(load_valid),
    .v_re(load_v[31:16]),
    .v_im(load_v[15:0]),
    .y_re(load_y[31:16]),
    .y_im(load_y[15:0]),
    .s_re(load_s[31:16]),
    .s_im(load_s[15:0]),
    .out_valid(load_out_valid),
    .out_k(load_out_k),
    .i_re(load_out_re),
    .i_im(load_out_im)
  );

endmodule
