// Runs of the top-level testbench, included into lapua_toe_tb

  // Distinct indices, each in the bank given
  bit index_used[1024];

  // Shared with forked ring traffic, so kept at module level
  bit ring_traffic_on = 1'b0;
  int bank_accesses = 0;
  int bank_worst_fetch = 0;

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
  endtask

  // Reset of both sides and of each side alone, mid-traffic
  task automatic pulse_clk_side();
    real t;
    // between two ring edges, so only the clk side sees it
    @(posedge ring_clk);
    #0.3;
    rst_n = 1'b0;
    in_clk_reset = 1'b1;
    reset_low_since = cyc;
    #3.2;
    rst_n = 1'b1;
    model.reset_clk_side();
    foreach (installed[i]) installed[i] = 1'b0;
    dlv_pos = 0;
    punt_pos = 0;
    in_release = 1'b0;
    obs_dlv.delete();
    obs_punt.delete();
    obs_ack.delete();
    orphan_releases.delete();
    send_q.delete();
    repeat (4) @(posedge clk);
    in_clk_reset = 1'b0;
  endtask

  task automatic pulse_ring_side();
    real t;
    // around a ring edge with no clk edge inside, so only the ring side sees it
    @(posedge ring_clk);
    #3.9;
    ring_check = 1'b0;
    in_ring_reset = 1'b1;
    reset_low_since = cyc;
    rst_n = 1'b0;
    #0.2;
    rst_n = 1'b1;
    model.reset_ring_side();
    @(posedge ring_clk);
    #1;
    in_ring_reset = 1'b0;
    ring_check = 1'b1;
  endtask

  task automatic test_reset();
    tb_conn     a;
    tb_conn     b;
    ring_frame  f;
    ring_frame  ret;
    bit [1:0]   status;
    longint     rise;
    longint     first_accept;
    watchdog_cycles = 40000;
    a = conn_in_bank(0);
    b = conn_in_bank(1);
    install(a);
    install(b);

    // both sides, mid-traffic
    for (int i = 0; i < 30; i++) send(next_segment(i % 2 ? a : b, $urandom_range(1, 2048)));
    send(at_offset(a, 5000, 100));
    clocks(150);
    command(OP_READ_REG, 10'd0, random256());
    rst_n = 1'b0;
    in_clk_reset = 1'b1;
    in_ring_reset = 1'b1;
    ring_check = 1'b0;
    reset_low_since = cyc;
    clocks(30);
    model.reset_clk_side();
    foreach (installed[i]) installed[i] = 1'b0;
    dlv_pos = 0;
    punt_pos = 0;
    in_release = 1'b0;
    obs_dlv.delete();
    obs_punt.delete();
    obs_ack.delete();
    orphan_releases.delete();
    send_q.delete();
    a.nxt = $urandom();
    b.nxt = $urandom();
    // a segment offered from the first cycle after reset, a frame in the first ring cycle
    send(make_segment(a.tuple, a.nxt, 40));
    @(posedge ring_clk);
    #0.5;
    rst_n = 1'b1;
    rise = cyc;
    @(posedge clk);
    in_clk_reset = 1'b0;
    // header sampled at the third ring edge after the release, the first out of reset
    @(posedge ring_clk);
    #1;
    in_ring_reset = 1'b0;
    ring_check = 1'b1;
    f = new_frame(OP_READ_REG, 10'd0, random256());
    ring_tx_q.push_back(f);
    while (ring_rx_q.size() == 0 && ring_cyc < ring_cyc + 30) begin
      @(posedge ring_clk);
      if (cyc - rise > 200) break;
    end
    if (ring_rx_q.size() == 0) fail("frame in the first ring cycle after reset never came back");
    else begin
      ret = ring_rx_q.pop_front();
      if (ret.status() != ST_BUSY) fail($sformatf("frame during the init sweep came back with status %0d", ret.status()));
      else busy_seen++;
    end
    ring_sent_q.delete();
    strict_ring = 1'b0;
    ring_command(OP_INSTALL, a.index, ctx_word(a), status);
    if (status != ST_BUSY) fail("INSTALL during the init sweep was not BUSY");
    while (drv_busy || send_q.size() != 0) @(posedge clk);
    first_accept = cyc;
    if (first_accept - rise < 256) fail($sformatf("segment accepted %0d cycles after reset", first_accept - rise));
    ring_command(OP_FETCH, 10'd0, '0, status);
    if (status != ST_BUSY) fail("a response survived the reset");
    read_reg(10'd0);
    read_reg(10'd5);
    install(a);
    install(b);
    strict_ring = 1'b1;
    for (int i = 0; i < 10; i++) send(next_segment(i % 2 ? a : b, $urandom_range(1, 700)));
    wait_quiet();

    // clk side alone, mid-traffic, with a response waiting
    write_reg(0, 5);
    command(OP_READ_REG, 10'd0, random256());
    for (int i = 0; i < 20; i++) send(next_segment(i % 2 ? a : b, $urandom_range(1, 1500)));
    clocks(120);
    pulse_clk_side();
    a.nxt = $urandom();
    send(make_segment(a.tuple, a.nxt, 40));
    rise = cyc;
    strict_ring = 1'b0;
    // right after the pulse the ring side may not know yet: BUSY, or taken and carried out
    ring_command(OP_READ_REG, 10'd0, random256(), status);
    $display("reset: frame right after the clk-side reset came back with status %0d", status);
    // well inside the sweep, clear of the synchronizers' delay
    clocks(40);
    ring_command(OP_READ_REG, 10'd1, random256(), status);
    if (status != ST_BUSY) fail("frame during the clk side's sweep was not BUSY");
    while (drv_busy || send_q.size() != 0) @(posedge clk);
    if (cyc - rise < 250) fail($sformatf("segment accepted %0d cycles after a clk-side reset", cyc - rise));
    if (model.responses.size() != 0) begin
      fetch();
    end else begin
      ring_command(OP_FETCH, 10'd0, '0, status);
      if (status != ST_BUSY) fail("a response survived the clk side's reset");
    end
    strict_ring = 1'b1;
    read_reg(10'd0);
    install(a);
    install(b);
    for (int i = 0; i < 10; i++) send(next_segment(i % 2 ? a : b, $urandom_range(1, 700)));
    wait_quiet();

    // ring side alone, mid-traffic, with a response waiting
    command(OP_READ_REG, 10'd3, random256());
    for (int i = 0; i < 30; i++) send(next_segment(i % 2 ? a : b, $urandom_range(1, 1500)));
    clocks(100);
    ring_quiet();
    pulse_ring_side();
    f = new_frame(OP_READ_REG, 10'd2, random256());
    ring_tx_q.push_back(f);
    repeat (12) @(posedge ring_clk);
    if (ring_rx_q.size() == 0) fail("frame in the first ring cycle after a ring-side reset never came back");
    else begin
      ret = ring_rx_q.pop_front();
      if (ret.status() != ST_TAKEN) fail($sformatf("frame in the first ring cycle after a ring-side reset came back with status %0d", ret.status()));
      else model.read_reg(10'd2, f.tag());
    end
    ring_sent_q.delete();
    if (model.responses.size() != 0) fetch();
    ring_command(OP_FETCH, 10'd0, '0, status);
    if (status != ST_BUSY) fail("a response survived the ring side's reset");
    wait_quiet();
    flush_readback(a.index);
    flush_readback(b.index);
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
  endtask
