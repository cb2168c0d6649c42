--- a/tb/srg_tb.sv
+++ b/tb/srg_tb.sv
@@ -296,14 +296,15 @@
   int max_latency = 0;
   int latency_checked = 0;
 
-  // Run index as the bench counts it, from the TLAST handshakes since the core reset
+  // Run index as the bench counts it, from the TLAST handshakes since the stream's first output or the core reset
   logic [3:0] run_index = '0;
   int run_records = 0;
   int index_checked = 0;
   int index_tlast = 0;
   int index_wraps = 0;
   int index_stream = 0;
-  int streams_carried = 0;
+  int streams_restarted = 0;
+  string index_note = "";
   int core_resets_mid_run = 0;
   bit core_first_pending = 1'b0;
   int core_firsts = 0;
@@ -349,6 +350,26 @@
   int apb_release_taken [2] = '{default: 0};
   int apb_release_edges = 0;
 
+  // Edges of each stream's handshakes and transfers, by stream number
+  longint stream_tlast_edge [int];
+  longint stream_full_edge [int];
+  longint stream_first_present [int];
+  longint stream_first_taken [int];
+  longint stream_final_taken [int];
+
+  // Stream ends held in the output FIFO: cases by old records left (1 to 4), next stream of one record or of
+  // 1,100, and tready rising 3,000 cycles after the old stream's last push or at the next stream's first push
+  int flush_delay = -1;
+  int release_delay = -1;
+  int end_trials [5][2][2] = '{default: '{default: '{default: 0}}};
+  int two_ends_waiting = 0;
+  int ready_high_restarts = 0;
+  int stall_core_resets = 0;
+  int stall_apb_resets = 0;
+  real stall_release_ns = 0.0;
+  bit stall_release_open = 1'b0;
+  longint stall_release_edge = -1;
+
   // Case file comparison
   logic [67:0] case_words [0:CASE_WORDS-1];
   logic [67:0] case_expect_words [0:CASE_WORDS-1];
@@ -438,6 +459,8 @@
     stream_in++;
     model_op(1'b0, data[31:0], data[59:32], cycle, stream_number);
 
+    if (stream_in == HEAP + 1)
+      stream_full_edge[stream_number] = cycle;
     if (measure && stream_in == HEAP + 1) begin
       window_start_ns = $realtime;
       window_in = 0;
@@ -451,6 +474,7 @@
       model_clear();
       stream_open = 1'b0;
       tlast_cycle = cycle;
+      stream_tlast_edge[stream_number] = cycle;
       flushes_seen++;
       if (measure && stream_in > HEAP + 1)
         window_end_ns = $realtime;
@@ -478,20 +502,29 @@
       last_out_ns = $realtime;
     end
 
+    // The count restarts at the first record of each stream's output
+    if (expected.size() > 0 && expected[0].stream != index_stream) begin
+      if (run_index != 0)
+        streams_restarted++;
+      index_stream = expected[0].stream;
+      run_index = '0;
+      run_records = 0;
+      stream_first_present[index_stream] = present_edge;
+      stream_first_taken[index_stream] = cycle;
+    end
+
     // Run index of every record, TLAST record included
     if (data[63:60] != run_index && idle_ready_record)
       fail($sformatf("output %0d (last %0d): run index %0d, expected %0d, %s", total_out, last, data[63:60],
                      run_index, IDLE_READY_CASE));
+    else if (data[63:60] != run_index && index_note != "")
+      fail($sformatf("output %0d (last %0d): run index %0d, expected %0d, %s", total_out, last, data[63:60],
+                     run_index, index_note));
     else if (data[63:60] != run_index)
       fail($sformatf("output %0d (last %0d): run index %0d, expected %0d", total_out, last, data[63:60],
                      run_index));
     index_checked++;
     run_records++;
-    if (expected.size() > 0 && expected[0].stream != index_stream) begin
-      if (run_index != 0)
-        streams_carried++;
-      index_stream = expected[0].stream;
-    end
     if (core_first_pending) begin
       core_firsts++;
       core_first_pending = 1'b0;
@@ -524,6 +557,9 @@
       return;
     end
     head = expected.pop_front();
+    if (head.last && stream_tlast_edge.exists(head.stream) &&
+        (expected.size() == 0 || expected[0].stream != head.stream))
+      stream_final_taken[head.stream] = cycle;
     if (head.key != data[31:0] || head.last != last) begin
       fail($sformatf("output %0d: expected key %h last %0d, got key %h last %0d", total_out, head.key,
                      head.last, data[31:0], last));
@@ -805,6 +841,12 @@
       pending_high_run = ready_high_run;
     end
 
+    // First clk edge after an APB reset that came while old records waited
+    if (stall_release_open && $realtime > stall_release_ns) begin
+      stall_release_open = 1'b0;
+      stall_release_edge = m_valid && m_ready ? cycle : -1;
+    end
+
     // First clk edge after each pclk edge at which the APB side may leave reset
     for (int e = 0; e < 2; e++) begin
       if (apb_release_open[e] && $realtime > apb_release_ns[e]) begin
@@ -1296,6 +1338,142 @@
       fail($sformatf("%0d streams ended, expected 5", flushes_seen));
     $display("shortest gap from TLAST to the next stream: %0d cycles", shortest_gap);
     check_counters("after the streams");
+    stream_end_trials();
+    check_counters("after the stream ends held in the FIFO");
+  endtask
+
+  // Stream ends held in the output FIFO
+  //
+  // tready is dropped while old_left records of the ended stream are still to come, so that exactly those wait in
+  // the FIFO once its last record is pushed. The next stream then fills behind them, and its first records are
+  // pushed behind them as far as the credit allows.
+
+  // Return at the falling edge after a given clk edge, where tready for the edge after next is decided
+  task automatic wait_edge(input longint target, input string what);
+    if (cycle > target)
+      fail($sformatf("%s: edge %0d already past at %0d", what, target, cycle));
+    while (cycle < target)
+      @(negedge clk);
+  endtask
+
+  task automatic hold_stream_end(input int old_flush, input int old_left, output int old_stream);
+    real start;
+    start = $realtime;
+    while (flushes_seen < old_flush && $realtime - start < 1.0e6)
+      @(negedge clk);
+    if (flushes_seen < old_flush)
+      fail("stream to hold at its end never ended");
+    old_stream = stream_number;
+    while (expected.size() - int'(m_valid && m_ready) > old_left)
+      @(negedge clk);
+    ready_low = 1'b1;
+  endtask
+
+  task automatic wait_recorded(ref longint edges [int], input int stream, input string what);
+    real start;
+    start = $realtime;
+    while (!edges.exists(stream) && $realtime - start < 1.0e6)
+      @(negedge clk);
+    if (!edges.exists(stream))
+      fail($sformatf("%s of stream %0d never came", what, stream));
+  endtask
+
+  function automatic string end_case(int old_left, int next_length, bit at_push);
+    string rise;
+    if (at_push)
+      rise = "at the next stream's first push";
+    else
+      rise = "3,000 cycles after the old stream's last push";
+    return $sformatf("%0d old records held, next stream of %0d, tready up %s", old_left, next_length, rise);
+  endfunction
+
+  // One stream end: tready up 3,000 cycles after the old stream's last push, or in the cycle that pushes the next
+  // stream's first record. That push comes release_delay edges after the next stream's record 1,024 is accepted,
+  // or flush_delay edges after the TLAST handshake of a stream of one record.
+  task automatic stream_end_trial(input int old_flush, input int old_left, input int next_length, input bit at_push);
+    int old_stream;
+    int next_stream;
+    longint rise;
+    int errors_before;
+
+    errors_before = errors;
+    hold_stream_end(old_flush, old_left, old_stream);
+    next_stream = old_stream + 1;
+    index_note = $sformatf("stream %0d, %s", next_stream, end_case(old_left, next_length, at_push));
+    if (!at_push) begin
+      rise = stream_tlast_edge[old_stream] + flush_delay + 3000;
+    end else if (next_length > HEAP) begin
+      wait_recorded(stream_full_edge, next_stream, "record 1,024");
+      rise = stream_full_edge[next_stream] + release_delay;
+    end else begin
+      wait_recorded(stream_tlast_edge, next_stream, "TLAST handshake");
+      rise = stream_tlast_edge[next_stream] + flush_delay;
+    end
+    wait_edge(rise - 2, index_note);
+    ready_low = 1'b0;
+    wait_recorded(stream_first_taken, next_stream, "first output");
+
+    // The old records leave at the first edges with tready high, and the next stream's first record right after
+    // them unless four old records kept it out
+    if (stream_final_taken[old_stream] != rise + old_left - 1)
+      fail($sformatf("%s: old stream's last record left at edge %0d, expected %0d", index_note,
+                     stream_final_taken[old_stream], rise + old_left - 1));
+    if (old_left < 4 && stream_first_taken[next_stream] != rise + old_left)
+      fail($sformatf("%s: first record left at edge %0d, expected %0d right behind the old ones", index_note,
+                     stream_first_taken[next_stream], rise + old_left));
+
+    // A stream of one record pushed during the stall ends, and its clear begins within ten cycles of that push,
+    // while the old stream's last record still waits
+    if (!at_push && next_length == 1 && old_left < 4 &&
+        stream_final_taken[old_stream] > stream_tlast_edge[next_stream] + flush_delay + 16)
+      two_ends_waiting++;
+    if (errors == errors_before)
+      end_trials[old_left][next_length > HEAP][at_push]++;
+    index_note = "";
+  endtask
+
+  task automatic stream_end_trials();
+    int first;
+    int queued;
+    // old records left, next stream's length, tready at its first push, old stream queued afresh (none, one
+    // record, 1,100 falling keys)
+    int plan [14][4] = '{'{1, 1100, 0, 1}, '{4, 1100, 0, 0}, '{3, 1, 0, 0}, '{1, 1, 0, 1}, '{4, 1, 0, 2},
+                         '{1, 1100, 1, 1}, '{2, 1100, 0, 0}, '{2, 1, 0, 0}, '{1, 1, 1, 1}, '{2, 1100, 1, 2},
+                         '{3, 1100, 0, 0}, '{3, 1100, 1, 0}, '{2, 1, 1, 0}, '{3, 1, 1, 2}};
+    gap_percent = 0;
+    ready_percent = 100;
+
+    // Push delays, with tready high and the FIFO empty, from a stream of 1,100 and a stream of one record right
+    // behind it. The input is taken only in every second cycle, so the delays hold for handshakes paced by the
+    // engine, as that of record 1,024 of a stream and that of a record waiting for the clear to end.
+    first = stream_number + 1;
+    queue_falling_stream(1100);
+    queue_random_stream(1);
+    queued = flushes_seen + 2;
+    wait_recorded(stream_first_taken, first, "first output");
+    release_delay = int'(stream_first_present[first] - stream_full_edge[first]);
+    wait_recorded(stream_final_taken, first + 1, "output");
+    flush_delay = int'(stream_first_present[first + 1] - stream_tlast_edge[first + 1]);
+    ready_high_restarts++;
+    $display("last record pushed %0d edges after the TLAST handshake, a released record %0d after its handshake",
+             flush_delay, release_delay);
+
+    foreach (plan[i]) begin
+      if (plan[i][3] == 1) begin
+        queue_random_stream(1);
+        queued++;
+      end else if (plan[i][3] == 2) begin
+        queue_falling_stream(1100);
+        queued++;
+      end
+      if (plan[i][1] == 1)
+        queue_random_stream(1);
+      else
+        queue_falling_stream(plan[i][1]);
+      stream_end_trial(queued, plan[i][0], plan[i][1], plan[i][2]);
+      queued++;
+    end
+    wait_streams_done(1.0e6);
   endtask
 
   // Descending keys and a sawtooth, with the sequencer phase read during flush and clear
@@ -1422,12 +1600,11 @@
         fail($sformatf("no backpressure seen on both streams during %s", names[p]));
     end
 
-    // Ready patterns at the run boundaries of two more streams, past 16 runs in all
+    // Ready patterns at the run boundaries of one more stream, of 17 runs, so that the index wraps inside it
     gap_percent = 0;
     ready_percent = 100;
     steer_ready = 1'b1;
-    repeat (2)
-      queue_falling_stream(7 * HEAP + 300);
+    queue_falling_stream(16 * HEAP + 300);
     wait_streams_done(2.0e6);
     steer_ready = 1'b0;
     check_counters("after the falling streams");
@@ -2071,6 +2248,39 @@
     expect_clean_parity("fill after the core reset");
     wait_streams_done(1.0e6);
     check_counters("after the last stream");
+
+    // Stalls with old records waiting, the next stream in its fill and then pushed behind them
+    core_reset_in_stall(3, 500, inject_level);
+    core_reset_in_stall(2, HEAP + 2, inject_level);
+    check_counters("after the resets in a stall");
+  endtask
+
+  // Core reset while the ended stream's last records wait in the FIFO after its clear, with tready low
+  task automatic core_reset_in_stall(input int old_left, input int next_in, inout int inject_level);
+    int old_stream;
+    gap_percent = 0;
+    ready_percent = 100;
+    queue_falling_stream(1100);
+    queue_random_stream(1100);
+    hold_stream_end(flushes_seen + 1, old_left, old_stream);
+    wait_records_in(next_in, 1.0e5);
+    repeat (8)
+      @(posedge clk);
+    if (stream_final_taken.exists(old_stream))
+      fail("core reset in a stall: the old records left before it");
+    else
+      stall_core_resets++;
+
+    // tready rises during the reset, so that the first cycle after it is open to a transfer
+    fork
+      core_reset_now(1100, 1'b0, inject_level);
+      begin
+        wait (!rst_n);
+        ready_low = 1'b0;
+      end
+    join
+    check_after_core_reset(inject_level, "core reset in a stall");
+    wait_streams_done(1.0e6);
   endtask
 
   // APB reset alone in each phase, with the core sorting on
@@ -2166,6 +2376,51 @@
     apb_reset_now(parity, "APB reset in the clear");
     wait_streams_done(1.0e6);
     check_counters("after the APB resets");
+    apb_reset_in_stall(2);
+    check_counters("after the APB reset in a stall");
+  endtask
+
+  // APB reset alone while the ended stream's last records wait, marked, with the next stream's first record behind
+  // them. tready rises for the first clk edge after presetn, so that the old records leave from there.
+  task automatic apb_reset_in_stall(input int old_left);
+    int old_stream;
+    real release_ns;
+    gap_percent = 0;
+    ready_percent = 100;
+    queue_falling_stream(1100);
+    queue_falling_stream(1100);
+    hold_stream_end(flushes_seen + 1, old_left, old_stream);
+    wait_records_in(HEAP + 1, 1.0e5);
+    repeat (8)
+      @(posedge clk);
+    if (stream_final_taken.exists(old_stream))
+      fail("APB reset in a stall: the old records left before it");
+    index_note = "after an APB reset in a stall";
+    wait_clk_fraction();
+    release_ns = $realtime + apb_reset_ns;
+    fork
+      apb_reset_pulse(apb_reset_ns);
+      begin
+        @(negedge clk);
+        while ($realtime + 1.5 * clk_period < release_ns)
+          @(negedge clk);
+        ready_low = 1'b0;
+        stall_release_ns = release_ns;
+        stall_release_edge = -1;
+        stall_release_open = 1'b1;
+      end
+    join
+    wait_apb_released();
+    expect_reg(R_CTRL, 32'h0, "CTRL right after the APB reset in a stall");
+    write_reg(R_CTRL, 32'h1);
+    wait_recorded(stream_first_taken, old_stream + 1, "first output");
+    if (stall_release_edge < 0 || stream_final_taken[old_stream] != stall_release_edge + old_left - 1)
+      fail($sformatf("APB reset in a stall: old records from edge %0d to %0d, not from the first edge after it",
+                     stall_release_edge, stream_final_taken[old_stream]));
+    else
+      stall_apb_resets++;
+    index_note = "";
+    wait_streams_done(1.0e6);
   endtask
 
   // Both resets, together and overlapping
@@ -2337,8 +2592,17 @@
   endfunction
 
   function automatic void report_index_cases();
-    $display("run index: %0d records checked, %0d TLAST, %0d wraps, %0d streams carried on", index_checked,
-             index_tlast, index_wraps, streams_carried);
+    $display("run index: %0d records checked, %0d TLAST, %0d wraps, %0d streams restarted", index_checked,
+             index_tlast, index_wraps, streams_restarted);
+    $display("stream ends with 1 to 4 old records held and tready up after 3,000 cycles: next stream of one %0d %0d %0d %0d, of 1,100 %0d %0d %0d %0d",
+             end_trials[1][0][0], end_trials[2][0][0], end_trials[3][0][0], end_trials[4][0][0],
+             end_trials[1][1][0], end_trials[2][1][0], end_trials[3][1][0], end_trials[4][1][0]);
+    $display("stream ends with 1 to 3 old records held and tready up at the next stream's first push: next stream of one %0d %0d %0d, of 1,100 %0d %0d %0d",
+             end_trials[1][0][1], end_trials[2][0][1], end_trials[3][0][1], end_trials[1][1][1], end_trials[2][1][1],
+             end_trials[3][1][1]);
+    $display("two stream ends waiting at once: %0d, back-to-back streams with tready high: %0d", two_ends_waiting,
+             ready_high_restarts);
+    $display("resets while old records waited: core %0d, APB %0d", stall_core_resets, stall_apb_resets);
     $display("tready at TLAST and the record after: held high %0d %0d, after a full FIFO %0d %0d, pulsed %0d %0d",
              ready_cases[READY_HIGH][0], ready_cases[READY_HIGH][1], ready_cases[READY_FULL][0],
              ready_cases[READY_FULL][1], ready_cases[READY_PULSED][0], ready_cases[READY_PULSED][1]);
@@ -2360,15 +2624,27 @@
         require_case(ready_cases[READY_PULSED][1] > 0, "record after TLAST on a tready pulse");
         require_case(next_cycle_after > 0, "record in the cycle after a TLAST handshake");
         require_case(tlast_behind_three > 0, "TLAST record behind three records of a full FIFO");
-        require_case(index_wraps > 0, "more than 16 runs");
-        require_case(streams_carried > 1, "several streams in a row");
+        require_case(index_wraps > 0, "more than 16 runs in one stream");
+        require_case(streams_restarted > 1, "several streams in a row");
+      end
+      "lengths": begin
+        require_case(idle_ready_records > 0, IDLE_READY_CASE);
+        for (int old_left = 1; old_left <= 4; old_left++)
+          for (int long_next = 0; long_next < 2; long_next++)
+            for (int at_push = 0; at_push < 2; at_push++)
+              if (old_left < 4 || !at_push)
+                require_case(end_trials[old_left][long_next][at_push] > 0,
+                             end_case(old_left, long_next ? 1100 : 1, 1'(at_push)));
+        require_case(two_ends_waiting > 0, "two stream ends waiting at once");
+        require_case(ready_high_restarts > 0, "back-to-back streams with tready high");
       end
-      "lengths": require_case(idle_ready_records > 0, IDLE_READY_CASE);
       "core_reset": begin
         require_case(core_resets_mid_run > 0, "core reset in mid-run");
         require_case(core_firsts > 0, "first record after a core reset in mid-run");
+        require_case(stall_core_resets > 1, "core reset while old records wait");
       end
       "apb_reset": begin
+        require_case(stall_apb_resets > 0, "APB reset while old records wait, first transfer right after it");
         require_case(apb_nexts > 0, "record after an APB reset with a nonzero index");
         require_case(apb_release_taken[0] > 0, "transfer at the first clk edge after pclk edge 2 of the release");
         require_case(apb_release_taken[1] > 0, "transfer at the first clk edge after pclk edge 3 of the release");
