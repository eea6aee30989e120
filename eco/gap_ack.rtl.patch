--- a/rtl/ctx_update.sv
+++ b/rtl/ctx_update.sv
@@ -2,9 +2,10 @@
 // which is also its forwarding register. A delivered segment commits when
 // its checksum verdict is good: at R6 if the verdict is known by then,
 // otherwise from the late-verdict register when it arrives. Context
-// accesses always commit at R6. ACK requests, ACK-pending changes and
-// tracker resolutions are sent as one-cycle pulses, through a one-entry
-// queue when two of them fall in one cycle.
+// accesses always commit at R6. A parked segment with a good verdict sends
+// its GAP request from the same places but writes nothing. ACK requests,
+// ACK-pending changes and tracker resolutions are sent as one-cycle pulses,
+// through a one-entry queue when two of them fall in one cycle.
 module ctx_update #(
   parameter int unsigned COUNT_W = 5
 ) (
@@ -28,6 +29,7 @@
   input  logic [31:0]        dec_end,
   input  logic               dec_run_hit,
   input  logic [31:0]        dec_run_end,
+  input  logic               dec_parked,
 
   input  lapua_pkg::acc_op_t held_op,
   input  logic [9:0]         held_index,
@@ -77,10 +79,12 @@
 
   // Descriptor at R5
   logic deliver5;
+  logic park5;
   logic known5;
   logic good5;
 
   assign deliver5 = r5_desc & (dec_route == ROUTE_DELIVER);
+  assign park5    = r5_desc & (dec_route == ROUTE_PARK);
   assign known5   = ~r5_wait | verdict_seen;
   assign good5    = r5_wait ? verdict_good : r5_good;
 
@@ -88,15 +92,31 @@
   logic [7:0] old_count;
   logic [9:0] count_sum;
   logic [7:0] count_sat;
+  logic       ack_on;
   logic       count_request;
   logic       data_commit;
 
   assign old_count     = r5_ctx[C_ACK_COUNT +: 8];
   assign count_sum     = 10'(old_count) + 10'd1 + (dec_run_hit ? 10'(r5_run_count) : 10'd0);
   assign count_sat     = (count_sum > 10'd255) ? 8'd255 : count_sum[7:0];
-  assign count_request = (reg_ack_threshold != 8'd0) & (count_sat >= reg_ack_threshold);
+  assign ack_on        = (reg_ack_threshold != 8'd0);
+  assign count_request = ack_on & (count_sat >= reg_ack_threshold);
   assign data_commit   = deliver5 & r5_len_nonzero;
 
+  // Requests at a gap
+  // A delivery with payload asks at once when its connection had parked
+  // entries at prediction, and a park always asks. Both stay off with the
+  // threshold at zero, where firmware makes its own ACKs.
+  logic gap_request;
+  logic data_request;
+  logic park_request;
+  logic request5;
+
+  assign gap_request  = ack_on & dec_parked;
+  assign data_request = count_request | gap_request;
+  assign park_request = ack_on & park5;
+  assign request5     = (data_commit & data_request) | park_request;
+
   // Peer acknowledgment
   // A reordered older ACK must not move snd_una back: the wrap-safe
   // difference decides, and its window goes with it.
@@ -111,15 +131,17 @@
   logic [255:0] access_word;
   logic         timer_request;
 
+  // A parked segment's word is the context as read, since its GAP request
+  // takes rcv_nxt from it and it may be forwarded.
   always_comb begin
     segment_word = r5_ctx;
-    if (ack_newer) begin
+    if (ack_newer & ~park5) begin
       segment_word[C_SND_UNA +: 32] = r5_data[D_ACK +: 32];
       segment_word[C_SND_WND +: 16] = r5_data[D_WINDOW +: 16];
     end
-    if (r5_len_nonzero) begin
+    if (r5_len_nonzero & ~park5) begin
       segment_word[C_RCV_NXT +: 32]   = dec_run_hit ? dec_run_end : dec_end;
-      segment_word[C_ACK_COUNT +: 8]  = count_request ? 8'd0 : count_sat;
+      segment_word[C_ACK_COUNT +: 8]  = data_request ? 8'd0 : count_sat;
     end
   end
 
@@ -136,8 +158,11 @@
 
   // R6 registers of both lanes
   // Both lanes load at every slot, so they always belong to the newest slot
-  // past R5.
+  // past R5. A park with a good verdict forwards its unchanged word without
+  // writing it, which gives its request the descriptor event; a forward is
+  // only ever replaced by a newer slot's, so this word is never stale.
   logic    commit6;
+  logic    park6;
   logic    load6;
   logic    late_load;
   logic    r6_fresh;
@@ -150,8 +175,9 @@
   logic    acc6_am;
 
   assign commit6   = deliver5 & known5 & good5;
+  assign park6     = park5 & known5 & good5;
   assign load6     = adv & (r5_desc | r5_acc);
-  assign late_load = adv & deliver5 & ~known5;
+  assign late_load = adv & (deliver5 | park5) & ~known5;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -164,12 +190,12 @@
       r6_am_set  <= 1'b0;
     end else if (load6) begin
       r6_fresh   <= 1'b1;
-      r6_forward <= commit6;
+      r6_forward <= commit6 | park6;
       r6_write   <= commit6;
       r6_index   <= dec_conn;
-      r6_ack     <= data_commit & count_request;
+      r6_ack     <= request5;
       r6_am      <= data_commit;
-      r6_am_set  <= ~count_request;
+      r6_am_set  <= ~data_request;
     end else begin
       r6_fresh   <= 1'b0;
       if (r6_taken) begin
@@ -241,6 +267,9 @@
   assert property (@(posedge clk) disable iff (rst) !(load6 && acc6_write && !acc6_taken));
 
   // Late-verdict register
+  // It takes a parked segment too, for its request alone. late_am is clear
+  // for a park and set for every delivery here (a descriptor without payload
+  // has its verdict by R5), so only a delivery writes and forwards.
   logic       late_wait;
   logic       late_commit;
   logic       late_kill;
@@ -266,9 +295,9 @@
       late_forward <= 1'b0;
       late_write   <= 1'b0;
       late_index   <= dec_conn;
-      late_ack     <= data_commit & count_request;
+      late_ack     <= request5;
       late_am      <= data_commit;
-      late_am_set  <= ~count_request;
+      late_am_set  <= ~data_request;
     end else begin
       if (verdict_seen) begin
         late_wait <= 1'b0;
@@ -277,8 +306,8 @@
         late_forward <= 1'b0;
         late_write   <= 1'b0;
       end else if (late_commit) begin
-        late_forward <= 1'b1;
-        late_write   <= 1'b1;
+        late_forward <= late_am;
+        late_write   <= late_am;
       end else if (late_taken) begin
         late_write <= 1'b0;
       end
@@ -313,11 +342,12 @@
   assign acc_done_word  = acc6_word;
 
   // ACK and ACK-pending events
-  // Three sources: the descriptor lane's R6 commit, the access lane's R6
-  // word and the late-verdict commit. At most two fall in one cycle (a
-  // descriptor and its paired access, or an access alone in its slot and a
-  // late commit), always for different connections, and none in the next
-  // cycle, so one queue entry holds the second and sends it a cycle later.
+  // Three sources: the descriptor lane's R6 commit or park, the access lane's
+  // R6 word and the late-verdict commit or park. At most two fall in one
+  // cycle (a descriptor and its paired access, or an access alone in its slot
+  // and a late commit), always for different connections, and none in the
+  // next cycle, so one queue entry holds the second and sends it a cycle
+  // later.
   typedef struct packed {
     logic        ack;
     logic [1:0]  reason;
@@ -331,6 +361,8 @@
   logic   event_acc;
   logic   event_late;
   logic   event_two;
+  logic   gap_desc;
+  logic   gap_late;
   event_t entry_desc;
   event_t entry_acc;
   event_t entry_late;
@@ -343,11 +375,17 @@
   assign event_late = late_commit & (late_ack | late_am);
   assign event_two  = (event_desc & event_acc) | (event_acc & event_late) | (event_desc & event_late);
 
-  assign entry_desc = '{ack: r6_ack, reason: ACK_COUNT, window_ack: {r6_word[C_RCV_WND +: 16], r6_word[C_RCV_NXT +: 32]},
+  // GAP for a park (no ACK-pending change) and for a delivery at a gap
+  assign gap_desc = ~r6_am | dec_parked;
+  assign gap_late = ~late_am | dec_parked;
+
+  assign entry_desc = '{ack: r6_ack, reason: gap_desc ? ACK_GAP : ACK_COUNT,
+                        window_ack: {r6_word[C_RCV_WND +: 16], r6_word[C_RCV_NXT +: 32]},
                         index: r6_index, am: r6_am, am_set: r6_am_set};
   assign entry_acc  = '{ack: acc6_ack, reason: ACK_TIMER, window_ack: {acc6_word[C_RCV_WND +: 16], acc6_word[C_RCV_NXT +: 32]},
                         index: acc6_index, am: acc6_am, am_set: 1'b0};
-  assign entry_late = '{ack: late_ack, reason: ACK_COUNT, window_ack: {late_word[C_RCV_WND +: 16], late_word[C_RCV_NXT +: 32]},
+  assign entry_late = '{ack: late_ack, reason: gap_late ? ACK_GAP : ACK_COUNT,
+                        window_ack: {late_word[C_RCV_WND +: 16], late_word[C_RCV_NXT +: 32]},
                         index: late_index, am: late_am, am_set: late_am_set};
 
   always_ff @(posedge clk) begin
--- a/rtl/lapua_pkg.sv
+++ b/rtl/lapua_pkg.sv
@@ -47,6 +47,7 @@
   // ACK request reasons
   localparam logic [1:0] ACK_COUNT = 2'd1;
   localparam logic [1:0] ACK_TIMER = 2'd2;
+  localparam logic [1:0] ACK_GAP   = 2'd3;
 
   // Beat routes in the delay line
   typedef enum logic [1:0] {
--- a/rtl/lapua_toe.sv
+++ b/rtl/lapua_toe.sv
@@ -99,6 +99,7 @@
   logic [31:0]    lk_run_end;
   logic [SLOT_W:0] lk_run_count;
   logic           lk_free;
+  logic           lk_parked;
 
   // Prediction outcome at R5, and its resolution with the checksum verdict
   logic           dec_valid;
@@ -182,6 +183,7 @@
     .lk_run_end        (lk_run_end),
     .lk_run_count      (lk_run_count),
     .lk_free           (lk_free),
+    .lk_parked         (lk_parked),
     .dec_valid         (dec_valid),
     .dec_route         (dec_route),
     .dec_conn          (dec_conn),
@@ -227,6 +229,7 @@
     .lk_run_end        (lk_run_end),
     .lk_run_count      (lk_run_count),
     .lk_free           (lk_free),
+    .lk_parked         (lk_parked),
     .dec_valid         (dec_valid),
     .dec_route         (dec_route),
     .dec_conn          (dec_conn),
--- a/rtl/ooo_track.sv
+++ b/rtl/ooo_track.sv
@@ -1,11 +1,11 @@
 // Out-of-order tracker. Each entry holds one parked segment: its connection,
 // range, the end and length of the run it belongs to, its descriptor beat and
 // the state of its payload slot. Every cycle it looks up the segment that will
-// be at R4 and registers the overlap, run and free results, forwarding an
-// insertion or claim shown in that same cycle. Entries are allocated at the
-// PARK outcome, inserted at a good resolution, claimed by a good gap filler,
-// aged, marked as owed to a flush or install, and freed one at a time by the
-// replay engine.
+// be at R4 and registers the overlap, run, free and parked results,
+// forwarding an insertion or claim shown in that same cycle. Entries are
+// allocated at the PARK outcome, inserted at a good resolution, claimed by a
+// good gap filler, aged, marked as owed to a flush or install, and freed one
+// at a time by the replay engine.
 module ooo_track
   import lapua_pkg::*;
 #(
@@ -32,6 +32,7 @@
   output logic [31:0]        lk_run_end,
   output logic [COUNT_W-1:0] lk_run_count,
   output logic               lk_free,
+  output logic               lk_parked,
 
   // Outcome and resolution
   input  logic               dec_valid,
@@ -279,6 +280,7 @@
   logic [31:0]        run_end_d;
   logic [COUNT_W-1:0] run_count_d;
   logic               free_d;
+  logic               parked_d;
 
   assign q_valid = adv ? lk3_valid : lk4_valid;
   assign q_conn  = adv ? lk3_conn  : lk4_conn;
@@ -317,6 +319,7 @@
   assign run_end_d   = (n_hit | hit_join) ? new_run_end : hit_run_end;
   assign run_count_d = n_hit ? new_run_left : hit_run_left;
   assign free_d      = free_two | ((|free_vec) & ~alloc_take) | bad_now | fp_apply;
+  assign parked_d    = (|(live & q_conn_eq)) | n_conn_eq;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -325,12 +328,14 @@
       lk_run_end   <= '0;
       lk_run_count <= '0;
       lk_free      <= 1'b0;
+      lk_parked    <= 1'b0;
     end else begin
       lk_overlap   <= overlap_d & q_valid;
       lk_run_hit   <= run_hit_d & q_valid;
       lk_run_end   <= run_end_d;
       lk_run_count <= run_count_d;
       lk_free      <= free_d;
+      lk_parked    <= parked_d & q_valid;
     end
   end
 
--- a/rtl/out_path.sv
+++ b/rtl/out_path.sv
@@ -24,6 +24,7 @@
   output logic [31:0]   lk_run_end,
   output logic [SLOT_W:0] lk_run_count,
   output logic          lk_free,
+  output logic          lk_parked,
 
   input  logic          dec_valid,
   input  route_t        dec_route,
@@ -137,6 +138,7 @@
     .lk_run_end    (lk_run_end),
     .lk_run_count  (lk_run_count),
     .lk_free       (lk_free),
+    .lk_parked     (lk_parked),
     .dec_valid     (dec_valid),
     .dec_route     (dec_route),
     .dec_conn      (dec_conn),
--- a/rtl/predict.sv
+++ b/rtl/predict.sv
@@ -25,6 +25,7 @@
   input  logic [31:0]        lk_run_end,
   input  logic [COUNT_W-1:0] lk_run_count,
   input  logic               lk_free,
+  input  logic               lk_parked,
 
   input  logic               verdict_seen,
   input  logic               verdict_good,
@@ -45,7 +46,8 @@
   output logic [9:0]         dec_conn,
   output logic [31:0]        dec_end,
   output logic               dec_run_hit,
-  output logic [31:0]        dec_run_end
+  output logic [31:0]        dec_run_end,
+  output logic               dec_parked
 );
   import lapua_pkg::*;
 
@@ -160,6 +162,18 @@
 
   assign dec_valid = r5_fresh;
 
+  // Parked entries of the descriptor's connection at prediction
+  // Loaded by descriptors only, so it still belongs to the segment at its
+  // R6 request and at its late verdict: the next descriptor leaves R4 after
+  // both.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dec_parked <= 1'b0;
+    end else if (adv & r4_desc) begin
+      dec_parked <= lk_parked;
+    end
+  end
+
   // R5 context words
   logic ctx_gclk;
 
--- a/rtl/rx_pipe.sv
+++ b/rtl/rx_pipe.sv
@@ -41,6 +41,7 @@
   input  logic [31:0]           lk_run_end,
   input  logic [$clog2(OOO_ENTRIES):0] lk_run_count,
   input  logic                  lk_free,
+  input  logic                  lk_parked,
 
   output logic                  dec_valid,
   output lapua_pkg::route_t     dec_route,
@@ -110,6 +111,7 @@
   logic [COUNT_W-1:0] r5_run_count;
   logic [255:0] r5_ctx;
   logic [3:0]   dec_code;
+  logic         dec_parked;
 
   // Beats
   logic [5:1]   stage_valid;
@@ -282,6 +284,7 @@
     .lk_run_end     (lk_run_end),
     .lk_run_count   (lk_run_count),
     .lk_free        (lk_free),
+    .lk_parked      (lk_parked),
     .verdict_seen   (verdict_seen),
     .verdict_good   (r3_good),
     .r5_desc        (r5_desc),
@@ -299,7 +302,8 @@
     .dec_conn       (dec_conn),
     .dec_end        (dec_end),
     .dec_run_hit    (dec_run_hit),
-    .dec_run_end    (dec_run_end)
+    .dec_run_end    (dec_run_end),
+    .dec_parked     (dec_parked)
   );
 
   assign dec_seq = r5_data[D_SEQ +: 32];
@@ -326,6 +330,7 @@
     .dec_end           (dec_end),
     .dec_run_hit       (dec_run_hit),
     .dec_run_end       (dec_run_end),
+    .dec_parked        (dec_parked),
     .held_op           (held_op),
     .held_index        (held_index),
     .held_wdata        (held_wdata),
