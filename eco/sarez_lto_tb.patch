--- a/tb/sarez_lto_tb.sv
+++ b/tb/sarez_lto_tb.sv
@@ -189,6 +189,7 @@
   logic [7:0]  leftover_pending = '0;
   int          poll_lane = 0;
   bit          run_without_model = 0;
+  real         run_done_time = 0.0;
 
   // The last sample of a run held back to time the end of the run
   bit          hold_last [LANES] = '{default: 0};
@@ -851,12 +852,21 @@
         exp_mmse[l] = '0;
         exp_result[l] = '0;
         exp_mmse_reg[l] = '0;
+        preset_expect[l] = 0;
       end
       if (exp_invalid[l])
         exp_error[16 + l] = 1;
       exp_ready[l] = 1;
     endfunction
 
+    // Lanes of the run that the model gives no valid candidate, and so no preset
+    static function logic [7:0] lanes_without_result();
+      logic [7:0] lanes = '0;
+      for (int l = 0; l < LANES; l++)
+        lanes[l] = run_lanes[l] && exp_ready[l] && exp_best[l] < 0;
+      return lanes;
+    endfunction
+
     static function void prepare_expectations();
       for (int l = 0; l < LANES; l++)
         if (run_lanes[l] && !exp_ready[l] && !run_without_model && capture_state[l] == CAPTURE_DONE)
