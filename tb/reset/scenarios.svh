  // Reset scenarios: each reset alone in mid-traffic, both overlapping, the two one-domain cases
  // the run drove before the reset ports were split, the cases of the review of the reset
  // change (DR-18 to DR-24), and a stopped ring_clk. reset_scenario runs those to DR-22,
  // review_scenario DR-23 and DR-24 and stop_scenario the stopped clock, each from one place
  // only, since the simulator copies a task into every place that calls it.

  typedef enum int {
    SC_CLK_ALONE,      // rst_n alone, a FETCH on the ring, frames for both nodes, segments
    SC_RING_ALONE,     // ring_rst_n alone with commands queued and responses waiting
    SC_CLK_PULSE,      // a 3.2 ns rst_n pulse between ring edges (the earlier clk side case)
    SC_OVERLAP,        // both resets, released in either order
    SC_FETCH_RESET,    // DR-18: rst_n at word 2 of a FETCH, or 1 to 7 ring cycles before it
    SC_SHORT_PULSE,    // DR-19: rst_n low for 1 to 12 clk cycles at swept ring phases
    SC_TAKEN_RESET,    // DR-20: rst_n one or three ring cycles after a TAKEN header
    SC_MID_SEGMENT,    // DR-21: rst_n half through a segment on m_dlv or m_punt under backpressure
    SC_RING_MID_FRAME, // DR-22: ring_rst_n for a few edges in mid-frame
    SC_CUT_FRAMES,     // frames whose ring_i_valid falls before their end
    SC_FLUSH_LINK,     // DR-23: ring_rst_n pulsed while a FLUSH's releases wait on m_punt
    SC_SLOW_RING,      // DR-24: ring_rst_n low across one edge of a 12 ns ring_clk
    SC_RING_STOP       // ring_clk stopped in mid-frame, alone, with rst_n or with ring_rst_n
  } scenario_t;

  typedef struct {
    scenario_t kind;
    int        p1;
    int        p2;
  } scenario_case_t;

  typedef enum int {
    EV_TRAIN,        // the frames of the train, back to back from the next edge
    EV_CLK_LOW,
    EV_CLK_HIGH,     // and a segment on offer from the next clk edge
    EV_RING_LOW,
    EV_RING_HIGH,
    EV_FIRST_FRAME,  // a READ_REG whose header reaches the node at the third edge after the release
    EV_WAIT_TAKEN,   // until the train's first header leaves ring_o; later events count from there
    EV_WAIT_STREAM   // until the chosen east stream is half through a segment under backpressure
  } event_t;

  // Events at a ring edge counted from the scenario's start and a time after that edge
  typedef struct {
    event_t kind;
    int     at_edge;
    real    ns;
  } timed_event_t;

  // A command before the reset or a frame on the ring. Op 0 is a frame for another node. The
  // index of an INSTALL or FLUSH picks connection a, b or x (0 to 2), that of a register command
  // is the address.
  typedef struct {
    bit [3:0] op;
    int       index;
    int       value;
  } frame_spec_t;

  timed_event_t sc_events[$];
  frame_spec_t  sc_cmds[$];
  frame_spec_t  sc_specs[$];
  int           sc_held_n;
  ring_frame    sc_train[$];
  ring_frame    sc_held[$];
  ring_frame    sc_first;
  bit           sc_clk_up;
  tb_conn       sc_conns[3];

  // Events of one group (up to the next wait) are kept in time order. After a wait on a clk
  // edge, events at edge 0 count their time from that edge and are not folded into ring edges.
  function automatic void add_event(event_t kind, int at_edge, real ns, bit after_wait = 1'b0);
    timed_event_t e;
    int           at;
    e.kind = kind;
    e.at_edge = after_wait ? at_edge : at_edge + int'($floor(ns / 4.0));
    e.ns = after_wait ? ns : ns - 4.0 * $floor(ns / 4.0);
    // the ring side's resets stay clear of the ring edges
    if ((kind == EV_RING_LOW || kind == EV_RING_HIGH) && (e.ns < 0.1 || e.ns > 3.9)) e.ns = 0.3;
    at = sc_events.size();
    while (at > 0 && kind != EV_WAIT_TAKEN && kind != EV_WAIT_STREAM &&
           sc_events[at - 1].kind != EV_WAIT_TAKEN && sc_events[at - 1].kind != EV_WAIT_STREAM &&
           (sc_events[at - 1].at_edge > e.at_edge || (sc_events[at - 1].at_edge == e.at_edge && sc_events[at - 1].ns > e.ns)))
      at--;
    sc_events.insert(at, e);
  endfunction

  function automatic void add_cmd(bit [3:0] op, int index, int value = 0);
    sc_cmds.push_back('{op: op, index: index, value: value});
  endfunction

  function automatic void add_frame(bit [3:0] op, int index = 0, int value = 0);
    sc_specs.push_back('{op: op, index: index, value: value});
  endfunction

  function automatic bit [9:0] spec_index(frame_spec_t s);
    if (s.op == OP_INSTALL || s.op == OP_FLUSH) return sc_conns[s.index].index;
    if (s.op == OP_FETCH) return 10'($urandom());
    return 10'(s.index);
  endfunction

  function automatic bit [255:0] spec_data(frame_spec_t s);
    bit [255:0] d;
    if (s.op == OP_INSTALL) return ctx_word(sc_conns[s.index]);
    d = random256();
    if (s.op == OP_WRITE_REG) d[31:0] = 32'(s.value);
    return d;
  endfunction

  // Counts over the scenarios, for the run's summary and its bench checks
  string scenario_only = "";
  int fetch_whole = 0;
  int fetch_taken_after = 0;
  int fetch_busy = 0;
  int sc_runs[16];

  task automatic reset_scenario(scenario_case_t sc);
    tb_conn       a;
    tb_conn       b;
    tb_conn       x;
    tcp_segment   first;
    ring_frame    f;
    ring_frame    r;
    timed_event_t ev;
    string        name;
    bit           has_clk;
    bit           has_ring;
    bit           raw_ring;
    bit           regs;
    bit           required;
    bit [1:0]     status;
    real          at_node;
    real          deadline;
    real          edge_ns;
    real          target_ns;
    real          slip;
    real          clk_slip;
    int           cur_edge;
    int           word;
    int           start;
    int           low;
    int           cut_before;
    longint       beats_before;
    longint       fire_cycle;
    int           t;

    a = conn_in_bank(0);
    b = conn_in_bank(1);
    x = conn_in_bank(2);
    sc_events.delete();
    sc_cmds.delete();
    sc_train.delete();
    sc_held.delete();
    sc_first = raw_frame(OP_READ_REG, 10'd3, random256());
    name = sc.kind.name();
    has_clk = 1'b1;
    has_ring = 1'b0;
    raw_ring = 1'b0;
    regs = 1'b1;
    word = 0;
    start = 0;
    low = 0;
    around_busy = 0;
    around_taken_void = 0;
    around_fetch_whole = 0;
    around_fetch_busy = 0;
    around_fetch_branch = "none";
    around_fetch_after_ns = 0.0;
    sc_runs[sc.kind]++;

    // what comes before, what the ring carries, and when each reset falls and rises
    sc_conns = '{a, b, x};
    sc_specs.delete();
    sc_held_n = 0;
    case (sc.kind)
      SC_CLK_ALONE: begin
        // the response waiting is a flush readback, with data in every word
        add_cmd(OP_INSTALL, 0);
        add_cmd(OP_INSTALL, 1);
        add_cmd(OP_INSTALL, 2);
        add_cmd(OP_WRITE_REG, 0, 6);
        add_cmd(OP_FLUSH, 2);
        // rst_n falls as word p1 of the train reaches the node (9 words a frame, the FETCH is
        // frame 2, a frame for another node frame 3), low for p2 clk cycles. Falling at word 4
        // of frame 3, it puts the READ_REG of frame 4 at the node 5 to 6 ring cycles later, just
        // past the bound for seeing the reset.
        for (int i = 0; i < 16; i++) begin
          if (i == 2) add_frame(OP_FETCH);
          else if (i == 10) add_frame(OP_INSTALL, 2);
          else if (i % 3 == 1 && i > 2) add_frame(OP_READ_REG, i == 4 ? 1 : 0);
          else add_frame(0);
        end
        add_event(EV_TRAIN, 0, 0.5);
        add_event(EV_CLK_LOW, 1 + sc.p1, ring_phase());
        add_event(EV_CLK_HIGH, sc_events[1].at_edge, sc_events[1].ns + sc.p2 * clk_period);
        word = sc.p1;
        low = sc.p2;
      end
      SC_RING_ALONE: begin
        // a READ_REG stuck behind two waiting responses, and a WRITE_REG and an INSTALL behind it
        add_cmd(OP_INSTALL, 0);
        add_cmd(OP_INSTALL, 1);
        add_cmd(OP_WRITE_REG, 0, 5);
        add_cmd(OP_READ_REG, 1);
        add_cmd(OP_READ_REG, 4);
        add_frame(OP_READ_REG, 5);
        add_frame(OP_WRITE_REG, 3, 6);
        add_frame(OP_INSTALL, 2);
        sc_held_n = 3;
        add_frame(0);
        add_frame(0);
        add_event(EV_TRAIN, 0, 0.5);
        has_clk = 1'b0;
        has_ring = 1'b1;
        if (sc.p1 == 0) begin
          // seen by one edge only, the one that samples the last word of the second frame
          add_event(EV_RING_LOW, 18, 3.9);
          add_event(EV_RING_HIGH, 19, 0.1);
          add_event(EV_FIRST_FRAME, 20, 0.5);
          word = 8;
        end else begin
          // at a word of a FETCH, for 18 edges, so that a whole WRITE_REG goes into it
          add_frame(OP_FETCH);
          add_frame(OP_WRITE_REG, 2, 33);
          word = $urandom_range(1, 7);
          add_event(EV_RING_LOW, 19 + word, ring_phase());
          add_event(EV_RING_HIGH, 37 + word, ring_phase());
          add_event(EV_FIRST_FRAME, 38 + word, 0.5);
        end
      end
      SC_CLK_PULSE: begin
        add_cmd(OP_INSTALL, 0);
        add_cmd(OP_INSTALL, 1);
        add_cmd(OP_WRITE_REG, 0, 5);
        add_cmd(OP_READ_REG, 0);
        // a READ_REG right after the pulse and one well inside the sweep
        add_frame(OP_READ_REG, 0);
        for (int i = 0; i < 3; i++) add_frame(0);
        add_frame(OP_READ_REG, 1);
        add_event(EV_CLK_LOW, 0, 0.3);
        add_event(EV_TRAIN, 0, 0.5);
        add_event(EV_CLK_HIGH, 0, 3.5);
      end
      SC_OVERLAP: begin
        add_cmd(OP_INSTALL, 0);
        add_cmd(OP_INSTALL, 1);
        add_cmd(OP_WRITE_REG, 3, 7);
        add_cmd(OP_READ_REG, 3);
        has_ring = 1'b1;
        begin
          real d1;
          real d2;
          real d3;
          d1 = ring_phase();
          d2 = d1 + 0.5 + 0.5 * $urandom_range(24);
          d3 = d2 + 30.0 + 0.5 * $urandom_range(40);
          add_event(sc.p1 ? EV_RING_LOW : EV_CLK_LOW, 0, d1);
          add_event(sc.p1 ? EV_CLK_LOW : EV_RING_LOW, 0, d2);
          add_event(sc.p1 ? EV_RING_HIGH : EV_CLK_HIGH, 0, d3);
          if (sc.p1) add_event(EV_FIRST_FRAME, int'($floor(d3 / 4.0)) + 1, 0.5);
          d3 = d3 + 20.0 + 4.0 * $urandom_range(sc.p1 ? 50 : 80);
          add_event(sc.p1 ? EV_CLK_HIGH : EV_RING_HIGH, 0, d3);
          if (!sc.p1) add_event(EV_FIRST_FRAME, int'($floor(d3 / 4.0)) + 1, 0.5);
        end
      end
      SC_FETCH_RESET: begin
        add_cmd(OP_INSTALL, 0);
        add_cmd(OP_INSTALL, 1);
        add_cmd(OP_FLUSH, 0);
        add_cmd(OP_READ_REG, 3);
        add_frame(OP_FETCH);
        low = $urandom_range(8, 40);
        // header at the node at edge 2 and word 2 at edge 4, or the header at edge t + 2 and
        // rst_n falling in the ring cycle p1 edges before (t is 3, or p1 from 4 on). From p1 4
        // on the ring side may have seen the reset when the header arrives, and from p1 6 on it
        // must have (five ring cycles at the most), so the FETCH must come back BUSY.
        at_node = ring_phase();
        start = sc.p1 > 3 ? sc.p1 : 3;
        add_event(EV_TRAIN, sc.p1 ? start : 0, 0.5);
        add_event(EV_CLK_LOW, sc.p1 ? start + 2 - sc.p1 : 3, at_node);
        add_event(EV_CLK_HIGH, sc.p1 ? start + 2 - sc.p1 : 3, at_node + low * clk_period);
        regs = 1'b0;
      end
      SC_SHORT_PULSE: begin
        // three commands carried out and a response fetched, so both queues' pointers moved
        add_cmd(OP_INSTALL, 0);
        add_cmd(OP_WRITE_REG, sc.p1 % 3 == 2 ? 3 : sc.p1 % 3 ? 2 : 0, sc.p1 % 3 == 2 ? 4 + sc.p1 % 5 : 20 + sc.p1);
        add_cmd(OP_READ_REG, 3);
        add_cmd(OP_FETCH, 0);
        add_event(EV_CLK_LOW, 1, 0.1 + 0.33 * ((sc.p1 * 7) % 12));
        add_event(EV_CLK_HIGH, sc_events[0].at_edge, sc_events[0].ns + (sc.p1 + 1) * clk_period);
        low = sc.p1 + 1;
      end
      SC_TAKEN_RESET: begin
        if (sc.p2) add_frame(OP_INSTALL, 2);
        else add_frame(OP_WRITE_REG, 3, 6);
        add_event(EV_TRAIN, 0, 0.5);
        add_event(EV_WAIT_TAKEN, 0, 0.0);
        add_event(EV_CLK_LOW, sc.p1 - 1, ring_phase());
        add_event(EV_CLK_HIGH, sc_events[2].at_edge, sc_events[2].ns + 8 * clk_period);
      end
      SC_MID_SEGMENT: begin
        add_cmd(OP_INSTALL, 0);
        add_cmd(OP_INSTALL, 1);
        add_event(EV_WAIT_STREAM, 0, 0.0);
        add_event(EV_CLK_LOW, 0, (0.2 + 0.1 * $urandom_range(6)) * clk_period, 1'b1);
        low = 8 + $urandom_range(24);
        add_event(EV_CLK_HIGH, 0, sc_events[1].ns + low * clk_period + 0.3, 1'b1);
        regs = 1'b0;
      end
      SC_RING_MID_FRAME: begin
        for (int i = 0; i < 12; i++) begin
          if (i == 3 && sc.p1) add_frame(OP_WRITE_REG, 2, 44);
          else add_frame(0);
        end
        start = $urandom_range(1, 4);
        low = $urandom_range(2, 5);
        add_event(EV_TRAIN, 0, 0.5);
        add_event(EV_RING_LOW, 28 + start, ring_phase());
        add_event(EV_RING_HIGH, 28 + start + low, ring_phase());
        has_clk = 1'b0;
        has_ring = 1'b1;
        regs = sc.p1;
      end
      SC_CUT_FRAMES: begin
        add_frame(OP_WRITE_REG, 2, 55);
        add_frame(OP_INSTALL, 2);
        add_frame(0);
        add_event(EV_TRAIN, 0, 0.5);
        has_clk = 1'b0;
        raw_ring = 1'b1;
      end
      default: ;
    endcase
    foreach (sc_specs[i]) begin
      f = sc_specs[i].op == 0 ? other_frame() : raw_frame(sc_specs[i].op, spec_index(sc_specs[i]), spec_data(sc_specs[i]));
      if (i < sc_held_n) sc_held.push_back(f);
      else sc_train.push_back(f);
    end
    if (sc.kind == SC_CUT_FRAMES) begin
      // a WRITE_REG whose valid falls for three cycles after five data words and which then
      // brings the other three, as a node upstream that passed the rest of a frame after its
      // reset would, and an INSTALL cut before its last word
      ring_cut_words[sc_train[0].tag()] = 6;
      ring_cut_gap[sc_train[0].tag()] = 3;
      ring_cut_words[sc_train[1].tag()] = 8;
    end

    // commands before, and for a ring reset the three frames held behind the responses
    foreach (sc_cmds[i]) command(sc_cmds[i].op, spec_index(sc_cmds[i]), spec_data(sc_cmds[i]));
    if (sc_held.size() != 0) begin
      train_start(sc_held);
      train_end();
      foreach (sc_held[i]) begin
        if (raw_find(sc_held[i]) < 0 || nn_rx_q[raw_find(sc_held[i])].frame.status() != ST_TAKEN)
          fail($sformatf("%s: %s not TAKEN before the reset", name, sc_held[i].describe()));
      end
      clocks(40);
    end

    // segments
    if (sc.kind == SC_MID_SEGMENT) rdy_pct = '{45, 45, 70};
    t = sc.kind == SC_SHORT_PULSE ? 2 : sc.kind == SC_MID_SEGMENT ? 12 : sc.kind == SC_FETCH_RESET ? 16 :
        sc.kind == SC_TAKEN_RESET || sc.kind == SC_CUT_FRAMES || sc.kind == SC_RING_MID_FRAME ? 0 : 30;
    for (int i = 0; i < t; i++) begin
      if (sc.kind == SC_MID_SEGMENT) send(next_segment(sc.p1 && i % 2 == 0 ? x : i % 2 ? a : b, $urandom_range(1200, 2048)));
      else send(next_segment(sc.kind == SC_SHORT_PULSE || sc.kind == SC_FETCH_RESET ? b : i % 2 ? a : b,
                             $urandom_range(1, sc.kind == SC_SHORT_PULSE ? 200 : 1500)));
    end
    if (t > 2) clocks(60 + $urandom_range(60));
    ring_quiet();

    // the resets, with the train on the ring and the sweep watched from the release of rst_n
    strict_ring = 1'b0;
    save_responses();
    sc_clk_up = 1'b0;
    cut_before = east_cut[sc.p1 ? 1 : 0];
    first = make_segment(a.tuple, $urandom(), 40);
    fire_cycle = -1;
    fork
      begin
        cur_edge = 0;
        clk_slip = 0.0;
        @(posedge ring_clk);
        edge_ns = $realtime;
        foreach (sc_events[i]) begin
          ev = sc_events[i];
          if (ev.kind == EV_WAIT_TAKEN) begin
            t = 0;
            do begin
              @(posedge ring_clk);
              t++;
            end while (!(ring_o_valid && ring_o_sof && ring_o_data[31:20] == sc_train[0].tag()) && t < 20);
            if (t >= 20) fail($sformatf("%s: the header never left the node", name));
            else if (ring_o_data[5:4] != ST_TAKEN) fail($sformatf("%s: header left %0d with the node idle", name, ring_o_data[5:4]));
            cur_edge = 0;
            edge_ns = $realtime;
          end else if (ev.kind == EV_WAIT_STREAM) begin
            t = 0;
            do begin
              @(posedge clk);
              t++;
            end while (t < 4000 && !(east_open[sc.p1] && drv_busy && drv_beat > 0 &&
                                     (sc.p1 ? m_punt_tvalid && !m_punt_tready : m_dlv_tvalid && !m_dlv_tready)));
            if (t >= 4000) fail($sformatf("bench: stream %0d never half through a segment under backpressure", sc.p1));
            cur_edge = 0;
            edge_ns = $realtime;
          end else begin
            while (cur_edge < ev.at_edge) begin
              @(posedge ring_clk);
              cur_edge++;
              edge_ns = $realtime;
            end
            // rst_n moves clear of the clk edges; a pulse keeps its width
            target_ns = edge_ns + ev.ns;
            if (ev.kind == EV_CLK_HIGH) target_ns += clk_slip;
            if (ev.kind == EV_CLK_LOW || ev.kind == EV_CLK_HIGH) begin
              slip = clear_of_clk(target_ns);
              target_ns += slip;
              if (ev.kind == EV_CLK_LOW) clk_slip = slip;
            end
            if (target_ns > $realtime) #(target_ns - $realtime);
            case (ev.kind)
              EV_TRAIN: begin
                nn_rx_q.delete();
                nn_collect = 1'b1;
                if (has_ring || raw_ring) in_ring_reset = 1'b1;
                foreach (sc_train[k]) ring_tx_q.push_back(sc_train[k]);
              end
              EV_CLK_LOW: clk_reset_low();
              EV_CLK_HIGH: begin
                clk_reset_high();
                send(first);
                sc_clk_up = 1'b1;
              end
              EV_RING_LOW: begin
                ring_reset_low();
                beats_before = beat_accepts;
                fire_cycle = cyc;
              end
              EV_RING_HIGH: ring_reset_high();
              EV_FIRST_FRAME: begin
                nn_collect = 1'b1;
                ring_tx_q.push_back(sc_first);
              end
              default: ;
            endcase
          end
        end
      end
      begin
        if (has_clk) begin
          wait (sc_clk_up);
          watch_sweep(first);
        end
      end
    join
    train_end();

    // the train, frame by frame
    foreach (sc_train[i]) begin
      f = sc_train[i];
      if (f.hop() != 0 || f.status() != ST_NEW) begin
        required = !has_ring || (sc.kind == SC_RING_ALONE && i < 2) ||
                   (sc.kind == SC_RING_MID_FRAME && (9 * i + 9 <= 29 + start || 9 * i + 1 >= 30 + start + low));
        judge_other(f, required);
      end else if (!has_ring && sc.kind != SC_CUT_FRAMES) begin
        judge_around_clk(f, clk_fall_ns, sweep_end_ns, name);
      end else if (raw_find(f) >= 0) begin
        fail($sformatf("%s: frame for this node cut on ring_i or by the reset came back whole: %s", name, f.describe()));
      end
    end
    ring_cut_words.delete();
    ring_cut_gap.delete();

    // segments flow on through a reset of the ring side alone
    if (sc.kind == SC_RING_ALONE && beat_accepts - beats_before < (cyc - fire_cycle) / 3)
      fail($sformatf("%s: %0d beats taken on s_axis in the %0d cycles from ring_rst_n falling", name,
                     beat_accepts - beats_before, cyc - fire_cycle));

    // the frame at the first ring edge out of reset: BUSY while the clk side is not ready, and
    // then taken within the bound
    status = ST_TAKEN;
    if (has_ring && sc.kind != SC_RING_MID_FRAME) begin
      deadline = ring_rise_ns + link_after_ring_ns;
      if (has_clk && sweep_end_ns + link_after_sweep_ns > deadline) deadline = sweep_end_ns + link_after_sweep_ns;
      if (raw_find(sc_first) < 0) begin
        fail($sformatf("%s: frame at the first ring edge after the ring side's reset never came back whole", name));
      end else begin
        r = nn_rx_q[raw_find(sc_first)].frame;
        at_node = nn_rx_q[raw_find(sc_first)].seen_ns - 4.0;
        status = r.status();
        check_passed(sc_first, r, status, 4'd0);
        if (has_clk && status != ST_BUSY && at_node < sweep_end_ns - 2.0)
          fail($sformatf("%s: frame for this node came back %0d %0.1f ns before the clk side's sweep ended", name, status,
                         sweep_end_ns - at_node));
        if (status == ST_TAKEN) apply_cmd(OP_READ_REG, 10'd3, frame_data(sc_first), sc_first.tag());
        else if (status != ST_BUSY) fail($sformatf("%s: first frame after the ring side's reset came back %0d", name, status));
      end
    end
    if (in_ring_reset) ring_monitor_on();
    if (status != ST_TAKEN) poll_read(10'd3, deadline, name);

    // nothing left of the reset's traffic and state, registers as the model has them
    while (model.responses.size() > 0) fetch();
    if (sc.kind != SC_CUT_FRAMES) begin
      repeat (20) @(posedge ring_clk);
      expect_no_response(name);
    end
    strict_ring = 1'b1;
    if (regs) read_all_regs();
    if (sc.kind == SC_MID_SEGMENT && east_cut[sc.p1] == cut_before)
      fail($sformatf("bench: no segment cut on stream %0d by the reset", sc.p1));
    // DR-18: each case takes one branch, BUSY or TAKEN with the oldest response whole (the
    // checks of each are in judge_around_clk); which one is printed and counted
    if (sc.kind == SC_FETCH_RESET) begin
      if (around_fetch_busy == 1) begin
        fetch_busy++;
      end else if (around_fetch_whole == 1) begin
        fetch_whole++;
        if (sc.p1 > 0) fetch_taken_after++;
      end else begin
        fail($sformatf("DR-18: FETCH came back neither BUSY nor TAKEN with a response (%s)", around_fetch_branch));
      end
      if (sc.p1 == 0 && around_fetch_whole != 1) fail("DR-18: FETCH whose header left TAKEN before rst_n did not come back whole");
      if (sc.p1 == 0 && around_fetch_after_ns >= 0.0)
        fail($sformatf("bench: DR-18 FETCH header reached the node %0.1f ns after rst_n fell, not before", around_fetch_after_ns));
      if (sc.p1 > 0 && around_fetch_after_ns <= 0.0)
        fail($sformatf("bench: DR-18 FETCH header reached the node %0.1f ns before rst_n fell, not after", -around_fetch_after_ns));
    end
    if (sc.kind == SC_CLK_ALONE) begin
      if (around_fetch_whole != 1) fail("SC_CLK_ALONE: the FETCH taken before rst_n fell did not come back whole");
      if (around_busy < 2) fail($sformatf("SC_CLK_ALONE: only %0d frames for this node came back BUSY in the reset", around_busy));
    end
    if (sc.kind == SC_CLK_PULSE && around_busy < 1) fail("SC_CLK_PULSE: the frame inside the sweep did not come back BUSY");

    // the connections before the reset, one never installed, and traffic again
    foreach (sc_cmds[i]) if (sc_cmds[i].op == OP_INSTALL) send(next_segment(sc_conns[sc_cmds[i].index], 64));
    send(next_segment(x, 64));
    wait_quiet(10);
    rdy_pct = '{100, 100, 100};
    $display("reset: %s (%0d, %0d): word %0d, low %0d, BUSY %0d, taken and lost %0d, first frame %0d%s", name, sc.p1, sc.p2,
             word, low, around_busy, around_taken_void, status,
             sc.kind == SC_FETCH_RESET ? $sformatf(", FETCH header at the node %0.1f ns after rst_n fell, branch %s",
                                                   around_fetch_after_ns, around_fetch_branch) : "");
    if (!has_clk && model.ack_threshold != 8'd2) write_reg(0, 2);
  endtask

  // ring_clk at a 12 ns period from its next rising edge until ring_clock_normal(). The edges
  // stay on the 2 ns grid of the free-running clock, and the force is let go in a low phase of
  // both, so that no edge is cut short either way.
  bit slow_ring_on = 1'b0;
  bit slow_ring_stop = 1'b0;

  task automatic ring_clock_slow();
    @(posedge ring_clk);
    force ring_clk = 1'b1;
    slow_ring_on = 1'b1;
    slow_ring_stop = 1'b0;
    fork
      begin
        forever begin
          #6.0;
          force ring_clk = 1'b0;
          if (slow_ring_stop) break;
          #6.0;
          force ring_clk = 1'b1;
        end
        #1.0;
        release ring_clk;
        slow_ring_on = 1'b0;
      end
    join_none
  endtask

  task automatic ring_clock_normal();
    slow_ring_stop = 1'b1;
    wait (!slow_ring_on);
    repeat (4) @(posedge ring_clk);
  endtask

  // DR-23 and DR-24, each with a ring reset of its own
  task automatic review_scenario(scenario_case_t sc);
    tb_conn   a;
    string    name;
    bit [1:0] status;
    int       punt_before;
    real      deadline;
    name = sc.kind.name();
    sc_runs[sc.kind]++;
    ring_quiet();
    while (model.responses.size() > 0) fetch();
    a = conn_in_bank(0);
    command(OP_INSTALL, a.index, ctx_word(a));
    if (sc.kind == SC_FLUSH_LINK) begin
      // three segments parked out of order, then a FLUSH of their connection with m_punt held,
      // so that its releases wait; ring_rst_n low for three ring edges while they do, and m_punt
      // let go 20 ring cycles after it rises, when the link is up again. The FLUSH then ends
      // after the link's recovery; its response must not be written (the link went down during
      // it), so the next FETCH is BUSY.
      for (int i = 0; i < 3; i++) send(at_offset(a, 1000 + 2048 * i, 2048));
      wait_quiet();
      if (model.entries_in_use() < 3) fail($sformatf("%s: bench: only %0d segments parked", name, model.entries_in_use()));
      rdy_hold[1] = 1'b1;
      punt_before = beats_seen[1];
      strict_ring = 1'b0;
      ring_command(OP_FLUSH, a.index, random256(), status);
      if (status != ST_TAKEN) fail($sformatf("%s: bench: FLUSH came back %0d", name, status));
      clocks(20);
      if (beats_seen[1] != punt_before) fail($sformatf("%s: bench: a release passed m_punt held low", name));
      @(posedge ring_clk);
      #(ring_phase());
      ring_reset_low();
      repeat (3) @(posedge ring_clk);
      #(ring_phase());
      ring_reset_high();
      repeat (20) @(posedge ring_clk);
      rdy_hold[1] = 1'b0;
      wait_quiet();
      if (beats_seen[1] == punt_before) fail($sformatf("%s: bench: the FLUSH released nothing on m_punt", name));
      ring_monitor_on();
      deadline = ring_rise_ns + link_after_ring_ns;
      poll_read(10'd4, deadline, name);
      while (model.responses.size() > 0) fetch();
      // the FLUSH's response is the one this FETCH would find
      expect_no_response({name, " (DR-23: FLUSH whose link went down during it wrote its response)"});
    end else begin
      // a register written at 4 ns, then ring_clk at 12 ns and ring_rst_n low across exactly one
      // ring edge; the command queue's storage is cleared at that edge, so nothing the clk side
      // pops after it may act: registers and responses stay as the model has them
      write_reg(10'd2, 32'(7 + $urandom_range(20)));
      ring_clock_slow();
      @(posedge ring_clk);
      #3.0;
      ring_reset_low();
      @(posedge ring_clk);
      #3.0;
      ring_reset_high();
      strict_ring = 1'b0;
      repeat (3) @(posedge ring_clk);
      ring_monitor_on();
      deadline = ring_rise_ns + 16.0 * 12.0 + 24.0;
      poll_read(10'd2, deadline, name);
      while (model.responses.size() > 0) fetch();
      expect_no_response({name, " (DR-24)"});
      strict_ring = 1'b1;
      read_all_regs();
      ring_clock_normal();
    end
    strict_ring = 1'b1;
    // no command was carried out that was never written: registers and responses as the
    // model has them, and the connection as installed
    expect_no_response(name);
    read_all_regs();
    send(next_segment(a, 64));
    wait_quiet(10);
    $display("reset: %s: ring reset from %0.1f to %0.1f ns", name, ring_fall_ns, ring_rise_ns);
  endtask

  // ring_clk held low from its next falling edge until ring_clock_run() (the clock generator's
  // ring_hold; a force on the clock was let go at a different phase by the gate-level build), and
  // let go 1 ns after an edge time of the generator, so that the first edge after the stop is a
  // whole rising edge on the clock's usual grid. The bench checks that no ring edge came during the
  // stop and that the first one after it came 1 ns after the release. restart_cyc is ring_cyc
  // after the first edge of the restart.
  real    ring_stop_ns;
  longint ring_stop_cyc;
  longint restart_cyc;

  task automatic ring_clock_stop();
    @(negedge ring_clk);
    ring_hold = 1'b1;
    ring_stop_ns = $realtime;
    ring_stop_cyc = ring_cyc;
  endtask

  task automatic ring_clock_run();
    real t;
    t = ring_stop_ns + 4.0 * $ceil(($realtime - ring_stop_ns) / 4.0) + 1.0;
    if (t > $realtime) #(t - $realtime);
    if (ring_cyc != ring_stop_cyc) fail($sformatf("bench: %0d ring edges while ring_clk was stopped", ring_cyc - ring_stop_cyc));
    ring_hold = 1'b0;
    @(posedge ring_clk);
    if ($realtime < t + 0.9 || $realtime > t + 1.1)
      fail($sformatf("bench: first ring edge %0.2f ns after ring_clk was let go, expected 1.0", $realtime - t));
    #0.1;
    restart_cyc = ring_cyc;
  endtask

  function automatic ring_frame wr_frame(bit [9:0] addr, bit [31:0] value);
    bit [255:0] d;
    d = random256();
    d[31:0] = value;
    return raw_frame(OP_WRITE_REG, addr, d);
  endfunction

  // Segments of two connections back to back while the ring clock stands: all taken at one beat
  // in three cycles at least, and every output as the model has it
  task automatic stop_traffic(tb_conn c0, tb_conn c1, int n, string name);
    longint cyc0;
    longint beats0;
    cyc0 = cyc;
    beats0 = beat_accepts;
    for (int i = 0; i < n; i++) send(next_segment(i % 2 ? c1 : c0, $urandom_range(1, 1500)));
    while (send_q.size() != 0 || drv_busy) @(posedge clk);
    if (beat_accepts - beats0 < (cyc - cyc0) / 3)
      fail($sformatf("%s: %0d beats taken on s_axis in the %0d cycles with ring_clk stopped", name, beat_accepts - beats0,
                     cyc - cyc0));
    wait_quiet(20);
  endtask

  // SC_RING_STOP (interface specification, Reset: a stopped ring_clk is allowed, and the windows
  // of the reset rules are counted in ring_clk edges). The clock stops after word p2 of the
  // train's first frame (its second with p1 2) has reached the node, for the length of a segment
  // train on the clk side, and
  //   p1 0: nothing else; every frame comes back as with a running clock
  //   p1 1: rst_n low and high in the stop. The FETCH stopped in left TAKEN and must end whole;
  //         the frames behind it reach the node 9 - p2, 18 - p2, ... ring edges after the
  //         restart: BUSY or TAKEN and discarded up to the fifth edge, BUSY from the sixth until
  //         the link is up, TAKEN and carried out from the 17th (16 ring cycles after the sweep,
  //         which ended in the stop)
  //   p1 4: as p1 1 with a WRITE_REG stopped in: it left TAKEN and must never run
  //   p1 2: ring_rst_n falls in the stop and rises 18 ring edges after the restart; the frame
  //         stopped in is cut, the queued commands and responses are gone, the registers kept
  //   p1 3: ring_rst_n low and high in the stop, with no ring edge to sample it: missed (every
  //         frame as with p1 0) or a reset in full (the FETCH cut, no response left)
  int stop_taken_void = 0;
  int stop_busy = 0;

  task automatic stop_scenario(scenario_case_t sc);
    tb_conn     a;
    tb_conn     b;
    tb_conn     x;
    tcp_segment first;
    ring_frame  train[$];
    ring_frame  rd;
    ring_frame  f;
    ring_frame  r;
    string      name;
    string      outcome;
    string      seen;
    int         k;
    int         m;
    int         at;
    int         low;
    real        stopped_ns;
    bit [1:0]   status;

    name = $sformatf("SC_RING_STOP (%0d, %0d)", sc.p1, sc.p2);
    sc_runs[sc.kind]++;
    k = sc.p2;
    low = 0;
    seen = "";
    outcome = "";
    ring_quiet();
    while (model.responses.size() > 0) fetch();
    a = conn_in_bank(0);
    b = conn_in_bank(1);
    x = conn_in_bank(2);
    install(a);
    install(b);

    if (sc.p1 == 2) begin
      // two responses wait, and a READ_REG, a WRITE_REG and an INSTALL taken behind them wait
      // in the command queue; the train is three frames for other nodes, stopped in the second
      write_reg(10'd3, 32'd7);
      command(OP_READ_REG, 10'd1, random256());
      command(OP_READ_REG, 10'd4, random256());
      train.push_back(raw_frame(OP_READ_REG, 10'd5, random256()));
      train.push_back(wr_frame(10'd3, 32'd6));
      train.push_back(raw_frame(OP_INSTALL, x.index, ctx_word(x)));
      train_start(train);
      train_end();
      foreach (train[i]) begin
        if (raw_find(train[i]) < 0 || nn_rx_q[raw_find(train[i])].frame.status() != ST_TAKEN)
          fail($sformatf("%s: bench: %s not TAKEN before the stop", name, train[i].describe()));
      end
      clocks(40);
      train.delete();
      for (int i = 0; i < 3; i++) train.push_back(other_frame());
    end else begin
      // a flush readback waits; the train is a FETCH (a WRITE_REG with p1 4), stopped in, then
      // frames for this node and for other nodes
      install(x);
      if (sc.p1 == 1 || sc.p1 == 4) write_reg(10'd0, 32'd6);
      command(OP_FLUSH, x.index, random256());
      if (sc.p1 == 4) begin
        train.push_back(wr_frame(10'd0, 32'h21));
        train.push_back(raw_frame(OP_READ_REG, 10'd3, random256()));
        train.push_back(other_frame());
        train.push_back(wr_frame(10'd2, 32'(40 + $urandom_range(20))));
        train.push_back(raw_frame(OP_READ_REG, 10'd2, random256()));
      end else begin
        train.push_back(raw_frame(OP_FETCH, 10'($urandom()), random256()));
      end
      if (sc.p1 == 1) begin
        train.push_back(wr_frame(10'd0, 32'h21));
        train.push_back(raw_frame(OP_READ_REG, 10'd3, random256()));
        train.push_back(wr_frame(10'd2, 32'(40 + $urandom_range(20))));
        train.push_back(raw_frame(OP_READ_REG, 10'd2, random256()));
        train.push_back(other_frame());
      end else if (sc.p1 == 0) begin
        train.push_back(wr_frame(10'd2, 32'(40 + $urandom_range(20))));
        train.push_back(other_frame());
        train.push_back(other_frame());
        train.push_back(raw_frame(OP_READ_REG, 10'd2, random256()));
        train.push_back(other_frame());
      end else if (sc.p1 == 3) begin
        train.push_back(other_frame());
        train.push_back(other_frame());
      end
    end

    // the stop, in mid-frame, with segments and the reset of the case in it
    strict_ring = 1'b0;
    save_responses();
    first = make_segment(a.tuple, $urandom(), 40);
    train_start(train);
    repeat (sc.p1 == 2 ? 10 + k : 1 + k) @(posedge ring_clk);
    ring_clock_stop();
    clocks(20);
    case (sc.p1)
      1, 4: begin
        @(posedge clk);
        #(0.3 * clk_period);
        clk_reset_low();
        low = $urandom_range(8, 40);
        clocks(low);
        #(0.3 * clk_period);
        clk_reset_high();
        send(first);
        watch_sweep(first);
      end
      2: begin
        @(posedge clk);
        #(0.3 * clk_period);
        ring_reset_low();
      end
      3: begin
        @(posedge clk);
        #(0.3 * clk_period);
        ring_rst_n = 1'b0;
        clocks(8);
        ring_rst_n = 1'b1;
      end
      default: ;
    endcase
    stop_traffic(a, b, 24, name);
    clocks(100);
    stopped_ns = $realtime - ring_stop_ns;
    ring_clock_run();

    if (sc.p1 == 2) begin
      // ring_rst_n rises after the 18th edge of the restart, and a READ_REG reaches the node at
      // the third edge after that
      repeat (17) @(posedge ring_clk);
      #(ring_phase());
      ring_reset_high();
      @(posedge ring_clk);
      #0.5;
      rd = raw_frame(OP_READ_REG, 10'd3, random256());
      ring_tx_q.push_back(rd);
    end
    train_end();

    // the train, frame by frame
    case (sc.p1)
      1, 4: begin
        f = train[0];
        at = raw_find(f);
        if (at < 0) begin
          fail($sformatf("%s: frame stopped in mid-frame across rst_n never came back whole: %s", name, f.describe()));
        end else if (f.op() == OP_FETCH) begin
          judge_fetch_intact(f, nn_rx_q[at].frame, name);
        end else begin
          // its header left TAKEN before the reset: it comes back so and never runs (the model
          // does not take it)
          check_passed(f, nn_rx_q[at].frame, ST_TAKEN, 4'd0);
          stop_taken_void++;
        end
        for (int i = 1; i < train.size(); i++) begin
          f = train[i];
          if (f.hop() != 0 || f.status() != ST_NEW) begin
            judge_other(f, 1'b1);
            continue;
          end
          at = raw_find(f);
          if (at < 0) begin
            fail($sformatf("%s: frame for this node never came back whole: %s", name, f.describe()));
            continue;
          end
          r = nn_rx_q[at].frame;
          m = int'(nn_rx_q[at].seen_edge - restart_cyc) + 1;
          status = r.status();
          seen = {seen, $sformatf(" op %0d at edge %0d %s", f.op(), m, status == ST_TAKEN ? "TAKEN" : status == ST_BUSY ? "BUSY" : "?")};
          check_passed(f, r, status, 4'd0);
          if (status != ST_TAKEN && status != ST_BUSY) begin
            fail($sformatf("%s: frame for this node came back %0d: %s", name, status, f.describe()));
          end else if (m <= 5) begin
            // the ring side may not have seen the reset yet: a command taken now is discarded
            if (status == ST_TAKEN) stop_taken_void++;
            else stop_busy++;
          end else if (m <= 16) begin
            if (status == ST_TAKEN) apply_cmd(f.op(), f.index(), frame_data(f), f.tag());
            else stop_busy++;
          end else if (status != ST_TAKEN) begin
            fail($sformatf("%s: frame reaching the node at ring edge %0d after the restart (the sweep ended in the stop) came back %0d: %s",
                           name, m, status, f.describe()));
          end else begin
            apply_cmd(f.op(), f.index(), frame_data(f), f.tag());
          end
        end
        outcome = $sformatf("rst_n low %0d cycles in the stop, %s stopped in %s", low, train[0].op() == OP_FETCH ? "FETCH" : "WRITE_REG",
                            raw_find(train[0]) < 0 ? "lost" : "came back");
      end
      2: begin
        judge_other(train[0], 1'b1);
        if (raw_find(train[1]) >= 0)
          fail($sformatf("%s: frame stopped in came back whole although the ring side's reset fell in it: %s", name,
                         train[1].describe()));
        if (raw_find(train[2]) >= 0)
          fail($sformatf("%s: frame that reached the node in the ring side's reset came back whole: %s", name,
                         train[2].describe()));
        status = ST_BUSY;
        at = raw_find(rd);
        if (at < 0) begin
          fail($sformatf("%s: frame at the third ring edge after the ring side's reset never came back whole", name));
        end else begin
          r = nn_rx_q[at].frame;
          status = r.status();
          check_passed(rd, r, status, 4'd0);
          if (status == ST_TAKEN) apply_cmd(OP_READ_REG, 10'd3, frame_data(rd), rd.tag());
          else if (status != ST_BUSY) fail($sformatf("%s: first frame after the ring side's reset came back %0d", name, status));
        end
        ring_monitor_on();
        if (status != ST_TAKEN) poll_read(10'd3, ring_rise_ns + link_after_ring_ns, name);
        outcome = $sformatf("ring_rst_n from the stop to ring edge 18 after it, first frame %0d", status);
      end
      default: begin
        if (sc.p1 == 3 && raw_find(train[0]) < 0) begin
          // the pulse was taken as a reset in full: the FETCH is cut, no response is left
          model.reset_ring_side();
          foreach (train[i]) if (i > 0) judge_other(train[i], 1'b0);
          ring_monitor_on();
          poll_read(10'd3, 1.0e9, name);
          outcome = "ring_rst_n pulse in the stop taken as a reset";
        end else begin
          foreach (train[i]) begin
            f = train[i];
            if (f.hop() != 0 || f.status() != ST_NEW) begin
              judge_other(f, 1'b1);
              continue;
            end
            at = raw_find(f);
            if (at < 0) begin
              fail($sformatf("%s: frame for this node never came back whole: %s", name, f.describe()));
              continue;
            end
            r = nn_rx_q[at].frame;
            if (r.status() != ST_TAKEN)
              fail($sformatf("%s: frame for this node came back %0d with no reset: %s", name, r.status(), f.describe()));
            else judge_taken(f, r);
          end
          outcome = sc.p1 == 3 ? "ring_rst_n pulse in the stop missed, every frame whole and TAKEN" : "every frame whole and TAKEN";
        end
      end
    endcase

    // nothing left that a reset discarded, registers as the model has them, segments as before
    strict_ring = 1'b1;
    while (model.responses.size() > 0) fetch();
    repeat (20) @(posedge ring_clk);
    expect_no_response(name);
    read_all_regs();
    send(next_segment(a, 64));
    send(next_segment(b, 64));
    send(next_segment(x, 64));
    wait_quiet(10);
    if (model.age_limit != 8'd0) write_reg(10'd2, 32'd0);
    $display("reset: %s: ring_clk stopped %0.1f ns after word %0d, %s;%s", name, stopped_ns, k, outcome,
             seen == "" ? "" : {" frames after the restart:", seen});
  endtask

  // Every scenario once from here
  task automatic reset_scenarios();
    scenario_case_t list[$];
    int             case_only;
    int             case_at;
    case_at = 0;
    list.push_back('{SC_CLK_ALONE, 18 + $urandom_range(1, 8), $urandom_range(8, 50)});
    list.push_back('{SC_CLK_ALONE, 31, 3});
    list.push_back('{SC_RING_ALONE, 1, 0});
    list.push_back('{SC_RING_ALONE, 0, 0});
    list.push_back('{SC_CLK_PULSE, 0, 0});
    list.push_back('{SC_OVERLAP, 0, 0});
    list.push_back('{SC_OVERLAP, 1, 0});
    for (int i = 0; i < 2; i++) list.push_back('{SC_FETCH_RESET, 0, 0});
    for (int i = 1; i <= 7; i++) list.push_back('{SC_FETCH_RESET, i, 0});
    for (int i = 0; i < 12; i++) list.push_back('{SC_SHORT_PULSE, i, 0});
    for (int i = 0; i < 4; i++) list.push_back('{SC_TAKEN_RESET, i < 2 ? 1 : 3, i % 2});
    list.push_back('{SC_MID_SEGMENT, 0, 0});
    list.push_back('{SC_MID_SEGMENT, 1, 0});
    list.push_back('{SC_RING_MID_FRAME, 0, 0});
    list.push_back('{SC_RING_MID_FRAME, 1, 0});
    list.push_back('{SC_CUT_FRAMES, 0, 0});
    list.push_back('{SC_FLUSH_LINK, 0, 0});
    list.push_back('{SC_SLOW_RING, 0, 0});
    list.push_back('{SC_RING_STOP, 0, $urandom_range(1, 7)});
    list.push_back('{SC_RING_STOP, 1, 7});
    list.push_back('{SC_RING_STOP, 1, 3});
    list.push_back('{SC_RING_STOP, 4, 7});
    list.push_back('{SC_RING_STOP, 2, $urandom_range(1, 5)});
    list.push_back('{SC_RING_STOP, 3, $urandom_range(1, 7)});
    // +case=K with +scenario=NAME runs only the K-th case of that scenario (from 0)
    if (!$value$plusargs("case=%d", case_only)) case_only = -1;
    foreach (list[i]) begin
      if (scenario_only != "" && scenario_only != list[i].kind.name()) continue;
      case_at++;
      if (scenario_only != "" && case_only >= 0 && case_at - 1 != case_only) continue;
      if (list[i].kind == SC_RING_STOP) stop_scenario(list[i]);
      else if (list[i].kind >= SC_FLUSH_LINK) review_scenario(list[i]);
      else reset_scenario(list[i]);
    end
    // both DR-18 branches for a header that reaches the node after rst_n fell must have been
    // taken, so that the checks of each have run (judged when every case of the list ran)
    if (sc_runs[SC_FETCH_RESET] > 0 && case_only < 0) begin
      $display("reset: DR-18 FETCH frames: %0d TAKEN and whole (%0d of them with the header after rst_n fell), %0d BUSY, of %0d",
               fetch_whole, fetch_taken_after, fetch_busy, sc_runs[SC_FETCH_RESET]);
      if (fetch_busy == 0)
        fail("DR-18: no SC_FETCH_RESET case took the BUSY branch (a FETCH reaching the node once the ring side has seen the reset)");
      if (fetch_taken_after == 0)
        fail("DR-18: no SC_FETCH_RESET case took the TAKEN branch with the header after rst_n fell");
    end
    if (sc_runs[SC_RING_STOP] > 0)
      $display("reset: SC_RING_STOP: %0d frames taken in the first ring edges after a restart and discarded, %0d BUSY",
               stop_taken_void, stop_busy);
    $display("reset: %0d segments cut on m_dlv and %0d on m_punt by resets, %0d frames cut on ring_o", east_cut[0],
             east_cut[1], nn_cut);
  endtask
