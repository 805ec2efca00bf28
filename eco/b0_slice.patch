--- a/rtl/rat_slice.sv
+++ b/rtl/rat_slice.sv
@@ -80,7 +80,7 @@
   logic                          queue_read_valid;
   logic [GROUP-1:0]              queue_read_mask;
   logic [GROUP*TAG_W-1:0]        queue_read_tag;
-  logic [OCC_W-1:0]              queue_count;
+  logic                          drain_pending;
   logic                          queue_overflow;
 
   // scan chains are stitched in the layout
@@ -192,12 +192,14 @@
     .push_valid   (push_valid),
     .push_tag     (push_tag),
     .discard      (queue_discard),
+    .save         (log_drop),
+    .log_full     (st_log_count[OCC_W-1]),
     .read_request (queue_read_request),
     .read_accept  (queue_read_accept),
     .read_valid   (queue_read_valid),
     .read_mask    (queue_read_mask),
     .read_tag     (queue_read_tag),
-    .count        (queue_count),
+    .drain_pending (drain_pending),
     .overflow     (queue_overflow)
   );
 
@@ -206,16 +208,16 @@
     .rst_n              (reset_n),
     .scan_en            (scan_en),
     .commit_start       (commit_start),
+    .commit_save        (log_drop),
     .abort_start        (abort_start),
     .push_pending       (|push_valid),
-    .retire_push        (retire_push),
     .log_count          (st_log_count),
     .log_pop_accept     (log_pop_accept),
     .log_read_valid     (log_read_valid),
     .replay_active      (replay_active),
     .displaced_valid    (displaced_valid),
     .displaced_tag      (displaced_tag),
-    .queue_count        (queue_count),
+    .drain_pending      (drain_pending),
     .queue_read_accept  (queue_read_accept),
     .queue_read_valid   (queue_read_valid),
     .queue_read_mask    (queue_read_mask),
--- a/rtl/rat_slice_queue.sv
+++ b/rtl/rat_slice_queue.sv
@@ -7,12 +7,14 @@
   input  logic [GROUP-1:0]          push_valid,
   input  logic [GROUP*TAG_W-1:0]    push_tag,
   input  logic                      discard,
+  input  logic                      save,
+  input  logic                      log_full,
   input  logic                      read_request,
   output logic                      read_accept,
   output logic                      read_valid,
   output logic [GROUP-1:0]          read_mask,
   output logic [GROUP*TAG_W-1:0]    read_tag,
-  output logic [OCC_W-1:0]          count,
+  output logic                      drain_pending,
   output logic                      overflow
 );
 
@@ -21,6 +23,9 @@
 
   logic [PTR_W-1:0]               head;
   logic [PTR_W-1:0]               tail;
+  logic [PTR_W-1:0]               saved_tail;
+  logic [PTR_W-1:0]               tail_next;
+  logic [OCC_W-1:0]               count;
 
   logic [GROUP-1:0][TAG_W-1:0]    lane_tag;
   logic [GROUP-1:0][TAG_W-1:0]    staging;
@@ -37,8 +42,12 @@
   logic [SLOT_W-1:0]              head_slot;
   logic [WORD_ADDR_W-1:0]         head_word;
   logic [WORD_ADDR_W-1:0]         tail_word;
-  logic [2:0]                     count_low;
-  logic                           last_word;
+  logic [SLOT_W-1:0]              saved_slot;
+  logic [WORD_ADDR_W-1:0]         saved_word;
+  logic                           saved_staged;
+  logic                           committed_full;
+  logic                           reload;
+  logic                           ends_inside;
   logic                           word_staged;
   logic [2:0]                     taken;
   logic [GROUP-1:0]               word_mask;
@@ -54,7 +63,8 @@
   assign head_slot = head[SLOT_W-1:0];
   assign head_word = head[SLOT_W +: WORD_ADDR_W];
   assign tail_word = tail[SLOT_W +: WORD_ADDR_W];
-  assign count_low = count[2:0];
+  assign saved_slot = saved_tail[SLOT_W-1:0];
+  assign saved_word = saved_tail[SLOT_W +: WORD_ADDR_W];
 
   // pushes kept below the 512-entry limit
   always_comb begin
@@ -75,11 +85,16 @@
       write_word[e] = {PAD_W'(0), SLOT_W'(e) < tail_slot ? staging[e] : lane_tag[lane[e]]};
       staging_next[e] = kept[lane[e]] ? lane_tag[lane[e]] : staging[e];
     end
+
+    // a reload brings back the entries below the saved tail, which never reach the last position
+    for (int e = 0; e < GROUP - 1; e++)
+      if (reload)
+        staging_next[e] = memory_word[e*ENTRY_W +: TAG_W];
   end
 
   rat_clock_gate u_staging_gate (
     .clk       (clk),
-    .enable    (|kept),
+    .enable    (|kept || reload),
     .scan_en   (scan_en),
     .gated_clk (staging_clk)
   );
@@ -88,44 +103,80 @@
     staging <= staging_next;
   end
 
