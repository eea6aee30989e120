// Directed cases of later fixes, included by the review cases' file; test_cases() runs
// every group in turn.

// ---------------------------------------------------------------------------------------------
  // ACK timer cases (interface specification, "Register ring": registers and the ACK timer;
  // "GAP requests": requests that follow a write of zero). A monitor of m_ack counts the TIMER
  // requests that leave, per index, and keeps the last one's word.

  int        ack_timer_requests = 0;
  int        ack_timer_of[1024];
  bit [31:0] ack_timer_last_ack[1024];

  always @(posedge clk) begin
    if (m_ack_tvalid && m_ack_tready && m_ack_tdata[59:58] == REASON_TIMER) begin
      ack_timer_requests++;
      ack_timer_of[m_ack_tdata[9:0]]++;
      ack_timer_last_ack[m_ack_tdata[9:0]] = m_ack_tdata[41:10];
    end
  end

  // Command and the FETCH of its response; returns words 1 to 8 of the fetched frame
  task automatic ack_timer_response(bit [3:0] op, bit [9:0] index, output bit [255:0] word);
    ring_request req;
    command(op, index, random256());
    req = new();
    req.frame = new_frame(OP_FETCH, 10'($urandom()), random256());
    req.addressed = 1'b1;
    req.resend = 1'b1;
    ring_post(req);
    word = '0;
    if (req.returned == null || req.status != ST_TAKEN) begin
      fail($sformatf("ACK timer: the FETCH after op %0d idx %0d was not taken", op, index));
      return;
    end
    for (int i = 0; i < 8; i++) word[32*i +: 32] = req.returned.word[i + 1];
  endtask

  // A write of zero to ACK_TICK while a scan runs over many pending connections, with
  // ACK_THRESHOLD 0: once the write has taken effect at most one TIMER request may still
  // leave (the access already started), and with m_ack_tready held low the segments that
  // follow pass at the full rate.
  localparam int ACK_TIMER_CONNS = 64;
  localparam int ACK_TIMER_SEGS = 192;

  task automatic ack_timer_off_mid_scan();
    tb_conn conns[$];
    int     t;
    int     first;
    int     after;
    longint start;
    write_reg(0, 0);
    write_reg(1, 0);
    for (int i = 0; i < ACK_TIMER_CONNS; i++) begin
      conns.push_back(conn_in_bank(i % 4));
      install(conns[i], 1'b1, 8'($urandom_range(0, 200)));
    end
    foreach (conns[i]) send(next_segment(conns[i], 8));
    wait_quiet();
    rdy_hold[2] = 1'b0;
    first = ack_timer_requests;
    t = first;
    write_reg(1, 200);
    start = cyc;
    while (ack_timer_requests == t && cyc - start < 2000) @(posedge clk);
    if (ack_timer_requests == t) fail("ACK timer off: no TIMER request within 2,000 cycles of ACK_TICK 200");
    write_reg(1, 0);
    read_reg(1);
    t = ack_timer_requests;
    rdy_hold[2] = 1'b1;
    for (int i = 0; i < ACK_TIMER_SEGS; i++) send(next_segment(conns[i % ACK_TIMER_CONNS], 20));
    // each segment is two beats, so the run ends within two cycles a segment
    start = cyc;
    while ((send_q.size() != 0 || drv_busy) && cyc - start < 2 * ACK_TIMER_SEGS + 200) @(posedge clk);
    if (send_q.size() != 0 || drv_busy)
      fail($sformatf("ACK timer off: %0d of %0d segments still waiting %0d cycles after the write's readback, m_ack_tready low",
                     send_q.size() + drv_busy, ACK_TIMER_SEGS, cyc - start));
    rdy_hold[2] = 1'b0;
    wait_quiet();
    after = ack_timer_requests - t;
    $display("ACK timer off: %0d pending connections, %0d TIMER requests before the readback, %0d after",
             ACK_TIMER_CONNS, t - first, after);
    if (after > 1)
      fail($sformatf("ACK timer off: %0d TIMER requests after the readback of ACK_TICK 0, at most one allowed", after));
    write_reg(0, 2);
  endtask

  // A FLUSH or INSTALL beside a timer scan, with the connection's ACK-pending bit set. A timer
  // access that comes after the command finds the connection not pending; one before it sends
  // its request on the old context, and the command's word then stands.
  localparam int ACK_TIMER_TRIALS = 40;

  task automatic ack_timer_beside_command();
    tb_conn     c;
    tb_conn     c2;
    bit [255:0] w1;
    bit [255:0] w2;
    int         tick;
    int         wait_cycles;
    int         t_before;
    int         seen[2][2];
    bit [7:0]   count;
    write_reg(0, 255);
    c = conn_in_bank(1);
    seen = '{'{0, 0}, '{0, 0}};
    for (int k = 0; k < ACK_TIMER_TRIALS; k++) begin
      tick = $urandom_range(1, 30);
      wait_cycles = $urandom_range(0, tick + 20);
      count = 8'($urandom_range(0, 200));
      write_reg(1, 0);
      install(c, 1'b1, count);
      write_reg(1, tick);
      t_before = ack_timer_of[c.index];
      send(next_segment(c, 10));
      wait_quiet(0);
      clocks(wait_cycles);
      if (k % 2 == 0) begin
        // (a) FLUSH twice: the same word both times
        ack_timer_response(OP_FLUSH, c.index, w1);
        ack_timer_response(OP_FLUSH, c.index, w2);
        if (w1 != w2)
          fail($sformatf("ACK timer, trial %0d (tick %0d wait %0d): two FLUSHes read back ack_count %0d then %0d, words differ",
                         k, tick, wait_cycles, w1[199:192], w2[199:192]));
        if (ack_timer_of[c.index] - t_before > 1)
          fail($sformatf("ACK timer, trial %0d: %0d TIMER requests for one pending connection",
                         k, ack_timer_of[c.index] - t_before));
        if (ack_timer_of[c.index] == t_before && w1[199:192] != count + 8'd1)
          fail($sformatf("ACK timer, trial %0d (tick %0d wait %0d): no TIMER request, yet FLUSH read back ack_count %0d, expected %0d",
                         k, tick, wait_cycles, w1[199:192], count + 8'd1));
        seen[0][ack_timer_of[c.index] - t_before > 0]++;
      end else begin
        // (b) INSTALL of a new word, then FLUSH: its ack_count stands, no TIMER request on it
        c2 = new_conn(c.index, $urandom(), 16'($urandom()));
        c2.tuple = c.tuple;
        install(c2, 1'b1, 8'd105);
        ack_timer_response(OP_FLUSH, c.index, w1);
        if (w1[199:192] != 8'd105)
          fail($sformatf("ACK timer, trial %0d (tick %0d wait %0d): FLUSH after INSTALL read back ack_count %0d, expected 105",
                         k, tick, wait_cycles, w1[199:192]));
        if (ack_timer_of[c.index] != t_before && ack_timer_last_ack[c.index] == c2.nxt)
          fail($sformatf("ACK timer, trial %0d (tick %0d wait %0d): TIMER request carries the new context's rcv_nxt %08h",
                         k, tick, wait_cycles, c2.nxt));
        seen[1][ack_timer_of[c.index] - t_before > 0]++;
        c = c2;
      end
    end
    write_reg(1, 0);
    write_reg(0, 2);
    $display("ACK timer beside commands: %0d trials; FLUSH twice %0d with a TIMER request first, %0d without; INSTALL %0d with, %0d without",
             ACK_TIMER_TRIALS, seen[0][1], seen[0][0], seen[1][1], seen[1][0]);
  endtask

  task automatic cases_ack_timer();
    if (watchdog_cycles < cyc + 150000) watchdog_cycles = cyc + 150000;
    ack_timer_off_mid_scan();
    ack_timer_beside_command();
  endtask

// ---------------------------------------------------------------------------------------------
  // Releases of FLUSH and INSTALL, and age-outs, against the segments around them
  // (interface specification, sections "Register ring" and "Out-of-order tracker")

  typedef struct {
    bit [9:0]  index;
    bit [31:0] seq;
    bit [3:0]  code;
    bit        replay;
    bit        punt;
    longint    cycle;
  } rel_seen_t;

  bit        rel_log_on = 1'b0;
  bit        trace_release = 1'b0;
  rel_seen_t rel_log[$];

  // Descriptor beats on both east streams
  always @(posedge clk) begin
    if (rel_log_on && m_dlv_tvalid && m_dlv_tready && m_dlv_tuser[4])
      rel_log.push_back('{index: m_dlv_tuser[17:8], seq: m_dlv_tdata[127:96], code: m_dlv_tuser[3:0],
                          replay: m_dlv_tuser[5], punt: 1'b0, cycle: cyc});
    if (rel_log_on && m_punt_tvalid && m_punt_tready && m_punt_tuser[4])
      rel_log.push_back('{index: m_punt_tuser[17:8], seq: m_punt_tdata[127:96], code: m_punt_tuser[3:0],
                          replay: m_punt_tuser[5], punt: 1'b1, cycle: cyc});
  end

  // Released descriptors of one index with one code
  function automatic int rel_count(bit [9:0] index, bit [3:0] code);
    int n;
    n = 0;
    foreach (rel_log[i]) if (rel_log[i].index == index && rel_log[i].punt && rel_log[i].replay &&
                             rel_log[i].code == code) n++;
    return n;
  endfunction

  function automatic bit rel_has(bit [9:0] index, bit [31:0] seq, bit [3:0] code);
    foreach (rel_log[i]) if (rel_log[i].index == index && rel_log[i].seq == seq && rel_log[i].punt &&
                             rel_log[i].replay && rel_log[i].code == code) return 1'b1;
    return 1'b0;
  endfunction

  // (3a) FLUSH, then INSTALL with a new window; two good segments offered from delay cycles
  // after the INSTALL was posted on the ring. A segment predicted before the INSTALL's write
  // punts NO_CONN (the FLUSH cleared fast_path); one predicted after it is parked under the
  // new context and stays parked until a gap filler drains it. The command runs deferred,
  // and the model takes it behind the segments seen punted. Returns the count that parked.
  task automatic release_after_install(int delay, output int parked);
    tb_conn     c;
    bit [31:0]  base;
    string      where;
    int         k;
    c = conn_in_bank($urandom_range(3));
    install(c);
    wait_quiet(10);
    base = c.nxt;
    where = $sformatf("release 3a, delay %0d (idx %0d)", delay, c.index);
    flush_readback(c.index);
    wait_quiet(10);
    rel_log.delete();
    c.wnd = 16'd30000;
    defer_mode = 1'b1;
    fork
      install(c);
    join_none
    clocks(delay);
    send(at_offset(c, 300, 100));
    send(at_offset(c, 500, 100));
    wait_sent();
    clocks(30);
    ring_quiet();
    clocks(200);
    k = 0;
    foreach (rel_log[i]) if (rel_log[i].index == c.index && rel_log[i].punt && !rel_log[i].replay) k++;
    parked = 2 - k;
    if (rel_count(c.index, CODE_FLUSHED) != 0)
      fail($sformatf("%s: %0d segments parked after the INSTALL's write were released FLUSHED", where,
                     rel_count(c.index, CODE_FLUSHED)));
    resolve_deferred(k);
    wait_quiet(20);
    if (trace_release) $display("review: release 3a, delay %0d: %0d of 2 parked", delay, parked);
    if (model.entries_in_use() != parked)
      fail($sformatf("%s: %0d entries in use, expected the %0d parked segments", where,
                     model.entries_in_use(), parked));
    // gap fillers drain what parked, in order
    send(next_segment(c, 300));
    wait_quiet(20);
    c.nxt = base + ((k == 0) ? 32'd400 : 32'd300);
    send(next_segment(c, int'(base + 32'd500 - c.nxt)));
    wait_quiet(20);
    if (model.entries_in_use() != 0)
      fail($sformatf("%s: %0d entries left parked after the gap fillers", where, model.entries_in_use()));
  endtask

  // (3b) one entry parked before the INSTALL, m_punt held with a NO_CONN punt waiting; segments
  // parked after the INSTALL's write are not released, only the earlier entry is
  task automatic release_held_punt();
    tb_conn     c;
    tb_conn     u;
    bit [31:0]  early;
    string      where;
    c = conn_in_bank($urandom_range(3));
    u = conn_in_bank($urandom_range(3));
    install(c);
    wait_quiet(10);
    where = $sformatf("release 3b (idx %0d)", c.index);
    early = c.nxt + 32'd2000;
    send(at_offset(c, 2000, 100));
    wait_quiet(10);
    rel_log.delete();
    rdy_hold[1] = 1'b1;
    send(at_offset(u, 0, 100));
    clocks(40);
    install(c);
    clocks(200);
    send(at_offset(c, 300, 100));
    send(at_offset(c, 500, 100));
    clocks(300);
    rdy_hold[1] = 1'b0;
    wait_quiet(40);
    if (!rel_has(c.index, early, CODE_FLUSHED))
      fail($sformatf("%s: the entry parked before the INSTALL was not released FLUSHED", where));
    if (rel_count(c.index, CODE_FLUSHED) != 1)
      fail($sformatf("%s: %0d entries released FLUSHED, expected only the one parked before the write",
                     where, rel_count(c.index, CODE_FLUSHED)));
    if (model.entries_in_use() != 2)
      fail($sformatf("%s: %0d entries in use, expected the two parked after the write", where,
                     model.entries_in_use()));
    // a later FLUSH releases them
    flush_readback(c.index);
    wait_quiet(20);
    if (rel_count(c.index, CODE_FLUSHED) != 3)
      fail($sformatf("%s: the later FLUSH released %0d entries, expected 2", where,
                     rel_count(c.index, CODE_FLUSHED) - 1));
    install(c);
    wait_quiet(10);
  endtask

  // (4a) zero-length segments of one connection, one every second cycle, with commands of
  // that index in between: each command behind a FLUSH or INSTALL completes within
  // REL_BOUND cycles of the one before it, while the traffic goes on. The commands run
  // deferred, and the model takes them at the points where the traffic changed.
  localparam int REL_BOUND = 400;
  localparam int REL_TRAFFIC = 1500;

  task automatic release_under_traffic(bit install_first);
    tb_conn       c;
    tb_conn       off;
    tcp_segment   segs[$];
    bit [3:0]     outcome[$];
    longint       at[$];
    int           split[$];
    deferred_cmd_t cmds[$];
    string        where;
    int           n;
    c = conn_in_bank($urandom_range(3));
    install(c);
    wait_quiet(10);
    where = $sformatf("release 4a, %s first (idx %0d)", install_first ? "INSTALL" : "FLUSH", c.index);
    rel_log.delete();
    defer_mode = 1'b1;
    for (int i = 0; i < REL_TRAFFIC; i++) send(at_offset(c, 0, 0));
    clocks(300);
    if (install_first) begin
      install(c, 1'b0);
      install(c);
    end else begin
      command(OP_FLUSH, c.index, random256());
      command(OP_READ_REG, 10'd0, random256());
      install(c);
    end
    wait_sent();
    clocks(100);
    ring_quiet();
    clocks(50);
    // the outcome of each segment of c, in order: live delivery or NO_CONN punt
    foreach (rel_log[i]) begin
      if (rel_log[i].index == c.index && !rel_log[i].replay) begin
        outcome.push_back(rel_log[i].punt ? 4'd1 : 4'd0);
        at.push_back(rel_log[i].cycle);
      end
    end
    if (outcome.size() != REL_TRAFFIC)
      fail($sformatf("%s: %0d segments seen on the east ports, %0d sent", where, outcome.size(), REL_TRAFFIC));
    n = 0;
    while (n < outcome.size() && outcome[n] == 0) n++;
    split.push_back(n);
    while (n < outcome.size() && outcome[n] == 1) n++;
    split.push_back(n);
    if (split[0] >= outcome.size())
      fail($sformatf("%s: the first command never took effect during the traffic", where));
    else if (split[1] >= outcome.size())
      fail($sformatf("%s: the command behind the first never took effect while %0d segments followed it",
                     where, outcome.size() - split[0]));
    else if (at[split[1]] - at[split[0]] > REL_BOUND)
      fail($sformatf("%s: %0d cycles between the first command's effect and the last one's, bound %0d",
                     where, at[split[1]] - at[split[0]], REL_BOUND));
    else
      $display("review: %s: %0d cycles from the first command's write to the last one's, %0d segments after",
               where, at[split[1]] - at[split[0]], outcome.size() - split[1]);
    // the model takes the first command at the first split and the rest at the second
    defer_mode = 1'b0;
    segs = deferred_segs;
    cmds = deferred_cmds;
    deferred_segs.delete();
    deferred_cmds.delete();
    for (int i = 0; i < segs.size(); i++) begin
      if (i == split[0] && cmds.size() > 0)
        apply_cmd(cmds[0].op, cmds[0].index, cmds[0].data, cmds[0].tag);
      if (i == split[1])
        for (int j = 1; j < cmds.size(); j++) apply_cmd(cmds[j].op, cmds[j].index, cmds[j].data, cmds[j].tag);
      void'(model.accept(segs[i], cyc));
    end
    if (split[1] >= segs.size()) begin
      if (split[0] >= segs.size() && cmds.size() > 0) apply_cmd(cmds[0].op, cmds[0].index, cmds[0].data, cmds[0].tag);
      for (int j = 1; j < cmds.size(); j++) apply_cmd(cmds[j].op, cmds[j].index, cmds[j].data, cmds[j].tag);
    end
    clocks(2);
    wait_quiet(20);
    if (!install_first) begin
      fetch();
      fetch();
    end
    wait_quiet(10);
  endtask

  // (4b) AGE_SHIFT 2, AGE_LIMIT 4: a parked segment ages out while zero-length segments of its
  // connection arrive one every second cycle
  task automatic age_under_traffic();
    tb_conn     c;
    bit [31:0]  parked;
    longint     start;
    longint     sent_end;
    longint     aged_at;
    string      where;
    c = conn_in_bank($urandom_range(3));
    install(c);
    write_reg(3, 2);
    write_reg(2, 4);
    wait_quiet(10);
    where = $sformatf("release 4b (idx %0d)", c.index);
    rel_log.delete();
    parked = c.nxt + 32'd1000;
    send(at_offset(c, 1000, 100));
    for (int i = 0; i < REL_TRAFFIC; i++) send(at_offset(c, 0, 0));
    start = cyc;
    aged_at = -1;
    while ((send_q.size() != 0 || drv_busy) && cyc - start < 40000) begin
      @(posedge clk);
      if (aged_at < 0 && rel_has(c.index, parked, CODE_AGED)) aged_at = cyc - start;
    end
    sent_end = cyc - start;
    wait_quiet(20);
    if (aged_at < 0)
      fail($sformatf("%s: the aged entry did not leave during %0d cycles of traffic", where, sent_end));
    else if (aged_at > REL_BOUND)
      fail($sformatf("%s: the aged entry left %0d cycles after it was offered, bound %0d", where, aged_at,
                     REL_BOUND));
    else
      $display("review: %s: aged entry left %0d cycles after it was offered, traffic lasted %0d", where,
               aged_at, sent_end);
    write_reg(2, 0);
    write_reg(3, 10);
    wait_quiet(10);
  endtask

  // +release_case=3a, 3b, 4a or 4b runs one group alone (all of them by default)
  task automatic cases_release();
    bit [7:0] threshold;
    int       parked;
    int       k;
    string    only;
    if (!$value$plusargs("release_case=%s", only)) only = "";
    threshold = model.ack_threshold;
    rel_log_on = 1'b1;
    write_reg(0, 200);
    trace_release = $test$plusargs("trace_release");
    if (only == "" || only == "3a") begin
      parked = 0;
      for (int d = 30; d <= 70; d += 2) begin
        release_after_install(d, k);
        parked += k;
      end
      $display("review: release 3a: %0d of 42 segments parked after the INSTALL's write", parked);
      if (parked == 0) fail("release 3a: no segment was offered after the INSTALL's write");
    end
    if (only == "" || only == "3b") release_held_punt();
    if (only == "" || only == "4a") begin
      release_under_traffic(1'b0);
      release_under_traffic(1'b1);
    end
    if (only == "" || only == "4b") age_under_traffic();
    write_reg(0, 32'(threshold));
    rel_log_on = 1'b0;
  endtask

// ---------------------------------------------------------------------------------------------
  // Tracker slots, ACK timer beside a parked entry, and a waiting access under long segments
  // (interface specification, sections "Out-of-order tracker" and "Register ring"; design
  // plan, the access grant)

  // Every tracker entry ages out: OOO_ENTRIES segments of one connection parked at once, with
  // AGE_SHIFT 4 and AGE_LIMIT 6, all leave m_punt with code AGED within the age bound
  task automatic slots_all_age();
    tb_conn c;
    longint start;
    int     n;
    c = conn_in_bank($urandom_range(3));
    install(c);
    write_reg(3, 4);
    write_reg(2, 6);
    wait_quiet(10);
    rel_log.delete();
    for (int i = 0; i < OOO_ENTRIES; i++) send(at_offset(c, 200 * (i + 1), 64));
    start = cyc;
    while (rel_count(c.index, CODE_AGED) < OOO_ENTRIES && cyc - start < 6 * 16 + 600) @(posedge clk);
    n = rel_count(c.index, CODE_AGED);
    wait_quiet(10);
    if (n != OOO_ENTRIES || model.entries_in_use() != 0)
      fail($sformatf("slots all age (idx %0d): %0d of %0d parked entries left AGED within %0d cycles, %0d still parked",
                     c.index, n, OOO_ENTRIES, cyc - start, model.entries_in_use()));
    else
      $display("review: slots all age: %0d entries parked at once, all AGED within %0d cycles", n, cyc - start);
    write_reg(2, 0);
    write_reg(3, 10);
    if (model.entries_in_use() != 0) flush_readback(c.index);
    wait_quiet(10);
  endtask

  // A TIMER access while an entry of the index that the last command (an INSTALL) wrote is
  // parked: the entry is owed to no command, so the gap filler that follows drains it on m_dlv.
  // The timer reads another connection, made ACK-pending after the park (on the GAP levels a
  // segment of the parked connection sends a GAP request, which clears its pending bit).
  task automatic timer_beside_parked();
    tb_conn     c;
    tb_conn     p;
    bit [31:0]  parked;
    int         t0;
    longint     start;
    bit         drained;
    c = conn_in_bank($urandom_range(3));
    p = conn_in_bank($urandom_range(3));
    write_reg(1, 0);
    install(p, 1'b1, 8'd0);
    write_reg(1, 8);
    // the last command is the INSTALL of c's index
    install(c, 1'b1, 8'd0);
    wait_quiet(10);
    rel_log.delete();
    parked = c.nxt + 32'd300;
    send(at_offset(c, 300, 100));
    wait_quiet(10);
    t0 = ack_timer_of[p.index];
    send(next_segment(p, 10));
    start = cyc;
    while (ack_timer_of[p.index] == t0 && cyc - start < 2000) @(posedge clk);
    if (ack_timer_of[p.index] == t0) begin
      fail($sformatf("timer beside parked (idx %0d): no TIMER request within 2,000 cycles, ACK_TICK 8", p.index));
      write_reg(1, 0);
      return;
    end
    wait_quiet(10);
    send(next_segment(c, 300));
    start = cyc;
    drained = 1'b0;
    while (!drained && cyc - start < 400) begin
      @(posedge clk);
      foreach (rel_log[i]) if (rel_log[i].index == c.index && rel_log[i].seq == parked && !rel_log[i].punt &&
                               rel_log[i].replay) drained = 1'b1;
    end
    if (!drained)
      fail($sformatf("timer beside parked (idx %0d): the entry parked at rcv_nxt + 300 was not drained on m_dlv within 400 cycles of its gap filler, after a TIMER request of idx %0d",
                     c.index, p.index));
    else
      $display("review: timer beside parked: entry drained %0d cycles after its gap filler was offered, behind a TIMER request",
               cyc - start);
    write_reg(1, 0);
    if (drained) wait_quiet(10);
  endtask

  // A FLUSH of the index of back-to-back segments of 34 beats each, 1,056 payload bytes: the
  // access waits for the segment open on its index, is passed over by the next descriptor and
  // then counts every cycle of that segment, more than 32, so it gets in at the end of the
  // segment after the one it waited for. Counted in segments of the index seen on the east
  // ports: the first NO_CONN punt comes at most LONG_SEG_BOUND segments after those that had
  // left when the FLUSH returned TAKEN.
  localparam int LONG_SEG_BEATS = 34;
  localparam int LONG_SEG_COUNT = 18;
  localparam int LONG_SEG_BOUND = 3;

  task automatic access_under_long_segments();
    tb_conn c;
    int     at_take;
    int     live;
    longint taken;
    c = conn_in_bank($urandom_range(3));
    install(c);
    wait_quiet(10);
    rel_log.delete();
    defer_mode = 1'b1;
    for (int i = 0; i < LONG_SEG_COUNT; i++) send(next_segment(c, 32 * (LONG_SEG_BEATS - 1)));
    clocks(4 * LONG_SEG_BEATS + $urandom_range(0, LONG_SEG_BEATS - 1));
    command(OP_FLUSH, c.index, random256());
    taken = cyc;
    wait_sent();
    clocks(50);
    ring_quiet();
    clocks(50);
    at_take = 0;
    live = 0;
    foreach (rel_log[i]) if (rel_log[i].index == c.index && !rel_log[i].replay) begin
      if (rel_log[i].cycle <= taken) at_take++;
      if (!rel_log[i].punt) live++;
    end
    if (live - at_take > LONG_SEG_BOUND)
      fail($sformatf("long segments (idx %0d): FLUSH returned TAKEN after %0d segments of its index, took effect only after %0d of %0d (bound %0d more)",
                     c.index, at_take, live, LONG_SEG_COUNT, LONG_SEG_BOUND));
    else
      $display("review: long segments of %0d beats (idx %0d): FLUSH returned TAKEN after %0d segments, took effect after %0d of %0d",
               LONG_SEG_BEATS, c.index, at_take, live, LONG_SEG_COUNT);
    resolve_deferred(live);
    wait_quiet(10);
    fetch();
    install(c);
    wait_quiet(10);
  endtask

  task automatic cases_slots();
    bit [7:0] threshold;
    threshold = model.ack_threshold;
    rel_log_on = 1'b1;
    write_reg(0, 200);
    slots_all_age();
    timer_beside_parked();
    access_under_long_segments();
    access_under_long_segments();
    write_reg(0, 32'(threshold));
    rel_log_on = 1'b0;
  endtask

  task automatic test_cases();
    cases_ack_timer();
    cases_release();
    cases_slots();
  endtask
