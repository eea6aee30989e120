// Self-checking top-level testbench of Lapua-TOE
`timescale 1ns/1ps

module lapua_toe_tb;
  import lapua_model_pkg::*;
  import lapua_tb_pkg::*;

  // Clocks and resets, one per domain
  real  clk_period;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Ring clock starts off the core clock's edges, so the two stay apart. While ring_hold is set
  // (a reset scenario stopping the ring clock) it stays low at its edges, so that it restarts on
  // the same 2 ns grid with a whole high phase.
  bit ring_hold = 1'b0;
  initial begin
    #1.37;
    forever #2.0 ring_clk = ring_hold ? 1'b0 : ~ring_clk;
  end

  longint cyc = 0;
  longint ring_cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge ring_clk) ring_cyc <= ring_cyc + 1;

  // Design under test
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_dlv_tdata;
  logic [31:0]  m_dlv_tkeep;
  logic         m_dlv_tlast;
  logic [17:0]  m_dlv_tuser;
  logic         m_dlv_tvalid;
  logic         m_dlv_tready = 1'b1;
  logic [255:0] m_punt_tdata;
  logic [31:0]  m_punt_tkeep;
  logic         m_punt_tlast;
  logic [17:0]  m_punt_tuser;
  logic         m_punt_tvalid;
  logic         m_punt_tready = 1'b1;
  logic [59:0]  m_ack_tdata;
  logic         m_ack_tvalid;
  logic         m_ack_tready = 1'b1;
  logic [31:0]  ring_i_data = '0;
  logic         ring_i_valid = 1'b0;
  logic         ring_i_sof = 1'b0;
  logic [31:0]  ring_o_data;
  logic         ring_o_valid;
  logic         ring_o_sof;
  logic [7:0]   scan_out;

  lapua_toe dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_dlv_tdata   (m_dlv_tdata),
    .m_dlv_tkeep   (m_dlv_tkeep),
    .m_dlv_tlast   (m_dlv_tlast),
    .m_dlv_tuser   (m_dlv_tuser),
    .m_dlv_tvalid  (m_dlv_tvalid),
    .m_dlv_tready  (m_dlv_tready),
    .m_punt_tdata  (m_punt_tdata),
    .m_punt_tkeep  (m_punt_tkeep),
    .m_punt_tlast  (m_punt_tlast),
    .m_punt_tuser  (m_punt_tuser),
    .m_punt_tvalid (m_punt_tvalid),
    .m_punt_tready (m_punt_tready),
    .m_ack_tdata   (m_ack_tdata),
    .m_ack_tvalid  (m_ack_tvalid),
    .m_ack_tready  (m_ack_tready),
    .ring_i_data   (ring_i_data),
    .ring_i_valid  (ring_i_valid),
    .ring_i_sof    (ring_i_sof),
    .ring_o_data   (ring_o_data),
    .ring_o_valid  (ring_o_valid),
    .ring_o_sof    (ring_o_sof)
  );

  // Run state
  lapua_model model;
  string      test_name;
  int         errors = 0;
  int         errors_shown = 20;
  longint     watchdog_cycles = 60000;
  bit         measure_latency = 1'b0;
  bit         defer_mode = 1'b0;
  bit         strict_ring = 1'b1;
  bit         trace = 1'b0;
  bit         installed[1024];
  bit         in_clk_reset = 1'b1;
  bit         in_ring_reset = 1'b1;
  longint     latency_min = 1000000;
  longint     latency_max = -1;
  longint     latency_beats = 0;
  int         beats_seen[2];
  int         acks_seen;
  int         replays_seen;
  int         busy_seen;

  function automatic void fail(string msg);
    errors++;
    if (errors <= errors_shown) $display("[%0d] ERROR: %s", cyc, msg);
  endfunction

  `include "reset/port_checks.svh"

  // Builders, short wrappers so that call sites stay small
  function automatic bit [255:0] random256();
    return stimulus::random256();
  endfunction

  function automatic tb_conn new_conn(int index, bit [31:0] start = $urandom(), bit [15:0] wnd = 16'hFFFF);
    return stimulus::new_conn(index, start, wnd);
  endfunction

  function automatic bit [95:0] colliding_tuple(tb_conn c);
    return stimulus::colliding_tuple(c);
  endfunction

  function automatic bit [255:0] ctx_word(tb_conn c, bit fast = 1'b1, bit [7:0] count = 8'd0);
    return stimulus::ctx_word(c, fast, count);
  endfunction

  function automatic tcp_segment make_segment(bit [95:0] tuple, bit [31:0] seq, int len,
                                              bit [8:0] flags = 9'h018, bit [1:0] opt = 2'd0,
                                              bit good = 1'b1);
    return stimulus::make_segment(tuple, seq, len, flags, opt, good);
  endfunction

  function automatic tcp_segment next_segment(tb_conn c, int len, bit good = 1'b1);
    return stimulus::next_segment(c, len, good);
  endfunction

  // West driver
  tcp_segment send_q[$];
  tcp_segment drv_cur;
  bit         drv_busy = 1'b0;
  int         drv_beat;
  int         drv_gap;
  longint     last_desc_cycle = -10;
  longint     desc_accepts = 0;
  longint     beat_accepts = 0;
  tcp_segment deferred_segs[$];

  // While a segment's outcome is open (parked or FULL), later segments and ring commands wait
  // here in the order seen, and reach the model once the design has shown the outcome
  typedef enum int { HELD_SEGMENT, HELD_COMMAND, HELD_FETCH } held_kind_t;

  class held_event;
    held_kind_t kind;
    tcp_segment segment;
    longint     cycle;
    ring_frame  sent;
    ring_frame  returned;
  endclass

  held_event held[$];
  int        either_idle = 0;

  // Cycles with m_punt idle and no east stream stalled, after which a FULL punt can't follow
  localparam int EITHER_IDLE_CYCLES = 300;

  function automatic void release_held();
    held_event h;
    while (held.size() > 0 && model.undecided == null) begin
      h = held.pop_front();
      if (h.kind == HELD_SEGMENT) model_accept(h.segment, h.cycle);
      else judge_taken(h.sent, h.returned);
    end
  endfunction

  function automatic bit holding();
    return model.undecided != null || held.size() != 0;
  endfunction

  function automatic void model_accept(tcp_segment s, longint at_cycle);
    if (model.accept(s, at_cycle) == OUT_EITHER && trace)
      $display("[%0d] FULL window: seq %08h idx %0d parked or FULL", cyc, d_seq(s.desc), s.index());
  endfunction

  function automatic void on_accept(tcp_segment s);
    held_event h;
    if (defer_mode) begin
      deferred_segs.push_back(s);
    end else if (holding()) begin
      h = new();
      h.kind = HELD_SEGMENT;
      h.segment = s;
      h.cycle = cyc;
      held.push_back(h);
    end else begin
      model_accept(s, cyc);
    end
  endfunction

  always @(posedge clk) begin
    // the parser is reset with rst_n, so a segment cut by it is dropped here too
    if (parser_in_reset() && drv_busy) begin
      drv_busy = 1'b0;
      s_axis_tvalid <= 1'b0;
    end
    if (s_axis_tvalid && s_axis_tready && drv_busy) begin
      if (trace) $display("[%0d] west beat %0d of %0d seq %08h", cyc, drv_beat, drv_cur.data.size(),
                          d_seq(drv_cur.desc));
      beat_accepts++;
      drv_cur.beat_cycle.push_back(cyc);
      if (drv_beat == 0) begin
        if (last_desc_cycle == cyc - 1) fail("two descriptors accepted in consecutive cycles");
        last_desc_cycle = cyc;
        desc_accepts++;
      end
      drv_beat++;
      if (drv_beat > drv_cur.data.size()) begin
        on_accept(drv_cur);
        drv_busy = 1'b0;
      end
    end
    if (!drv_busy && send_q.size() > 0 && !parser_in_reset()) begin
      if (drv_gap < send_q[0].gap) begin
        drv_gap++;
      end else begin
        drv_cur = send_q.pop_front();
        drv_busy = 1'b1;
        drv_beat = 0;
        drv_gap = 0;
      end
    end
    if (drv_busy) begin
      s_axis_tvalid <= 1'b1;
      if (drv_beat == 0) begin
        s_axis_tdata <= drv_cur.desc;
        s_axis_tkeep <= 32'hFFFF_FFFF;
        s_axis_tlast <= (drv_cur.data.size() == 0);
      end else begin
        s_axis_tdata <= drv_cur.data[drv_beat - 1];
        s_axis_tkeep <= drv_cur.keep[drv_beat - 1];
        s_axis_tlast <= (drv_beat == drv_cur.data.size());
      end
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= random256();
      s_axis_tkeep <= $urandom();
      s_axis_tlast <= $urandom_range(1);
    end
  end

  function automatic void send(tcp_segment s, int gap = 0);
    s.gap = gap;
    send_q.push_back(s);
  endfunction


  // East ready generators
  int rdy_pct[3] = '{100, 100, 100};
  bit rdy_hold[3] = '{1'b0, 1'b0, 1'b0};

  // The host queue is reset with rst_n and holds tready low meanwhile
  always @(posedge clk) begin
    m_dlv_tready <= (!rdy_hold[0] && ($urandom_range(99) < rdy_pct[0])) && rst_n;
    m_punt_tready <= (!rdy_hold[1] && ($urandom_range(99) < rdy_pct[1])) && rst_n;
    m_ack_tready <= (!rdy_hold[2] && ($urandom_range(99) < rdy_pct[2])) && rst_n;
  end

  // East scoreboard
  typedef struct {
    axis_beat_t beat;
    longint     first_cycle;
    longint     cycle;
  } seen_beat_t;

  seen_beat_t obs_dlv[$];
  seen_beat_t obs_punt[$];
  bit [59:0]  obs_ack[$];
  int         dlv_pos = 0;
  int         punt_pos = 0;
  out_segment punt_release;
  bit         in_release = 1'b0;
  axis_beat_t release_beats[$];

  function automatic bit beat_equal(axis_beat_t e, axis_beat_t g);
    if (e.keep != g.keep || e.last != g.last || e.user != g.user) return 1'b0;
    for (int k = 0; k < 32; k++) begin
      if (e.keep[k] && e.data[8*k +: 8] != g.data[8*k +: 8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string beat_text(axis_beat_t b);
    return $sformatf("user %05h keep %08h last %0d seq/data %08h_%08h", b.user, b.keep, b.last,
                     b.data[127:96], b.data[31:0]);
  endfunction

  function automatic void note_latency(out_segment o, int pos, longint first_cycle);
    longint lat;
    if (!measure_latency || o.replay || pos >= o.beat_cycle.size()) return;
    lat = first_cycle - 1 - o.beat_cycle[pos];
    latency_beats++;
    if (lat < latency_min) latency_min = lat;
    if (lat > latency_max) latency_max = lat;
    if (lat != 11)
      fail($sformatf("in-order beat %0d of %s left %0d cycles after acceptance, not 11", pos,
                     o.describe(), lat));
  endfunction

  function automatic void check_dlv(axis_beat_t b, longint first_cycle, longint cycle);
    out_segment o;
    beats_seen[0]++;
    if (model.exp_dlv.size() == 0) begin
      fail($sformatf("m_dlv beat with nothing expected: %s", beat_text(b)));
      return;
    end
    o = model.exp_dlv[0];
    if (!beat_equal(o.beats[dlv_pos], b))
      fail($sformatf("m_dlv beat %0d of %s: expected %s, seen %s", dlv_pos, o.describe(),
                     beat_text(o.beats[dlv_pos]), beat_text(b)));
    note_latency(o, dlv_pos, first_cycle);
    dlv_pos++;
    if (dlv_pos == o.beats.size()) begin
      o.sent_cycle = cycle;
      void'(model.exp_dlv.pop_front());
      dlv_pos = 0;
      if (o.replay) replays_seen++;
    end
  endfunction

  out_segment orphan_releases[$];

  // Returns 0 when a FLUSHED release has no expectation yet
  function automatic bit check_release(out_segment got, bit last_try);
    out_segment exp;
    park_entry  e;
    longint     age_cycles;
    longint     step;
    int         at;
    at = -1;
    if (got.code == CODE_AGED) begin
      if (model.undecided != null && model.undecided.entry != null &&
          model.undecided.entry.index == got.index && model.undecided.entry.desc == got.desc) begin
        model.resolve(1'b0);
        either_idle = 0;
      end
      e = model.take_aged(got.index, got.desc);
      if (!(e != null)) begin
        fail($sformatf("AGED release matches no parked entry: %s", got.describe()));
        return 1'b1;
      end
      exp = model.format_replay(e, CODE_AGED);
      step = longint'(1) << model.age_shift;
      age_cycles = got.park_cycle - e.park_cycle;
      if (model.age_limit == 0)
        fail($sformatf("AGED release with AGE_LIMIT off: %s", got.describe()));
      else if (age_cycles < (model.age_limit - 1) * step || age_cycles > model.age_limit * step + 400)
        fail($sformatf("AGED release %0d cycles after parking, limit %0d steps of %0d: %s",
                       age_cycles, model.age_limit, step, got.describe()));
    end else begin
      foreach (model.exp_release[i]) begin
        if (model.exp_release[i].index == got.index && model.exp_release[i].desc == got.desc) at = i;
      end
      if (at < 0) begin
        if (last_try) fail($sformatf("release on m_punt matches no expected release: %s", got.describe()));
        return 1'b0;
      end
      exp = model.exp_release[at];
      model.exp_release.delete(at);
    end
    replays_seen++;
    if (exp.beats.size() != got.beats.size()) begin
      fail($sformatf("released segment has %0d beats, expected %0d: %s", got.beats.size(),
                     exp.beats.size(), exp.describe()));
      return 1'b1;
    end
    foreach (exp.beats[i]) begin
      if (!beat_equal(exp.beats[i], got.beats[i]))
        fail($sformatf("released beat %0d of %s: expected %s, seen %s", i, exp.describe(),
                       beat_text(exp.beats[i]), beat_text(got.beats[i])));
    end
    return 1'b1;
  endfunction

  function automatic void check_punt(axis_beat_t b, longint first_cycle);
    out_segment o;
    beats_seen[1]++;
    if (in_release) begin
      // a released segment's beats stay together
      if (!b.user[5]) fail($sformatf("live punt beat inside a released segment: %s", beat_text(b)));
      punt_release.beats.push_back(b);
      if (b.last) begin
        punt_release.park_cycle = first_cycle;
        orphan_releases.push_back(punt_release);
        in_release = 1'b0;
      end
      return;
    end
    if (punt_pos == 0 && b.user[4] && b.user[5]) begin
      punt_release = new();
      in_release = 1'b1;
      punt_release.index = b.user[17:8];
      punt_release.code = b.user[3:0];
      punt_release.desc = b.data;
      punt_release.replay = 1'b1;
      punt_release.beats.push_back(b);
      if (b.last) begin
        punt_release.park_cycle = first_cycle;
        orphan_releases.push_back(punt_release);
        in_release = 1'b0;
      end
      return;
    end
    if (model.exp_punt.size() == 0) begin
      fail($sformatf("m_punt beat with nothing expected: %s", beat_text(b)));
      return;
    end
    o = model.exp_punt[0];
    if (!beat_equal(o.beats[punt_pos], b))
      fail($sformatf("m_punt beat %0d of %s: expected %s, seen %s", punt_pos, o.describe(),
                     beat_text(o.beats[punt_pos]), beat_text(b)));
    note_latency(o, punt_pos, first_cycle);
    punt_pos++;
    if (punt_pos == o.beats.size()) begin
      void'(model.exp_punt.pop_front());
      punt_pos = 0;
    end
  endfunction

  function automatic void check_ack(bit [59:0] w);
    string msg;
    acks_seen++;
    if (!installed[w[9:0]]) fail($sformatf("ACK request for index %0d, never installed: %015h", w[9:0], w));
    msg = model.acks.observe(w);
    if (msg != "") fail(msg);
  endfunction

  // Beats wait here until the model has accepted their segment (a long segment leaves the
  // east port before its last beat is accepted on the west port)
  bit drain_final = 1'b0;

  function automatic void drain_checks(bit last_try);
    seen_beat_t sb;
    out_segment o;
    while (obs_dlv.size() > 0 && (model.exp_dlv.size() > 0 || last_try)) begin
      sb = obs_dlv.pop_front();
      check_dlv(sb.beat, sb.first_cycle, sb.cycle);
    end
    while (obs_punt.size() > 0) begin
      sb = obs_punt[0];
      // the next live punt settles an open outcome: its FULL punt, or a later segment's
      if (!in_release && punt_pos == 0 && !(sb.beat.user[4] && sb.beat.user[5]) &&
          model.exp_punt.size() > 0 && model.exp_punt[0].either) begin
        if (beat_equal(model.exp_punt[0].beats[0], sb.beat)) begin
          if (trace) $display("[%0d] FULL window: %s punted FULL", cyc, model.exp_punt[0].describe());
          model.resolve(1'b1);
          either_idle = 0;
        end else begin
          if (trace) $display("[%0d] FULL window: %s parked", cyc, model.exp_punt[0].describe());
          model.resolve(1'b0);
          either_idle = 0;
          release_held();
          continue;
        end
      end
      if (!last_try && !in_release && !(punt_pos == 0 && sb.beat.user[4] && sb.beat.user[5]) &&
          model.exp_punt.size() == 0) break;
      void'(obs_punt.pop_front());
      check_punt(sb.beat, sb.first_cycle);
    end
    // the model's ACK history lags while an outcome is open
    while (obs_ack.size() > 0 && !holding()) check_ack(obs_ack.pop_front());
    for (int i = 0; i < orphan_releases.size(); ) begin
      o = orphan_releases[i];
      if (check_release(o, last_try)) orphan_releases.delete(i);
      else i++;
    end
    release_held();
  endfunction

  // East monitors, with the AXI4-Stream rules for a master
  axis_beat_t prev_beat[2];
  bit         prev_stuck[3];
  bit [59:0]  prev_ack;
  longint     first_valid[3] = '{-1, -1, -1};

  always @(posedge clk) begin
    axis_beat_t b[2];
    bit         valid[3];
    bit         ready[3];
    b[0] = '{data: m_dlv_tdata, keep: m_dlv_tkeep, last: m_dlv_tlast, user: m_dlv_tuser};
    b[1] = '{data: m_punt_tdata, keep: m_punt_tkeep, last: m_punt_tlast, user: m_punt_tuser};
    valid = '{m_dlv_tvalid, m_punt_tvalid, m_ack_tvalid};
    ready = '{m_dlv_tready, m_punt_tready, m_ack_tready};
    if (in_clk_reset || host_in_reset()) begin
      prev_stuck = '{1'b0, 1'b0, 1'b0};
      first_valid = '{-1, -1, -1};
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (valid[s] === 1'bx) fail($sformatf("stream %0d tvalid unknown", s));
        if (prev_stuck[s]) begin
          if (!valid[s]) fail($sformatf("stream %0d withdrew tvalid", s));
          else if (s < 2 && b[s] != prev_beat[s]) fail($sformatf("stream %0d changed a beat on offer", s));
          else if (s == 2 && m_ack_tdata != prev_ack) fail("m_ack changed a word on offer");
        end
        if (valid[s] && first_valid[s] < 0) first_valid[s] = cyc;
      end
      if (trace && m_dlv_tvalid && m_dlv_tready) $display("[%0d] dlv %s", cyc, beat_text(b[0]));
      if (trace && m_punt_tvalid && m_punt_tready) $display("[%0d] punt %s", cyc, beat_text(b[1]));
      if (m_dlv_tvalid && m_dlv_tready) obs_dlv.push_back('{beat: b[0], first_cycle: first_valid[0], cycle: cyc});
      if (m_punt_tvalid && m_punt_tready) obs_punt.push_back('{beat: b[1], first_cycle: first_valid[1], cycle: cyc});
      // an open outcome with nothing on m_punt while no east stream stalls was parked
      if (!defer_mode && model.undecided != null && model.exp_punt.size() > 0 &&
          model.exp_punt[0] == model.undecided && punt_pos == 0 && !in_release && obs_punt.size() == 0) begin
        if (!m_punt_tvalid && !(m_dlv_tvalid && !m_dlv_tready) && !(m_ack_tvalid && !m_ack_tready))
          either_idle++;
        if (either_idle >= EITHER_IDLE_CYCLES) begin
          if (trace) $display("[%0d] FULL window: %s parked (no punt)", cyc, model.undecided.describe());
          model.resolve(1'b0);
          either_idle = 0;
        end
      end else begin
        either_idle = 0;
      end
      if (m_ack_tvalid && m_ack_tready) obs_ack.push_back(m_ack_tdata);
      if (!defer_mode) begin
        drain_checks(drain_final);
        drain_final = 1'b0;
      end
      for (int s = 0; s < 3; s++) begin
        prev_stuck[s] = valid[s] && !ready[s];
        if (valid[s] && ready[s]) first_valid[s] = -1;
      end
      prev_beat = b;
      prev_ack = m_ack_tdata;
    end
  end

  // Outputs stay quiet while the clk side is in reset
  longint reset_low_since = 0;
  always @(posedge clk) begin
    if (!rst_n && cyc - reset_low_since > 3) begin
      if (m_dlv_tvalid || m_punt_tvalid || m_ack_tvalid) fail("east tvalid high during reset");
      if (s_axis_tready) fail("s_axis_tready high during reset");
    end
  end

  // Ring driver and monitor
  ring_frame ring_tx_q[$];
  ring_frame ring_sent_q[$];
  ring_frame ring_rx_q[$];
  ring_frame ri_cur;
  int        ri_pos;
  ring_frame ro_cur;
  bit        ro_busy = 1'b0;
  int        ro_pos;
  bit        ri_busy = 1'b0;
  bit        prev_ri_valid;
  bit        prev_ri_sof;
  bit [31:0] prev_ri_data;
  bit        ring_check = 1'b0;
  int        ring_low_edges = 0;
  bit        ring_seen_taken = 1'b0;
  int        ring_cut_words[int];
  int        ring_cut_gap[int];
  int        ri_len = 9;
  int        ri_gap = 0;
  bit        ri_hold = 1'b0;

  always @(posedge ring_clk) begin
    // one ring cycle through the node
    if (ring_check) begin
      if (ring_o_valid !== prev_ri_valid || (prev_ri_valid && ring_o_sof !== prev_ri_sof))
        fail($sformatf("ring_o valid/sof %0b%0b, expected %0b%0b one ring cycle after ring_i",
                       ring_o_valid, ring_o_sof, prev_ri_valid, prev_ri_sof));
    end
    // ring_o stays quiet once the ring side has seen its reset
    if (!ring_rst_n) ring_low_edges++;
    else ring_low_edges = 0;
    if (ring_low_edges >= 4 && ring_o_valid !== 1'b0) fail("ring_o_valid high during reset");
    if (!in_ring_reset && ring_o_valid) begin
      if (ring_o_sof) begin
        if (ro_busy) fail("ring frame returned short");
        ro_cur = new();
        ro_cur.seen_ns = $realtime;
        ro_busy = 1'b1;
        ro_pos = 0;
        if (ring_o_data[5:4] == ST_TAKEN) ring_seen_taken = 1'b1;
      end
      if (!ro_busy) begin
        fail("ring word returned outside a frame");
      end else begin
        ro_cur.word[ro_pos] = ring_o_data;
        ro_pos++;
        if (ro_pos == 9) begin
          ring_rx_q.push_back(ro_cur);
          ro_busy = 1'b0;
        end
      end
    end
    prev_ri_valid = ring_i_valid;
    prev_ri_sof = ring_i_sof;
    prev_ri_data = ring_i_data;

    // a frame cut by its tag loses its words from ring_cut_words on, or has ring_i_valid low
    // for ring_cut_gap cycles there and then sends the rest without a marker
    if (!ri_busy && !ri_hold && ring_tx_q.size() > 0) begin
      ri_cur = ring_tx_q.pop_front();
      ri_busy = 1'b1;
      ri_pos = 0;
      ri_len = ring_cut_words.exists(ri_cur.tag()) ? ring_cut_words[ri_cur.tag()] : 9;
    end
    ri_hold = 1'b0;
    if (ri_busy && ri_gap > 0) begin
      ri_gap--;
      ring_i_valid <= 1'b0;
      ring_i_sof <= 1'b0;
      ring_i_data <= $urandom();
    end else if (ri_busy) begin
      ring_i_valid <= 1'b1;
      ring_i_sof <= (ri_pos == 0);
      ring_i_data <= ri_cur.word[ri_pos];
      ri_pos++;
      if (ri_pos == ri_len && ri_len < 9 && ring_cut_gap.exists(ri_cur.tag())) begin
        ri_gap = ring_cut_gap[ri_cur.tag()];
        ri_len = 9;
      end else if (ri_pos == ri_len) begin
        // a frame cut short is followed by a cycle with ring_i_valid low
        if (ri_len == 9) ring_sent_q.push_back(ri_cur);
        else ri_hold = 1'b1;
        ri_busy = 1'b0;
      end
    end else begin
      ring_i_valid <= 1'b0;
      ring_i_sof <= 1'b0;
      ring_i_data <= $urandom();
    end
  end

  function automatic ring_frame new_frame(bit [3:0] op, bit [9:0] index, bit [255:0] data,
                                          bit [3:0] hop = 4'd0, bit [1:0] status = ST_NEW);
    ring_frame f;
    f = new();
    f.set_header(op, status, hop, index, 12'($urandom()));
    for (int i = 0; i < 8; i++) f.word[i + 1] = data[32*i +: 32];
    return f;
  endfunction

  // Returned frame against the rules for a frame that is not FETCH-taken
  function automatic void check_passed(ring_frame f, ring_frame r, bit [1:0] status, bit [3:0] hop);
    ring_frame e;
    e = new();
    e.word = f.word;
    e.set_header(f.op(), status, hop, f.index(), f.tag());
    for (int i = 0; i < 9; i++) begin
      if (e.word[i] != r.word[i])
        fail($sformatf("returned frame word %0d: expected %08h, seen %08h (sent %s)", i, e.word[i],
                       r.word[i], f.describe()));
    end
  endfunction

  typedef struct {
    bit [3:0]   op;
    bit [9:0]   index;
    bit [255:0] data;
    bit [11:0]  tag;
  } deferred_cmd_t;

  deferred_cmd_t deferred_cmds[$];

  function automatic void apply_cmd(bit [3:0] op, bit [9:0] index, bit [255:0] data, bit [11:0] tag);
    case (op)
      OP_INSTALL: begin
        model.install(index, data);
        installed[index] = 1'b1;
      end
      OP_FLUSH: model.flush(index, tag);
      OP_WRITE_REG: model.write_reg(index, data[31:0]);
      OP_READ_REG: model.read_reg(index, tag);
      default: ;
    endcase
  endfunction

  // Ring requests, served one at a time by one process
  class ring_request;
    ring_frame frame;
    bit        addressed;
    bit        resend;
    bit        done;
    bit [1:0]  status;
    ring_frame returned;
  endclass

  ring_request ring_requests[$];
  bit          ring_serving = 1'b0;

  function automatic void judge_addressed(ring_frame f, ring_frame r);
    bit [3:0]  op;
    held_event h;
    op = f.op();
    if (r.status() == ST_BUSY) busy_seen++;
    if (!defer_mode && holding() && r.status() == ST_TAKEN && op >= OP_INSTALL && op <= OP_FETCH) begin
      h = new();
      h.kind = (op == OP_FETCH) ? HELD_FETCH : HELD_COMMAND;
      h.sent = f;
      h.returned = r;
      held.push_back(h);
      return;
    end
    judge_taken(f, r);
  endfunction

  // Model side of a returned frame addressed to this node
  function automatic void judge_taken(ring_frame f, ring_frame r);
    ring_frame e;
    string     missing;
    bit [3:0]  op;
    op = f.op();
    if (op == OP_FETCH && r.status() == ST_TAKEN) begin
      if (model.responses.size() == 0) begin
        fail($sformatf("FETCH taken with no response expected: %s", r.describe()));
        return;
      end
      if (model.responses[0].is_flush) begin
        missing = model.acks.settle(int'(model.responses[0].index));
        if (missing != "") fail(missing);
      end
      e = model.fetch(f);
      for (int i = 0; i < 9; i++) begin
        if (e.word[i] != r.word[i])
          fail($sformatf("FETCH word %0d: expected %08h, seen %08h", i, e.word[i], r.word[i]));
      end
      return;
    end
    check_passed(f, r, r.status(), 4'd0);
    case (r.status())
      ST_TAKEN: begin
        if (op < OP_INSTALL || op > OP_FETCH) fail($sformatf("op %0d taken, expected REJECTED", op));
        if (defer_mode) deferred_cmds.push_back('{op: op, index: f.index(), data: frame_data(f), tag: f.tag()});
        else apply_cmd(op, f.index(), frame_data(f), f.tag());
      end
      ST_REJECTED: begin
        if (op >= OP_INSTALL && op <= OP_FETCH) fail($sformatf("op %0d REJECTED", op));
      end
      ST_BUSY: begin
        if (strict_ring && op != OP_FETCH) fail($sformatf("op %0d idx %0d BUSY with the node idle", op, f.index()));
      end
      default: fail($sformatf("addressed frame came back NEW: %s", r.describe()));
    endcase
  endfunction

  function automatic bit [255:0] frame_data(ring_frame f);
    bit [255:0] d;
    for (int i = 0; i < 8; i++) d[32*i +: 32] = f.word[i + 1];
    return d;
  endfunction

  initial begin
    ring_request req;
    ring_frame   r;
    int          wait_cycles;
    int          tries;
    forever begin
      while (ring_requests.size() == 0) @(posedge ring_clk);
      ring_serving = 1'b1;
      req = ring_requests[0];
      tries = 0;
      forever begin
        // a resent frame gets a fresh tag
        if (tries > 0) req.frame.word[0][31:20] = 12'($urandom());
        ring_rx_q.delete();
        ring_tx_q.push_back(req.frame);
        wait_cycles = 0;
        while (ring_rx_q.size() == 0 && wait_cycles < 40) begin
          @(posedge ring_clk);
          wait_cycles++;
        end
        ring_sent_q.delete();
        if (ring_rx_q.size() == 0) begin
          fail($sformatf("ring frame never came back: %s", req.frame.describe()));
          req.status = ST_BUSY;
          req.returned = null;
          break;
        end
        r = ring_rx_q.pop_front();
        if (trace) $display("[%0d] ring sent %s, back %s", cyc, req.frame.describe(), r.describe());
        req.returned = r;
        req.status = r.status();
        if (req.addressed) judge_addressed(req.frame, r);
        tries++;
        if (!req.resend || req.status != ST_BUSY) break;
        if (tries >= (req.frame.op() == OP_FETCH ? 60 : 400)) begin
          fail($sformatf("op %0d idx %0d never taken", req.frame.op(), req.frame.index()));
          break;
        end
      end
      // a taken command is carried out within this time, so traffic sent after it sees it
      if (req.addressed && req.status == ST_TAKEN && req.frame.op() != OP_FETCH)
        repeat (48) @(posedge clk);
      void'(ring_requests.pop_front());
      req.done = 1'b1;
      ring_serving = 1'b0;
    end
  end

  task automatic ring_post(ring_request req);
    ring_requests.push_back(req);
    while (!req.done) @(posedge ring_clk);
  endtask

  // Any frame, returned as it came back
  task automatic ring_send(ring_frame f, output ring_frame r);
    ring_request req;
    req = new();
    req.frame = f;
    ring_post(req);
    r = req.returned;
  endtask

  // One command frame addressed to this node; returns its status
  task automatic ring_command(bit [3:0] op, bit [9:0] index, bit [255:0] data, output bit [1:0] status);
    ring_request req;
    req = new();
    req.frame = new_frame(op, index, data);
    req.addressed = 1'b1;
    ring_post(req);
    status = req.status;
  endtask

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  // Resend until taken
  task automatic command(bit [3:0] op, bit [9:0] index, bit [255:0] data = '0);
    ring_request req;
    req = new();
    req.frame = new_frame(op, index, data);
    req.addressed = 1'b1;
    req.resend = 1'b1;
    ring_post(req);
  endtask

  task automatic install(tb_conn c, bit fast = 1'b1, bit [7:0] count = 8'd0);
    command(OP_INSTALL, c.index, ctx_word(c, fast, count));
  endtask

  task automatic write_reg(bit [9:0] addr, bit [31:0] value);
    bit [255:0] d;
    d = random256();
    d[31:0] = value;
    command(OP_WRITE_REG, addr, d);
  endtask

  task automatic fetch();
    command(OP_FETCH, 10'($urandom()), random256());
  endtask

  task automatic read_reg(bit [9:0] addr);
    command(OP_READ_REG, addr, random256());
    fetch();
  endtask

  task automatic flush_readback(bit [9:0] index);
    command(OP_FLUSH, index, random256());
    fetch();
  endtask

  task automatic ring_quiet();
    while (ring_requests.size() != 0 || ring_serving) @(posedge ring_clk);
  endtask

  // Waits
  task automatic wait_quiet(int extra = 30);
    int t;
    t = 0;
    while (send_q.size() != 0 || drv_busy || model.exp_dlv.size() != 0 ||
           model.exp_punt.size() != 0 || model.exp_release.size() != 0 || in_release ||
           obs_dlv.size() != 0 || obs_punt.size() != 0 || orphan_releases.size() != 0 || held.size() != 0) begin
      @(posedge clk);
      t++;
      if (t > 20000) begin
        fail($sformatf("outputs still missing: dlv %0d punt %0d release %0d queued %0d",
                       model.exp_dlv.size(), model.exp_punt.size(), model.exp_release.size(),
                       send_q.size()));
        drain_final = 1'b1;
        clocks(2);
        break;
      end
    end
    repeat (extra) @(posedge clk);
  endtask

  // Model and scoreboard start over with the clk side
  function automatic void forget_state();
    model.reset_clk_side();
    foreach (installed[i]) installed[i] = 1'b0;
    dlv_pos = 0;
    punt_pos = 0;
    in_release = 1'b0;
    obs_dlv.delete();
    obs_punt.delete();
    obs_ack.delete();
    orphan_releases.delete();
    held.delete();
    either_idle = 0;
    send_q.delete();
  endfunction

  // Both resets and the init sweep; both stay low for ten ring cycles
  task automatic reset_all();
    longint rise;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_clk_reset = 1'b1;
    in_ring_reset = 1'b1;
    ring_check = 1'b0;
    reset_low_since = cyc;
    clocks(40);
    forget_state();
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rise = cyc;
    @(posedge clk);
    in_clk_reset = 1'b0;
    repeat (4) @(posedge ring_clk);
    in_ring_reset = 1'b0;
    ring_check = 1'b1;
    while (!s_axis_tready && cyc - rise < 600) @(posedge clk);
    if (!s_axis_tready) fail("s_axis_tready never rose after reset");
    else if (cyc - rise < 256) fail($sformatf("s_axis_tready rose %0d cycles after reset, before the init sweep's 256", cyc - rise));
    // the ring side learns of the sweep's end through a synchronizer
    clocks(40);
  endtask

  // End of run
  task automatic finish_run();
    string msg;
    wait_quiet(60);
    drain_final = 1'b1;
    clocks(2);
    if (model.ack_tick != 0) clocks(2 * int'(model.ack_tick) + 1200);
    for (int i = 0; i < 1024; i++) begin
      msg = model.acks.settle(i);
      if (msg != "") fail(msg);
      if (model.ack_tick != 0 && model.acks.pending[i])
        fail($sformatf("ACK pending at idx %0d with the timer on, and no TIMER request", i));
    end
    if (model.exp_dlv.size() || model.exp_punt.size() || model.exp_release.size())
      fail("expected output never seen");
    if (dlv_pos != 0 || punt_pos != 0) fail("segment cut short on an east stream");
    $display("summary: accepted %0d segments, outcomes deliver %0d park %0d punt %0d",
             desc_accepts, model.count_outcome[OUT_DELIVER], model.count_outcome[OUT_PARK],
             model.count_outcome[OUT_PUNT]);
    $display("summary: codes 1-7 %0d %0d %0d %0d %0d %0d %0d, drained %0d (longest run %0d), replays %0d",
             model.count_code[1], model.count_code[2], model.count_code[3], model.count_code[4],
             model.count_code[5], model.count_code[6], model.count_code[7], model.drained_entries,
             model.max_run, replays_seen);
    $display("summary: beats dlv %0d punt %0d, ACK requests %0d (count %0d timer %0d), BUSY frames %0d",
             beats_seen[0], beats_seen[1], acks_seen, model.acks.count_requests,
             model.acks.timer_requests, busy_seen);
    $display("summary: FULL window %0d segments, %0d punted FULL, %0d parked",
             model.count_outcome[OUT_EITHER], model.either_full, model.either_parked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    forever begin
      @(posedge clk);
      if (cyc > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s past %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  `include "lapua_toe_tests.svh"
  `include "lapua_toe_review.svh"

  initial begin
    int seed;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors_shown=%d", errors_shown));
    // drained entries counted free at the gap filler's commit, as before the FULL window
    if ($test$plusargs("no_full_window")) model.full_window = 1'b0;
    $display("run %s, clk period %0.3f ns", test_name, clk_period);
    reset_all();
    case (test_name)
      "workload":     test_workload();
      "ooo":          test_ooo();
      "punts":        test_punts();
      "csum":         test_csum();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "ack":          test_ack();
      "bankrun":      test_bankrun();
      "reset":        test_reset();
      "age":          test_age();
      "ackmap":       test_ackmap();
      "review":       test_review();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
