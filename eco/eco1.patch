--- a/rtl/zbs_seq.v
+++ b/rtl/zbs_seq.v
@@ -177,7 +177,13 @@
   wire        pass_drained = (phase == PHASE_DRAIN) & load_out_valid & (load_out_k == 6'd47);
   wire [63:0] pending_word = {16'd0, sp_pending};
 
-  assign sp_clear_valid = pass_copy;
+  // the holds on sp_ready and on late beats end with the last read group, at the end of cycle 146
+  wire        pass_last_read = pass_slot2 & (pass_k == 6'd47);
+
+  // the pending bit of k-1 is cleared in slot 0 of group k, two cycles after the pass read it; a write in the
+  // same cycle sets it (set wins), so a late beat written from cycle 147 keeps its bit for the next step,
+  // k = 47 among them, whose copy comes in cycle 149
+  assign sp_clear_valid = pass_operands;
   assign sp_clear_k = pass_k_previous;
 
   // iteration issue stage: one column a cycle, 17 rows
@@ -266,9 +272,11 @@
           end
         end
         PHASE_PASS: begin
+          if (pass_last_read) begin
+            sp_hold <= 1'b0;
+          end
           if (pass_end) begin
             phase <= PHASE_DRAIN;
-            sp_hold <= 1'b0;
           end
         end
         PHASE_DRAIN: begin
--- a/tb/zbs_tb_pass_ready_mon.svh
+++ b/tb/zbs_tb_pass_ready_mon.svh
@@ -2,14 +2,8 @@
   // cycle after the start edge up to and including the first cycle after the pass, and high again in the second
   // cycle after it. The pass begins in the third cycle after the start edge and takes 144 cycles, so sp_ready is
   // low in cycles 2 to 147 of a step and high in cycle 148. Cycles are counted from the start edge, the first cycle
-  // after it being cycle 1; a step that a compute reset comes near is not judged.
-  //
-  // The low part is judged in every step of every run. The rise in cycle 148 is judged in the steps of the run
-  // setpoints alone, and each miss there is counted without ending the run, which then fails at its end: the
-  // design raises sp_ready in cycle 151, because its initial pass runs a 49th group of three lmem cycles for the
-  // result and the copy of k = 47 (design review, BN-1; listed in tb/pending). Judged in every run, the miss
-  // would end all twelve runs in their first step, and the mutants check, which needs every run to pass with no
-  // mutant on, could not run at all.
+  // after it being cycle 1; a step that a compute reset comes near is not judged. Both parts are judged in every
+  // step of every run.
   localparam int PR_PASS_BEGIN = 3;
   localparam int PR_PASS_CYCLES = 144;
   localparam int PR_READY_AGAIN = PR_PASS_BEGIN + PR_PASS_CYCLES + 1;
@@ -17,7 +11,6 @@
   int pr_step_cycle = 0;
   bit [7:0] pr_rst_history = 8'h00;
   int pr_windows_checked = 0;
-  int pr_rise_misses = 0;
 
   always @(posedge clk) begin
     pr_rst_history = {pr_rst_history[6:0], rst_n};
@@ -27,12 +20,9 @@
         check_failed($sformatf("sp_ready high in cycle %0d after the start edge, low expected up to cycle %0d",
                                pr_step_cycle, PR_READY_AGAIN - 1));
       if (pr_step_cycle == PR_READY_AGAIN) begin
-        if (test_name == "setpoints" && !sp_ready) begin
-          pr_rise_misses++;
-          error_count++;
-          $display("%t ERROR sp_ready low in cycle %0d after the start edge, the second after the initial pass (miss %0d, design review BN-1)",
-                   $realtime, pr_step_cycle, pr_rise_misses);
-        end
+        if (!sp_ready)
+          check_failed($sformatf("sp_ready low in cycle %0d after the start edge, the second after the initial pass",
+                                 pr_step_cycle));
         pr_windows_checked++;
       end
     end
--- a/tb/zbs_tb_tests.svh
+++ b/tb/zbs_tb_tests.svh
@@ -417,6 +417,7 @@
       pending_copy_patterns();
       stream_rows_sp_burst();
       lf_start_race();
+      late_beats_at_pass_end();
     endtask
 
     // restore the state a case starts from: compute reset, FAULT cleared, S as initialised
--- a/tb/zbs_tb_vmem_pending.svh
+++ b/tb/zbs_tb_vmem_pending.svh
@@ -106,3 +106,227 @@
       check_pending_register();
       check_set_point_memory();
     endtask
+
+    // Late beats written in the free lmem cycles at the end of the initial pass (interface, Set-point stream, Step
+    // control and Registers; specification, Initial pass). Flat steps of one iteration (TOL = 0xFFFF). Steps B and D
+    // start with the input buffer full: a beat accepted at the start edge and one at the next edge, both late,
+    // which wait through the pass; k = 47 comes first in B and second in D, beside another k. The steps before them
+    // (A and C) stage a new S of k = 47 after their pass, so that k = 47 is pending at the start edges of B and D,
+    // and their passes copy it while the late beat waits. A third beat offered from the cycle after the two must be
+    // taken at the edge that ends cycle 148, when sp_ready is high again. Each late beat is used by the next step
+    // and not by its own: PENDING, read in the step after its pass and after the step, holds the late beats' bits
+    // and no other; the next step's pass clears them and copies their S into the active half. The expected values
+    // are the task's own, from those rules; the pass currents of each step are recomputed from the S in force,
+    // which is written back while idle at the end.
+    bit [31:0] pe_active [48];
+    bit [31:0] pe_staged [48];
+    bit [47:0] pe_pending;
+    bit [47:0] pe_staged_known;
+    int pe_touched [$];
+
+    localparam int PE_READ_CYCLE = 300;
+
+    // a new S for k, different for each n and from the S in force
+    function bit [31:0] pe_value(input int k, input int n);
+      return {pe_active[k][31:16] + 16'(16 * n + random_range(1, 15)),
+              pe_active[k][15:0] - 16'(16 * n + random_range(1, 15))};
+    endfunction
+
+    // a k from 0 to 46 that the task has not used yet
+    function int pe_new_k();
+      int k;
+      do
+        k = random_range(0, 46);
+      while (k inside {pe_touched});
+      pe_touched.push_back(k);
+      return k;
+    endfunction
+
+    // the pass of a step that has just started copies every pending S and clears its bit
+    function void pe_pass_copies();
+      for (int k = 0; k < 48; k++)
+        if (pe_pending[k])
+          pe_active[k] = pe_staged[k];
+      pe_pending = 48'h0;
+    endfunction
+
+    // a beat accepted while a step runs goes to the staging half and sets the pending bit
+    function void pe_stage(input bit [63:0] beat);
+      int k = int'(beat[39:32]);
+      pe_staged[k] = beat[31:0];
+      pe_staged_known[k] = 1'b1;
+      pe_pending[k] = 1'b1;
+    endfunction
+
+    task pe_check_pending(input string when);
+      bit [31:0] low;
+      bit [31:0] high;
+      ahb_read(REG_PENDING0, low);
+      ahb_read(REG_PENDING1, high);
+      if ({high, low} != {16'h0, pe_pending})
+        check_failed($sformatf("late beats, %s: PENDING1 0x%08h PENDING0 0x%08h, expected 0x%08h 0x%08h", when, high,
+                               low, {16'h0, pe_pending[47:32]}, pe_pending[31:0]));
+    endtask
+
+    // PENDING read in cycle PE_READ_CYCLE after the start edge, after the pass, while the step runs
+    task pe_check_pending_in_step(input string when);
+      int started = steps_started;
+      int elapsed = int'(cycle) - step_start_edge;
+      if (elapsed > PE_READ_CYCLE - 10)
+        fail($sformatf("late beats, %s: cycle %0d after the start edge already", when, elapsed));
+      clk_edge_drive(PE_READ_CYCLE - elapsed);
+      pe_check_pending(when);
+      if (steps_started != started || !step_busy)
+        fail($sformatf("late beats, %s: the step ended before PENDING was read", when));
+    endtask
+
+    // after a step: PENDING, both halves of S of each k the task touched (the staging half once it has staged one),
+    // and, after the steps whose pass copies, the pass currents recomputed from the active halves
+    task pe_check_idle(input string when, input bit currents);
+      pe_check_pending(when);
+      check_pending_register();
+      foreach (pe_touched[index]) begin
+        int k = pe_touched[index];
+        reg_check(lmem_s_addr(k, 0), pe_active[k]);
+        if (pe_staged_known[k])
+          reg_check(lmem_s_addr(k, 1), pe_staged[k]);
+      end
+      if (currents) begin
+        if (int'(step_log[$].flags[5:2]) != 1)
+          fail($sformatf("late beats, %s: %0d iterations with TOL = 0xFFFF", when, step_log[$].flags[5:2]));
+        lf_check_pass_currents();
+      end
+    endtask
+
+    // a start edge with an empty input buffer at which `first` is accepted, `second` accepted at the next edge,
+    // and `third` offered from then on; it must be taken at the edge that ends cycle 148 after the start edge
+    task pe_full_start(input bit [63:0] first, input bit [63:0] second, input bit [63:0] third);
+      int started = steps_started;
+      int start_edge = -1;
+      int third_edge;
+      bit accepted;
+      wait_idle();
+      sp_wait_sent();
+      clk_edge_drive(2);
+      if (!sp_ready)
+        fail("late beats: sp_ready low with the block idle before the start");
+      step_request = 1'b1;
+      sp_manual = 1'b1;
+      sp_manual_valid = 1'b1;
+      sp_manual_data = first;
+      for (int edge_index = 0; edge_index < 2; edge_index++) begin
+        @(posedge clk);
+        accepted = sp_valid && sp_ready && sp_data == (edge_index == 0 ? first : second);
+        #(DRIVE_NS);
+        if (edge_index == 0)
+          start_edge = int'(cycle);
+        if (accepted)
+          sp_queued++;
+        else
+          check_failed($sformatf("late beats: set point not accepted at %s", edge_index == 0 ? "the start edge" :
+                                 "the edge after the start edge"));
+        sp_manual_data = second;
+      end
+      step_request = 1'b0;
+      if (steps_started != started + 1 || step_start_edge != start_edge)
+        fail($sformatf("late beats: step started at edge %0d, planned %0d", step_start_edge, start_edge));
+      pe_pass_copies();
+      pe_stage(first);
+      pe_stage(second);
+      sp_present(third, third_edge);
+      sp_manual_valid = 1'b0;
+      sp_manual = 1'b0;
+      pe_stage(third);
+      if (third_edge - start_edge != PR_READY_AGAIN)
+        check_failed($sformatf("late beats: the beat offered after a full input buffer taken at the edge that ends %s",
+                               $sformatf("cycle %0d after the start edge, expected %0d", third_edge - start_edge,
+                                         PR_READY_AGAIN)));
+    endtask
+
+    // a step that stages a new S of k = 47 after its pass, so that k = 47 is pending at the next start edge
+    task pe_stage_47(input string name, input int n, input bit currents);
+      bit [63:0] beat;
+      ahb_write(REG_CTRL, 32'h1);
+      step_begin();
+      pe_pass_copies();
+      clk_edge_drive(200);
+      beat = sp_word(47, pe_value(47, n));
+      sp_send(beat);
+      sp_wait_sent();
+      if (!step_busy)
+        fail($sformatf("late beats: %s ended before its set point was accepted", name));
+      pe_stage(beat);
+      pe_check_pending_in_step({name, ", after its set point"});
+      wait_idle();
+      pe_check_idle({"after ", name}, currents);
+    endtask
+
+    task late_beats_at_pass_end();
+      bit [31:0] in_force [48];
+      int other_b;
+      int other_c;
+      int third;
+      bit [63:0] beats [3];
+      pe_touched.delete();
+      sp_gap_max = 0;
+      sp_withdraw_percent = 0;
+      wait_idle();
+      sp_wait_sent();
+      clk_edge_drive(4);
+      for (int k = 0; k < 48; k++) begin
+        if (!shadow.is_known(lmem_s_addr(k, 0)) || pend_state[k] != 0)
+          fail("late beats: S not known or still pending before the first step");
+        in_force[k] = shadow.get(lmem_s_addr(k, 0));
+        pe_active[k] = in_force[k];
+      end
+      pe_pending = 48'h0;
+      pe_staged_known = 48'h0;
+      pe_touched.push_back(47);
+      other_b = pe_new_k();
+      other_c = pe_new_k();
+      ahb_write(REG_TOL, 32'hFFFF);
+      pe_stage_47("step A", 1, 1'b0);
+
+      // step B: k = 47 at the start edge, another k at the next edge
+      third = pe_new_k();
+      beats[0] = sp_word(47, pe_value(47, 2));
+      beats[1] = sp_word(other_b, pe_value(other_b, 1));
+      beats[2] = sp_word(third, pe_value(third, 1));
+      ahb_write(REG_CTRL, 32'h1);
+      pe_full_start(beats[0], beats[1], beats[2]);
+      pe_check_pending_in_step("step B, after its pass");
+      wait_idle();
+      pe_check_idle("after step B", 1'b1);
+
+      // step C copies B's late beats and stages k = 47 again; step D: another k at the start edge, k = 47 at the
+      // next edge
+      pe_stage_47("step C", 3, 1'b1);
+      third = pe_new_k();
+      beats[0] = sp_word(other_c, pe_value(other_c, 1));
+      beats[1] = sp_word(47, pe_value(47, 4));
+      beats[2] = sp_word(third, pe_value(third, 1));
+      ahb_write(REG_CTRL, 32'h1);
+      pe_full_start(beats[0], beats[1], beats[2]);
+      pe_check_pending_in_step("step D, after its pass");
+      wait_idle();
+      pe_check_idle("after step D", 1'b1);
+
+      // step E copies D's late beats
+      ahb_write(REG_CTRL, 32'h1);
+      step_begin();
+      pe_pass_copies();
+      pe_check_pending_in_step("step E, after its pass");
+      wait_idle();
+      pe_check_idle("after step E", 1'b1);
+
+      // the S in force again, written while idle
+      foreach (pe_touched[index])
+        sp_send(sp_word(pe_touched[index], in_force[pe_touched[index]]));
+      sp_wait_sent();
+      clk_edge_drive(4);
+      check_pending_register();
+      foreach (pe_touched[index])
+        mem_check(lmem_s_addr(pe_touched[index], 0));
+      note($sformatf("late beats: k = 47 then %0d in step B, %0d then 47 in D, beats offered next for %0d and %0d",
+                     pe_touched[1], pe_touched[2], pe_touched[3], pe_touched[4]));
+    endtask
