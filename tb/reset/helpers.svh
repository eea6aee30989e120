  // Resets of one domain at a time, raw ring frames and their judgement around a reset

  // Bounds from the interface specification (Reset): the ring side sees the clk side's reset
  // within five ring cycles, and the link is up within 16 ring cycles after the sweep or after
  // ring_rst_n rises
  real clk_notice_ns = 20.0;
  real link_after_sweep_ns = 64.0;
  real link_after_ring_ns = 64.0;

  real clk_fall_ns = -1.0;
  real clk_rise_ns = -1.0;
  real ring_fall_ns = -1.0;
  real ring_rise_ns = -1.0;
  int  raw_tag = 0;

  task automatic clk_reset_low();
    rst_n = 1'b0;
    in_clk_reset = 1'b1;
    reset_low_since = cyc;
    clk_fall_ns = $realtime;
  endtask

  // The model and scoreboard start over with the clk side; the host queue ignores the block
  // until its reset is over, so nothing of the cut traffic can be compared after this
  task automatic clk_reset_high();
    forget_state();
    rst_n = 1'b1;
    clk_rise_ns = $realtime;
    reset_rise_ns = $realtime;
  endtask

  task automatic ring_reset_low();
    ring_rst_n = 1'b0;
    in_ring_reset = 1'b1;
    ring_check = 1'b0;
    ro_busy = 1'b0;
    ring_fall_ns = $realtime;
  endtask

  task automatic ring_reset_high();
    model.reset_ring_side();
    ring_rst_n = 1'b1;
    ring_rise_ns = $realtime;
  endtask

  // The generic ring monitor takes frames again from an idle ring
  task automatic ring_monitor_on();
    while (ri_busy || ring_tx_q.size() != 0 || ring_i_valid || ring_o_valid) @(posedge ring_clk);
    #0.5;
    ro_busy = 1'b0;
    ring_rx_q.delete();
    ring_sent_q.delete();
    in_ring_reset = 1'b0;
    ring_check = 1'b1;
  endtask

  // Phase of an asynchronous edge, kept 0.1 clk period clear of the clk edges
  function automatic real clear_of_clk(real at_ns);
    real x;
    x = at_ns / clk_period - 0.5;
    x = x - $floor(x);
    if (x < 0.1 || x > 0.9) return 0.2 * clk_period;
    return 0.0;
  endfunction

  // Time after a ring edge for an asynchronous edge of a reset
  function automatic real ring_phase();
    return 0.2 + 0.1 * $urandom_range(36);
  endfunction

  // Raw frames carry a running tag, so a returned frame is found by the header it went in with
  function automatic ring_frame raw_frame(bit [3:0] op, bit [9:0] index, bit [255:0] data, bit [3:0] hop = 4'd0);
    ring_frame f;
    f = new_frame(op, index, data, hop);
    raw_tag = (raw_tag + 1) % 4096;
    f.word[0][31:20] = 12'(raw_tag);
    return f;
  endfunction

  // For a node further down the ring, now and then already handled by an earlier node
  function automatic ring_frame other_frame();
    ring_frame f;
    f = raw_frame(4'($urandom_range(1, 6)), 10'($urandom()), random256(), 4'($urandom_range(1, 3)));
    if ($urandom_range(4) == 0) f.word[0][5:4] = 2'($urandom_range(1, 3));
    return f;
  endfunction

  function automatic int raw_find(ring_frame f);
    foreach (nn_rx_q[i]) if (nn_rx_q[i].sent_header == f.word[0]) return i;
    return -1;
  endfunction

  // Frames back to back; returns at the edge that picks the first, so frame i's header reaches
  // the node 9 * i + 1 ring edges later
  task automatic train_start(ring_frame fs[$]);
    @(posedge ring_clk);
    #0.5;
    nn_rx_q.delete();
    nn_collect = 1'b1;
    foreach (fs[i]) ring_tx_q.push_back(fs[i]);
    @(posedge ring_clk);
  endtask

  task automatic train_end();
    while (ri_busy || ring_tx_q.size() != 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    ring_sent_q.delete();
    ring_rx_q.delete();
    nn_collect = 1'b0;
  endtask

  // A frame for another node must come back whole with one hop less, when it came back at all
  function automatic void judge_other(ring_frame f, bit required);
    int at;
    at = raw_find(f);
    if (at < 0) begin
      if (required) fail($sformatf("frame for another node lost: %s", f.describe()));
    end else begin
      check_passed(f, nn_rx_q[at].frame, f.status(), f.status() == ST_NEW ? f.hop() - 4'd1 : f.hop());
    end
  endfunction

  // Responses waiting before a reset, for a FETCH that left TAKEN across it
  ring_response saved_responses[$];

  function automatic void save_responses();
    saved_responses = model.responses;
  endfunction

  // A FETCH taken across a reset carries the oldest response whole
  function automatic void judge_fetch_intact(ring_frame f, ring_frame r, string what);
    ring_frame e;
    if (saved_responses.size() == 0) begin
      fail($sformatf("%s: FETCH taken with no response waiting: %s", what, r.describe()));
      return;
    end
    e = new();
    e.set_header(OP_FETCH, ST_TAKEN, f.hop(), saved_responses[0].index, saved_responses[0].tag);
    for (int i = 0; i < 8; i++) e.word[i + 1] = saved_responses[0].data[32*i +: 32];
    void'(saved_responses.pop_front());
    for (int i = 0; i < 9; i++) begin
      if (e.word[i] != r.word[i])
        fail($sformatf("%s: FETCH taken across the reset, word %0d %08h, expected %08h", what, i, r.word[i], e.word[i]));
    end
  endfunction

  // A frame for this node around a reset of the clk side alone, by the time its header reached
  // the node: BUSY from clk_notice_ns after rst_n fell until the sweep's end, TAKEN from
  // link_after_sweep_ns after it, and carried out only when it reached the node after the sweep's
  // end. A FETCH taken before then carries the oldest waiting response whole; any other command
  // taken before then is lost with the reset.
  int    around_busy;
  int    around_taken_void;
  int    around_fetch_whole;
  // the FETCH of the train (SC_FETCH_RESET): which branch it took, and when its header reached
  // the node, counted from the fall of rst_n
  int    around_fetch_busy;
  string around_fetch_branch;
  real   around_fetch_after_ns;

  function automatic void judge_around_clk(ring_frame f, real fall_ns, real end_ns, string what);
    real       at_node;
    ring_frame r;
    if (raw_find(f) < 0) begin
      fail($sformatf("%s: frame for this node never came back whole during a reset of the clk side alone: %s", what,
                     f.describe()));
      return;
    end
    r = nn_rx_q[raw_find(f)].frame;
    at_node = nn_rx_q[raw_find(f)].seen_ns - 4.0;
    if (f.op() == OP_FETCH) begin
      around_fetch_after_ns = at_node - fall_ns;
      if (r.status() == ST_BUSY) begin
        around_fetch_busy++;
        around_fetch_branch = "BUSY";
      end else if (r.status() == ST_TAKEN) begin
        around_fetch_branch = at_node < fall_ns ? "header left TAKEN before rst_n fell" : "TAKEN";
      end else begin
        around_fetch_branch = $sformatf("status %0d", r.status());
      end
    end
    if (r.status() == ST_REJECTED || r.status() == ST_NEW) begin
      fail($sformatf("%s: status %0d for %s", what, r.status(), f.describe()));
    end else if (at_node >= end_ns - 2.0) begin
      // after the sweep a taken command is carried out as usual (no FETCH is sent there)
      if (at_node >= end_ns + link_after_sweep_ns && r.status() != ST_TAKEN)
        fail($sformatf("%s: frame reaching the node %0.1f ns after the sweep's end came back %0d: %s", what,
                       at_node - end_ns, r.status(), f.describe()));
      check_passed(f, r, r.status(), 4'd0);
      if (r.status() == ST_TAKEN) apply_cmd(f.op(), f.index(), frame_data(f), f.tag());
    end else if (at_node > fall_ns + clk_notice_ns) begin
      if (r.status() != ST_BUSY)
        fail($sformatf("%s: frame reaching the node %0.1f ns after rst_n fell and %0.1f ns before the sweep's end came back %0d: %s",
                       what, at_node - fall_ns, end_ns - at_node, r.status(), f.describe()));
      else around_busy++;
      check_passed(f, r, r.status(), 4'd0);
    end else if (r.status() == ST_TAKEN && f.op() == OP_FETCH) begin
      around_fetch_whole++;
      judge_fetch_intact(f, r, what);
    end else begin
      if (r.status() == ST_TAKEN) around_taken_void++;
      check_passed(f, r, r.status(), 4'd0);
    end
  endfunction

  // Registers against the model: each read comes back TAKEN, and its response is fetched
  // before a third one is owed
  task automatic read_all_regs();
    ring_frame f;
    ring_frame r;
    ring_quiet();
    for (int a = 0; a < 6; a++) begin
      f = raw_frame(OP_READ_REG, 10'(a), random256());
      ring_send(f, r);
      if (r == null || r.status() != ST_TAKEN) fail($sformatf("register read %0d not taken", a));
      else apply_cmd(OP_READ_REG, 10'(a), frame_data(f), f.tag());
      if (a % 2 == 1) while (model.responses.size() > 0) fetch();
    end
  endtask

  // No response outlived the reset
  task automatic expect_no_response(string what);
    bit [1:0] status;
    bit       strict;
    strict = strict_ring;
    strict_ring = 1'b0;
    ring_command(OP_FETCH, 10'($urandom()), random256(), status);
    strict_ring = strict;
    if (status != ST_BUSY) fail($sformatf("%s: a response survived the reset (FETCH came back %0d)", what, status));
  endtask

  // READ_REG frames until one is taken, none BUSY after the deadline; the taken command goes to
  // the model
  task automatic poll_read(bit [9:0] addr, real deadline_ns, string what);
    ring_frame f;
    ring_frame r;
    for (int t = 0; t < 80; t++) begin
      f = raw_frame(OP_READ_REG, addr, random256());
      ring_send(f, r);
      if (r == null) return;
      check_passed(f, r, r.status(), 4'd0);
      if (r.status() == ST_TAKEN) begin
        apply_cmd(OP_READ_REG, addr, frame_data(f), f.tag());
        return;
      end
      if (r.status() != ST_BUSY) begin
        fail($sformatf("%s: READ_REG came back %0d", what, r.status()));
        return;
      end
      if (r.seen_ns - 4.0 > deadline_ns) begin
        fail($sformatf("%s: READ_REG BUSY %0.1f ns after the link had to be up", what, r.seen_ns - 4.0 - deadline_ns));
        return;
      end
    end
    fail($sformatf("%s: READ_REG never taken", what));
  endtask
