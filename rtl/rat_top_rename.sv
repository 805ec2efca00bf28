module rat_top_rename
  import rat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   head_valid,
  input  logic [1:0]   head_stale,
  input  logic [3:0]   head_age,
  input  logic [5:0]   head_thread,
  input  logic [1:0]   head_epoch,
  input  logic [7:0]   head_dst_valid,
  input  logic [47:0]  head_dst_name,
  input  logic [143:0] head_src_name,
  input  logic [1:0]   skid_valid,
  input  logic [5:0]   skid_thread,

  input  logic [7:0]   busy,
  input  logic [7:0]   flush_now,
  input  logic [7:0]   thread_epoch,
  input  logic [1:0]   credit_ok,
  input  logic         rename_hold,

  input  logic         tags_for0,
  input  logic         tags_for1,
  input  logic         tags_for_both,
  input  logic [79:0]  dst_tag,

  output logic [1:0]   go,
  output logic         tag_wait,
  output logic [1:0]   stale_now,

  output logic [7:0]   rn_valid,
  output logic [7:0]   rn_stale,
  output logic [31:0]  rn_dst_valid,
  output logic [191:0] rn_dst_name,
  output logic [319:0] rn_dst_tag,
  output logic [575:0] rn_src_name,

  output logic         same_thread_error
);

  logic [2:0] thread [PORTS];
  logic [2:0] skid [PORTS];
  logic [1:0] age [PORTS];
  logic [1:0] epoch_differs;
  logic [1:0] held;
  logic [1:0] older_same;
  logic [1:0] ready;
  logic       same_thread;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      thread[p] = head_thread[p*3 +: 3];
      skid[p] = skid_thread[p*3 +: 3];
      age[p] = head_age[p*2 +: 2];
    end
  end

  // wait conditions of each port head
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      epoch_differs[p] = head_epoch[p] != thread_epoch[thread[p]];
      stale_now[p] = head_stale[p] | (flush_now[thread[p]] & !epoch_differs[p]);
      held[p] = !stale_now[p] & (busy[thread[p]] | flush_now[thread[p]] | epoch_differs[p]);
      older_same[p] = ((age[p] != 2'd0) & head_valid[1-p] & (thread[1-p] == thread[p]))
                    | ((age[p] == 2'd2) & skid_valid[1-p] & (skid[1-p] == thread[p]));
      ready[p] = head_valid[p] & !held[p] & !older_same[p] & credit_ok[p] & !rename_hold;
    end
  end

  // port 0 counts first against the prefetched tags
  assign go[0] = ready[0] & tags_for0;
  assign go[1] = ready[1] & (go[0] ? tags_for_both : tags_for1);

  // a head that could go alone but for its tags
  assign tag_wait = (ready[0] & !tags_for0) | (ready[1] & !tags_for1);

  // steering to the slice of the group's thread
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic match0;
      logic match1;
      logic use1;
      match0 = head_valid[0] & (thread[0] == 3'(t));
      match1 = head_valid[1] & (thread[1] == 3'(t));
      use1 = match1 & (!match0 | (age[0] != 2'd0));
      rn_valid[t] = (go[0] & match0) | (go[1] & match1);
      if (use1) begin
        rn_stale[t] = stale_now[1];
        rn_dst_valid[t*4 +: 4] = head_dst_valid[4 +: 4];
        rn_dst_name[t*24 +: 24] = head_dst_name[24 +: 24];
        rn_dst_tag[t*40 +: 40] = dst_tag[40 +: 40];
        rn_src_name[t*72 +: 72] = head_src_name[72 +: 72];
      end
      else begin
        rn_stale[t] = stale_now[0];
        rn_dst_valid[t*4 +: 4] = head_dst_valid[0 +: 4];
        rn_dst_name[t*24 +: 24] = head_dst_name[0 +: 24];
        rn_dst_tag[t*40 +: 40] = dst_tag[0 +: 40];
        rn_src_name[t*72 +: 72] = head_src_name[0 +: 72];
      end
    end
  end

  // both ports holding one thread
  assign same_thread = (head_valid[0] & head_valid[1] & (thread[0] == thread[1]))
                     | (head_valid[0] & skid_valid[1] & (thread[0] == skid[1]))
                     | (skid_valid[0] & head_valid[1] & (skid[0] == thread[1]))
                     | (skid_valid[0] & skid_valid[1] & (skid[0] == skid[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_thread_error <= 1'b0;
    end
    else begin
      same_thread_error <= same_thread;
    end
  end

endmodule
