  // Every flip-flop resets (interface specification, "Reset"), and the east output registers
  // reset to zero, so they read zero after a reset, whatever beat they held. Entry 0 of each skid
  // buffer sits behind its own clock gate, which has to open for the reset as well as for a
  // load: a beat left in the register would show on tdata, tkeep, tlast and tuser while tvalid
  // is low.

  function automatic bit [306:0] east_register(bit punt);
    if (punt) return {m_punt_tuser, m_punt_tlast, m_punt_tkeep, m_punt_tdata};
    return {m_dlv_tuser, m_dlv_tlast, m_dlv_tkeep, m_dlv_tdata};
  endfunction

  task automatic review_punt_gate_reset();
    tb_conn     d;
    tb_conn     u;
    string      name[2] = '{"m_dlv", "m_punt"};
    bit [306:0] word;

    // a delivered and a punted (NO_CONN) segment leave their last beats in the registers
    d = conn_in_bank(0);
    u = conn_in_bank(1);
    install(d);
    send(next_segment(d, 100));
    send(next_segment(u, 100));
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      if (east_register(s) == '0) fail($sformatf("bench: %s holds no beat before the reset", name[s]));
    end

    // no beat arrives during the reset or the sweep, so only the reset can clear them; the
    // reset falls between clock edges, so that the bench and the design see it at one edge
    @(negedge clk);
    reset_all();
    for (int s = 0; s < 2; s++) begin
      word = east_register(s);
      if (word != '0)
        fail($sformatf("%s after a reset: tuser %05h tlast %0b tkeep %08h tdata[63:0] %016h, expected zero",
                       name[s], word[306:289], word[288], word[287:256], word[63:0]));
    end

    // and the registers load again as usual
    d = conn_in_bank(2);
    install(d);
    send(next_segment(d, 64));
    send(next_segment(conn_in_bank(3), 64));
    wait_quiet();
  endtask
