// Out-of-order tracker. Each entry holds one parked segment: its connection,
// range, the end and length of the run it belongs to, its descriptor beat and
// the state of its payload slot. Every cycle it looks up the segment that will
// be at R4 and registers the overlap, run and free results, forwarding an
// insertion or claim shown in that same cycle. Entries are allocated at the
// PARK outcome, inserted at a good resolution, claimed by a good gap filler,
// aged, marked as owed to a flush or install, and freed one at a time by the
// replay engine.
module ooo_track
  import lapua_pkg::*;
#(
  parameter int unsigned OOO_ENTRIES = 16,
  localparam int unsigned SLOT_W     = $clog2(OOO_ENTRIES),
  localparam int unsigned COUNT_W    = SLOT_W + 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               adv,

  // Lookup
  input  logic               lk3_valid,
  input  logic [9:0]         lk3_conn,
  input  logic [31:0]        lk3_seq,
  input  logic [31:0]        lk3_end,
  input  logic               lk4_valid,
  input  logic [9:0]         lk4_conn,
  input  logic [31:0]        lk4_seq,
  input  logic [31:0]        lk4_end,
  output logic               lk_overlap,
  output logic               lk_run_hit,
  output logic [31:0]        lk_run_end,
  output logic [COUNT_W-1:0] lk_run_count,
  output logic               lk_free,

  // Outcome and resolution
  input  logic               dec_valid,
  input  route_t             dec_route,
  input  logic [9:0]         dec_conn,
  input  logic               dec_run_hit,
  input  logic               res_valid,
  input  route_t             res_route,
  input  logic [9:0]         res_conn,
  input  logic [31:0]        res_seq,
  input  logic [31:0]        res_end,
  input  logic               res_run_hit,
  input  logic [31:0]        res_run_end,
  input  logic               res_good,

  // Parked beats
  input  beat_t              r10_beat,
  output logic               park_wr_en,
  output logic [SLOT_W-1:0]  park_wr_slot,
  output logic [5:0]         park_wr_word,

  // Ageing and status
  input  logic [7:0]         reg_age_limit,
  input  logic [3:0]         reg_age_shift,
  output logic [COUNT_W-1:0] trk_used,

  // Release status
  input  logic [9:0]         rel_conn,
  input  logic               rel_mark,
  output logic               rel_any,
  output logic               rel_left,
  output logic               age_any,

  // Search for the replay engine
  input  logic               find_drain,
  input  logic               find_flush,
  input  logic               find_age,
  input  logic [9:0]         find_conn,
  input  logic [31:0]        find_start,
  output logic               find_wait,
  output logic               find_found,
  output logic [SLOT_W-1:0]  find_slot,

  // Selected entry and descriptor read
  input  logic [SLOT_W-1:0]  sel_slot,
  output logic [9:0]         sel_conn,
  output logic [31:0]        sel_end,
  output logic [15:0]        sel_len,
  input  logic [SLOT_W-1:0]  desc_slot,
  output logic [255:0]       desc_data,

  // Free after the last replayed beat
  input  logic               free_req,
  input  logic [SLOT_W-1:0]  free_slot,
  output logic               free_pending
);

  localparam int unsigned N = OOO_ENTRIES;

  function automatic logic seq_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

  function automatic logic [SLOT_W-1:0] first_set(input logic [N-1:0] vec);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (vec[i]) begin
        slot = SLOT_W'(i);
      end
    end
    return slot;
  endfunction

  // Entry state
  logic [N-1:0]         valid;
  logic [N-1:0]         alloc;
  logic [N-1:0]         claimed;
  logic [N-1:0]         ready;
  logic [9:0]           conn      [N];
  logic [31:0]          seq_start [N];
  logic [31:0]          seq_end   [N];
  logic [31:0]          run_end   [N];
  logic [COUNT_W-1:0]   run_left  [N];
  logic [7:0]           age       [N];
  logic [255:0]         desc      [N];
  logic [N-1:0]         owed;

  logic [N-1:0]         free_vec;
  assign free_vec = ~valid & ~alloc;

  // Events of this cycle
  logic               park_dec;
  logic               res_same;
  logic               alloc_take;
  logic [SLOT_W-1:0]  alloc_slot;
  logic [SLOT_W-1:0]  pend_slot;
  logic               ins_now;
  logic               bad_now;
  logic               claim_now;
  logic [SLOT_W-1:0]  ins_slot;

  assign park_dec   = dec_valid & (dec_route == ROUTE_PARK);
  // A resolution beside dec_valid always belongs to that same segment
  assign res_same   = dec_valid & res_valid;
  assign alloc_slot = first_set(free_vec);
  assign alloc_take = park_dec & ~(res_same & ~res_good) & (|free_vec);
  assign ins_now    = res_valid & (res_route == ROUTE_PARK) & res_good;
  assign bad_now    = res_valid & (res_route == ROUTE_PARK) & ~res_good & ~res_same;
  assign claim_now  = res_valid & (res_route == ROUTE_DELIVER) & res_good & res_run_hit;
  assign ins_slot   = res_same ? alloc_slot : pend_slot;

  // Entries owed to a flush or install: while the command's access is at R4
  // (rel_mark), every entry of rel_conn, and the entry that an outcome of
  // rel_conn allocates then, becomes owed. Later lookups and joins leave owed
  // entries out, so only a segment predicted before the command's write can
  // claim one.
  logic [N-1:0] rel_eq;
  logic [N-1:0] hold;
  logic         mark_alloc;
  logic         ins_owed;

  for (genvar i = 0; i < N; i++) begin : g_rel_eq
    assign rel_eq[i] = (conn[i] == rel_conn);
  end

  assign hold       = owed | ({N{rel_mark}} & rel_eq);
  assign mark_alloc = rel_mark & (dec_conn == rel_conn);
  assign ins_owed   = (rel_mark & (res_conn == rel_conn)) | (~res_same & owed[pend_slot]);

  // Pending free from the replay engine, applied when no resolution is shown
  logic               fp_pend;
  logic [SLOT_W-1:0]  fp_slot;
  logic [9:0]         fp_conn;
  logic [31:0]        fp_start;
  logic [31:0]        fp_run_end;
  logic [COUNT_W-1:0] fp_run_left;
  logic               fp_apply;

  assign fp_apply     = fp_pend & ~res_valid;
  assign free_pending = fp_pend;

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_pend     <= 1'b0;
      fp_slot     <= '0;
      fp_conn     <= '0;
      fp_start    <= '0;
      fp_run_end  <= '0;
      fp_run_left <= '0;
    end else if (free_req) begin
      fp_pend     <= 1'b1;
      fp_slot     <= free_slot;
      fp_conn     <= conn[free_slot];
      fp_start    <= seq_start[free_slot];
      fp_run_end  <= run_end[free_slot];
      fp_run_left <= run_left[free_slot];
    end else if (fp_apply) begin
      fp_pend     <= 1'b0;
    end
  end

  // Compare bank of the resolution
  logic [N-1:0] cmp_conn_eq;
  logic [N-1:0] cmp_start_eq;
  logic [N-1:0] cmp_join_eq;
  logic [N-1:0] cmp_claim_eq;

  for (genvar i = 0; i < N; i++) begin : g_cmp
    assign cmp_conn_eq[i]  = (conn[i] == res_conn);
    assign cmp_start_eq[i] = (seq_start[i] == res_end);
    assign cmp_join_eq[i]  = (run_end[i] == res_seq);
    assign cmp_claim_eq[i] = (run_end[i] == res_run_end);
  end

  // Compare bank of the replay engine, from registers only
  logic [9:0]   eng_conn;
  logic [N-1:0] eng_conn_eq;
  logic [N-1:0] eng_start_eq;
  logic [N-1:0] eng_run_end_eq;

  assign eng_conn = fp_pend ? fp_conn : find_conn;

  for (genvar i = 0; i < N; i++) begin : g_eng_cmp
    assign eng_conn_eq[i]    = (conn[i] == eng_conn);
    assign eng_start_eq[i]   = (seq_start[i] == find_start);
    assign eng_run_end_eq[i] = (run_end[i] == fp_run_end);
  end

  // Insertion: right neighbour and the run that ends where the new entry starts
  logic [N-1:0]       right_hit;
  logic [N-1:0]       left_run;
  logic [N-1:0]       claim_vec;
  logic               right_any;
  logic [31:0]        right_run_end;
  logic [COUNT_W-1:0] right_run_left;
  logic [31:0]        new_run_end;
  logic [COUNT_W-1:0] new_run_left;

  assign right_hit = {N{~ins_owed}} & valid & ~claimed & ~hold & cmp_conn_eq & cmp_start_eq;
  assign left_run  = {N{ins_now & ~ins_owed}} & valid & ~claimed & ~hold & cmp_conn_eq & cmp_join_eq;
  assign claim_vec = {N{claim_now}} & valid & ~claimed & cmp_conn_eq & cmp_claim_eq;
  assign right_any = |right_hit;

  // The count of the new entry's run is taken one up, ahead of the select
  always_comb begin
    right_run_end  = '0;
    right_run_left = '0;
    for (int i = 0; i < N; i++) begin
      right_run_end  = right_run_end  | ({32{right_hit[i]}} & run_end[i]);
      right_run_left = right_run_left | ({COUNT_W{right_hit[i]}} & (run_left[i] + COUNT_W'(1)));
    end
  end

  assign new_run_end  = right_any ? right_run_end : res_end;
  assign new_run_left = right_any ? right_run_left : COUNT_W'(1);

  // Length of each run after the new entry joins it at its end
  logic [COUNT_W-1:0] joined_left [N];

  for (genvar i = 0; i < N; i++) begin : g_joined
    assign joined_left[i] = run_left[i] + new_run_left;
  end

  // Lookup for the slot that will be at R4
  logic               q_valid;
  logic [9:0]         q_conn;
  logic [31:0]        q_seq;
  logic [31:0]        q_end;
  logic [N-1:0]       live;
  logic [N-1:0]       q_conn_eq;
  logic [N-1:0]       q_overlap;
  logic [N-1:0]       q_hit;
  logic               n_conn_eq;
  logic               n_overlap;
  logic               n_hit;
  logic [31:0]        hit_run_end;
  logic [COUNT_W-1:0] hit_run_left;
  logic               hit_join;
  logic               free_two;
  logic               overlap_d;
  logic               run_hit_d;
  logic [31:0]        run_end_d;
  logic [COUNT_W-1:0] run_count_d;
  logic               free_d;

  assign q_valid = adv ? lk3_valid : lk4_valid;
  assign q_conn  = adv ? lk3_conn  : lk4_conn;
  assign q_seq   = adv ? lk3_seq   : lk4_seq;
  assign q_end   = adv ? lk3_end   : lk4_end;

  // Entries claimed in this cycle already count as gone
  assign live = valid & ~claimed & ~claim_vec;

  for (genvar i = 0; i < N; i++) begin : g_lookup
    assign q_conn_eq[i] = (conn[i] == q_conn);
    assign q_overlap[i] = live[i] & q_conn_eq[i] & seq_before(seq_start[i], q_end) & seq_before(q_seq, seq_end[i]);
    assign q_hit[i]     = live[i] & ~hold[i] & q_conn_eq[i] & (seq_start[i] == q_end);
  end

  // Entry inserted in this cycle
  assign n_conn_eq = ins_now & (res_conn == q_conn);
  assign n_overlap = n_conn_eq & seq_before(res_seq, q_end) & seq_before(q_seq, res_end);
  assign n_hit     = n_conn_eq & ~ins_owed & (res_seq == q_end);

  // The hit entry's run, as it stands after an insertion of this cycle
  always_comb begin
    hit_run_end  = '0;
    hit_run_left = '0;
    hit_join     = 1'b0;
    for (int i = 0; i < N; i++) begin
      hit_run_end  = hit_run_end  | ({32{q_hit[i]}} & run_end[i]);
      hit_run_left = hit_run_left | ({COUNT_W{q_hit[i]}} & (left_run[i] ? joined_left[i] : run_left[i]));
      hit_join     = hit_join     | (q_hit[i] & left_run[i]);
    end
  end

  assign free_two    = |(free_vec & (free_vec - N'(1)));
  assign overlap_d   = ((|q_overlap) | n_overlap) & (q_seq != q_end);
  assign run_hit_d   = (|q_hit) | n_hit;
  assign run_end_d   = (n_hit | hit_join) ? new_run_end : hit_run_end;
  assign run_count_d = n_hit ? new_run_left : hit_run_left;
  assign free_d      = free_two | ((|free_vec) & ~alloc_take) | bad_now | fp_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_overlap   <= 1'b0;
      lk_run_hit   <= 1'b0;
      lk_run_end   <= '0;
      lk_run_count <= '0;
      lk_free      <= 1'b0;
    end else begin
      lk_overlap   <= overlap_d & q_valid;
      lk_run_hit   <= run_hit_d & q_valid;
      lk_run_end   <= run_end_d;
      lk_run_count <= run_count_d;
      lk_free      <= free_d;
    end
  end

  // Unresolved claim: a DELIVER with a run hit whose resolution is still to
  // come, shown meanwhile on res_* (from the cycle after its dec_valid), and
  // the allocation of an unresolved PARK
  logic claim_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_wait <= 1'b0;
      pend_slot  <= '0;
    end else begin
      if (dec_valid & ~res_valid & (dec_route == ROUTE_DELIVER) & dec_run_hit) begin
        claim_wait <= 1'b1;
      end else if (res_valid) begin
        claim_wait <= 1'b0;
      end
      if (alloc_take) begin
        pend_slot <= alloc_slot;
      end
    end
  end

  // Slots of parked segments on their way to R10
  localparam int unsigned PQ = 4;

  logic [SLOT_W-1:0] pq_slot [PQ];
  logic [PQ-1:0]     pq_drop;
  logic [2:0]        pq_count;
  logic [5:0]        park_word;
  logic              park_beat;
  logic              park_desc;
  logic              park_last;
  logic              pq_pop;
  logic [2:0]        pq_kept;

  assign park_beat    = adv & r10_beat.valid & (r10_beat.route == ROUTE_PARK);
  assign park_desc    = park_beat & r10_beat.desc;
  assign park_last    = park_beat & r10_beat.last;
  assign park_wr_en   = park_beat & ~r10_beat.desc;
  assign park_wr_slot = pq_slot[0];
  assign park_wr_word = park_word;
  assign pq_pop       = park_last & (pq_count != 3'd0);
  assign pq_kept      = pq_count - 3'(pq_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      park_word <= '0;
    end else if (park_desc) begin
      park_word <= '0;
    end else if (park_wr_en) begin
      park_word <= park_word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pq_count <= '0;
      pq_drop  <= '0;
      for (int i = 0; i < PQ; i++) begin
        pq_slot[i] <= '0;
      end
    end else begin
      pq_count <= pq_kept + 3'(park_dec);
      for (int i = 0; i < PQ; i++) begin
        if (park_dec & (pq_kept == 3'(i))) begin
          pq_slot[i] <= alloc_slot;
          pq_drop[i] <= ~alloc_take;
        end else if (pq_pop & (i + 1 < PQ) & (pq_count > 3'(i + 1))) begin
          pq_slot[i] <= pq_slot[(i + 1) % PQ];
          pq_drop[i] <= pq_drop[(i + 1) % PQ] | (bad_now & (pq_kept == 3'(i + 1)));
        end else if (bad_now & ~pq_pop & (pq_count == 3'(i + 1))) begin
          pq_drop[i] <= 1'b1;
        end
      end
    end
  end

  // Age step every 2^AGE_SHIFT cycles
  logic [14:0] age_timer;
  logic [14:0] age_mask;
  logic        age_tick;

  assign age_mask = ~(15'h7fff << reg_age_shift);
  assign age_tick = &(age_timer | ~age_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      age_timer <= '0;
    end else begin
      age_timer <= age_timer + 15'd1;
    end
  end

  // Entry updates
  logic [N-1:0] desc_take;
  logic [N-1:0] split_vec;

  for (genvar i = 0; i < N; i++) begin : g_entry
    assign desc_take[i] = park_desc & (pq_slot[0] == SLOT_W'(i));
    assign split_vec[i] = fp_apply & valid[i] & eng_conn_eq[i] & eng_run_end_eq[i]
                        & (run_left[i] > fp_run_left) & (fp_slot != SLOT_W'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i]     <= 1'b0;
        alloc[i]     <= 1'b0;
        claimed[i]   <= 1'b0;
        ready[i]     <= 1'b0;
        owed[i]      <= 1'b0;
        run_end[i]   <= '0;
        run_left[i]  <= '0;
        age[i]       <= '0;
      end else begin
        // Allocation and insertion
        if (alloc_take & (alloc_slot == SLOT_W'(i))) begin
          alloc[i]   <= 1'b1;
          claimed[i] <= 1'b0;
          ready[i]   <= 1'b0;
          owed[i]    <= mark_alloc;
        end
        if (rel_mark & rel_eq[i] & (valid[i] | alloc[i])) begin
          owed[i] <= 1'b1;
        end
        if (ins_now & (ins_slot == SLOT_W'(i))) begin
          valid[i]     <= 1'b1;
          alloc[i]     <= 1'b0;
          claimed[i]   <= 1'b0;
          ready[i]     <= 1'b0;
          run_end[i]   <= new_run_end;
          run_left[i]  <= new_run_left;
          age[i]       <= '0;
        end
        if (bad_now & (pend_slot == SLOT_W'(i))) begin
          alloc[i] <= 1'b0;
          owed[i]  <= 1'b0;
        end

        // The run the new entry joins at its end
        if (left_run[i]) begin
          run_end[i]  <= new_run_end;
          run_left[i] <= joined_left[i];
        end
        if (claim_vec[i]) begin
          claimed[i] <= 1'b1;
        end

        // Free, and split the run in front of the freed entry
        if (fp_apply & (fp_slot == SLOT_W'(i))) begin
          valid[i]   <= 1'b0;
          claimed[i] <= 1'b0;
          ready[i]   <= 1'b0;
          owed[i]    <= 1'b0;
        end
        if (split_vec[i]) begin
          run_end[i]  <= fp_start;
          run_left[i] <= run_left[i] - fp_run_left;
        end

        // Last payload beat written
        if (park_last & ~pq_drop[0] & (pq_count != 3'd0) & (pq_slot[0] == SLOT_W'(i))) begin
          ready[i] <= 1'b1;
        end

        if (age_tick & valid[i] & ~claimed[i] & ready[i] & (age[i] != 8'hff)) begin
          age[i] <= age[i] + 8'd1;
        end
      end
    end

    // Connection and range, loaded only at allocation and insertion
    logic        field_take;
    logic        field_ins;
    logic        field_gclk;
    logic [9:0]  conn_word;
    logic [31:0] start_word;
    logic [31:0] end_word;

    assign field_ins  = ins_now & (ins_slot == SLOT_W'(i));
    assign field_take = field_ins | (alloc_take & (alloc_slot == SLOT_W'(i)));
    assign conn[i]      = conn_word;
    assign seq_start[i] = start_word;
    assign seq_end[i]   = end_word;

    clock_gate u_field_gate (
      .clk     (clk),
      .en      (field_take | rst),
      .test_en (scan_en),
      .gclk    (field_gclk)
    );

    always_ff @(posedge field_gclk) begin
      if (rst) begin
        conn_word  <= '0;
        start_word <= '0;
        end_word   <= '0;
      end else if (field_ins) begin
        conn_word  <= res_conn;
        start_word <= res_seq;
        end_word   <= res_end;
      end else begin
        conn_word  <= dec_conn;
      end
    end

    // Descriptor beat store
    logic         desc_gclk;
    logic [255:0] desc_word;

    assign desc[i] = desc_word;

    clock_gate u_desc_gate (
      .clk     (clk),
      .en      (desc_take[i] | rst),
      .test_en (scan_en),
      .gclk    (desc_gclk)
    );

    always_ff @(posedge desc_gclk) begin
      if (rst) begin
        desc_word <= '0;
      end else begin
        desc_word <= r10_beat.data;
      end
    end
  end

  // Release candidates. An entry is protected while the unresolved claim's
  // run is its run, since that claim will take it. Owed entries are left to
  // their flush or install.
  logic [N-1:0] aged;
  logic [N-1:0] protect;
  logic [N-1:0] age_cand;
  logic [N-1:0] owed_cand;
  logic         adv_q;
  logic         event_q;

  assign protect = {N{claim_wait}} & cmp_conn_eq & cmp_claim_eq;

  always_ff @(posedge clk) begin
    if (rst) begin
      aged      <= '0;
      age_cand  <= '0;
      owed_cand <= '0;
      rel_any   <= 1'b0;
      adv_q     <= 1'b0;
      event_q   <= 1'b0;
    end else begin
      for (int i = 0; i < N; i++) begin
        aged[i] <= (reg_age_limit != 8'd0) & (age[i] >= reg_age_limit);
      end
      age_cand  <= aged & ~protect & ~owed;
      owed_cand <= owed & ~protect;
      rel_any   <= |(owed & ~protect & valid & ~claimed & ready);
      adv_q     <= adv;
      event_q   <= dec_valid | res_valid;
    end
  end

  assign age_any  = |(age_cand & valid & ~claimed & ready & ~owed);
  assign rel_left = |(owed & (valid | alloc));

  // Search: waits until resolutions, frees and the pipeline have settled
  logic [N-1:0] find_vec;

  assign find_wait = res_valid | dec_valid | event_q | adv_q | fp_pend;

  always_comb begin
    find_vec = '0;
    if (find_drain) begin
      find_vec = valid & claimed & eng_conn_eq & eng_start_eq;
    end else if (find_flush) begin
      find_vec = owed_cand & valid & ~claimed & ready;
    end else if (find_age) begin
      find_vec = age_cand & valid & ~claimed & ready & ~owed;
    end
  end

  assign find_found = |find_vec;
  assign find_slot  = first_set(find_vec);

  // Reads for the replay engine
  assign sel_conn  = conn[sel_slot];
  assign sel_end   = seq_end[sel_slot];
  assign sel_len   = desc[sel_slot][D_LEN +: 16];
  assign desc_data = desc[desc_slot];

  // Entries in use
  logic [COUNT_W-1:0] used_count;

  always_comb begin
    used_count = '0;
    for (int i = 0; i < N; i++) begin
      used_count = used_count + COUNT_W'(valid[i] | alloc[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trk_used <= '0;
    end else begin
      trk_used <= used_count;
    end
  end

endmodule
