module rat_tb;
  import rat_model::*;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] HOLD_LEVEL_ADDRESS = 12'h004;
  localparam logic [11:0] ABORT_LEVEL_ADDRESS = 12'h008;
  localparam logic [11:0] ABORT_DELAY_ADDRESS = 12'h00C;
  localparam logic [11:0] LOG_RESERVE_ADDRESS = 12'h010;
  localparam logic [11:0] FREE_COUNT_ADDRESS = 12'h020;
  localparam logic [11:0] ERRORS_ADDRESS = 12'h024;
  localparam logic [11:0] TXN_ADDRESS = 12'h028;
  localparam logic [11:0] LOG_COUNT_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5241_5401;

  // the interface gives no latency from commit to the fall of the begin hold, so allow this much beyond the drain
  localparam int DRAIN_LATENCY = 16;

  // a retire or squash slot reaches its free lane at the pool this many cycles after ret_, and
  // DOUBLE_FREE is in ERRORS from this many cycles after that
  localparam int LANE_CYCLES = 4;
  localparam int DOUBLE_FREE_CYCLES = 3;

  real period_ns;
  string test_name;
  int seed;
  longint cycle_limit;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [41:0] scan_in;
  logic [41:0] scan_out;
  logic [1:0] dec_valid;
  logic [5:0] dec_thread;
  logic [1:0] dec_epoch;
  logic [7:0] dec_slot_valid;
  logic [7:0] dec_dst_valid;
  logic [47:0] dec_dst_name;
  logic [23:0] dec_src_valid;
  logic [143:0] dec_src_name;
  logic [1:0] dec_ready;
  logic [7:0] dec_thread_hold;
  logic [1:0] ren_valid;
  logic [5:0] ren_thread;
  logic [1:0] ren_epoch;
  logic [1:0] ren_stale;
  logic [7:0] ren_slot_valid;
  logic [7:0] ren_dst_valid;
  logic [79:0] ren_dst_tag;
  logic [239:0] ren_src_tag;
  logic [1:0] ren_ready;
  logic [7:0] ret_valid;
  logic [23:0] ret_thread;
  logic [47:0] ret_name;
  logic [79:0] ret_tag;
  logic [7:0] ret_squash;
  logic [7:0] ret_begin;
  logic [7:0] ret_commit;
  logic [7:0] ret_abort;
  logic [7:0] ret_flush;
  logic [7:0] sts_begin_hold;
  logic [7:0] sts_abort_req;
  logic [7:0] sts_abort_cause;
  logic [7:0] sts_replay_busy;
  logic sts_rename_hold;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  rat_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .dec_valid       (dec_valid),
    .dec_thread      (dec_thread),
    .dec_epoch       (dec_epoch),
    .dec_slot_valid  (dec_slot_valid),
    .dec_dst_valid   (dec_dst_valid),
    .dec_dst_name    (dec_dst_name),
    .dec_src_valid   (dec_src_valid),
    .dec_src_name    (dec_src_name),
    .dec_ready       (dec_ready),
    .dec_thread_hold (dec_thread_hold),
    .ren_valid       (ren_valid),
    .ren_thread      (ren_thread),
    .ren_epoch       (ren_epoch),
    .ren_stale       (ren_stale),
    .ren_slot_valid  (ren_slot_valid),
    .ren_dst_valid   (ren_dst_valid),
    .ren_dst_tag     (ren_dst_tag),
    .ren_src_tag     (ren_src_tag),
    .ren_ready       (ren_ready),
    .ret_valid       (ret_valid),
    .ret_thread      (ret_thread),
    .ret_name        (ret_name),
    .ret_tag         (ret_tag),
    .ret_squash      (ret_squash),
    .ret_begin       (ret_begin),
    .ret_commit      (ret_commit),
    .ret_abort       (ret_abort),
    .ret_flush       (ret_flush),
    .sts_begin_hold  (sts_begin_hold),
    .sts_abort_req   (sts_abort_req),
    .sts_abort_cause (sts_abort_cause),
    .sts_replay_busy (sts_replay_busy),
    .sts_rename_hold (sts_rename_hold),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // clocks
  initial begin
    clk = 0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // pclk is 10 ns with a phase that no clk edge shares
  initial begin
    pclk = 0;
    #3.3;
    forever #5.0 pclk = !pclk;
  end

  rat_scoreboard model;
  rat_random rng;
  rat_random apb_rng;
  longint cycle = 0;
  int group_count;

  // rename side
  rat_group port_queue [PORTS][$];
  rat_group scripted [$];
  rat_group forced [PORTS][$];
  longint forced_accepted [PORTS];
  bit seen_waiting [PORTS];
  bit decode_epoch [THREADS];
  int generation [THREADS];
  int live_generation [THREADS];
  int thread_port [THREADS];
  int thread_inside [THREADS];
  int last_thread [PORTS];
  int workload_next [PORTS];
  int inside_destinations;
  longint last_leave;

  // retire side
  rat_instruction live [THREADS][$];
  rat_instruction doomed [THREADS][$];
  rat_instruction crafted [$];
  rat_instruction captured [$];
  rat_instruction parked [$];
  int crafted_per_cycle;
  longint crafted_sent;
  int keep_residue;

  // illegal retire input while a thread is replay-busy
  int busy_slot_thread;
  int busy_slots_sent;
  int stray_thread;
  longint stray_at;
  bit stray_is_flush;
  longint stray_sent;
  bit stray_follow;
  longint follow_sent;

  // traffic knobs
  bit offer_on;
  int offer_percent;
  int slot_percent;
  int dst_percent;
  int src_percent;
  int bad_name_percent;
  int name_focus;
  int stick_percent;
  bit slot0_only;
  bit full_groups;
  bit workload_mode;
  bit same_thread_mode;
  bit honor_thread_hold;
  bit careful_pool;
  bit fill_mode;
  int min_free;
  bit [7:0] port_threads [PORTS];
  int ready_percent [PORTS];
  int ready_force [PORTS];
  int stall_percent;
  int stall_max;
  int stall_left [PORTS];
  bit retire_on;
  bit squash_on;
  int retire_percent;
  int retire_delay_max;
  int txn_limit [THREADS];
  bit [7:0] txn_auto;
  bit [7:0] capture_mask;
  int begin_percent;
  int txn_length_min;
  int txn_length_max;
  int abort_permille;
  int flush_permille;
  bit react_abort_request;
  int flush_policy;

  // per-thread retire agent
  longint last_flush [THREADS];
  longint pending_flush [THREADS];
  bit pending_is_abort [THREADS];
  longint flip_at [THREADS];
  longint abort_at [THREADS];
  int txn_target [THREADS];
  longint txn_started [THREADS];
  longint hold_fall [THREADS];
  longint hold_rise [THREADS];
  longint busy_fall [THREADS];
  longint busy_rise [THREADS];
  longint request_rise [THREADS];
  int request_order [$];

  // events sent in the cycle in which a request of the controller first shows
  bit [7:0] cross_commit;
  bit [7:0] cross_abort;
  bit [7:0] cross_others;

  // one-shot events from the test sequence, sent in the next cycle
  bit [7:0] want_begin;
  bit [7:0] want_commit;
  bit [7:0] want_abort;
  bit [7:0] want_flush;
  longint event_cycle [THREADS];

  // outputs as sampled in the last cycle
  logic [7:0] seen_begin_hold;
  logic [7:0] seen_abort_req;
  logic [7:0] seen_abort_cause;
  logic [7:0] seen_replay_busy;
  logic seen_rename_hold;
  logic [1:0] seen_dec_ready;
  longint rename_hold_rise;

  // resets
  int core_phase;
  bit core_reset_request;
  bit retire_in_wait;
  longint reset_low;
  longint reset_high;
  longint config_done;
  bit hold_and_wait_seen;

  // workload figures
  bit measure_on;
  bit latency_exact;
  longint measure_start;
  longint measure_end;
  longint measured_instructions;
  int latency_max;
  int latency_reports;

  // drive helpers

  function automatic void drive_idle_decode();
    dec_valid = 0;
    dec_thread = 6'(rng.next());
    dec_epoch = 2'(rng.next());
    dec_slot_valid = 8'(rng.next());
    dec_dst_valid = 8'(rng.next());
    dec_dst_name = {16'(rng.next()), rng.next()};
    dec_src_valid = 24'(rng.next());
    dec_src_name = {16'(rng.next()), rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  function automatic void drive_group(int p, rat_group g);
    dec_valid[p] = 1;
    dec_thread[p*3 +: 3] = 3'(g.thread);
    dec_epoch[p] = g.epoch;
    for (int s = 0; s < GROUP; s++) begin
      dec_slot_valid[p*4 + s] = g.slot_valid[s];
      dec_dst_valid[p*4 + s] = g.dst_valid[s];
      dec_dst_name[(p*4 + s)*6 +: 6] = 6'(g.dst_name[s]);
      for (int k = 0; k < SOURCES; k++) begin
        dec_src_valid[(p*4 + s)*3 + k] = g.src_valid[s][k];
        dec_src_name[((p*4 + s)*3 + k)*6 +: 6] = 6'(g.src_name[s][k]);
      end
    end
  endfunction

  function automatic int pick_name();
    int n;
    if (slot0_only) begin
      n = rng.below(MAP_ENTRIES / 8 * 7);
      return (n / 7) * 8 + (n % 7) + 1;
    end
    if (bad_name_percent > 0 && rng.chance(bad_name_percent))
      return rng.range(MAP_ENTRIES, NAMES - 1);
    if (name_focus > 0 && rng.chance(60))
      return rng.below(name_focus);
    return rng.below(MAP_ENTRIES);
  endfunction

  function automatic rat_group build_group(int p, int t);
    rat_group g = new();
    g.port = p;
    g.thread = t;
    g.epoch = decode_epoch[t];
    g.generation = generation[t];
    for (int s = 0; s < GROUP; s++) begin
      if (full_groups) begin
        g.slot_valid[s] = 1;
        g.dst_valid[s] = 1;
      end
      else if (slot0_only) begin
        g.slot_valid[s] = s == 0 ? 1'b1 : rng.chance(slot_percent);
        g.dst_valid[s] = s == 0;
      end
      else begin
        g.slot_valid[s] = rng.chance(slot_percent);
        g.dst_valid[s] = rng.chance(dst_percent);
      end
      g.dst_name[s] = pick_name();
      for (int k = 0; k < SOURCES; k++) begin
        g.src_valid[s][k] = rng.chance(src_percent);
        g.src_name[s][k] = pick_name();
      end
    end
    return g;
  endfunction

  function automatic bit eligible(int t, int p, int other);
    if (t == other || !port_threads[p][t])
      return 0;
    if (thread_inside[t] > 0 && thread_port[t] != p)
      return 0;
    if (honor_thread_hold && seen_replay_busy[t])
      return 0;
    if (fill_mode && live[t].size() + model.log_count(t) >= txn_limit[t])
      return 0;
    return 1;
  endfunction

  function automatic int pick_thread(int p, int other);
    int candidates [$];
    if (same_thread_mode && p == 1 && other >= 0)
      return other;
    if (workload_mode)
      return eligible(workload_next[p], p, other) ? workload_next[p] : -1;
    if (last_thread[p] >= 0 && rng.chance(stick_percent) && eligible(last_thread[p], p, other))
      return last_thread[p];
    for (int t = 0; t < THREADS; t++)
      if (eligible(t, p, other))
        candidates.push_back(t);
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  function automatic rat_group make_offer(int p, int other);
    rat_group g;
    int t;
    if (forced[p].size() > 0) begin
      g = forced[p][0];
      g.port = p;
      g.epoch = decode_epoch[g.thread];
      g.generation = generation[g.thread];
      return g;
    end
    if (p == 0 && scripted.size() > 0) begin
      g = scripted[0];
      t = g.thread;
      if (t == other || (thread_inside[t] > 0 && thread_port[t] != 0))
        return null;
      g.epoch = decode_epoch[t];
      g.generation = generation[t];
      return g;
    end
    if (!offer_on || !rng.chance(offer_percent))
      return null;
    t = pick_thread(p, other);
    if (t < 0)
      return null;
    g = build_group(p, t);
    if (model.free_count - inside_destinations - g.destinations() < min_free)
      return null;

    // near the hold level one group of one destination at a time, so the pool stops exactly below it
    if (careful_pool && model.free_count - inside_destinations - g.destinations() < model.hold_level + 32) begin
      bit kept = 0;
      if (p != 0 || port_queue[0].size() > 0 || port_queue[1].size() > 0)
        return null;
      for (int s = 0; s < GROUP; s++) begin
        g.dst_valid[s] = g.dst_valid[s] && g.slot_valid[s] && !kept;
        kept = kept || g.dst_valid[s];
      end
    end
    return g;
  endfunction

  function automatic void next_workload_thread(int p);
    for (int i = 1; i <= THREADS; i++) begin
      int t = (workload_next[p] + i) % THREADS;
      if (port_threads[p][t]) begin
        workload_next[p] = t;
        return;
      end
    end
  endfunction

  // output checks

  function automatic string compare_group(rat_group g, int p);
    if (ren_thread[p*3 +: 3] != 3'(g.thread))
      return $sformatf("thread %0d, expected %0d", ren_thread[p*3 +: 3], g.thread);
    if (ren_epoch[p] != g.epoch)
      return $sformatf("epoch %0d, expected %0d", ren_epoch[p], g.epoch);
    for (int s = 0; s < GROUP; s++) begin
      if (ren_slot_valid[p*4 + s] != g.slot_valid[s])
        return $sformatf("slot %0d valid %0d, expected %0d", s, ren_slot_valid[p*4 + s], g.slot_valid[s]);
      if (ren_dst_valid[p*4 + s] != (g.slot_valid[s] && g.dst_valid[s]))
        return $sformatf("slot %0d destination valid %0d, expected %0d", s, ren_dst_valid[p*4 + s],
                         g.slot_valid[s] && g.dst_valid[s]);
    end
    return "";
  endfunction

  function automatic void capture_tags(rat_group g, int p);
    for (int s = 0; s < GROUP; s++) begin
      g.dst_tag[s] = int'(ren_dst_tag[(p*4 + s)*10 +: 10]);
      for (int k = 0; k < SOURCES; k++)
        g.src_tag[s][k] = int'(ren_src_tag[((p*4 + s)*3 + k)*10 +: 10]);
    end
  endfunction

  function automatic bit tags_held(rat_group g, int p);
    for (int s = 0; s < GROUP; s++) begin
      if (g.dst_tag[s] != int'(ren_dst_tag[(p*4 + s)*10 +: 10]))
        return 0;
      for (int k = 0; k < SOURCES; k++)
        if (g.src_tag[s][k] != int'(ren_src_tag[((p*4 + s)*3 + k)*10 +: 10]))
          return 0;
    end
    return 1;
  endfunction

  function automatic void observe_rename();
    for (int p = 0; p < PORTS; p++) begin
      rat_group g;
      if (!ren_valid[p]) begin
        if (seen_waiting[p])
          model.report($sformatf("port %0d: ren_valid fell while ren_ready was 0", p));
        continue;
      end
      if (port_queue[p].size() == 0) begin
        model.report($sformatf("port %0d: ren_valid with no accepted group outstanding", p));
        continue;
      end
      g = port_queue[p][0];
      if (g.first_valid < 0) begin
        string difference = compare_group(g, p);
        g.first_valid = cycle;
        capture_tags(g, p);
        g.stale = ren_stale[p];
        if (difference != "")
          model.report($sformatf("port %0d: group %0d (accepted %0d) leaves out of order or altered: %s",
                                 p, g.id, g.accepted, difference));
        if (cycle - g.accepted < 4)
          model.report($sformatf("port %0d: group %0d valid %0d cycles after acceptance", p, g.id, cycle - g.accepted));
      end
      else begin
        string difference = compare_group(g, p);
        if (difference != "" || !tags_held(g, p))
          model.report($sformatf("port %0d: group %0d changed while ren_ready was 0 %s", p, g.id, difference));
        if (g.stale && !ren_stale[p])
          model.report($sformatf("port %0d: group %0d ren_stale fell while waiting", p, g.id));
        g.stale = ren_stale[p];
      end
    end
  endfunction

  function automatic logic [1:0] choose_ready();
    logic [1:0] ready;
    for (int p = 0; p < PORTS; p++) begin
      if (ready_force[p] >= 0)
        ready[p] = ready_force[p] != 0;
      else if (stall_left[p] > 0) begin
        stall_left[p]--;
        ready[p] = 0;
      end
      else if (stall_percent > 0 && rng.chance(stall_percent)) begin
        stall_left[p] = rng.range(4, stall_max);
        ready[p] = 0;
      end
      else
        ready[p] = rng.chance(ready_percent[p]);
    end
    return ready;
  endfunction

  function automatic void group_left(rat_group g, int p);
    g.left = cycle;
    g.stale = ren_stale[p];
    model.leave(g);
    thread_inside[g.thread]--;
    inside_destinations -= g.destinations();
    last_leave = cycle;
    if (measure_on && cycle >= measure_start) begin
      int latency = int'(g.first_valid - g.accepted);
      measured_instructions += g.instructions();
      if (latency > latency_max)
        latency_max = latency;
      if (latency_exact && latency != 4 && latency_reports < 5) begin
        latency_reports++;
        model.report($sformatf("group %0d thread %0d port %0d accepted %0d: latency %0d with ren_ready held at 1, expected 4 (%0d free tags in the model, rename hold %b)",
                               g.id, g.thread, g.port, g.accepted, latency, model.free_count, seen_rename_hold));
      end
    end
  endfunction

  function automatic void update_clears();
    for (int p = 0; p < PORTS; p++)
      foreach (port_queue[p][i]) begin
        rat_group g = port_queue[p][i];
        if (g.first_valid >= 0)
          continue;
        if (!sts_rename_hold)
          g.hold_clear = 1;
        if (!sts_replay_busy[g.thread])
          g.busy_clear = 1;
      end
  endfunction

  // retire agent

  function automatic void doom_thread(int t);
    live_generation[t] = generation[t] + 1;
    while (live[t].size() > 0)
      doomed[t].push_back(live[t].pop_front());
  endfunction

  function automatic void flip_epoch(int t);
    decode_epoch[t] = !decode_epoch[t];
    generation[t]++;
  endfunction

  // Policy 0 flips the decode epoch with the flush, 1 sends new-epoch groups ahead of a later flush,
  // and 2 lets old-epoch groups follow the flush for two cycles so that they turn stale.
  function automatic int plan_flush(int t, bit is_abort, int policy);
    doom_thread(t);
    if (policy < 0)
      policy = rng.below(3);
    if (policy == 1) begin
      flip_epoch(t);
      pending_flush[t] = cycle + rng.range(1, 6);
      pending_is_abort[t] = is_abort;
      return 0;
    end
    if (policy == 2)
      flip_at[t] = cycle + 2;
    else
      flip_epoch(t);
    return 1;
  endfunction

  function automatic bit thread_busy(int t);
    return seen_replay_busy[t] || last_flush[t] >= cycle - 1 || pending_flush[t] >= cycle;
  endfunction

  function automatic void decide_events(output logic [7:0] begins, output logic [7:0] commits,
                                        output logic [7:0] aborts, output logic [7:0] flushes);
    begins = 0;
    commits = 0;
    aborts = 0;
    flushes = 0;
    for (int t = 0; t < THREADS; t++) begin
      // the other kind of event in the cycle right after the ignored one
      if (t == stray_thread && stray_follow && stray_sent >= 0 && cycle == stray_sent + 1) begin
        doom_thread(t);
        flip_epoch(t);
        aborts[t] = stray_is_flush;
        flushes[t] = !stray_is_flush;
        follow_sent = cycle;
        continue;
      end
      if (t == stray_thread && cycle == stray_at && seen_replay_busy[t]) begin
        doom_thread(t);
        flip_epoch(t);
        aborts[t] = !stray_is_flush;
        flushes[t] = stray_is_flush;
        stray_sent = cycle;
        continue;
      end
      if (pending_flush[t] == cycle) begin
        aborts[t] = pending_is_abort[t];
        flushes[t] = !pending_is_abort[t];
        continue;
      end
      if (want_begin[t] || want_commit[t] || want_abort[t] || want_flush[t]) begin
        begins[t] = want_begin[t];
        commits[t] = want_commit[t];
        if (want_abort[t] || want_flush[t]) begin
          void'(plan_flush(t, want_abort[t], flush_policy < 0 ? (rng.chance(50) ? 0 : 2) :
                                             flush_policy == 1 ? 0 : flush_policy));
          aborts[t] = want_abort[t];
          flushes[t] = want_flush[t];
        end
        if (want_begin[t]) begin
          txn_target[t] = rng.range(txn_length_min, txn_length_max);
          txn_started[t] = cycle;
        end
        event_cycle[t] = cycle;
        continue;
      end
      if (thread_busy(t))
        continue;
      if (model.in_txn[t] && abort_at[t] >= 0 && abort_at[t] <= cycle) begin
        abort_at[t] = -1;
        if (plan_flush(t, 1, flush_policy))
          aborts[t] = 1;
        continue;
      end
      if (!txn_auto[t])
        continue;
      if (model.in_txn[t]) begin
        if (model.log_count(t) >= txn_target[t] || cycle - txn_started[t] > 400) begin
          commits[t] = 1;
        end
        else if (abort_permille > 0 && rng.below(1000) < abort_permille) begin
          if (plan_flush(t, 1, flush_policy))
            aborts[t] = 1;
        end
        else if (flush_permille > 0 && rng.below(1000) < flush_permille) begin
          if (plan_flush(t, 0, flush_policy))
            flushes[t] = 1;
        end
      end
      else begin
        if (!seen_begin_hold[t] && model.last_begin[t] < cycle - 1 && rng.chance(begin_percent)) begin
          begins[t] = 1;
          txn_target[t] = rng.range(txn_length_min, txn_length_max);
          txn_started[t] = cycle;
          abort_at[t] = -1;
        end
        else if (flush_permille > 0 && rng.below(1000) < flush_permille) begin
          bit is_abort = rng.chance(30);
          if (plan_flush(t, is_abort, flush_policy)) begin
            aborts[t] = is_abort;
            flushes[t] = !is_abort;
          end
        end
      end
    end
    for (int t = 0; t < THREADS; t++)
      if (aborts[t] || flushes[t])
        last_flush[t] = cycle;
    want_begin = 0;
    want_commit = 0;
    want_abort = 0;
    want_flush = 0;
  endfunction

  function automatic void decide_slots(logic [7:0] begins, logic [7:0] commits, logic [7:0] aborts,
                                       logic [7:0] flushes);
    int slot = 0;
    int count [THREADS];
    int start = rng.below(THREADS);
    ret_valid = 0;
    ret_squash = 0;
    ret_thread = 24'(rng.next());
    ret_name = {16'(rng.next()), rng.next()};
    ret_tag = {16'(rng.next()), rng.next(), rng.next()};
    for (int t = 0; t < THREADS; t++)
      count[t] = 0;

    if (crafted.size() > 0) begin
      while (crafted.size() > 0 && slot < crafted_per_cycle && slot < RETIRE_SLOTS) begin
        rat_instruction instruction = crafted.pop_front();
        ret_valid[slot] = 1;
        ret_thread[slot*3 +: 3] = 3'(instruction.thread);
        ret_name[slot*6 +: 6] = 6'(instruction.name);
        ret_tag[slot*10 +: 10] = 10'(instruction.tag);
        ret_squash[slot] = instruction.ready < 0;
        slot++;
      end
      crafted_sent = cycle;
      return;
    end

    // a slot that names the thread's current mapping frees a mapped tag if it is not ignored
    if (busy_slot_thread >= 0 && seen_replay_busy[busy_slot_thread]) begin
      int t = busy_slot_thread;
      ret_valid[slot] = 1;
      ret_thread[slot*3 +: 3] = 3'(t);
      ret_name[slot*6 +: 6] = 6'(3);
      ret_tag[slot*10 +: 10] = 10'(model.ret_map[t][3]);
      slot++;
      count[t]++;
      busy_slots_sent++;
    end

    for (int i = 0; i < THREADS; i++) begin
      int t = (start + i) % THREADS;
      bit blocked = thread_busy(t) || aborts[t] || flushes[t] || pending_flush[t] >= cycle;

      // a discarded instruction may still be in the speculative map until its flush is released
      if (squash_on && !blocked && flip_at[t] < cycle)
        while (slot < RETIRE_SLOTS && count[t] < 4 && doomed[t].size() > 0 && rng.chance(90)) begin
          rat_instruction instruction = doomed[t].pop_front();

          // a discarded instruction may be squashed late, which keeps its tag out of the pool
          if (keep_residue >= 0 && instruction.tag % 8 == keep_residue) begin
            parked.push_back(instruction);
            continue;
          end
          ret_valid[slot] = 1;
          ret_squash[slot] = 1;
          ret_thread[slot*3 +: 3] = 3'(t);
          ret_name[slot*6 +: 6] = 6'(instruction.name);
          ret_tag[slot*10 +: 10] = 10'(instruction.tag);
          slot++;
          count[t]++;
        end
      if (!retire_on || blocked || !rng.chance(retire_percent))
        continue;
      while (slot < RETIRE_SLOTS && count[t] < 4 && live[t].size() > 0 && live[t][0].ready <= cycle) begin
        bit in_txn = model.in_txn[t] || (begins[t] && !seen_begin_hold[t] && model.last_begin[t] != cycle - 1);
        if (in_txn && !commits[t] && model.log_count(t) + count[t] >= txn_limit[t])
          break;
        begin
          rat_instruction instruction = live[t].pop_front();
          ret_valid[slot] = 1;
          ret_thread[slot*3 +: 3] = 3'(t);
          ret_name[slot*6 +: 6] = 6'(instruction.name);
          ret_tag[slot*10 +: 10] = 10'(instruction.tag);

          // the outcome of an abort that replays an out-of-map entry is not stated, so none is logged
          ret_squash[slot] = instruction.name >= MAP_ENTRIES && (in_txn || model.in_txn[t]);
          slot++;
          count[t]++;
        end
      end
    end
  endfunction

  function automatic void distribute(rat_group g);
    int t = g.thread;
    for (int s = 0; s < GROUP; s++) begin
      rat_instruction instruction;
      if (!g.slot_valid[s] || !g.dst_valid[s])
        continue;
      instruction = new();
      instruction.thread = t;
      instruction.name = g.dst_name[s];
      instruction.tag = g.dst_tag[s];
      instruction.ready = cycle + 1 + rng.below(retire_delay_max + 1);
      if (capture_mask[t] && !g.stale && g.generation >= live_generation[t] && g.dst_name[s] < MAP_ENTRIES)
        captured.push_back(instruction);
      else if (g.stale || g.generation < live_generation[t])
        doomed[t].push_back(instruction);
      else
        live[t].push_back(instruction);
    end
  endfunction

  function automatic void clear_bench_state();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      seen_waiting[p] = 0;
      last_thread[p] = -1;
      stall_left[p] = 0;
    end
    for (int t = 0; t < THREADS; t++) begin
      live[t].delete();
      doomed[t].delete();
      decode_epoch[t] = 0;
      live_generation[t] = generation[t];
      thread_port[t] = -1;
      thread_inside[t] = 0;
      last_flush[t] = -10;
      pending_flush[t] = -10;
      flip_at[t] = -10;
      abort_at[t] = -1;
      hold_fall[t] = -1;
      hold_rise[t] = -1;
      busy_fall[t] = -1;
      busy_rise[t] = -1;
      request_rise[t] = -1;
    end
    crafted.delete();
    captured.delete();
    parked.delete();
    busy_slot_thread = -1;
    stray_thread = -1;
    stray_follow = 0;
    forced[0].delete();
    forced[1].delete();
    inside_destinations = 0;
  endfunction

  // one clk cycle, sampled and driven at the falling edge

  function automatic void step_reset();
    longint since = cycle - reset_low;
    dec_valid = 0;
    ret_valid = 0;
    ret_squash = 0;
    ret_begin = 0;
    ret_commit = 0;
    ret_abort = 0;
    ret_flush = 0;
    ren_ready = 2'(rng.next());
    if (core_phase == 1 && since < 4) begin
      for (int p = 0; p < PORTS; p++)
        if (ren_valid[p] && ren_ready[p] && port_queue[p].size() > 0)
          group_left(port_queue[p].pop_front(), p);
      return;
    end
    if (core_phase == 1) begin
      if (dec_ready !== 0 || ren_valid !== 0 || sts_begin_hold !== 0 || sts_abort_req !== 0 || sts_abort_cause !== 0
          || sts_replay_busy !== 0 || dec_thread_hold !== 0 || sts_rename_hold !== 1)
        model.report($sformatf("outputs not at their reset values during core reset: dec_ready %b ren_valid %b hold %b",
                               dec_ready, ren_valid, sts_rename_hold));
      drive_idle_decode();
      dec_valid = 2'(rng.next());
      ret_valid = 8'(rng.next());
      ret_squash = 8'(rng.next());
      ret_thread = 24'(rng.next());
      ret_tag = {16'(rng.next()), rng.next(), rng.next()};
      ret_begin = 8'(rng.next());
      ret_abort = 8'(rng.next() & rng.next());
      return;
    end
    if (ren_valid !== 0)
      model.report("ren_valid after a core reset before any group was accepted");
    if (dec_ready == 0) begin
      if (cycle - reset_high >= 4 && (sts_rename_hold !== 1 || sts_replay_busy !== 0
          || (!retire_in_wait && (sts_begin_hold !== 0 || sts_abort_req !== 0))))
        model.report($sformatf("while waiting for the configuration: sts_rename_hold %b, begin hold %b, busy %b",
                               sts_rename_hold, sts_begin_hold, sts_replay_busy));
      if (cycle - reset_high > 4000 && cycle - reset_high < 4002)
        model.report("dec_ready still 0 4000 cycles after the core reset");
      drive_idle_decode();
      dec_valid = 2'(rng.next());
    end
    else if (dec_ready == 2'b11) begin
      core_phase = 0;
      config_done = cycle;
    end
  endfunction

  function automatic void step();
    logic [1:0] ready;
    logic [1:0] accept;
    logic [7:0] begins;
    logic [7:0] commits;
    logic [7:0] aborts;
    logic [7:0] flushes;
    rat_group offers [PORTS];

    model.now = cycle;
    if (scan_out !== 0)
      model.report("scan_out not 0 in functional mode");

    // resets
    if (core_reset_request && rst_n) begin
      rst_n = 0;
      core_phase = 1;
      reset_low = cycle;
    end
    else if (!core_reset_request && !rst_n) begin
      rst_n = 1;
      core_phase = 2;
      reset_high = cycle;
      model.core_reset();
      clear_bench_state();
    end
    if (core_phase != 0) begin
      step_reset();
      if (core_phase == 1 || (core_phase == 2 && !retire_in_wait))
        return;
    end

    for (int t = 0; t < THREADS; t++)
      if (flip_at[t] == cycle)
        flip_epoch(t);

    // status
    model.observe(sts_begin_hold, sts_abort_req, sts_abort_cause, sts_replay_busy, dec_thread_hold);
    for (int t = 0; t < THREADS; t++) begin
      if (seen_begin_hold[t] && !sts_begin_hold[t])
        hold_fall[t] = cycle;
      if (!seen_begin_hold[t] && sts_begin_hold[t])
        hold_rise[t] = cycle;
      if (seen_replay_busy[t] && !sts_replay_busy[t])
        busy_fall[t] = cycle;
      if (!seen_replay_busy[t] && sts_replay_busy[t])
        busy_rise[t] = cycle;
      if (!seen_abort_req[t] && sts_abort_req[t]) begin
        request_rise[t] = cycle;
        request_order.push_back(t);
        if (react_abort_request && model.in_txn[t] && abort_at[t] < 0)
          abort_at[t] = cycle + rng.below(4);
        want_commit[t] = want_commit[t] | cross_commit[t];
        want_abort[t] = want_abort[t] | cross_abort[t];
        want_abort = want_abort | cross_others;
        cross_others = 0;
      end
    end
    if (!seen_rename_hold && sts_rename_hold)
      rename_hold_rise = cycle;
    if (sts_rename_hold && dec_ready == 0)
      hold_and_wait_seen = 1;
    seen_begin_hold = sts_begin_hold;
    seen_abort_req = sts_abort_req;
    seen_abort_cause = sts_abort_cause;
    seen_replay_busy = sts_replay_busy;
    seen_rename_hold = sts_rename_hold;
    seen_dec_ready = dec_ready;

    // rename output and scheduler
    observe_rename();
    ready = choose_ready();
    ren_ready = ready;
    for (int p = 0; p < PORTS; p++) begin
      if (ren_valid[p] && ready[p] && port_queue[p].size() > 0)
        group_left(port_queue[p].pop_front(), p);
      seen_waiting[p] = ren_valid[p] && !ready[p];
    end
    update_clears();

    // decode
    drive_idle_decode();
    offers[0] = make_offer(0, -1);
    offers[1] = make_offer(1, offers[0] != null ? offers[0].thread : -1);
    for (int p = 0; p < PORTS; p++) begin
      accept[p] = 0;
      if (offers[p] == null)
        continue;
      drive_group(p, offers[p]);
      accept[p] = dec_ready[p];
    end
    for (int p = 0; p < PORTS; p++) begin
      rat_group g = offers[p];
      if (!accept[p])
        continue;
      if (forced[p].size() > 0 && forced[p][0] == g) begin
        void'(forced[p].pop_front());
        forced_accepted[p] = cycle;
      end
      else if (p == 0 && scripted.size() > 0 && scripted[0] == g)
        void'(scripted.pop_front());
      g.id = ++group_count;
      g.accepted = cycle;
      g.hold_clear = !sts_rename_hold;
      g.busy_clear = !sts_replay_busy[g.thread];
      port_queue[p].push_back(g);
      thread_inside[g.thread]++;
      thread_port[g.thread] = p;
      last_thread[p] = g.thread;
      inside_destinations += g.destinations();
      if (workload_mode)
        next_workload_thread(p);
    end
    if (accept == 2'b11)
      model.accept_pair(offers[0], offers[1]);
    else if (accept[0])
      model.accept(offers[0]);
    else if (accept[1])
      model.accept(offers[1]);

    // retire
    decide_events(begins, commits, aborts, flushes);
    decide_slots(begins, commits, aborts, flushes);
    ret_begin = begins;
    ret_commit = commits;
    ret_abort = aborts;
    ret_flush = flushes;
    model.apply_retire(ret_valid, ret_thread, ret_name, ret_tag, ret_squash, ret_begin, ret_commit, ret_abort,
                       ret_flush, sts_begin_hold, sts_replay_busy);
    model.end_cycle();
    while (model.processed.size() > 0)
      distribute(model.processed.pop_front());

    if (cycle - last_leave > 3000 && (port_queue[0].size() > 0 || port_queue[1].size() > 0)) begin
      for (int p = 0; p < PORTS; p++)
        if (port_queue[p].size() > 0 && cycle - port_queue[p][0].accepted > 3000) begin
          rat_group g = port_queue[p][0];
          model.report($sformatf("no group has left for 3000 cycles: port %0d holds group %0d of thread %0d, epoch %0d, accepted %0d (unit epoch %0d, busy %b)",
                                 p, g.id, g.thread, g.epoch, g.accepted, model.unit_epoch[g.thread], seen_replay_busy));
        end
      last_leave = cycle;
    end
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (model != null)
      step();
  end

  // APB master, driven at the falling edge of pclk

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit immediate, output logic [31:0] read_data,
                            output logic error);
    int waits = 0;
    if (!immediate)
      @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : apb_rng.next();
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'(apb_rng.next());
    @(negedge pclk);
    apb_penable = 1;
    #4.0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > 100) begin
        model.report($sformatf("APB access to 0x%03h got no pready", address));
        break;
      end
      #4.0;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'(apb_rng.next());
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(0, address, 0, 0, 0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic error);
    logic [31:0] unused;
    apb_access(1, address, data, strobe, 0, unused, error);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic error_expected,
                            input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (data !== expected || error !== error_expected)
      model.report($sformatf("APB read of %s at 0x%03h: data 0x%08h pslverr %b, expected 0x%08h pslverr %b",
                             what, address, data, error, expected, error_expected));
  endtask

  task automatic apb_set(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, 4'b1111, error);
    if (error !== 0)
      model.report($sformatf("APB write of 0x%08h to 0x%03h gave pslverr", data, address));
  endtask

  // writes a configuration register and lets it reach the core before the model uses it
  task automatic configure(input logic [11:0] address, input int value);
    apb_set(address, value);
    repeat (12)
      @(negedge pclk);
    case (address)
      HOLD_LEVEL_ADDRESS: model.hold_level = value;
      ABORT_LEVEL_ADDRESS: model.abort_level = value;
      ABORT_DELAY_ADDRESS: model.abort_delay = value;
      LOG_RESERVE_ADDRESS: model.log_reserve = value;
      default: ;
    endcase
  endtask

  task automatic check_errors(input string when);
    logic [31:0] data;
    logic error;
    apb_read(ERRORS_ADDRESS, data, error);
    if (error !== 0 || (data[5:0] & model.errors_must) != model.errors_must
        || (data[5:0] & ~(model.errors_must | model.errors_may)) != 0 || data[31:6] != 0)
      model.report($sformatf("%s: ERRORS 0x%02h pslverr %b, expected 0x%02h (0x%02h allowed)", when, data, error,
                             model.errors_must, model.errors_must | model.errors_may));
  endtask

  task automatic clear_errors(input logic [5:0] bits);
    logic [31:0] data;
    logic error;
    apb_write(ERRORS_ADDRESS, {26'b0, bits}, 4'b1111, error);
    if (error !== 0)
      model.report("write to ERRORS gave pslverr");
    model.errors_must &= ~bits;
    model.errors_may &= ~bits;
    apb_read(ERRORS_ADDRESS, data, error);
    if ((data[5:0] & bits) != 0)
      model.report($sformatf("ERRORS 0x%02h after writing 0x%02h to clear", data, bits));
  endtask

  // error flags expected from one deliberate protocol error
  task automatic expect_error_bit(input int bit_index, input string what);
    logic [31:0] data;
    logic error;
    repeat (40)
      @(posedge clk);
    apb_read(ERRORS_ADDRESS, data, error);
    if (!data[bit_index] || !model.errors_must[bit_index])
      model.report($sformatf("%s: ERRORS 0x%02h, bit %0d expected (model 0x%02h)", what, data, bit_index,
                             model.errors_must));
    clear_errors(6'(1 << bit_index));
  endtask

  function automatic rat_instruction crafted_slot(int t, int name, int tag, bit squash);
    rat_instruction instruction = new();
    instruction.thread = t;
    instruction.name = name;
    instruction.tag = tag;
    instruction.ready = squash ? -1 : 0;
    return instruction;
  endfunction

  // The slots go out on ret_ in one cycle, timed so that an ERRORS read takes its snapshot the given
  // number of cycles after the one in which they are on the free lanes. The read's request rises at the
  // pclk edge that ends its setup phase, and the snapshot holds the core registers of the cycle that
  // the third clk edge after it ends.
  task automatic timed_free(input rat_instruction slots [$], input int after, input bit expected,
                            input string what);
    logic [31:0] data;
    logic error;
    longint first;
    longint second;
    longint request_edge;
    longint seen_edge;
    longint send_cycle;

    // an idle channel, and the clk edges after two pclk edges
    repeat (16)
      @(negedge pclk);
    @(posedge pclk);
    @(posedge clk);
    first = cycle;
    @(posedge pclk);
    @(posedge clk);
    second = cycle;
    request_edge = 2 * second - first;
    send_cycle = request_edge + 2 - LANE_CYCLES - after;
    seen_edge = -1;
    crafted_sent = -1;
    fork
      apb_read(ERRORS_ADDRESS, data, error);
      begin
        while (cycle < send_cycle - 1)
          @(posedge clk);
        foreach (slots[i])
          crafted.push_back(slots[i]);
      end
      begin
        @(posedge pclk);
        @(posedge clk);
        seen_edge = cycle;
      end
    join
    if (crafted_sent != send_cycle || seen_edge != request_edge)
      model.report($sformatf("bench: %s: slots sent in cycle %0d and read requested before cycle %0d, planned %0d and %0d",
                             what, crafted_sent, seen_edge, send_cycle, request_edge));
    else if (error !== 0 || data[DOUBLE_FREE] !== expected)
      model.report($sformatf("%s: DOUBLE_FREE %b in a snapshot %0d cycles after the free lanes, expected %b (ERRORS 0x%02h, pslverr %b)",
                             what, data[DOUBLE_FREE], after, expected, data, error));
  endtask

  // one double free read in the cycle before the flag and one in its cycle, each flag then cleared
  task automatic double_free_pair(input rat_instruction early [$], input rat_instruction late [$], input string what);
    if (model.errors_must[DOUBLE_FREE])
      model.report($sformatf("bench: %s: DOUBLE_FREE already expected", what));
    timed_free(early, DOUBLE_FREE_CYCLES - 1, 0, {what, ", cycle before the flag"});
    expect_error_bit(DOUBLE_FREE, {what, ", cycle before the flag"});
    timed_free(late, DOUBLE_FREE_CYCLES, 1, {what, ", cycle of the flag"});
    expect_error_bit(DOUBLE_FREE, {what, ", cycle of the flag"});
  endtask

  // sequence helpers

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_groups_out(input int limit);
    int waited = 0;
    while ((port_queue[0].size() > 0 || port_queue[1].size() > 0 || scripted.size() > 0 || forced[0].size() > 0
            || forced[1].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.report($sformatf("groups still inside the unit after %0d cycles (%0d, %0d)", limit,
                             port_queue[0].size(), port_queue[1].size()));
  endtask

  function automatic bit instructions_pending();
    for (int t = 0; t < THREADS; t++)
      if (live[t].size() > 0 || doomed[t].size() > 0)
        return 1;
    return crafted.size() > 0;
  endfunction

  function automatic bit status_quiet();
    for (int t = 0; t < THREADS; t++)
      if (pending_flush[t] >= cycle || flip_at[t] >= cycle || last_flush[t] >= cycle - 2)
        return 0;
    return model.quiet() && seen_replay_busy == 0 && (seen_begin_hold & ~model.txn_bits()) == 0;
  endfunction

  task automatic wait_status_quiet(input int limit);
    int waited = 0;
    while (!status_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.report($sformatf("replays or drains still running after %0d cycles (busy %b, begin hold %b, model quiet %0d, groups %0d %0d)",
                             limit, seen_replay_busy, seen_begin_hold, model.quiet(), port_queue[0].size(), port_queue[1].size()));
  endtask

  // stop new work and let everything inside the unit finish, leaving transactions open
  task automatic quiesce();
    offer_on = 0;
    txn_auto = 0;
    wait_groups_out(4000);
    retire_on = 1;
    squash_on = 1;
    begin
      int waited = 0;
      while (instructions_pending() && waited < 4000) begin
        @(posedge clk);
        waited++;
        if (waited == 2000)
          for (int t = 0; t < THREADS; t++)
            txn_limit[t] = LOG_DEPTH;
      end
    end
    wait_status_quiet(4000);
    wait_cycles(40);
  endtask

  task automatic end_transactions(input bit abort_them);
    int waited = 0;
    txn_auto = 0;
    while (model.txn_bits() != 0 && waited < 3000) begin
      for (int t = 0; t < THREADS; t++)
        if (model.in_txn[t] && !thread_busy(t) && event_cycle[t] < cycle - 2) begin
          if (abort_them)
            want_abort[t] = 1;
          else
            want_commit[t] = 1;
        end
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic rat_group scripted_group(int t, int name);
    rat_group g = new();
    g.port = 0;
    g.thread = t;
    g.slot_valid[0] = 1;
    g.dst_valid[0] = 1;
    g.dst_name[0] = name;
    return g;
  endfunction

  // renames one destination of thread t and hands its tag back unretired
  task automatic rename_one(input int t, input int name, output int tag);
    int waited = 0;
    capture_mask[t] = 1;
    captured.delete();
    scripted.push_back(scripted_group(t, name));
    while (captured.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    capture_mask[t] = 0;
    if (captured.size() == 0) begin
      model.report($sformatf("scripted group of thread %0d did not come out", t));
      tag = 0;
      return;
    end
    tag = captured[0].tag;
    captured.delete();
  endtask

  task automatic send_crafted(input int t, input int name, input int tag, input bit squash, input int count);
    for (int i = 0; i < count; i++) begin
      rat_instruction instruction = new();
      instruction.thread = t;
      instruction.name = name;
      instruction.tag = tag;
      instruction.ready = squash ? -1 : 0;
      crafted.push_back(instruction);
    end
    while (crafted.size() > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_begin_hold_low(input int t, input int limit);
    int waited = 0;
    while ((seen_begin_hold[t] || seen_replay_busy[t]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.report($sformatf("thread %0d: begin hold still 1 after %0d cycles", t, limit));
  endtask

  task automatic wait_release(input int t, input int limit);
    int waited = 0;
    @(posedge clk);
    @(posedge clk);
    while ((seen_replay_busy[t] || thread_busy(t)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.report($sformatf("thread %0d: still replaying after %0d cycles", t, limit));
  endtask

  task automatic wait_log(input int t, input int entries, input int limit);
    int waited = 0;
    while (model.log_count(t) < entries && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.report($sformatf("thread %0d: log reached only %0d of %0d entries", t, model.log_count(t), entries));
  endtask

  task automatic begin_transaction(input int t);
    wait_begin_hold_low(t, 2000);
    want_begin[t] = 1;
    @(posedge clk);
    @(posedge clk);
    if (!model.in_txn[t])
      model.report($sformatf("thread %0d: begin not taken", t));
  endtask

  task automatic send_event(input int t, input bit commit, input bit abort, input bit flush);
    int waited = 0;
    while (thread_busy(t) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    want_commit[t] = commit;
    want_abort[t] = abort;
    want_flush[t] = flush;
    @(posedge clk);
  endtask

  task automatic check_core_registers(input string when);
    logic [31:0] data;
    logic error;
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, {when, " FREE_COUNT"});
    apb_expect(TXN_ADDRESS, model.txn_bits(), 0, {when, " TXN"});
    for (int t = 0; t < THREADS; t++)
      apb_expect(LOG_COUNT_ADDRESS + 12'(4 * t), model.log_count(t), 0, $sformatf("%s LOG_COUNT[%0d]", when, t));
    check_errors(when);
  endtask

  // pins tags in flight until rename holds, and the group that then waits holds no tag yet
  task automatic hold_pool_low();
    int waited = 0;
    retire_on = 0;
    squash_on = 0;
    min_free = 0;
    careful_pool = 1;
    full_groups = 0;
    slot_percent = 100;
    dst_percent = 50;
    offer_percent = 100;
    offer_on = 1;
    while (!(model.free_count < model.hold_level && cycle - last_leave > 60) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000 || model.free_count != model.hold_level - 1)
      model.report($sformatf("rename held with %0d free tags, expected to stop at %0d below HOLD_LEVEL %0d",
                             model.free_count, model.hold_level - 1, model.hold_level));
    offer_on = 0;
    wait_cycles(20);
  endtask

  task automatic release_pool();
    careful_pool = 0;
    retire_on = 1;
    squash_on = 1;
    min_free = 64;
  endtask

  task automatic restore_traffic();
    offer_on = 1;
    offer_percent = 70;
    slot_percent = 80;
    dst_percent = 75;
    src_percent = 60;
    full_groups = 0;
    slot0_only = 0;
    workload_mode = 0;
    same_thread_mode = 0;
    careful_pool = 0;
    fill_mode = 0;
    bad_name_percent = 0;
    name_focus = 8;
    stick_percent = 50;
    min_free = 64;
    port_threads[0] = 8'hFF;
    port_threads[1] = 8'hFF;
    ready_percent[0] = 85;
    ready_percent[1] = 85;
    ready_force[0] = -1;
    ready_force[1] = -1;
    stall_percent = 0;
    stall_max = 20;
    retire_on = 1;
    squash_on = 1;
    retire_percent = 90;
    retire_delay_max = 6;
    for (int t = 0; t < THREADS; t++)
      txn_limit[t] = LOG_DEPTH - model.log_reserve;
    txn_auto = 0;
    begin_percent = 10;
    txn_length_min = 8;
    txn_length_max = 40;
    abort_permille = 0;
    flush_permille = 0;
    react_abort_request = 1;
    flush_policy = -1;
    honor_thread_hold = 1;
  endtask

  // read every name of every thread, flush every thread and read them again
  task automatic sweep_maps();
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < THREADS; t++)
        for (int first = 0; first < MAP_ENTRIES; first += GROUP * SOURCES) begin
          rat_group g = new();
          g.port = 0;
          g.thread = t;
          for (int s = 0; s < GROUP; s++) begin
            g.slot_valid[s] = 1;
            for (int k = 0; k < SOURCES; k++) begin
              int name = first + s * SOURCES + k;
              g.src_valid[s][k] = name < MAP_ENTRIES;
              g.src_name[s][k] = name < MAP_ENTRIES ? name : 0;
            end
          end
          scripted.push_back(g);
        end
      wait_groups_out(2000);
      if (pass == 0) begin
        for (int t = 0; t < THREADS; t++)
          send_event(t, 0, 0, 1);
        wait_status_quiet(2000);
        wait_cycles(20);
      end
    end
  endtask

  task automatic finish_run();
    offer_on = 0;
    end_transactions(0);
    quiesce();
    for (int t = 0; t < THREADS; t++)
      txn_limit[t] = LOG_DEPTH;
    end_transactions(0);
    quiesce();
    ready_force[0] = 1;
    ready_force[1] = 1;
    sweep_maps();
    quiesce();
    wait_cycles(64);
    check_core_registers("end of run");
    model.check_rename_hold(sts_rename_hold);
    model.check_conservation();
    end_run();
  endtask

  task automatic end_run();
    if (model.mismatches == 0) begin
      $display("run %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d mismatches in %s", model.mismatches, test_name);
      $error("%0d mismatches", model.mismatches);
    end
    $finish;
  endtask

  // tests

  task automatic test_workload();
    workload_mode = 1;
    full_groups = 1;
    offer_percent = 100;
    min_free = 0;
    port_threads[0] = 8'h0F;
    port_threads[1] = 8'hF0;
    workload_next[0] = 0;
    workload_next[1] = 4;
    ready_force[0] = 1;
    ready_force[1] = 1;
    retire_percent = 100;
    retire_delay_max = 0;
    name_focus = 0;
    offer_on = 1;
    wait_cycles(300);
    measure_start = cycle + 1;
    measured_instructions = 0;
    latency_max = 0;
    measure_on = 1;
    latency_exact = 1;
    wait_cycles(5000);
    begin_percent = 100;
    txn_length_min = 6;
    txn_length_max = 12;
    txn_auto = 8'hFF;
    wait_cycles(5100);
    measure_on = 0;
    measure_end = cycle;
    txn_auto = 0;
    $display("FIGURE renamed_per_cycle %0.3f", real'(measured_instructions) / real'(measure_end - measure_start + 1));
    $display("FIGURE rename_latency_max %0d", latency_max);
  endtask

  task automatic test_transactions();
    int tag;
    int first_tag;
    int next_tag;
    port_threads[0] = 8'h81;
    port_threads[1] = 8'h81;
    offer_on = 1;
    wait_cycles(100);

    // commit
    port_threads[0] = 8'h83;
    txn_limit[1] = 40;
    begin_transaction(1);
    wait_log(1, 40, 3000);
    wait_cycles(30);
    apb_expect(LOG_COUNT_ADDRESS + 4, 40, 0, "LOG_COUNT[1] before commit");
    apb_expect(TXN_ADDRESS, model.txn_bits(), 0, "TXN in a transaction");
    send_event(1, 1, 0, 0);
    txn_limit[1] = LOG_DEPTH - model.log_reserve;
    wait_begin_hold_low(1, 500);

    // abort with groups of the thread inside
    port_threads[1] = 8'h85;
    txn_limit[2] = 60;
    begin_transaction(2);
    wait_log(2, 60, 3000);
    wait_cycles(5);
    send_event(2, 0, 1, 0);
    txn_limit[2] = LOG_DEPTH - model.log_reserve;
    wait_release(2, 500);
    wait_cycles(200);

    // capacity abort request with the reserve raised, none with exactly LOG_RESERVE free entries and one below
    configure(LOG_RESERVE_ADDRESS, 400);
    port_threads[0] = 8'h89;
    react_abort_request = 1;
    txn_limit[3] = 112;
    begin_transaction(3);
    wait_log(3, 112, 3000);
    repeat (60) begin
      @(posedge clk);
      if (seen_abort_req[3])
        model.report("thread 3: abort request with exactly LOG_RESERVE free log entries");
    end
    txn_limit[3] = 200;
    begin
      int waited = 0;
      while (model.in_txn[3] && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (request_rise[3] < 0 || !seen_abort_cause[3])
        model.report("thread 3: no capacity abort request with LOG_RESERVE 400");
    end
    quiesce();
    configure(LOG_RESERVE_ADDRESS, 32);
    for (int t = 0; t < THREADS; t++)
      txn_limit[t] = LOG_DEPTH - 32;
    check_core_registers("after the capacity abort");

    // Legal traffic cannot queue more entries than there are free tags, so the log is filled to 512
    // by retiring one instruction many times. Each such retire logs its own tag as the old tag.
    react_abort_request = 0;
    begin_transaction(4);
    rename_one(4, 5, first_tag);
    send_crafted(4, 5, first_tag, 0, 1);
    send_crafted(4, 5, first_tag, 0, 511);
    wait_cycles(40);
    if (request_rise[4] < 0 || !seen_abort_req[4] || !seen_abort_cause[4])
      model.report("thread 4: no capacity abort request with 512 log entries");
    apb_expect(LOG_COUNT_ADDRESS + 16, 512, 0, "LOG_COUNT[4] full");
    send_event(4, 0, 1, 0);
    wait_release(4, 1000);
    wait_status_quiet(1000);
    wait_cycles(40);
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after a 512-entry abort");
    apb_expect(LOG_COUNT_ADDRESS + 16, 0, 0, "LOG_COUNT[4] after abort");
    expect_error_bit(DOUBLE_FREE, "replay of repeated entries");

    // exactly 512 entries on another thread, then commit
    begin_transaction(5);
    rename_one(5, 7, first_tag);
    send_crafted(5, 7, first_tag, 0, 1);
    send_crafted(5, 7, first_tag, 0, 510);
    rename_one(5, 7, next_tag);
    send_crafted(5, 7, next_tag, 0, 1);
    wait_cycles(40);
    apb_expect(LOG_COUNT_ADDRESS + 20, 512, 0, "LOG_COUNT[5] full");
    send_event(5, 1, 0, 0);
    wait_begin_hold_low(5, 1000);
    wait_status_quiet(1000);
    wait_cycles(40);
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after a 512-entry commit");
    expect_error_bit(DOUBLE_FREE, "drain of repeated entries");

    // entry 513 overflows and loses its old tag until reset
    begin_transaction(6);
    rename_one(6, 5, first_tag);
    send_crafted(6, 5, first_tag, 0, 1);
    send_crafted(6, 5, first_tag, 0, 510);
    rename_one(6, 5, next_tag);
    send_crafted(6, 5, next_tag, 0, 1);
    rename_one(6, 6, tag);
    send_crafted(6, 6, tag, 0, 1);
    wait_cycles(40);
    apb_expect(LOG_COUNT_ADDRESS + 24, 512, 0, "LOG_COUNT[6] after overflow");
    expect_error_bit(LOG_OVERFLOW, "entry 513");
    send_event(6, 0, 1, 0);
    wait_release(6, 1000);
    wait_status_quiet(1000);
    wait_cycles(40);
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after overflow and abort");
    clear_errors(6'h3f);

    // traffic again, then a core reset returns the lost tag
    react_abort_request = 1;
    port_threads[0] = 8'hFF;
    port_threads[1] = 8'hFF;
    offer_on = 1;
    txn_auto = 8'hFF;
    wait_cycles(600);
    end_transactions(0);
    quiesce();
    core_reset_request = 1;
    wait_cycles(40);
    core_reset_request = 0;
    wait_config(4000);
    apb_expect(FREE_COUNT_ADDRESS, FREE_TAGS, 0, "FREE_COUNT after the core reset");
    restore_traffic();
    wait_cycles(300);
  endtask

  task automatic wait_config(input int limit);
    int waited = 0;
    @(posedge clk);
    while (core_phase != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.report("configuration never reached the core after a reset");
  endtask

  task automatic expect_request(input int t, input longint after, input int limit, input string what);
    int waited = 0;
    while (seen_abort_req == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (seen_abort_req != 8'(1 << t) || seen_abort_cause[t] != 0)
      model.report($sformatf("%s: abort request %b cause %b, expected thread %0d with cause 0", what, seen_abort_req,
                             seen_abort_cause, t));
    else if (after >= 0)
      $display("%s: request for thread %0d %0d cycles after cycle %0d", what, t, cycle - after, after);
  endtask

  task automatic expect_no_request(input int cycles, input string what);
    repeat (cycles) begin
      @(posedge clk);
      if (seen_abort_req != 0) begin
        model.report($sformatf("%s: abort request %b", what, seen_abort_req));
        break;
      end
    end
  endtask

  task automatic fill_logs(input int sizes [4]);
    for (int t = 0; t < 4; t++) begin
      txn_limit[t] = sizes[t];
      begin_transaction(t);
    end
    port_threads[0] = 8'h0F;
    port_threads[1] = 8'h0F;
    fill_mode = 1;
    offer_on = 1;
    for (int t = 0; t < 4; t++)
      wait_log(t, sizes[t], 3000);
    offer_on = 0;
    fill_mode = 0;
    wait_groups_out(1000);
    wait_cycles(60);
  endtask

  // Thread 1 commits and thread 3 aborts in the cycle in which the request for thread 1 rises. The next
  // request must go to thread 2, which aborts as it rises, and none may follow.
  task automatic crossing_requests();
    int threads [$];
    int wanted [$];
    int waited = 0;
    threads = '{1, 2, 3};
    fill_transactions(threads, '{30, 10, 20});
    full_groups = 0;
    fill_mode = 0;
    check_core_registers("logs filled for crossing requests");
    request_order.delete();
    cross_commit = 8'h02;
    cross_abort = 8'h04;
    cross_others = 8'h08;
    apb_set(ABORT_LEVEL_ADDRESS, 1000);
    model.abort_level = 1000;
    while (request_order.size() < 2 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    cross_commit = 0;
    cross_abort = 0;
    cross_others = 0;
    wanted = '{1, 2};
    if (request_order != wanted)
      model.report($sformatf("requests rose for threads %p, expected %p", request_order, wanted));
    else if (event_cycle[1] != request_rise[1] || event_cycle[2] != request_rise[2])
      model.report($sformatf("bench: events in cycles %0d and %0d did not cross the requests of cycles %0d and %0d",
                             event_cycle[1], event_cycle[2], request_rise[1], request_rise[2]));
    expect_no_request(100, "ABORT_LEVEL above the pool after crossed requests");

    // the next transaction of thread 1 starts with an empty log and must not be asked to abort
    txn_limit[1] = 8;
    begin_transaction(1);
    expect_no_request(60, "thread 1 in a new transaction with an empty log");
    configure(ABORT_LEVEL_ADDRESS, 12);
    port_threads[0] = 8'h02;
    port_threads[1] = 8'h00;
    offer_on = 1;
    wait_log(1, 8, 2000);
    offer_on = 0;
    expect_no_request(60, "thread 1 with 8 log entries and the pool above ABORT_LEVEL");
    send_event(1, 1, 0, 0);
    wait_begin_hold_low(1, 500);
    for (int t = 0; t < THREADS; t++)
      txn_limit[t] = LOG_DEPTH - 32;
    react_abort_request = 1;
    quiesce();
    check_core_registers("after crossed requests");
  endtask

  function automatic int free_in_bank(int residue);
    int count = 0;
    for (int tag = residue; tag < TAGS; tag += 8)
      if (model.in_pool[tag])
        count++;
    return count;
  endfunction

  // Rounds of renaming without retirement end in flushes, and discarded instructions whose tags fall in
  // the bank are squashed only at the end. Rename then goes on with the bank empty, and the model
  // checks that every destination gets a free tag.
  task automatic dry_bank(input int residue);
    int rounds = 0;
    int dry_groups = 0;
    int waited;
    restore_traffic();
    keep_residue = residue;
    offer_percent = 100;
    min_free = 40;
    while (free_in_bank(residue) > 0 && rounds < 6) begin
      retire_on = 0;
      offer_on = 1;
      waited = 0;
      while (model.free_count - inside_destinations > 80 && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      offer_on = 0;
      wait_groups_out(1000);
      for (int t = 0; t < THREADS; t++)
        if (live[t].size() > 0)
          send_event(t, 0, 0, 1);
      wait_status_quiet(1000);
      waited = 0;
      while (instructions_pending() && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      rounds++;
    end
    $display("bank %0d: %0d free tags after %0d rounds, %0d tags parked, %0d free in all", residue,
             free_in_bank(residue), rounds, parked.size(), model.free_count);
    if (free_in_bank(residue) > 0)
      model.report($sformatf("bench: bank %0d still has %0d free tags", residue, free_in_bank(residue)));
    offer_on = 1;
    waited = 0;
    while (model.free_count - inside_destinations > 60 && waited < 600) begin
      int previous = group_count;
      @(posedge clk);
      if (free_in_bank(residue) == 0)
        dry_groups += group_count - previous;
      waited++;
    end
    offer_on = 0;
    wait_groups_out(1000);
    $display("bank %0d: %0d groups accepted while it had no free tag", residue, dry_groups);
    if (dry_groups < 20)
      model.report($sformatf("bench: only %0d groups renamed while bank %0d was empty", dry_groups, residue));
    keep_residue = -1;
    foreach (parked[i])
      doomed[parked[i].thread].push_back(parked[i]);
    parked.delete();
    retire_on = 1;
    quiesce();
    check_core_registers("after a bank of the pool ran dry");
  endtask

  function automatic rat_group full_group(int t, int destinations, int first_name);
    rat_group g = new();
    g.port = 0;
    g.thread = t;
    for (int s = 0; s < GROUP; s++) begin
      g.slot_valid[s] = 1;
      g.dst_valid[s] = s < destinations;
      g.dst_name[s] = (first_name + s) % MAP_ENTRIES;
    end
    return g;
  endfunction

  // Rounds of one four-destination group of thread 1 inside a transaction: its instructions retire in
  // order up to the first whose tag lies in bank b, the thread flushes, and the rest are squashed. Every
  // free tag then lies in bank b, with FREE_COUNT above HOLD_LEVEL and the other tags deferred in the log.
  // A group of four destinations then cannot take tags until the controller has the transaction aborted.
  // Bank b is the one with the most free tags, and HOLD_LEVEL is set below them.
  task automatic starve_bank();
    int t = 1;
    int b = 0;
    int rounds = 0;
    int retired;
    int waited;
    longint started;
    restore_traffic();
    offer_on = 0;
    retire_on = 0;
    squash_on = 0;
    react_abort_request = 0;
    quiesce();
    retire_on = 0;
    squash_on = 0;
    for (int i = 1; i < 8; i++)
      if (free_in_bank(i) > free_in_bank(b))
        b = i;
    configure(HOLD_LEVEL_ADDRESS, 12);
    begin_transaction(t);
    while (model.free_count > free_in_bank(b) && rounds < 200) begin
      int size = model.free_count - free_in_bank(b) >= 2 ? 4 : 2;
      capture_mask[t] = 1;
      captured.delete();
      scripted.push_back(full_group(t, size, 4 * rounds));
      waited = 0;
      while (captured.size() < size && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      capture_mask[t] = 0;
      if (captured.size() < size) begin
        model.report($sformatf("bench: starving group %0d came out with %0d destinations", rounds, captured.size()));
        break;
      end
      retired = 0;
      while (retired < size && captured[retired].tag % 8 != b) begin
        crafted.push_back(crafted_slot(t, captured[retired].name, captured[retired].tag, 0));
        retired++;
      end
      while (crafted.size() > 0)
        @(posedge clk);
      send_event(t, 0, 0, 1);
      wait_release(t, 500);
      for (int i = retired; i < size; i++)
        crafted.push_back(crafted_slot(t, captured[i].name, captured[i].tag, 1));
      captured.delete();
      while (crafted.size() > 0)
        @(posedge clk);
      // the pool's bank pointer turns every cycle, so the rounds start in every phase of it
      wait_cycles(4 + rounds % 8);
      rounds++;
    end
    $display("bank %0d: all %0d free tags after %0d rounds, log of thread %0d %0d entries", b, model.free_count,
             rounds, t, model.log_count(t));
    if (model.free_count != free_in_bank(b) || model.free_count < model.hold_level + 8)
      model.report($sformatf("bench: %0d free tags, %0d in bank %0d", model.free_count, free_in_bank(b), b));
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT with every free tag in one bank");

    // two destinations still rename, four wait until the request has the transaction aborted
    scripted.push_back(full_group(t, 2, 40));
    wait_groups_out(200);
    started = cycle;
    scripted.push_back(full_group(t, 4, 44));
    expect_request(t, started, model.abort_delay + 100, "group waiting on a prefetch that cannot refill");
    if (port_queue[0].size() == 0 && scripted.size() == 0)
      model.report("bench: the four-destination group renamed before the abort");
    send_event(t, 0, 1, 0);
    wait_release(t, 500);
    wait_groups_out(500);
    retire_on = 1;
    squash_on = 1;
    react_abort_request = 1;
    quiesce();
    configure(HOLD_LEVEL_ADDRESS, 24);
    check_core_registers("after the starved prefetch");
  endtask

  task automatic test_pool();
    int sizes [4];
    longint started;

    // pool low through tags in flight and no transaction gives the hold but no abort request
    hold_pool_low();
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT with tags pinned");
    model.check_rename_hold(sts_rename_hold);
    offer_on = 1;
    expect_no_request(320, "pool low without transactions");
    configure(ABORT_LEVEL_ADDRESS, 100);
    expect_no_request(100, "pool below ABORT_LEVEL without transactions");
    model.check_rename_hold(sts_rename_hold);
    offer_on = 0;
    release_pool();
    configure(ABORT_LEVEL_ADDRESS, 12);
    wait_cycles(200);
    quiesce();

    // ABORT_LEVEL above the free count gives requests in order of log size, lowest index on a tie
    sizes = '{10, 30, 30, 5};
    react_abort_request = 0;
    fill_logs(sizes);
    check_core_registers("logs filled");
    configure(ABORT_LEVEL_ADDRESS, model.free_count);
    expect_no_request(100, "FREE_COUNT equal to ABORT_LEVEL");
    configure(ABORT_LEVEL_ADDRESS, model.free_count + 1);
    expect_request(1, -1, 200, "largest log, tie");
    send_event(1, 0, 1, 0);
    wait_release(1, 500);

    // the abort returned tags, so keep the level above the pool for the others
    configure(ABORT_LEVEL_ADDRESS, 1000);
    expect_request(2, -1, 200, "second largest log");
    send_event(2, 0, 1, 0);
    wait_release(2, 500);
    expect_request(0, -1, 200, "third largest log");
    send_event(0, 0, 1, 0);
    wait_release(0, 500);
    expect_request(3, -1, 200, "smallest log");
    send_event(3, 0, 1, 0);
    wait_release(3, 500);
    expect_no_request(300, "ABORT_LEVEL above the pool with no transaction");
    configure(ABORT_LEVEL_ADDRESS, 12);
    quiesce();

    // HOLD_LEVEL above the free count for ABORT_DELAY cycles
    sizes = '{8, 4, 0, 0};
    for (int t = 0; t < 2; t++) begin
      txn_limit[t] = sizes[t];
      begin_transaction(t);
    end
    port_threads[0] = 8'h03;
    port_threads[1] = 8'h03;
    offer_on = 1;
    wait_log(0, 8, 2000);
    wait_log(1, 4, 2000);
    offer_on = 0;
    wait_groups_out(1000);
    wait_cycles(40);
    configure(ABORT_DELAY_ADDRESS, 64);
    rename_hold_rise = -1;
    apb_set(HOLD_LEVEL_ADDRESS, 1000);
    model.hold_level = 1000;
    started = cycle;
    expect_request(0, started, 400, "abort delay");
    if (rename_hold_rise < 0 || request_rise[0] - rename_hold_rise < 60 || request_rise[0] - rename_hold_rise > 64 + SLACK)
      model.report($sformatf("abort delay 64: hold rose in cycle %0d, request in cycle %0d", rename_hold_rise,
                             request_rise[0]));
    send_event(0, 0, 1, 0);
    started = cycle;
    wait_release(0, 500);
    expect_request(1, started, 400, "abort delay after the request closed");
    if (request_rise[1] - started < 60 || request_rise[1] - started > 64 + 2 * SLACK)
      model.report($sformatf("abort delay 64 after the close in cycle %0d: request in cycle %0d", started,
                             request_rise[1]));
    send_event(1, 0, 1, 0);
    wait_release(1, 500);
    expect_no_request(200, "hold level above the pool with no transaction");
    configure(HOLD_LEVEL_ADDRESS, 24);
    configure(ABORT_DELAY_ADDRESS, 256);
    for (int t = 0; t < THREADS; t++)
      txn_limit[t] = LOG_DEPTH - 32;
    react_abort_request = 1;
    quiesce();
    check_core_registers("after the controller requests");

    // a request closed by the release of a flush inside the transaction is raised again after the delay
    txn_limit[2] = 12;
    begin_transaction(2);
    port_threads[0] = 8'h04;
    port_threads[1] = 8'h04;
    offer_on = 1;
    wait_log(2, 12, 2000);
    offer_on = 0;
    wait_groups_out(1000);
    wait_cycles(40);
    react_abort_request = 0;
    configure(ABORT_DELAY_ADDRESS, 40);
    apb_set(HOLD_LEVEL_ADDRESS, 1000);
    model.hold_level = 1000;
    expect_request(2, cycle, 400, "abort delay 40");
    wait_cycles(3);
    send_event(2, 0, 0, 1);
    wait_release(2, 500);
    started = cycle;
    expect_request(2, started, 20 * 40 + 200, "abort delay after a flush released the request");
    if (request_rise[2] - started < 36 || request_rise[2] - started > 40 + 2 * SLACK)
      model.report($sformatf("abort delay 40 after the release in cycle %0d: request in cycle %0d", started,
                             request_rise[2]));
    send_event(2, 0, 1, 0);
    wait_release(2, 500);
    expect_no_request(200, "hold level above the pool after the abort");
    configure(HOLD_LEVEL_ADDRESS, 24);
    configure(ABORT_DELAY_ADDRESS, 256);
    txn_limit[2] = LOG_DEPTH - 32;
    react_abort_request = 1;
    quiesce();
    crossing_requests();
    dry_bank(3);
    starve_bank();

    // only slot 0 writes, 2,000 groups without a transaction and 2,000 with
    restore_traffic();
    slot0_only = 1;
    slot_percent = 60;
    offer_percent = 100;
    offer_on = 1;
    begin
      int start_count = group_count;
      while (group_count - start_count < 2000)
        @(posedge clk);
      txn_auto = 8'hFF;
      begin_percent = 50;
      start_count = group_count;
      while (group_count - start_count < 2000)
        @(posedge clk);
    end
    slot0_only = 0;
  endtask

  task automatic stream_thread(input int p, input int t);
    port_threads[p] = 8'(1 << t);
    port_threads[1 - p] = port_threads[1 - p] & ~8'(1 << t);
    stick_percent = 100;
  endtask

  task automatic test_flush();
    // flushes and aborts with groups of the thread in every stage, old and new epoch
    restore_traffic();
    offer_percent = 100;
    stream_thread(0, 2);
    port_threads[1] = 8'hF8;
    ready_percent[0] = 50;
    txn_auto = 8'h04;
    begin_percent = 30;
    abort_permille = 40;
    flush_permille = 40;
    honor_thread_hold = 0;
    offer_on = 1;
    wait_cycles(1500);
    honor_thread_hold = 1;
    abort_permille = 0;
    flush_permille = 0;
    end_transactions(0);
    quiesce();

    // two flushes in a row while old groups wait at the output, one per epoch policy
    for (int policy = 0; policy < 3; policy += 2) begin
      restore_traffic();
      offer_percent = 100;
      stream_thread(1, 3);
      port_threads[0] = 8'hF0;
      honor_thread_hold = 0;
      flush_policy = policy;
      offer_on = 1;
      wait_cycles(30);
      ready_force[1] = 0;
      wait_cycles(12);
      send_event(3, 0, 0, 1);
      wait_release(3, 300);
      send_event(3, 0, 0, 1);
      wait_cycles(6);
      ready_force[1] = -1;
      wait_release(3, 300);
      wait_cycles(100);
      quiesce();
    end
    flush_policy = -1;

    // a flush inside a transaction, which continues and commits
    restore_traffic();
    stream_thread(0, 4);
    offer_on = 1;
    txn_limit[4] = 30;
    begin_transaction(4);
    wait_log(4, 30, 2000);
    send_event(4, 0, 0, 1);
    wait_release(4, 300);
    if (!model.in_txn[4])
      model.report("thread 4: transaction ended by a flush");
    txn_limit[4] = 50;
    wait_log(4, 50, 2000);
    offer_on = 0;
    wait_groups_out(500);
    wait_cycles(30);
    apb_expect(LOG_COUNT_ADDRESS + 16, 50, 0, "LOG_COUNT[4] after a flush inside the transaction");
    send_event(4, 1, 0, 0);
    wait_begin_hold_low(4, 500);
    quiesce();
    check_core_registers("after a flush inside a transaction and its commit");
    model.check_conservation();

    // a flush in the cycle of two transactional retires, then commit
    begin
      int tag;
      begin_transaction(7);
      for (int i = 0; i < 2; i++) begin
        rat_instruction instruction = new();
        rename_one(7, 11 + i, tag);
        instruction.thread = 7;
        instruction.name = 11 + i;
        instruction.tag = tag;
        instruction.ready = 0;
        crafted.push_back(instruction);
      end
      crafted_per_cycle = 2;
      want_flush[7] = 1;
      @(posedge clk);
      crafted_per_cycle = 4;
      wait_release(7, 300);
      if (!model.in_txn[7])
        model.report("thread 7: transaction ended by a flush with retires in its cycle");
      wait_cycles(30);
      apb_expect(LOG_COUNT_ADDRESS + 28, 2, 0, "LOG_COUNT[7] after a flush with retires in its cycle");
      send_event(7, 1, 0, 0);
      wait_begin_hold_low(7, 300);
      quiesce();
      check_core_registers("after a flush with retires in its cycle and the commit");
      model.check_conservation();
    end
    restore_traffic();

    // a flush, then an abort that replays entries from both sides of it
    offer_on = 1;
    stream_thread(0, 5);
    txn_limit[5] = 20;
    begin_transaction(5);
    wait_log(5, 20, 2000);
    send_event(5, 0, 0, 1);
    wait_release(5, 300);
    txn_limit[5] = 30;
    wait_log(5, 30, 2000);
    send_event(5, 0, 1, 0);
    wait_release(5, 300);
    quiesce();

    // a flush during a drain
    restore_traffic();
    offer_percent = 100;
    stream_thread(0, 6);
    port_threads[1] = 8'h00;
    offer_on = 1;
    txn_limit[6] = 150;
    begin_transaction(6);
    wait_log(6, 150, 4000);
    port_threads[1] = 8'h81;
    send_event(6, 1, 0, 0);
    wait_cycles(10);
    if (!seen_begin_hold[6])
      model.report("thread 6: begin hold fell 10 cycles into a 150-entry drain");
    send_event(6, 0, 0, 1);
    wait_begin_hold_low(6, 500);
    quiesce();
    check_core_registers("after a flush during a drain");
    restore_traffic();
    txn_auto = 8'hFF;
    flush_permille = 5;
    abort_permille = 5;
    offer_on = 1;
    wait_cycles(800);
  endtask

  task automatic test_begin();
    restore_traffic();
    offer_on = 1;

    // begin in the cycle after commit
    stream_thread(0, 1);
    txn_limit[1] = 40;
    begin_transaction(1);
    wait_log(1, 40, 2000);
    send_event(1, 1, 0, 0);
    want_begin[1] = 1;
    @(posedge clk);
    wait_cycles(2);
    if (model.in_txn[1])
      model.report("thread 1: begin in the cycle after commit was taken");
    expect_error_bit(BEGIN_HELD, "begin in the cycle after commit");
    wait_begin_hold_low(1, 500);

    // begin during a drain
    stream_thread(1, 2);
    txn_limit[2] = 128;
    begin_transaction(2);
    wait_log(2, 128, 3000);
    send_event(2, 1, 0, 0);
    wait_cycles(8);
    want_begin[2] = 1;
    wait_cycles(3);
    if (model.in_txn[2])
      model.report("thread 2: begin during the drain was taken");
    expect_error_bit(BEGIN_HELD, "begin during a drain");
    wait_begin_hold_low(2, 500);

    // begin right after a begin
    stream_thread(0, 3);
    wait_begin_hold_low(3, 500);
    want_begin[3] = 1;
    @(posedge clk);
    want_begin[3] = 1;
    wait_cycles(3);
    if (!model.in_txn[3])
      model.report("thread 3: first begin lost");
    txn_limit[3] = 20;
    wait_log(3, 20, 2000);
    expect_error_bit(BEGIN_HELD, "begin right after a begin");
    send_event(3, 1, 0, 0);
    wait_begin_hold_low(3, 500);

    // begin as soon as the drain has ended, and begin after an empty transaction
    txn_limit[1] = 80;
    stream_thread(0, 1);
    begin_transaction(1);
    wait_log(1, 80, 2000);
    send_event(1, 1, 0, 0);
    while (seen_begin_hold[1])
      @(posedge clk);
    want_begin[1] = 1;
    wait_cycles(2);
    if (!model.in_txn[1] && model.errors_must[BEGIN_HELD] == 0)
      model.report("thread 1: begin in the first cycle after the drain was not taken");
    wait_cycles(50);
    send_event(1, 1, 0, 0);
    begin_transaction(4);
    send_event(4, 1, 0, 0);
    want_begin[4] = 1;
    wait_cycles(20);
    check_errors("begin after an empty transaction");
    clear_errors(6'h3f);

    // begin with commit, then a begin in the next cycle, which is ignored, so its slots retire outside a transaction
    offer_on = 0;
    quiesce();
    begin
      rat_instruction taken [$];
      int tag;
      for (int i = 0; i < 4; i++) begin
        rat_instruction instruction = new();
        rename_one(6, 30 + i, tag);
        instruction.thread = 6;
        instruction.name = 30 + i;
        instruction.tag = tag;
        instruction.ready = 0;
        taken.push_back(instruction);
      end
      wait_begin_hold_low(6, 500);
      crafted_per_cycle = 2;
      crafted.push_back(taken[0]);
      crafted.push_back(taken[1]);
      want_begin[6] = 1;
      want_commit[6] = 1;
      @(posedge clk);
      crafted.push_back(taken[2]);
      crafted.push_back(taken[3]);
      want_begin[6] = 1;
      @(posedge clk);
      crafted_per_cycle = 4;
      wait_cycles(3);
      if (model.in_txn[6])
        model.report("thread 6: begin in the cycle after a begin with commit was taken");
      wait_begin_hold_low(6, 200);
      wait_cycles(30);
      apb_expect(TXN_ADDRESS, model.txn_bits(), 0, "TXN after a begin ignored in the cycle after a begin");
      apb_expect(LOG_COUNT_ADDRESS + 24, 0, 0, "LOG_COUNT[6] after a begin ignored in the cycle after a begin");
      apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after a begin ignored in the cycle after a begin");
      expect_error_bit(BEGIN_HELD, "begin in the cycle after a begin with commit");
    end
    end_transactions(0);
    restore_traffic();
    txn_auto = 8'hFF;
    begin_percent = 60;
    txn_length_min = 1;
    txn_length_max = 12;
    offer_on = 1;
    wait_cycles(1000);
  endtask

  // every slot reads names 7 and 8 and most write one of them, so a group renamed out of order shows in its sources
  function automatic rat_group chain_group(int p, int t);
    rat_group g = new();
    g.port = p;
    g.thread = t;
    for (int s = 0; s < GROUP; s++) begin
      g.slot_valid[s] = 1;
      g.dst_valid[s] = s != 2;
      g.dst_name[s] = 7 + s % 2;
      g.src_valid[s][0] = 1;
      g.src_name[s][0] = 7;
      g.src_valid[s][1] = 1;
      g.src_name[s][1] = 8;
      g.src_valid[s][2] = s == 3;
      g.src_name[s][2] = rng.below(MAP_ENTRIES);
    end
    return g;
  endfunction

  // The waiting port fills with groups of thread t behind its full output queue, so that its head and
  // its skid entry both wait. The other port then takes one newer group of t, which must rename last.
  task automatic same_thread_behind(input int waiting, input int t);
    int other = 1 - waiting;
    int waited = 0;
    rat_group newer;
    ready_force[waiting] = 0;
    ready_force[other] = 1;
    for (int i = 0; i < 16; i++)
      forced[waiting].push_back(chain_group(waiting, t));
    @(posedge clk);
    while (!(cycle - forced_accepted[waiting] >= 4 && seen_dec_ready[waiting] == 0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200 || forced[waiting].size() == 0) begin
      model.report($sformatf("bench: port %0d never stopped taking groups with ren_ready held at 0", waiting));
      ready_force[waiting] = 1;
      wait_groups_out(1000);
      return;
    end
    newer = chain_group(other, t);
    forced[other].push_back(newer);
    waited = 0;
    while (forced[other].size() > 0 && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    if (forced[other].size() > 0)
      model.report($sformatf("port %0d did not accept a group while port %0d waited", other, waiting));
    else
      model.errors_must[SAME_THREAD] = 1;
    wait_cycles(6);
    ready_force[waiting] = 1;
    wait_groups_out(1000);
    ready_force[0] = -1;
    ready_force[1] = -1;
  endtask

  // groups of thread t offered on both ports in the same cycles, both ports ready or both held
  task automatic same_thread_pairs(input int t, input int count, input bit held);
    ready_force[0] = held ? 0 : 1;
    ready_force[1] = held ? 0 : 1;
    for (int i = 0; i < count; i++) begin
      forced[0].push_back(chain_group(0, t));
      forced[1].push_back(chain_group(1, t));
    end
    if (held) begin
      wait_cycles(30);
      ready_force[0] = 1;
      ready_force[1] = 1;
    end
    wait_groups_out(1000);
    ready_force[0] = -1;
    ready_force[1] = -1;
  endtask

  // the free tag of bank residue with skip free tags below it, or above it when counted from the top
  function automatic int pool_tag(int residue, int skip, bit from_top);
    for (int i = 0; i < TAGS / 8; i++) begin
      int tag = from_top ? TAGS - 8 + residue - 8 * i : residue + 8 * i;
      if (model.in_pool[tag]) begin
        if (skip == 0)
          return tag;
        skip--;
      end
    end
    model.report($sformatf("bench: bank %0d has too few free tags", residue));
    return 0;
  endfunction

  task automatic test_errors();
    int tag;
    int t;
    int renamed [3];
    rat_instruction early [$];
    rat_instruction late [$];

    // Before the first rename each bank's first prefetch slot holds its lowest free tag, its second slot
    // its highest, and the bitmap the rest.
    early.push_back(crafted_slot(0, 0, pool_tag(0, 0, 0), 1));
    late.push_back(crafted_slot(0, 0, pool_tag(1, 0, 1), 1));
    double_free_pair(early, late, "free of a tag in a prefetch slot");
    early.delete();
    late.delete();
    early.push_back(crafted_slot(0, 0, pool_tag(2, 1, 0), 1));
    late.push_back(crafted_slot(0, 0, pool_tag(3, 1, 1), 1));
    double_free_pair(early, late, "free of a tag in the bitmap");
    early.delete();
    late.delete();
    restore_traffic();
    offer_on = 1;
    wait_cycles(200);
    quiesce();

    // same thread on both ports, older groups first and port 0 first within a cycle
    same_thread_mode = 1;
    port_threads[0] = 8'h06;
    port_threads[1] = 8'hFF;
    name_focus = 4;
    offer_percent = 100;
    offer_on = 1;
    wait_cycles(120);
    same_thread_mode = 0;
    offer_on = 0;
    wait_groups_out(1000);
    quiesce();
    expect_error_bit(SAME_THREAD, "same thread on both ports");

    // waiting groups of one port, in its head and its skid entry, before a newer group on the other
    same_thread_behind(1, 2);
    quiesce();
    expect_error_bit(SAME_THREAD, "newer group on port 0 behind waiting groups on port 1");
    same_thread_behind(0, 5);
    quiesce();
    expect_error_bit(SAME_THREAD, "newer group on port 1 behind waiting groups on port 0");

    // pairs accepted together, port 0 first, with the ports flowing and then held
    same_thread_pairs(6, 8, 0);
    same_thread_pairs(1, 8, 1);
    quiesce();
    expect_error_bit(SAME_THREAD, "pairs of one thread");

    // double free of a free tag after traffic, and of one tag twice in one cycle
    for (int i = 0; i < TAGS && late.size() < 2; i++) begin
      int candidate = (i * 37 + 101) % TAGS;
      if (model.in_pool[candidate])
        late.push_back(crafted_slot(0, 0, candidate, 1));
    end
    early.push_back(late.pop_front());
    double_free_pair(early, late, "free of a free tag");
    early.delete();
    late.delete();
    for (int i = 0; i < 3; i++)
      rename_one(1, 9 + i, renamed[i]);
    send_event(1, 0, 0, 1);
    wait_release(1, 300);
    for (int i = 0; i < 2; i++) begin
      early.push_back(crafted_slot(1, 9, renamed[0], 1));
      late.push_back(crafted_slot(1, 10, renamed[1], 1));
    end
    double_free_pair(early, late, "free of one tag twice in one cycle");
    early.delete();
    late.delete();
    early.push_back(crafted_slot(1, 11, renamed[2], 1));
    timed_free(early, DOUBLE_FREE_CYCLES, 0, "legal free");
    early.delete();
    wait_cycles(20);
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT after tags freed twice in one cycle");
    check_errors("after a legal free");

    // a fifth slot of one thread
    begin
      rat_instruction taken [$];
      for (int i = 0; i < 5; i++) begin
        rename_one(2, 10 + i, tag);
        begin
          rat_instruction instruction = new();
          instruction.thread = 2;
          instruction.name = 10 + i;
          instruction.tag = tag;
          instruction.ready = 0;
          taken.push_back(instruction);
        end
      end
      crafted_per_cycle = 5;
      foreach (taken[i])
        crafted.push_back(taken[i]);
      while (crafted.size() > 0)
        @(posedge clk);
      crafted_per_cycle = 4;
      expect_error_bit(RETIRE_ERROR, "fifth slot of one thread");
      live[2].push_back(taken[4]);
      wait_cycles(20);
    end

    // Names outside the map read tag 0 in every source position, even where earlier slots write the name.
    // The first group writes a different name in each slot, the second one name in every earlier slot.
    for (int t = 0; t < THREADS; t++)
      for (int shared = 0; shared < 2; shared++) begin
        rat_group g = new();
        g.port = 0;
        g.thread = t;
        for (int s = 0; s < GROUP; s++) begin
          g.slot_valid[s] = 1;
          g.dst_valid[s] = 1;
          g.dst_name[s] = shared && s < GROUP - 1 ? NAMES - 2 : MAP_ENTRIES + s;
          for (int k = 0; k < SOURCES; k++) begin
            g.src_valid[s][k] = 1;
            if (s == 0)
              g.src_name[s][k] = NAMES - 1;
            else
              g.src_name[s][k] = shared ? NAMES - 2 : MAP_ENTRIES + k % s;
          end
        end
        scripted.push_back(g);
      end
    wait_groups_out(1000);
    quiesce();

    // a retire slot while the thread replays
    restore_traffic();
    stream_thread(0, 3);
    offer_on = 1;
    txn_limit[3] = 60;
    retire_delay_max = 30;
    begin_transaction(3);
    wait_log(3, 60, 3000);
    wait_cycles(10);
    send_event(3, 0, 1, 0);
    if (doomed[3].size() == 0)
      model.report("bench: no instruction of thread 3 left to retire during its replay");
    else begin
      rat_instruction victim = doomed[3][0];
      while (!seen_replay_busy[3])
        @(posedge clk);
      send_crafted(3, victim.name, victim.tag, 0, 1);
      if (!seen_replay_busy[3])
        model.report("bench: replay of 60 entries ended before the retire slot was sent");
    end
    wait_release(3, 500);
    expect_error_bit(RETIRE_ERROR, "retire during a replay");
    quiesce();

    // a non-squash slot in every replay-busy cycle, the last one included, after an abort and after a flush
    for (int kind = 0; kind < 2; kind++) begin
      restore_traffic();
      stream_thread(0, 6);
      offer_on = 1;
      txn_limit[6] = 20;
      if (kind == 0)
        begin_transaction(6);
      wait_log(6, 20 * (1 - kind), 3000);
      wait_cycles(30);
      offer_on = 0;
      wait_groups_out(1000);
      busy_slots_sent = 0;
      busy_slot_thread = 6;
      send_event(6, 0, kind == 0, kind == 1);
      wait_release(6, 500);
      busy_slot_thread = -1;
      if (busy_slots_sent < 2)
        model.report($sformatf("bench: %0d retire slots sent while thread 6 was replay-busy", busy_slots_sent));
      expect_error_bit(RETIRE_ERROR, kind == 0 ? "retire slots in every cycle of an abort's replay"
                                               : "retire slots in every cycle of a flush's copy");
      check_core_registers(kind == 0 ? "after retire slots through an abort" : "after retire slots through a flush");
      quiesce();
    end

    // An abort or flush in a busy cycle is ignored. Sent k cycles into the replay of an abort, for k up to
    // past the release, it must leave sts_replay_busy to fall with the begin hold at the release.
    begin
      bit last_hit = 0;
      for (int k = 1; k <= 24 && !(last_hit && stray_sent < 0); k++) begin
        longint busy_from;
        restore_traffic();
        stream_thread(0, 7);
        offer_on = 1;
        txn_limit[7] = 6;
        begin_transaction(7);
        wait_log(7, 6, 3000);
        offer_on = 0;
        wait_groups_out(1000);
        send_event(7, 0, 1, 0);
        while (!seen_replay_busy[7])
          @(posedge clk);
        busy_from = cycle;
        stray_sent = -1;
        stray_is_flush = k % 2 == 0;
        stray_at = busy_from + k;
        stray_thread = 7;
        wait_release(7, 500);
        wait_cycles(4);
        stray_thread = -1;
        if (stray_sent >= 0) begin
          if (busy_fall[7] != hold_fall[7])
            model.report($sformatf("thread 7: %s in busy cycle %0d, sts_replay_busy fell in cycle %0d and sts_begin_hold in %0d",
                                   stray_is_flush ? "flush" : "abort", stray_sent, busy_fall[7], hold_fall[7]));
          if (hold_fall[7] == stray_sent + 1)
            last_hit = 1;
          expect_error_bit(EVENTS, "abort or flush while replay-busy");
        end
        quiesce();
      end
      if (!last_hit)
        model.report("bench: no ignored abort or flush fell in the last replay-busy cycle");
    end

    // The cycle right after an abort or flush is covered as well, taken or not: an ignored event in busy cycle k
    // is followed by the other kind in the next cycle, which is ignored too, so the thread is not busy again and
    // keeps the transaction state that the first event left. The first event is an abort of the transaction or a
    // flush inside it, and each kind of event follows in the last busy cycle's next in one of the sweeps.
    for (int sweep = 0; sweep < 4; sweep++) begin
      int first = sweep / 2;
      string first_kind = first == 0 ? "an abort" : "a flush";
      bit last_hit = 0;
      for (int k = 1; k <= 24 && !(last_hit && stray_sent < 0); k++) begin
        longint busy_from;
        bit txn_before;
        restore_traffic();
        stream_thread(0, 7);
        offer_on = 1;
        txn_limit[7] = 6;
        begin_transaction(7);
        wait_log(7, 6, 3000);
        offer_on = 0;
        wait_groups_out(1000);
        send_event(7, 0, first == 0, first == 1);
        while (!seen_replay_busy[7])
          @(posedge clk);
        busy_from = cycle;
        txn_before = model.in_txn[7];
        stray_sent = -1;
        follow_sent = -1;
        stray_is_flush = (k + sweep) % 2 == 0;
        stray_at = busy_from + k;
        stray_follow = 1;
        stray_thread = 7;
        wait_release(7, 500);
        wait_cycles(8);
        stray_thread = -1;
        stray_follow = 0;
        if (stray_sent >= 0) begin
          if (follow_sent != stray_sent + 1)
            model.report($sformatf("bench: thread 7: no event followed the ignored one of cycle %0d", stray_sent));
          // after an abort of the transaction the begin hold falls with the release; after a flush inside it,
          // it stays up
          if (first == 0 && busy_fall[7] != hold_fall[7])
            model.report($sformatf("thread 7: %s in busy cycle %0d and %s after it, sts_replay_busy fell in cycle %0d and sts_begin_hold in %0d",
                                   stray_is_flush ? "flush" : "abort", stray_sent, stray_is_flush ? "abort" : "flush",
                                   busy_fall[7], hold_fall[7]));
          if (busy_rise[7] > stray_sent || seen_replay_busy[7])
            model.report($sformatf("thread 7: %s in cycle %0d after an ignored %s in busy cycle %0d was taken: sts_replay_busy rose again in cycle %0d",
                                   stray_is_flush ? "abort" : "flush", follow_sent, stray_is_flush ? "flush" : "abort",
                                   stray_sent, busy_rise[7]));
          if (model.in_txn[7] != txn_before)
            model.report("bench: thread 7: the model's transaction state changed after the first event");
          if (busy_fall[7] == stray_sent + 1) begin
            last_hit = 1;
            $display("errors: after %s, %s in the last busy cycle %0d and %s in the next",
                     first_kind, stray_is_flush ? "flush" : "abort", stray_sent,
                     stray_is_flush ? "abort" : "flush");
          end
          expect_error_bit(EVENTS, "abort or flush while replay-busy or right after another");
          check_core_registers("after two ignored events");
        end
        if (model.in_txn[7]) begin
          send_event(7, 1, 0, 0);
          wait_release(7, 500);
        end
        quiesce();
      end
      if (!last_hit)
        model.report($sformatf("bench: after %s, no ignored abort or flush fell in the last replay-busy cycle",
                               first_kind));
    end

    // commit and abort in one cycle
    restore_traffic();
    stream_thread(0, 4);
    offer_on = 1;
    txn_limit[4] = 12;
    begin_transaction(4);
    wait_log(4, 12, 2000);
    send_event(4, 1, 1, 0);
    wait_release(4, 500);
    if (model.in_txn[4])
      model.report("thread 4: commit with abort left the transaction open");

    // a begin right after a begin, then each flag cleared alone
    want_begin[5] = 1;
    @(posedge clk);
    want_begin[5] = 1;
    wait_cycles(40);
    check_errors("two flags pending");
    begin
      logic [31:0] data;
      logic error;
      apb_read(ERRORS_ADDRESS, data, error);
      if (data[5:0] != 6'((1 << BEGIN_HELD) | (1 << EVENTS)))
        model.report($sformatf("ERRORS 0x%02h, expected BEGIN_HELD and EVENTS", data));
      apb_write(ERRORS_ADDRESS, 32'h0000_0000, 4'b1111, error);
      apb_expect(ERRORS_ADDRESS, 32'((1 << BEGIN_HELD) | (1 << EVENTS)), 0, "ERRORS after writing 0");
      clear_errors(6'(1 << EVENTS));
      apb_expect(ERRORS_ADDRESS, 32'(1 << BEGIN_HELD), 0, "ERRORS after clearing EVENTS");
    end
    clear_errors(6'(1 << BEGIN_HELD));
    send_event(5, 1, 0, 0);
    restore_traffic();
    txn_auto = 8'hFF;
    offer_on = 1;
    wait_cycles(500);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic error;
    restore_traffic();
    configure(HOLD_LEVEL_ADDRESS, 40);
    txn_auto = 8'hFF;
    flush_permille = 4;
    abort_permille = 4;
    ready_percent[0] = 60;
    offer_on = 1;
    wait_cycles(700 + rng.below(50));

    core_reset_request = 1;
    offer_on = 0;
    txn_auto = 0;
    wait_cycles(30);
    apb_read(FREE_COUNT_ADDRESS, data, error);
    if (error !== 1 || data !== 0)
      model.report($sformatf("FREE_COUNT read during core reset: 0x%08h pslverr %b, expected 0 with pslverr", data, error));
    apb_write(ERRORS_ADDRESS, 32'h3f, 4'b1111, error);
    if (error !== 1)
      model.report("ERRORS write during core reset without pslverr");
    apb_expect(HOLD_LEVEL_ADDRESS, 40, 0, "HOLD_LEVEL during core reset");
    apb_expect(ID_ADDRESS, ID_VALUE, 0, "ID during core reset");
    @(negedge pclk);
    core_reset_request = 0;
    @(negedge clk);
    #0.01;
    apb_access(0, FREE_COUNT_ADDRESS, 0, 0, 1, data, error);
    if (!((error === 1 && data === 0) || (error === 0 && data === FREE_TAGS)))
      model.report($sformatf("FREE_COUNT read right after core reset: 0x%08h pslverr %b", data, error));
    apb_expect(HOLD_LEVEL_ADDRESS, 40, 0, "HOLD_LEVEL after core reset");
    wait_config(4000);
    $display("configuration reached the core %0d cycles after the core reset", config_done - reset_high);
    check_core_registers("after core reset");
    restore_traffic();
    txn_auto = 8'hFF;
    offer_on = 1;
    wait_cycles(600);
    end_transactions(0);
    quiesce();

    // HOLD_LEVEL 40 must be in force again
    hold_pool_low();
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT with tags pinned");
    model.check_rename_hold(sts_rename_hold);
    release_pool();
    wait_cycles(100);
    configure(HOLD_LEVEL_ADDRESS, 24);
    restore_traffic();
    offer_on = 1;
    wait_cycles(300);
    end_transactions(0);
    quiesce();

    // A core reset inside an APB reset leaves rename waiting for as long as the APB side is held, with
    // LOG_RESERVE at its default. Retire goes on, so repeated retires of one mapping fill a log to 476
    // entries, which must not raise a capacity request, and then to 481, which must.
    @(negedge pclk);
    presetn = 0;
    model.hold_level = 24;
    model.abort_level = 12;
    model.abort_delay = 256;
    model.log_reserve = 32;
    repeat (4)
      @(negedge pclk);
    core_reset_request = 1;
    wait_cycles(30);
    retire_in_wait = 1;
    core_reset_request = 0;
    wait_cycles(10);
    react_abort_request = 0;
    begin_transaction(3);
    send_crafted(3, 9, 3 * MAP_ENTRIES + 9, 0, LOG_DEPTH - 36);
    wait_cycles(20);
    if (seen_abort_req[3])
      model.report("thread 3: capacity abort request with 36 free log entries and LOG_RESERVE 32");
    send_crafted(3, 9, 3 * MAP_ENTRIES + 9, 0, 5);
    wait_cycles(20);
    if (!seen_abort_req[3] || !seen_abort_cause[3])
      model.report("thread 3: no capacity abort request with 31 free log entries and LOG_RESERVE 32");
    if (core_phase != 2)
      model.report("bench: configuration reached the core while the APB reset was held");
    core_reset_request = 1;
    wait_cycles(30);
    retire_in_wait = 0;
    core_reset_request = 0;
    @(negedge pclk);
    presetn = 1;
    wait_config(4000);
    react_abort_request = 1;
    restore_traffic();
    offer_on = 1;
    wait_cycles(300);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    restore_traffic();
    configure(HOLD_LEVEL_ADDRESS, 20);
    configure(ABORT_LEVEL_ADDRESS, 10);
    configure(ABORT_DELAY_ADDRESS, 300);
    configure(LOG_RESERVE_ADDRESS, 40);
    txn_auto = 8'hFF;
    flush_permille = 4;
    offer_on = 1;
    wait_cycles(500);

    hold_and_wait_seen = 0;
    @(negedge pclk);
    presetn = 0;
    repeat (6)
      @(negedge pclk);
    presetn = 1;
    apb_access(0, HOLD_LEVEL_ADDRESS, 0, 0, 1, data, error);
    if (data !== 24 || error !== 0)
      model.report($sformatf("HOLD_LEVEL read in the first cycle after APB reset: 0x%08h pslverr %b", data, error));
    apb_expect(ABORT_LEVEL_ADDRESS, 12, 0, "ABORT_LEVEL after APB reset");
    apb_expect(ABORT_DELAY_ADDRESS, 256, 0, "ABORT_DELAY after APB reset");
    apb_expect(LOG_RESERVE_ADDRESS, 32, 0, "LOG_RESERVE after APB reset");
    apb_expect(ID_ADDRESS, ID_VALUE, 0, "ID after APB reset");
    repeat (20)
      @(negedge pclk);
    model.hold_level = 24;
    model.abort_level = 12;
    model.abort_delay = 256;
    model.log_reserve = 32;
    if (!hold_and_wait_seen)
      model.report("rename did not wait for the configuration after the APB reset");
    begin
      int previous = group_count;
      wait_cycles(300);
      if (group_count - previous < 50)
        model.report("rename did not resume after the APB reset");
    end
    end_transactions(0);
    quiesce();

    // HOLD_LEVEL 24 in force, not 20
    hold_pool_low();
    apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0, "FREE_COUNT with tags pinned");
    model.check_rename_hold(sts_rename_hold);
    release_pool();
    restore_traffic();
    offer_on = 1;
    wait_cycles(300);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [10];
    apb_expect(ID_ADDRESS, ID_VALUE, 0, "ID");
    apb_expect(HOLD_LEVEL_ADDRESS, 24, 0, "HOLD_LEVEL reset");
    apb_expect(ABORT_LEVEL_ADDRESS, 12, 0, "ABORT_LEVEL reset");
    apb_expect(ABORT_DELAY_ADDRESS, 256, 0, "ABORT_DELAY reset");
    apb_expect(LOG_RESERVE_ADDRESS, 32, 0, "LOG_RESERVE reset");
    check_core_registers("after reset");

    // field widths
    apb_set(HOLD_LEVEL_ADDRESS, 32'hFFFF_FFFF);
    apb_expect(HOLD_LEVEL_ADDRESS, 32'h3FF, 0, "HOLD_LEVEL all ones");
    apb_set(ABORT_LEVEL_ADDRESS, 32'hFFFF_FFFF);
    apb_expect(ABORT_LEVEL_ADDRESS, 32'h3FF, 0, "ABORT_LEVEL all ones");
    apb_set(ABORT_DELAY_ADDRESS, 32'hFFFF_FFFF);
    apb_expect(ABORT_DELAY_ADDRESS, 32'hFFFF, 0, "ABORT_DELAY all ones");
    apb_set(LOG_RESERVE_ADDRESS, 32'hFFFF_FFFF);
    apb_expect(LOG_RESERVE_ADDRESS, 32'h3FF, 0, "LOG_RESERVE all ones");
    apb_set(HOLD_LEVEL_ADDRESS, 32'h155);
    apb_set(ABORT_LEVEL_ADDRESS, 32'h2AA);
    apb_set(ABORT_DELAY_ADDRESS, 32'h5A5A);
    apb_set(LOG_RESERVE_ADDRESS, 32'h0C3);
    apb_expect(HOLD_LEVEL_ADDRESS, 32'h155, 0, "HOLD_LEVEL pattern");
    apb_expect(ABORT_LEVEL_ADDRESS, 32'h2AA, 0, "ABORT_LEVEL pattern");
    apb_expect(ABORT_DELAY_ADDRESS, 32'h5A5A, 0, "ABORT_DELAY pattern");
    apb_expect(LOG_RESERVE_ADDRESS, 32'h0C3, 0, "LOG_RESERVE pattern");

    // byte strobes
    apb_write(ABORT_DELAY_ADDRESS, 32'h0000_ABCD, 4'b0001, error);
    apb_expect(ABORT_DELAY_ADDRESS, 32'h5ACD, 0, "ABORT_DELAY byte 0");
    apb_write(ABORT_DELAY_ADDRESS, 32'h0000_1234, 4'b0010, error);
    apb_expect(ABORT_DELAY_ADDRESS, 32'h12CD, 0, "ABORT_DELAY byte 1");
    apb_write(ABORT_DELAY_ADDRESS, 32'h0000_FFFF, 4'b0000, error);
    apb_expect(ABORT_DELAY_ADDRESS, 32'h12CD, 0, "ABORT_DELAY no strobe");
    apb_write(HOLD_LEVEL_ADDRESS, 32'hFFFF_0200, 4'b1110, error);
    apb_expect(HOLD_LEVEL_ADDRESS, 32'h255, 0, "HOLD_LEVEL upper bytes");
    apb_write(LOG_RESERVE_ADDRESS, 32'h0000_0011, 4'b0001, error);
    apb_expect(LOG_RESERVE_ADDRESS, 32'h011, 0, "LOG_RESERVE byte 0");

    // read-only and unmapped offsets
    apb_write(ID_ADDRESS, 32'h0, 4'b1111, error);
    apb_expect(ID_ADDRESS, ID_VALUE, 0, "ID after a write");
    apb_write(FREE_COUNT_ADDRESS, 32'h0, 4'b1111, error);
    apb_write(TXN_ADDRESS, 32'hFFFF_FFFF, 4'b1111, error);
    apb_write(LOG_COUNT_ADDRESS + 8, 32'h1FF, 4'b1111, error);
    apb_write(ERRORS_ADDRESS, 32'hFFFF_FFFF, 4'b1111, error);
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'b1111, error);
      if (error !== 0)
        model.report($sformatf("write to unmapped offset 0x%03h gave pslverr", unmapped[i]));
      apb_expect(unmapped[i], 0, 0, "unmapped offset");
    end
    apb_expect(HOLD_LEVEL_ADDRESS, 32'h255, 0, "HOLD_LEVEL after unmapped writes");
    apb_expect(ABORT_LEVEL_ADDRESS, 32'h2AA, 0, "ABORT_LEVEL after unmapped writes");
    apb_expect(ABORT_DELAY_ADDRESS, 32'h12CD, 0, "ABORT_DELAY after unmapped writes");
    apb_expect(LOG_RESERVE_ADDRESS, 32'h011, 0, "LOG_RESERVE after unmapped writes");
    check_core_registers("after writes to read-only registers");

    // defaults back, then reads under traffic
    configure(HOLD_LEVEL_ADDRESS, 24);
    configure(ABORT_LEVEL_ADDRESS, 12);
    configure(ABORT_DELAY_ADDRESS, 256);
    configure(LOG_RESERVE_ADDRESS, 32);
    restore_traffic();
    txn_auto = 8'hFF;
    offer_on = 1;
    for (int i = 0; i < 12; i++) begin
      apb_read(FREE_COUNT_ADDRESS + 12'(4 * (i % 3)), data, error);
      if (error !== 0)
        model.report("core register read under traffic gave pslverr");
      apb_expect(ID_ADDRESS, ID_VALUE, 0, "ID under traffic");
    end
    wait_cycles(200);
  endtask

  task automatic test_backpressure();
    restore_traffic();
    txn_auto = 8'hFF;
    flush_permille = 6;
    abort_permille = 4;
    retire_delay_max = 40;
    min_free = 0;
    honor_thread_hold = 0;
    offer_percent = 90;
    offer_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent[0] = rng.range(10, 95);
      ready_percent[1] = rng.range(10, 95);
      stall_percent = phase % 2 == 0 ? 3 : 0;
      stall_max = rng.range(10, 60);
      stick_percent = rng.range(0, 90);
      wait_cycles(700);
    end
    stall_percent = 0;
  endtask

  // opens a transaction on each thread and retires exactly its number of entries into the log
  task automatic fill_transactions(input int threads [$], input int entries [$]);
    react_abort_request = 0;
    for (int i = 0; i < threads.size(); i++) begin
      txn_limit[threads[i]] = entries[i];
      begin_transaction(threads[i]);
    end
    port_threads[0] = 8'h00;
    port_threads[1] = 8'h00;
    foreach (threads[i])
      port_threads[i % 2][threads[i]] = 1;
    offer_percent = 100;
    full_groups = 1;
    fill_mode = 1;
    min_free = 24;
    offer_on = 1;
    foreach (threads[i])
      wait_log(threads[i], entries[i], 6000);
    offer_on = 0;
    wait_groups_out(1000);
    wait_cycles(20);
  endtask

  task automatic measure_drains(input int threads [$], input int entries, input string what, output int longest);
    longint committed;
    int sizes [$];
    int shortest = 1 << 30;
    longest = 0;
    foreach (threads[i])
      sizes.push_back(entries);
    fill_transactions(threads, sizes);
    foreach (threads[i])
      want_commit[threads[i]] = 1;
    @(posedge clk);
    committed = cycle;
    fork
      begin
        logic [31:0] data;
        logic error;
        apb_read(TXN_ADDRESS, data, error);
        foreach (threads[i])
          if (!data[8 + threads[i]] && entries >= 64)
            model.report($sformatf("%s: TXN 0x%08h read early in the drain does not show thread %0d draining", what,
                                   data, threads[i]));
      end
    join_none
    foreach (threads[i])
      wait_begin_hold_low(threads[i], 2000);
    wait_cycles(4);
    foreach (threads[i]) begin
      int t = threads[i];
      int cycles = int'(hold_fall[t] - committed);
      int active = threads.size();
      int bound = ((entries + 3) / 4) * ((active + 1) / 2) + DRAIN_LATENCY;
      $display("%s: thread %0d drained %0d entries in %0d cycles with %0d draining", what, t, entries, cycles, active);
      if (cycles > bound || cycles < 0)
        model.report($sformatf("%s: thread %0d took %0d cycles to drain %0d entries, at most %0d expected", what, t,
                               cycles, entries, bound));
      if (cycles > longest)
        longest = cycles;
      if (cycles < shortest)
        shortest = cycles;
    end

    // Three or more equal drains take turns on the two ports, so each is granted once in every round of
    // half as many cycles as there are drains. All of them end within a round, with four cycles allowed
    // for the staged entries and the read-ahead at the start.
    if (threads.size() >= 3 && longest - shortest > (threads.size() + 1) / 2 + 4)
      model.report($sformatf("%s: equal drains ended %0d to %0d cycles after the commit, not in turn", what, shortest,
                             longest));
    react_abort_request = 1;
    full_groups = 0;
    fill_mode = 0;
    for (int t = 0; t < THREADS; t++)
      txn_limit[t] = LOG_DEPTH - 32;
    wait_cycles(40);
  endtask

  // drain rate from two sizes, so that the fixed latency, which the interface leaves open, cancels
  task automatic check_drain_rate(input int threads [$], input int fewer, input int more, input string what);
    int short_cycles;
    int long_cycles;
    int expected;
    measure_drains(threads, fewer, what, short_cycles);
    quiesce();
    measure_drains(threads, more, what, long_cycles);
    quiesce();
    expected = (more + 3) / 4 - (fewer + 3) / 4;
    $display("%s: %0d more entries took %0d more cycles, %0d at four a cycle", what, more - fewer,
             long_cycles - short_cycles, expected);
    if (long_cycles - short_cycles > expected + 2 || long_cycles - short_cycles < expected - 2)
      model.report($sformatf("%s: %0d more entries took %0d more cycles, not four a cycle (%0d)", what, more - fewer,
                             long_cycles - short_cycles, expected));
  endtask

  // cycles from the commit or abort on ret_ to the fall of the begin hold or of replay busy
  task automatic time_releases(input int commits [$], input int aborts [$], input int abort_delay,
                               output int drain_cycles [$], output int replay_cycles [$]);
    longint committed;
    longint aborted;
    foreach (commits[i])
      want_commit[commits[i]] = 1;
    @(posedge clk);
    committed = cycle;
    repeat (abort_delay)
      @(posedge clk);
    foreach (aborts[i])
      want_abort[aborts[i]] = 1;
    @(posedge clk);
    aborted = cycle;
    foreach (commits[i])
      wait_begin_hold_low(commits[i], 2000);
    foreach (aborts[i])
      wait_release(aborts[i], 2000);
    drain_cycles.delete();
    replay_cycles.delete();
    foreach (commits[i])
      drain_cycles.push_back(int'(hold_fall[commits[i]] - committed));
    foreach (aborts[i])
      replay_cycles.push_back(int'(model.released[aborts[i]] - aborted));
    react_abort_request = 1;
    full_groups = 0;
    fill_mode = 0;
    for (int t = 0; t < THREADS; t++)
      txn_limit[t] = LOG_DEPTH - 32;
    wait_cycles(40);
  endtask

  task automatic report_outside(input string what, input int got, input int low, input int high);
    $display("%s: %0d cycles, %0d to %0d expected", what, got, low, high);
    if (got < low || got > high)
      model.report($sformatf("%s: %0d cycles, expected %0d to %0d", what, got, low, high));
  endtask

  // Three drains of twelve words each share the two ports, so together they need eighteen cycles of
  // both ports, and taking turns none of them finishes as early as alone. Two replays of four words
  // started during the drains take both ports until they are done, as if the drains were not there.
  task automatic check_drain_arbitration();
    int none [$];
    int one [$];
    int drains [$];
    int replays [$];
    int long_replay [$];
    int mixed [$];
    int lone_drain [$];
    int shared_drain [$];
    int lone_replay [$];
    int mixed_drain [$];
    int mixed_replay [$];
    int unused [$];
    int words = 12;
    int replay_words = 4;
    int first;
    int last;
    one = '{2};
    drains = '{2, 4, 6};
    replays = '{0, 3};
    long_replay = '{0};

    fill_transactions(one, '{48});
    time_releases(one, none, 0, lone_drain, unused);
    quiesce();
    $display("lone drain of 48 entries: %0d cycles", lone_drain[0]);
    fill_transactions(drains, '{48, 48, 48});
    time_releases(drains, none, 0, shared_drain, unused);
    quiesce();
    first = shared_drain[0];
    last = shared_drain[0];
    foreach (drains[i]) begin
      report_outside($sformatf("thread %0d of three drains in turn", drains[i]), shared_drain[i], lone_drain[0] + 2,
                     lone_drain[0] + words / 2 + 2);
      first = shared_drain[i] < first ? shared_drain[i] : first;
      last = shared_drain[i] > last ? shared_drain[i] : last;
    end
    if (last - first >= words / 2)
      model.report($sformatf("three equal drains ended %0d to %0d cycles after the commit, not in turn", first, last));

    fill_transactions(replays, '{16, 16});
    time_releases(none, replays, 0, unused, lone_replay);
    quiesce();
    foreach (replays[i])
      $display("two replays: thread %0d released %0d cycles after the abort", replays[i], lone_replay[i]);

    // the drains lose both ports for the replays' four cycles, and the refill after the pause may cost a few more
    mixed = '{2, 4, 6, 0, 3};
    fill_transactions(mixed, '{48, 48, 48, 16, 16});
    time_releases(drains, replays, 4, mixed_drain, mixed_replay);
    foreach (replays[i])
      report_outside($sformatf("replay of thread %0d during three drains", replays[i]), mixed_replay[i],
                     lone_replay[i] - 2, lone_replay[i] + 2);
    foreach (drains[i])
      report_outside($sformatf("drain of thread %0d paused by two replays", drains[i]), mixed_drain[i],
                     shared_drain[i] + replay_words - 2, lone_drain[0] + words / 2 + replay_words + 4);
    quiesce();

    // A replay of sixteen words outgrows its free FIFO, so its log reads wait for grants. Ahead of three
    // drains it is granted in every cycle and is released as early as alone.
    fill_transactions(long_replay, '{64});
    time_releases(none, long_replay, 0, unused, lone_replay);
    quiesce();
    mixed = '{2, 4, 6, 0};
    fill_transactions(mixed, '{48, 48, 48, 64});
    time_releases(drains, long_replay, 4, mixed_drain, mixed_replay);
    report_outside("replay of 64 entries during three drains", mixed_replay[0], lone_replay[0] - 2, lone_replay[0] + 2);
    quiesce();
    check_core_registers("after drains and replays shared the ports");
  endtask

  // Thread 4 retires one slot a cycle, so every push uses lane 0, and commits in the cycle of its last
  // retire or one or two cycles later, when the last push may still be on its way to the queue.
  task automatic lane_zero_commits();
    for (int entries = 1; entries <= 5; entries += 4)
      for (int offset = 0; offset < 3; offset++) begin
        rat_instruction taken [$];
        int tag;
        offer_on = 0;
        begin_transaction(4);
        for (int i = 0; i < entries; i++) begin
          rat_instruction instruction = new();
          rename_one(4, 20 + i, tag);
          instruction.thread = 4;
          instruction.name = 20 + i;
          instruction.tag = tag;
          instruction.ready = 0;
          taken.push_back(instruction);
        end
        crafted_per_cycle = 1;
        foreach (taken[i])
          crafted.push_back(taken[i]);
        while (crafted.size() > 1)
          @(posedge clk);
        repeat (offset)
          @(posedge clk);
        want_commit[4] = 1;
        @(posedge clk);
        crafted_per_cycle = 4;
        wait_begin_hold_low(4, 200);
        wait_cycles(30);
        apb_expect(FREE_COUNT_ADDRESS, model.free_count, 0,
                   $sformatf("FREE_COUNT after %0d single-slot retires and a commit %0d cycles after the last", entries,
                             offset));
        apb_expect(LOG_COUNT_ADDRESS + 16, 0, 0, "LOG_COUNT[4] after the commit");
      end
  endtask

  task automatic test_drains();
    int threads [$];
    int longest;
    restore_traffic();
    offer_on = 1;
    wait_cycles(100);
    quiesce();
    threads = '{2};
    check_drain_rate(threads, 32, 160, "one drain");
    threads = '{0, 1};
    check_drain_rate(threads, 24, 88, "two drains");
    threads = '{3, 5, 6};
    measure_drains(threads, 48, "three drains", longest);
    quiesce();
    threads = '{0, 1, 2, 3, 4, 5, 6, 7};
    measure_drains(threads, 16, "eight drains", longest);
    quiesce();
    check_drain_arbitration();
    lane_zero_commits();
    quiesce();
    check_core_registers("after single-slot commits");

    // every thread in a transaction with concurrent commits under traffic
    restore_traffic();
    txn_auto = 8'hFF;
    begin_percent = 100;
    txn_length_min = 16;
    txn_length_max = 32;
    offer_percent = 100;
    offer_on = 1;
    wait_cycles(1500);
  endtask

  task automatic test_random();
    restore_traffic();
    for (int phase = 0; phase < 8; phase++) begin
      offer_percent = rng.range(40, 100);
      slot_percent = rng.range(30, 100);
      dst_percent = rng.range(20, 100);
      src_percent = rng.range(0, 100);
      bad_name_percent = rng.chance(30) ? 3 : 0;
      name_focus = rng.chance(50) ? rng.range(2, 12) : 0;
      stick_percent = rng.range(0, 90);
      ready_percent[0] = rng.range(30, 100);
      ready_percent[1] = rng.range(30, 100);
      stall_percent = rng.chance(30) ? 2 : 0;
      retire_delay_max = rng.range(0, 30);
      retire_percent = rng.range(50, 100);
      txn_auto = 8'(rng.next());
      begin_percent = rng.range(1, 50);
      txn_length_min = rng.range(1, 20);
      txn_length_max = txn_length_min + rng.range(0, 60);
      abort_permille = rng.range(0, 10);
      flush_permille = rng.range(0, 10);
      honor_thread_hold = rng.chance(70);
      min_free = rng.range(0, 80);
      offer_on = 1;
      wait_cycles(600);
    end
  endtask

  // watchdog
  initial begin
    @(negedge clk);
    case (test_name)
      "workload": cycle_limit = 40000;
      "errors": cycle_limit = 60000;
      default: cycle_limit = 30000;
    endcase
    wait (cycle >= cycle_limit);
    $display("MISMATCH %s cycle %0d: watchdog expired", test_name, cycle);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    dec_valid = 0;
    dec_thread = 0;
    dec_epoch = 0;
    dec_slot_valid = 0;
    dec_dst_valid = 0;
    dec_dst_name = 0;
    dec_src_valid = 0;
    dec_src_name = 0;
    ren_ready = 0;
    ret_valid = 0;
    ret_thread = 0;
    ret_name = 0;
    ret_tag = 0;
    ret_squash = 0;
    ret_begin = 0;
    ret_commit = 0;
    ret_abort = 0;
    ret_flush = 0;
    group_count = 0;
    last_leave = 0;
    crafted_per_cycle = 4;
    keep_residue = -1;
    cross_commit = 0;
    cross_abort = 0;
    cross_others = 0;
    forced_accepted[0] = -1;
    forced_accepted[1] = -1;
    capture_mask = 0;
    want_begin = 0;
    want_commit = 0;
    want_abort = 0;
    want_flush = 0;
    seen_begin_hold = 0;
    seen_abort_req = 0;
    seen_abort_cause = 0;
    seen_replay_busy = 0;
    seen_rename_hold = 1;
    seen_dec_ready = 0;
    rename_hold_rise = -1;
    measure_on = 0;
    latency_exact = 0;
    latency_reports = 0;
    hold_and_wait_seen = 0;
    config_done = -1;
    for (int t = 0; t < THREADS; t++) begin
      generation[t] = 0;
      event_cycle[t] = -10;
      txn_target[t] = 0;
      txn_started[t] = 0;
    end
    #0.1;
    rng = new(seed);
    apb_rng = new(seed + 17);
    model = new(test_name);
    clear_bench_state();
    restore_traffic();
    offer_on = 0;
    core_reset_request = 1;
    retire_in_wait = 0;
    core_phase = 1;
    reset_low = 0;

    // both resets at the start
    repeat (60)
      @(posedge clk);
    @(negedge pclk);
    presetn = 1;
    repeat (4)
      @(posedge clk);
    core_reset_request = 0;
    wait_config(4000);
    $display("run %s seed %0d: configuration in the core at cycle %0d", test_name, seed, cycle);

    case (test_name)
      "workload": test_workload();
      "transactions": test_transactions();
      "pool": test_pool();
      "flush": test_flush();
      "begin": test_begin();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "drains": test_drains();
      "random": test_random();
      default: model.report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
