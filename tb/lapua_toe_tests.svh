// Runs of the top-level testbench, included into lapua_toe_tb

  // Distinct indices, each in the bank given
  bit index_used[1024];

  // Shared with forked ring traffic, so kept at module level
  bit ring_traffic_on = 1'b0;
  int bank_accesses = 0;
  int bank_worst_fetch = 0;

  // ACK requests with their cycles, for the access-wait check
  bit        ack_log_on = 1'b0;
  longint    ack_log_cycle[$];
  bit [59:0] ack_log_word[$];

  always @(posedge clk) begin
    if (ack_log_on && m_ack_tvalid && m_ack_tready) begin
      ack_log_cycle.push_back(cyc);
      ack_log_word.push_back(m_ack_tdata);
    end
  end

  function automatic int pick_index(int bank);
    int idx;
    do begin
      idx = ($urandom_range(255) << 2) | bank;
    end while (index_used[idx]);
    index_used[idx] = 1'b1;
    return idx;
  endfunction

  function automatic tb_conn conn_in_bank(int bank, bit [31:0] start = $urandom(), bit [15:0] wnd = 16'hFFFF);
    return new_conn(pick_index(bank), start, wnd);
  endfunction

  // Segment at an offset from a connection's next sequence number
  function automatic tcp_segment at_offset(tb_conn c, int offset, int len, bit good = 1'b1);
    return stimulus::at_offset(c, offset, len, good);
  endfunction

  task automatic wait_sent();
    int t;
    t = 0;
    while ((send_q.size() != 0 || drv_busy) && t < 40000) begin
      @(posedge clk);
      t++;
    end
  endtask

  // Contiguous data of several connections, shuffled in groups of three, with repeats
  task automatic ooo_traffic(tb_conn conns[$], int per_conn, int max_len, int max_gap);
    tcp_segment lists[$][$];
    tcp_segment group[$];
    tcp_segment s;
    tcp_segment all[$];
    int         pick;
    int         j;
    for (int c = 0; c < conns.size(); c++) begin
      tcp_segment l[$];
      for (int i = 0; i < per_conn; i++) l.push_back(next_segment(conns[c], $urandom_range(1, max_len)));
      for (int i = 0; i + 2 < per_conn; i += 3) begin
        group = '{l[i], l[i + 1], l[i + 2]};
        group.shuffle();
        l[i] = group[0];
        l[i + 1] = group[1];
        l[i + 2] = group[2];
      end
      lists.push_back(l);
    end
    while (1) begin
      j = 0;
      foreach (lists[c]) j += lists[c].size();
      if (j == 0) break;
      do pick = $urandom_range(lists.size() - 1); while (lists[pick].size() == 0);
      s = lists[pick].pop_front();
      send(s, $urandom_range(max_gap));
      all.push_back(s);
      if ($urandom_range(9) == 0 && all.size() > 2) begin
        // repeat of an earlier segment: punted WINDOW or OVERLAP, or parked again
        s = all[$urandom_range(all.size() - 1)];
        send(make_segment(s.desc[95:0], d_seq(s.desc), int'(d_len(s.desc))), $urandom_range(max_gap));
      end
    end
  endtask

  // Settle a race: k segments before the deferred commands, the rest after
  task automatic resolve_deferred(int k);
    defer_mode = 1'b0;
    for (int i = 0; i < deferred_segs.size(); i++) begin
      if (i == k) foreach (deferred_cmds[j]) apply_cmd(deferred_cmds[j].op, deferred_cmds[j].index,
                                                       deferred_cmds[j].data, deferred_cmds[j].tag);
      void'(model.accept(deferred_segs[i], cyc));
    end
    if (k >= deferred_segs.size()) foreach (deferred_cmds[j]) apply_cmd(deferred_cmds[j].op,
                                                                        deferred_cmds[j].index,
                                                                        deferred_cmds[j].data,
                                                                        deferred_cmds[j].tag);
    clocks(2);
    deferred_segs.delete();
    deferred_cmds.delete();
  endtask

  function automatic int live_deliveries_observed();
    int n;
    n = 0;
    foreach (obs_dlv[i]) if (obs_dlv[i].beat.user[4] && !obs_dlv[i].beat.user[5]) n++;
    return n;
  endfunction

  // Sustained workload: throughput and latency figures
  task automatic test_workload();
    tb_conn     conns[$];
    tb_conn     spare[$];
    tb_conn     c;
    tcp_segment burst[$];
    tcp_segment s;
    longint     first;
    longint     last;
    longint     beats;
    real        cps;
    real        bpc;
    watchdog_cycles = 40000;
    write_reg(0, 4);
    write_reg(1, 600);
    for (int i = 0; i < 32; i++) begin
      c = conn_in_bank(i % 4);
      install(c);
      conns.push_back(c);
    end
    for (int i = 0; i < 8; i++) spare.push_back(conn_in_bank(i % 4));
    measure_latency = 1'b1;

    // ring traffic beside the bursts
    ring_traffic_on = 1'b1;
    fork
      begin
        int n;
        n = 0;
        while (ring_traffic_on) begin
          case ($urandom_range(3))
            0: read_reg(10'($urandom_range(5)));
            1: write_reg(3, 10);
            2: install(spare[n % spare.size()]);
            default: begin
              install(spare[n % spare.size()]);
              flush_readback(spare[n % spare.size()].index);
            end
          endcase
          n++;
        end
      end
    join_none

    // minimum-size segments back to back
    for (int i = 0; i < 800; i++) begin
      s = next_segment(conns[$urandom_range(conns.size() - 1)], $urandom_range(1, 32));
      send(s);
      burst.push_back(s);
    end
    wait_sent();
    first = burst[0].beat_cycle[0];
    last = burst[burst.size() - 1].beat_cycle[0];
    cps = real'(last - first) / real'(burst.size() - 1);
    burst.delete();

    // full-size segments back to back
    for (int i = 0; i < 40; i++) begin
      s = next_segment(conns[$urandom_range(conns.size() - 1)], 2048);
      send(s);
      burst.push_back(s);
    end
    wait_sent();
    first = burst[0].beat_cycle[0];
    last = burst[burst.size() - 1].beat_cycle[burst[burst.size() - 1].beat_cycle.size() - 1];
    beats = 0;
    foreach (burst[i]) beats += burst[i].beat_cycle.size();
    bpc = 256.0 * real'(beats) / real'(last - first + 1);

    // mixed lengths, pure ACKs and timestamps
    for (int i = 0; i < 200; i++) begin
      c = conns[$urandom_range(conns.size() - 1)];
      case ($urandom_range(4))
        0: s = make_segment(c.tuple, c.nxt, 0, 9'h010);
        1: begin
          s = make_segment(c.tuple, c.nxt, 100, 9'h010, 2'd1);
          c.nxt += 100;
        end
        default: s = next_segment(c, $urandom_range(1, 3000));
      endcase
      send(s, $urandom_range(2));
    end
    wait_sent();
    ring_traffic_on = 1'b0;
    wait_quiet(100);
    ring_quiet();
    measure_latency = 1'b0;
    foreach (conns[i]) if (i % 8 == 0) flush_readback(conns[i].index);

    $display("FIGURE cycles_per_segment %0.3f", cps);
    $display("FIGURE bits_per_cycle %0.1f", bpc);
    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE latency_min %0d", latency_min);
    $display("workload: %0d in-order beats timed", latency_beats);
    if (latency_beats == 0) fail("no latency measured");
  endtask

  // F1: a segment right behind a delivered one of its connection, 0 to 3 idle cycles apart
  task automatic ooo_back_to_back(tb_conn a);
    tcp_segment s;
    int         len;
    for (int gap = 0; gap < 4; gap++) begin
      for (int beats = 1; beats <= 2; beats++) begin
        len = $urandom_range(32 * beats - 31, 32 * beats);
        s = next_segment(a, len);
        send(s);
        send(make_segment(a.tuple, d_seq(s.desc), len), gap);
        send(next_segment(a, len), gap);
        send(next_segment(a, $urandom_range(1, 64)), gap);
      end
    end
    wait_quiet();
  endtask

  // F4: a later run claimed behind a running drain waits for its own gap filler
  task automatic ooo_claim_behind_drain(tb_conn a);
    int len;
    for (int gap = 0; gap < 3; gap++) begin
      len = (gap == 1) ? 100 : 192;
      send(at_offset(a, len, len));
      send(at_offset(a, 0, len));
      send(at_offset(a, 3 * len, len), gap);
      send(at_offset(a, 2 * len, len), gap);
      a.nxt += 4 * len;
      wait_quiet();
    end
  endtask

  // Parking, gap fill and drain
  task automatic test_ooo();
    tb_conn     a;
    tb_conn     b;
    tb_conn     c;
    tb_conn     r[$];
    bit [31:0]  base;
    watchdog_cycles = 40000;
    a = conn_in_bank(0);
    b = conn_in_bank(1);
    c = conn_in_bank(2);
    install(a);
    install(b);
    install(c);

    // DR-1: a run of three drained behind the gap filler, then a retransmit of drained bytes
    send(next_segment(a, 100));
    send(at_offset(a, 250, 50));
    send(at_offset(a, 100, 100));
    send(at_offset(a, 200, 50));
    send(next_segment(a, 100));
    send(at_offset(a, 100, 100), 3);
    send(at_offset(a, -50, 50));
    a.nxt += 200;
    send(next_segment(a, 64));
    wait_quiet();

    // DR-2: full-size segments right behind a gap filler
    send(at_offset(b, 2048, 2048));
    send(at_offset(b, 4096, 2048));
    send(next_segment(b, 2048));
    b.nxt += 4096;
    for (int i = 0; i < 4; i++) send(next_segment(b, 2048));
    wait_quiet();

    // DR-3: a bad gap filler, then its good retransmit
    send(at_offset(c, 32, 32));
    send(at_offset(c, 0, 32, 1'b0));
    send(at_offset(c, 0, 32), 4);
    c.nxt += 64;
    send(next_segment(c, 32));
    wait_quiet();

    // two runs of one connection, drained by separate fills
    send(at_offset(a, 500, 100));
    send(at_offset(a, 100, 100));
    send(at_offset(a, 400, 100));
    send(at_offset(a, 200, 100));
    send(next_segment(a, 100));
    a.nxt += 200;
    send(next_segment(a, 100));
    a.nxt += 200;
    send(next_segment(a, 10));
    wait_quiet();

    // F1 and F4
    ooo_back_to_back(a);
    ooo_claim_behind_drain(c);

    // shuffled traffic on four connections in three banks
    for (int i = 0; i < 4; i++) begin
      r.push_back(conn_in_bank(i % 3));
      install(r[i]);
    end
    ooo_traffic(r, 30, 700, 3);
    wait_quiet();
    read_reg(10'd4);
    read_reg(10'd5);
    ooo_traffic(r, 12, 2048, 0);
    wait_quiet();
    read_reg(10'd4);
    read_reg(10'd5);

    flush_readback(a.index);
    flush_readback(b.index);
    flush_readback(c.index);
    foreach (r[i]) flush_readback(r[i].index);
  endtask

  // Every punt code, collisions, wrap, long segments, tracker full
  task automatic test_punts();
    tb_conn     a;
    tb_conn     d;
    tb_conn     w;
    tb_conn     y;
    tb_conn     off;
    tb_conn     u;
    tb_conn     fill;
    tb_conn     o;
    tcp_segment s;
    bit [8:0]   bad_flags[7] = '{9'h001, 9'h002, 9'h004, 9'h020, 9'h040, 9'h080, 9'h100};
    watchdog_cycles = 40000;
    a = conn_in_bank(0);
    install(a);

    // NO_CONN: never installed, installed without fast path, colliding tuple
    u = conn_in_bank(1);
    send(next_segment(u, 40));
    off = conn_in_bank(2);
    install(off, 1'b0);
    send(next_segment(off, 40));
    send(make_segment(colliding_tuple(a), a.nxt, 40));
    send(next_segment(a, 40));

    // FLAGS, each flag alone with ACK, and ACK clear
    foreach (bad_flags[i]) send(make_segment(a.tuple, a.nxt, 20, 9'h010 | bad_flags[i]));
    send(make_segment(a.tuple, a.nxt, 20, 9'h008));
    send(make_segment(a.tuple, a.nxt, 20, 9'h000));
    send(make_segment(a.tuple, a.nxt, 20, 9'h010));
    a.nxt += 20;

    // OPTIONS
    send(make_segment(a.tuple, a.nxt, 20, 9'h018, 2'd2));
    send(make_segment(a.tuple, a.nxt, 20, 9'h018, 2'd3));
    send(make_segment(a.tuple, a.nxt, 20, 9'h018, 2'd1));
    a.nxt += 20;
    wait_quiet();

    // WINDOW, on both edges
    d = conn_in_bank(3, $urandom(), 16'd1000);
    install(d);
    send(at_offset(d, -10, 20));
    send(at_offset(d, 0, 1001));
    send(at_offset(d, 500, 501));
    send(at_offset(d, 500, 500));
    send(next_segment(d, 500));
    wait_quiet();

    // OVERLAP and UNPARKABLE
    o = conn_in_bank(0);
    install(o);
    send(at_offset(o, 1000, 100));
    send(at_offset(o, 1050, 100));
    send(at_offset(o, 950, 51));
    send(at_offset(o, 0, 1050));
    send(at_offset(o, 1100, 100));
    send(at_offset(o, 950, 50));
    send(at_offset(o, 5000, 0));
    send(at_offset(o, 5000, 3000));
    send(at_offset(o, 5000, 2049));
    send(at_offset(o, 5000, 2048));
    wait_quiet();

    // long segments in order
    send(next_segment(a, 5000));
    send(next_segment(a, 2049));
    send(next_segment(a, 900));
    wait_quiet();

    // sequence wrap
    w = conn_in_bank(1, 32'hFFFF_FE00);
    install(w);
    send(next_segment(w, 256));
    send(at_offset(w, 32'h110, 32'h100));
    send(next_segment(w, 32'h110));
    w.nxt += 32'h100;
    send(next_segment(w, 64));
    y = conn_in_bank(2, 32'hFFFF_FF00, 16'h200);
    install(y);
    send(at_offset(y, 32'h100, 32'h101));
    send(at_offset(y, 32'h1F0, 32'h10));
    send(at_offset(y, 32'h180, 32'h80));
    send(next_segment(y, 32'h180));
    wait_quiet();

    // tracker full
    read_reg(10'd5);
    while (model.entries_in_use() < OOO_ENTRIES) begin
      fill = conn_in_bank($urandom_range(3));
      install(fill);
      for (int i = 0; i < 3 && model.entries_in_use() + i < OOO_ENTRIES; i++)
        send(at_offset(fill, 100 + 200 * i, 100));
      wait_quiet();
      read_reg(10'd5);
      if (errors != 0) break;
    end
    read_reg(10'd5);
    send(at_offset(a, 3000, 100));
    send(at_offset(a, 0, 0));
    send(next_segment(a, 30));
    wait_quiet();

    // releases of every parked entry
    for (int i = 0; i < 1024; i++) begin
      if (installed[i]) begin
        foreach (model.tracker[j]) begin
          if (model.tracker[j].index == i) begin
            flush_readback(10'(i));
            break;
          end
        end
      end
    end
    wait_quiet();
    read_reg(10'd5);
  endtask

  // Segment with its beats changed, checksum still solved over what is sent
  function automatic tcp_segment resolve_sum(tcp_segment s);
    s.desc[239:224] = ~s.payload_sum()[15:0];
    return s;
  endfunction

  task automatic test_csum();
    tb_conn     a;
    tb_conn     b;
    tcp_segment s;
    watchdog_cycles = 30000;
    a = conn_in_bank(0);
    b = conn_in_bank(3);
    install(a);
    install(b);

    // bad delivered, then good at the same place
    send(next_segment(a, 200, 1'b0));
    send(next_segment(a, 200));
    send(make_segment(a.tuple, a.nxt, 0, 9'h010, 2'd0, 1'b0));
    send(next_segment(a, 33, 1'b0));
    send(next_segment(a, 33));

    // length mismatch on delivered segments
    s = next_segment(a, 100, 1'b0);
    void'(s.data.pop_back());
    void'(s.keep.pop_back());
    send(resolve_sum(s));
    s = next_segment(a, 100, 1'b0);
    s.data.push_back(random256());
    s.keep.push_back(32'h0000_00FF);
    send(resolve_sum(s));
    s = next_segment(a, 100, 1'b0);
    s.keep[3] = 32'hFFFF_FFFF;
    send(resolve_sum(s));
    s = next_segment(a, 64, 1'b0);
    s.keep[1] = 32'h0000_FFFF;
    send(resolve_sum(s));
    s = make_segment(a.tuple, a.nxt, 0, 9'h018);
    s.data.push_back(random256());
    s.keep.push_back(32'hFFFF_FFFF);
    send(resolve_sum(s));
    send(next_segment(a, 64));
    wait_quiet();

    // parked with a bad verdict: dropped and counted
    send(at_offset(a, 500, 100, 1'b0));
    s = at_offset(a, 700, 100, 1'b0);
    s.data.push_back(random256());
    s.keep.push_back(32'hFFFF_FFFF);
    send(resolve_sum(s));
    send(at_offset(a, 500, 100));
    read_reg(10'd4);
    read_reg(10'd5);

    // bad gap filler leaves the run parked
    send(at_offset(a, 0, 500, 1'b0));
    send(at_offset(a, 0, 500), 2);
    a.nxt += 600;
    send(next_segment(a, 20));

    // verdict on punted segments
    send(make_segment(colliding_tuple(b), b.nxt, 300, 9'h018, 2'd0, 1'b0));
    send(make_segment(b.tuple, b.nxt, 300, 9'h019, 2'd0, 1'b0));
    send(make_segment(b.tuple, b.nxt - 5, 300, 9'h018, 2'd0, 1'b0));
    send(next_segment(b, 2048, 1'b0));
    send(next_segment(b, 2048));
    wait_quiet();
    read_reg(10'd4);
    flush_readback(a.index);
    flush_readback(b.index);
  endtask

  // East backpressure on every stream
  task automatic test_backpressure();
    tb_conn     r[$];
    tb_conn     a;
    tb_conn     p;
    int         k;
    watchdog_cycles = 60000;
    write_reg(0, 1);
    for (int i = 0; i < 4; i++) begin
      r.push_back(conn_in_bank(i));
      install(r[i]);
    end
    a = conn_in_bank(1);
    install(a);
    p = conn_in_bank(2);

    // random ready on every stream
    rdy_pct = '{55, 45, 35};
    ooo_traffic(r, 20, 600, 1);
    for (int i = 0; i < 20; i++) send(next_segment(p, $urandom_range(1, 400)));
    wait_quiet();
    rdy_pct = '{100, 100, 100};

    // delivered stream held mid-segment and mid-drain
    send(at_offset(a, 1024, 1024));
    send(at_offset(a, 2048, 1024));
    send(at_offset(a, 3072, 1024));
    send(next_segment(a, 1024));
    a.nxt += 3072;
    for (int i = 0; i < 3; i++) send(next_segment(a, 1024));
    k = beats_seen[0] + 5;
    while (beats_seen[0] < k) @(posedge clk);
    rdy_hold[0] = 1'b1;
    clocks(40);
    rdy_hold[0] = 1'b0;
    clocks(60);
    rdy_hold[0] = 1'b1;
    clocks(50);
    rdy_hold[0] = 1'b0;
    wait_quiet();

    // punt stream held mid-segment and during a release burst
    for (int i = 0; i < 4; i++) send(next_segment(p, 1500));
    clocks(30);
    rdy_hold[1] = 1'b1;
    clocks(80);
    rdy_hold[1] = 1'b0;
    wait_quiet();
    for (int i = 0; i < 3; i++) send(at_offset(a, 1000 + 2048 * i, 2048));
    wait_quiet();
    fork
      begin
        clocks(60);
        rdy_hold[1] = 1'b1;
        clocks(100);
        rdy_hold[1] = 1'b0;
      end
    join_none
    command(OP_FLUSH, a.index, random256());
    for (int i = 0; i < 6; i++) send(make_segment(a.tuple, a.nxt, 300));
    wait_quiet();
    fetch();
    install(a);

    // ACK queue held: the pipeline must stop rather than lose a request
    rdy_hold[2] = 1'b1;
    for (int i = 0; i < 40; i++) send(next_segment(r[i % 4], $urandom_range(1, 64)));
    clocks(300);
    rdy_hold[2] = 1'b0;
    wait_quiet();
    rdy_pct = '{70, 70, 20};
    for (int i = 0; i < 60; i++) send(next_segment(r[i % 4], $urandom_range(1, 200)));
    wait_quiet();
    rdy_pct = '{100, 100, 100};
    foreach (r[i]) flush_readback(r[i].index);
  endtask

  // F6: FLUSH with no FETCH until BUSY; two run and fill the response queue, one waits in the
  // command processor and four in the command queue
  task automatic ring_queue_depths();
    tb_conn    q[$];
    bit [1:0]  status;
    int        taken;
    int        tries;
    for (int i = 0; i < 8; i++) begin
      q.push_back(conn_in_bank(i % 4));
      install(q[i]);
      send(next_segment(q[i], 40));
    end
    wait_quiet();
    strict_ring = 1'b0;
    taken = 0;
    for (int i = 0; i < 8; i++) begin
      ring_command(OP_FLUSH, q[i].index, random256(), status);
      if (status != ST_TAKEN) break;
      taken++;
    end
    $display("ring: F6 %0d FLUSH commands taken with no FETCH before a BUSY", taken);
    if (taken != 2 + 1 + 4)
      fail($sformatf("F6: %0d FLUSH commands taken before BUSY, the stated capacity (2 responses, 1 in the processor, 4 queued) gives 7", taken));
    if (taken == 8) begin
      while (model.responses.size() > 0) fetch();
      strict_ring = 1'b1;
      return;
    end
    fetch();
    tries = 0;
    do begin
      ring_command(OP_FLUSH, q[taken].index, random256(), status);
      tries++;
    end while (status != ST_TAKEN && tries < 5);
    if (status != ST_TAKEN) fail("F6: the BUSY FLUSH was not taken after a FETCH");
    else $display("ring: F6 BUSY FLUSH taken on resend %0d after one FETCH", tries);
    while (model.responses.size() > 0) fetch();
    ring_command(OP_FETCH, 10'd0, '0, status);
    if (status != ST_BUSY) fail("F6: FETCH with every response fetched was not BUSY");
    strict_ring = 1'b1;
    for (int i = taken + 1; i < 8; i++) flush_readback(q[i].index);
  endtask

  // F5: INSTALL, FETCH and FLUSH of one index back to back at a full command queue; the
  // commands run in the order taken
  task automatic ring_order_full_queue();
    tb_conn    c;
    ring_frame f[3];
    ring_frame r;
    bit [1:0]  status;
    int        split;
    int        t;
    split = 0;
    strict_ring = 1'b0;
    for (int attempt = 0; attempt < 6 && split == 0; attempt++) begin
      c = conn_in_bank(attempt % 4);
      install(c);
      command(OP_READ_REG, 10'd0, random256());
      command(OP_READ_REG, 10'd2, random256());
      ring_command(OP_READ_REG, 10'd3, random256(), status);
      // writes until the command queue is full; its depth is checked under F6
      for (int i = 0; i < 8; i++) begin
        ring_command(OP_WRITE_REG, 10'd1, '0, status);
        if (status == ST_BUSY) break;
      end
      if (status != ST_BUSY) fail("F5: command queue never full behind a waiting READ_REG");
      c.nxt += 32'd5000;
      f[0] = new_frame(OP_INSTALL, c.index, ctx_word(c));
      f[1] = new_frame(OP_FETCH, 10'd0, random256());
      f[2] = new_frame(OP_FLUSH, c.index, random256());
      ring_rx_q.delete();
      ring_tx_q.push_back(f[0]);
      ring_tx_q.push_back(f[1]);
      // the FLUSH follows the FETCH back to back, then later on each attempt
      do begin
        @(posedge ring_clk);
        #0.5;
      end while (ring_tx_q.size() != 0);
      repeat (8 + 6 * attempt) @(posedge ring_clk);
      #0.5;
      ring_tx_q.push_back(f[2]);
      t = 0;
      while (ring_rx_q.size() < 3 && t < 60) begin
        @(posedge ring_clk);
        t++;
      end
      if (ring_rx_q.size() < 3) begin
        fail("F5: frames sent back to back did not all come back");
        break;
      end
      for (int i = 0; i < 3; i++) begin
        r = ring_rx_q.pop_front();
        if (i == 0 && r.status() != ST_BUSY) fail($sformatf("F5: INSTALL at a full command queue came back %0d", r.status()));
        if (i == 1 && r.status() != ST_TAKEN) fail($sformatf("F5: FETCH with responses waiting came back %0d", r.status()));
        if (i == 2 && r.status() == ST_TAKEN && f[0].status() == ST_BUSY) split++;
        judge_addressed(f[i], r);
        f[i].word[0][5:4] = r.status();
      end
      ring_sent_q.delete();
      $display("ring: F5 attempt %0d, FLUSH %0d ring cycles behind the FETCH: INSTALL %0d FETCH %0d FLUSH %0d",
               attempt, 9 + 6 * attempt, f[0].status(), f[1].status(), f[2].status());
      clocks(60);
      if (f[0].status() == ST_BUSY) command(OP_INSTALL, c.index, frame_data(f[0]));
      if (f[2].status() == ST_BUSY) command(OP_FLUSH, c.index, frame_data(f[2]));
      while (model.responses.size() > 0) fetch();
      c.nxt = model.ctx[c.index][127:96];
      send(next_segment(c, 40));
      wait_quiet();
    end
    strict_ring = 1'b1;
    $display("ring: F5 FLUSH taken behind a BUSY INSTALL in %0d attempts", split);
    if (split == 0) fail("F5: the FLUSH behind a BUSY INSTALL was never taken");
    write_reg(1, 0);
  endtask

  // Ring commands, status rules and the races of DR-5, DR-6 and DR-8
  task automatic test_ring();
    tb_conn     a;
    tb_conn     b;
    tb_conn     t;
    ring_frame  f;
    ring_frame  ret;
    bit [1:0]   status;
    bit [31:0]  value;
    bit [255:0] word;
    int         busy;
    int         k;
    bit [3:0]   bad_ops[4] = '{4'd0, 4'd6, 4'd9, 4'd15};
    watchdog_cycles = 60000;

    // registers at reset, read-only and unlisted addresses
    for (int i = 0; i <= 6; i++) read_reg(10'(i));
    read_reg(10'd1023);
    for (int i = 0; i < 3; i++) command(OP_READ_REG, 10'(i), random256());
    for (int i = 0; i < 3; i++) fetch();
    write_reg(4, 32'h1234);
    write_reg(5, 32'hFFFF_FFFF);
    write_reg(9, 32'h55);
    read_reg(4);
    read_reg(5);
    read_reg(9);
    for (int i = 0; i < 4; i++) begin
      value = $urandom();
      write_reg(10'(i), value);
      read_reg(10'(i));
    end
    write_reg(0, 2);
    write_reg(1, 0);
    write_reg(2, 0);
    write_reg(3, 10);

    // FETCH with nothing waiting, unlisted ops, frames for other nodes
    ring_command(OP_FETCH, 10'd0, '0, status);
    if (status != ST_BUSY) fail("FETCH with no response waiting was not BUSY");
    foreach (bad_ops[i]) ring_command(bad_ops[i], 10'd7, random256(), status);
    for (int h = 1; h < 16; h++) begin
      f = new_frame(4'($urandom_range(1, 5)), 10'($urandom()), random256(), 4'(h));
      ring_send(f, ret);
      if (ret != null) check_passed(f, ret, ST_NEW, 4'(h - 1));
    end
    for (int st = 1; st < 4; st++) begin
      f = new_frame(OP_INSTALL, 10'($urandom()), random256(), 4'($urandom_range(15)), 2'(st));
      ring_send(f, ret);
      if (ret != null) check_passed(f, ret, 2'(st), f.hop());
    end

    // install, flush and readback, with reserved bits kept
    a = conn_in_bank(0);
    b = conn_in_bank(1);
    install(a, 1'b1, 8'd1);
    flush_readback(a.index);
    send(next_segment(a, 50));
    install(a);
    send(next_segment(a, 50));
    send(next_segment(a, 70));
    wait_quiet();
    command(OP_READ_REG, 10'd0, random256());
    command(OP_FLUSH, a.index, random256());
    command(OP_READ_REG, 10'd3, random256());
    fetch();
    fetch();
    fetch();
    send(next_segment(a, 50));
    install(a);
    send(next_segment(a, 50));
    wait_quiet();

    // DR-8: full command queue behind a flush held by the punt stream
    install(b);
    for (int i = 0; i < 4; i++) send(at_offset(b, 100 + 2100 * i, 2048));
    wait_quiet();
    rdy_hold[1] = 1'b1;
    strict_ring = 1'b0;
    command(OP_FLUSH, b.index, random256());
    busy = 0;
    for (int i = 0; i < 48 && busy == 0; i++) begin
      word = random256();
      word[7:0] = 8'(3 + i);
      ring_command(OP_WRITE_REG, 10'd0, word, status);
      if (status == ST_BUSY) busy++;
    end
    if (busy == 0) fail("command queue never came back BUSY behind a held flush");
    $display("ring: command queue full, %0d BUSY frames so far", busy_seen);
    rdy_hold[1] = 1'b0;
    write_reg(0, 32'd3);
    wait_quiet();
    fetch();
    read_reg(10'd0);
    strict_ring = 1'b1;
    install(b);

    // DR-5: flush landing during long segments of the same index
    strict_ring = 1'b0;
    defer_mode = 1'b1;
    for (int i = 0; i < 8; i++) send(next_segment(b, 2048));
    while (!drv_busy) @(posedge clk);
    clocks(100);
    command(OP_FLUSH, b.index, random256());
    wait_sent();
    clocks(200);
    k = live_deliveries_observed();
    $display("ring: DR-5 flush landed after %0d of 8 long segments", k);
    if (k == 0 || k == 8) fail("DR-5 flush did not land during the long segments");
    resolve_deferred(k);
    wait_quiet();
    fetch();
    b.nxt = model.ctx[b.index][127:96];
    send(next_segment(b, 64));
    wait_quiet();

    // DR-5: install landing during long segments of the same index
    install(b);
    defer_mode = 1'b1;
    for (int i = 0; i < 8; i++) send(next_segment(b, 2048));
    while (!drv_busy) @(posedge clk);
    clocks(100);
    t = new_conn(b.index, b.nxt + 32'd1000000);
    t.tuple = b.tuple;
    word = ctx_word(t);
    command(OP_INSTALL, b.index, word);
    wait_sent();
    clocks(200);
    k = live_deliveries_observed();
    $display("ring: DR-5 install landed after %0d of 8 long segments", k);
    if (k == 0 || k == 8) fail("DR-5 install did not land during the long segments");
    resolve_deferred(k);
    wait_quiet();
    strict_ring = 1'b1;
    b.nxt = t.nxt;
    send(next_segment(b, 64));
    send(next_segment(b, 64));
    wait_quiet();

    // DR-5: timer scans during long segments; the count they clear must stay cleared
    write_reg(0, 0);
    write_reg(1, 50);
    for (int i = 0; i < 8; i++) send(next_segment(b, 2048));
    wait_quiet();
    write_reg(1, 0);
    clocks(300);
    flush_readback(b.index);
    write_reg(0, 2);

    // DR-6: flush during a pending drain
    install(a);
    for (int i = 0; i < 4; i++) send(at_offset(a, 2048 * (i + 1), 2048));
    send(at_offset(a, 2048 * 6, 512));
    wait_quiet();
    send(next_segment(a, 2048));
    wait_sent();
    clocks(20);
    command(OP_FLUSH, a.index, random256());
    if (model.exp_dlv.size() == 0) fail("DR-6 flush taken after the drain had ended");
    else $display("ring: DR-6 flush taken with %0d delivered segments still to come", model.exp_dlv.size());
    wait_quiet();
    fetch();

    ring_queue_depths();
    ring_order_full_queue();
  endtask

  // ACK requests by count and by timer; none for a connection never installed
  task automatic test_ack();
    tb_conn a;
    tb_conn b;
    tb_conn c;
    tb_conn r[$];
    tb_conn stranger;
    watchdog_cycles = 40000;
    a = conn_in_bank(0);
    b = conn_in_bank(1);
    c = conn_in_bank(2);

    // count thresholds, drains counted
    write_reg(0, 1);
    install(a);
    for (int i = 0; i < 5; i++) send(next_segment(a, 100));
    send(make_segment(a.tuple, a.nxt, 0, 9'h010));
    wait_quiet();
    write_reg(0, 3);
    install(b);
    send(next_segment(b, 10));
    send(at_offset(b, 100, 100));
    send(at_offset(b, 200, 100));
    send(at_offset(b, 300, 100));
    send(next_segment(b, 100));
    b.nxt += 300;
    for (int i = 0; i < 7; i++) send(next_segment(b, 10));
    wait_quiet();

    // preloaded count
    write_reg(0, 6);
    install(c, 1'b1, 8'd5);
    send(next_segment(c, 10));
    send(next_segment(c, 10));
    wait_quiet();

    // timer alone
    write_reg(0, 0);
    write_reg(1, 150);
    for (int i = 0; i < 30; i++) send(next_segment(i % 2 ? a : c, $urandom_range(1, 300)), $urandom_range(20));
    wait_quiet(400);

    // timer and count together on many connections, with traffic for never-installed ones
    write_reg(0, 3);
    write_reg(1, 90);
    for (int i = 0; i < 12; i++) begin
      r.push_back(conn_in_bank(i % 4));
      install(r[i], i % 3 != 0, 8'(i % 3));
    end
    for (int i = 0; i < 200; i++) begin
      if (i % 7 == 0) begin
        stranger = conn_in_bank(i % 4);
        send(next_segment(stranger, 64));
      end else begin
        send(next_segment(r[$urandom_range(r.size() - 1)], $urandom_range(1, 200)), $urandom_range(6));
      end
    end
    wait_quiet(300);
    write_reg(1, 30);
    for (int i = 0; i < 40; i++) send(next_segment(r[i % 12], 2048));
    wait_quiet(300);
    write_reg(1, 200);
  endtask

  // F2: timer and ring accesses to other indices of one bank during a long in-order segment,
  // with the next segment of its connection right behind it
  task automatic bank_access_in_payload();
    tb_conn     x;
    tb_conn     y;
    tb_conn     z;
    tb_conn     t;
    int         groups;
    watchdog_cycles += 20000;
    x = conn_in_bank(1);
    y = conn_in_bank(1);
    z = conn_in_bank(1);
    // the timer scan reaches z before x
    if (z.index > x.index) begin
      t = z;
      z = x;
      x = t;
    end
    install(x);
    install(y);
    install(z);
    write_reg(0, 0);
    write_reg(1, 37);
    ring_traffic_on = 1'b1;
    fork
      begin
        clocks($urandom_range(60));
        while (ring_traffic_on) begin
          install(y);
          clocks($urandom_range(40));
        end
      end
    join_none
    groups = 0;
    for (int i = 0; i < 120; i++) begin
      send(next_segment(z, $urandom_range(1, 32)), $urandom_range(3));
      send(next_segment(x, $urandom_range(161, 256)), i % 5);
      send(next_segment(x, $urandom_range(1, 64)));
      groups++;
    end
    wait_sent();
    ring_traffic_on = 1'b0;
    wait_quiet(100);
    ring_quiet();
    write_reg(1, 0);
    write_reg(0, 4);
    $display("bankrun: F2 %0d long segments with the next right behind, timer every 37 cycles", groups);
    flush_readback(x.index);
    flush_readback(z.index);
  endtask

  // Margin for the cycles from the grant of v's timer access to its request on m_ack, against
  // those from that grant to the start of x's wait
  localparam int OPEN_MARGIN = 16;

  // The design plan (Input and slot pacing): an access that waits for an open segment of its own
  // index counts its wait once a descriptor has passed it, and after 16 counted cycles takes the
  // next descriptor position, so it gets in at the end of the segment after the one it waited for.
  // Here x sends back-to-back segments of 40 payload beats and each timer scan takes v, one bit
  // below x in the ACK-pending map, then x. Of the x segments that x's request acknowledges, at
  // most one may have its descriptor accepted more than OPEN_MARGIN cycles after v's request.
  task automatic bank_open_index();
    tb_conn     x;
    tb_conn     v;
    tcp_segment xs[$];
    tcp_segment s;
    int         idx;
    int         k;
    int         passed;
    int         judged;
    int         decisive;
    int         worst;
    longint     limit;
    watchdog_cycles += 12000;
    do begin
      idx = $urandom_range(1, 1023);
    end while (idx % 32 == 0 || index_used[idx] || index_used[idx - 1]);
    index_used[idx] = 1'b1;
    index_used[idx - 1] = 1'b1;
    x = new_conn(idx);
    v = new_conn(idx - 1);
    write_reg(0, 0);
    install(x);
    install(v);
    send(next_segment(v, 8));
    wait_quiet();
    ack_log_cycle.delete();
    ack_log_word.delete();
    ack_log_on = 1'b1;
    write_reg(1, 500);
    for (int i = 0; i < 120; i++) begin
      s = next_segment(x, 1280);
      send(s);
      xs.push_back(s);
      if (i % 6 == 5) send(next_segment(v, 8));
    end
    wait_sent();
    wait_quiet(100);
    write_reg(1, 0);
    clocks(600);
    ack_log_on = 1'b0;

    judged = 0;
    decisive = 0;
    worst = 0;
    for (int i = 0; i + 1 < ack_log_word.size(); i++) begin
      if (ack_log_word[i][9:0] != v.index || ack_log_word[i + 1][9:0] != x.index) continue;
      if (ack_log_word[i][59:58] != REASON_TIMER || ack_log_word[i + 1][59:58] != REASON_TIMER) continue;
      limit = ack_log_cycle[i] + OPEN_MARGIN;
      k = -1;
      foreach (xs[j]) if (d_end(xs[j].desc) == ack_log_word[i + 1][41:10]) k = j;
      passed = 0;
      for (int j = 0; j <= k; j++) if (xs[j].beat_cycle[0] > limit) passed++;
      // an x segment open across the limit makes the check tell one segment from two
      foreach (xs[j]) if (xs[j].beat_cycle[0] <= limit && xs[j].beat_cycle[xs[j].beat_cycle.size() - 1] > limit) decisive++;
      judged++;
      if (passed > worst) worst = passed;
      if (passed > 1)
        fail($sformatf("bankrun: timer access to idx %0d got in after %0d of its segments began behind it (v's request at cycle %0d, x's at %0d)",
                       x.index, passed, ack_log_cycle[i], ack_log_cycle[i + 1]));
    end
    $display("bankrun: access on the open index, %0d scans judged (%0d with a segment open across the limit), at most %0d segment behind",
             judged, decisive, worst);
    if (decisive == 0) fail("bankrun: no timer scan met x's segment open, the access wait was not exercised");
  endtask

  // Four connections rotating in one bank with ring and timer traffic
  task automatic test_bankrun();
    tb_conn     r[$];
    tb_conn     other[$];
    tb_conn     idle;
    tcp_segment burst[$];
    tcp_segment s;
    int         timer_before;
    int         busy_fetch;
    bit [1:0]   status;
    longint     span;
    watchdog_cycles = 40000;
    write_reg(0, 4);
    write_reg(1, 250);
    for (int i = 0; i < 4; i++) begin
      r.push_back(conn_in_bank(2));
      install(r[i]);
    end
    for (int i = 0; i < 6; i++) other.push_back(conn_in_bank(2));
    idle = conn_in_bank(2);
    install(idle);

    bank_accesses = 0;
    bank_worst_fetch = 0;
    timer_before = model.acks.timer_requests;
    for (int i = 0; i < 900; i++) begin
      s = next_segment(r[i % 4], $urandom_range(1, 32));
      send(s);
      burst.push_back(s);
    end
    ring_traffic_on = 1'b1;
    fork
      begin
        int n;
        n = 0;
        clocks(40);
        strict_ring = 1'b0;
        while (ring_traffic_on) begin
          case (n % 3)
            0: begin
              install(other[n % other.size()]);
              bank_accesses++;
            end
            1: read_reg(10'd5);
            default: begin
              // the flush response must come within the stated wait
              command(OP_FLUSH, idle.index, random256());
              bank_accesses++;
              busy_fetch = 0;
              do begin
                ring_command(OP_FETCH, 10'd0, '0, status);
                if (status == ST_BUSY) busy_fetch++;
              end while (status == ST_BUSY && busy_fetch < 40);
              if (busy_fetch > bank_worst_fetch) bank_worst_fetch = busy_fetch;
              install(idle);
              bank_accesses++;
            end
          endcase
          n++;
        end
      end
    join_none
    wait_sent();
    ring_traffic_on = 1'b0;
    span = burst[burst.size() - 1].beat_cycle[0] - burst[0].beat_cycle[0];
    bank_accesses += model.acks.timer_requests - timer_before;
    wait_quiet(100);
    ring_quiet();
    strict_ring = 1'b1;
    $display("bankrun: %0d segments in %0d cycles with about %0d context accesses; slowest flush response after %0d BUSY fetches",
             burst.size(), span, bank_accesses, bank_worst_fetch);
    if (span > 2 * (burst.size() - 1) + 2 * (bank_accesses + 8))
      fail($sformatf("bank loss over the bound: %0d cycles for %0d segments and %0d accesses", span,
                     burst.size(), bank_accesses));
    if (bank_worst_fetch > 4) fail($sformatf("flush response waited %0d FETCH frames in a busy bank", bank_worst_fetch));
    foreach (r[i]) flush_readback(r[i].index);
    write_reg(1, 0);
    bank_access_in_payload();
    bank_open_index();
  endtask

  // Both resets together mid-traffic, low for eight to twelve ring cycles
  real        reset_rise_ns;
  real        sweep_end_ns;
  int         sweep_edges;
  int         f5_split = 0;
  int         f5_joined = 0;
  int         first_taken_max = -1000;
  real        last_busy_ns = -1.0;
  ring_frame  st_sent[$];
  ring_frame  st_back[$];
  int         st_role[$];
  int         st_conn[$];

  localparam int ROLE_WRITE = 0;
  localparam int ROLE_PROBE = 1;
  localparam int ROLE_INSTALL = 2;
  localparam int ROLE_FLUSH = 3;

  // Low from 0.3 ns after a ring edge to 0.3 to 3.3 ns after the edge ring_cycles later
  task automatic reset_pulse(int ring_cycles, int phase);
    @(posedge ring_clk);
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_clk_reset = 1'b1;
    in_ring_reset = 1'b1;
    ring_check = 1'b0;
    reset_low_since = cyc;
    repeat (ring_cycles) @(posedge ring_clk);
    forget_state();
    #(0.3 + 0.5 * phase);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_rise_ns = $realtime;
  endtask

  // The clk side leaves reset at the second clk edge; the segment on offer from then waits for
  // the sweep's 256 cycles and is taken in the first cycle with s_axis_tready high
  task automatic watch_sweep(tcp_segment s);
    int     n;
    longint edge_cycle;
    n = 0;
    forever begin
      @(posedge clk);
      edge_cycle = cyc;
      n++;
      if (n == 1) in_clk_reset = 1'b0;
      if (n == 3 && !s_axis_tvalid) fail("bench: no segment on offer in the first cycle after reset");
      // after a pulse of one or two edges the block enters its reset only now
      if (s_axis_tready && n > 3) break;
      if (n > 700) break;
    end
    sweep_end_ns = $realtime;
    sweep_edges = n;
    if (!s_axis_tready) fail("s_axis_tready never rose after reset");
    else if (n < 2 + 256 + 1) fail($sformatf("s_axis_tready high at clk edge %0d after reset, inside the init sweep", n));
    else if (n > 2 + 256 + 6) fail($sformatf("s_axis_tready rose only at clk edge %0d after reset", n));
    clocks(2);
    if (s.beat_cycle.size() == 0 || s.beat_cycle[0] != edge_cycle)
      fail("segment on offer not taken in the first cycle with s_axis_tready high");
  endtask

  function automatic ring_frame stream_frame(int role, tb_conn c);
    bit [255:0] d;
    case (role)
      ROLE_WRITE: begin
        d = random256();
        d[31:0] = 32'($urandom_range(8, 11));
        return new_frame(OP_WRITE_REG, 10'd3, d);
      end
      ROLE_FLUSH: return new_frame(OP_FLUSH, c.index, random256());
      default: return new_frame(OP_INSTALL, c.index, ctx_word(c));
    endcase
  endfunction

  // Frames back to back or a few cycles apart from the first ring cycle after the ring side's
  // reset: probes (WRITE_REG, INSTALL) through the sweep, then INSTALL and FLUSH pairs of one
  // index each, until a frame comes back TAKEN
  task automatic reset_stream(tb_conn probes[$], tb_conn pairs[$]);
    int        n;
    int        np;
    int        nq;
    int        role;
    int        conn;
    int        t;
    ring_frame f;
    st_sent.delete();
    st_back.delete();
    st_role.delete();
    st_conn.delete();
    ring_rx_q.delete();
    ring_sent_q.delete();
    ring_seen_taken = 1'b0;
    @(posedge ring_clk);
    #1;
    in_ring_reset = 1'b0;
    ring_check = 1'b1;
    n = 0;
    np = 0;
    nq = 0;
    forever begin
      if (n >= 30 || (ring_seen_taken && (n == 0 || st_role[$] != ROLE_INSTALL))) break;
      if (n > 0 && st_role[$] == ROLE_INSTALL) begin
        role = ROLE_FLUSH;
        conn = st_conn[$];
      end else if ($realtime > reset_rise_ns + 170.0 + 4.0 * $urandom_range(12) && nq < pairs.size()) begin
        role = ROLE_INSTALL;
        conn = nq++;
      end else if (n % 2 == 1 && np < probes.size()) begin
        role = ROLE_PROBE;
        conn = np++;
      end else begin
        role = ROLE_WRITE;
        conn = 0;
      end
      f = stream_frame(role, role == ROLE_PROBE ? probes[conn] : pairs[conn]);
      ring_tx_q.push_back(f);
      st_sent.push_back(f);
      st_role.push_back(role);
      st_conn.push_back(conn);
      n++;
      // picked by the driver at the next edge; the next frame follows 9 to 11 edges later
      do begin
        @(posedge ring_clk);
        #0.5;
      end while (ring_tx_q.size() != 0);
      repeat (8 + ($urandom_range(3) == 0 ? $urandom_range(1, 2) : 0)) @(posedge ring_clk);
      #0.5;
    end
    t = 0;
    while (ring_rx_q.size() < n && t < 40) begin
      @(posedge ring_clk);
      t++;
    end
    foreach (ring_rx_q[i]) st_back.push_back(ring_rx_q[i]);
    ring_rx_q.delete();
    ring_sent_q.delete();
    if (st_back.size() != n) fail($sformatf("%0d of %0d frames sent after reset came back", st_back.size(), n));
  endtask

  // Status rules around the sweep, then the model takes the TAKEN commands in order
  task automatic judge_stream(tb_conn pairs[$]);
    real       at_node;
    real       first_taken;
    real       skew;
    int        busy_in_sweep;
    int        busy_after;
    bit [1:0]  st;
    // a bench self-test moves the sweep's end as seen, so that the status rules must fail
    if ($value$plusargs("sweep_skew_ns=%f", skew)) sweep_end_ns += skew;
    first_taken = -1.0;
    busy_in_sweep = 0;
    busy_after = 0;
    foreach (st_back[i]) begin
      st = st_back[i].status();
      // the node samples a header one ring cycle before it leaves on ring_o
      at_node = st_back[i].seen_ns - 4.0;
      if (i == 0 && (at_node - reset_rise_ns < 8.0 || at_node - reset_rise_ns > 12.0))
        fail($sformatf("bench: first frame reached the node %0.2f ns after the release, not at the third ring edge",
                       at_node - reset_rise_ns));
      if (at_node < sweep_end_ns - 2.0) begin
        if (st != ST_BUSY) fail($sformatf("frame %0d (op %0d) reaching the node %0.1f ns before the sweep's end came back with status %0d",
                                          i, st_sent[i].op(), sweep_end_ns - at_node, st));
        else busy_in_sweep++;
      end else if (at_node > sweep_end_ns + 64.0) begin
        if (st != ST_TAKEN) fail($sformatf("frame %0d (op %0d) reaching the node %0.1f ns after the sweep's end came back with status %0d",
                                           i, st_sent[i].op(), at_node - sweep_end_ns, st));
      end else if (st == ST_BUSY) begin
        busy_after++;
        if (at_node - sweep_end_ns > last_busy_ns) last_busy_ns = at_node - sweep_end_ns;
      end
      if (st == ST_TAKEN && first_taken < 0.0) first_taken = at_node - sweep_end_ns;
      if (st_role[i] == ROLE_FLUSH && st == ST_TAKEN && st_back[i - 1].status() == ST_BUSY) f5_split++;
      if (st_role[i] == ROLE_FLUSH && st == ST_TAKEN && st_back[i - 1].status() == ST_TAKEN) f5_joined++;
      judge_addressed(st_sent[i], st_back[i]);
    end
    if (busy_in_sweep == 0) fail("no frame reached the node during the init sweep");
    if (first_taken >= 0.0 && int'(first_taken / 4.0) > first_taken_max) first_taken_max = int'(first_taken / 4.0);
    $display("reset: sweep ended at clk edge %0d after the release; %0d frames BUSY in the sweep, %0d BUSY after it, first TAKEN %0.1f ring cycles after it",
             sweep_edges, busy_in_sweep, busy_after, first_taken / 4.0);
  endtask

  // BUSY pair frames are resent in their order; responses are fetched as they are owed
  task automatic resend_pairs();
    foreach (st_back[i]) begin
      if (st_role[i] >= ROLE_INSTALL && st_back[i].status() == ST_BUSY) begin
        command(st_sent[i].op(), st_sent[i].index(), frame_data(st_sent[i]));
        if (model.responses.size() >= 2) fetch();
      end
    end
    while (model.responses.size() > 0) fetch();
  endtask

  // One reset of the block, mid-traffic, and the accesses around it
  task automatic reset_cycle(tb_conn a, tb_conn b, int ring_cycles, int phase);
    tb_conn     probes[$];
    tb_conn     pairs[$];
    tb_conn     z;
    tcp_segment first;
    ring_frame  f;
    bit [1:0]   status;
    int         t;
    for (int i = 0; i < 6; i++) probes.push_back(conn_in_bank(i % 4));
    for (int i = 0; i < 6; i++) pairs.push_back(conn_in_bank(i % 4));
    z = conn_in_bank(3);

    // traffic, a parked entry, a response waiting, and an INSTALL taken just before the reset
    install(a);
    install(b);
    command(OP_READ_REG, 10'd0, random256());
    for (int i = 0; i < 30; i++) send(next_segment(i % 2 ? a : b, $urandom_range(1, 2048)));
    send(at_offset(a, 5000, 100));
    clocks(100 + $urandom_range(100));
    ring_quiet();
    f = new_frame(OP_INSTALL, z.index, ctx_word(z));
    ring_rx_q.delete();
    ring_tx_q.push_back(f);
    t = 0;
    while (ring_rx_q.size() == 0 && t < 40) begin
      @(posedge ring_clk);
      t++;
    end
    if (ring_rx_q.size() == 0) fail("INSTALL before the reset never came back");
    else judge_addressed(f, ring_rx_q.pop_front());
    ring_sent_q.delete();

    reset_pulse(ring_cycles, phase);
    a.nxt = $urandom();
    b.nxt = $urandom();
    first = make_segment(a.tuple, a.nxt, 40);
    send(first);
    strict_ring = 1'b0;
    fork
      watch_sweep(first);
      reset_stream(probes, pairs);
    join
    judge_stream(pairs);
    resend_pairs();
    ring_command(OP_FETCH, 10'd0, '0, status);
    if (status != ST_BUSY) fail("a response survived the reset");
    strict_ring = 1'b1;
    read_reg(10'd3);
    read_reg(10'd0);
    read_reg(10'd5);

    // installs taken after the sweep took effect, the rest left no trace
    send(next_segment(z, 40));
    foreach (probes[i]) send(next_segment(probes[i], 40));
    foreach (pairs[i]) send(next_segment(pairs[i], 40));
    install(a);
    install(b);
    for (int i = 0; i < 10; i++) send(next_segment(i % 2 ? a : b, $urandom_range(1, 700)));
    wait_quiet();
  endtask

  `include "reset/helpers.svh"
  `include "reset/scenarios.svh"

  task automatic test_reset();
    tb_conn a;
    tb_conn b;
    int     lengths[4] = '{8, 9, 12, 8};
    watchdog_cycles = 120000;
    a = conn_in_bank(0);
    b = conn_in_bank(1);
    // +scenario=NAME runs that scenario alone, to see a check fail on a faulty design
    if (!$value$plusargs("scenario=%s", scenario_only)) begin
      for (int r = 0; r < 16; r++) begin
        reset_cycle(a, b, lengths[r % 4], $urandom_range(6));
        if (r >= 3 && f5_split > 0 && f5_joined > 0) break;
      end
      $display("reset: INSTALL BUSY then FLUSH TAKEN in %0d resets, both TAKEN in %0d", f5_split, f5_joined);
      $display("reset: latest BUSY %0.1f ring cycles after the sweep's end, latest first TAKEN %0d ring cycles after it",
               last_busy_ns / 4.0, first_taken_max);
      if (f5_split == 0) fail("F5: no INSTALL and FLUSH pair split across the sweep's end");
      flush_readback(a.index);
      flush_readback(b.index);
      wait_quiet();
    end

    // each reset alone in mid-traffic, both overlapping, and the review cases
    reset_scenarios();
  endtask

  // F3: a parked segment released at once must carry its own payload, not the slot's old data
  task automatic age_at_once(tb_conn a);
    int         parked_flushed;
    int         k;
    tcp_segment p;
    write_reg(2, 0);
    for (int i = 0; i < OOO_ENTRIES; i++) send(at_offset(a, 64 * (i + 1), 64));
    send(next_segment(a, 64));
    a.nxt += 64 * OOO_ENTRIES;
    wait_quiet();
    write_reg(3, 0);
    write_reg(2, 1);
    for (int i = 0; i < 2 * OOO_ENTRIES; i++) begin
      send(at_offset(a, 1000 + 300 * i, i < OOO_ENTRIES ? $urandom_range(1, 64) : $urandom_range(65, 200)));
      wait_quiet(40);
      if (model.entries_in_use() != 0) fail("F3: a segment parked with AGE_LIMIT 1 and AGE_SHIFT 0 did not age out");
    end

    // the flush's release right behind the parked segment's verdict
    write_reg(2, 0);
    write_reg(3, 10);
    parked_flushed = 0;
    strict_ring = 1'b0;
    for (int d = 0; d < 120; d += 6) begin
      install(a);
      defer_mode = 1'b1;
      fork
        command(OP_FLUSH, a.index, random256());
      join_none
      clocks(d);
      p = at_offset(a, 300, $urandom_range(1, 64));
      send(p);
      wait_sent();
      clocks(30);
      ring_quiet();
      clocks(100);
      // live NO_CONN punt: the flush came first
      k = 1;
      foreach (obs_punt[i]) if (obs_punt[i].beat.user[4] && !obs_punt[i].beat.user[5]) k = 0;
      parked_flushed += k;
      resolve_deferred(k);
      wait_quiet();
      fetch();
    end
    strict_ring = 1'b1;
    $display("age: F3 flush behind a parked segment: %0d of 20 parked first and flushed", parked_flushed);
    if (parked_flushed == 0) fail("F3: no flush landed after its segment was parked");
  endtask

  // The design plan (Releases for flush and install) counts a flush's request only from its
  // second cycle, so an age-out can start beside a flush of another connection that has just
  // been carried out; the flush's entry must still leave FLUSHED, after the AGED one. With
  // AGE_SHIFT 0 the age-out comes a fixed number of cycles after the park, and AGE_LIMIT steps
  // it by one cycle at a time across the flush's arrival.
  task automatic age_beside_flush();
    tb_conn     a;
    tb_conn     f;
    tcp_segment sa;
    watchdog_cycles += 20000;
    a = conn_in_bank(0);
    f = conn_in_bank(1);
    install(a);
    write_reg(3, 0);
    for (int limit = 55; limit <= 95; limit++) begin
      install(f);
      write_reg(2, limit);
      sa = at_offset(a, 100, 64);
      @(posedge ring_clk);
      @(posedge clk);
      send(sa);
      repeat (10) @(posedge ring_clk);
      fork
        command(OP_FLUSH, f.index, random256());
      join_none
      send(at_offset(f, 100, 64));
      wait_sent();
      clocks(10);
      ring_quiet();
      fetch();
      wait_quiet();
      if (model.entries_in_use() != 0) fail($sformatf("age beside a flush, AGE_LIMIT %0d: entries left parked", limit));
    end
    write_reg(2, 0);
  endtask

  // Age-out, also while the punt stream is busy
  task automatic test_age();
    tb_conn a;
    tb_conn b;
    tb_conn u;
    watchdog_cycles = 30000;
    a = conn_in_bank(0);
    b = conn_in_bank(1);
    u = conn_in_bank(2);
    install(a);
    install(b);
    write_reg(3, 4);
    write_reg(2, 5);

    send(at_offset(a, 200, 100));
    send(at_offset(a, 400, 300));
    send(at_offset(a, 1000, 2048));
    clocks(450);
    if (model.entries_in_use() != 0) fail("parked entries never aged out");
    send(next_segment(a, 200));
    send(next_segment(a, 100));
    wait_quiet();

    // DR-6: age-out while every segment is punted
    for (int i = 0; i < 5; i++) send(at_offset(b, 300 * (i + 1), 200));
    for (int i = 0; i < 150; i++) send(next_segment(u, $urandom_range(65, 200)));
    wait_quiet(200);
    if (model.entries_in_use() != 0) fail("entries not aged out behind a busy punt stream");

    // a long age step keeps entries parked, the gap filler drains them
    write_reg(3, 12);
    send(at_offset(a, 100, 100));
    send(at_offset(a, 200, 100));
    clocks(400);
    read_reg(10'd5);
    send(next_segment(a, 100));
    a.nxt += 200;
    wait_quiet();

    // age-out off
    write_reg(2, 0);
    write_reg(3, 2);
    send(at_offset(a, 300, 100));
    clocks(1200);
    read_reg(10'd5);
    flush_readback(a.index);
    read_reg(10'd5);

    age_at_once(b);
    watchdog_cycles += 8000;
    age_beside_flush();
  endtask

  // Connections left without data in a round: two bits of each map word, at places that move
  // from word to word and differ between the rounds
  function automatic bit ackmap_idle(int index, int round);
    int p;
    p = ((index / 32) * 5 + round * 8) % 32;
    return (index % 32 == p) || (index % 32 == (p + 16) % 32);
  endfunction

  // One data segment to every connection not idle in this round, then timer ticks: one TIMER
  // request for each, none for the idle ones, nothing from the later ticks
  task automatic ackmap_round(tb_conn conns[$], int round);
    int    order[$];
    int    expected;
    int    timer_start;
    int    t;
    string msg;
    for (int i = 0; i < 1024; i++) if (!ackmap_idle(i, round)) order.push_back(i);
    order.shuffle();
    expected = order.size();
    foreach (order[i]) send(next_segment(conns[order[i]], $urandom_range(1, 32)));
    wait_quiet();
    timer_start = model.acks.timer_requests;
    write_reg(1, 300);
    t = 0;
    while (model.acks.timer_requests - timer_start < expected && t < 40000) begin
      @(posedge clk);
      t++;
    end
    $display("ackmap: round %0d, %0d connections with data, %0d TIMER requests in %0d cycles",
             round, expected, model.acks.timer_requests - timer_start, t);
    // further ticks find the map empty
    clocks(1500);
    write_reg(1, 0);
    clocks(100);
    if (model.acks.timer_requests - timer_start != expected)
      fail($sformatf("ackmap: round %0d, %0d TIMER requests for %0d pending connections", round,
                     model.acks.timer_requests - timer_start, expected));
    for (int i = 0; i < 1024; i++) begin
      msg = model.acks.settle(i);
      if (msg != "") fail(msg);
      if (model.acks.pending[i]) fail($sformatf("ackmap: idx %0d still has an ACK pending after the scan", i));
    end
  endtask

  // Whole ACK-pending map: every index installed by back-to-back frames, each with a count
  // preloaded, then two rounds of data and timer scans
  task automatic test_ackmap();
    tb_conn    conns[$];
    ring_frame sent[$];
    ring_frame f;
    int        retry[$];
    int        t;
    watchdog_cycles = 150000;
    write_reg(0, 0);
    write_reg(1, 0);
    ring_quiet();
    for (int i = 0; i < 1024; i++) conns.push_back(new_conn(i, $urandom(), 16'($urandom_range(64, 16'hFFFF))));

    strict_ring = 1'b0;
    ring_rx_q.delete();
    ring_sent_q.delete();
    for (int i = 0; i < 1024; i++) begin
      f = new_frame(OP_INSTALL, 10'(i), ctx_word(conns[i], 1'b1, 8'($urandom_range(1, 200))));
      sent.push_back(f);
      ring_tx_q.push_back(f);
    end
    t = 0;
    while (ring_rx_q.size() < 1024 && t < 12000) begin
      @(posedge ring_clk);
      t++;
    end
    if (ring_rx_q.size() != 1024) fail($sformatf("ackmap: %0d of 1024 INSTALL frames came back", ring_rx_q.size()));
    foreach (ring_rx_q[i]) begin
      if (i >= sent.size()) break;
      judge_addressed(sent[i], ring_rx_q[i]);
      if (ring_rx_q[i].status() == ST_BUSY) retry.push_back(i);
    end
    ring_rx_q.delete();
    ring_sent_q.delete();
    foreach (retry[i]) command(OP_INSTALL, 10'(retry[i]), frame_data(sent[retry[i]]));
    strict_ring = 1'b1;
    clocks(100);
    $display("ackmap: 1024 INSTALL frames back to back in %0d ring cycles, %0d BUSY and resent", t, retry.size());

    // every connection holds a count with no ACK pending: scans send nothing
    t = model.acks.timer_requests;
    write_reg(1, 300);
    clocks(1500);
    write_reg(1, 0);
    clocks(100);
    if (model.acks.timer_requests != t)
      fail($sformatf("ackmap: %0d TIMER requests with no ACK pending", model.acks.timer_requests - t));

    ackmap_round(conns, 0);
    ackmap_round(conns, 1);
  endtask
