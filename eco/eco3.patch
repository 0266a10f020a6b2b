--- a/rtl/zbs_regs.v
+++ b/rtl/zbs_regs.v
@@ -31,6 +31,7 @@
   input  wire [47:0] pending,
   input  wire        pending_any,
   input  wire        sp_held,
+  input  wire        sp_accepting,
   input  wire        sp_copy_in_flight,
 
   output reg         mem_req,
@@ -255,14 +256,15 @@
     end
   end
 
-  // lost set points (pending, in the input buffer or in the initial pass's copy): kept by the fabric reset
-  // only. pending_seen holds the state from the edge before the compute reset cleared it.
+  // lost set points, kept by the fabric reset only: at each edge pending_seen samples whether a set point is
+  // pending, held in the input buffer, accepted at that edge or in the initial pass's copy. The compute reset
+  // clears them all just after the edge at which it takes effect, and LOST is set at the next edge.
   always @(posedge clk or negedge frst_c_n) begin
     if (!frst_c_n) begin
       pending_seen <= 1'b0;
       fault_lost <= 1'b0;
     end else begin
-      pending_seen <= pending_any | sp_held | sp_copy_in_flight;
+      pending_seen <= pending_any | sp_held | sp_accepting | sp_copy_in_flight;
       if (!crst_n & pending_seen) begin
         fault_lost <= 1'b1;
       end else if (fault_write & c_wdata[5]) begin
--- a/rtl/zbs_sp_in.v
+++ b/rtl/zbs_sp_in.v
@@ -19,6 +19,7 @@
   output reg  [47:0] pending,
   output wire        pending_any,
   output wire        held,
+  output wire        accepting,
   output reg         badidx
 );
 
@@ -59,6 +60,7 @@
   assign wr_staging = busy;
   assign pending_any = |pending;
   assign held = |entry_valid;
+  assign accepting = accept;
 
   // occupancy after this edge
   wire one_held = entry_valid[0] ^ entry_valid[1];
--- a/rtl/zbs_top.v
+++ b/rtl/zbs_top.v
@@ -143,6 +143,7 @@
   wire [47:0] pending;
   wire        pending_any;
   wire        sp_held;
+  wire        sp_accepting;
   wire        sp_copy_in_flight;
   wire        sp_host_wait;
   wire        badidx;
@@ -168,6 +169,7 @@
     .pending(pending),
     .pending_any(pending_any),
     .held(sp_held),
+    .accepting(sp_accepting),
     .badidx(badidx)
   );
 
@@ -249,6 +251,7 @@
     .pending(pending),
     .pending_any(pending_any),
     .sp_held(sp_held),
+    .sp_accepting(sp_accepting),
     .sp_copy_in_flight(sp_copy_in_flight),
     .mem_req(mem_req),
     .mem_sel(mem_sel),
--- a/tb/zbs_tb.sv
+++ b/tb/zbs_tb.sv
@@ -96,6 +96,7 @@
     `include "zbs_tb_host_stream.svh"
     `include "zbs_tb_host_waits.svh"
     `include "zbs_tb_outcomes.svh"
+    `include "zbs_tb_reset_accept.svh"
   endclass
 
   zbs_bench bench = new();
@@ -115,8 +116,9 @@
       "converge": bench.test_converge();
       "saturate": bench.test_saturate();
       "fault": bench.test_fault();
-      // the sign-off's bench takes twelve runs, so the checks of release 1.7 run after the test of the same
-      // subject in one of them: set-point and register outcomes, host accesses, compute-reset sweeps
+      // the sign-off's bench takes twelve runs, so the checks of the ECOs eco2 and eco3 run after the test of the
+      // same subject in one of them: set-point and register outcomes, host accesses, compute-reset sweeps and
+      // beats at the compute reset's edge
       "setpoints": begin
         bench.test_setpoints();
         bench.test_outcomes();
@@ -132,6 +134,7 @@
       "reset_sweep": begin
         bench.test_reset_sweep();
         bench.test_lost_sweep();
+        bench.test_reset_accept();
       end
       "reset_both": bench.test_reset_both();
       "smoke": bench.test_smoke();
@@ -139,6 +142,7 @@
       "host_stream": bench.test_host_stream();
       "host_waits": bench.test_host_waits();
       "outcomes": bench.test_outcomes();
+      "reset_accept": bench.test_reset_accept();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
--- a/tb/zbs_tb_monitor.svh
+++ b/tb/zbs_tb_monitor.svh
@@ -207,7 +207,8 @@
     end
   endtask
 
