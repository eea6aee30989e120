  // Readbacks leave only in FETCH frames: frames for further ring instances pass the node untouched

  // Word monitor: ring_o in each ring cycle against ring_i one cycle before
  bit        pass_watch = 1'b0;
  bit        pass_idle = 1'b0;
  bit        pass_in_valid;
  bit        pass_in_sof;
  bit [31:0] pass_in_data;
  bit        pass_fetch_taken = 1'b0;
  int        pass_originated = 0;
  int        pass_dropped = 0;
  int        pass_changed = 0;
  int        pass_idle_words = 0;
  string     pass_what;

  // Sweep results: rounds with a FETCH BUSY ahead of the response, rounds with it ready at the
  // train, and the places of the taken FETCH in the train
  int        pass_busy_rounds;
  int        pass_ahead_rounds;
  int        pass_taken_places[int];

  // The bench prints only its first errors; these stay visible behind a flood of model mismatches
  function automatic void pass_fail(string msg);
    fail(msg);
    if (errors > 20) $display("[%0d] ERROR: %s", cyc, msg);
  endfunction

  always @(posedge ring_clk) begin
    bit [31:0] expected;
    if (pass_watch && !in_ring_reset) begin
      if (ring_o_valid && !pass_in_valid) begin
        pass_originated++;
        pass_fail($sformatf("%s: ring_o word %08h (sof %0d) originated with no word on ring_i one ring cycle before",
                            pass_what, ring_o_data, ring_o_sof));
      end else if (!ring_o_valid && pass_in_valid) begin
        pass_dropped++;
        pass_fail($sformatf("%s: ring_i word %08h (sof %0d) never left on ring_o one ring cycle later", pass_what,
                            pass_in_data, pass_in_sof));
      end else if (ring_o_valid) begin
        expected = pass_in_data;
        if (ring_o_sof != pass_in_sof) begin
          pass_changed++;
          pass_fail($sformatf("%s: ring_o sof %0d for ring_i word %08h with sof %0d", pass_what, ring_o_sof, pass_in_data,
                              pass_in_sof));
        end else if (pass_in_sof) begin
          // a header for this node changes status, and a taken FETCH takes the response's index and tag
          pass_fetch_taken = 1'b0;
          if (pass_in_data[5:4] == ST_NEW && pass_in_data[9:6] != 4'd0) begin
            expected[9:6] = pass_in_data[9:6] - 4'd1;
          end else if (pass_in_data[5:4] == ST_NEW) begin
            expected[5:4] = ring_o_data[5:4];
            if (pass_in_data[3:0] == OP_FETCH && ring_o_data[5:4] == ST_TAKEN) begin
              pass_fetch_taken = 1'b1;
              expected[31:10] = ring_o_data[31:10];
            end
            if (ring_o_data[5:4] == ST_NEW) expected[5:4] = ~ST_NEW;
          end
          if (ring_o_data != expected) begin
            pass_changed++;
            pass_fail($sformatf("%s: header %08h left as %08h", pass_what, pass_in_data, ring_o_data));
          end
        end else if (!pass_fetch_taken && ring_o_data != expected) begin
          pass_changed++;
          pass_fail($sformatf("%s: data word %08h left as %08h", pass_what, pass_in_data, ring_o_data));
        end
      end
      if (pass_idle && ring_o_valid) pass_idle_words++;
    end
    pass_in_valid = ring_i_valid;
    pass_in_sof = ring_i_sof;
    pass_in_data = ring_i_data;
  end

  // Frames sent back to back from the next ring edge; the frames as they came back, in order
  task automatic pass_exchange(ring_frame sent[$], output ring_frame back[$]);
    int t;
    ring_rx_q.delete();
    ring_sent_q.delete();
    foreach (sent[i]) ring_tx_q.push_back(sent[i]);
    t = 0;
    while (ring_rx_q.size() < sent.size() && t < 9 * sent.size() + 40) begin
      @(posedge ring_clk);
      t++;
    end
    #0.5;
    back = ring_rx_q;
    ring_rx_q.delete();
    ring_sent_q.delete();
    if (back.size() != sent.size())
      pass_fail($sformatf("%s: %0d of %0d frames came back", pass_what, back.size(), sent.size()));
  endtask

  // Frame for instance 1 or 2 of the ring
  function automatic ring_frame pass_further(int hop);
    return new_frame(4'($urandom_range(1, 5)), 10'($urandom()), random256(), 4'(hop));
  endfunction

  function automatic void pass_check_further(ring_frame f, ring_frame r, string where);
    ring_frame e;
    e = new();
    e.word = f.word;
    e.word[0][9:6] = f.hop() - 4'd1;
    for (int i = 0; i < 9; i++) begin
      if (r.word[i] != e.word[i])
        pass_fail($sformatf("%s: frame for instance %0d, word %0d came back %08h, expected %08h", where, f.hop(), i,
                            r.word[i], e.word[i]));
    end
  endfunction

  // A taken FETCH carries the flush's index and tag and the flushed word
  function automatic void pass_check_readback(ring_frame flush, bit [255:0] word, ring_frame r, string where);
    if (r.index() != flush.index() || r.tag() != flush.tag())
      pass_fail($sformatf("%s: FETCH returned index %0d tag %03h, the FLUSH had %0d %03h", where, r.index(), r.tag(),
                          flush.index(), flush.tag()));
    if (frame_data(r) != word)
      pass_fail($sformatf("%s: FETCH returned fast_path %0d rcv_nxt %08h w8 %08h, flushed word has %0d %08h %08h", where,
                          r.word[7][8], r.word[4], r.word[8], word[200], word[127:96], word[255:224]));
  endfunction

  // FLUSH or READ_REG alone on an idle ring, then a long idle stretch with nothing on ring_o
  task automatic pass_idle_command(ring_frame f);
    ring_frame sent[$];
    ring_frame back[$];
    sent.push_back(f);
    @(posedge ring_clk);
    #0.5;
    pass_exchange(sent, back);
    if (back.size() == 1) begin
      judge_addressed(f, back[0]);
      if (back[0].status() != ST_TAKEN)
        pass_fail($sformatf("ring pass: op %0d on an idle node came back %0d", f.op(), back[0].status()));
    end
    pass_idle = 1'b1;
    pass_idle_words = 0;
    repeat (150) @(posedge ring_clk);
    #0.5;
    pass_idle = 1'b0;
    if (pass_idle_words != 0)
      pass_fail($sformatf("ring pass: %0d words left on ring_o in 150 idle ring cycles after op %0d", pass_idle_words,
                          f.op()));
  endtask

  // One FLUSH with a train of frames for instances 1, 2 and FETCH frames behind it, delay ring
  // cycles after its last word; parked entries of the index lengthen the flush by their replay
  task automatic pass_round(tb_conn x, int rotation, int delay, int park_bytes);
    bit [255:0] word;
    bit [255:0] flushed;
    ring_frame  flush;
    ring_frame  sent[$];
    ring_frame  back[$];
    string      where;
    int         fetches;
    int         taken;
    int         taken_at;
    int         busy_before;
    int         t;
    where = $sformatf("ring pass, rotation %0d delay %0d parked %0d bytes", rotation, delay, park_bytes);
    pass_what = where;
    word = ctx_word(x);
    command(OP_INSTALL, x.index, word);
    flushed = word;
    flushed[200] = 1'b0;
    for (int i = 0; 2048 * i < park_bytes; i++)
      send(at_offset(x, 100 + 2100 * i, park_bytes - 2048 * i > 2048 ? 2048 : park_bytes - 2048 * i));
    wait_quiet();
    ring_quiet();

    flush = new_frame(OP_FLUSH, x.index, random256());
    sent.push_back(flush);
    for (int i = 0; i < 12; i++) begin
      case ((i + rotation) % 3)
        0: sent.push_back(pass_further(1));
        1: sent.push_back(pass_further(2));
        default: sent.push_back(new_frame(OP_FETCH, 10'($urandom()), random256()));
      endcase
    end
    @(posedge ring_clk);
    #0.5;
    ring_rx_q.delete();
    ring_sent_q.delete();
    ring_tx_q.push_back(flush);
    do begin
      @(posedge ring_clk);
      #0.5;
    end while (ring_tx_q.size() != 0);
    // with no delay the train follows the FLUSH frame back to back
    repeat (8 + delay) @(posedge ring_clk);
    #0.5;
    for (int i = 1; i < sent.size(); i++) ring_tx_q.push_back(sent[i]);
    t = 0;
    while (ring_rx_q.size() < sent.size() && t < 9 * sent.size() + 40) begin
      @(posedge ring_clk);
      t++;
    end
    #0.5;
    back = ring_rx_q;
    ring_rx_q.delete();
    ring_sent_q.delete();
    if (back.size() != sent.size()) begin
      pass_fail($sformatf("%s: %0d of %0d frames came back", where, back.size(), sent.size()));
      return;
    end

    judge_addressed(flush, back[0]);
    if (back[0].status() != ST_TAKEN) pass_fail($sformatf("%s: FLUSH came back %0d", where, back[0].status()));
    fetches = 0;
    taken = 0;
    taken_at = -1;
    busy_before = 0;
    for (int i = 1; i < sent.size(); i++) begin
      if (sent[i].hop() != 0) begin
        pass_check_further(sent[i], back[i], where);
      end else begin
        fetches++;
        judge_addressed(sent[i], back[i]);
        if (back[i].status() == ST_TAKEN) begin
          taken++;
          if (taken_at < 0) taken_at = i;
          pass_check_readback(flush, flushed, back[i], where);
        end else if (back[i].status() != ST_BUSY) begin
          pass_fail($sformatf("%s: FETCH %0d came back %0d", where, fetches, back[i].status()));
        end else if (taken == 0) begin
          busy_before++;
        end
      end
    end
    if (taken != 1) pass_fail($sformatf("%s: %0d of %0d FETCH frames taken for one FLUSH response", where, taken, fetches));
    if (busy_before > 0) pass_busy_rounds++;
    else pass_ahead_rounds++;
    if (taken_at > 0) pass_taken_places[10 * rotation + taken_at] = 1;
    while (model.responses.size() > 0) fetch();
    wait_quiet();
  endtask

  task automatic review_ring_pass();
    tb_conn     x;
    bit [255:0] word;
    bit [255:0] flushed;
    ring_frame  flush;
    ring_frame  read;
    ring_frame  train[$];
    ring_frame  back[$];
    watchdog_cycles += 90000;
    x = conn_in_bank(0);
    pass_what = "ring pass";
    ring_quiet();
    wait_quiet();

    // FLUSH and READ_REG each carried out on an idle ring
    word = ctx_word(x);
    command(OP_INSTALL, x.index, word);
    flushed = word;
    flushed[200] = 1'b0;
    ring_quiet();
    pass_watch = 1'b1;
    flush = new_frame(OP_FLUSH, x.index, random256());
    read = new_frame(OP_READ_REG, 10'd3, random256());
    for (int i = 0; i < 2; i++) pass_idle_command(i == 0 ? flush : read);

    // both readbacks fetched back to back, between frames for instances 1 and 2
    train.push_back(pass_further(1));
    train.push_back(new_frame(OP_FETCH, 10'($urandom()), random256()));
    train.push_back(pass_further(2));
    train.push_back(new_frame(OP_FETCH, 10'($urandom()), random256()));
    train.push_back(pass_further(1));
    train.push_back(new_frame(OP_FETCH, 10'($urandom()), random256()));
    @(posedge ring_clk);
    #0.5;
    pass_exchange(train, back);
    if (back.size() == train.size()) begin
      for (int i = 0; i < train.size(); i++) begin
        if (train[i].hop() != 0) pass_check_further(train[i], back[i], "ring pass, idle ring");
        else judge_addressed(train[i], back[i]);
      end
      if (back[1].status() != ST_TAKEN || back[3].status() != ST_TAKEN || back[5].status() != ST_BUSY)
        pass_fail($sformatf("ring pass: FETCH after FLUSH and READ_REG came back %0d %0d %0d, not TAKEN TAKEN BUSY",
                            back[1].status(), back[3].status(), back[5].status()));
      pass_check_readback(flush, flushed, back[1], "ring pass, idle ring");
      word = frame_data(back[3]);
      if (back[3].index() != read.index() || back[3].tag() != read.tag() || word[255:32] != '0)
        pass_fail($sformatf("ring pass: READ_REG response index %0d tag %03h, sent %0d %03h", back[3].index(),
                            back[3].tag(), read.index(), read.tag()));
    end

    // the flush completes at ring cycles that step by one against a train of passing frames: by
    // the train's delay behind the FLUSH frame, and by 128 parked bytes (four replay beats) a step
    pass_busy_rounds = 0;
    pass_ahead_rounds = 0;
    pass_taken_places.delete();
    for (int rotation = 0; rotation < 3; rotation++) begin
      // delays 0 to 11 with nothing parked, then 128 to 4,608 parked bytes with no delay
      for (int k = 0; k < 48; k++) pass_round(x, rotation, k < 12 ? k : 0, k < 12 ? 0 : 128 * (k - 11));
    end
    pass_what = "ring pass";
    $display("ring pass: %0d rounds with a FETCH BUSY before the response, %0d with the response ready at the train, the taken FETCH at %0d places",
             pass_busy_rounds, pass_ahead_rounds, pass_taken_places.size());
    if (pass_busy_rounds == 0 || pass_ahead_rounds == 0)
      pass_fail("ring pass: the sweep never had the flush complete both inside and ahead of the train");
    if (pass_taken_places.size() < 6)
      pass_fail($sformatf("ring pass: the taken FETCH took only %0d places in the train over the sweep",
                          pass_taken_places.size()));
    pass_watch = 1'b0;
    flush_readback(x.index);
    ring_quiet();
    wait_quiet();
  endtask
