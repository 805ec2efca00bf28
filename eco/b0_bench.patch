--- a/tb/rat_model.sv
+++ b/tb/rat_model.sv
@@ -156,6 +156,8 @@
     int log_name [THREADS][$];
     int log_tag [THREADS][$];
     int queue_tag [THREADS][$];
+    int queue_tail [THREADS];
+    int begins_in_drain;
     bit unit_epoch [THREADS];
     longint last_begin [THREADS];
 
@@ -236,6 +238,7 @@
         log_name[t].delete();
         log_tag[t].delete();
         queue_tag[t].delete();
+        queue_tail[t] = 0;
         unit_epoch[t] = 0;
         last_begin[t] = -10;
         order[t].delete();
@@ -265,6 +268,7 @@
         free_count++;
       end
       lost_count = 0;
+      begins_in_drain = 0;
       processed.delete();
       groups_left = 0;
       replay_pointer = 0;
@@ -482,6 +486,7 @@
           log_name[t].push_back(name);
           log_tag[t].push_back(tag);
           queue_tag[t].push_back(tag);
+          queue_tail[t] = (queue_tail[t] + 1) % LOG_DEPTH;
         end
         else begin
           errors_must[LOG_OVERFLOW] = 1;
@@ -499,6 +504,7 @@
           log_name[t].push_back(name);
           log_tag[t].push_back(old);
           queue_tag[t].push_back(old);
+          queue_tail[t] = (queue_tail[t] + 1) % LOG_DEPTH;
         end
         else begin
           errors_must[LOG_OVERFLOW] = 1;
@@ -529,6 +535,7 @@
         drop_reference(displaced, "replay");
         release_to_pool(displaced);
       end
+      queue_tail[t] = (queue_tail[t] + LOG_DEPTH - queue_tag[t].size()) % LOG_DEPTH;
       while (queue_tag[t].size() > 0)
         drop_reference(queue_tag[t].pop_front(), "queue discard");
     endfunction
@@ -565,6 +572,8 @@
             errors_must[BEGIN_HELD] = 1;
           end
           else if (!in_txn[t]) begin
+            if (drain_active[t])
+              begins_in_drain++;
             in_txn[t] = 1;
             hold_must_from[t] = now + 1;
             hold_must_until[t] = NEVER;
@@ -627,16 +636,13 @@
           log_name[t].delete();
           log_tag[t].delete();
           in_txn[t] = 0;
-          hold_must_until[t] = now + (entries + 3) / 4 - 1;
-          if (hold_must_until[t] < now)
-            hold_must_until[t] = now;
+
+          // the begin hold ends with the transaction, and the drain goes on beside the next one
+          hold_must_until[t] = now;
+          hold_may_until[t] = now + SLACK;
           if (entries > 0) begin
             drain_left[t] += entries;
             drain_active[t] = 1;
-            hold_may_until[t] = NEVER;
-          end
-          else begin
-            hold_may_until[t] = now + SLACK;
           end
         end
       end
@@ -671,14 +677,11 @@
         if (replay_active[t] && replay_from[t] <= now && replay_left[t] == 0) begin
           replay_active[t] = 0;
           busy_deadline[t] = now + 2 * SLACK;
-          if (hold_may_until[t] == NEVER && !in_txn[t] && !drain_active[t])
+          if (hold_may_until[t] == NEVER && !in_txn[t])
             hold_may_until[t] = now + 2 * SLACK;
         end
-        if (drain_active[t] && drain_left[t] == 0) begin
+        if (drain_active[t] && drain_left[t] == 0)
           drain_active[t] = 0;
-          if (!in_txn[t])
-            hold_may_until[t] = now + SLACK;
-        end
       end
     endfunction
 
