// Unit bench of the output group: a behavioural R0-R10 pipeline drives it as rx_pipe would,
// with an access lane whose FLUSH or INSTALL access marks the tracker at R4 (rel_mark)
module out_path_tb #(
  parameter int unsigned ENTRIES = 16
);
  import lapua_pkg::*;

  localparam int unsigned SLOT_W  = $clog2(ENTRIES);
  localparam int unsigned CONNS   = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 1.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic            adv;
  logic            stall_next;
  logic            lk3_valid;
  logic [9:0]      lk3_conn;
  logic [31:0]     lk3_seq;
  logic [31:0]     lk3_end;
  logic            lk4_valid;
  logic [9:0]      lk4_conn;
  logic [31:0]     lk4_seq;
  logic [31:0]     lk4_end;
  logic            lk_overlap;
  logic            lk_run_hit;
  logic [31:0]     lk_run_end;
  logic [SLOT_W:0] lk_run_count;
  logic            lk_free;
  logic            dec_valid = 1'b0;
  route_t          dec_route = ROUTE_NONE;
  logic [9:0]      dec_conn = '0;
  logic [31:0]     dec_seq = '0;
  logic [31:0]     dec_end = '0;
  logic            dec_run_hit = 1'b0;
  logic [31:0]     dec_run_end = '0;
  logic            res_valid = 1'b0;
  route_t          res_route = ROUTE_NONE;
  logic [9:0]      res_conn = '0;
  logic [31:0]     res_seq = '0;
  logic [31:0]     res_end = '0;
  logic            res_run_hit = 1'b0;
  logic [31:0]     res_run_end = '0;
  logic            res_good = 1'b0;
  beat_t           r10_beat;
  logic            ackreq_valid = 1'b0;
  logic [59:0]     ackreq_word = '0;
  logic [7:0]      reg_age_limit = '0;
  logic [3:0]      reg_age_shift = 4'd10;
  logic [SLOT_W:0] trk_used;
  logic            rel_req = 1'b0;
  logic [9:0]      rel_conn = '0;
  logic            rel_mark;
  logic            rel_done;
  logic [255:0]    m_dlv_tdata;
  logic [31:0]     m_dlv_tkeep;
  logic            m_dlv_tlast;
  logic [17:0]     m_dlv_tuser;
  logic            m_dlv_tvalid;
  logic            m_dlv_tready = 1'b1;
  logic [255:0]    m_punt_tdata;
  logic [31:0]     m_punt_tkeep;
  logic            m_punt_tlast;
  logic [17:0]     m_punt_tuser;
  logic            m_punt_tvalid;
  logic            m_punt_tready = 1'b1;
  logic [59:0]     m_ack_tdata;
  logic            m_ack_tvalid;
  logic            m_ack_tready = 1'b1;

  out_path #(
    .OOO_ENTRIES (ENTRIES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .adv           (adv),
    .stall_next    (stall_next),
    .lk3_valid     (lk3_valid),
    .lk3_conn      (lk3_conn),
    .lk3_seq       (lk3_seq),
    .lk3_end       (lk3_end),
    .lk4_valid     (lk4_valid),
    .lk4_conn      (lk4_conn),
    .lk4_seq       (lk4_seq),
    .lk4_end       (lk4_end),
    .lk_overlap    (lk_overlap),
    .lk_run_hit    (lk_run_hit),
    .lk_run_end    (lk_run_end),
    .lk_run_count  (lk_run_count),
    .lk_free       (lk_free),
    .dec_valid     (dec_valid),
    .dec_route     (dec_route),
    .dec_conn      (dec_conn),
    .dec_seq       (dec_seq),
    .dec_end       (dec_end),
    .dec_run_hit   (dec_run_hit),
    .dec_run_end   (dec_run_end),
    .res_valid     (res_valid),
    .res_route     (res_route),
    .res_conn      (res_conn),
    .res_seq       (res_seq),
    .res_end       (res_end),
    .res_run_hit   (res_run_hit),
    .res_run_end   (res_run_end),
    .res_good      (res_good),
    .r10_beat      (r10_beat),
    .ackreq_valid  (ackreq_valid),
    .ackreq_word   (ackreq_word),
    .reg_age_limit (reg_age_limit),
    .reg_age_shift (reg_age_shift),
    .trk_used      (trk_used),
    .rel_req       (rel_req),
    .rel_conn      (rel_conn),
    .rel_mark      (rel_mark),
    .rel_done      (rel_done),
    .m_dlv_tdata   (m_dlv_tdata),
    .m_dlv_tkeep   (m_dlv_tkeep),
    .m_dlv_tlast   (m_dlv_tlast),
    .m_dlv_tuser   (m_dlv_tuser),
    .m_dlv_tvalid  (m_dlv_tvalid),
    .m_dlv_tready  (m_dlv_tready),
    .m_punt_tdata  (m_punt_tdata),
    .m_punt_tkeep  (m_punt_tkeep),
    .m_punt_tlast  (m_punt_tlast),
    .m_punt_tuser  (m_punt_tuser),
    .m_punt_tvalid (m_punt_tvalid),
    .m_punt_tready (m_punt_tready),
    .m_ack_tdata   (m_ack_tdata),
    .m_ack_tvalid  (m_ack_tvalid),
    .m_ack_tready  (m_ack_tready)
  );

  // Error count and cycle counter
  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, msg);
    if (errors > 20) begin
      $display("BENCH ABORT: more than 20 errors");
      $finish;
    end
  endtask

  // Segments
  typedef struct {
    logic [9:0]   conn;
    logic [31:0]  seq;
    int           len;
    bit           bad;
    logic [255:0] desc;
    route_t       route;
    logic [3:0]   code;
    bit           run_hit;
    logic [31:0]  run_end;
    bit           decided;
    bit           verdict;
    bit           resolved;
    bit           owed;
  } seg_t;

  seg_t         segs [int];
  logic [255:0] pay  [int];
  int           seg_count = 0;

  function automatic int beats_of(input int len);
    return (len + 31) / 32;
  endfunction

  function automatic logic [31:0] keep_of(input int len, input int k);
    int rem;
    if (k < beats_of(len)) begin
      return 32'hffff_ffff;
    end
    rem = len % 32;
    return (rem == 0) ? 32'hffff_ffff : ~(32'hffff_ffff << rem);
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] v;
    for (int i = 0; i < 8; i++) begin
      v[32*i +: 32] = $urandom;
    end
    return v;
  endfunction

  // Stimulus queue of segment ids
  int stim [$];

  function automatic int new_seg(input int conn, input logic [31:0] seq, input int len, input bit bad);
    seg_t s;
    int   id;
    id          = seg_count;
    seg_count++;
    s.conn      = 10'(conn);
    s.seq       = seq;
    s.len       = len;
    s.bad       = bad;
    s.desc      = rand256();
    s.desc[D_SEQ +: 32] = seq;
    s.desc[D_LEN +: 16] = 16'(len);
    s.route     = ROUTE_NONE;
    s.code      = '0;
    s.run_hit   = 1'b0;
    s.run_end   = '0;
    s.decided   = 1'b0;
    s.verdict   = 1'b0;
    s.resolved  = 1'b0;
    s.owed      = 1'b0;
    segs[id]    = s;
    for (int k = 1; k <= beats_of(len); k++) begin
      pay[id * 128 + k] = rand256();
    end
    return id;
  endfunction

  task automatic send(input int conn, input logic [31:0] seq, input int len, input bit bad);
    stim.push_back(new_seg(conn, seq, len, bad));
  endtask

  // Connection state of the reference
  logic [31:0] rcv_nxt   [1024];
  bit          installed [1024];
  localparam logic [31:0] WINDOW = 32'd65535;

  // Parked entries of the reference. rend is the end of the entry's run: an
  // insertion joins the runs at its two ends unless it or they are owed to a
  // FLUSH or INSTALL (Lapua-TOE interface, Out-of-order tracker; Register
  // ring), and a release splits its run (Lapua-TOE design plan, Releases for
  // flush and install)
  typedef struct {
    int          seg;
    logic [9:0]  conn;
    logic [31:0] s;
    logic [31:0] e;
    logic [31:0] rend;
    bit          claimed;
    bit          owed;
    longint      t_ins;
  } ment_t;

  ment_t ments [$];
  int    allocated = 0;

  function automatic bit seq_lt(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return d[31];
  endfunction

  // Unclaimed entry of conn starting at s that a lookup or join may use: not owed
  function automatic int find_start(input logic [9:0] conn, input logic [31:0] s);
    foreach (ments[i]) begin
      if (!ments[i].claimed && !ments[i].owed && ments[i].conn == conn && ments[i].s == s) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Next unclaimed entry of the run ending at rend, starting at s
  function automatic int find_next(input logic [9:0] conn, input logic [31:0] s, input logic [31:0] rend);
    foreach (ments[i]) begin
      if (!ments[i].claimed && ments[i].conn == conn && ments[i].s == s && ments[i].rend == rend) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Expected lookup of the reference
  task automatic ref_lookup(input logic [9:0] conn, input logic [31:0] seq, input logic [31:0] e,
                            output bit ov, output bit hit, output logic [31:0] rend, output int cnt,
                            output bit fr);
    int j;
    ov = 1'b0;
    foreach (ments[i]) begin
      if (!ments[i].claimed && ments[i].conn == conn && seq != e
          && seq_lt(ments[i].s, e) && seq_lt(seq, ments[i].e)) begin
        ov = 1'b1;
      end
    end
    j    = find_start(conn, e);
    hit  = (j >= 0);
    rend = e;
    cnt  = 0;
    if (hit) begin
      logic [31:0] cur;
      rend = ments[j].rend;
      while (j >= 0) begin
        cnt++;
        cur = ments[j].e;
        j   = (cur == rend) ? -1 : find_next(conn, cur, rend);
      end
      if (cur != rend) fail($sformatf("reference run of conn %0d breaks at %0h before its end %0h", conn, cur, rend));
    end
    fr = (ments.size() + allocated) < ENTRIES;
  endtask

  // Behavioural pipeline R0 to R10, with the access lane (pacc) beside the beats
  bit pv [11];
  int pid [11];
  int pk [11];
  bit pacc [11];

  // The command's access: wanted, marked at R4, done (rel_req) after R6
  bit          cmd_busy = 1'b0;
  bit          acc_want = 1'b0;
  bit          acc_marked = 1'b0;
  bit          acc_install = 1'b0;
  logic [31:0] acc_nxt = '0;
  int          acc_conn = 0;
  int          acc_pair_pct = 0;
  longint      t_mark = 0;

  assign rel_mark = pacc[4];

  int  cur_id = -1;
  int  cur_k  = 0;
  int  desc_gap = 2;
  int  bubble_pct = 0;

  always_comb begin
    lk3_valid = pv[3] && pk[3] == 0;
    lk3_conn  = '0;
    lk3_seq   = '0;
    lk3_end   = '0;
    lk4_valid = pv[4] && pk[4] == 0;
    lk4_conn  = '0;
    lk4_seq   = '0;
    lk4_end   = '0;
    if (lk3_valid) begin
      lk3_conn = segs[pid[3]].conn;
      lk3_seq  = segs[pid[3]].seq;
      lk3_end  = segs[pid[3]].seq + 32'(segs[pid[3]].len);
    end
    if (lk4_valid) begin
      lk4_conn = segs[pid[4]].conn;
      lk4_seq  = segs[pid[4]].seq;
      lk4_end  = segs[pid[4]].seq + 32'(segs[pid[4]].len);
    end
  end

  always_comb begin
    r10_beat = '0;
    if (pv[10]) begin
      r10_beat.valid         = 1'b1;
      r10_beat.desc          = (pk[10] == 0);
      r10_beat.last          = (pk[10] == beats_of(segs[pid[10]].len));
      r10_beat.route         = segs[pid[10]].route;
      // Code and index ride on every beat, as a delay line may carry them
      r10_beat.code          = segs[pid[10]].code;
      r10_beat.index         = segs[pid[10]].conn;
      r10_beat.drain_follows = (segs[pid[10]].route == ROUTE_DELIVER) && segs[pid[10]].run_hit;
      r10_beat.verdict       = r10_beat.last;
      r10_beat.good          = !segs[pid[10]].bad;
      r10_beat.keep          = (pk[10] == 0) ? 32'hffff_ffff : keep_of(segs[pid[10]].len, pk[10]);
      r10_beat.data          = (pk[10] == 0) ? segs[pid[10]].desc : pay[pid[10] * 128 + pk[10]];
    end
  end

  // Expected east beats
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [17:0]  user;
  } obeat_t;

  obeat_t exp_dlv [$];
  obeat_t exp_punt [$];
  obeat_t exp_rel [$];

  function automatic obeat_t live_beat(input int id, input int k);
    obeat_t b;
    seg_t   s;
    s      = segs[id];
    b.data = (k == 0) ? s.desc : pay[id * 128 + k];
    b.keep = (k == 0) ? 32'hffff_ffff : keep_of(s.len, k);
    b.last = (k == beats_of(s.len));
    b.user = '0;
    if (k == 0) begin
      b.user[17:8] = s.conn;
      b.user[4]    = 1'b1;
      b.user[3:0]  = (s.route == ROUTE_PUNT) ? s.code : 4'd0;
    end
    b.user[6] = b.last;
    b.user[7] = b.last && !s.bad;
    return b;
  endfunction

  function automatic obeat_t replay_beat(input int id, input int k, input logic [3:0] code);
    obeat_t b;
    b         = live_beat(id, k);
    b.user    = '0;
    b.user[5] = 1'b1;
    if (k == 0) begin
      b.user[17:8] = segs[id].conn;
      b.user[4]    = 1'b1;
      b.user[3:0]  = code;
    end
    b.user[6] = b.last;
    b.user[7] = b.last;
    return b;
  endfunction

  // Coverage counters
  int n_dlv_beats = 0;
  int n_punt_beats = 0;
  int n_drained = 0;
  int n_aged = 0;
  int n_flushed = 0;
  int n_full = 0;
  int n_run2 = 0;
  int n_bad_filler = 0;
  int n_dlv_stall_mid = 0;
  int n_punt_stall_mid = 0;
  int n_ack = 0;
  int n_ack_stall = 0;
  int n_forward = 0;
  int n_owed = 0;
  int n_owed_claimed = 0;
  int n_park_after_mark = 0;
  int n_paired = 0;
  int n_aged_beside = 0;

  // Resolutions shown in the cycle that registers the next lookup of that connection
  always @(posedge clk) begin
    if (res_valid && (adv ? (lk3_valid && lk3_conn == res_conn) : (lk4_valid && lk4_conn == res_conn))) n_forward++;
  end

  // Outcome at the edge that loads R5, resolution once the verdict is known
  int  ack_sent = 0;
  bit  ack_rand = 1'b0;
  int  ack_pct = 0;
  logic [59:0] exp_ack [$];
  int  edges_since_desc = 9;
  bit  acc_go = 1'b0;
  int  wait_load = -1;
  int  n_wait_shown = 0;
  int  res_pending_lag = 0;

  task automatic decide(input int id);
    seg_t        s;
    bit          ov;
    bit          hit;
    logic [31:0] rend;
    int          cnt;
    bit          fr;
    logic [31:0] e;
    s = segs[id];
    e = s.seq + 32'(s.len);
    ref_lookup(s.conn, s.seq, e, ov, hit, rend, cnt, fr);
    if (lk_overlap !== ov) fail($sformatf("seg %0d lk_overlap %0b, expected %0b", id, lk_overlap, ov));
    if (lk_run_hit !== hit) fail($sformatf("seg %0d lk_run_hit %0b, expected %0b", id, lk_run_hit, hit));
    if (hit && lk_run_end !== rend) fail($sformatf("seg %0d lk_run_end %0h, expected %0h", id, lk_run_end, rend));
    if (hit && int'(lk_run_count) != cnt) fail($sformatf("seg %0d lk_run_count %0d, expected %0d", id, lk_run_count, cnt));
    if (lk_free !== fr) fail($sformatf("seg %0d lk_free %0b, expected %0b", id, lk_free, fr));
    if (hit && cnt >= 2) n_run2++;

    s.run_hit = 1'b0;
    s.run_end = '0;
    if (!installed[s.conn]) begin
      s.route = ROUTE_PUNT;
      s.code  = PUNT_NO_CONN;
    end else if (seq_lt(s.seq, rcv_nxt[s.conn]) || seq_lt(rcv_nxt[s.conn] + WINDOW, e)) begin
      s.route = ROUTE_PUNT;
      s.code  = PUNT_WINDOW;
    end else if (lk_overlap) begin
      s.route = ROUTE_PUNT;
      s.code  = PUNT_OVERLAP;
    end else if (s.seq == rcv_nxt[s.conn]) begin
      s.route   = ROUTE_DELIVER;
      s.run_hit = lk_run_hit && s.len > 0;
      s.run_end = lk_run_end;
    end else if (s.len == 0 || s.len > 2048) begin
      s.route = ROUTE_PUNT;
      s.code  = PUNT_UNPARKABLE;
    end else if (!lk_free) begin
      s.route = ROUTE_PUNT;
      s.code  = PUNT_FULL;
      n_full++;
    end else begin
      s.route = ROUTE_PARK;
      allocated++;
    end
    s.decided = 1'b1;
    segs[id]  = s;
    // A resolution still to come shows on res_* from the next cycle on, as
    // the context update's waiting registers show it (Lapua-TOE design plan,
    // Ageing: the unresolved claim)
    if (s.route == ROUTE_PARK || (s.route == ROUTE_DELIVER && s.run_hit)) wait_load = id;

    dec_valid   <= 1'b1;
    dec_route   <= s.route;
    dec_conn    <= s.conn;
    dec_seq     <= s.seq;
    dec_end     <= e;
    dec_run_hit <= s.run_hit;
    dec_run_end <= s.run_end;
  endtask

  task automatic resolve(input int id);
    seg_t        s;
    logic [31:0] e;
    ment_t       m;
    s = segs[id];
    e = s.seq + 32'(s.len);
    s.resolved = 1'b1;
    segs[id]   = s;
    if (s.route == ROUTE_DELIVER && !s.bad && s.len > 0) begin
      rcv_nxt[s.conn] = s.run_hit ? s.run_end : e;
      if (s.run_hit) begin
        // The claim takes the run whose end the lookup gave, owed or not: a
        // segment predicted before a FLUSH's or INSTALL's write may claim its
        // owed entries, a later one never finds them in its lookup
        logic [31:0] cur;
        int          j;
        int          n;
        cur = e;
        n   = 0;
        j   = find_next(s.conn, cur, s.run_end);
        while (j >= 0) begin
          ments[j].claimed = 1'b1;
          n++;
          cur = ments[j].e;
          j   = (cur == s.run_end) ? -1 : find_next(s.conn, cur, s.run_end);
        end
        if (cur != s.run_end) fail($sformatf("seg %0d run claimed to %0h, run end %0h", id, cur, s.run_end));
        foreach (ments[i]) begin
          if (!ments[i].claimed && ments[i].conn == s.conn && ments[i].rend == s.run_end) begin
            fail($sformatf("seg %0d left entry %0h of its run %0h unclaimed", id, ments[i].s, s.run_end));
          end
        end
      end
    end
    if (s.route == ROUTE_DELIVER && s.bad && s.run_hit) begin
      n_bad_filler++;
    end
    if (s.route == ROUTE_PARK) begin
      allocated--;
      if (!s.bad) begin
        int j;
        m.seg     = id;
        m.conn    = s.conn;
        m.s       = s.seq;
        m.e       = e;
        m.rend    = e;
        m.claimed = 1'b0;
        m.owed    = s.owed;
        m.t_ins   = cycle;
        if (!s.owed) begin
          // Joins: the run starting at its end, and the runs ending at its start
          j = find_start(s.conn, e);
          if (j >= 0) m.rend = ments[j].rend;
          foreach (ments[i]) begin
            if (!ments[i].claimed && !ments[i].owed && ments[i].conn == s.conn && ments[i].rend == s.seq) begin
              ments[i].rend = m.rend;
            end
          end
        end
        if (cmd_busy && !s.owed && s.conn == 10'(acc_conn) && acc_marked) n_park_after_mark++;
        ments.push_back(m);
      end
    end
    if (s.route == ROUTE_PARK || (s.route == ROUTE_DELIVER && s.run_hit)) begin
      res_valid   <= 1'b1;
      res_route   <= s.route;
      res_conn    <= s.conn;
      res_seq     <= s.seq;
      res_end     <= e;
      res_run_hit <= s.run_hit;
      res_run_end <= s.run_end;
      res_good    <= !s.bad;
    end
  endtask

  // Drained run behind its gap filler, in sequence order
  task automatic expect_drain(input int id);
    seg_t        s;
    logic [31:0] cur;
    int          j;
    s   = segs[id];
    cur = s.seq + 32'(s.len);
    forever begin
      j = -1;
      foreach (ments[i]) begin
        if (ments[i].claimed && ments[i].conn == s.conn && ments[i].s == cur) j = i;
      end
      if (j < 0) break;
      for (int k = 0; k <= beats_of(segs[ments[j].seg].len); k++) begin
        exp_dlv.push_back(replay_beat(ments[j].seg, k, 4'd0));
        dlv_pushed++;
      end
      cur = ments[j].e;
      n_drained++;
      ments.delete(j);
    end
    if (cur != s.run_end) fail($sformatf("drain of seg %0d stopped at %0h, run end %0h", id, cur, s.run_end));
  endtask

  always @(posedge clk) begin
    dec_valid    <= 1'b0;
    res_valid    <= 1'b0;
    ackreq_valid <= 1'b0;
    // The waiting segment loaded at the edge after its outcome, unless it was
    // resolved beside it; a resolution at this edge overrides below
    if (wait_load >= 0) begin
      if (!segs[wait_load].resolved) begin
        res_route   <= segs[wait_load].route;
        res_conn    <= segs[wait_load].conn;
        res_seq     <= segs[wait_load].seq;
        res_end     <= segs[wait_load].seq + 32'(segs[wait_load].len);
        res_run_hit <= segs[wait_load].run_hit;
        res_run_end <= segs[wait_load].run_end;
        n_wait_shown++;
      end
      wait_load = -1;
    end
    if (rst) begin
      for (int i = 0; i <= 10; i++) begin
        pv[i]   <= 1'b0;
        pacc[i] <= 1'b0;
      end
    end else if (adv) begin
      int resolved_id;
      // R5 load
      if (pv[4] && pk[4] == 0) begin
        decide(pid[4]);
      end
      // Verdict registered at R3
      if (pv[2] && pk[2] == beats_of(segs[pid[2]].len)) begin
        segs[pid[2]].verdict = 1'b1;
      end
      // Resolution: the segment at R5 or the one whose last beat reaches R3
      resolved_id = -1;
      for (int i = 0; i <= 4; i++) begin
        if (pv[i] && segs.exists(pid[i]) && segs[pid[i]].decided && segs[pid[i]].verdict && !segs[pid[i]].resolved) begin
          resolved_id = pid[i];
        end
      end
      for (int i = 5; i <= 10; i++) begin
        if (pv[i] && segs[pid[i]].decided && segs[pid[i]].verdict && !segs[pid[i]].resolved) begin
          resolved_id = pid[i];
        end
      end
      if (resolved_id >= 0) begin
        resolve(resolved_id);
      end

      // R10 taken into the east registers
      if (pv[10]) begin
        seg_t s;
        s = segs[pid[10]];
        if (s.route == ROUTE_DELIVER) begin
          exp_dlv.push_back(live_beat(pid[10], pk[10]));
          dlv_pushed++;
        end
        if (s.route == ROUTE_PUNT) exp_punt.push_back(live_beat(pid[10], pk[10]));
        if (s.route == ROUTE_DELIVER && pk[10] == beats_of(s.len) && s.run_hit && !s.bad) begin
          expect_drain(pid[10]);
        end
      end

      // Shift
      for (int i = 10; i >= 1; i--) begin
        pv[i]  <= pv[i - 1];
        pid[i] <= pid[i - 1];
        pk[i]  <= pk[i - 1];
      end
      for (int i = 10; i >= 1; i--) pacc[i] <= pacc[i - 1];
      edges_since_desc++;
      pv[0]   <= 1'b0;
      pacc[0] <= 1'b0;
      // A waiting access enters alone where a descriptor would, or paired with a
      // descriptor of another bank (index bits 1:0), never beside a descriptor of
      // its own index, and not while a segment of its index is still open
      // (Lapua-TOE design plan, Segment input, the access grant)
      acc_go = 1'b0;
      if (acc_want && !(cur_id >= 0 && int'(segs[cur_id].conn) == acc_conn)) begin
        acc_go = 1'b1;
      end
      if (cur_id < 0 && stim.size() > 0 && edges_since_desc >= desc_gap && ($urandom % 100) >= bubble_pct) begin
        if (!acc_go || (segs[stim[0]].conn[1:0] != 2'(acc_conn) && ($urandom % 100) < acc_pair_pct)) begin
          cur_id = stim.pop_front();
          cur_k  = 0;
          if (acc_go) n_paired++;
        end
      end
      if (cur_id >= 0 && (cur_k > 0 || edges_since_desc >= desc_gap) && (cur_k == 0 || ($urandom % 100) >= bubble_pct)
          && !(acc_go && cur_k == 0 && segs[cur_id].conn[1:0] == 2'(acc_conn))) begin
        pv[0]  <= 1'b1;
        pid[0] <= cur_id;
        pk[0]  <= cur_k;
        if (cur_k == 0) edges_since_desc = 0;
        if (cur_k == beats_of(segs[cur_id].len)) begin
          cur_id = -1;
        end else begin
          cur_k++;
        end
      end
      if (acc_go) begin
        pacc[0] <= 1'b1;
        acc_want = 1'b0;
      end

      // The access enters R4: segments decided from now on see the new context,
      // and the entries of its index, with the allocation of a PARK decided at
      // this edge, become owed
      if (pacc[3]) begin
        foreach (ments[i]) begin
          if (int'(ments[i].conn) == acc_conn) begin
            if (!ments[i].owed) n_owed++;
            if (!ments[i].owed && ments[i].claimed) n_owed_claimed++;
            ments[i].owed = 1'b1;
          end
        end
        foreach (segs[i]) begin
          if (segs[i].decided && !segs[i].resolved && segs[i].route == ROUTE_PARK && int'(segs[i].conn) == acc_conn) begin
            segs[i].owed = 1'b1;
            n_owed++;
          end
        end
        if (acc_install) begin
          installed[acc_conn] = 1'b1;
          rcv_nxt[acc_conn]   = acc_nxt;
        end else begin
          installed[acc_conn] = 1'b0;
        end
        acc_marked = 1'b1;
        t_mark     = cycle;
      end
      // acc_done at R6, registered into rel_req
      if (pacc[6]) rel_req <= 1'b1;

      // ACK requests from the context update
      if (ack_pct > 0 && ($urandom % 100) < ack_pct) begin
        logic [59:0] w;
        w = 60'({$urandom, $urandom});
        ackreq_valid <= 1'b1;
        ackreq_word  <= w;
        exp_ack.push_back(w);
        ack_sent++;
      end
    end
  end

  // East monitors
  bit     punt_in_seg = 1'b0;
  bit     punt_is_rel = 1'b0;
  obeat_t prev_dlv;
  obeat_t prev_punt;
  logic [59:0] prev_ack;
  bit     dlv_held = 1'b0;
  bit     punt_held = 1'b0;
  bit     ack_held = 1'b0;
  bit     dlv_mid = 1'b0;
  bit     punt_mid_seg = 1'b0;
  longint age_min_cycles = 0;
  longint rel_took = 0;

  function automatic obeat_t pack_dlv();
    return {m_dlv_tdata, m_dlv_tkeep, m_dlv_tlast, m_dlv_tuser};
  endfunction

  function automatic obeat_t pack_punt();
    return {m_punt_tdata, m_punt_tkeep, m_punt_tlast, m_punt_tuser};
  endfunction

  // A released segment on m_punt: match its descriptor to a parked entry
  task automatic start_release_seg(input obeat_t b);
    int j;
    j = -1;
    foreach (ments[i]) begin
      if (segs[ments[i].seg].desc == b.data && ments[i].conn == b.user[17:8]) j = i;
    end
    if (j < 0) begin
      fail($sformatf("released segment of conn %0d matches no parked entry", b.user[17:8]));
      return;
    end
    if (ments[j].claimed) fail("claimed entry released to m_punt");
    if (b.user[3:0] == PUNT_AGED) begin
      n_aged++;
      // An age-out waits for no segment of its connection, only for an
      // unresolved gap filler whose claim will take the entry (Lapua-TOE
      // interface, Out-of-order tracker), and leaves owed entries alone
      if (ments[j].owed) fail($sformatf("entry of conn %0d aged out while owed to a FLUSH or INSTALL", ments[j].conn));
      foreach (segs[i]) begin
        if (segs[i].decided && !segs[i].resolved && segs[i].route == ROUTE_DELIVER && segs[i].run_hit
            && segs[i].conn == ments[j].conn && segs[i].run_end == ments[j].rend
            && !seq_lt(ments[j].s, segs[i].seq + 32'(segs[i].len)) && seq_lt(ments[j].s, segs[i].run_end)) begin
          fail($sformatf("entry of conn %0d aged out while the unresolved gap filler seg %0d will claim it", ments[j].conn, i));
        end
      end
      for (int i = 3; i <= 10; i++) begin
        if (pv[i] && pk[i] == 0 && segs[pid[i]].conn == ments[j].conn) n_aged_beside++;
      end
      if (reg_age_limit == 0) fail("aged release with AGE_LIMIT 0");
      if (cycle - ments[j].t_ins < age_min_cycles) fail($sformatf("entry aged after %0d cycles", cycle - ments[j].t_ins));
    end else if (b.user[3:0] == PUNT_FLUSHED) begin
      n_flushed++;
      if (!rel_req || rel_conn != ments[j].conn) fail("flushed entry without its release request");
      if (!ments[j].owed) fail($sformatf("entry of conn %0d parked after the write released FLUSHED", ments[j].conn));
    end else begin
      fail($sformatf("replayed punt code %0d", b.user[3:0]));
    end
    // The release splits its run: the entries ahead of it end where it started
    foreach (ments[i]) begin
      if (i != j && ments[i].conn == ments[j].conn && ments[i].rend == ments[j].rend && seq_lt(ments[i].s, ments[j].s)) begin
        ments[i].rend = ments[j].s;
      end
    end
    exp_rel.delete();
    for (int k = 0; k <= beats_of(segs[ments[j].seg].len); k++) begin
      exp_rel.push_back(replay_beat(ments[j].seg, k, b.user[3:0]));
    end
    ments.delete(j);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // Held beats stay unchanged
      if (dlv_held && (!m_dlv_tvalid || pack_dlv() != prev_dlv)) fail("m_dlv beat changed while not taken");
      if (punt_held && (!m_punt_tvalid || pack_punt() != prev_punt)) fail("m_punt beat changed while not taken");
      if (ack_held && (!m_ack_tvalid || m_ack_tdata != prev_ack)) fail("m_ack word changed while not taken");
      dlv_held  <= m_dlv_tvalid && !m_dlv_tready;
      punt_held <= m_punt_tvalid && !m_punt_tready;
      ack_held  <= m_ack_tvalid && !m_ack_tready;
      prev_dlv  <= pack_dlv();
      prev_punt <= pack_punt();
      prev_ack  <= m_ack_tdata;
      if (m_dlv_tvalid && !m_dlv_tready && dlv_mid) n_dlv_stall_mid++;
      if (m_punt_tvalid && !m_punt_tready && punt_mid_seg) n_punt_stall_mid++;
      if (m_ack_tvalid && !m_ack_tready && adv == 1'b0) n_ack_stall++;

      if (m_dlv_tvalid && m_dlv_tready) begin
        n_dlv_beats++;
        dlv_taken++;
        dlv_mid <= !m_dlv_tlast;
        if (exp_dlv.size() == 0) begin
          fail("unexpected m_dlv beat");
        end else begin
          obeat_t e;
          e = exp_dlv.pop_front();
          if (e != pack_dlv()) begin
            fail($sformatf("m_dlv beat differs: user %0h/%0h keep %0h/%0h last %0b/%0b data %0s",
                           m_dlv_tuser, e.user, m_dlv_tkeep, e.keep, m_dlv_tlast, e.last,
                           (m_dlv_tdata == e.data) ? "equal" : "differs"));
          end
        end
      end

      if (m_punt_tvalid && m_punt_tready) begin
        obeat_t b;
        obeat_t e;
        b = pack_punt();
        n_punt_beats++;
        if (!punt_in_seg) begin
          punt_is_rel = b.user[5];
          if (punt_is_rel) start_release_seg(b);
        end
        if (punt_is_rel) begin
          if (exp_rel.size() == 0) begin
            fail("released beat beyond its segment");
          end else begin
            e = exp_rel.pop_front();
            if (e != b) fail($sformatf("released beat differs: user %0h/%0h", b.user, e.user));
          end
        end else if (exp_punt.size() == 0) begin
          fail("unexpected m_punt beat");
        end else begin
          e = exp_punt.pop_front();
          if (e != b) fail($sformatf("m_punt beat differs: user %0h/%0h keep %0h/%0h", b.user, e.user, b.keep, e.keep));
        end
        punt_in_seg  = !b.last;
        punt_mid_seg <= !b.last;
      end

      if (m_ack_tvalid && m_ack_tready) begin
        n_ack++;
        if (exp_ack.size() == 0) begin
          fail("unexpected ACK request");
        end else if (exp_ack.pop_front() != m_ack_tdata) begin
          fail("ACK request word differs");
        end
      end
    end
  end

  // Stall rule on m_dlv: the pipeline goes on only while the skid entries are empty
  int dlv_pushed = 0;
  int dlv_taken = 0;

  always @(negedge clk) begin
    if (!rst && !stall_next && dlv_pushed - dlv_taken > 1) begin
      fail($sformatf("pipeline goes on with %0d beats in m_dlv", dlv_pushed - dlv_taken));
    end
  end

  // East ready patterns: 0 always ready, else percent of cycles not ready
  int dlv_stall_pct = 0;
  int punt_stall_pct = 0;
  int ack_stall_pct = 0;
  bit ack_block = 1'b0;

  always @(posedge clk) begin
    m_dlv_tready  <= ($urandom % 100) >= dlv_stall_pct;
    m_punt_tready <= ($urandom % 100) >= punt_stall_pct;
    m_ack_tready  <= !ack_block && ($urandom % 100) >= ack_stall_pct;
  end

  // Reset state: no valid output
  always @(posedge clk) begin
    if (rst && (m_dlv_tvalid || m_punt_tvalid || m_ack_tvalid)) fail("output valid during reset");
  end

  // A FLUSH (install_new 0) or INSTALL of conn as the top level carries it
  // out: rel_conn is the command's index from before its access, the access
  // enters the access lane and marks the tracker at R4 (rel_mark), where the
  // write takes effect for the segments decided after it, rel_req rises after
  // the access's R6 and is held until rel_done
  task automatic command(input int conn, input bit install_new, input logic [31:0] nxt);
    longint t0;
    while (cmd_busy) @(posedge clk);
    cmd_busy    = 1'b1;
    acc_marked  = 1'b0;
    acc_conn    = conn;
    acc_install = install_new;
    acc_nxt     = nxt;
    @(negedge clk);
    rel_conn <= 10'(conn);
    @(negedge clk);
    acc_want = 1'b1;
    t0 = cycle;
    forever begin
      @(posedge clk);
      if (rel_req && rel_done) break;
      if (cycle - t0 > 20000) begin
        fail($sformatf("no rel_done for conn %0d", conn));
        break;
      end
    end
    rel_req <= 1'b0;
    rel_took = cycle - t_mark;
    // Wait for the released beats to leave
    repeat (4) @(posedge clk);
    while (punt_in_seg || exp_rel.size() > 0 || m_punt_tvalid) @(posedge clk);
    foreach (ments[i]) begin
      if (ments[i].conn == 10'(conn) && ments[i].owed) fail($sformatf("owed entry of conn %0d left after its release", conn));
    end
    foreach (segs[i]) begin
      if (segs[i].owed && !segs[i].resolved) fail($sformatf("owed allocation of seg %0d unresolved after its release", i));
    end
    cmd_busy = 1'b0;
  endtask

  task automatic release_conn(input int conn);
    command(conn, 1'b0, '0);
  endtask

  task automatic install(input int conn, input logic [31:0] nxt);
    installed[conn] = 1'b1;
    rcv_nxt[conn]   = nxt;
  endtask

  // Wait until everything sent has left
  task automatic settle(input int limit);
    longint t0;
    t0 = cycle;
    forever begin
      @(posedge clk);
      if (stim.size() == 0 && cur_id < 0 && !pv[0] && !pv[1] && !pv[2] && !pv[3] && !pv[4] && !pv[5]
          && !pv[6] && !pv[7] && !pv[8] && !pv[9] && !pv[10] && exp_dlv.size() == 0 && exp_punt.size() == 0
          && exp_rel.size() == 0 && !m_dlv_tvalid && !m_punt_tvalid && exp_ack.size() == 0 && !punt_in_seg
          && adv) break;
      if (cycle - t0 > longint'(limit)) begin
        fail($sformatf("not settled: stim %0d dlv %0d punt %0d ack %0d", stim.size(), exp_dlv.size(), exp_punt.size(), exp_ack.size()));
        break;
      end
    end
  endtask

  task automatic check_used();
    repeat (3) @(posedge clk);
    if (int'(trk_used) != ments.size() + allocated) begin
      fail($sformatf("trk_used %0d, expected %0d", trk_used, ments.size() + allocated));
    end
  endtask

  // Directed cases
  task automatic case_basic();
    install(1, 32'd1000);
    send(1, 32'd1000, 100, 0);
    send(1, 32'd1100, 0, 0);
    send(1, 32'd900, 64, 0);
    send(1, 32'd1100, 33, 1);
    send(1, 32'd1100, 32, 0);
    send(7, 32'd5, 10, 0);
    settle(2000);
  endtask

  task automatic case_backpressure();
    dlv_stall_pct  = 60;
    punt_stall_pct = 60;
    install(1, 32'd5000);
    for (int i = 0; i < 12; i++) begin
      send(1, 32'd5000 + 32'(i * 300), 300, 0);
      send(1, 32'd100, 200, 0);
    end
    settle(20000);
    dlv_stall_pct  = 0;
    punt_stall_pct = 0;
  endtask

  task automatic case_drain();
    install(2, 32'd0);
    send(2, 32'd100, 100, 0);
    send(2, 32'd300, 100, 0);
    send(2, 32'd200, 100, 0);
    send(2, 32'd0, 100, 0);
    send(2, 32'd400, 50, 0);
    send(2, 32'd100, 100, 0);
    settle(4000);
    if (rcv_nxt[2] != 32'd450) fail("rcv_nxt of conn 2 after the drain");
    check_used();
  endtask

  task automatic case_forward();
    // One-beat segments: each lookup is registered beside the previous resolution
    install(7, 32'd0);
    send(7, 32'd64, 32, 0);
    send(7, 32'd96, 32, 0);
    send(7, 32'd32, 32, 0);
    send(7, 32'd40, 20, 0);
    send(7, 32'd160, 32, 0);
    send(7, 32'd0, 32, 0);
    send(7, 32'd128, 32, 0);
    send(7, 32'd128, 32, 0);
    settle(4000);
    if (rcv_nxt[7] != 32'd192) fail($sformatf("rcv_nxt of conn 7: %0d", rcv_nxt[7]));
    // The gap filler right behind a parked segment that extends or starts its run
    send(7, 32'd224, 32, 0);
    send(7, 32'd256, 32, 0);
    send(7, 32'd192, 32, 0);
    send(7, 32'd320, 32, 0);
    send(7, 32'd288, 32, 0);
    settle(4000);
    if (rcv_nxt[7] != 32'd352) fail($sformatf("rcv_nxt of conn 7: %0d", rcv_nxt[7]));
    check_used();
  endtask

  task automatic case_bad_filler();
    install(3, 32'd400);
    send(3, 32'd500, 100, 0);
    send(3, 32'd400, 100, 1);
    send(3, 32'd400, 100, 0);
    settle(4000);
    if (rcv_nxt[3] != 32'd600) fail("rcv_nxt of conn 3");
    check_used();
  endtask

  task automatic case_back_to_back();
    // Full-size segments right behind a gap filler, wrapping the sequence space
    install(4, 32'hffff_f000);
    send(4, 32'hffff_f800, 2048, 0);
    send(4, 32'h0000_0000, 1024, 0);
    send(4, 32'hffff_f000, 2048, 0);
    send(4, 32'h0000_0400, 2048, 0);
    send(4, 32'h0000_0c00, 2048, 0);
    settle(20000);
    if (rcv_nxt[4] != 32'h0000_1400) fail("rcv_nxt of conn 4 across the wrap");
  endtask

  task automatic case_flush_pending_drain();
    install(5, 32'd0);
    send(5, 32'd2048, 64, 0);
    send(5, 32'd0, 2048, 0);
    // Flush while the gap filler's drain is pending
    while (!(segs.exists(seg_count - 1) && segs[seg_count - 1].resolved)) @(posedge clk);
    release_conn(5);
    settle(8000);
    install(5, 32'd0);
    send(5, 32'd100, 100, 0);
    send(5, 32'd300, 100, 0);
    send(5, 32'd200, 50, 0);
    settle(4000);
    release_conn(5);
    release_conn(6);
    check_used();
  endtask

  task automatic case_age();
    reg_age_shift  = 4'd4;
    reg_age_limit  = 8'd4;
    age_min_cycles = 48;
    install(6, 32'd0);
    install(1, 32'd0);
    send(6, 32'd100, 100, 0);
    send(6, 32'd300, 100, 0);
    send(6, 32'd200, 100, 0);
    send(6, 32'd500, 40, 0);
    // Punted traffic meanwhile
    for (int i = 0; i < 40; i++) begin
      send(1, 32'hf000_0000, 96, 0);
    end
    settle(20000);
    repeat (200) @(posedge clk);
    if (ments.size() != 0) fail("parked entries not aged out");
    // Aged run split: the newer, lower entry is drained alone after the older one ages out
    send(6, 32'd700, 100, 0);
    repeat (40) @(posedge clk);
    send(6, 32'd600, 100, 0);
    while (ments.size() != 2) @(posedge clk);
    while (ments.size() != 1) @(posedge clk);
    if (ments[0].s != 32'd600) fail("the older entry of the run did not age out first");
    send(6, 32'd0, 600, 0);
    settle(4000);
    if (rcv_nxt[6] != 32'd700) fail($sformatf("rcv_nxt of conn 6 after the split: %0d, aged %0d", rcv_nxt[6], n_aged));
    reg_age_limit = 8'd0;
    check_used();
  endtask

  task automatic case_drop();
    // A slot freed by a bad park and taken again at once; entries age out as soon as they are ready
    reg_age_shift  = 4'd0;
    reg_age_limit  = 8'd1;
    age_min_cycles = 0;
    install(9, 32'd0);
    install(10, 32'd0);
    for (int i = 0; i < 4; i++) begin
      send(9, 32'd1000 + 32'(i * 200), 160, 1);
      send(10, 32'd1000 + 32'(i * 200), 150, 0);
    end
    settle(4000);
    repeat (50) @(posedge clk);
    if (ments.size() != 0) fail("entries left after the ageing");
    reg_age_limit = 8'd0;
    check_used();
  endtask

  task automatic case_full();
    for (int c = 8; c < 12; c++) install(c, 32'd0);
    // The last two are one beat long, so the second is looked up beside the first's allocation
    for (int i = 0; i < ENTRIES + 2; i++) begin
      send(8 + i % 4, 32'd1000 + 32'(i / 4) * 200, (i + 1 < ENTRIES) ? 100 : 32, 0);
    end
    settle(8000);
    if (ments.size() != ENTRIES) fail($sformatf("tracker holds %0d, expected full", ments.size()));
    check_used();
    for (int c = 8; c < 12; c++) release_conn(c);
    check_used();
  endtask

  task automatic case_ack();
    ack_block = 1'b1;
    ack_pct   = 50;
    install(1, 32'd0);
    for (int i = 0; i < 20; i++) send(1, 32'(i * 64), 64, 0);
    repeat (300) @(posedge clk);
    ack_pct = 0;
    ack_block = 1'b0;
    ack_stall_pct = 50;
    settle(8000);
    ack_stall_pct = 0;
  endtask

  task automatic case_random(input int count);
    dlv_stall_pct  = 20;
    punt_stall_pct = 20;
    ack_pct        = 10;
    bubble_pct     = 10;
    acc_pair_pct   = 50;
    reg_age_shift  = 4'd5;
    reg_age_limit  = 8'd12;
    age_min_cycles = 11 * 32;
    for (int c = 0; c < 4; c++) install(c, $urandom);
    for (int i = 0; i < count; i++) begin
      int          c;
      int          len;
      int          r;
      logic [31:0] seq;
      c   = $urandom % 4;
      r   = $urandom % 100;
      len = (r < 5) ? 0 : ((r < 9) ? 2048 : ((r < 75) ? 160 : 1 + $urandom % 160));
      r   = $urandom % 100;
      if (r < 45) begin
        seq = rcv_nxt[c];
      end else if (r < 90) begin
        seq = rcv_nxt[c] + 32'(($urandom % 6) * 160);
      end else begin
        seq = rcv_nxt[c] - 32'(1 + $urandom % 100);
      end
      send(c, seq, len, ($urandom % 100) < 8);
      // A FLUSH and INSTALL, or an INSTALL alone, while the segments go on
      if (!cmd_busy && ($urandom % 100) < 3) begin
        logic [31:0] nxt;
        nxt = (($urandom % 2) == 0) ? rcv_nxt[c] : $urandom;
        if (($urandom % 2) == 0) begin
          fork
            begin
              command(c, 1'b0, '0);
              command(c, 1'b1, nxt);
            end
          join_none
        end else begin
          fork
            command(c, 1'b1, nxt);
          join_none
        end
        @(posedge clk);
      end
      while (stim.size() > 3) @(posedge clk);
    end
    settle(40000);
    while (cmd_busy) @(posedge clk);
    settle(40000);
    reg_age_limit  = 8'd0;
    dlv_stall_pct  = 0;
    punt_stall_pct = 0;
    ack_pct        = 0;
    bubble_pct     = 0;
    for (int c = 0; c < 4; c++) release_conn(c);
  endtask

  task automatic case_owed();
    // INSTALL of conn 2 with two entries parked before its write and two
    // segments right behind its access, each adjacent to an owed entry: the
    // owed ones leave FLUSHED, the later ones stay parked, unjoined, and join
    // a segment sent after the command
    int fl0;
    install(2, 32'd0);
    send(2, 32'd200, 100, 0);
    send(2, 32'd400, 100, 0);
    settle(4000);
    fl0 = n_flushed;
    fork
      command(2, 1'b1, 32'd0);
    join_none
    @(posedge clk);
    while (!acc_want) @(posedge clk);
    while (acc_want) @(posedge clk);
    send(2, 32'd300, 100, 0);
    send(2, 32'd500, 100, 0);
    @(posedge clk);
    while (cmd_busy) @(posedge clk);
    settle(4000);
    if (n_flushed - fl0 != 2) fail($sformatf("INSTALL of conn 2 released %0d entries, expected the 2 owed", n_flushed - fl0));
    if (ments.size() != 2) fail($sformatf("%0d entries parked after the INSTALL, expected 2", ments.size()));
    send(2, 32'd400, 100, 0);
    send(2, 32'd0, 300, 0);
    settle(4000);
    if (rcv_nxt[2] != 32'd600) fail($sformatf("rcv_nxt of conn 2 after the INSTALL's later run: %0d", rcv_nxt[2]));
    check_used();
  endtask

  task automatic case_release_traffic();
    // A FLUSH and an INSTALL amid zero-length segments of their index, one
    // every second cycle, with an entry parked before each write: each
    // completes within 400 cycles of its write (every east tready high)
    install(1, 32'd0);
    for (int r = 0; r < 2; r++) begin
      send(1, 32'd1000, 100, 0);
      settle(4000);
      for (int i = 0; i < 40; i++) send(1, rcv_nxt[1], 0, 0);
      fork
        command(1, r == 1, 32'd0);
      join_none
      @(posedge clk);
      for (int i = 0; i < 300; i++) begin
        send(1, rcv_nxt[1], 0, 0);
        while (stim.size() > 40) @(posedge clk);
      end
      while (cmd_busy) @(posedge clk);
      if (stim.size() == 0) fail("release under traffic: the segments ended before the release");
      $display("release under traffic: %0s of conn 1 done %0d cycles after its write, %0d segments still queued",
               (r == 1) ? "INSTALL" : "FLUSH", rel_took, stim.size());
      if (rel_took > 400) fail($sformatf("release of conn 1 under traffic took %0d cycles from its write", rel_took));
      settle(4000);
      if (r == 0) install(1, 32'd0);
    end
    check_used();
  endtask

  task automatic case_age_traffic();
    // An aged entry leaves while zero-length segments of its connection come
    // every second cycle
    longint t0;
    int     ag0;
    reg_age_shift  = 4'd2;
    reg_age_limit  = 8'd4;
    age_min_cycles = 12;
    install(3, 32'd0);
    ag0 = n_aged;
    send(3, 32'd1000, 100, 0);
    for (int i = 0; i < 400; i++) send(3, 32'd0, 0, 0);
    t0 = cycle;
    while (n_aged == ag0 && stim.size() > 0) @(posedge clk);
    if (n_aged == ag0) fail("aged entry of conn 3 did not leave during the traffic of its connection");
    else if (cycle - t0 > 300) fail($sformatf("aged entry of conn 3 left %0d cycles after parking", cycle - t0));
    $display("age under traffic: aged entry out %0d cycles after it was sent, %0d segments still queued", cycle - t0, stim.size());
    settle(8000);
    reg_age_limit = 8'd0;
    check_used();
  endtask

  // Watchdog
  initial begin
    repeat (400000) @(posedge clk);
    $display("BENCH ABORT: watchdog");
    $finish;
  end

  initial begin
    for (int c = 0; c < CONNS; c++) begin
      installed[c] = 1'b0;
      rcv_nxt[c]   = '0;
    end
    for (int i = 0; i <= 10; i++) begin
      pv[i]   = 1'b0;
      pid[i]  = 0;
      pk[i]   = 0;
      pacc[i] = 1'b0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    case_basic();
    case_backpressure();
    case_drain();
    case_forward();
    case_bad_filler();
    case_back_to_back();
    case_flush_pending_drain();
    case_age();
    case_drop();
    case_full();
    case_ack();
    case_owed();
    case_release_traffic();
    case_age_traffic();
    case_random(600);
    settle(40000);
    check_used();

    $display("coverage: dlv %0d punt %0d drained %0d aged %0d flushed %0d full %0d run2 %0d badfill %0d",
             n_dlv_beats, n_punt_beats, n_drained, n_aged, n_flushed, n_full, n_run2, n_bad_filler);
    $display("coverage: dlv stalls mid %0d punt stalls mid %0d ack %0d ack stall %0d forwarded %0d",
             n_dlv_stall_mid, n_punt_stall_mid, n_ack, n_ack_stall, n_forward);
    $display("coverage: owed %0d owed claimed %0d parked after a write %0d paired accesses %0d aged beside a segment %0d",
             n_owed, n_owed_claimed, n_park_after_mark, n_paired, n_aged_beside);
    if (n_drained == 0 || n_aged == 0 || n_flushed == 0 || n_full == 0 || n_run2 == 0 || n_bad_filler == 0
        || n_dlv_stall_mid == 0 || n_punt_stall_mid == 0 || n_ack_stall == 0 || n_forward == 0
        || n_owed == 0 || n_park_after_mark == 0 || n_aged_beside == 0) begin
      fail("a directed case did not reach its condition");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
