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
