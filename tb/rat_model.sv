package rat_model;

  localparam int THREADS = 8;
  localparam int PORTS = 2;
  localparam int GROUP = 4;
  localparam int SOURCES = 3;
  localparam int RETIRE_SLOTS = 8;
  localparam int MAP_ENTRIES = 48;
  localparam int NAMES = 64;
  localparam int TAGS = 640;
  localparam int FREE_TAGS = TAGS - THREADS * MAP_ENTRIES;
  localparam int LOG_DEPTH = 512;

  // timing allowances for rules whose latency the interface leaves open
  localparam int SLACK = 24;
  localparam int REQUEST_LAG = 12;

  localparam int SAME_THREAD = 0;
  localparam int BEGIN_HELD = 1;
  localparam int LOG_OVERFLOW = 2;
  localparam int DOUBLE_FREE = 3;
  localparam int RETIRE_ERROR = 4;
  localparam int EVENTS = 5;

  localparam longint NEVER = 64'sd1 << 60;

  class rat_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      int unsigned value;
      if (limit <= 1)
        return 0;
      value = next() % limit;
      return int'(value);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class rat_group;
    int id;
    int port;
    int thread;
    bit epoch;
    int generation;
    longint accepted;
    longint first_valid;
    longint left;
    bit has_left;
    bit slot_valid [GROUP];
    bit dst_valid [GROUP];
    int dst_name [GROUP];
    bit src_valid [GROUP][SOURCES];
    int src_name [GROUP][SOURCES];
    bit stale;
    int dst_tag [GROUP];
    int src_tag [GROUP][SOURCES];
    bit hold_clear;
    bit busy_clear;

    function new();
      id = 0;
      port = 0;
      thread = 0;
      epoch = 0;
      generation = 0;
      accepted = -1;
      first_valid = -1;
      left = -1;
      has_left = 0;
      stale = 0;
      hold_clear = 0;
      busy_clear = 0;
      for (int s = 0; s < GROUP; s++) begin
        slot_valid[s] = 0;
        dst_valid[s] = 0;
        dst_name[s] = 0;
        dst_tag[s] = 0;
        for (int k = 0; k < SOURCES; k++) begin
          src_valid[s][k] = 0;
          src_name[s][k] = 0;
          src_tag[s][k] = 0;
        end
      end
    endfunction

    function int destinations();
      int count = 0;
      for (int s = 0; s < GROUP; s++)
        if (slot_valid[s] && dst_valid[s])
          count++;
      return count;
    endfunction

    function int instructions();
      int count = 0;
      for (int s = 0; s < GROUP; s++)
        if (slot_valid[s])
          count++;
      return count;
    endfunction
  endclass

  class rat_flush;
    int thread;
    longint cycle;
    bit old_epoch;
    int snapshot [MAP_ENTRIES];
  endclass

  class rat_instruction;
    int thread;
    int name;
    int tag;
    longint ready;
  endclass

  class rat_scoreboard;
    longint now;
    int mismatches;
    int reported;
    string run_name;

    // tag ownership and the pool as the interface defines it
    int references [TAGS];
    bit in_flight [TAGS];
    bit in_pool [TAGS];
    bit lost [TAGS];
    int free_count;
    int lost_count;

    // per-thread state
    int spec_map [THREADS][MAP_ENTRIES];
    int ret_map [THREADS][MAP_ENTRIES];
    bit in_txn [THREADS];
    // cycle of the thread's last abort or flush on ret_, taken or not
    longint last_event [THREADS];
    int log_name [THREADS][$];
    int log_tag [THREADS][$];
    int queue_tag [THREADS][$];
    bit unit_epoch [THREADS];
    longint last_begin [THREADS];

    // groups and flushes in per-thread order
    rat_group order [THREADS][$];
    rat_flush pending_copy [THREADS][$];
    rat_flush history [THREADS][$];
    rat_group processed [$];
    int resident [THREADS][PORTS];
    int groups_left;

    // status windows
    bit busy_state [THREADS];
    longint busy_from [THREADS];
    longint busy_deadline [THREADS];
    longint released [THREADS];
    longint hold_must_from [THREADS];
    longint hold_must_until [THREADS];
    longint hold_may_until [THREADS];
    longint last_txn [THREADS];
    longint capacity_since [THREADS];
    longint capacity_last [THREADS];

    // drain and replay ports
    int replay_left [THREADS];
    longint replay_from [THREADS];
    bit replay_active [THREADS];
    int drain_left [THREADS];
    bit drain_active [THREADS];
    int replay_pointer;
    int drain_pointer;

    // core copy of the configuration
    int hold_level;
    int abort_level;
    int abort_delay;
    int log_reserve;

    bit [5:0] errors_must;
    bit [5:0] errors_may;

    function new(string name);
      run_name = name;
      mismatches = 0;
      reported = 0;
      now = 0;
      hold_level = 24;
      abort_level = 12;
      abort_delay = 256;
      log_reserve = 32;
      reset();
      errors_must = 0;
      errors_may = 0;
    endfunction

    function void report(string text);
      mismatches++;
      if (reported < 40) begin
        reported++;
        $display("MISMATCH %s cycle %0d: %s", run_name, now, text);
      end
    endfunction

    function void reset();
      for (int tag = 0; tag < TAGS; tag++) begin
        references[tag] = 0;
        in_flight[tag] = 0;
        in_pool[tag] = 0;
        lost[tag] = 0;
      end
      for (int t = 0; t < THREADS; t++) begin
        for (int n = 0; n < MAP_ENTRIES; n++) begin
          spec_map[t][n] = t * MAP_ENTRIES + n;
          ret_map[t][n] = t * MAP_ENTRIES + n;
          references[t * MAP_ENTRIES + n] = 2;
        end
        in_txn[t] = 0;
        last_event[t] = -10;
        log_name[t].delete();
        log_tag[t].delete();
        queue_tag[t].delete();
        unit_epoch[t] = 0;
        last_begin[t] = -10;
        order[t].delete();
        pending_copy[t].delete();
        history[t].delete();
        resident[t][0] = 0;
        resident[t][1] = 0;
        busy_state[t] = 0;
        busy_from[t] = NEVER;
        busy_deadline[t] = NEVER;
        released[t] = -1;
        hold_must_from[t] = NEVER;
        hold_must_until[t] = -1;
        hold_may_until[t] = -1;
        last_txn[t] = -NEVER;
        capacity_since[t] = NEVER;
        capacity_last[t] = -NEVER;
        replay_left[t] = 0;
        replay_from[t] = NEVER;
        replay_active[t] = 0;
        drain_left[t] = 0;
        drain_active[t] = 0;
      end
      free_count = 0;
      for (int tag = THREADS * MAP_ENTRIES; tag < TAGS; tag++) begin
        in_pool[tag] = 1;
        free_count++;
      end
      lost_count = 0;
      processed.delete();
      groups_left = 0;
      replay_pointer = 0;
      drain_pointer = 0;
    endfunction

    // a core reset clears the core but not the sticky-flag expectations of the APB side
    function void core_reset();
      reset();
      errors_must = 0;
      errors_may = 0;
    endfunction

    function void add_reference(int tag);
      references[tag]++;
    endfunction

    function void drop_reference(int tag, string why);
      if (references[tag] <= 0)
        report($sformatf("model: tag %0d released by %s while owned by nobody", tag, why));
      else
        references[tag]--;
    endfunction

    function void release_to_pool(int tag);
      if (in_pool[tag]) begin
        errors_must[DOUBLE_FREE] = 1;
      end
      else begin
        in_pool[tag] = 1;
        free_count++;
      end
    endfunction

    function int log_count(int t);
      return log_name[t].size();
    endfunction

    // decode side

    function void accept(rat_group g);
      int t = g.thread;
      if (resident[t][1 - g.port] > 0)
        errors_may[SAME_THREAD] = 1;
      resident[t][g.port]++;
      order[t].push_back(g);
    endfunction

    function void accept_pair(rat_group first, rat_group second);
      if (first.thread == second.thread)
        errors_must[SAME_THREAD] = 1;
      accept(first);
      accept(second);
    endfunction

    function bit expect_stale(rat_group g);
      foreach (history[g.thread][i]) begin
        rat_flush record = history[g.thread][i];
        if (g.accepted <= record.cycle + 1 && g.left > record.cycle + 1 && g.epoch == record.old_epoch)
          return 1;
      end
      return 0;
    endfunction

    function bit epoch_before(int t, longint cycle);
      bit epoch = 0;
      foreach (history[t][i])
        if (history[t][i].cycle <= cycle)
          epoch = !history[t][i].old_epoch;
      return epoch;
    endfunction

    function void leave(rat_group g);
      g.has_left = 1;
      resident[g.thread][g.port]--;
      groups_left++;
    endfunction

    function void allocate(rat_group g, int s);
      int tag = g.dst_tag[s];
      if (tag < 0 || tag >= TAGS) begin
        report($sformatf("group %0d slot %0d: destination tag %0d out of range", g.id, s, tag));
        return;
      end
      if (!in_pool[tag] || references[tag] != 0) begin
        report($sformatf("group %0d thread %0d slot %0d: destination tag %0d is not free (references %0d, in flight %0d, lost %0d)",
                         g.id, g.thread, s, tag, references[tag], in_flight[tag], lost[tag]));
        return;
      end
      in_pool[tag] = 0;
      free_count--;
      in_flight[tag] = 1;
      add_reference(tag);
    endfunction

    function void process_group(rat_group g);
      int t = g.thread;
      bit stale = expect_stale(g);
      int forward [NAMES];
      if (g.stale != stale)
        report($sformatf("group %0d thread %0d port %0d accepted %0d left %0d: ren_stale %0d, expected %0d",
                         g.id, t, g.port, g.accepted, g.left, g.stale, stale));
      if (!stale && g.epoch != epoch_before(t, g.left - 2))
        report($sformatf("group %0d thread %0d epoch %0d left in cycle %0d before its flush was taken",
                         g.id, t, g.epoch, g.left));
      if (!g.hold_clear)
        report($sformatf("group %0d accepted %0d renamed although sts_rename_hold stayed 1 from acceptance to output",
                         g.id, g.accepted));
      if (!stale && !g.busy_clear)
        report($sformatf("group %0d thread %0d renamed although sts_replay_busy stayed 1 from acceptance to output",
                         g.id, t));
      for (int n = 0; n < NAMES; n++)
        forward[n] = -1;
      for (int s = 0; s < GROUP; s++) begin
        if (!g.slot_valid[s]) begin
          if (g.dst_tag[s] != 0)
            report($sformatf("group %0d slot %0d not valid: destination tag %0d, expected 0", g.id, s, g.dst_tag[s]));
          if (!stale)
            for (int k = 0; k < SOURCES; k++)
              if (g.src_tag[s][k] != 0)
                report($sformatf("group %0d slot %0d not valid: source %0d tag %0d, expected 0", g.id, s, k, g.src_tag[s][k]));
          continue;
        end
        if (!stale) begin
          for (int k = 0; k < SOURCES; k++) begin
            int expected = 0;
            int name = g.src_name[s][k];
            if (g.src_valid[s][k] && name < MAP_ENTRIES)
              expected = forward[name] >= 0 ? forward[name] : spec_map[t][name];
            if (g.src_tag[s][k] != expected)
              report($sformatf("group %0d thread %0d port %0d slot %0d source %0d (name %0d, valid %0d): tag %0d, expected %0d",
                               g.id, t, g.port, s, k, name, g.src_valid[s][k], g.src_tag[s][k], expected));
          end
        end
        if (g.dst_valid[s]) begin
          allocate(g, s);
          if (g.dst_name[s] < MAP_ENTRIES)
            forward[g.dst_name[s]] = g.dst_tag[s];
        end
      end
      if (!stale) begin
        for (int n = 0; n < MAP_ENTRIES; n++) begin
          if (forward[n] >= 0) begin
            drop_reference(spec_map[t][n], "rename");
            spec_map[t][n] = forward[n];
            add_reference(forward[n]);
          end
        end
      end
      processed.push_back(g);
    endfunction

    function void apply_copy(rat_flush record);
      int t = record.thread;
      for (int n = 0; n < MAP_ENTRIES; n++) begin
        drop_reference(spec_map[t][n], "copy");
        spec_map[t][n] = record.snapshot[n];
        add_reference(record.snapshot[n]);
      end
    endfunction

    function bit copy_blocked(int t, rat_flush record);
      foreach (order[t][i])
        if (order[t][i].has_left && order[t][i].left <= record.cycle + 1)
          return 1;
      return 0;
    endfunction

    function void process_thread(int t);
      forever begin
        if (pending_copy[t].size() > 0 && pending_copy[t][0].cycle + 1 <= now) begin
          if (order[t].size() > 0 && order[t][0].has_left && order[t][0].left <= pending_copy[t][0].cycle + 1) begin
            process_group(order[t].pop_front());
            continue;
          end
          if (!copy_blocked(t, pending_copy[t][0])) begin
            apply_copy(pending_copy[t].pop_front());
            continue;
          end
        end
        if (order[t].size() > 0 && order[t][0].has_left) begin
          process_group(order[t].pop_front());
          continue;
        end
        break;
      end
    endfunction

    // retire side

    function void squash(int tag);
      if (in_flight[tag]) begin
        in_flight[tag] = 0;
        drop_reference(tag, "squash");
        if (references[tag] != 0)
          report($sformatf("model: squashed tag %0d is still owned (%0d)", tag, references[tag]));
      end
      release_to_pool(tag);
    endfunction

    function void retire(int t, int name, int tag);
      int old;
      if (in_flight[tag]) begin
        in_flight[tag] = 0;
        drop_reference(tag, "retire");
      end

      // a name outside the map changes no map and releases its own tag
      if (name >= MAP_ENTRIES) begin
        if (!in_txn[t]) begin
          release_to_pool(tag);
        end
        else if (log_name[t].size() < LOG_DEPTH) begin
          add_reference(tag);
          log_name[t].push_back(name);
          log_tag[t].push_back(tag);
          queue_tag[t].push_back(tag);
        end
        else begin
          errors_must[LOG_OVERFLOW] = 1;
          add_reference(tag);
          lost[tag] = 1;
          lost_count++;
        end
        return;
      end
      old = ret_map[t][name];
      ret_map[t][name] = tag;
      add_reference(tag);
      if (in_txn[t]) begin
        if (log_name[t].size() < LOG_DEPTH) begin
          log_name[t].push_back(name);
          log_tag[t].push_back(old);
          queue_tag[t].push_back(old);
        end
        else begin
          errors_must[LOG_OVERFLOW] = 1;
          if (!lost[old]) begin
            lost[old] = 1;
            lost_count++;
          end
        end
      end
      else begin
        drop_reference(old, "retire");
        release_to_pool(old);
      end
    endfunction

    function void replay(int t);
      while (log_name[t].size() > 0) begin
        int name = log_name[t].pop_back();
        int old = log_tag[t].pop_back();
        int displaced;
        if (name >= MAP_ENTRIES) begin
          report($sformatf("bench: thread %0d aborts with a log entry for name %0d outside the map", t, name));
          continue;
        end
        displaced = ret_map[t][name];
        ret_map[t][name] = old;
        add_reference(old);
        drop_reference(displaced, "replay");
        release_to_pool(displaced);
      end
      while (queue_tag[t].size() > 0)
        drop_reference(queue_tag[t].pop_front(), "queue discard");
    endfunction

    function void take_flush(int t, int entries);
      rat_flush record = new();
      record.thread = t;
      record.cycle = now;
      record.old_epoch = unit_epoch[t];
      for (int n = 0; n < MAP_ENTRIES; n++)
        record.snapshot[n] = ret_map[t][n];
      unit_epoch[t] = !unit_epoch[t];
      pending_copy[t].push_back(record);
      history[t].push_back(record);
      if (history[t].size() > 16)
        void'(history[t].pop_front());
      if (busy_state[t] || busy_from[t] != NEVER)
        report($sformatf("bench: flush of thread %0d while a replay is in progress", t));
      busy_from[t] = now + 1;
      busy_deadline[t] = NEVER;
      replay_left[t] = entries;
      replay_from[t] = now + 1;
      replay_active[t] = 1;
    endfunction

    // an abort or flush that meets its thread replay-busy flips the epoch and marks stale groups, and nothing more
    function void take_stray(int t);
      rat_flush record = new();
      record.thread = t;
      record.cycle = now;
      record.old_epoch = unit_epoch[t];
      unit_epoch[t] = !unit_epoch[t];
      history[t].push_back(record);
      if (history[t].size() > 16)
        void'(history[t].pop_front());
      errors_must[EVENTS] = 1;
    endfunction

    function void apply_retire(logic [7:0] valid, logic [23:0] thread, logic [47:0] name, logic [79:0] tag,
                               logic [7:0] squash_slot, logic [7:0] begins, logic [7:0] commits,
                               logic [7:0] aborts, logic [7:0] flushes, logic [7:0] hold_seen, logic [7:0] busy_seen);
      int count [THREADS];
      for (int t = 0; t < THREADS; t++) begin
        count[t] = 0;
        if (begins[t]) begin
          if (hold_seen[t] || last_begin[t] == now - 1) begin
            errors_must[BEGIN_HELD] = 1;
          end
          else if (!in_txn[t]) begin
            in_txn[t] = 1;
            hold_must_from[t] = now + 1;
            hold_must_until[t] = NEVER;
            hold_may_until[t] = NEVER;
          end
          last_begin[t] = now;
        end
      end

      for (int i = 0; i < RETIRE_SLOTS; i++) begin
        int t;
        if (!valid[i])
          continue;
        t = int'(thread[i*3 +: 3]);
        count[t]++;
        if (count[t] > 4) begin
          errors_must[RETIRE_ERROR] = 1;
          continue;
        end
        if (squash_slot[i]) begin
          squash(int'(tag[i*10 +: 10]));
          continue;
        end
        if (busy_seen[t]) begin
          errors_must[RETIRE_ERROR] = 1;
          continue;
        end
        retire(t, int'(name[i*6 +: 6]), int'(tag[i*10 +: 10]));
      end

      for (int t = 0; t < THREADS; t++) begin
        bit commit = commits[t];
        // busy in the event's cycle, or an abort or flush of the thread, taken or not, in the cycle before
        bit stray = (aborts[t] || flushes[t]) && (busy_seen[t] || last_event[t] == now - 1);
        if (aborts[t] || flushes[t])
          last_event[t] = now;
        if (commit && aborts[t]) begin
          errors_must[EVENTS] = 1;
          commit = 0;
        end
        if (stray)
          take_stray(t);
        if (aborts[t] && !stray) begin
          int entries = log_name[t].size();
          if (in_txn[t]) begin
            replay(t);
            in_txn[t] = 0;
            hold_must_until[t] = now;
            hold_may_until[t] = NEVER;
            take_flush(t, entries);
          end
          else begin
            take_flush(t, 0);
          end
        end
        else if (flushes[t] && !stray) begin
          take_flush(t, 0);
        end
        else if (commit && in_txn[t]) begin
          int entries = queue_tag[t].size();
          while (queue_tag[t].size() > 0) begin
            int released_tag = queue_tag[t].pop_front();
            drop_reference(released_tag, "drain");
            release_to_pool(released_tag);
          end
          log_name[t].delete();
          log_tag[t].delete();
          in_txn[t] = 0;
          hold_must_until[t] = now + (entries + 3) / 4 - 1;
          if (hold_must_until[t] < now)
            hold_must_until[t] = now;
          if (entries > 0) begin
            drain_left[t] += entries;
            drain_active[t] = 1;
            hold_may_until[t] = NEVER;
          end
          else begin
            hold_may_until[t] = now + SLACK;
          end
        end
      end
    endfunction

    // two shared ports of four entries, replays first and round robin within a kind
    function void arbitrate();
      int grants = 0;
      bit granted [THREADS];
      int replay_start = replay_pointer;
      int drain_start = drain_pointer;
      for (int t = 0; t < THREADS; t++)
        granted[t] = 0;
      for (int i = 0; i < THREADS && grants < 2; i++) begin
        int t = (replay_start + i) % THREADS;
        if (replay_active[t] && replay_from[t] <= now && replay_left[t] > 0) begin
          replay_left[t] -= replay_left[t] > 4 ? 4 : replay_left[t];
          granted[t] = 1;
          grants++;
          replay_pointer = (t + 1) % THREADS;
        end
      end
      for (int i = 0; i < THREADS && grants < 2; i++) begin
        int t = (drain_start + i) % THREADS;
        if (drain_active[t] && !granted[t] && drain_left[t] > 0) begin
          drain_left[t] -= drain_left[t] > 4 ? 4 : drain_left[t];
          grants++;
          drain_pointer = (t + 1) % THREADS;
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        if (replay_active[t] && replay_from[t] <= now && replay_left[t] == 0) begin
          replay_active[t] = 0;
          busy_deadline[t] = now + 2 * SLACK;
          if (hold_may_until[t] == NEVER && !in_txn[t] && !drain_active[t])
            hold_may_until[t] = now + 2 * SLACK;
        end
        if (drain_active[t] && drain_left[t] == 0) begin
          drain_active[t] = 0;
          if (!in_txn[t])
            hold_may_until[t] = now + SLACK;
        end
      end
    endfunction

    function void end_cycle();
      arbitrate();
      for (int t = 0; t < THREADS; t++) begin
        process_thread(t);
        if (in_txn[t])
          last_txn[t] = now;
        if (in_txn[t] && !busy_state[t] && LOG_DEPTH - log_name[t].size() < log_reserve) begin
          capacity_last[t] = now;
          if (capacity_since[t] == NEVER)
            capacity_since[t] = now;
        end
        else begin
          capacity_since[t] = NEVER;
        end
      end
    endfunction

    // status checks, against the state at the end of the previous cycle
    function void observe(logic [7:0] begin_hold, logic [7:0] abort_request, logic [7:0] abort_cause,
                          logic [7:0] replay_busy, logic [7:0] thread_hold);
      int pool_requests = 0;
      for (int t = 0; t < THREADS; t++) begin
        if (!busy_state[t]) begin
          if (busy_from[t] == now) begin
            if (!replay_busy[t])
              report($sformatf("thread %0d: sts_replay_busy is 0 in the cycle after its abort or flush", t));
            busy_state[t] = 1;
          end
          else if (replay_busy[t]) begin
            report($sformatf("thread %0d: sts_replay_busy is 1 with no abort or flush in progress", t));
          end
        end
        else begin
          if (!replay_busy[t]) begin
            busy_state[t] = 0;
            busy_from[t] = NEVER;
            released[t] = now;
          end
          else if (now == busy_deadline[t]) begin
            report($sformatf("thread %0d: replay not released %0d cycles after the model finished it", t, 2 * SLACK));
          end
        end
        if (thread_hold[t] !== replay_busy[t])
          report($sformatf("thread %0d: dec_thread_hold %0d differs from sts_replay_busy %0d", t, thread_hold[t], replay_busy[t]));

        if (now >= hold_must_from[t] && now <= hold_must_until[t] && !begin_hold[t])
          report($sformatf("thread %0d: sts_begin_hold is 0 inside a transaction or at the start of its drain (cycles %0d to %0d)", t, hold_must_from[t], hold_must_until[t]));
        if (begin_hold[t] && now > hold_may_until[t] && !(now >= hold_must_from[t] && now <= hold_must_until[t])) begin
          report($sformatf("thread %0d: sts_begin_hold is 1 with no transaction or drain", t));
          hold_may_until[t] = NEVER;
        end

        if (abort_request[t]) begin
          if (!abort_cause[t])
            pool_requests++;
          if (last_txn[t] < now - REQUEST_LAG)
            report($sformatf("thread %0d: sts_abort_req with cause %0d while not in a transaction", t, abort_cause[t]));
          if (abort_cause[t] && capacity_last[t] < now - REQUEST_LAG)
            report($sformatf("thread %0d: capacity abort request while the log has %0d free entries", t,
                             LOG_DEPTH - log_name[t].size()));
        end
        if (capacity_since[t] != NEVER && now - capacity_since[t] == REQUEST_LAG && !(abort_request[t] && abort_cause[t]))
          report($sformatf("thread %0d: no capacity abort request %0d cycles after the log reached %0d entries",
                           t, REQUEST_LAG, log_name[t].size()));
      end
      if (pool_requests > 1)
        report($sformatf("%0d pool abort requests open at once", pool_requests));
    endfunction

    function bit quiet();
      for (int t = 0; t < THREADS; t++)
        if (busy_state[t] || busy_from[t] != NEVER || drain_active[t] || replay_active[t] || order[t].size() > 0)
          return 0;
      return 1;
    endfunction

    function void check_rename_hold(logic rename_hold);
      bit expected = free_count < hold_level;
      if (rename_hold !== expected)
        report($sformatf("sts_rename_hold %0d with %0d free tags and HOLD_LEVEL %0d", rename_hold, free_count, hold_level));
    endfunction

    function void check_conservation();
      int owned_free = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        if (in_pool[tag] && references[tag] != 0)
          report($sformatf("model: tag %0d in the pool but owned (%0d)", tag, references[tag]));
        if (!in_pool[tag] && references[tag] == 0 && !lost[tag])
          report($sformatf("model: tag %0d owned by nobody but not in the pool", tag));
        if (in_flight[tag])
          report($sformatf("model: tag %0d still in flight at the end", tag));
        if (in_pool[tag])
          owned_free++;
      end
      if (owned_free != free_count || free_count != FREE_TAGS - lost_count)
        report($sformatf("model: %0d tags free (counter %0d), expected %0d with %0d lost", owned_free, free_count,
                         FREE_TAGS - lost_count, lost_count));
    endfunction

    function bit [31:0] txn_bits();
      bit [31:0] value = 0;
      for (int t = 0; t < THREADS; t++)
        value[t] = in_txn[t];
      return value;
    endfunction
  endclass

endpackage
