  // A ring access beside a segment of its own index: FLUSH and INSTALL swept across streams on that index

  // Live descriptor beats of the watched index, by sequence number: 16 delivered, else the punt code
  bit        beside_watch = 1'b0;
  bit [9:0]  beside_index;
  int        beside_outcome[bit [31:0]];
  int        beside_twice = 0;

  // Rounds whose command landed inside its stream, by op (FLUSH, INSTALL) and stream kind
  int        beside_landed[2][3];

  localparam int BESIDE_DELIVERED = 16;

  // The bench prints only its first errors; these stay visible behind a flood of model mismatches
  function automatic void beside_fail(string msg);
    fail(msg);
    if (errors > 20) $display("[%0d] ERROR: %s", cyc, msg);
  endfunction

  always @(posedge clk) begin
    if (beside_watch && !in_clk_reset) begin
      if (m_dlv_tvalid && m_dlv_tready && m_dlv_tuser[4] && !m_dlv_tuser[5] && m_dlv_tuser[17:8] == beside_index) begin
        if (beside_outcome.exists(m_dlv_tdata[127:96])) beside_twice++;
        beside_outcome[m_dlv_tdata[127:96]] = BESIDE_DELIVERED;
      end
      if (m_punt_tvalid && m_punt_tready && m_punt_tuser[4] && !m_punt_tuser[5] && m_punt_tuser[17:8] == beside_index) begin
        if (beside_outcome.exists(m_punt_tdata[127:96])) beside_twice++;
        beside_outcome[m_punt_tdata[127:96]] = int'(m_punt_tuser[3:0]);
      end
    end
  end

  // Stream kinds
  localparam int BESIDE_MIN = 0;
  localparam int BESIDE_PAYLOAD = 1;
  localparam int BESIDE_MIX = 2;

  // FETCH until taken; the returned data words
  task automatic beside_fetch(output bit [255:0] word);
    ring_request req;
    req = new();
    req.frame = new_frame(OP_FETCH, 10'($urandom()), random256());
    req.addressed = 1'b1;
    req.resend = 1'b1;
    ring_post(req);
    word = '0;
    if (req.returned == null || req.status != ST_TAKEN) beside_fail("access beside segment: FETCH of a readback never taken");
    else word = frame_data(req.returned);
  endtask

  task automatic beside_flush_readback(bit [9:0] index, output bit [255:0] word);
    command(OP_FLUSH, index, random256());
    beside_fetch(word);
  endtask

  // Segment of a payload length in beats (1 to 64), in a pattern fixed across the phase sweep
  function automatic int beside_len(int payload_beats);
    return $urandom_range(32 * payload_beats - 31, 32 * payload_beats);
  endfunction

  // One stream: the watched connection's segments go to xs as well
  function automatic void beside_stream(int kind, tb_conn x, tb_conn y, tb_conn w, ref tcp_segment all[$],
                                        ref tcp_segment xs[$]);
    tcp_segment s;
    int         payload_pattern[4] = '{2, 4, 3, 6};
    int         mix_beats[6] = '{1, 1, 2, 1, 3, 2};
    tb_conn     mix_conn[6];
    mix_conn[0] = x;
    mix_conn[1] = y;
    mix_conn[2] = x;
    mix_conn[3] = w;
    mix_conn[4] = x;
    mix_conn[5] = y;
    all.delete();
    xs.delete();
    case (kind)
      BESIDE_MIN: begin
        for (int i = 0; i < 60; i++) begin
          s = next_segment(x, beside_len(1));
          all.push_back(s);
          xs.push_back(s);
        end
      end
      BESIDE_PAYLOAD: begin
        for (int i = 0; i < 24; i++) begin
          s = next_segment(x, beside_len(payload_pattern[i % 4]));
          all.push_back(s);
          xs.push_back(s);
        end
      end
      default: begin
        for (int i = 0; i < 42; i++) begin
          s = next_segment(mix_conn[i % 6], beside_len(mix_beats[i % 6]));
          all.push_back(s);
          if (mix_conn[i % 6] == x) xs.push_back(s);
        end
      end
    endcase
  endfunction

  // Waits until every segment of the watched index has shown on an east stream
  task automatic beside_wait_seen(tcp_segment xs[$], string what);
    int t;
    int seen;
    t = 0;
    do begin
      seen = 0;
      foreach (xs[i]) if (beside_outcome.exists(d_seq(xs[i].desc))) seen++;
      if (seen == xs.size()) break;
      @(posedge clk);
      t++;
    end while (t < 400);
    if (seen != xs.size()) beside_fail($sformatf("%s: %0d of %0d segments of idx %0d seen on an east stream", what, seen,
                                                 xs.size(), xs[0].index()));
    if (beside_twice != 0) beside_fail($sformatf("%s: a live descriptor of idx %0d seen twice", what, xs[0].index()));
  endtask

  // The model takes the command before the first segment of the index that shows its effect
  task automatic beside_resolve(bit [9:0] index);
    int k;
    k = deferred_segs.size();
    foreach (deferred_segs[i]) begin
      if (k == deferred_segs.size() && deferred_segs[i].index() == index &&
          beside_outcome.exists(d_seq(deferred_segs[i].desc)) &&
          beside_outcome[d_seq(deferred_segs[i].desc)] != BESIDE_DELIVERED)
        k = i;
    end
    resolve_deferred(k);
    wait_quiet();
  endtask

  // Command on x forked at a ring edge, the stream phase clk cycles later
  task automatic beside_race(bit [3:0] op, bit [255:0] data, tb_conn x, tcp_segment all[$], int phase,
                             tcp_segment xs[$], string what);
    ring_quiet();
    wait_quiet();
    beside_outcome.delete();
    beside_twice = 0;
    beside_index = x.index;
    beside_watch = 1'b1;
    defer_mode = 1'b1;
    @(posedge ring_clk);
    @(posedge clk);
    fork
      command(op, x.index, data);
    join_none
    clocks(phase);
    foreach (all[i]) send(all[i]);
    wait_sent();
    clocks(40);
    ring_quiet();
    beside_wait_seen(xs, what);
  endtask

  // FLUSH: segments before the flushed word's rcv_nxt delivered, those after it punted, nothing written back
  task automatic beside_flush_round(int kind, int phase, tb_conn x, tb_conn y, tb_conn w);
    tcp_segment all[$];
    tcp_segment xs[$];
    bit [255:0] first;
    bit [255:0] second;
    bit [31:0]  start;
    bit [31:0]  flushed_nxt;
    bit [31:0]  offset;
    bit         boundary;
    int         delivered;
    int         outcome;
    string      what;
    what = $sformatf("access beside segment: FLUSH, stream %0d phase %0d", kind, phase);
    install(x);
    start = x.nxt;
    beside_stream(kind, x, y, w, all, xs);
    beside_race(OP_FLUSH, random256(), x, all, phase, xs, what);
    beside_resolve(x.index);
    beside_fetch(first);
    beside_watch = 1'b0;

    // the flushed word and the segments on either side of it
    if (first[200]) beside_fail($sformatf("%s: FLUSH readback has fast_path set", what));
    flushed_nxt = first[127:96];
    boundary = (flushed_nxt == start);
    foreach (xs[i]) if (d_end(xs[i].desc) == flushed_nxt) boundary = 1'b1;
    if (!boundary)
      beside_fail($sformatf("%s: FLUSH readback rcv_nxt %08h is no segment boundary of the stream from %08h", what,
                            flushed_nxt, start));
    offset = flushed_nxt - start;
    delivered = 0;
    foreach (xs[i]) begin
      if (!beside_outcome.exists(d_seq(xs[i].desc))) continue;
      outcome = beside_outcome[d_seq(xs[i].desc)];
      if (outcome == BESIDE_DELIVERED) delivered++;
      if (d_end(xs[i].desc) - start <= offset) begin
        if (outcome != BESIDE_DELIVERED)
          beside_fail($sformatf("%s: segment %0d (seq %08h) ends before the flushed rcv_nxt %08h but was punted with code %0d",
                                what, i, d_seq(xs[i].desc), flushed_nxt, outcome));
      end else if (outcome == BESIDE_DELIVERED) begin
        beside_fail($sformatf("%s: segment %0d (seq %08h) after the flush (flushed rcv_nxt %08h) delivered on the fast path",
                              what, i, d_seq(xs[i].desc), flushed_nxt));
      end else if (outcome != CODE_NO_CONN) begin
        beside_fail($sformatf("%s: segment %0d after the flush punted with code %0d, not NO_CONN", what, i, outcome));
      end
    end
    if (delivered > 0 && delivered < xs.size()) beside_landed[0][kind]++;

    // nothing wrote the context back after the flush
    beside_flush_readback(x.index, second);
    if (second != first)
      beside_fail($sformatf("%s: second FLUSH readback differs from the first (fast_path %0d rcv_nxt %08h, first %0d %08h)",
                            what, second[200], second[127:96], first[200], first[127:96]));
  endtask

  // INSTALL: segments after the install meet the installed word, which no segment replaces
  task automatic beside_install_round(int kind, int phase, tb_conn x, tb_conn y, tb_conn w);
    tcp_segment all[$];
    tcp_segment xs[$];
    tcp_segment after[$];
    tb_conn     t;
    bit [255:0] installed_word;
    bit [255:0] back;
    int         first_punt;
    int         outcome;
    string      what;
    what = $sformatf("access beside segment: INSTALL, stream %0d phase %0d", kind, phase);
    install(x);
    beside_stream(kind, x, y, w, all, xs);

    // the installed rcv_nxt lies far ahead, so the stream's later segments are WINDOW punts
    t = new_conn(x.index, x.nxt + 32'd1000000);
    t.tuple = x.tuple;
    installed_word = ctx_word(t);
    beside_race(OP_INSTALL, installed_word, x, all, phase, xs, what);
    first_punt = -1;
    foreach (xs[i]) begin
      if (!beside_outcome.exists(d_seq(xs[i].desc))) continue;
      outcome = beside_outcome[d_seq(xs[i].desc)];
      if (outcome == BESIDE_DELIVERED) begin
        if (first_punt >= 0)
          beside_fail($sformatf("%s: segment %0d (seq %08h) delivered after segment %0d met the installed word",
                                what, i, d_seq(xs[i].desc), first_punt));
      end else begin
        if (outcome != CODE_WINDOW)
          beside_fail($sformatf("%s: segment %0d punted with code %0d, not WINDOW against the installed rcv_nxt", what, i,
                                outcome));
        if (first_punt < 0) first_punt = i;
      end
    end
    if (first_punt > 0) beside_landed[1][kind]++;
    beside_resolve(x.index);

    // the installed word is in force: data at its rcv_nxt is delivered
    beside_watch = 1'b1;
    for (int i = 0; i < 2; i++) after.push_back(next_segment(t, $urandom_range(1, 100)));
    foreach (after[i]) send(after[i]);
    wait_quiet();
    beside_wait_seen(after, what);
    foreach (after[i]) begin
      if (beside_outcome.exists(d_seq(after[i].desc)) && beside_outcome[d_seq(after[i].desc)] != BESIDE_DELIVERED)
        beside_fail($sformatf("%s: segment at the installed word's rcv_nxt (seq %08h) punted with code %0d", what,
                              d_seq(after[i].desc), beside_outcome[d_seq(after[i].desc)]));
    end
    beside_watch = 1'b0;

    // readback: the installed word, advanced by those segments only
    beside_flush_readback(x.index, back);
    if (back[95:0] != installed_word[95:0] || back[143:128] != installed_word[143:128] ||
        back[255:201] != installed_word[255:201])
      beside_fail($sformatf("%s: readback tuple, rcv_wnd or reserved bits are not the installed word's (reserved %014h, installed %014h)",
                            what, back[255:201], installed_word[255:201]));
    if (back[127:96] != t.nxt)
      beside_fail($sformatf("%s: readback rcv_nxt %08h, the installed %08h plus the segments after it gives %08h", what,
                            back[127:96], installed_word[127:96], t.nxt));
    if (back[200]) beside_fail($sformatf("%s: readback after a FLUSH has fast_path set", what));
    x.nxt = t.nxt;
  endtask

  task automatic review_access_beside_segment();
    tb_conn x;
    tb_conn y;
    tb_conn w;
    int     phases[3] = '{8, 19, 16};
    watchdog_cycles += 90000;
    x = conn_in_bank(1);
    y = conn_in_bank(2);
    w = conn_in_bank(1);
    install(y);
    install(w);
    for (int kind = 0; kind < 3; kind++) begin
      beside_landed[0][kind] = 0;
      beside_landed[1][kind] = 0;
      for (int phase = 0; phase < phases[kind]; phase++) beside_flush_round(kind, phase, x, y, w);
      for (int phase = 0; phase < phases[kind]; phase++) beside_install_round(kind, phase, x, y, w);
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("access beside segment: stream %0d, FLUSH landed mid-stream in %0d of %0d phases, INSTALL in %0d of %0d",
               kind, beside_landed[0][kind], phases[kind], beside_landed[1][kind], phases[kind]);
      if (beside_landed[0][kind] != phases[kind] || beside_landed[1][kind] != phases[kind])
        beside_fail($sformatf("access beside segment: stream %0d, a command landed outside its stream", kind));
    end
    flush_readback(y.index);
    flush_readback(w.index);
    ring_quiet();
    wait_quiet();
  endtask
