--- a/tb/pims_tb.sv
+++ b/tb/pims_tb.sv
@@ -2512,6 +2512,207 @@
     wait_idle(20000);
   endtask
 
+  // CTRL.enable back to 1 in cycle W (interface specification, Issue rules and Where
+  // requests meet). The first ACTab of a job that a write of 0 stopped between tiles,
+  // and of a job waiting after a ck_core reset, appears in cycle W + 7 when nothing
+  // else holds it. Writes of 1 aimed at the last cycles before a stopped tile's PREab
+  // give the ACTab that opens the next tile in the later of the first cycle that its
+  // rules allow and cycle W + 7, so it comes up to 7 cycles after that PREab.
+  int resume_seen [7];
+
+  // banks closed, the window empty, no refresh owed, the last one due long enough ago
+  // for its REFab and tRFC and the next not due soon, no PHY update
+  function automatic bit nothing_holds(int s);
+    return dram_quiet[s] && (act_cycles[s].size() == 0 || core_cycle - act_cycles[s][act_cycles[s].size() - 1] > reg_value[REG_T_AAW] + 4)
+           && core_cycle - last_ref_cycle[s] > reg_value[REG_T_RFC] + 4 && scheduler_owed[s] == 0
+           && refresh_next_due[s] - core_cycle >= 1500 && phyupd_request[s] == 0
+           && core_cycle - (refresh_next_due[s] - reg_value[REG_T_REFI]) > reg_value[REG_T_RFC] + 50;
+  endfunction
+
+  task automatic wait_nothing_holds();
+    longint start;
+    start = core_cycle;
+    while (!nothing_holds(0) || !nothing_holds(1)) begin
+      @(negedge ck_core);
+      if (core_cycle - start > 20000) begin
+        fail("bench", "the subchannels did not settle within 20000 cycles");
+        end_run();
+      end
+    end
+  endtask
+
+  // the first ACTab of each subchannel after the write of 1 applied in cycle applied
+  task automatic expect_resume(string what, longint stopped, longint applied, int acts [2]);
+    longint first;
+    for (int s = 0; s < 2; s++) begin
+      wait_until_acts(s, acts[s] + 1, 20000);
+      first = first_act_from(s, stopped + 1);
+      if (acts_between(s, stopped + 1, applied + 1) != 0)
+        fail("enable", $sformatf("%s: ACTab of subchannel %0d in cycle %0d while CTRL.enable was 0", what, s, first));
+      else if (first != applied + 7)
+        fail("enable", $sformatf("%s: first ACTab of subchannel %0d in cycle W + %0d, expected W + 7 (W %0d)",
+                                 what, s, first - applied, applied));
+      $display("enable: %s, CTRL.enable 1 applied in cycle W %0d, first ACTab of subchannel %0d in W + %0d",
+               what, applied, s, first - applied);
+    end
+  endtask
+
+  task automatic test_enable_resume();
+    longint sent;
+    longint answered_at;
+    longint stopped;
+    longint start_core;
+    longint start_ring;
+    longint offset;
+    longint opened;
+    longint length;
+    longint pre;
+    longint aim;
+    longint target;
+    longint applied;
+    longint next_act;
+    longint previous;
+    longint expected;
+    logic [31:0] value;
+    bit answered;
+    bit after_ref;
+    bit done;
+    int acts [2];
+    int ratio;
+    int toggles;
+    int skipped;
+    int refs_before;
+    int trcd;
+    toggles = 40;
+    trcd = 4;
+    void'($value$plusargs("toggles=%d", toggles));
+    void'($value$plusargs("trcd=%d", trcd));
+
+    // the issue's input: jobs of G 2, T 20, S 10, B 2, stopped inside job 3
+    start_run();
+    for (int j = 0; j < 6; j++)
+      submit(2, 20, 10, 2, 'h00100 * (j + 1), STYLE_STREAM);
+    wait_until_acts(0, 45, 60000);
+    ctrl_write(0, sent, answered_at);
+    stopped = ring_request_applied;
+    wait_nothing_holds();
+    for (int s = 0; s < 2; s++) begin
+      acts[s] = act_since_reset[s];
+      if (acts[s] <= 40 || acts[s] >= 60)
+        fail("bench", $sformatf("subchannel %0d stopped after %0d ACTab, not inside job 3, the run missed its case", s, acts[s]));
+    end
+    ctrl_write(1, sent, answered_at);
+    expect_resume("a job stopped between tiles", stopped, ring_request_applied, acts);
+    wait_idle(100000);
+
+    // a job waiting after a ck_core reset
+    core_reset_pulse();
+    recover("the core reset before the waiting job", 0);
+    stopped = core_cycle;
+    submit(2, 4, 6, 2, 'h06D00, STYLE_STREAM);
+    wait_reset_sequence();
+    wait_nothing_holds();
+    acts = '{act_since_reset[0], act_since_reset[1]};
+    ctrl_write(1, sent, answered_at);
+    expect_resume("a job waiting after a ck_core reset", stopped, ring_request_applied, acts);
+    wait_idle(100000);
+
+    // writes of 1 aimed at the cycles before a stopped tile's PREab: every timing
+    // register at its least value but tCCD 15, so that a tile of 128 MACab runs
+    // for about 1,930 cycles and the write of 0 lands inside it, and tRCD 4
+    // (+trcd=), since the DRAM model's MACab judge counts from tRCD alone
+    reg_write(REG_T_RCD, trcd);
+    reg_write(REG_T_RAS, 0);
+    reg_write(REG_T_RP, 0);
+    reg_write(REG_T_CCD, 15);
+    reg_write(REG_T_RTP, 0);
+    reg_write(REG_T_WR, 8);
+    reg_write(REG_T_WTR, 8);
+    reg_write(REG_T_AAW, 0);
+    reg_write(REG_T_RFC, 10);
+    ratio = $rtoi(10.0 / period_ns + 0.5);
+    if (real'(ratio) * period_ns < 10.0 - NS_ROUNDING || real'(ratio) * period_ns > 10.0 + NS_ROUNDING)
+      fail("bench", $sformatf("a ck_ring cycle is not a whole number of ck_core cycles at %0.3f ns, the write can't be aimed", period_ns));
+    ctrl_write(1, sent, answered_at);
+    start_core = ring_request_core_cycle;
+    start_ring = ring_request_ring_cycle;
+    offset = ring_request_applied - start_core;
+    done = 0;
+    fork
+      begin
+        int jobs;
+        jobs = 0;
+        while (!done) begin
+          if (tx_queue.size() == 0) begin
+            submit(2, 20, 128, 1, 'h00400 * (jobs % 120 + 1), STYLE_STREAM);
+            jobs++;
+          end
+          @(negedge ck_core);
+        end
+      end
+    join_none
+    resume_seen = '{default: 0};
+    skipped = 0;
+    refs_before = 0;
+    wait_until_acts(0, act_since_reset[0] + 2, 40000);
+    for (int k = 0; k < toggles; k++) begin
+      wait_until_acts(0, act_since_reset[0] + 1, 40000);
+      wait_core(rand_range(RNG_TB, 0, 600));
+      ctrl_write(0, sent, answered_at);
+      stopped = ring_request_applied;
+      opened = act_cycles[0][act_cycles[0].size() - 1];
+      length = last_pre_cycle[0] - act_cycles[0][act_cycles[0].size() - 2];
+      pre = opened + length - k % 10;
+      aim = -1;
+      for (longint start = ring_cycle + 2; start < ring_cycle + 400 && aim < 0; start++)
+        if (start_core + ratio * (start - start_ring) + offset <= pre && start_core + ratio * (start - start_ring + 1) + offset > pre) begin
+          aim = start;
+          target = start_core + ratio * (start - start_ring) + offset;
+        end
+      if (aim < 0 || stopped > opened + length - 300 || last_pre_cycle[0] > opened) begin
+        skipped++;
+        ctrl_write(1, sent, answered_at);
+        continue;
+      end
+      acts = '{act_since_reset[0], act_since_reset[1]};
+      reg_begin_write(REG_CTRL, 1);
+      ring_access(1, REG_CTRL, 1, aim, 600, value, answered);
+      reg_settle(REG_CTRL, 1);
+      applied = ring_request_applied;
+      if (!answered || applied != target)
+        fail("bench", $sformatf("the aimed write of CTRL was applied in cycle %0d, aimed at %0d", applied, target));
+      for (int s = 0; s < 2; s++) begin
+        wait_until_acts(s, acts[s] + 1, 40000);
+        next_act = first_act_from(s, stopped + 1);
+        after_ref = last_ref_cycle[s] > last_pre_cycle[s];
+        previous = after_ref ? last_ref_cycle[s] : last_pre_cycle[s];
+        expected = previous + (after_ref ? reg_value[REG_T_RFC] : 1);
+        if (applied + 7 > expected)
+          expected = applied + 7;
+        if (after_ref)
+          refs_before++;
+        else if (previous - applied >= 0 && previous - applied <= 6)
+          resume_seen[previous - applied]++;
+        if (acts_between(s, stopped + 1, applied + 1) != 0)
+          fail("enable", $sformatf("ACTab of subchannel %0d in cycle %0d while CTRL.enable was 0", s, first_act_from(s, stopped + 1)));
+        else if (next_act != expected)
+          fail("enable", $sformatf("subchannel %0d: ACTab in cycle %0d, %0d after its %s and W + %0d, expected %0d (W %0d)",
+                                   s, next_act, next_act - previous, after_ref ? "REFab" : "PREab", next_act - applied, expected, applied));
+        $display("enable: aimed write %0d, subchannel %0d, W %0d, %s %0d, ACTab %0d (W + %0d, %s + %0d)", k, s, applied,
+                 after_ref ? "REFab" : "PREab", previous, next_act, next_act - applied, after_ref ? "REFab" : "PREab", next_act - previous);
+      end
+    end
+    done = 1;
+    $display("enable: %0d aimed writes, %0d skipped, %0d ACTab after a REFab; PREab in W + 0 to W + 6: %0d %0d %0d %0d %0d %0d %0d",
+             toggles - skipped, skipped, refs_before, resume_seen[0], resume_seen[1], resume_seen[2], resume_seen[3],
+             resume_seen[4], resume_seen[5], resume_seen[6]);
+    for (int d = 0; d <= 6; d++)
+      if (resume_seen[d] == 0)
+        fail("bench", $sformatf("no aimed write was applied %0d cycles before a PREab, the run missed its case", d));
+    wait_idle(400000);
+    final_checks();
+  endtask
+
   // one run may take a second test after the first, each from its own reset
   string then_name;
 
@@ -2519,6 +2720,7 @@
     case (name)
       "workload": test_workload();
       "sustained": test_sustained();
+      "enable_resume": test_enable_resume();
       "reset_host": test_reset_host();
       "reset_core": test_reset_core();
       "rden_reset": test_rden_reset();
