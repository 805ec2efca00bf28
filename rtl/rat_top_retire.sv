module rat_top_retire
  import rat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   ret_valid,
  input  logic [23:0]  ret_thread,
  input  logic [47:0]  ret_name,
  input  logic [79:0]  ret_tag,
  input  logic [7:0]   ret_squash,
  input  logic [7:0]   ret_begin,
  input  logic [7:0]   ret_commit,
  input  logic [7:0]   ret_abort,
  input  logic [7:0]   ret_flush,

  input  logic [7:0]   replay_busy,
  input  logic [7:0]   begin_held,

  output logic [63:0]  rt_valid,
  output logic [47:0]  rt_name,
  output logic [79:0]  rt_tag,
  output logic [7:0]   rt_begin,
  output logic [7:0]   rt_commit,
  output logic [7:0]   rt_abort,
  output logic [7:0]   rt_flush,

  output logic [7:0]   event_begin,
  output logic [7:0]   event_abort,
  output logic [7:0]   event_flush,

  output logic [7:0]   squash_valid,
  output logic [79:0]  squash_tag,

  output logic         begin_held_error,
  output logic         retire_error,
  output logic         events_error
);

  logic [7:0]  valid;
  logic [7:0]  event_commit;
  logic [23:0] thread;
  logic [7:0]  squash;
  logic [2:0]  slot_thread [RETIRE];
  logic [7:0]  first_four;
  logic [7:0]  squash_now;
  logic [79:0] squash_now_tag;
  logic [7:0]  squash_late;
  logic [79:0] squash_late_tag;
  logic        retire_bad;
  logic [7:0]  event_stray;
  logic [7:0]  abort_taken;
  logic [7:0]  flush_taken;
  logic [7:0]  slot_busy;

  // R1 registers, retire inputs straight in
  // slots are judged by the replay-busy status of their own cycle on ret_; an abort or flush also by the thread's
  // abort or flush of the cycle before, taken or not, which that status does not yet show
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      slot_busy <= '0;
      event_begin <= '0;
      event_commit <= '0;
      event_abort <= '0;
      event_flush <= '0;
      event_stray <= '0;
      abort_taken <= '0;
      flush_taken <= '0;
    end
    else begin
      valid <= ret_valid;
      slot_busy <= replay_busy;
      event_begin <= ret_begin;
      event_commit <= ret_commit;
      event_abort <= ret_abort;
      event_flush <= ret_flush;
      event_stray <= (ret_abort | ret_flush) & (replay_busy | event_abort | event_flush);
      abort_taken <= ret_abort & ~(replay_busy | event_abort | event_flush);
      flush_taken <= ret_flush & ~ret_abort & ~(replay_busy | event_abort | event_flush);
    end
  end

  always_ff @(posedge clk) begin
    thread <= ret_thread;
    rt_name <= ret_name;
    rt_tag <= ret_tag;
    squash <= ret_squash;
  end

  // slots beyond the fourth of one thread are ignored
  always_comb begin
    for (int i = 0; i < RETIRE; i++) begin
      logic [2:0] earlier;
      slot_thread[i] = thread[i*3 +: 3];
      earlier = '0;
      for (int j = 0; j < i; j++) begin
        if (valid[j] && thread[j*3 +: 3] == thread[i*3 +: 3]) begin
          earlier = earlier + 3'd1;
        end
      end
      first_four[i] = earlier < 3'd4;
    end
  end

  // slot masks per slice
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < RETIRE; i++) begin
        rt_valid[t*RETIRE+i] = valid[i] & (slot_thread[i] == 3'(t)) & !squash[i] & first_four[i] & !slot_busy[t];
      end
    end
  end

  always_comb begin
    retire_bad = 1'b0;
    for (int i = 0; i < RETIRE; i++) begin
      squash_now[i] = valid[i] & squash[i] & first_four[i];
      squash_now_tag[i*TAG_W +: TAG_W] = squash_now[i] ? rt_tag[i*TAG_W +: TAG_W] : '0;
      retire_bad = retire_bad | (valid[i] & (!first_four[i] | (!squash[i] & slot_busy[slot_thread[i]])));
    end
  end

  // held begins are dropped, and an abort overrides a commit or flush of its thread
  // an abort or flush that meets its thread replay-busy, or follows the thread's abort or flush of the cycle before,
  // goes no further than the epoch and stale marks
  assign rt_begin = event_begin & ~begin_held;
  assign rt_commit = event_commit & ~event_abort;
  assign rt_abort = abort_taken;
  assign rt_flush = flush_taken;

  // squash lanes meet the slices' free lanes two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_late <= '0;
      squash_valid <= '0;
      squash_late_tag <= '0;
      squash_tag <= '0;
    end
    else begin
      squash_late <= squash_now;
      squash_valid <= squash_late;
      squash_late_tag <= squash_now_tag;
      squash_tag <= squash_late_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_held_error <= 1'b0;
      retire_error <= 1'b0;
      events_error <= 1'b0;
    end
    else begin
      begin_held_error <= |(event_begin & begin_held);
      retire_error <= retire_bad;
      events_error <= |(event_commit & event_abort) | |event_stray;
    end
  end

endmodule
