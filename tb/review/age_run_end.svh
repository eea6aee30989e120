  // Age-out in a run: the free of the aged entry must cut the run end of the entries in front of it

  typedef struct {
    bit [9:0]  index;
    bit [31:0] seq;
    int        len;
    bit [3:0]  code;
    bit        replay;
    longint    cycle;
  } run_end_seen_t;

  bit            run_end_log_on = 1'b0;
  run_end_seen_t run_end_dlv[$];
  run_end_seen_t run_end_punt[$];

  // Descriptor beats on both east streams
  always @(posedge clk) begin
    if (run_end_log_on && m_dlv_tvalid && m_dlv_tready && m_dlv_tuser[4])
      run_end_dlv.push_back('{index: m_dlv_tuser[17:8], seq: m_dlv_tdata[127:96], len: int'(m_dlv_tdata[207:192]),
                              code: m_dlv_tuser[3:0], replay: m_dlv_tuser[5], cycle: cyc});
    if (run_end_log_on && m_punt_tvalid && m_punt_tready && m_punt_tuser[4])
      run_end_punt.push_back('{index: m_punt_tuser[17:8], seq: m_punt_tdata[127:96], len: int'(m_punt_tdata[207:192]),
                               code: m_punt_tuser[3:0], replay: m_punt_tuser[5], cycle: cyc});
  end

  // Cycles from the aged segment's last west beat to its AGED descriptor on m_punt
  longint run_end_age_delay = -1;
  int     run_end_aged_seen = 0;
  int     run_end_drained_seen = 0;

  // Flush of the connection, and the context word from its response
  task automatic run_end_readback(tb_conn c, output bit [255:0] word);
    ring_request req;
    command(OP_FLUSH, c.index, random256());
    req = new();
    req.frame = new_frame(OP_FETCH, 10'($urandom()), random256());
    req.addressed = 1'b1;
    req.resend = 1'b1;
    ring_post(req);
    word = '0;
    if (req.returned == null || req.status != ST_TAKEN)
      fail($sformatf("age run end: FETCH of the flush response of idx %0d not taken", c.index));
    else if (req.returned.index() != c.index)
      fail($sformatf("age run end: FETCH returned idx %0d, expected the flush response of idx %0d",
                     req.returned.index(), c.index));
    else
      word = frame_data(req.returned);
  endtask

  function automatic int run_end_find(ref run_end_seen_t log[$], input bit [9:0] index, input bit [31:0] seq,
                                      input bit replay);
    foreach (log[i]) if (log[i].index == index && log[i].seq == seq && log[i].replay == replay) return i;
    return -1;
  endfunction

  // One case. rcv_nxt is base + 1000; [3000,4000) is parked first and ages out, [2000,3000)
  // (and [4000,5000) with middle set) are parked later, then the gap filler [1000,2000)
  // is offered at filler_at cycles after the aged segment's last west beat (-1: 20 cycles
  // after its AGED descriptor was seen). With readback set, rcv_nxt is read back at once;
  // otherwise a segment at rcv_nxt follows first.
  task automatic run_end_case(bit middle, int filler_at, bit readback, string label);
    tb_conn        c;
    bit [31:0]     base;
    tcp_segment    older;
    tcp_segment    front;
    tcp_segment    behind;
    tcp_segment    filler;
    tcp_segment    follow;
    bit [255:0]    word;
    bit [31:0]     expect_end;
    bit [31:0]     delivered_end;
    bit [31:0]     rcv_nxt;
    bit [31:0]     seq_list[$];
    bit            replay_list[$];
    bit [59:0]     acks[$];
    longint        older_done;
    longint        aged_cycle;
    int            aged_at;
    int            drained_at;
    int            k;
    int            t;
    string         where;
    string         outcome;
    bit [31:0]     parked_at[3];

    c = conn_in_bank($urandom_range(3));
    base = c.nxt - 32'd1000;
    install(c);
    wait_quiet(10);
    run_end_dlv.delete();
    run_end_punt.delete();
    ack_log_word.delete();
    ack_log_cycle.delete();
    where = $sformatf("age run end, %s (idx %0d)", label, c.index);

    // park the older entry, then the rest of the run well behind it
    older = make_segment(c.tuple, base + 32'd3000, 1000);
    send(older);
    if (middle) begin
      behind = make_segment(c.tuple, base + 32'd4000, 1000);
      send(behind, 140);
    end
    front = make_segment(c.tuple, base + 32'd2000, 1000);
    send(front, middle ? 0 : 140);
    t = 0;
    while (older.beat_cycle.size() < older.data.size() + 1 && t < 2000) begin
      @(posedge clk);
      t++;
    end
    older_done = older.beat_cycle[older.beat_cycle.size() - 1];

    // gap filler, timed against the age-out
    filler = make_segment(c.tuple, base + 32'd1000, 1000);
    if (filler_at < 0) begin
      t = 0;
      while (run_end_find(run_end_punt, c.index, base + 32'd3000, 1'b1) < 0 && t < 3000) begin
        @(posedge clk);
        t++;
      end
      if (t >= 3000) fail($sformatf("%s: [3000,4000) never aged out", where));
      clocks(20);
    end else begin
      while (cyc < older_done + filler_at - 2) @(posedge clk);
    end
    if (send_q.size() != 0 || drv_busy) fail($sformatf("%s: west port still busy when the filler is due", where));
    send(filler);
    wait_sent();
    wait_quiet(10);

    // how [3000,4000) left: AGED on m_punt, or drained behind the filler
    aged_at = run_end_find(run_end_punt, c.index, base + 32'd3000, 1'b1);
    drained_at = run_end_find(run_end_dlv, c.index, base + 32'd3000, 1'b1);
    aged_cycle = -1;
    if (aged_at >= 0) begin
      aged_cycle = run_end_punt[aged_at].cycle;
      if (run_end_punt[aged_at].code != CODE_AGED)
        fail($sformatf("%s: [3000,4000) left m_punt with code %0d, not AGED", where, run_end_punt[aged_at].code));
      if (filler_at < 0) run_end_age_delay = aged_cycle - older_done;
    end
    if ((aged_at >= 0) == (drained_at >= 0))
      fail($sformatf("%s: [3000,4000) %s", where, aged_at >= 0 ? "both aged and drained" : "neither aged nor drained"));
    if (filler_at < 0 && aged_at < 0) fail($sformatf("%s: [3000,4000) not AGED before its filler", where));

    // delivered in order: the filler, then the run as it stood at the filler's lookup
    seq_list = '{base + 32'd1000, base + 32'd2000};
    replay_list = '{1'b0, 1'b1};
    expect_end = base + 32'd3000;
    if (aged_at < 0) begin
      seq_list.push_back(base + 32'd3000);
      replay_list.push_back(1'b1);
      expect_end = base + 32'd4000;
      if (middle) begin
        seq_list.push_back(base + 32'd4000);
        replay_list.push_back(1'b1);
        expect_end = base + 32'd5000;
      end
      run_end_drained_seen++;
    end else begin
      run_end_aged_seen++;
    end
    k = 0;
    foreach (run_end_dlv[i]) begin
      if (run_end_dlv[i].index != c.index) continue;
      if (k >= seq_list.size())
        fail($sformatf("%s: extra segment on m_dlv at +%0d (replay %0d)", where, run_end_dlv[i].seq - base,
                       run_end_dlv[i].replay));
      else if (run_end_dlv[i].seq != seq_list[k] || run_end_dlv[i].replay != replay_list[k] || run_end_dlv[i].len != 1000)
        fail($sformatf("%s: m_dlv segment %0d at +%0d len %0d replay %0d, expected +%0d replay %0d", where, k,
                       run_end_dlv[i].seq - base, run_end_dlv[i].len, run_end_dlv[i].replay, seq_list[k] - base,
                       replay_list[k]));
      k++;
    end
    if (k < seq_list.size())
      fail($sformatf("%s: %0d of %0d segments delivered on m_dlv", where, k, seq_list.size()));

    // ACK threshold 1: one request, for what was delivered
    acks.delete();
    foreach (ack_log_word[i]) if (ack_log_word[i][9:0] == c.index) acks.push_back(ack_log_word[i]);
    if (acks.size() != 1)
      fail($sformatf("%s: %0d ACK requests after the filler, expected 1", where, acks.size()));
    else if (acks[0][41:10] != expect_end || acks[0][59:58] != REASON_COUNT)
      fail($sformatf("%s: ACK request reason %0d ack +%0d, expected COUNT at +%0d (delivered up to +%0d)", where,
                     acks[0][59:58], acks[0][41:10] - base, expect_end - base, expect_end - base));

    delivered_end = expect_end;
    if (!readback) begin
      // a segment at rcv_nxt is delivered, with whatever is still parked behind it
      follow = make_segment(c.tuple, expect_end, 1000);
      send(follow);
      wait_sent();
      wait_quiet(20);
      k = run_end_find(run_end_dlv, c.index, expect_end, 1'b0);
      if (k < 0) begin
        k = run_end_find(run_end_punt, c.index, expect_end, 1'b0);
        fail($sformatf("%s: segment at rcv_nxt +%0d not delivered%s", where, expect_end - base,
                       k < 0 ? "" : $sformatf(", punted with code %0d", run_end_punt[k].code)));
      end
      delivered_end = expect_end + 32'd1000;
      if (middle && aged_at >= 0 && run_end_find(run_end_dlv, c.index, base + 32'd4000, 1'b1) >= 0)
        delivered_end = base + 32'd5000;
      acks.delete();
      foreach (ack_log_word[i]) if (ack_log_word[i][9:0] == c.index) acks.push_back(ack_log_word[i]);
      if (acks.size() != 2)
        fail($sformatf("%s: %0d ACK requests after the following segment, expected 2", where, acks.size()));
      else if (acks[1][41:10] != delivered_end)
        fail($sformatf("%s: ACK request after the following segment at +%0d, expected +%0d", where,
                       acks[1][41:10] - base, delivered_end - base));
    end

    // [4000,5000) left parked ages out first, so that its release can't race the flush
    if (middle && run_end_find(run_end_dlv, c.index, base + 32'd4000, 1'b1) < 0) begin
      t = 0;
      while (run_end_find(run_end_punt, c.index, base + 32'd4000, 1'b1) < 0 && t < 3000) begin
        @(posedge clk);
        t++;
      end
      if (t >= 3000) fail($sformatf("%s: [4000,5000) left parked never aged out", where));
      wait_quiet(10);
    end

    // rcv_nxt from the flush response
    run_end_readback(c, word);
    rcv_nxt = word[127:96];
    if (word[95:0] == c.tuple && rcv_nxt != delivered_end)
      fail($sformatf("%s: rcv_nxt read back +%0d, delivered in order up to +%0d", where, rcv_nxt - base,
                     delivered_end - base));
    wait_quiet(20);

    // every parked segment of the case left exactly once
    parked_at = '{base + 32'd2000, base + 32'd3000, base + 32'd4000};
    for (int i = 0; i < (middle ? 3 : 2); i++) begin
      k = 0;
      foreach (run_end_dlv[j])
        if (run_end_dlv[j].index == c.index && run_end_dlv[j].seq == parked_at[i] && run_end_dlv[j].replay) k++;
      foreach (run_end_punt[j])
        if (run_end_punt[j].index == c.index && run_end_punt[j].seq == parked_at[i] && run_end_punt[j].replay) k++;
      if (k != 1) fail($sformatf("%s: parked segment +%0d left the block %0d times", where, parked_at[i] - base, k));
    end

    if (aged_at >= 0) outcome = $sformatf("AGED descriptor at +%0d, run cut at +3000", aged_cycle - older_done);
    else outcome = "run drained whole";
    $display("age run end: %s, filler offered at %s, accepted %0d cycles after [3000,4000)'s last beat, %s, %s",
             label, filler_at < 0 ? "age-out + 20" : $sformatf("+%0d", filler_at), filler.beat_cycle[0] - older_done,
             outcome, readback ? "rcv_nxt read back" : "segment at rcv_nxt followed");
  endtask

  task automatic review_age_run_end();
    bit [7:0] saved_threshold;
    bit [7:0] saved_limit;
    bit [3:0] saved_shift;
    int       sweep;
    bit       middle;
    bit       readback;
    string    label;
    if (watchdog_cycles < cyc + 80000) watchdog_cycles = cyc + 80000;
    saved_threshold = model.ack_threshold;
    saved_limit = model.age_limit;
    saved_shift = model.age_shift;
    run_end_aged_seen = 0;
    run_end_drained_seen = 0;
    run_end_age_delay = -1;

    // cycle-exact ageing, one ACK request per delivered segment
    write_reg(0, 1);
    write_reg(3, 0);
    write_reg(2, 255);
    ack_log_on = 1'b1;
    run_end_log_on = 1'b1;

    // the case as described and the aged entry in the middle of three, then the filler arriving
    // across the age-out; one loop, so that the simulator builds the case once
    for (int k = -16; k <= 40; k += (k < 6) ? 1 : 10) begin
      if (k == -16) begin
        middle = 1'b0;
        sweep = -1;
        readback = 1'b1;
        label = "two entries, filler after the age-out";
      end else if (k == -15) begin
        middle = 1'b1;
        sweep = -1;
        readback = 1'b0;
        label = "three entries, filler after the age-out";
      end else if (run_end_age_delay < 0) begin
        fail("age run end: no age-out seen, sweep skipped");
        break;
      end else begin
        middle = k % 2 != 0;
        sweep = int'(run_end_age_delay) + k;
        readback = (k + 14) % 4 < 2;
        label = $sformatf("sweep %0d", k);
      end
      run_end_case(middle, sweep, readback, label);
    end
    if (run_end_age_delay >= 0 && (run_end_aged_seen < 4 || run_end_drained_seen == 0))
      fail($sformatf("age run end: the sweep did not cross the age-out (%0d aged, %0d drained whole)",
                     run_end_aged_seen, run_end_drained_seen));

    write_reg(2, saved_limit);
    write_reg(3, saved_shift);
    write_reg(0, saved_threshold);
    run_end_log_on = 1'b0;
    ack_log_on = 1'b0;
    wait_quiet();
    ring_quiet();
  endtask