-  // crst_n falls after this edge; LOST reports pending bits, copies in flight and beats still in the input buffer
+  // crst_n falls after this edge; LOST reports pending bits, copies in flight, beats still in the input buffer and
+  // a beat accepted at this edge (on_sp_accept)
   task automatic on_compute_reset();
     bit definite = 1'b0;
     bit maybe = 1'b0;
@@ -275,6 +276,13 @@
     sp_log.push_back(entry);
     sp_accepted++;
     sp_unresolved = 1'b1;
+    // a beat accepted at the edge at which the compute reset takes effect is cleared with the input buffer, never
+    // written and never dropped as a bad index, and sets LOST under the same rule as a beat held in the buffer
+    if (compute_reset_edge == int'(cycle)) begin
+      if (hresetn && hrst_history[5:0] == 6'h3F)
+        lost_expected = 1;
+      return;
+    end
     if (sp_data[39:32] > 8'd47) begin
       if (reset_near())
         badidx_expected = 2;
@@ -292,8 +300,11 @@
     if (k > 47)
       return;
 
-    // a beat accepted while crst_n was about to fall may be lost
-    if (compute_reset_edge >= sp_log[$].accepted_edge) begin
+    // a beat accepted at the edge at which the compute reset takes effect is lost (on_sp_accept); one accepted
+    // while crst_n was about to fall may be
+    if (compute_reset_edge == sp_log[$].accepted_edge)
+      return;
+    if (compute_reset_edge > sp_log[$].accepted_edge) begin
       shadow.write_either(lmem_s_addr(k, step_busy ? 1 : 0), 3'd2, value);
       if (lost_expected == 0 && hresetn && hrst_history[5:0] == 6'h3F)
         lost_expected = 2;
--- a/tb/zbs_tb_reset_accept.svh
+++ b/tb/zbs_tb_reset_accept.svh
@@ -0,0 +1,132 @@
+    // A set-point beat accepted at the edge X at which the compute reset takes effect (doc/interface.rst:
+    // Set-point stream, Registers, Resets). No step runs, the input buffer is empty, no pending bit is set and
+    // FAULT reads 0 after a write of 0x20. rst_n falls inside the clk cycle that ends at edge X - 1, so that the
+    // reset takes effect at X, and one beat is offered in the cycle that ends at X, or at X - 1 for contrast.
+    // - A beat with k from 0 to 47 accepted at X is cleared with the input buffer before it is written: LOST is
+    //   set, both pending registers read 0, the active and staging halves of k keep their values.
+    // - A beat with k above 47 accepted at X is cleared the same way: LOST is set and BADIDX is not.
+    // - A beat accepted at X - 1 leaves the buffer at X, with the lmem write registered at X for the macro's edge
+    //   X + 1, which the reset clears: it is lost too, the active half keeps its value, and it sets LOST, since it
+    //   is still held in the buffer in the cycle before X.
+    localparam int RA_AT_EDGE = 0;
+    localparam int RA_BAD_AT_EDGE = 1;
+    localparam int RA_BEFORE = 2;
+
+    // a read judged here rather than against the memory shadow
+    task ra_read(input bit [15:0] addr, output bit [31:0] value);
+      ahb_result_t result;
+      ahb_access(1'b0, addr, 3'd2, $urandom, result);
+      if (result.error || result.aborted)
+        check_failed($sformatf("reset accept: read of 0x%04h answered ERROR", addr));
+      value = result.rdata;
+    endtask
+
+    // one beat on the port in the cycle that ends at accept_edge, and in no other cycle
+    task ra_present_at(input bit [63:0] beat, input int accept_edge);
+      if (int'(cycle) >= accept_edge - 1)
+        fail($sformatf("reset accept: beat planned for edge %0d at edge %0d", accept_edge, cycle));
+      while (int'(cycle) < accept_edge - 1)
+        clk_edge_drive();
+      sp_manual = 1'b1;
+      sp_manual_valid = 1'b1;
+      sp_manual_data = beat;
+      clk_edge_drive();
+      sp_manual_valid = 1'b0;
+      if (sp_log.size() == 0 || sp_log[$].accepted_edge != accept_edge || sp_log[$].data != beat)
+        fail($sformatf("reset accept: beat not accepted at edge %0d", accept_edge));
+      sp_queued++;
+      clk_edge_drive();
+      sp_manual = 1'b0;
+    endtask
+
+    // kind: RA_AT_EDGE, RA_BAD_AT_EDGE or RA_BEFORE; k is the beat's index, watch the valid k whose halves are read
+    task ra_trial(input int kind, input int k, input int watch, input bit [31:0] s);
+      bit [31:0] old_active = $urandom;
+      bit [31:0] old_staging = $urandom;
+      bit [31:0] value;
+      bit [63:0] beat = sp_word(0, s);
+      int target;
+      int accept_edge;
+      realtime fall_low;
+      string label;
+      beat[39:32] = 8'(k);
+      if (old_active == s)
+        old_active = ~s;
+      label = $sformatf("beat k = %0d, S = 0x%08h accepted at edge %s", k, s, kind == RA_BEFORE ? "X - 1" : "X");
+
+      // the state before: both halves of the watched k known, no pending bit, FAULT clear
+      ahb_write(lmem_s_addr(watch, 0), old_active);
+      ahb_write(lmem_s_addr(watch, 1), old_staging);
+      ahb_write(REG_FAULT, 32'h20);
+      ra_read(REG_FAULT, value);
+      if (value != 32'h0)
+        fail($sformatf("reset accept: FAULT reads 0x%08h before the trial", value));
+      ra_read(REG_PENDING0, value);
+      if (value != 32'h0)
+        fail($sformatf("reset accept: PENDING0 reads 0x%08h before the trial", value));
+      ra_read(REG_PENDING1, value);
+      if (value != 32'h0)
+        fail($sformatf("reset accept: PENDING1 reads 0x%08h before the trial", value));
+      if (step_busy)
+        fail("reset accept: a step runs before the trial");
+
+      // the compute reset takes effect at edge X = target, the beat is accepted at X or X - 1
+      clk_edge_drive();
+      target = int'(cycle) + 6;
+      fall_low = last_clk_edge + real'(target - 2 - int'(cycle)) * clk_period_ns + APPLY_NS + 0.3;
+      request_compute_reset(random_time(fall_low, clk_period_ns - APPLY_NS - 0.6));
+      accept_edge = kind == RA_BEFORE ? target - 1 : target;
+      ra_present_at(beat, accept_edge);
+      wait_resets();
+      wait_ahb_ready();
+      if (compute_reset_edge != target)
+        fail($sformatf("reset accept: reset aimed at edge %0d took effect at edge %0d", target, compute_reset_edge));
+
+      // the monitor must agree with the trial
+      // (for a beat held in the buffer the monitor may allow either value)
+      if (lost_expected != 1 && !(kind == RA_BEFORE && lost_expected == 2))
+        check_failed($sformatf("reset accept, %s: the monitor expects LOST %0d, the trial 1", label, lost_expected));
+      if (badidx_expected != 0)
+        check_failed($sformatf("reset accept, %s: the monitor expects BADIDX %0d, the trial 0", label,
+                               badidx_expected));
+
+      ra_read(REG_FAULT, value);
+      if (value != 32'h20)
+        check_failed($sformatf("reset accept, %s: FAULT reads 0x%08h, expected 0x00000020", label, value));
+      ra_read(REG_PENDING0, value);
+      if (value != 32'h0)
+        check_failed($sformatf("reset accept, %s: PENDING0 reads 0x%08h, expected 0", label, value));
+      ra_read(REG_PENDING1, value);
+      if (value != 32'h0)
+        check_failed($sformatf("reset accept, %s: PENDING1 reads 0x%08h, expected 0", label, value));
+      ra_read(lmem_s_addr(watch, 0), value);
+      if (value != old_active)
+        check_failed($sformatf("reset accept, %s: active S of k = %0d reads 0x%08h, expected 0x%08h", label, watch,
+                               value, old_active));
+      ra_read(lmem_s_addr(watch, 1), value);
+      if (value != old_staging)
+        check_failed($sformatf("reset accept, %s: staging S of k = %0d reads 0x%08h, expected 0x%08h", label, watch,
+                               value, old_staging));
+      check_fault_register();
+      check_pending_register();
+      mem_check(lmem_s_addr(watch, 0));
+      mem_check(lmem_s_addr(watch, 1));
+
+      // LOST cleared by writing one
+      ahb_write(REG_FAULT, 32'h20);
+      check_fault_register();
+      note($sformatf("reset accept: %s, FAULT 0x20, pending 0, both halves kept", label));
+    endtask
+
+    task test_reset_accept();
+      int k;
+      power_up();
+      ra_trial(RA_AT_EDGE, 40, 40, 32'hF7CE0902);
+      ra_trial(RA_BAD_AT_EDGE, random_range(48, 255), 40, $urandom);
+      ra_trial(RA_BEFORE, 40, 40, $urandom);
+      k = random_range(0, 47);
+      ra_trial(RA_AT_EDGE, k, k, $urandom);
+      ra_trial(RA_BAD_AT_EDGE, random_range(48, 255), k, $urandom);
+      ra_trial(RA_BEFORE, k, k, $urandom);
+      note("reset accept: beats at the compute reset's edge X (k = 40 and one k from 0 to 47, two k above 47) and at X - 1");
+    endtask
