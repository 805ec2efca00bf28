module rat_top_thread
  import rat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   rt_begin,
  input  logic [7:0]   rt_commit,
  input  logic [7:0]   rt_abort,
  input  logic [7:0]   rt_flush,
  input  logic [7:0]   event_begin,
  input  logic [7:0]   event_abort,
  input  logic [7:0]   event_flush,
  input  logic [7:0]   copy_done,
  input  logic [7:0]   drain_done,

  output logic [7:0]   busy,
  output logic [7:0]   in_txn,
  output logic [7:0]   epoch,
  output logic [7:0]   begin_held,
  output logic [7:0]   flush_now,

  output logic [7:0]   sts_begin_hold,
  output logic [7:0]   sts_replay_busy,
  output logic [7:0]   dec_thread_hold
);

  logic [7:0] draining;
  logic [7:0] replaying;
  logic [7:0] replaying_next;
  logic [7:0] stop;
  logic [7:0] txn_open;
  logic [7:0] in_txn_next;
  logic [7:0] draining_next;
  logic [7:0] busy_next;
  logic [7:0] hold;

  assign stop = rt_abort | rt_flush;
  assign txn_open = in_txn | rt_begin;
  assign in_txn_next = txn_open & ~(rt_commit | rt_abort);
  assign draining_next = (draining & ~drain_done) | (txn_open & rt_commit);
  assign busy_next = (busy & ~copy_done) | stop;
  assign replaying_next = (replaying & ~copy_done) | (txn_open & rt_abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_txn <= '0;
      draining <= '0;
      busy <= '0;
      replaying <= '0;
      epoch <= '0;
      hold <= '0;
      begin_held <= '0;
    end
    else begin
      in_txn <= in_txn_next;
      draining <= draining_next;
      busy <= busy_next;
      replaying <= replaying_next;
      epoch <= epoch ^ flush_now;
      hold <= in_txn_next | draining_next | replaying_next;
      begin_held <= sts_begin_hold;
    end
  end

  // status one gate after registers, the taken R1 event covering the first cycle
  assign flush_now = event_abort | event_flush;
  assign sts_begin_hold = hold | event_begin;
  assign sts_replay_busy = busy | stop;
  assign dec_thread_hold = busy | stop;

endmodule