-  // drain reads the word at the head, the last one possibly from staging
+  // committed entries run from the head to the saved tail, and a full queue at the saved tail is committed
+  // unless the open transaction has filled it, which fills the log as well
+  assign committed_full = count[OCC_W-1] && head == saved_tail && !log_full;
+  assign drain_pending = committed_full || head != saved_tail;
+
+  // staging still holds the saved tail's word until the transaction's pushes fill it
+  assign saved_staged = tail_word == saved_word && tail_slot >= saved_slot;
+
+  // drain reads the word at the head, the last one possibly from staging; the drain ends inside that word when
+  // the saved tail lies in it at or after the head and before its last position
   always_comb begin
-    last_word = count <= OCC_W'(GROUP - head_slot);
-    word_staged = last_word && tail_slot != '0;
-    taken = last_word ? count_low : 3'(GROUP - head_slot);
+    ends_inside = !committed_full && saved_word == head_word && saved_slot >= head_slot && saved_slot != '0;
+    word_staged = ends_inside && saved_staged;
+    taken = ends_inside ? 3'(saved_slot - head_slot) : 3'(GROUP - head_slot);
     for (int e = 0; e < GROUP; e++) begin
-      word_mask[e] = SLOT_W'(e) >= head_slot && (!last_word || 3'(e) < 3'(head_slot) + count_low);
+      word_mask[e] = SLOT_W'(e) >= head_slot && (!ends_inside || SLOT_W'(e) < saved_slot);
     end
   end
 
-  assign read_accept = read_request && !(|push_valid) && !discard && count != '0;
+  // only a push that completes a word takes the macro, so a drain read can share its cycle with a push into
+  // staging, and head, tail and count then move together
+  assign read_accept = read_request && !complete && !discard && drain_pending;
+
+  // an abort returns the tail to the saved tail and keeps the committed entries
+  always_comb begin
+    if (discard)
+      tail_next = saved_tail;
+    else
+      tail_next = tail + PTR_W'(kept_count);
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       head <= '0;
-      tail <= '0;
       count <= '0;
     end
     else if (discard) begin
-      tail <= head;
-      count <= '0;
+      count <= {committed_full, saved_tail - head};
     end
     else if (read_accept) begin
       head <= head + PTR_W'(taken);
-      count <= count - OCC_W'(taken);
+      count <= count + OCC_W'(kept_count) - OCC_W'(taken);
     end
     else begin
-      tail <= tail + PTR_W'(kept_count);
       count <= count + OCC_W'(kept_count);
     end
   end
 
   always_ff @(posedge clk) begin
+    if (!rst_n)
+      tail <= '0;
+    else
+      tail <= tail_next;
+  end
+
+  // the commit's last pushes arrive with save, which never meets a discard, so the next tail is the tail after them
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saved_tail <= '0;
+    end
+    else if (save) begin
+      saved_tail <= tail_next;
+    end
+  end
+
+  // the abort reads the saved tail's word back in its own cycle when pushes have moved staging on
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_valid <= 1'b0;
+      reload <= 1'b0;
     end
     else begin
       read_valid <= read_accept;
+      reload <= discard && saved_slot != '0 && !saved_staged;
     end
   end
 
@@ -142,11 +193,11 @@
     end
   end
 
-  // queue macro port: pushes and drain reads never meet in this revision
+  // queue macro port: a full word first, then the abort's reload, then a drain read
   always_comb begin
     memory_write = complete;
-    memory_enable = complete || (read_accept && !word_staged);
-    memory_address = complete ? tail_word : head_word;
+    memory_enable = complete || discard || (read_accept && !word_staged);
+    memory_address = complete ? tail_word : discard ? saved_word : head_word;
   end
 
   rat_sram_128x64 u_memory (
--- a/rtl/rat_slice_release.sv
+++ b/rtl/rat_slice_release.sv
@@ -5,16 +5,16 @@
   input  logic                      rst_n,
   input  logic                      scan_en,
   input  logic                      commit_start,
+  input  logic                      commit_save,
   input  logic                      abort_start,
   input  logic                      push_pending,
-  input  logic                      retire_push,
   input  logic [OCC_W-1:0]          log_count,
   input  logic                      log_pop_accept,
   input  logic                      log_read_valid,
   input  logic                      replay_active,
   input  logic [GROUP-1:0]          displaced_valid,
   input  logic [GROUP*TAG_W-1:0]    displaced_tag,
-  input  logic [OCC_W-1:0]          queue_count,
+  input  logic                      drain_pending,
   input  logic                      queue_read_accept,
   input  logic                      queue_read_valid,
   input  logic [GROUP-1:0]          queue_read_mask,
@@ -86,10 +86,11 @@
     end
   end
 
-  // drain
-  assign queue_read_request = draining && queue_count != '0 && room;
+  // drain, paused by a replay so that the two never write the ready words in one cycle; the commit's
+  // entries count as committed from the cycle after commit_save
+  assign queue_read_request = draining && drain_pending && room && !replaying;
   assign drain_active = draining || commit_start;
-  assign drain_idle = queue_count == '0 && !push_pending && !retire_push && !queue_read_valid && !drain_in_fifo;
+  assign drain_idle = !drain_pending && !commit_start && !commit_save && !queue_read_valid && !drain_in_fifo;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
