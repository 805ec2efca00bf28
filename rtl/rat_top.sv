module rat_top
  import rat_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out,

  // decode: two group ports, port p slot s at index 4p+s
  input  logic [1:0]   dec_valid,
  input  logic [5:0]   dec_thread,
  input  logic [1:0]   dec_epoch,
  input  logic [7:0]   dec_slot_valid,
  input  logic [7:0]   dec_dst_valid,
  input  logic [47:0]  dec_dst_name,
  input  logic [23:0]  dec_src_valid,
  input  logic [143:0] dec_src_name,
  output logic [1:0]   dec_ready,
  output logic [7:0]   dec_thread_hold,

  // renamed groups to the scheduler
  output logic [1:0]   ren_valid,
  output logic [5:0]   ren_thread,
  output logic [1:0]   ren_epoch,
  output logic [1:0]   ren_stale,
  output logic [7:0]   ren_slot_valid,
  output logic [7:0]   ren_dst_valid,
  output logic [79:0]  ren_dst_tag,
  output logic [239:0] ren_src_tag,
  input  logic [1:0]   ren_ready,

  // retire: eight slots, and per-thread transaction events
  input  logic [7:0]   ret_valid,
  input  logic [23:0]  ret_thread,
  input  logic [47:0]  ret_name,
  input  logic [79:0]  ret_tag,
  input  logic [7:0]   ret_squash,
  input  logic [7:0]   ret_begin,
  input  logic [7:0]   ret_commit,
  input  logic [7:0]   ret_abort,
  input  logic [7:0]   ret_flush,

  // status to retire
  output logic [7:0]   sts_begin_hold,
  output logic [7:0]   sts_abort_req,
  output logic [7:0]   sts_abort_cause,
  output logic [7:0]   sts_replay_busy,
  output logic         sts_rename_hold,

  // APB4 completer
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic         core_reset_n;
  logic         apb_reset_n;

  // decode input stage
  logic [1:0]   accept;
  logic [1:0]   go;
  logic         tag_wait;
  logic         refill_none;
  logic [1:0]   head_valid;
  logic [1:0]   head_stale;
  logic [3:0]   head_age;
  logic [5:0]   head_thread;
  logic [1:0]   head_epoch;
  logic [7:0]   head_slot_valid;
  logic [7:0]   head_dst_valid;
  logic [23:0]  head_src_valid;
  logic [47:0]  head_dst_name;
  logic [143:0] head_src_name;
  logic [5:0]   head_dst_count;
  logic [9:0]   head_dst_before;
  logic [1:0]   skid_valid;
  logic [5:0]   skid_thread;
  logic [3:0]   port_count;

  // rename and tag pool
  logic [1:0]   stale_now;
  logic [1:0]   credit_ok;
  logic         tags_for0;
  logic         tags_for1;
  logic         tags_for_both;
  logic [79:0]  dst_tag;
  logic [15:0]  lane_valid;
  logic [159:0] lane_tag;
  logic [9:0]   free_count;
  logic         double_free;
  logic         same_thread_error;
  logic         rename_hold;

  // slice boundary
  logic [7:0]   rn_valid;
  logic [7:0]   rn_stale;
  logic [31:0]  rn_dst_valid;
  logic [191:0] rn_dst_name;
  logic [319:0] rn_dst_tag;
  logic [575:0] rn_src_name;
  logic [959:0] rn_src_tag;
  logic [63:0]  rt_valid;
  logic [47:0]  rt_name;
  logic [79:0]  rt_tag;
  logic [7:0]   rt_begin;
  logic [7:0]   rt_commit;
  logic [7:0]   rt_abort;
  logic [7:0]   rt_flush;
  logic [63:0]  fr_valid;
  logic [639:0] fr_tag;
  logic [7:0]   dr_req;
  logic [7:0]   dr_replay;
  logic [7:0]   dr_grant;
  logic [31:0]  dr_valid;
  logic [319:0] dr_tag;
  logic [79:0]  st_log_count;
  logic [7:0]   st_txn;
  logic [7:0]   st_busy;
  logic [7:0]   st_copy_done;
  logic [7:0]   st_draining;
  logic [7:0]   st_drain_done;
  logic [7:0]   st_log_overflow;
  logic [31:0]  slice_scan_out;
  logic [9:0]   top_chain_tail;

  // retire and thread state
  logic [7:0]   event_begin;
  logic [7:0]   event_abort;
  logic [7:0]   event_flush;
  logic [7:0]   squash_valid;
  logic [79:0]  squash_tag;
  logic         begin_held_error;
  logic         retire_error;
  logic         events_error;
  logic [7:0]   busy;
  logic [7:0]   in_txn;
  logic [7:0]   thread_epoch;
  logic [7:0]   begin_held;
  logic [7:0]   flush_now;
  logic [79:0]  log_count;

  // configuration and status crossing
  logic         request;
  logic [1:0]   command;
  logic [3:0]   select;
  logic [5:0]   clear_mask;
  logic         acknowledge;
  logic [31:0]  snapshot;
  logic         config_valid;
  logic [9:0]   apb_hold_level;
  logic [9:0]   apb_abort_level;
  logic [15:0]  apb_abort_delay;
  logic [9:0]   apb_log_reserve;
  logic [9:0]   hold_level;
  logic [9:0]   abort_level;
  logic [15:0]  abort_delay;
  logic [9:0]   log_reserve;

  // resets
  rat_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  rat_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  // D1 decode input register per port
  for (genvar p = 0; p < PORTS; p++) begin : gen_decode
    rat_top_decode_port u_decode (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .config_valid    (config_valid),
      .dec_valid       (dec_valid[p]),
      .dec_thread      (dec_thread[p*3 +: 3]),
      .dec_epoch       (dec_epoch[p]),
      .dec_slot_valid  (dec_slot_valid[p*4 +: 4]),
      .dec_dst_valid   (dec_dst_valid[p*4 +: 4]),
      .dec_dst_name    (dec_dst_name[p*24 +: 24]),
      .dec_src_valid   (dec_src_valid[p*12 +: 12]),
      .dec_src_name    (dec_src_name[p*72 +: 72]),
      .dec_ready       (dec_ready[p]),
      .accept          (accept[p]),
      .flush_now       (flush_now),
      .thread_epoch    (thread_epoch),
      .go              (go[p]),
      .other_go        (go[1-p]),
      .other_count     (port_count[(1-p)*2 +: 2]),
      .other_accept    (accept[1-p]),
      .older_on_tie    (1'(p)),
      .head_valid      (head_valid[p]),
      .head_stale      (head_stale[p]),
      .head_age        (head_age[p*2 +: 2]),
      .head_thread     (head_thread[p*3 +: 3]),
      .head_epoch      (head_epoch[p]),
      .head_slot_valid (head_slot_valid[p*4 +: 4]),
      .head_dst_valid  (head_dst_valid[p*4 +: 4]),
      .head_src_valid  (head_src_valid[p*12 +: 12]),
      .head_dst_name   (head_dst_name[p*24 +: 24]),
      .head_src_name   (head_src_name[p*72 +: 72]),
      .head_dst_count  (head_dst_count[p*3 +: 3]),
      .head_dst_before (head_dst_before[p*5 +: 5]),
      .skid_valid      (skid_valid[p]),
      .skid_thread     (skid_thread[p*3 +: 3]),
      .count           (port_count[p*2 +: 2])
    );
  end

  // D2 wait decision and steering
  rat_top_rename u_rename (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .head_valid        (head_valid),
    .head_stale        (head_stale),
    .head_age          (head_age),
    .head_thread       (head_thread),
    .head_epoch        (head_epoch),
    .head_dst_valid    (head_dst_valid),
    .head_dst_name     (head_dst_name),
    .head_src_name     (head_src_name),
    .skid_valid        (skid_valid),
    .skid_thread       (skid_thread),
    .busy              (busy),
    .flush_now         (flush_now),
    .thread_epoch      (thread_epoch),
    .credit_ok         (credit_ok),
    .rename_hold       (rename_hold),
    .tags_for0         (tags_for0),
    .tags_for1         (tags_for1),
    .tags_for_both     (tags_for_both),
    .dst_tag           (dst_tag),
    .go                (go),
    .tag_wait          (tag_wait),
    .stale_now         (stale_now),
    .rn_valid          (rn_valid),
    .rn_stale          (rn_stale),
    .rn_dst_valid      (rn_dst_valid),
    .rn_dst_name       (rn_dst_name),
    .rn_dst_tag        (rn_dst_tag),
    .rn_src_name       (rn_src_name),
    .same_thread_error (same_thread_error)
  );

  rat_top_pool u_pool (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .go            (go),
    .dst_count     (head_dst_count),
    .dst_before    (head_dst_before),
    .dst_valid     (head_dst_valid),
    .tags_for0     (tags_for0),
    .tags_for1     (tags_for1),
    .tags_for_both (tags_for_both),
    .dst_tag       (dst_tag),
    .refill_none   (refill_none),
    .lane_valid    (lane_valid),
    .lane_tag      (lane_tag),
    .free_count    (free_count),
    .double_free   (double_free)
  );

  // D4 side pipeline, output queue and ren_ registers per port
  for (genvar p = 0; p < PORTS; p++) begin : gen_output
    rat_top_output_port u_output (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .go             (go[p]),
      .stale_now      (stale_now[p]),
      .thread         (head_thread[p*3 +: 3]),
      .epoch          (head_epoch[p]),
      .slot_valid     (head_slot_valid[p*4 +: 4]),
      .dst_valid      (head_dst_valid[p*4 +: 4]),
      .src_valid      (head_src_valid[p*12 +: 12]),
      .dst_tag        (dst_tag[p*40 +: 40]),
      .credit_ok      (credit_ok[p]),
      .flush_now      (flush_now),
      .thread_epoch   (thread_epoch),
      .rn_src_tag     (rn_src_tag),
      .ren_valid      (ren_valid[p]),
      .ren_thread     (ren_thread[p*3 +: 3]),
      .ren_epoch      (ren_epoch[p]),
      .ren_stale      (ren_stale[p]),
      .ren_slot_valid (ren_slot_valid[p*4 +: 4]),
      .ren_dst_valid  (ren_dst_valid[p*4 +: 4]),
      .ren_dst_tag    (ren_dst_tag[p*40 +: 40]),
      .ren_src_tag    (ren_src_tag[p*120 +: 120]),
      .ren_ready      (ren_ready[p])
    );
  end

  // R1 retire input stage and slot masks
  rat_top_retire u_retire (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .ret_valid        (ret_valid),
    .ret_thread       (ret_thread),
    .ret_name         (ret_name),
    .ret_tag          (ret_tag),
    .ret_squash       (ret_squash),
    .ret_begin        (ret_begin),
    .ret_commit       (ret_commit),
    .ret_abort        (ret_abort),
    .ret_flush        (ret_flush),
    .replay_busy      (sts_replay_busy),
    .begin_held       (begin_held),
    .rt_valid         (rt_valid),
    .rt_name          (rt_name),
    .rt_tag           (rt_tag),
    .rt_begin         (rt_begin),
    .rt_commit        (rt_commit),
    .rt_abort         (rt_abort),
    .rt_flush         (rt_flush),
    .event_begin      (event_begin),
    .event_abort      (event_abort),
    .event_flush      (event_flush),
    .squash_valid     (squash_valid),
    .squash_tag       (squash_tag),
    .begin_held_error (begin_held_error),
    .retire_error     (retire_error),
    .events_error     (events_error)
  );

  rat_top_thread u_thread (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .rt_begin        (rt_begin),
    .rt_commit       (rt_commit),
    .rt_abort        (rt_abort),
    .rt_flush        (rt_flush),
    .event_begin     (event_begin),
    .event_abort     (event_abort),
    .event_flush     (event_flush),
    .copy_done       (st_copy_done),
    .drain_done      (st_drain_done),
    .busy            (busy),
    .in_txn          (in_txn),
    .epoch           (thread_epoch),
    .begin_held      (begin_held),
    .flush_now       (flush_now),
    .sts_begin_hold  (sts_begin_hold),
    .sts_replay_busy (sts_replay_busy),
    .dec_thread_hold (dec_thread_hold)
  );

  // R4 free lanes into the pool
  rat_top_free u_free (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .fr_valid     (fr_valid),
    .fr_tag       (fr_tag),
    .squash_valid (squash_valid),
    .squash_tag   (squash_tag),
    .dr_req       (dr_req),
    .dr_replay    (dr_replay),
    .dr_grant     (dr_grant),
    .dr_valid     (dr_valid),
    .dr_tag       (dr_tag),
    .lane_valid   (lane_valid),
    .lane_tag     (lane_tag)
  );

  rat_top_control u_control (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .config_valid    (config_valid),
    .hold_level      (hold_level),
    .abort_level     (abort_level),
    .abort_delay     (abort_delay),
    .log_reserve     (log_reserve),
    .free_count      (free_count),
    .st_log_count    (st_log_count),
    .in_txn          (in_txn),
    .tag_wait        (tag_wait),
    .refill_none     (refill_none),
    .busy            (busy),
    .rt_commit       (rt_commit),
    .rt_abort        (rt_abort),
    .rt_flush        (rt_flush),
    .copy_done       (st_copy_done),
    .rename_hold     (rename_hold),
    .log_count       (log_count),
    .sts_abort_req   (sts_abort_req),
    .sts_abort_cause (sts_abort_cause)
  );

  assign sts_rename_hold = rename_hold;

  // slices
  for (genvar t = 0; t < THREADS; t++) begin : gen_slice
    rat_slice u_slice (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[t*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out        (slice_scan_out[t*SLICE_CHAINS +: SLICE_CHAINS]),
      .slice_thread    (3'(t)),
      .rn_valid        (rn_valid[t]),
      .rn_stale        (rn_stale[t]),
      .rn_dst_valid    (rn_dst_valid[t*4 +: 4]),
      .rn_dst_name     (rn_dst_name[t*24 +: 24]),
      .rn_dst_tag      (rn_dst_tag[t*40 +: 40]),
      .rn_src_name     (rn_src_name[t*72 +: 72]),
      .rn_src_tag      (rn_src_tag[t*120 +: 120]),
      .rt_valid        (rt_valid[t*8 +: 8]),
      .rt_name         (rt_name),
      .rt_tag          (rt_tag),
      .rt_begin        (rt_begin[t]),
      .rt_commit       (rt_commit[t]),
      .rt_abort        (rt_abort[t]),
      .rt_flush        (rt_flush[t]),
      .fr_valid        (fr_valid[t*8 +: 8]),
      .fr_tag          (fr_tag[t*80 +: 80]),
      .dr_req          (dr_req[t]),
      .dr_replay       (dr_replay[t]),
      .dr_grant        (dr_grant[t]),
      .dr_valid        (dr_valid[t*4 +: 4]),
      .dr_tag          (dr_tag[t*40 +: 40]),
      .st_log_count    (st_log_count[t*10 +: 10]),
      .st_txn          (st_txn[t]),
      .st_busy         (st_busy[t]),
      .st_copy_done    (st_copy_done[t]),
      .st_draining     (st_draining[t]),
      .st_drain_done   (st_drain_done[t]),
      .st_log_overflow (st_log_overflow[t])
    );
  end

  // APB registers and the crossing to the core domain
  rat_apb_regs u_apb_regs (
    .pclk         (pclk),
    .apb_reset_n  (apb_reset_n),
    .scan_en      (scan_en),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_reset_n (core_reset_n),
    .config_valid (config_valid),
    .acknowledge  (acknowledge),
    .snapshot     (snapshot),
    .request      (request),
    .command      (command),
    .select       (select),
    .clear_mask   (clear_mask),
    .hold_level   (apb_hold_level),
    .abort_level  (apb_abort_level),
    .abort_delay  (apb_abort_delay),
    .log_reserve  (apb_log_reserve)
  );

  rat_apb_core u_apb_core (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .apb_reset_n     (apb_reset_n),
    .request         (request),
    .command         (command),
    .select          (select),
    .clear_mask      (clear_mask),
    .apb_hold_level  (apb_hold_level),
    .apb_abort_level (apb_abort_level),
    .apb_abort_delay (apb_abort_delay),
    .apb_log_reserve (apb_log_reserve),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot),
    .config_valid    (config_valid),
    .hold_level      (hold_level),
    .abort_level     (abort_level),
    .abort_delay     (abort_delay),
    .log_reserve     (log_reserve),
    .error_set       ({events_error, retire_error, double_free, |st_log_overflow,
                       begin_held_error, same_thread_error}),
    .free_count      (free_count),
    .in_txn          (st_txn),
    .draining        (st_draining),
    .replay_busy     (sts_replay_busy),
    .log_count       (log_count)
  );

  // scan outputs stay 0 outside test mode, and the top's own chain tails are 0 until the layout
  // stitches those chains
  assign top_chain_tail = '0;
  assign scan_out = {top_chain_tail, slice_scan_out} & {CHAINS{test_mode}};

endmodule