@@ -899,6 +909,9 @@
         fail($sformatf("STATUS %s lane_done fell from %h to %h", what, seen_before, done_lanes));
       if ((pending & ~(done_lanes | leftover_pending)) !== '0)
         fail($sformatf("STATUS %s preset_pending %h for lanes not done (%h)", what, pending, done_lanes));
+      if ((pending & lanes_without_result() & ~leftover_pending) !== '0)
+        fail($sformatf("STATUS %s preset_pending %h for lanes without a valid candidate (%h)", what, pending,
+                       lanes_without_result()));
       if (status[1] && done_lanes !== run_lanes)
         fail($sformatf("STATUS %s done with lane_done %h, expected %h", what, done_lanes, run_lanes));
       if (run_lane_order)
@@ -931,8 +944,10 @@
           if (status[16 + l] && run_lanes[l] && !exp_ready[l])
             fail($sformatf("lane %0d done before its last sample was sent", l));
         seen = status[23:16];
-        if (status[1])
+        if (status[1]) begin
+          run_done_time = $realtime;
           break;
+        end
         if ($realtime > deadline) begin
           fail($sformatf("run not done after %0.0f ns, STATUS %h", timeout_ns, status));
           finish_bench();
@@ -974,7 +989,7 @@
     static task wait_presets(string what, real timeout_ns = 3000.0);
       real deadline = $realtime + timeout_ns;
       for (int l = 0; l < LANES; l++) begin
-        if (!run_lanes[l] || run_length == 0 || !exp_ready[l])
+        if (!run_lanes[l] || run_length == 0 || !exp_ready[l] || exp_best[l] < 0)
           continue;
         while (preset_done[l] == done_at_start[l] || preset_state[l] != PRESET_IDLE) begin
           @(posedge clk_dsp);
@@ -990,6 +1005,10 @@
           fail($sformatf("%s: lane %0d received taps %h, expected %h", what, l, preset_done_taps[l], exp_taps_of(l)));
       end
       #200.0;
+      for (int l = 0; l < LANES; l++)
+        if (run_lanes[l] && exp_ready[l] && exp_best[l] < 0 && preset_rises[l] != rises_at_start[l])
+          fail($sformatf("%s: lane %0d has no valid candidate but raised %0d preset requests", what, l,
+                         preset_rises[l] - rises_at_start[l]));
       exp_pending = '0;
       check_status({what, " after the presets"});
     endtask
@@ -1018,6 +1037,8 @@
       logic [34:0] candidate;
       logic [34:0] list;
       real gap_cycles;
+      real end_time;
+      string end_name;
       int rounds = (run_length + ENGINES - 1) / ENGINES;
       read_reg(ADDR_PERF_CANDIDATE, candidate);
       read_reg(ADDR_PERF_LIST, list);
@@ -1037,10 +1058,18 @@
       if (ENGINES >= 3 && run_length == 48 && list > 16400)
         fail($sformatf("PERF_LIST %0d exceeds 16,400 cycles for 48 candidates", list));
 
-      // The correlator reads 8,191 sums one a cycle between the last sample and the first dispatch
-      gap_cycles = (preset_rise_time[last_lane] - capture_end_time[last_lane]) / CORE_NS;
-      note($sformatf("lane %0d: %0.0f core cycles from its last sample to its preset request, PERF_LIST %0d",
-                     last_lane, gap_cycles, list));
+      // The correlator reads 8,191 sums one a cycle between the last sample and the first dispatch.
+      // A lane without a preset is timed to the poll that saw the run done, which comes later.
+      if (exp_best[last_lane] >= 0) begin
+        end_time = preset_rise_time[last_lane];
+        end_name = "its preset request";
+      end else begin
+        end_time = run_done_time;
+        end_name = "the end of the run";
+      end
+      gap_cycles = (end_time - capture_end_time[last_lane]) / CORE_NS;
+      note($sformatf("lane %0d: %0.0f core cycles from its last sample to %s, PERF_LIST %0d",
+                     last_lane, gap_cycles, end_name, list));
       if (gap_cycles < real'(list) + 8191.0)
         fail($sformatf("PERF_LIST %0d is more than the %0.0f cycles seen at the ports allow", list, gap_cycles));
       if (print_figures && gap_cycles > real'(list) + 12000.0)
@@ -1197,6 +1226,7 @@
     // hold a single nonzero sample, on which a candidate's T[0] + S is negative
     static task run_lanes_all();
       logic [34:0] entries [$];
+      int          previous;
       random_list(3, entries);
       entries[1] = '0;
       entries.push_back(pack_taps('{2, 2, 2, 2, 2}));
@@ -1211,9 +1241,17 @@
       for (int l = 0; l < LANES; l++)
         if (!exp_invalid[l])
           fail($sformatf("lane %0d: the model finds the all-zero candidate valid", l));
-      for (int l = 1; l < LANES; l++)
-        if (preset_rise_time[l] <= preset_rise_time[l - 1])
-          fail($sformatf("lane %0d preset request came before lane %0d", l, l - 1));
+      // A lane that fails every candidate, as the single-sample lane can, gets no preset
+      previous = -1;
+      for (int l = 0; l < LANES; l++) begin
+        if (exp_best[l] < 0) begin
+          note($sformatf("lane %0d has no valid candidate", l));
+          continue;
+        end
+        if (previous >= 0 && preset_rise_time[l] <= preset_rise_time[previous])
+          fail($sformatf("lane %0d preset request came before lane %0d", l, previous));
+        previous = l;
+      end
       impulse_phase[3] = -1;
       clear_errors("eight lanes");
     endtask
@@ -1324,10 +1362,12 @@
         ranked.push_back(pool[order[i]]);
     endtask
 
-    // 5: the best candidate is the last index and finishes last, then a tie goes to the lower index
+    // 5: the best candidate is the last index and finishes last, a tie goes to the lower index,
+    // and an invalid candidate never wins, even where no candidate is valid
     static task run_order();
-      logic [34:0] ranked [$];
-      logic [34:0] entries [$];
+      logic [34:0]  ranked [$];
+      logic [34:0]  entries [$];
+      sarez_channel kept;
 
       configure(8'h04, 1, 160, 8, 'h300, 22);
       ranked_pool(2, 8, 16'h300, 6'd22, ranked);
@@ -1360,6 +1400,42 @@
       if (exp_best[5] != 1)
         fail($sformatf("the model chose %0d, not the lower of the tied indices 1 and 4", exp_best[5]));
       clear_errors("tie");
+
+      // Without noise the two all-zero entries at the head of the list are invalid on every
+      // lane, so lanes 1 and 4 take invalid results before their valid ones. Lane 6 is silent,
+      // which takes T[0] + S to zero and fails every candidate, and it is scored last. It never
+      // acknowledges, so that a preset sent to it would stay pending and block the next START.
+      kept = channel[6];
+      channel[6] = new('{0.0});
+      preset_hold[6] = 1;
+      random_list(2, entries);
+      entries.push_front('0);
+      entries.push_front('0);
+      write_list(entries);
+      configure(8'h52, 1, 160, 4, 0, 24);
+      lane_stream(1, 1);
+      lane_stream(4, 1);
+      lane_stream(6, 1);
+      note("invalid first: lanes 1 and 4 score two invalid entries first, lane 6 has no valid entry");
+      full_run(8'h52, "invalid first");
+      if (exp_best[1] < 2 || exp_best[4] < 2 || exp_best[6] >= 0)
+        fail($sformatf("the model chose %0d, %0d and %0d on lanes 1, 4 and 6, expected entry 2 or 3, 2 or 3 and none",
+                       exp_best[1], exp_best[4], exp_best[6]));
+      clear_errors("invalid first");
+
+      // A list of one that fails on the silent lane. Its PERF_LIST must cover this one
+      // candidate, not the four of the run before.
+      entries.delete();
+      entries.push_back(random_candidate());
+      write_list(entries);
+      configure(8'h40, 1, 160, 1, 'h148, 24);
+      note("one invalid: lane 6 alone with a list of one");
+      full_run(8'h40, "one invalid");
+      if (exp_best[6] >= 0)
+        fail($sformatf("the model chose %0d on the silent lane", exp_best[6]));
+      clear_errors("one invalid");
+      preset_hold[6] = 0;
+      channel[6] = kept;
     endtask
 
     // 6: each reset alone in mid-traffic
@@ -1678,13 +1754,14 @@
       foreach (indices[i])
         read_reg_expect(ADDR_LIST + 12'(indices[i]), list_shadow[indices[i]], "LIST after the run");
 
-      // Without noise an all-zero candidate cannot be factored, and when every candidate fails
-      // the lowest index is still reported and sent
+      // Without noise an all-zero candidate cannot be factored. When every candidate fails
+      // the lane is done with no result and no preset, and the next START is taken.
       write_reg(ADDR_LIST + 12'd0, '0);
       write_reg(ADDR_LIST + 12'd1, '0);
       configure(8'h80, 1, 160, 2, 0, 24);
+      note("all invalid: lane 7 alone with two all-zero entries and no noise");
       full_run(8'h80, "all invalid");
-      if (exp_best[7] != 0 || exp_mmse[7] != MMSE_INVALID)
+      if (exp_best[7] >= 0)
         fail($sformatf("the model chose %0d with MMSE %h for a list of invalid candidates", exp_best[7], exp_mmse[7]));
       clear_errors("all invalid");
 
@@ -2030,6 +2107,139 @@
       clear_errors("scores at high noise");
     endtask
 
+    // 12: a core reset alone, falling at every point of an access in steps of 250 ps. Time 0
+    // is the clk_reg edge before the request goes out, so the port takes it at 4 ns.
+    static task run_reset_access();
+      string       names [6] = '{"ID read", "STATUS read while busy", "unmapped read", "ID write",
+                                 "unmapped write", "LIST write while busy"};
+      bit          writes [6] = '{0, 0, 0, 1, 1, 1};
+      logic [11:0] addresses [6] = '{ADDR_ID, ADDR_STATUS, 12'h00C, ADDR_ID, 12'h555, ADDR_LIST + 12'd7};
+      bit          busy_runs [6] = '{0, 1, 0, 0, 0, 1};
+      bit          refused [6] = '{0, 0, 1, 1, 1, 1};
+      logic [34:0] answers [6] = '{ID_VALUE, 35'h1, '0, '0, '0, '0};
+      logic [34:0] rdata;
+      bit          error;
+      bit          acked;
+
+      note("core reset sweep: rst_core_n falls 0 to 30 ns after the start of each access, for 32 ns");
+      for (int l = 0; l < LANES; l++)
+        lane_stream(l, 0);
+      pulse_reset(1, 0, 0, RESET_NS);
+      wait_reset_ended();
+      write_reg(ADDR_LIST + 12'd7, 35'h3_1234_5678);
+
+      for (int kind = 0; kind < 6; kind++) begin
+        int errors = 0;
+        int served = 0;
+        int wrong = 0;
+        for (int step = 0; step <= 120; step++) begin
+          real fall = 0.25 * real'(step);
+
+          // With every lane enabled and none sending, the run stays busy until the reset
+          if (busy_runs[kind])
+            write_reg(ADDR_CONTROL, 35'd1);
+
+          @(posedge clk_reg);
+          fork
+            reg_access(writes[kind], addresses[kind], {3'b101, 32'(next_random())}, rdata, error, acked);
+            begin
+              #(fall);
+              pulse_reset(1, 0, 0, RESET_NS);
+            end
+          join
+          wait_reset_ended();
+          repeat (3) @(negedge clk_reg);
+
+          // Exactly one end, with reg_error or with the access's own answer
+          if (!acked || reg_acks != 1) begin
+            wrong++;
+            fail($sformatf("%s with the core reset at %0.2f ns ended %0d times", names[kind], fall, reg_acks));
+          end else if (error === 1'b1 && rdata === '0) begin
+            errors++;
+          end else if (error === 1'b0 && !refused[kind] && rdata === answers[kind]) begin
+            served++;
+          end else begin
+            wrong++;
+            fail($sformatf("%s with the core reset at %0.2f ns ended with reg_error %b and reg_rdata %h",
+                           names[kind], fall, error, rdata));
+          end
+        end
+        note($sformatf("core reset sweep, %s: %0d with reg_error, %0d served, %0d wrong of 121 reset times",
+                       names[kind], errors, served, wrong));
+      end
+
+      // Every LIST write was refused
+      read_reg_expect(ADDR_LIST + 12'd7, list_shadow[7], "LIST after the core reset sweep");
+      check_register_file("after the core reset sweep");
+    endtask
+
+    // 13: a DSP reset alone while a lane is averaging, in a pause of the lane's samples. The
+    // pause covers the reset and its synchronizers, so that no sample is lost and the phase
+    // sequence goes on unbroken.
+    static task run_dsp_restart();
+      logic [34:0] entries [$];
+
+      note("dsp reset while averaging: lane 3 pauses 3,000 samples after its phase 0, rst_dsp_n falls in the pause");
+      random_list(2, entries);
+      write_list(entries);
+      configure(8'h08, 1, 160, 2, 'h148, 24);
+      lane_stream(3, 1);
+      start_run(8'h08);
+      check_status("after START");
+      wait_capture(3, CAPTURE_RUN, 4000.0);
+
+      // Pause of 160 cycles, with the reset from its 20th cycle
+      while (capture_count[3] < 3000)
+        @(posedge clk_dsp);
+      stream_wait[3] += 160;
+      repeat (20) @(posedge clk_dsp);
+      pulse_reset(0, 1, 0, RESET_NS);
+
+      // The lane arms again and is summed from its next phase 0
+      arm_capture(3, 1, ARM_NS);
+      exp_error[3] = 1;
+      #300.0;
+      check_error_register("after the DSP reset");
+      wait_run_done(run_timeout(1, 1, 2) + PERIOD_NS);
+      check_results("dsp reset while averaging");
+      wait_presets("dsp reset while averaging");
+      check_perf(3, 0);
+      clear_errors("dsp reset while averaging");
+    endtask
+
+    // 14: DSP resets while a lane arms and while it waits for phase 0. The lane keeps sending
+    // through both, and its phase 0 comes after the second.
+    static task run_dsp_arming();
+      logic [34:0] entries [$];
+      real         started;
+
+      note("dsp reset before averaging: lane 5 sees rst_dsp_n while arming and while waiting for phase 0");
+      random_list(2, entries);
+      write_list(entries);
+      configure(8'h20, 1, 160, 2, 'h148, 24);
+      lane_stream(5, 1);
+      start_run(8'h20);
+      started = $realtime;
+      @(posedge clk_dsp);
+      plan_phase_zero(5, 3000.0);
+      check_status("after START");
+
+      #(600.0 - ($realtime - started));
+      pulse_reset(0, 1, 0, RESET_NS);
+      check_status("after the DSP reset while arming");
+      #(2200.0 - ($realtime - started));
+      pulse_reset(0, 1, 0, RESET_NS);
+      check_error_register("after the DSP reset while waiting");
+      if (capture_state[5] != CAPTURE_WAIT)
+        fail("lane 5 sent its phase 0 before the second DSP reset");
+
+      wait_run_done(run_timeout(1, 1, 2) + 2000.0);
+      check_results("dsp reset before averaging");
+      wait_presets("dsp reset before averaging");
+      check_perf(5, 0);
+      clear_errors("dsp reset before averaging");
+    endtask
+
   endclass
 
   // The design's own assertions judge nothing until the first reset has
@@ -2303,6 +2513,9 @@
         "no_ack":    bench::run_no_ack();
         "overflow":  bench::run_overflow();
         "scores":    bench::run_scores();
+        "reset_access": bench::run_reset_access();
+        "dsp_restart": bench::run_dsp_restart();
+        "dsp_arming": bench::run_dsp_arming();
         default:     bench::fail($sformatf("unknown test %s", test_name));
       endcase
     end