--- a/tb/rat_slice_tb.sv
+++ b/tb/rat_slice_tb.sv
@@ -0,0 +1,216 @@
+module rat_slice_tb;
+
+  real period_ns;
+  string test_name;
+  int errors = 0;
+  int cycle = 0;
+
+  logic clk;
+  logic rst_n;
+  logic [3:0] scan_out;
+  logic [119:0] rn_src_tag;
+  logic [7:0] rt_valid;
+  logic [47:0] rt_name;
+  logic [79:0] rt_tag;
+  logic rt_begin;
+  logic rt_commit;
+  logic rt_abort;
+  logic [7:0] fr_valid;
+  logic [79:0] fr_tag;
+  logic dr_req;
+  logic dr_replay;
+  logic dr_grant;
+  logic [3:0] dr_valid;
+  logic [39:0] dr_tag;
+  logic [9:0] st_log_count;
+  logic st_txn;
+  logic st_busy;
+  logic st_copy_done;
+  logic st_draining;
+  logic st_drain_done;
+  logic st_log_overflow;
+
+  rat_slice dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .test_mode       (1'b0),
+    .scan_in         (4'b0),
+    .scan_out        (scan_out),
+    .slice_thread    (3'd0),
+    .rn_valid        (1'b0),
+    .rn_stale        (1'b0),
+    .rn_dst_valid    (4'b0),
+    .rn_dst_name     (24'b0),
+    .rn_dst_tag      (40'b0),
+    .rn_src_name     (72'b0),
+    .rn_src_tag      (rn_src_tag),
+    .rt_valid        (rt_valid),
+    .rt_name         (rt_name),
+    .rt_tag          (rt_tag),
+    .rt_begin        (rt_begin),
+    .rt_commit       (rt_commit),
+    .rt_abort        (rt_abort),
+    .rt_flush        (1'b0),
+    .fr_valid        (fr_valid),
+    .fr_tag          (fr_tag),
+    .dr_req          (dr_req),
+    .dr_replay       (dr_replay),
+    .dr_grant        (dr_grant),
+    .dr_valid        (dr_valid),
+    .dr_tag          (dr_tag),
+    .st_log_count    (st_log_count),
+    .st_txn          (st_txn),
+    .st_busy         (st_busy),
+    .st_copy_done    (st_copy_done),
+    .st_draining     (st_draining),
+    .st_drain_done   (st_drain_done),
+    .st_log_overflow (st_log_overflow)
+  );
+
+  initial begin
+    clk = 0;
+    period_ns = 1.25;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "drain_done";
+    forever #(period_ns / 2.0) clk = !clk;
+  end
+
+  // drain port monitor, granted in every cycle
+  int returned [$];
+  int pulses = 0;
+  int done_cycle = 0;
+  bit was_draining = 0;
+
+  always @(negedge clk) begin
+    cycle++;
+    if (rst_n) begin
+      for (int k = 0; k < 4; k++)
+        if (dr_valid[k])
+          returned.push_back(int'(dr_tag[k*10 +: 10]));
+      if (st_drain_done) begin
+        pulses++;
+        done_cycle = cycle;
+        if (!was_draining || st_draining)
+          report($sformatf("st_drain_done without the fall of st_draining (draining %b, before %b)", st_draining,
+                           was_draining));
+      end
+      was_draining = st_draining;
+    end
+  end
+
+  function automatic void report(string text);
+    errors++;
+    if (errors < 20)
+      $display("MISMATCH %s cycle %0d: %s", test_name, cycle, text);
+  endfunction
+
+  task automatic idle();
+    rt_valid = 0;
+    rt_begin = 0;
+    rt_commit = 0;
+    rt_abort = 0;
+  endtask
+
+  // one cycle of retire inputs: count slots retiring names first and up with tags 100 + name
+  task automatic retire_cycle(input int first, input int count, input bit begin_now, input bit commit_now);
+    @(negedge clk);
+    idle();
+    rt_begin = begin_now;
+    rt_commit = commit_now;
+    for (int i = 0; i < count; i++) begin
+      rt_valid[i] = 1;
+      rt_name[i*6 +: 6] = 6'(first + i);
+      rt_tag[i*10 +: 10] = 10'(100 + first + i);
+    end
+    @(negedge clk);
+    idle();
+  endtask
+
+  // the drain returns exactly the expected tags, then st_drain_done pulses once
+  task automatic expect_drain(input int tags [$], input string what);
+    int waited = 0;
+    while ((returned.size() < tags.size() || st_draining || pulses == 0) && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    repeat (10)
+      @(negedge clk);
+    if (pulses != 1)
+      report($sformatf("%s: %0d pulses of st_drain_done, 1 expected", what, pulses));
+    returned.sort();
+    tags.sort();
+    if (returned.size() != tags.size())
+      report($sformatf("%s: drained %0d tags, expected %0d", what, returned.size(), tags.size()));
+    else
+      foreach (tags[i])
+        if (returned[i] != tags[i])
+          report($sformatf("%s: drained tag %0d, expected %0d", what, returned[i], tags[i]));
+    $display("%s: %0d tags drained, st_drain_done in cycle %0d", what, returned.size(), done_cycle);
+    returned.delete();
+    pulses = 0;
+  endtask
+
+  initial begin
+    int tags [$];
+    rst_n = 0;
+    dr_grant = 1;
+    rt_name = 0;
+    rt_tag = 0;
+    idle();
+    repeat (6)
+      @(negedge clk);
+    rst_n = 1;
+
+    // no drain after reset, with or without a commit outside a transaction
+    repeat (20) begin
+      @(negedge clk);
+      if (st_drain_done !== 0 || st_draining !== 0 || dr_req !== 0)
+        report("drain status not 0 after reset");
+    end
+    retire_cycle(0, 0, 0, 1);
+    repeat (10)
+      @(negedge clk);
+    if (pulses != 0)
+      report("st_drain_done after a commit outside a transaction");
+
+    // a transaction of six entries, then an empty one
+    retire_cycle(0, 4, 1, 0);
+    retire_cycle(4, 2, 0, 1);
+    tags = '{0, 1, 2, 3, 4, 5};
+    expect_drain(tags, "six entries");
+    retire_cycle(0, 0, 1, 0);
+    retire_cycle(0, 0, 0, 1);
+    tags.delete();
+    expect_drain(tags, "empty transaction");
+
+    // a transaction begun during the drain of ten entries commits two more before that drain ends, and
+    // the drain ends once, after both
+    retire_cycle(10, 4, 1, 0);
+    retire_cycle(14, 4, 0, 0);
+    retire_cycle(18, 2, 0, 1);
+    @(negedge clk);
+    retire_cycle(22, 2, 1, 1);
+    tags = '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 22, 23};
+    expect_drain(tags, "commit during a drain");
+
+    if (errors == 0) begin
+      $display("run %s finished at cycle %0d", test_name, cycle);
+      $display("BENCH PASS");
+    end
+    else begin
+      $display("BENCH FAIL: %0d mismatches", errors);
+      $error("%0d mismatches", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #5000;
+    $display("BENCH FAIL: watchdog");
+    $error("watchdog");
+    $finish;
+  end
+
+endmodule
--- a/tb/rat_tb.sv
+++ b/tb/rat_tb.sv
@@ -167,6 +167,7 @@
   int live_generation [THREADS];
   int thread_port [THREADS];
   int thread_inside [THREADS];
+  int renaming_destinations [THREADS];
   int last_thread [PORTS];
   int workload_next [PORTS];
   int inside_destinations;
@@ -348,7 +349,9 @@
       return 0;
     if (honor_thread_hold && seen_replay_busy[t])
       return 0;
-    if (fill_mode && live[t].size() + model.log_count(t) >= txn_limit[t])
+    // destinations from acceptance until the retire agent holds them count too, else two ports overshoot the
+    // fill by several groups a thread, whose tags stay out of the pool until the commit
+    if (fill_mode && live[t].size() + renaming_destinations[t] + model.log_count(t) >= txn_limit[t])
       return 0;
     return 1;
   endfunction
@@ -728,6 +731,7 @@
 
   function automatic void distribute(rat_group g);
     int t = g.thread;
+    renaming_destinations[t] -= g.destinations();
     for (int s = 0; s < GROUP; s++) begin
       rat_instruction instruction;
       if (!g.slot_valid[s] || !g.dst_valid[s])
@@ -760,6 +764,7 @@
       live_generation[t] = generation[t];
       thread_port[t] = -1;
       thread_inside[t] = 0;
+      renaming_destinations[t] = 0;
       last_flush[t] = -10;
       pending_flush[t] = -10;
       flip_at[t] = -10;
@@ -930,6 +935,7 @@
       g.busy_clear = !sts_replay_busy[g.thread];
       port_queue[p].push_back(g);
       thread_inside[g.thread]++;
+      renaming_destinations[g.thread] += g.destinations();
       thread_port[g.thread] = p;
       last_thread[p] = g.thread;
       inside_destinations += g.destinations();
@@ -1917,6 +1923,31 @@
         @(posedge clk);
     end
     slot0_only = 0;
+
+    // back-to-back transactions on every thread with the pool near empty, each begun as soon as the begin
+    // hold allows and so mostly while its previous drain runs, some of them aborted on the controller's requests
+    restore_traffic();
+    txn_auto = 8'hFF;
+    begin_percent = 100;
+    txn_length_min = 4;
+    txn_length_max = 24;
+    full_groups = 1;
+    offer_percent = 100;
+    min_free = 0;
+    retire_delay_max = 24;
+    offer_on = 1;
+    begin
+      int held = 0;
+      int begins = model.begins_in_drain;
+      repeat (2500) begin
+        @(posedge clk);
+        held += seen_rename_hold;
+      end
+      $display("back-to-back transactions: rename held %0d of 2500 cycles, %0d begins during a drain", held,
+               model.begins_in_drain - begins);
+      if (held == 0 || model.begins_in_drain == begins)
+        model.report("back-to-back transactions: the pool never ran low or no begin met a drain");
+    end
   endtask
 
   task automatic stream_thread(input int p, input int t);
@@ -2047,9 +2078,14 @@
     port_threads[1] = 8'h81;
     send_event(6, 1, 0, 0);
     wait_cycles(10);
-    if (!seen_begin_hold[6])
-      model.report("thread 6: begin hold fell 10 cycles into a 150-entry drain");
     send_event(6, 0, 0, 1);
+    begin
+      logic [31:0] data;
+      logic error;
+      apb_read(TXN_ADDRESS, data, error);
+      if (!data[14])
+        model.report($sformatf("thread 6: TXN 0x%08h read after the flush shows no drain of the 150 entries", data));
+    end
     wait_begin_hold_low(6, 500);
     quiesce();
     check_core_registers("after a flush during a drain");
@@ -2061,6 +2097,33 @@
     wait_cycles(800);
   endtask
 
+  // The transaction begun during the drain retires a few entries and commits while the first drain still
+  // runs. The drains end as one and the top keeps no drain of its own.
+  task automatic begin_during_drain_commit(input int t);
+    logic [31:0] data;
+    logic error;
+    int waited = 0;
+    txn_limit[t] = model.log_count(t) + 8;
+    wait_log(t, txn_limit[t], 200);
+    send_event(t, 1, 0, 0);
+    apb_read(TXN_ADDRESS, data, error);
+    if (data[t] || !data[8 + t])
+      model.report($sformatf("thread %0d: TXN 0x%08h right after a commit during a drain, draining expected", t, data));
+    txn_limit[t] = LOG_DEPTH - model.log_reserve;
+    begin_transaction(t);
+    txn_limit[t] = model.log_count(t) + 4;
+    wait_log(t, txn_limit[t], 200);
+    send_event(t, 1, 0, 0);
+    txn_limit[t] = LOG_DEPTH - model.log_reserve;
+    do begin
+      apb_read(TXN_ADDRESS, data, error);
+      waited++;
+    end while (data[8 + t] && waited < 20);
+    if (data[8 + t])
+      model.report($sformatf("thread %0d: still draining after %0d reads of TXN", t, waited));
+    check_errors("commits during a drain");
+  endtask
+
   task automatic test_begin();
     restore_traffic();
     offer_on = 1;
@@ -2079,7 +2142,7 @@
     expect_error_bit(BEGIN_HELD, "begin in the cycle after commit");
     wait_begin_hold_low(1, 500);
 
-    // begin during a drain
+    // begin during a drain, which B0 takes, and a commit while the first drain still runs
     stream_thread(1, 2);
     txn_limit[2] = 128;
     begin_transaction(2);
@@ -2088,10 +2151,9 @@
     wait_cycles(8);
     want_begin[2] = 1;
     wait_cycles(3);
-    if (model.in_txn[2])
-      model.report("thread 2: begin during the drain was taken");
-    expect_error_bit(BEGIN_HELD, "begin during a drain");
-    wait_begin_hold_low(2, 500);
+    if (!model.in_txn[2])
+      model.report("thread 2: begin during the drain was not taken");
+    begin_during_drain_commit(2);
 
     // begin right after a begin
     stream_thread(0, 3);
@@ -2725,16 +2787,47 @@
     offer_on = 0;
     wait_groups_out(1000);
     wait_cycles(20);
+
+    // renames past a transaction's size hold their tags until the commit, which can starve the fill's last thread
+    foreach (threads[i])
+      if (live[threads[i]].size() + model.log_count(threads[i]) >= entries[i] + GROUP)
+        model.report($sformatf("thread %0d: fill renamed %0d entries for a transaction of %0d", threads[i],
+                               live[threads[i]].size() + model.log_count(threads[i]), entries[i]));
+  endtask
+
+  // The begin hold of B0 ends with the transaction, so the bench times drains by the pool. HOLD_LEVEL is set
+  // to the free count that the pending commits and aborts leave, and sts_rename_hold falls once the last of
+  // their tags is back, a few cycles after the last drain, at the same distance for every size.
+  task automatic pool_level_after(input int threads [$]);
+    int level = model.free_count;
+    foreach (threads[i])
+      level += model.log_count(threads[i]);
+    configure(HOLD_LEVEL_ADDRESS, level);
+  endtask
+
+  task automatic wait_pool_back(input longint since, input int limit, output int cycles);
+    int waited = 0;
+    @(posedge clk);
+    while (seen_rename_hold && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= limit)
+      model.report($sformatf("pool not back at HOLD_LEVEL %0d after %0d cycles", model.hold_level, limit));
+    cycles = int'(cycle - since);
   endtask
 
   task automatic measure_drains(input int threads [$], input int entries, input string what, output int longest);
     longint committed;
     int sizes [$];
     int shortest = 1 << 30;
+    int pool_cycles;
+    bit read_done = 0;
     longest = 0;
     foreach (threads[i])
       sizes.push_back(entries);
     fill_transactions(threads, sizes);
+    pool_level_after(threads);
     foreach (threads[i])
       want_commit[threads[i]] = 1;
     @(posedge clk);
@@ -2748,14 +2841,15 @@
           if (!data[8 + threads[i]] && entries >= 64)
             model.report($sformatf("%s: TXN 0x%08h read early in the drain does not show thread %0d draining", what,
                                    data, threads[i]));
+        read_done = 1;
       end
     join_none
-    foreach (threads[i])
-      wait_begin_hold_low(threads[i], 2000);
-    wait_cycles(4);
+    wait_pool_back(committed, 2000, pool_cycles);
+    wait (read_done);
+    configure(HOLD_LEVEL_ADDRESS, 24);
     foreach (threads[i]) begin
       int t = threads[i];
-      int cycles = int'(hold_fall[t] - committed);
+      int cycles = pool_cycles;
       int active = threads.size();
       int bound = ((entries + 3) / 4) * ((active + 1) / 2) + DRAIN_LATENCY;
       $display("%s: thread %0d drained %0d entries in %0d cycles with %0d draining", what, t, entries, cycles, active);
@@ -2804,6 +2898,10 @@
                                output int drain_cycles [$], output int replay_cycles [$]);
     longint committed;
     longint aborted;
+    int pool_cycles;
+    int returning [$];
+    returning = {commits, aborts};
+    pool_level_after(returning);
     foreach (commits[i])
       want_commit[commits[i]] = 1;
     @(posedge clk);
@@ -2814,14 +2912,14 @@
       want_abort[aborts[i]] = 1;
     @(posedge clk);
     aborted = cycle;
-    foreach (commits[i])
-      wait_begin_hold_low(commits[i], 2000);
+    wait_pool_back(committed, 2000, pool_cycles);
     foreach (aborts[i])
       wait_release(aborts[i], 2000);
+    configure(HOLD_LEVEL_ADDRESS, 24);
     drain_cycles.delete();
     replay_cycles.delete();
     foreach (commits[i])
-      drain_cycles.push_back(int'(hold_fall[commits[i]] - committed));
+      drain_cycles.push_back(pool_cycles);
     foreach (aborts[i])
       replay_cycles.push_back(int'(model.released[aborts[i]] - aborted));
     react_abort_request = 1;
@@ -2949,6 +3047,291 @@
       end
   endtask
 
+  // renames count instructions of thread t, names first and up within the map, and keeps them for crafted retires
+  task automatic take_tags(input int t, input int first, input int count, output rat_instruction taken [$]);
+    taken.delete();
+    for (int i = 0; i < count; i++) begin
+      rat_instruction instruction = new();
+      int tag;
+      rename_one(t, (first + i) % MAP_ENTRIES, tag);
+      instruction.thread = t;
+      instruction.name = (first + i) % MAP_ENTRIES;
+      instruction.tag = tag;
+      instruction.ready = 0;
+      taken.push_back(instruction);
+    end
+  endtask
+
+  // retires the instructions inside one transaction, four a cycle, and commits it
+  task automatic committed_entries(input int t, input rat_instruction taken [$]);
+    wait_begin_hold_low(t, 500);
+    crafted_per_cycle = 4;
+    want_begin[t] = 1;
+    foreach (taken[i])
+      crafted.push_back(taken[i]);
+    @(posedge clk);
+    while (crafted.size() > 0)
+      @(posedge clk);
+    wait_cycles(4);
+    send_event(t, 1, 0, 0);
+  endtask
+
+  // a transaction that moves thread t's queue tail to the given position in its word
+  task automatic align_queue(input int t, input int slot);
+    rat_instruction taken [$];
+    int count = (slot - model.queue_tail[t] % GROUP + GROUP) % GROUP;
+    if (count == 0)
+      return;
+    take_tags(t, 40, count, taken);
+    committed_entries(t, taken);
+    wait_cycles(30);
+  endtask
+
+  // Transaction A leaves committed entries in the queue from position 0, the last committed word only
+  // partly filled. Transaction B begins two cycles after A's commit, the first cycle in which the begin
+  // hold allows it, and retires b_per_cycle[i] slots in its cycles. The drain reads at most one word a
+  // cycle, and A's nine full words keep it busy beside B's pushes, so that B's abort, sent in the cycle
+  // after its last slots, meets A's last entries still in the queue.
+  task automatic abort_during_drain(input int t, input int a_entries, input int b_per_cycle [$], input string what);
+    rat_instruction a_taken [$];
+    rat_instruction b_taken [$];
+    int b_entries = 0;
+    foreach (b_per_cycle[i])
+      b_entries += b_per_cycle[i];
+    offer_on = 0;
+    align_queue(t, 0);
+    take_tags(t, 20, a_entries, a_taken);
+    take_tags(t, 30, b_entries, b_taken);
+    committed_entries(t, a_taken);
+    @(posedge clk);
+    want_begin[t] = 1;
+    foreach (b_per_cycle[i]) begin
+      crafted_per_cycle = b_per_cycle[i];
+      repeat (b_per_cycle[i])
+        crafted.push_back(b_taken.pop_front());
+      @(posedge clk);
+    end
+    want_abort[t] = 1;
+    @(posedge clk);
+    crafted_per_cycle = 4;
+    if (model.in_txn[t] || model.queue_tail[t] % GROUP != a_entries % GROUP)
+      model.report($sformatf("%s: bench did not build the case (queue tail %0d)", what, model.queue_tail[t]));
+    wait_release(t, 500);
+    wait_cycles(60);
+    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, {what, ": FREE_COUNT after the abort and the drain"});
+    apb_expect(TXN_ADDRESS, 0, 0, {what, ": TXN after the abort and the drain"});
+    check_errors(what);
+  endtask
+
+  // Transaction B begins during A's drain and stays open with its entries in the queue after A's drain
+  // has ended at the saved tail, then commits and drains in turn.
+  task automatic drain_to_saved_tail(input int t);
+    rat_instruction a_taken [$];
+    rat_instruction b_taken [$];
+    offer_on = 0;
+    take_tags(t, 20, 14, a_taken);
+    take_tags(t, 34, 10, b_taken);
+    committed_entries(t, a_taken);
+    @(posedge clk);
+    want_begin[t] = 1;
+    crafted_per_cycle = 2;
+    foreach (b_taken[i])
+      crafted.push_back(b_taken[i]);
+    @(posedge clk);
+    while (crafted.size() > 0)
+      @(posedge clk);
+    crafted_per_cycle = 4;
+    wait_cycles(60);
+    if (!model.in_txn[t] || model.log_count(t) != 10)
+      model.report($sformatf("thread %0d: the transaction begun during the drain holds %0d entries, 10 expected", t,
+                             model.log_count(t)));
+    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT with the drain ended at the saved tail");
+    apb_expect(TXN_ADDRESS, 1 << t, 0, "TXN with the drain ended at the saved tail");
+    apb_expect(LOG_COUNT_ADDRESS + 12'(4 * t), 10, 0, "LOG_COUNT with the drain ended at the saved tail");
+    send_event(t, 1, 0, 0);
+    wait_cycles(60);
+    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after the second drain");
+    check_errors("drain to the saved tail");
+  endtask
+
+  // A commits six entries and B begins as the hold allows. The drain takes A's first word before B's pushes
+  // keep it from the queue, and B, a faulty core, pushes 510 entries, two of its own tags and then one
+  // instruction retired again and again, so that the queue is full with two committed entries left and
+  // the log is not. The drain must then take those two alone, and B's abort keeps its own tags out of the
+  // pool.
+  task automatic full_queue_two_committed(input int t);
+    rat_instruction a_taken [$];
+    rat_instruction b_taken [$];
+    int tag;
+    offer_on = 0;
+    react_abort_request = 0;
+    align_queue(t, 0);
+    take_tags(t, 20, 6, a_taken);
+    take_tags(t, 30, 2, b_taken);
+    rename_one(t, 32, tag);
+    committed_entries(t, a_taken);
+    @(posedge clk);
+    want_begin[t] = 1;
+    foreach (b_taken[i])
+      crafted.push_back(b_taken[i]);
+    for (int i = 0; i < 508; i++) begin
+      rat_instruction instruction = new();
+      instruction.thread = t;
+      instruction.name = 32;
+      instruction.tag = tag;
+      instruction.ready = 0;
+      crafted.push_back(instruction);
+    end
+    @(posedge clk);
+    while (crafted.size() > 0)
+      @(posedge clk);
+    wait_cycles(40);
+    apb_expect(LOG_COUNT_ADDRESS + 12'(4 * t), 510, 0, "LOG_COUNT with a full queue and two committed entries");
+    send_event(t, 0, 1, 0);
+    wait_release(t, 1000);
+    wait_cycles(40);
+    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after the abort beside two committed entries");
+    expect_error_bit(DOUBLE_FREE, "replay of repeated entries beside two committed entries");
+    react_abort_request = 1;
+  endtask
+
+  // On every thread a transaction's only retires come in the cycle of its abort, so that their log entries
+  // arrive after the replay has started and must still be replayed before the copy.
+  task automatic aborts_with_only_retires();
+    offer_on = 0;
+    for (int t = 0; t < THREADS; t++) begin
+      rat_instruction taken [$];
+      take_tags(t, 44, 1 + t % 4, taken);
+      begin_transaction(t);
+      crafted_per_cycle = 4;
+      foreach (taken[i])
+        crafted.push_back(taken[i]);
+      want_abort[t] = 1;
+      @(posedge clk);
+      wait_release(t, 500);
+    end
+    wait_cycles(40);
+    check_core_registers("after aborts with their only retires");
+  endtask
+
+  // A faulty core commits 512 entries by retiring one instruction many times, as in the transactions run,
+  // and B begins as soon as the hold allows and retires 24 instructions, four a cycle. Its pushes fill the
+  // queue after two cycles, and from then on the drain reads a word in each cycle whose push is dropped,
+  // so that some of the 24 are dropped from the queue alone and flag LOG_OVERFLOW while the log holds all
+  // of them. The bench model does not time the drain, so the run sets the flag it expects. B's abort
+  // replays all 24 from the log and the committed entries drain.
+  task automatic queue_full_beside_log(input int t);
+    rat_instruction b_taken [$];
+    int first_tag;
+    int next_tag;
+    offer_on = 0;
+    react_abort_request = 0;
+    take_tags(t, 20, 24, b_taken);
+    begin_transaction(t);
+    rename_one(t, 7, first_tag);
+    send_crafted(t, 7, first_tag, 0, 511);
+    rename_one(t, 7, next_tag);
+    send_crafted(t, 7, next_tag, 0, 1);
+    wait_cycles(20);
+    send_event(t, 1, 0, 0);
+    @(posedge clk);
+    want_begin[t] = 1;
+    foreach (b_taken[i])
+      crafted.push_back(b_taken[i]);
+    @(posedge clk);
+    while (crafted.size() > 0)
+      @(posedge clk);
+    model.errors_must[LOG_OVERFLOW] = 1;
+    apb_expect(LOG_COUNT_ADDRESS + 12'(4 * t), 24, 0, "LOG_COUNT with the queue full of committed entries");
+    expect_error_bit(LOG_OVERFLOW, "queue full of committed entries beside a log of 24");
+    send_event(t, 0, 1, 0);
+    wait_release(t, 500);
+    wait_cycles(200);
+    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after the abort beside a full queue");
+    apb_expect(TXN_ADDRESS, 0, 0, "TXN after the abort beside a full queue");
+    expect_error_bit(DOUBLE_FREE, "drain of repeated entries beside a full queue");
+    react_abort_request = 1;
+  endtask
+
+  // A commits 64 entries from the start of a word, and B begins as the hold allows and retires per_cycle
+  // slots in each of its first 48 cycles. Only a push that completes a word takes the macro, so the drain
+  // reads its 16 words in the other cycles, 3 in 4 at one slot a cycle and 1 in 2 at two. The bound is
+  // 16 * 4 / (4 - per_cycle) cycles (22 and 32) and DRAIN_LATENCY for the way to the pool, as alone.
+  task automatic drain_beside_pushes(input int t, input int per_cycle);
+    rat_instruction a_taken [$];
+    rat_instruction b_taken [$];
+    int returning [$];
+    longint committed;
+    int cycles;
+    int bound = (16 * 4 + 3 - per_cycle) / (4 - per_cycle) + DRAIN_LATENCY;
+    offer_on = 0;
+    react_abort_request = 0;
+    returning = '{t};
+    align_queue(t, 0);
+    take_tags(t, 0, 64, a_taken);
+    take_tags(t, 16, 48 * per_cycle, b_taken);
+    wait_begin_hold_low(t, 500);
+    crafted_per_cycle = 4;
+    want_begin[t] = 1;
+    foreach (a_taken[i])
+      crafted.push_back(a_taken[i]);
+    @(posedge clk);
+    while (crafted.size() > 0)
+      @(posedge clk);
+    pool_level_after(returning);
+    want_commit[t] = 1;
+    @(posedge clk);
+    committed = cycle;
+    @(posedge clk);
+    want_begin[t] = 1;
+    crafted_per_cycle = per_cycle;
+    foreach (b_taken[i])
+      crafted.push_back(b_taken[i]);
+    wait_pool_back(committed, 2000, cycles);
+    $display("drain of 64 entries beside %0d retire slots a cycle: %0d cycles, at most %0d expected", per_cycle,
+             cycles, bound);
+    if (cycles > bound)
+      model.report($sformatf("drain of 64 entries beside %0d retire slots a cycle took %0d cycles, at most %0d",
+                             per_cycle, cycles, bound));
+    while (crafted.size() > 0)
+      @(posedge clk);
+    crafted_per_cycle = 4;
+    configure(HOLD_LEVEL_ADDRESS, 24);
+    react_abort_request = 1;
+    send_event(t, 1, 0, 0);
+    wait_cycles(80);
+    check_core_registers("after a drain beside pushes");
+  endtask
+
+  // takes every free tag once with rename held at an empty pool, so that a tag that a map still names
+  // and that a drain has wrongly freed is given out and seen
+  task automatic sweep_pool();
+    configure(HOLD_LEVEL_ADDRESS, 1);
+    hold_pool_low();
+    release_pool();
+    configure(HOLD_LEVEL_ADDRESS, 24);
+    quiesce();
+  endtask
+
+  task automatic b0_queue_cases();
+    restore_traffic();
+    offer_on = 0;
+    quiesce();
+    drain_to_saved_tail(5);
+    drain_beside_pushes(2, 1);
+    drain_beside_pushes(3, 2);
+    abort_during_drain(1, 38, '{1, 1, 1, 1}, "38 committed entries, four pushed and aborted");
+    abort_during_drain(2, 37, '{3, 1, 1}, "37 committed entries, the word filled and aborted");
+    abort_during_drain(3, 39, '{1, 1, 1}, "39 committed entries, the word filled by the first push");
+    abort_during_drain(4, 37, '{1, 1}, "37 committed entries, the word not filled");
+    abort_during_drain(6, 38, '{4, 4, 4}, "38 committed entries, twelve pushed and aborted");
+    queue_full_beside_log(7);
+    full_queue_two_committed(0);
+    aborts_with_only_retires();
+    sweep_pool();
+    check_core_registers("after the B0 queue cases");
+  endtask
+
   task automatic test_drains();
     int threads [$];
     int longest;
@@ -2970,6 +3353,7 @@
     lane_zero_commits();
     quiesce();
     check_core_registers("after single-slot commits");
+    b0_queue_cases();
 
     // every thread in a transaction with concurrent commits under traffic
     restore_traffic();
