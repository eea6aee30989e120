// Transaction-level reference model of Lapua-TOE, written from the interface specification
package lapua_model_pkg;

  // Punt codes
  localparam bit [3:0] CODE_NO_CONN    = 4'd1;
  localparam bit [3:0] CODE_FLAGS      = 4'd2;
  localparam bit [3:0] CODE_OPTIONS    = 4'd3;
  localparam bit [3:0] CODE_WINDOW     = 4'd4;
  localparam bit [3:0] CODE_FULL       = 4'd5;
  localparam bit [3:0] CODE_OVERLAP    = 4'd6;
  localparam bit [3:0] CODE_UNPARKABLE = 4'd7;
  localparam bit [3:0] CODE_AGED       = 4'd9;
  localparam bit [3:0] CODE_FLUSHED    = 4'd10;

  // Ring ops and status
  localparam bit [3:0] OP_INSTALL   = 4'd1;
  localparam bit [3:0] OP_FLUSH     = 4'd2;
  localparam bit [3:0] OP_WRITE_REG = 4'd3;
  localparam bit [3:0] OP_READ_REG  = 4'd4;
  localparam bit [3:0] OP_FETCH     = 4'd5;

  localparam bit [1:0] ST_NEW      = 2'd0;
  localparam bit [1:0] ST_TAKEN    = 2'd1;
  localparam bit [1:0] ST_BUSY     = 2'd2;
  localparam bit [1:0] ST_REJECTED = 2'd3;

  localparam bit [1:0] REASON_COUNT = 2'd1;
  localparam bit [1:0] REASON_TIMER = 2'd2;

  localparam int OOO_ENTRIES = 8;
  localparam int MAX_PARK_LEN = 2048;

  // OUT_EITHER: parked or punted FULL, as the design shows (Out-of-order tracker)
  typedef enum int { OUT_DELIVER, OUT_PARK, OUT_PUNT, OUT_EITHER } outcome_t;

  // One beat on an east stream
  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
    bit [17:0]  user;
  } axis_beat_t;

  // Descriptor field access
  function automatic bit [31:0] d_seq(bit [255:0] d);
    return d[127:96];
  endfunction

  function automatic bit [15:0] d_len(bit [255:0] d);
    return d[207:192];
  endfunction

  function automatic bit [31:0] d_end(bit [255:0] d);
    return d[127:96] + 32'(d[207:192]);
  endfunction

  function automatic bit [9:0] hash_index(bit [95:0] tuple);
    bit [31:0] x;
    x = tuple[31:0] ^ tuple[63:32] ^ {tuple[79:64], tuple[95:80]};
    return x[9:0] ^ x[19:10] ^ x[29:20] ^ {8'b0, x[31:30]};
  endfunction

  // a before b in 32-bit sequence space
  function automatic bit seq_before(bit [31:0] a, bit [31:0] b);
    bit [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

  function automatic bit [31:0] keep_for_len(int len);
    int rem;
    rem = len % 32;
    if (rem == 0) return 32'hFFFF_FFFF;
    return (32'h1 << rem) - 32'h1;
  endfunction

  function automatic int beats_for_len(int len);
    return (len + 31) / 32;
  endfunction

  // One's-complement sum of a beat's big-endian words, tkeep applied
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[15:0] + 16'(s[16]);
  endfunction

  function automatic bit [15:0] beat_sum(bit [255:0] data, bit [31:0] keep);
    bit [15:0] acc;
    bit [7:0]  hi;
    bit [7:0]  lo;
    acc = 16'h0;
    for (int i = 0; i < 16; i++) begin
      hi = keep[2*i]     ? data[16*i +: 8]     : 8'h0;
      lo = keep[2*i + 1] ? data[16*i + 8 +: 8] : 8'h0;
      acc = ones_add(acc, {hi, lo});
    end
    return acc;
  endfunction

  // Segment as offered on the west port
  class tcp_segment;
    bit [255:0] desc;
    bit [255:0] data[$];
    bit [31:0]  keep[$];
    longint     beat_cycle[$];
    int         gap;

    function bit [9:0] index();
      return hash_index(desc[95:0]);
    endfunction

    function bit [31:0] payload_sum();
      bit [15:0] acc;
      acc = 16'h0;
      foreach (data[i]) acc = ones_add(acc, beat_sum(data[i], keep[i]));
      return {16'h0, acc};
    endfunction

    function bit length_ok();
      int len;
      len = int'(d_len(desc));
      if (data.size() != beats_for_len(len)) return 1'b0;
      if (data.size() > 0 && keep[data.size() - 1] != keep_for_len(len)) return 1'b0;
      return 1'b1;
    endfunction

    function bit verdict();
      bit [15:0] total;
      total = ones_add(desc[239:224], payload_sum()[15:0]);
      return (total == 16'hFFFF) && length_ok();
    endfunction
  endclass

  class park_entry;
    bit [9:0]   index;
    bit [31:0]  seq;
    bit [31:0]  end_seq;
    bit [255:0] desc;
    bit [255:0] data[$];
    longint     park_cycle;
  endclass

  // Segment as expected on an east stream
  class out_segment;
    axis_beat_t beats[$];
    bit [9:0]   index;
    bit [3:0]   code;
    bit         replay;
    bit [255:0] desc;
    longint     park_cycle;
    longint     beat_cycle[$];
    longint     sent_cycle = -1;
    bit         either;
    park_entry  entry;

    function string describe();
      return $sformatf("idx %0d seq %08h len %0d code %0d replay %0d beats %0d",
                       index, d_seq(desc), d_len(desc), code, replay, beats.size());
    endfunction
  endclass

  // Ring frame: header plus eight data words
  class ring_frame;
    bit [31:0] word[9];
    real       seen_ns;

    function bit [3:0]  op();     return word[0][3:0];   endfunction
    function bit [1:0]  status(); return word[0][5:4];   endfunction
    function bit [3:0]  hop();    return word[0][9:6];   endfunction
    function bit [9:0]  index();  return word[0][19:10]; endfunction
    function bit [11:0] tag();    return word[0][31:20]; endfunction

    function void set_header(bit [3:0] op, bit [1:0] status, bit [3:0] hop, bit [9:0] index,
                             bit [11:0] tag);
      word[0] = {tag, index, hop, status, op};
    endfunction

    function string describe();
      return $sformatf("op %0d st %0d hop %0d idx %0d tag %03h w1 %08h", op(), status(), hop(),
                       index(), tag(), word[1]);
    endfunction
  endclass

  // Entries drained behind one gap filler, in use until its last replay has been sent
  class drain_record;
    int         count;
    out_segment last;
  endclass

  // Queued ring response
  class ring_response;
    bit [9:0]   index;
    bit [11:0]  tag;
    bit [255:0] data;
    bit         is_flush;
  endclass

  // Command taken by the node and not yet started on the clk side
  class ring_command;
    bit [3:0]   op;
    bit [9:0]   index;
    bit [255:0] data;
    bit [11:0]  tag;
  endclass

  // One entry in a connection's ACK history
  typedef enum int { EV_SEGMENT, EV_INSTALL, EV_FLUSH } ack_event_kind_t;

  class ack_event;
    ack_event_kind_t kind;
    bit [7:0]        increment;
    bit [7:0]        count;
    bit [31:0]       rcv_nxt;
    bit [15:0]       rcv_wnd;
    bit [7:0]        threshold;
    ring_response    response;
  endclass

  // ACK requests are matched lazily per connection. A timer request may fall between any two
  // commits, so the point it took is found from its acknowledgment number, which grows with
  // every data commit; COUNT requests are then exact.
  class ack_tracker;
    ack_event  events[1024][$];
    bit [7:0]  count[1024];
    bit        pending[1024];
    bit [31:0] rcv_nxt[1024];
    bit [15:0] rcv_wnd[1024];
    int        timer_requests;
    int        count_requests;

    function void clear();
      for (int i = 0; i < 1024; i++) begin
        events[i].delete();
        count[i] = 8'h0;
        pending[i] = 1'b0;
        rcv_nxt[i] = 32'h0;
        rcv_wnd[i] = 16'h0;
      end
    endfunction

    function void push(int idx, ack_event e);
      events[idx].push_back(e);
    endfunction

    // Apply one event; returns 1 when it triggers a COUNT request
    function bit apply(int idx, ack_event e);
      case (e.kind)
        EV_SEGMENT: begin
          // ack_count stops at 255
          count[idx] = (int'(count[idx]) + e.increment > 255) ? 8'hff : count[idx] + e.increment;
          pending[idx] = 1'b1;
          rcv_nxt[idx] = e.rcv_nxt;
          rcv_wnd[idx] = e.rcv_wnd;
          if (e.threshold != 0 && count[idx] >= e.threshold) begin
            count[idx] = 8'h0;
            pending[idx] = 1'b0;
            return 1'b1;
          end
        end
        EV_INSTALL: begin
          count[idx] = e.count;
          pending[idx] = 1'b0;
          rcv_nxt[idx] = e.rcv_nxt;
          rcv_wnd[idx] = e.rcv_wnd;
        end
        EV_FLUSH: begin
          pending[idx] = 1'b0;
          if (e.response != null) e.response.data[199:192] = count[idx];
        end
      endcase
      return 1'b0;
    endfunction

    // Match an observed request; returns an empty string when it is as expected
    function string observe(bit [59:0] word);
      int        idx;
      bit [31:0] ack;
      bit [15:0] wnd;
      bit [1:0]  reason;
      ack_event  e;
      idx = int'(word[9:0]);
      ack = word[41:10];
      wnd = word[57:42];
      reason = word[59:58];
      if (reason == REASON_COUNT) begin
        count_requests++;
        while (events[idx].size() > 0) begin
          e = events[idx].pop_front();
          if (apply(idx, e)) begin
            if (ack != e.rcv_nxt || wnd != e.rcv_wnd)
              return $sformatf("COUNT ACK idx %0d: expected ack %08h wnd %04h, seen ack %08h wnd %04h",
                               idx, e.rcv_nxt, e.rcv_wnd, ack, wnd);
            return "";
          end
        end
        return $sformatf("COUNT ACK idx %0d ack %08h with no count reaching the threshold", idx, ack);
      end
      if (reason == REASON_TIMER) begin
        timer_requests++;
        forever begin
          if (pending[idx] && rcv_nxt[idx] == ack) begin
            if (wnd != rcv_wnd[idx])
              return $sformatf("TIMER ACK idx %0d: expected wnd %04h, seen %04h", idx, rcv_wnd[idx], wnd);
            count[idx] = 8'h0;
            pending[idx] = 1'b0;
            return "";
          end
          if (events[idx].size() == 0)
            return $sformatf("TIMER ACK idx %0d ack %08h matches no pending state (pending %0d rcv_nxt %08h)",
                             idx, ack, pending[idx], rcv_nxt[idx]);
          e = events[idx].pop_front();
          if (apply(idx, e))
            return $sformatf("TIMER ACK idx %0d ack %08h seen where a COUNT ACK at %08h was due",
                             idx, ack, e.rcv_nxt);
        end
      end
      return $sformatf("ACK idx %0d with reason %0d", idx, reason);
    endfunction

    // Apply every event left; a COUNT trigger among them is a missing request
    function string settle(int idx);
      ack_event e;
      string    missing;
      missing = "";
      while (events[idx].size() > 0) begin
        e = events[idx].pop_front();
        if (apply(idx, e) && missing == "")
          missing = $sformatf("COUNT ACK idx %0d ack %08h never seen", idx, e.rcv_nxt);
      end
      return missing;
    endfunction
  endclass

  // The block at transaction level
  class lapua_model;
    bit [255:0]   ctx[1024];
    bit [7:0]     ack_threshold;
    bit [23:0]    ack_tick;
    bit [7:0]     age_limit;
    bit [3:0]     age_shift;
    bit [15:0]    park_drops;
    park_entry    tracker[$];
    ring_response responses[$];
    ring_response discarded[$];
    ring_command  pending_cmds[$];
    ack_tracker   acks;

    out_segment   exp_dlv[$];
    out_segment   exp_punt[$];
    out_segment   exp_release[$];
    drain_record  drains[$];
    out_segment   undecided;
    bit           full_window = 1'b1;

    int           count_outcome[4];
    int           either_full;
    int           either_parked;
    int           count_code[16];
    int           drained_entries;
    int           max_run;

    function new();
      acks = new();
      reset_clk_side();
    endfunction

    // Reset of the clk side, alone or with the ring side: registers, the
    // context table (init sweep), the tracker and the ACK state return to their
    // reset values, and commands not yet started and responses not yet fetched
    // are discarded. The discarded responses are kept aside, because a FETCH
    // whose header reaches the node before its ring side has seen the reset
    // still returns the oldest of them, intact (fetch_discarded).
    function void reset_clk_side();
      discarded = responses;
      pending_cmds.delete();
      for (int i = 0; i < 1024; i++) ctx[i] = '0;
      ack_threshold = 8'd2;
      ack_tick = 24'd0;
      age_limit = 8'd0;
      age_shift = 4'd10;
      park_drops = 16'd0;
      tracker.delete();
      responses.delete();
      exp_dlv.delete();
      exp_punt.delete();
      exp_release.delete();
      drains.delete();
      undecided = null;
      acks.clear();
    endfunction

    // Reset of the ring side alone: commands not yet started and responses not
    // yet fetched are discarded, and a command already started completes without
    // its response. Registers, contexts, the tracker and the ACK state are kept.
    function void reset_ring_side();
      responses.delete();
      discarded.delete();
      pending_cmds.delete();
    endfunction

    // A FETCH that the node took before it saw the clk side's reset: the oldest
    // response discarded by that reset, or null when there was none
    function ring_frame fetch_discarded(ring_frame sent);
      ring_frame    f;
      ring_response r;
      if (discarded.size() == 0) return null;
      r = discarded.pop_front();
      f = new();
      f.set_header(OP_FETCH, ST_TAKEN, sent.hop(), r.index, r.tag);
      for (int i = 0; i < 8; i++) f.word[i + 1] = r.data[32*i +: 32];
      return f;
    endfunction

    // Commands taken by the node wait here until the clk side starts them, so
    // that a reset of either side can discard those not yet started
    function void take_command(bit [3:0] op, bit [9:0] idx, bit [255:0] data, bit [11:0] tag);
      ring_command c;
      c = new();
      c.op = op;
      c.index = idx;
      c.data = data;
      c.tag = tag;
      pending_cmds.push_back(c);
    endfunction

    function bit start_command();
      ring_command c;
      if (pending_cmds.size() == 0) return 1'b0;
      c = pending_cmds.pop_front();
      case (c.op)
        OP_INSTALL:   install(c.index, c.data);
        OP_FLUSH:     flush(c.index, c.tag);
        OP_WRITE_REG: write_reg(c.index, c.data[31:0]);
        OP_READ_REG:  read_reg(c.index, c.tag);
        default: ;
      endcase
      return 1'b1;
    endfunction

    // Annotation
    function bit [17:0] make_user(bit [3:0] code, bit desc, bit replay, bit verdict,
                                            bit good, bit [9:0] index);
      bit [17:0] u;
      u = '0;
      if (desc) begin
        u[3:0] = code;
        u[17:8] = index;
      end
      u[4] = desc;
      u[5] = replay;
      u[6] = verdict;
      u[7] = verdict ? good : 1'b0;
      return u;
    endfunction

    function out_segment format_live(tcp_segment s, bit [9:0] index, bit [3:0] code, bit good);
      out_segment o;
      axis_beat_t b;
      int n;
      o = new();
      o.index = index;
      o.code = code;
      o.replay = 1'b0;
      o.desc = s.desc;
      foreach (s.beat_cycle[i]) o.beat_cycle.push_back(s.beat_cycle[i]);
      n = s.data.size();
      b.data = s.desc;
      b.keep = 32'hFFFF_FFFF;
      b.last = (n == 0);
      b.user = make_user(code, 1'b1, 1'b0, n == 0, good, index);
      o.beats.push_back(b);
      for (int i = 0; i < n; i++) begin
        b.data = s.data[i];
        b.keep = s.keep[i];
        b.last = (i == n - 1);
        b.user = make_user(4'd0, 1'b0, 1'b0, i == n - 1, good, index);
        o.beats.push_back(b);
      end
      return o;
    endfunction

    function out_segment format_replay(park_entry e, bit [3:0] code);
      out_segment o;
      axis_beat_t b;
      int n;
      int len;
      o = new();
      o.index = e.index;
      o.code = code;
      o.replay = 1'b1;
      o.desc = e.desc;
      o.park_cycle = e.park_cycle;
      len = int'(d_len(e.desc));
      n = beats_for_len(len);
      b.data = e.desc;
      b.keep = 32'hFFFF_FFFF;
      b.last = 1'b0;
      b.user = make_user(code, 1'b1, 1'b1, 1'b0, 1'b0, e.index);
      o.beats.push_back(b);
      for (int i = 0; i < n; i++) begin
        b.data = e.data[i];
        b.keep = (i == n - 1) ? keep_for_len(len) : 32'hFFFF_FFFF;
        b.last = (i == n - 1);
        b.user = make_user(4'd0, 1'b0, 1'b1, i == n - 1, 1'b1, e.index);
        o.beats.push_back(b);
      end
      return o;
    endfunction

    // Tracker queries
    function int entries_in_use();
      return tracker.size();
    endfunction

    function bit overlaps(bit [9:0] idx, bit [31:0] seq, bit [31:0] end_seq);
      foreach (tracker[i]) begin
        if (tracker[i].index == idx && seq_before(seq, tracker[i].end_seq) &&
            seq_before(tracker[i].seq, end_seq))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function int find_start(bit [9:0] idx, bit [31:0] seq);
      foreach (tracker[i]) begin
        if (tracker[i].index == idx && tracker[i].seq == seq) return i;
      end
      return -1;
    endfunction

    // Entries drained behind gap fillers whose last replay was not sent before a cycle
    function int entries_draining(longint accept_cycle);
      int n;
      while (drains.size() > 0 && drains[0].last.sent_cycle >= 0 && drains[0].last.sent_cycle < accept_cycle)
        void'(drains.pop_front());
      n = 0;
      foreach (drains[i]) begin
        if (drains[i].last.sent_cycle < 0 || drains[i].last.sent_cycle >= accept_cycle) n += drains[i].count;
      end
      return n;
    endfunction

    // Header prediction
    function outcome_t predict(tcp_segment s, output bit [3:0] code);
      bit [9:0]   idx;
      bit [255:0] w;
      bit [8:0]   flags;
      bit [31:0]  seq;
      bit [31:0]  end_seq;
      bit [31:0]  rcv_nxt;
      bit [31:0]  edge_seq;
      int         len;
      idx = s.index();
      w = ctx[idx];
      flags = s.desc[168:160];
      seq = d_seq(s.desc);
      len = int'(d_len(s.desc));
      end_seq = d_end(s.desc);
      rcv_nxt = w[127:96];
      edge_seq = rcv_nxt + 32'(w[143:128]);
      code = 4'd0;
      if (!w[200] || w[95:0] != s.desc[95:0]) begin
        code = CODE_NO_CONN;
        return OUT_PUNT;
      end
      if (!flags[4] || (flags & 9'b1_1110_0111) != 0) begin
        code = CODE_FLAGS;
        return OUT_PUNT;
      end
      if (s.desc[209:208] >= 2) begin
        code = CODE_OPTIONS;
        return OUT_PUNT;
      end
      if (seq_before(seq, rcv_nxt) || seq_before(edge_seq, end_seq)) begin
        code = CODE_WINDOW;
        return OUT_PUNT;
      end
      if (overlaps(idx, seq, end_seq)) begin
        code = CODE_OVERLAP;
        return OUT_PUNT;
      end
      if (seq == rcv_nxt) return OUT_DELIVER;
      if (len == 0 || len > MAX_PARK_LEN) begin
        code = CODE_UNPARKABLE;
        return OUT_PUNT;
      end
      if (tracker.size() >= OOO_ENTRIES) begin
        code = CODE_FULL;
        return OUT_PUNT;
      end
      // drained entries whose replay is still to be sent may or may not be free yet
      if (full_window && s.beat_cycle.size() > 0 &&
          tracker.size() + entries_draining(s.beat_cycle[0]) >= OOO_ENTRIES)
        return OUT_EITHER;
      return OUT_PARK;
    endfunction

    // A segment, in acceptance order
    function outcome_t accept(tcp_segment s, longint cycle);
      bit [3:0]   code;
      outcome_t   outcome;
      bit         good;
      bit [9:0]   idx;
      bit [255:0] w;
      out_segment o;
      park_entry  e;
      int         at;
      int         drained;
      bit [31:0]  run_end;
      ack_event   ev;
      drain_record dr;

      idx = s.index();
      good = s.verdict();
      outcome = predict(s, code);
      count_outcome[outcome]++;
      count_code[code]++;

      case (outcome)
        OUT_PUNT: begin
          exp_punt.push_back(format_live(s, idx, code, good));
        end
        OUT_EITHER: begin
          // parked until the punt stream shows otherwise
          o = format_live(s, idx, CODE_FULL, good);
          o.either = 1'b1;
          if (good) begin
            e = new();
            e.index = idx;
            e.seq = d_seq(s.desc);
            e.end_seq = d_end(s.desc);
            e.desc = s.desc;
            foreach (s.data[i]) e.data.push_back(s.data[i]);
            e.park_cycle = cycle;
            tracker.push_back(e);
            o.entry = e;
          end
          exp_punt.push_back(o);
          undecided = o;
        end
        OUT_PARK: begin
          if (good) begin
            e = new();
            e.index = idx;
            e.seq = d_seq(s.desc);
            e.end_seq = d_end(s.desc);
            e.desc = s.desc;
            foreach (s.data[i]) e.data.push_back(s.data[i]);
            e.park_cycle = cycle;
            tracker.push_back(e);
          end else begin
            park_drops = park_drops + 16'd1;
          end
        end
        OUT_DELIVER: begin
          exp_dlv.push_back(format_live(s, idx, 4'd0, good));
          if (good) begin
            w = ctx[idx];
            // peer ack and window only from an ACK not older than the stored one
            if (!seq_before(s.desc[159:128], w[175:144])) begin
              w[175:144] = s.desc[159:128];
              w[191:176] = s.desc[191:176];
            end
            if (d_len(s.desc) != 0) begin
              run_end = d_end(s.desc);
              drained = 0;
              at = find_start(idx, run_end);
              while (at >= 0) begin
                e = tracker[at];
                tracker.delete(at);
                exp_dlv.push_back(format_replay(e, 4'd0));
                drained++;
                run_end = e.end_seq;
                at = find_start(idx, run_end);
              end
              drained_entries += drained;
              if (drained > max_run) max_run = drained;
              if (drained > 0) begin
                dr = new();
                dr.count = drained;
                dr.last = exp_dlv[exp_dlv.size() - 1];
                drains.push_back(dr);
              end
              w[127:96] = run_end;
              ev = new();
              ev.kind = EV_SEGMENT;
              ev.increment = 8'(1 + drained);
              ev.rcv_nxt = run_end;
              ev.rcv_wnd = w[143:128];
              ev.threshold = ack_threshold;
              acks.push(int'(idx), ev);
            end
            ctx[idx] = w;
          end
        end
      endcase
      return outcome;
    endfunction

    // Outcome of the undecided segment, as the design showed it
    function void resolve(bit full);
      out_segment o;
      o = undecided;
      if (o == null) return;
      undecided = null;
      o.either = 1'b0;
      if (full) begin
        either_full++;
        count_code[CODE_FULL]++;
        foreach (tracker[i]) begin
          if (tracker[i] == o.entry) begin
            tracker.delete(i);
            break;
          end
        end
      end else begin
        either_parked++;
        if (o.entry == null) park_drops = park_drops + 16'd1;
        foreach (exp_punt[i]) begin
          if (exp_punt[i] == o) begin
            exp_punt.delete(i);
            break;
          end
        end
      end
    endfunction

    // Parked entries of an index leave for the punt stream
    function void release_index(bit [9:0] idx);
      for (int i = 0; i < tracker.size(); ) begin
        if (tracker[i].index == idx) begin
          exp_release.push_back(format_replay(tracker[i], CODE_FLUSHED));
          tracker.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    // Ring commands, in the order the node takes them
    function void install(bit [9:0] idx, bit [255:0] word);
      ack_event ev;
      release_index(idx);
      ctx[idx] = word;
      ev = new();
      ev.kind = EV_INSTALL;
      ev.count = word[199:192];
      ev.rcv_nxt = word[127:96];
      ev.rcv_wnd = word[143:128];
      acks.push(int'(idx), ev);
    endfunction

    function void flush(bit [9:0] idx, bit [11:0] tag);
      ring_response r;
      ack_event     ev;
      ctx[idx][200] = 1'b0;
      release_index(idx);
      r = new();
      r.index = idx;
      r.tag = tag;
      r.data = ctx[idx];
      r.is_flush = 1'b1;
      responses.push_back(r);
      ev = new();
      ev.kind = EV_FLUSH;
      ev.response = r;
      acks.push(int'(idx), ev);
    endfunction

    function bit [31:0] register_value(bit [9:0] addr);
      case (addr)
        10'd0: return {24'h0, ack_threshold};
        10'd1: return {8'h0, ack_tick};
        10'd2: return {24'h0, age_limit};
        10'd3: return {28'h0, age_shift};
        10'd4: return {16'h0, park_drops};
        10'd5: return {19'h0, 5'(tracker.size()), 7'h0, 1'b1};
        default: return 32'h0;
      endcase
    endfunction

    function void write_reg(bit [9:0] addr, bit [31:0] value);
      case (addr)
        10'd0: ack_threshold = value[7:0];
        10'd1: ack_tick = value[23:0];
        10'd2: age_limit = value[7:0];
        10'd3: age_shift = value[3:0];
        default: ;
      endcase
    endfunction

    function void read_reg(bit [9:0] addr, bit [11:0] tag);
      ring_response r;
      r = new();
      r.index = addr;
      r.tag = tag;
      r.data = '0;
      r.data[31:0] = register_value(addr);
      r.is_flush = 1'b0;
      responses.push_back(r);
    endfunction

    // Frame as the node returns it, for a FETCH that was taken
    function ring_frame fetch(ring_frame sent);
      ring_frame    f;
      ring_response r;
      if (responses.size() == 0) return null;
      r = responses.pop_front();
      f = new();
      f.set_header(OP_FETCH, ST_TAKEN, sent.hop(), r.index, r.tag);
      for (int i = 0; i < 8; i++) f.word[i + 1] = r.data[32*i +: 32];
      return f;
    endfunction

    // Age-out seen on the punt stream: the entry it names leaves the tracker
    function park_entry take_aged(bit [9:0] idx, bit [255:0] desc);
      park_entry e;
      foreach (tracker[i]) begin
        if (tracker[i].index == idx && tracker[i].desc == desc) begin
          e = tracker[i];
          tracker.delete(i);
          return e;
        end
      end
      return null;
    endfunction
  endclass

endpackage
