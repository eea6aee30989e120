  // Pure ACKs are delivered but never counted towards an ACK request

  typedef struct {
    bit [9:0]  index;
    bit [31:0] seq;
    int        len;
  } pure_ack_seen_t;

  bit             pure_ack_log_on = 1'b0;
  pure_ack_seen_t pure_ack_dlv[$];

  // Live descriptor beats on m_dlv
  always @(posedge clk) begin
    if (pure_ack_log_on && m_dlv_tvalid && m_dlv_tready && m_dlv_tuser[4] && !m_dlv_tuser[5])
      pure_ack_dlv.push_back('{index: m_dlv_tuser[17:8], seq: m_dlv_tdata[127:96], len: int'(m_dlv_tdata[207:192])});
  end

  function automatic tcp_segment pure_ack_segment(tb_conn c);
    return make_segment(c.tuple, c.nxt, 0, 9'h010);
  endfunction

  function automatic int pure_ack_delivered(tb_conn c, int len);
    int n;
    n = 0;
    foreach (pure_ack_dlv[i]) if (pure_ack_dlv[i].index == c.index && pure_ack_dlv[i].len == len) n++;
    return n;
  endfunction

  // ACK requests of one connection since the log was cleared
  function automatic void pure_ack_requests(tb_conn c, output bit [59:0] words[$]);
    words.delete();
    foreach (ack_log_word[i]) if (ack_log_word[i][9:0] == c.index) words.push_back(ack_log_word[i]);
  endfunction

  // The words must be exactly one COUNT request per data segment, at its end
  function automatic void pure_ack_expect(tb_conn c, bit [31:0] ends[$], string where);
    bit [59:0] words[$];
    pure_ack_requests(c, words);
    if (words.size() != ends.size()) begin
      fail($sformatf("pure ACK, %s: %0d ACK requests for idx %0d, expected %0d (one per data segment)", where,
                     words.size(), c.index, ends.size()));
      foreach (words[i])
        $display("  request %0d: reason %0d ack %08h", i, words[i][59:58], words[i][41:10]);
      return;
    end
    foreach (words[i]) begin
      if (words[i][59:58] != REASON_COUNT || words[i][41:10] != ends[i])
        fail($sformatf("pure ACK, %s: request %0d for idx %0d reason %0d ack %08h, expected COUNT at %08h", where, i,
                       c.index, words[i][59:58], words[i][41:10], ends[i]));
    end
  endfunction

  // Flush of the connection, and the context word from its response
  task automatic pure_ack_readback(tb_conn c, output bit [255:0] word);
    ring_request req;
    command(OP_FLUSH, c.index, random256());
    req = new();
    req.frame = new_frame(OP_FETCH, 10'($urandom()), random256());
    req.addressed = 1'b1;
    req.resend = 1'b1;
    ring_post(req);
    word = '0;
    if (req.returned == null || req.status != ST_TAKEN || req.returned.index() != c.index)
      fail($sformatf("pure ACK: no flush response fetched for idx %0d", c.index));
    else
      word = frame_data(req.returned);
  endtask

  task automatic review_pure_ack();
    tb_conn     a;
    tb_conn     p;
    tb_conn     d;
    tb_conn     q;
    tcp_segment s;
    bit [31:0]  ends[$];
    bit [59:0]  words[$];
    bit [255:0] word;
    bit [7:0]   saved_threshold;
    bit [23:0]  saved_tick;
    int         pure_sent;
    int         timers;
    int         lens[3] = '{20, 64, 150};
    if (watchdog_cycles < cyc + 40000) watchdog_cycles = cyc + 40000;
    saved_threshold = model.ack_threshold;
    saved_tick = model.ack_tick;
    a = conn_in_bank(0);
    p = conn_in_bank(1);
    d = conn_in_bank(2);
    q = conn_in_bank(3);

    write_reg(1, 0);
    write_reg(0, 1);
    install(a);
    wait_quiet(10);
    ack_log_word.delete();
    ack_log_cycle.delete();
    ack_log_on = 1'b1;
    pure_ack_dlv.delete();
    pure_ack_log_on = 1'b1;

    // one pure ACK, threshold 1
    send(pure_ack_segment(a));
    wait_quiet(40);
    pure_sent = 1;
    if (pure_ack_delivered(a, 0) != 1) fail("pure ACK: the pure ACK was not delivered on m_dlv");
    pure_ack_expect(a, ends, "one pure ACK");

    // back to back
    for (int i = 0; i < 6; i++) send(pure_ack_segment(a));
    wait_quiet(40);
    pure_sent += 6;
    pure_ack_expect(a, ends, "six pure ACKs back to back");

    // right behind data whose ACK request is already sent, on each verdict timing
    foreach (lens[i]) begin
      s = next_segment(a, lens[i]);
      ends.push_back(d_end(s.desc));
      send(s);
      for (int j = 0; j <= i; j++) send(pure_ack_segment(a));
      pure_sent += i + 1;
    end
    s = next_segment(a, 100);
    ends.push_back(d_end(s.desc));
    send(s);
    send(pure_ack_segment(a), 3);
    pure_sent++;
    wait_quiet(60);
    if (pure_ack_delivered(a, 0) != pure_sent)
      fail($sformatf("pure ACK: %0d of %0d pure ACKs delivered on m_dlv", pure_ack_delivered(a, 0), pure_sent));
    pure_ack_expect(a, ends, "pure ACKs behind data");

    // higher threshold: pure ACKs over the threshold leave the count alone
    write_reg(0, 4);
    install(p);
    install(d);
    install(q);
    wait_quiet(10);
    for (int i = 0; i < 10; i++) send(pure_ack_segment(p), i % 3);
    s = next_segment(d, 40);
    send(s);
    s = next_segment(q, 40);
    send(s);
    for (int i = 0; i < 6; i++) send(pure_ack_segment(q));
    wait_quiet(60);
    ends.delete();
    pure_ack_expect(p, ends, "ten pure ACKs, threshold 4");
    pure_ack_expect(d, ends, "one data segment, threshold 4");
    pure_ack_expect(q, ends, "data and six pure ACKs, threshold 4");
    pure_ack_readback(q, word);
    if (word[95:0] == q.tuple && word[199:192] != 8'd1)
      fail($sformatf("pure ACK: ack_count %0d after one data segment and six pure ACKs, expected 1", word[199:192]));
    if (word[95:0] == q.tuple && word[127:96] != q.nxt)
      fail($sformatf("pure ACK: rcv_nxt %08h after pure ACKs, expected %08h", word[127:96], q.nxt));

    // timer: a TIMER request for d only, also with pure ACKs arriving while scans run
    ack_log_word.delete();
    ack_log_cycle.delete();
    write_reg(1, 150);
    for (int i = 0; i < 12; i++) begin
      send(pure_ack_segment(p), 20);
      send(pure_ack_segment(a), 5);
    end
    wait_quiet(600);
    write_reg(1, 0);
    clocks(200);
    pure_ack_requests(p, words);
    if (words.size() != 0)
      fail($sformatf("pure ACK: %0d ACK requests (first reason %0d) for idx %0d, which got only pure ACKs",
                     words.size(), words[0][59:58], p.index));
    pure_ack_requests(a, words);
    if (words.size() != 0)
      fail($sformatf("pure ACK: %0d ACK requests (first reason %0d) for idx %0d after its ACKs were all sent",
                     words.size(), words[0][59:58], a.index));
    pure_ack_requests(d, words);
    timers = 0;
    foreach (words[i]) if (words[i][59:58] == REASON_TIMER && words[i][41:10] == d.nxt) timers++;
    if (words.size() != 1 || timers != 1)
      fail($sformatf("pure ACK: %0d ACK requests for idx %0d with data pending, %0d TIMER at %08h; expected one",
                     words.size(), d.index, timers, d.nxt));

    pure_ack_log_on = 1'b0;
    ack_log_on = 1'b0;
    write_reg(0, saved_threshold);
    write_reg(1, saved_tick);
    flush_readback(a.index);
    flush_readback(p.index);
    flush_readback(d.index);
    wait_quiet();
    ring_quiet();
  endtask
