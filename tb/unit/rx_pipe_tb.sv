// Unit testbench of the in-order context path, with a stand-in for the output side
`timescale 1ns/1ps

module rx_pipe_tb;
  import lapua_pkg::*;

  localparam int unsigned OOO_ENTRIES = 16;
  localparam int unsigned COUNT_W     = $clog2(OOO_ENTRIES) + 1;
  localparam longint      WATCHDOG    = 400000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         adv;
  logic         stall = 1'b0;
  logic         stall_next = 1'b0;
  logic         init_done;
  logic         acc_req = 1'b0;
  acc_op_t      acc_op = ACC_TIMER;
  logic [9:0]   acc_index = '0;
  logic [255:0] acc_wdata = '0;
  logic         acc_grant;
  logic         acc_done;
  acc_op_t      acc_done_op;
  logic [9:0]   acc_done_index;
  logic [255:0] acc_done_word;
  logic         lk3_valid;
  logic [9:0]   lk3_conn;
  logic [31:0]  lk3_seq;
  logic [31:0]  lk3_end;
  logic         lk4_valid;
  logic [9:0]   lk4_conn;
  logic [31:0]  lk4_seq;
  logic [31:0]  lk4_end;
  logic         lk_overlap = 1'b0;
  logic         lk_run_hit = 1'b0;
  logic [31:0]  lk_run_end = '0;
  logic [COUNT_W-1:0] lk_run_count = '0;
  logic         lk_free = 1'b1;
  logic         dec_valid;
  route_t       dec_route;
  logic [9:0]   dec_conn;
  logic [31:0]  dec_seq;
  logic [31:0]  dec_end;
  logic         dec_run_hit;
  logic [31:0]  dec_run_end;
  logic         res_valid;
  route_t       res_route;
  logic [9:0]   res_conn;
  logic [31:0]  res_seq;
  logic [31:0]  res_end;
  logic         res_run_hit;
  logic [31:0]  res_run_end;
  logic         res_good;
  beat_t        r10_beat;
  logic         ackreq_valid;
  logic [59:0]  ackreq_word;
  logic         am_valid;
  logic [9:0]   am_index;
  logic         am_set;
  logic [7:0]   reg_ack_threshold = 8'd3;

  assign adv = ~stall;

  rx_pipe #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .adv               (adv),
    .stall_next        (stall_next),
    .init_done         (init_done),
    .acc_req           (acc_req),
    .acc_op            (acc_op),
    .acc_index         (acc_index),
    .acc_wdata         (acc_wdata),
    .acc_grant         (acc_grant),
    .acc_done          (acc_done),
    .acc_done_op       (acc_done_op),
    .acc_done_index    (acc_done_index),
    .acc_done_word     (acc_done_word),
    .lk3_valid         (lk3_valid),
    .lk3_conn          (lk3_conn),
    .lk3_seq           (lk3_seq),
    .lk3_end           (lk3_end),
    .lk4_valid         (lk4_valid),
    .lk4_conn          (lk4_conn),
    .lk4_seq           (lk4_seq),
    .lk4_end           (lk4_end),
    .lk_overlap        (lk_overlap),
    .lk_run_hit        (lk_run_hit),
    .lk_run_end        (lk_run_end),
    .lk_run_count      (lk_run_count),
    .lk_free           (lk_free),
    .dec_valid         (dec_valid),
    .dec_route         (dec_route),
    .dec_conn          (dec_conn),
    .dec_seq           (dec_seq),
    .dec_end           (dec_end),
    .dec_run_hit       (dec_run_hit),
    .dec_run_end       (dec_run_end),
    .res_valid         (res_valid),
    .res_route         (res_route),
    .res_conn          (res_conn),
    .res_seq           (res_seq),
    .res_end           (res_end),
    .res_run_hit       (res_run_hit),
    .res_run_end       (res_run_end),
    .res_good          (res_good),
    .r10_beat          (r10_beat),
    .ackreq_valid      (ackreq_valid),
    .ackreq_word       (ackreq_word),
    .am_valid          (am_valid),
    .am_index          (am_index),
    .am_set            (am_set),
    .reg_ack_threshold (reg_ack_threshold)
  );

  // Handshakes seen at the last edge
  logic beat_taken = 1'b0;
  logic rst_before = 1'b1;
  logic acc_granted = 1'b0;

  // Failure reporting
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $display("BENCH ABORT: more than 20 errors");
      $finish;
    end
  endtask

  // Index function, written from the interface specification
  function automatic logic [9:0] hash_index(input logic [95:0] tuple);
    logic [31:0] x;
    x = tuple[31:0] ^ tuple[63:32] ^ {tuple[79:64], tuple[95:80]};
    return x[9:0] ^ x[19:10] ^ x[29:20] ^ {8'b0, x[31:30]};
  endfunction

  // Tracker stand-in: results are fixed functions of the slot
  function automatic logic f_overlap(input logic [31:0] seq, input logic [31:0] seg_end);
    return seg_end - seq == 32'd13;
  endfunction

  function automatic logic f_run_hit(input logic [31:0] seq, input logic [31:0] seg_end);
    return (seg_end[7:0] == 8'hC3) && (seg_end != seq);
  endfunction

  function automatic logic f_free(input logic [31:0] seq);
    return seq[7:0] != 8'hF0;
  endfunction

  localparam int unsigned RUN_LENGTH = 300;
  localparam int unsigned RUN_COUNT  = 2;

  always @(posedge clk) begin
    if (adv) begin
      lk_overlap   <= lk3_valid & f_overlap(lk3_seq, lk3_end);
      lk_run_hit   <= lk3_valid & f_run_hit(lk3_seq, lk3_end);
      lk_run_end   <= lk3_end + RUN_LENGTH;
      lk_run_count <= COUNT_W'(RUN_COUNT);
      lk_free      <= f_free(lk3_seq);
    end else begin
      lk_overlap   <= lk4_valid & f_overlap(lk4_seq, lk4_end);
      lk_run_hit   <= lk4_valid & f_run_hit(lk4_seq, lk4_end);
      lk_run_end   <= lk4_end + RUN_LENGTH;
      lk_run_count <= COUNT_W'(RUN_COUNT);
      lk_free      <= f_free(lk4_seq);
    end
  end

  // Stall stand-in
  int stall_percent = 0;

  always @(negedge clk) begin
    stall_next <= ($urandom_range(99) < stall_percent);
  end

  always @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Input beats
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         desc;
    int           seg;
  } in_beat_t;

  in_beat_t in_queue [$];
  int       valid_percent = 100;
  in_beat_t in_current;

  always @(negedge clk) begin
    if (!s_axis_tvalid || beat_taken) begin
      if (in_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        in_current    = in_queue.pop_front();
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= in_current.data;
        s_axis_tkeep  <= in_current.keep;
        s_axis_tlast  <= in_current.last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Segments as seen by the model
  typedef struct {
    logic [255:0] desc;
    logic         good;
    logic [9:0]   index;
    route_t       route;
    logic [3:0]   code;
    logic         drain;
    logic         modelled;
  } seg_t;

  seg_t seg_table [int];
  int   seg_count = 0;
  int   accept_order [$];

  function automatic int in_seg_of_accept();
    return accept_order.pop_front();
  endfunction

  // Model context table
  logic [255:0] model_ctx [1024];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      model_ctx[i] = '0;
    end
  end

  // Expected outputs
  typedef struct {
    route_t      route;
    logic [9:0]  conn;
    logic [31:0] seq;
    logic [31:0] seg_end;
    logic        run_hit;
    logic [31:0] run_end;
    logic        good;
    int          order;
  } dec_t;

  typedef struct {
    acc_op_t      op;
    logic [9:0]   index;
    logic [255:0] word;
  } done_t;

  dec_t        exp_dec [$];
  dec_t        exp_res [$];
  done_t       exp_done [$];
  logic [59:0] exp_ack [int][$];
  logic        exp_am [int][$];

  int count_code [16];
  int count_deliver = 0;
  int count_park = 0;
  int count_drain = 0;
  int count_bad_deliver = 0;
  int count_timer_ack = 0;
  int count_count_ack = 0;
  int count_late_commit = 0;
  int count_latency = 0;
  int count_access = 0;
  int count_paired = 0;

  // Slot records, for the forwarding cases between the lanes
  typedef struct {
    int      desc_index;
    int      acc_index;
    acc_op_t op;
    logic    paired;
    longint  edge_number;
  } slot_rec_t;

  slot_rec_t last_slot_rec = '{desc_index: -1, acc_index: -1, op: ACC_TIMER, paired: 1'b0, edge_number: -10};
  longint    adv_edges = 0;
  int        cover_access_first [3] = '{0, 0, 0};
  int        cover_segment_first [3] = '{0, 0, 0};

  // Access wait as the slot rule counts it, and descriptor acceptance
  logic   acc_outstanding = 1'b0;
  logic   acc_passed = 1'b0;
  logic   measure_eligible = 1'b0;
  int     eligible_wait = 0;
  int     max_eligible_wait = 0;
  int     burst_descs = 0;
  int     burst_grants = 0;
  longint burst_first = 0;
  longint burst_last = 0;
  int count_forward = 0;
  int count_old_ack = 0;
  int max_acc_wait = 0;
  logic measure_wait = 1'b0;
  int loop_pairs = 0;
  int count_open_wait = 0;
  logic slot_last_edge = 1'b0;

  // Prediction model, from the interface specification's table
  function automatic logic seq_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

  int segment_order = 0;
  int lookup_order = 0;
  int last_slot_conn = -1;
  longint last_slot_cycle = 0;

  task automatic model_segment(input int id);
    logic [255:0] d;
    logic [255:0] c;
    logic [9:0]   idx;
    logic [31:0]  seq;
    logic [31:0]  seg_end;
    logic [31:0]  nxt;
    logic [31:0]  edge_seq;
    logic [15:0]  len;
    logic [8:0]   flags;
    route_t       route;
    logic [3:0]   code;
    logic         run_hit;
    logic [31:0]  run_end;
    logic [8:0]   count;
    logic         good;
    dec_t         dec;

    d       = seg_table[id].desc;
    good    = seg_table[id].good;
    idx     = hash_index(d[95:0]);
    c       = model_ctx[idx];
    seq     = d[127:96];
    len     = d[207:192];
    flags   = d[168:160];
    seg_end = seq + 32'(len);
    nxt     = c[127:96];
    edge_seq = nxt + 32'(c[143:128]);
    route   = ROUTE_PUNT;
    code    = 4'd0;

    if (!c[200] || c[95:0] != d[95:0]) begin
      code = 4'd1;
    end else if (!flags[4] || flags[0] || flags[1] || flags[2] || flags[5] || flags[6] || flags[7] || flags[8]) begin
      code = 4'd2;
    end else if (d[209]) begin
      code = 4'd3;
    end else if (seq_before(seq, nxt) || seq_before(edge_seq, seg_end)) begin
      code = 4'd4;
    end else if (f_overlap(seq, seg_end)) begin
      code = 4'd6;
    end else if (seq == nxt) begin
      route = ROUTE_DELIVER;
    end else if (len == 0 || len > 2048) begin
      code = 4'd7;
    end else if (!f_free(seq)) begin
      code = 4'd5;
    end else begin
      route = ROUTE_PARK;
    end

    run_hit = (route == ROUTE_DELIVER) && (len != 0) && f_run_hit(seq, seg_end);
    run_end = seg_end + RUN_LENGTH;

    if (last_slot_conn == int'(idx) && cycle - last_slot_cycle <= 3 && route == ROUTE_DELIVER) begin
      loop_pairs++;
    end
    last_slot_conn  = int'(idx);
    last_slot_cycle = cycle;

    seg_table[id].index    = idx;
    seg_table[id].route    = route;
    seg_table[id].code     = code;
    seg_table[id].drain    = run_hit;
    seg_table[id].modelled = 1'b1;

    count_code[code]++;

    dec.route   = route;
    dec.conn    = idx;
    dec.seq     = seq;
    dec.seg_end = seg_end;
    dec.run_hit = run_hit;
    dec.run_end = run_end;
    dec.good    = good;
    dec.order   = segment_order++;
    exp_dec.push_back(dec);

    if (route == ROUTE_PARK || run_hit) begin
      exp_res.push_back(dec);
    end

    if (route == ROUTE_PARK) begin
      count_park++;
    end
    if (run_hit && good) begin
      count_drain++;
    end

    // Context update
    if (route == ROUTE_DELIVER && good) begin
      count_deliver++;

      // An ACK older than snd_una, from a reordered segment, leaves snd_una
      // and snd_wnd as they are (Lapua-TOE interface, "Header prediction",
      // "Context update"). The descriptor's copy takes the context's values
      // here, so that the two assignments below, which the ECO's bench patch
      // rewrites, stay as they are.
      if (seq_before(d[159:128], c[175:144])) begin
        d[159:128] = c[175:144];
        d[191:176] = c[191:176];
        count_old_ack++;
      end
      if (len > 96) begin
        count_late_commit++;
      end
      c[175:144] = d[159:128];
      c[191:176] = d[191:176];
      if (len != 0) begin
        c[127:96] = run_hit ? run_end : seg_end;
        count = 9'(c[199:192]) + 9'd1 + (run_hit ? 9'(RUN_COUNT) : 9'd0);
        if (count > 9'd255) begin
          count = 9'd255;
        end
        if (reg_ack_threshold != 0 && count >= 9'(reg_ack_threshold)) begin
          c[199:192] = 8'd0;
          exp_ack[int'(idx)].push_back({ACK_COUNT, c[143:128], c[127:96], idx});
          exp_am[int'(idx)].push_back(1'b0);
          count_count_ack++;
        end else begin
          c[199:192] = count[7:0];
          exp_am[int'(idx)].push_back(1'b1);
        end
      end
      model_ctx[idx] = c;
    end else if (route == ROUTE_DELIVER) begin
      count_bad_deliver++;
    end
  endtask

  task automatic model_access(input acc_op_t op, input logic [9:0] idx, input logic [255:0] wdata);
    logic [255:0] c;
    done_t        done;

    c = model_ctx[idx];
    case (op)
      ACC_INSTALL: begin
        c = wdata;
      end
      ACC_CLEAR: begin
        c[200] = 1'b0;
      end
      default: begin
        if (c[200] && c[199:192] != 0) begin
          exp_ack[int'(idx)].push_back({ACK_TIMER, c[143:128], c[127:96], idx});
          count_timer_ack++;
        end
        exp_am[int'(idx)].push_back(1'b0);
        c[199:192] = 8'd0;
      end
    endcase
    model_ctx[idx] = c;
    done.op    = op;
    done.index = idx;
    done.word  = c;
    exp_done.push_back(done);
    count_access++;
  endtask

  // Access requester
  typedef struct {
    acc_op_t      op;
    logic [9:0]   index;
    logic [255:0] wdata;
  } acc_t;

  acc_t acc_queue [$];
  int   acc_percent = 100;
  int   acc_wait = 0;

  always @(negedge clk) begin
    if (!acc_req && acc_queue.size() > 0 && !rst && $urandom_range(99) < acc_percent) begin
      acc_req   <= 1'b1;
      acc_op    <= acc_queue[0].op;
      acc_index <= acc_queue[0].index;
      acc_wdata <= acc_queue[0].wdata;
      void'(acc_queue.pop_front());
    end else if (acc_req && acc_granted) begin
      acc_req <= 1'b0;
    end
  end

  // Pipeline model of the beats, R0 to R10
  typedef struct {
    logic         valid;
    logic         desc;
    logic         last;
    logic [31:0]  keep;
    logic [255:0] data;
    int           seg;
    longint       accepted;
    logic         stalled;
  } pipe_beat_t;

  pipe_beat_t pipe [0:10];
  logic       open_segment = 1'b0;
  logic [9:0] open_index = '0;
  int         current_seg = -1;

  initial begin
    for (int k = 0; k <= 10; k++) begin
      pipe[k] = '{default: '0};
    end
  end

  // Monitor at each edge, on the values before the edge
  always @(posedge clk) begin
    logic accept;

    accept                = s_axis_tvalid && s_axis_tready;
    beat_taken <= accept;
    acc_granted           <= acc_grant;

    rst_before <= rst;
    if (rst) begin
      // tready is a flip-flop with a synchronous reset, so it falls at the
      // first edge in reset
      if (s_axis_tready && rst_before) begin
        fail("tready high in reset");
      end
    end else begin
      if ($isunknown({s_axis_tready, init_done, acc_grant, acc_done, dec_valid, res_valid, ackreq_valid, am_valid,
                      r10_beat.valid, lk3_valid, lk4_valid})) begin
        fail("control output unknown after reset");
      end
      if (s_axis_tready && !adv) begin
        fail("tready high while the pipeline holds");
      end
      if (s_axis_tready && !init_done) begin
        fail("tready high before init_done");
      end
      if (acc_grant && !init_done) begin
        fail("grant before init_done");
      end
      if (acc_grant && !acc_req) begin
        fail("grant without request");
      end
      if (acc_grant && !adv) begin
        fail("grant while the pipeline holds");
      end

      // Slot entry into R1, at most one every second advancing edge
      if (adv) begin
        logic slot_now;
        slot_now = (pipe[0].valid && pipe[0].desc) || acc_grant;
        if (slot_now && slot_last_edge) begin
          fail("slots enter R1 at two advancing edges in a row");
        end
        slot_last_edge = slot_now;
        if (pipe[0].valid && pipe[0].desc) begin
          if (acc_grant) begin
            if (hash_index(pipe[0].data[95:0]) % 4 == acc_index % 4) begin
              fail("access paired with a descriptor on its own bank");
            end
            count_paired++;
          end
          model_segment(pipe[0].seg);
        end
        if (acc_grant) begin
          if (open_segment && open_index == acc_index) begin
            fail("access granted to the index of an open segment");
          end
          model_access(acc_op, acc_index, acc_wdata);
        end

        // An access and a segment on one index in slots two edges apart
        if (slot_now) begin
          slot_rec_t rec;
          rec.desc_index  = (pipe[0].valid && pipe[0].desc) ? int'(hash_index(pipe[0].data[95:0])) : -1;
          rec.acc_index   = acc_grant ? int'(acc_index) : -1;
          rec.op          = acc_op;
          rec.paired      = acc_grant && pipe[0].valid && pipe[0].desc;
          rec.edge_number = adv_edges;
          if (adv_edges - last_slot_rec.edge_number == 2) begin
            if (last_slot_rec.paired && rec.desc_index == last_slot_rec.acc_index) begin
              cover_access_first[int'(last_slot_rec.op)]++;
            end
            if (rec.paired && last_slot_rec.desc_index >= 0 && rec.acc_index == last_slot_rec.desc_index) begin
              cover_segment_first[int'(rec.op)]++;
            end
          end
          last_slot_rec = rec;
        end
        adv_edges++;
      end

      // Wait of an access that could have been granted: not while its
      // previous access is outstanding, nor while a segment on its index is
      // open unless a descriptor has entered R1 without it meanwhile
      if (adv && acc_req && init_done && !acc_outstanding
          && (!(open_segment && open_index == acc_index) || acc_passed)) begin
        if (acc_grant) begin
          eligible_wait = 0;
        end else begin
          eligible_wait++;
          if (measure_eligible && eligible_wait > max_eligible_wait) begin
            max_eligible_wait = eligible_wait;
          end
        end
      end
      if (!acc_req || acc_grant) begin
        eligible_wait = 0;
        acc_passed    = 1'b0;
      end else if (adv && init_done && !acc_outstanding && pipe[0].valid && pipe[0].desc) begin
        acc_passed = 1'b1;
      end
      if (acc_grant) begin
        acc_outstanding = 1'b1;
        if (in_queue.size() > 0 || s_axis_tvalid) begin
          burst_grants++;
        end
      end else if (acc_done) begin
        acc_outstanding = 1'b0;
      end

      // Access wait
      if (acc_req && !acc_grant && open_segment && open_index == acc_index) begin
        count_open_wait++;
      end
      if (acc_req && !acc_grant) begin
        acc_wait++;
        if (acc_wait > max_acc_wait && measure_wait) begin
          max_acc_wait = acc_wait;
        end
      end else begin
        acc_wait = 0;
      end

      // Beat pipeline
      if (adv) begin
        for (int k = 10; k >= 1; k--) begin
          pipe[k] = pipe[k-1];
        end
        pipe[0] = '{default: '0};
        if (accept) begin
          pipe[0].valid    = 1'b1;
          pipe[0].desc     = (current_seg < 0);
          pipe[0].keep     = s_axis_tkeep;
          pipe[0].data     = s_axis_tdata;
          pipe[0].last     = s_axis_tlast;
          pipe[0].accepted = cycle + 1;
          if (current_seg < 0) begin
            burst_descs++;
            if (burst_descs == 1) begin
              burst_first = cycle;
            end
            burst_last   = cycle;
            current_seg  = in_seg_of_accept();
            open_index   = hash_index(s_axis_tdata[95:0]);
            open_segment = 1'b1;
          end
          pipe[0].seg = current_seg;
          if (s_axis_tlast) begin
            current_seg  = -1;
            open_segment = 1'b0;
          end
        end
      end else begin
        if (accept) begin
          fail("beat accepted while the pipeline holds");
        end
        for (int k = 0; k <= 10; k++) begin
          pipe[k].stalled = 1'b1;
        end
      end

      // Decisions
      if (dec_valid) begin
        if (exp_dec.size() == 0) begin
          fail("unexpected decision");
        end else begin
          dec_t e;
          e = exp_dec.pop_front();
          if (dec_route != e.route || dec_conn != e.conn || dec_seq != e.seq || dec_end != e.seg_end
              || dec_run_hit != e.run_hit || (e.run_hit && dec_run_end != e.run_end)) begin
            fail($sformatf("decision: got route %0d conn %0d seq %h end %h run %0d, expected route %0d conn %0d seq %h end %h run %0d",
                           dec_route, dec_conn, dec_seq, dec_end, dec_run_hit, e.route, e.conn, e.seq, e.seg_end, e.run_hit));
          end
        end
      end

      // Resolutions
      if (res_valid) begin
        if (exp_res.size() == 0) begin
          fail("unexpected resolution");
        end else begin
          dec_t e;
          e = exp_res.pop_front();
          if (res_route != e.route || res_conn != e.conn || res_seq != e.seq || res_end != e.seg_end
              || res_run_hit != e.run_hit || res_good != e.good || (e.run_hit && res_run_end != e.run_end)) begin
            fail($sformatf("resolution: got route %0d conn %0d good %0d, expected route %0d conn %0d good %0d",
                           res_route, res_conn, res_good, e.route, e.conn, e.good));
          end
        end
      end

      // Lookup results of a segment are registered at its R3 to R4 edge,
      // after every earlier segment's resolution
      if (adv && lk3_valid) begin
        if (exp_res.size() > 0 && exp_res[0].order < lookup_order) begin
          fail("resolution after the next segment's lookup");
        end
        lookup_order++;
      end

      // Access results
      if (acc_done) begin
        if (exp_done.size() == 0) begin
          fail("unexpected acc_done");
        end else begin
          done_t e;
          e = exp_done.pop_front();
          if (acc_done_op != e.op || acc_done_index != e.index || acc_done_word != e.word) begin
            fail($sformatf("acc_done: got op %0d index %0d word %h, expected op %0d index %0d word %h",
                           acc_done_op, acc_done_index, acc_done_word, e.op, e.index, e.word));
          end
        end
      end

      // ACK requests and ACK-pending updates
      if (ackreq_valid) begin
        int idx;
        idx = int'(ackreq_word[9:0]);
        if (!exp_ack.exists(idx) || exp_ack[idx].size() == 0) begin
          fail($sformatf("unexpected ACK request %h", ackreq_word));
        end else begin
          logic [59:0] e;
          e = exp_ack[idx].pop_front();
          if (e != ackreq_word) begin
            fail($sformatf("ACK request: got %h, expected %h", ackreq_word, e));
          end
        end
      end
      if (am_valid) begin
        int idx;
        idx = int'(am_index);
        if (!exp_am.exists(idx) || exp_am[idx].size() == 0) begin
          fail($sformatf("unexpected ACK-pending update for %0d", am_index));
        end else begin
          logic e;
          e = exp_am[idx].pop_front();
          if (e != am_set) begin
            fail($sformatf("ACK-pending update for %0d: got %0d, expected %0d", am_index, am_set, e));
          end
        end
      end
    end
  end


  // R10 check after each edge
  always @(negedge clk) begin
    if (!rst) begin
      pipe_beat_t e;
      e = pipe[10];
      if (r10_beat.valid != e.valid) begin
        fail($sformatf("R10 valid %0d, expected %0d", r10_beat.valid, e.valid));
      end else if (e.valid) begin
        seg_t s;
        s = seg_table[e.seg];
        if (r10_beat.desc != e.desc || r10_beat.last != e.last || r10_beat.keep != e.keep || r10_beat.data != e.data) begin
          fail($sformatf("R10 beat of segment %0d differs", e.seg));
        end
        if (r10_beat.route != s.route) begin
          fail($sformatf("R10 route %0d, expected %0d (segment %0d)", r10_beat.route, s.route, e.seg));
        end
        if (r10_beat.code != ((e.desc && s.route == ROUTE_PUNT) ? s.code : 4'd0)) begin
          fail($sformatf("R10 code %0d, expected %0d", r10_beat.code, s.code));
        end
        if (r10_beat.index != (e.desc ? s.index : 10'd0)) begin
          fail("R10 index");
        end
        if (r10_beat.drain_follows != s.drain) begin
          fail("R10 drain_follows");
        end
        if (r10_beat.verdict != e.last || r10_beat.good != (e.last && s.good)) begin
          fail($sformatf("R10 verdict %0d good %0d, expected good %0d (segment %0d)", r10_beat.verdict, r10_beat.good, s.good, e.seg));
        end
        if (!e.stalled) begin
          if (cycle - e.accepted != 10) begin
            fail($sformatf("beat latency %0d to R10", cycle - e.accepted));
          end
          count_latency++;
        end
      end
    end
  end

  // Segment generation
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] s;
    s = 17'(a) + 17'(b);
    return s[15:0] + 16'(s[16]);
  endfunction

  typedef enum int {
    LEN_OK,
    LEN_SHORT,
    LEN_LONG,
    LEN_KEEP
  } len_fault_t;

  task automatic send_segment(input logic [95:0] tuple, input logic [31:0] seq, input logic [15:0] len,
                              input logic [8:0] flags, input logic [1:0] opt, input logic good_sum,
                              input len_fault_t fault);
    logic [255:0] desc;
    logic [15:0]  sum;
    int           beats;
    int           sent_beats;
    in_beat_t     payload [$];
    in_beat_t     b;
    logic         good;
    int           id;

    beats = (int'(len) + 31) / 32;
    if (beats == 0 && fault != LEN_OK) begin
      fault = LEN_LONG;
    end
    sent_beats = beats;
    if (fault == LEN_SHORT) begin
      sent_beats = beats - 1;
    end else if (fault == LEN_LONG) begin
      sent_beats = beats + 1;
    end

    // Payload with random bytes beyond tkeep, summed as the receiver sees it
    sum = 16'd0;
    for (int k = 0; k < sent_beats; k++) begin
      int bytes;
      b.desc = 1'b0;
      b.last = (k == sent_beats - 1);
      for (int w = 0; w < 8; w++) begin
        b.data[32*w +: 32] = $urandom();
      end
      bytes = (k == beats - 1 && (int'(len) % 32) != 0) ? (int'(len) % 32) : 32;
      if (k >= beats) begin
        bytes = 32;
      end
      if (fault == LEN_KEEP && b.last) begin
        bytes = (bytes == 32) ? 31 : bytes + 1;
      end
      for (int j = 0; j < 32; j++) begin
        b.keep[j] = (j < bytes);
      end
      for (int i = 0; i < 16; i++) begin
        logic [15:0] word;
        word[15:8] = b.keep[2*i] ? b.data[16*i +: 8] : 8'd0;
        word[7:0]  = b.keep[2*i+1] ? b.data[16*i+8 +: 8] : 8'd0;
        sum = ones_add(sum, word);
      end
      payload.push_back(b);
    end

    desc = '0;
    for (int w = 0; w < 8; w++) begin
      desc[32*w +: 32] = $urandom();
    end
    desc[95:0]    = tuple;
    desc[127:96]  = seq;
    desc[168:160] = flags;
    desc[207:192] = len;
    desc[209:208] = opt;
    desc[239:224] = good_sum ? ~sum : (~sum ^ 16'h0100);
    good = good_sum && fault == LEN_OK;

    id = seg_count++;
    seg_table[id] = '{desc: desc, good: good, index: '0, route: ROUTE_NONE, code: '0, drain: 1'b0, modelled: 1'b0};
    accept_order.push_back(id);

    b.data = desc;
    b.keep = '1;
    b.desc = 1'b1;
    b.last = (sent_beats == 0);
    b.seg  = id;
    in_queue.push_back(b);
    for (int k = 0; k < payload.size(); k++) begin
      payload[k].seg = id;
      in_queue.push_back(payload[k]);
    end
  endtask

  // Connections
  logic [95:0] conn_tuple [10];
  logic [31:0] conn_next [10];
  logic [15:0] conn_window [10];

  function automatic logic [255:0] install_word(input int n, input logic [31:0] rcv_nxt, input logic [15:0] wnd);
    logic [255:0] w;
    w = '0;
    w[95:0]    = conn_tuple[n];
    w[127:96]  = rcv_nxt;
    w[143:128] = wnd;
    w[175:144] = $urandom();
    w[200]     = 1'b1;
    w[255:201] = {$urandom(), $urandom()};
    return w;
  endfunction

  task automatic request(input acc_op_t op, input logic [9:0] idx, input logic [255:0] wdata);
    acc_queue.push_back('{op: op, index: idx, wdata: wdata});
  endtask

  task automatic install(input int n, input logic [31:0] rcv_nxt, input logic [15:0] wnd);
    conn_next[n]   = rcv_nxt;
    conn_window[n] = wnd;
    request(ACC_INSTALL, hash_index(conn_tuple[n]), install_word(n, rcv_nxt, wnd));
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 30) begin
      @(posedge clk);
      if (in_queue.size() == 0 && !s_axis_tvalid && acc_queue.size() == 0 && !acc_req) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // In-order data segment on connection n
  localparam logic [8:0] FLAGS_ACK = 9'h010;
  localparam logic [8:0] FLAGS_PSH = 9'h018;

  task automatic send_next(input int n, input logic [15:0] len);
    logic [31:0] seq;
    // The tracker stand-in reports an overlap for 13 bytes
    if (len == 16'd13) begin
      len = 16'd14;
    end
    seq = conn_next[n];
    send_segment(conn_tuple[n], seq, len, FLAGS_PSH, 2'd0, 1'b1, LEN_OK);
    conn_next[n] = seq + 32'(len);
    if (f_run_hit(seq, seq + 32'(len)) && len != 0) begin
      conn_next[n] = seq + 32'(len) + RUN_LENGTH;
    end
  endtask

  // Reset in mid-traffic: the bench drops what was in flight
  task automatic mid_reset();
    int cycles;
    @(negedge clk);
    rst = 1'b1;
    repeat (6) @(negedge clk);
    #0.1;
    in_queue.delete();
    accept_order.delete();
    acc_queue.delete();
    s_axis_tvalid = 1'b0;
    acc_req       = 1'b0;
    exp_dec.delete();
    exp_res.delete();
    exp_done.delete();
    exp_ack.delete();
    exp_am.delete();
    for (int i = 0; i < 1024; i++) begin
      model_ctx[i] = '0;
    end
    for (int k = 0; k <= 10; k++) begin
      pipe[k] = '{default: '0};
    end
    current_seg    = -1;
    open_segment   = 1'b0;
    segment_order  = 0;
    lookup_order   = 0;
    slot_last_edge = 1'b0;
    rst = 1'b0;

    // An access in the first cycle after reset waits for the sweep
    install(0, 32'd5000, 16'd4000);
    cycles = 0;
    while (!init_done) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    if (cycles != 256) begin
      fail($sformatf("init sweep after a reset in traffic took %0d cycles", cycles));
    end
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG * 1ns);
    $display("BENCH ABORT: watchdog expired");
    $finish;
  end

  // Test sequence
  int init_cycles;

  initial begin
    int seed;
    int phase_cycles;
    longint phase_start;

    int threshold;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("threshold=%d", threshold)) begin
      reg_ack_threshold = 8'(threshold);
    end

    conn_tuple[0] = {16'h0050, 16'h1234, 32'h0A000002, 32'h0A000001};
    conn_tuple[1] = {16'h01BB, 16'hD431, 32'hAC100001, 32'hC0A80A0B};
    for (int n = 2; n < 8; n++) begin
      conn_tuple[n] = {$urandom(), $urandom(), $urandom()};
    end

    // Connections 4 to 7 share the bank of connection 0, on distinct indexes
    for (int n = 4; n < 8; n++) begin
      logic distinct;
      distinct = 1'b0;
      while (!distinct) begin
        conn_tuple[n] = {$urandom(), $urandom(), $urandom()};
        distinct = (hash_index(conn_tuple[n]) & 10'h3) == (hash_index(conn_tuple[0]) & 10'h3);
        for (int m = 0; m < n; m++) begin
          if (hash_index(conn_tuple[m]) == hash_index(conn_tuple[n])) begin
            distinct = 1'b0;
          end
        end
      end
    end

    // Connections 8 and 9 on banks 2 and 3, on distinct indexes
    for (int n = 8; n < 10; n++) begin
      logic distinct;
      distinct = 1'b0;
      while (!distinct) begin
        conn_tuple[n] = {$urandom(), $urandom(), $urandom()};
        distinct = (hash_index(conn_tuple[n]) & 10'h3) == 10'(n - 6);
        for (int m = 0; m < n; m++) begin
          if (hash_index(conn_tuple[m]) == hash_index(conn_tuple[n])) begin
            distinct = 1'b0;
          end
        end
      end
    end

    // Index function on two fixed tuples
    if (hash_index(conn_tuple[0]) != 10'h070 || hash_index(conn_tuple[1]) != 10'h279) begin
      fail("index function of the fixed tuples");
    end

    // Reset and init sweep
    repeat (5) @(posedge clk);
    #0.2 rst = 1'b0;
    init_cycles = 0;
    while (!init_done) begin
      @(posedge clk);
      #0.1;
      init_cycles++;
      if (s_axis_tready) begin
        fail("tready high during the init sweep");
      end
      if (init_cycles > 400) begin
        fail("init sweep does not end");
        break;
      end
    end
    if (init_cycles != 256) begin
      fail($sformatf("init sweep took %0d cycles", init_cycles));
    end
    @(posedge clk);
    #0.1;
    if (!s_axis_tready) begin
      fail("tready low after the init sweep");
    end

    // Uninstalled connections are punted
    send_segment(conn_tuple[0], 32'd1000, 16'd64, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[1], 32'd1000, 16'd0, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    wait_idle();

    // Installs
    install(0, 32'd1000, 16'd8000);
    install(1, 32'hFFFF_FF00, 16'd60000);
    for (int n = 2; n < 10; n++) begin
      install(n, $urandom(), 16'd30000);
    end
    wait_idle();

    // An access on an idle input is granted within a few cycles
    begin
      longint requested;
      request(ACC_TIMER, hash_index(conn_tuple[2]), '0);
      requested = cycle;
      while (!acc_granted) begin
        @(posedge clk);
      end
      if (cycle - requested > 5) begin
        fail($sformatf("access on an idle input waited %0d cycles", cycle - requested));
      end
      wait_idle();
    end

    // Punt codes, in table order
    send_segment(conn_tuple[0], 32'd1000, 16'd10, FLAGS_ACK | 9'h002, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd1000, 16'd10, 9'h008, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd1000, 16'd10, FLAGS_ACK | 9'h100, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd1000, 16'd10, FLAGS_ACK, 2'd2, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd999, 16'd10, FLAGS_ACK, 2'd1, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd1000 + 32'd7990, 16'd11, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd1100, 16'd13, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd1000, 16'd13, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd1100, 16'd0, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[1], 32'hFFFF_FF00 + 32'd100, 16'd3000, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'h0000_05F0, 16'd40, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    send_segment(conn_tuple[0], 32'd2000, 16'd40, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    // end exactly at the window edge is inside
    send_segment(conn_tuple[0], 32'd1000 + 32'd7990, 16'd10, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    wait_idle();

    // Wrap of the sequence space on connection 1
    send_next(1, 16'd200);
    send_next(1, 16'd100);
    wait_idle();

    // Back-to-back segments on one connection, no stalls
    for (int k = 0; k < 12; k++) begin
      send_next(0, 16'd32);
    end
    for (int k = 0; k < 6; k++) begin
      send_next(0, 16'd0);
      send_next(0, 16'd20);
    end
    wait_idle();

    // Drain claim: a delivered segment that ends where a run starts
    send_next(0, 16'(32'h1C3 - (conn_next[0] & 32'hFF)));
    send_next(0, 16'd64);
    wait_idle();

    // Checksum and length verdicts
    send_segment(conn_tuple[2], conn_next[2], 16'd100, FLAGS_ACK, 2'd0, 1'b0, LEN_OK);
    send_segment(conn_tuple[2], conn_next[2], 16'd100, FLAGS_ACK, 2'd0, 1'b1, LEN_SHORT);
    send_segment(conn_tuple[2], conn_next[2], 16'd100, FLAGS_ACK, 2'd0, 1'b1, LEN_LONG);
    send_segment(conn_tuple[2], conn_next[2], 16'd100, FLAGS_ACK, 2'd0, 1'b1, LEN_KEEP);
    send_segment(conn_tuple[2], conn_next[2], 16'd64, FLAGS_ACK, 2'd0, 1'b1, LEN_KEEP);
    send_segment(conn_tuple[2], conn_next[2], 16'd0, FLAGS_ACK, 2'd0, 1'b0, LEN_OK);
    send_segment(conn_tuple[2], conn_next[2] + 32'd500, 16'd100, FLAGS_ACK, 2'd0, 1'b0, LEN_OK);
    send_next(2, 16'd100);
    send_next(2, 16'd1);
    send_next(2, 16'd2048);
    wait_idle();

    // An access to the index of a long segment waits for its last beat
    send_next(3, 16'd1024);
    request(ACC_TIMER, hash_index(conn_tuple[3]), '0);
    send_next(3, 16'd32);
    wait_idle();
    send_next(3, 16'd1024);
    request(ACC_CLEAR, hash_index(conn_tuple[3]), '0);
    send_next(3, 16'd32);
    wait_idle();
    install(3, conn_next[3], 16'd30000);
    send_next(3, 16'd512);
    request(ACC_TIMER, hash_index(conn_tuple[3]), '0);
    request(ACC_TIMER, hash_index(conn_tuple[4]), '0);
    send_next(3, 16'd64);
    wait_idle();

    // Full rate with accesses: four connections, three of them in one bank
    measure_wait = 1'b1;
    phase_start  = cycle;
    for (int k = 0; k < 200; k++) begin
      int n;
      n = (k % 4 == 1) ? 1 : (k % 4 == 0) ? 0 : 2 + (k % 4);
      send_next(n, 16'd32);
      if (k % 25 == 0) begin
        request(ACC_TIMER, hash_index(conn_tuple[(k / 25) % 8]), '0);
      end
    end
    while (in_queue.size() > 0 || s_axis_tvalid) begin
      @(posedge clk);
    end
    phase_cycles = int'(cycle - phase_start);
    $display("400 beats with 8 accesses at full rate took %0d cycles", phase_cycles);
    if (phase_cycles > 440) begin
      fail("full-rate throughput below one segment every two cycles");
    end
    wait_idle();

    measure_wait = 1'b0;

    // One bank at full rate, short segments mixed with late verdicts
    for (int k = 0; k < 300; k++) begin
      int n;
      n = (k % 5 == 4) ? 0 : 4 + (k % 5);
      send_next(n, (k % 7 == 3) ? 16'd200 : 16'd32);
      if (k % 30 == 0) begin
        request(ACC_TIMER, hash_index(conn_tuple[4 + (k / 30) % 4]), '0);
      end
    end
    wait_idle();

    // Minimum-size segments over four banks with accesses flowing: no
    // descriptor slot is given up
    begin
      int four [4];
      int grants;
      four = '{0, 1, 8, 9};
      burst_descs  = 0;
      burst_grants = 0;
      for (int k = 0; k < 400; k++) begin
        send_next(four[k % 4], 16'd32);
      end
      for (int k = 0; k < 90; k++) begin
        case (k % 4)
          0: install(3, conn_next[3], 16'd30000);
          1: request(ACC_TIMER, hash_index(conn_tuple[four[(k / 4) % 4]]), '0);
          2: request(ACC_CLEAR, hash_index(conn_tuple[2]), '0);
          default: request(ACC_TIMER, hash_index(conn_tuple[$urandom_range(9)]), '0);
        endcase
      end
      while (in_queue.size() > 0 || s_axis_tvalid) begin
        @(posedge clk);
      end
      grants = burst_grants;
      $display("four banks: %0d segments in %0d cycles with %0d accesses granted", burst_descs,
               burst_last - burst_first, grants);
      if (burst_descs != 400 || burst_last - burst_first != 2 * (longint'(burst_descs) - 1)) begin
        fail("minimum-size segments over four banks lost a descriptor slot to an access");
      end
      if (grants < 50) begin
        fail("too few accesses during the four-bank burst");
      end
      wait_idle();
      install(2, conn_next[2], 16'd30000);
      wait_idle();
    end

    // Four connections rotating in one bank with accesses on that bank: each
    // access waits at most 16 counted cycles plus the way to a descriptor
    // position, and costs at most one descriptor slot
    begin
      int one [4];
      int grants;
      one = '{0, 4, 5, 6};
      burst_descs       = 0;
      burst_grants      = 0;
      max_eligible_wait = 0;
      measure_eligible  = 1'b1;
      for (int k = 0; k < 400; k++) begin
        send_next(one[k % 4], 16'd32);
      end
      for (int k = 0; k < 24; k++) begin
        case (k % 3)
          0: request(ACC_TIMER, hash_index(conn_tuple[7]), '0);
          1: request(ACC_TIMER, hash_index(conn_tuple[one[(k / 3) % 4]]), '0);
          default: install(7, conn_next[7], 16'd30000);
        endcase
      end
      while (in_queue.size() > 0 || s_axis_tvalid) begin
        @(posedge clk);
      end
      grants = burst_grants;
      measure_eligible = 1'b0;
      $display("one bank: %0d segments in %0d cycles with %0d accesses granted, longest counted wait %0d",
               burst_descs, burst_last - burst_first, grants, max_eligible_wait);
      if (burst_last - burst_first > 2 * (longint'(burst_descs) - 1) + 2 * grants) begin
        fail("accesses in one bank cost more than one descriptor slot each");
      end
      if (grants < 20) begin
        fail("accesses in one bank were not granted during the burst");
      end
      if (max_eligible_wait > 20) begin
        fail($sformatf("access in one bank waited %0d counted cycles", max_eligible_wait));
      end
      wait_idle();
    end

    // Full-size segments over four banks, each access requested on the index
    // of the open segment: it waits for that segment's last beat, which the
    // 16-cycle count leaves out, and then rides with the next descriptor
    begin
      int four [4];
      int grants;
      four = '{0, 1, 8, 9};
      burst_descs  = 0;
      burst_grants = 0;
      for (int k = 0; k < 24; k++) begin
        send_next(four[k % 4], 16'd2048);
      end
      for (int k = 0; k < 16; k++) begin
        while (!(open_segment && !acc_req && acc_queue.size() == 0 && !acc_outstanding)) begin
          @(posedge clk);
        end
        request(ACC_TIMER, open_index, '0);
        repeat (40) @(posedge clk);
      end
      while (in_queue.size() > 0 || s_axis_tvalid) begin
        @(posedge clk);
      end
      grants = burst_grants;
      $display("full size: %0d segments in %0d cycles with %0d accesses granted", burst_descs,
               burst_last - burst_first, grants);
      if (burst_descs != 24 || burst_last - burst_first != 65 * (longint'(burst_descs) - 1)) begin
        fail("full-size segments lost a descriptor position to an access");
      end
      if (grants < 16) begin
        fail("accesses on the open segment's index were not granted during the burst");
      end
      wait_idle();
    end

    // Full-size segments back to back on one connection, an access on its
    // index: it gets in at the end of the second segment
    begin
      int descs_before;
      int waited;
      for (int k = 0; k < 6; k++) begin
        send_next(0, 16'd2048);
      end
      while (!open_segment) begin
        @(posedge clk);
      end
      descs_before = burst_descs;
      request(ACC_TIMER, hash_index(conn_tuple[0]), '0);
      while (!acc_granted) begin
        @(posedge clk);
      end
      waited = burst_descs - descs_before;
      $display("one connection, full size: the access waited for %0d descriptors", waited);
      if (waited > 2) begin
        fail("an access on the index of back-to-back segments waited beyond the next segment");
      end
      wait_idle();
    end

    // Same-index forwarding between the lanes. Connections 1 and 8 alternate
    // on two banks at full rate, so an access on connection 1 rides with a
    // descriptor of connection 8, two edges behind one segment of its index
    // and two edges ahead of the next.
    begin
      logic [31:0] far;
      acc_op_t     ops [5];

      // INSTALL: segments of connection 1 carry the installed rcv_nxt, so
      // they are punted before it and delivered after it
      far = conn_next[1] + 32'd100000;
      for (int k = 0; k < 40; k++) begin
        send_next(8, 16'd32);
        send_segment(conn_tuple[1], far, 16'd0, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
      end
      repeat (12) @(posedge clk);
      install(1, far, 16'd30000);
      wait_idle();

      // TIMER and CLEAR between data segments
      for (int k = 0; k < 60; k++) begin
        send_next(8, 16'd32);
        send_next(1, 16'd32);
      end
      ops = '{ACC_TIMER, ACC_TIMER, ACC_INSTALL, ACC_TIMER, ACC_CLEAR};
      foreach (ops[j]) begin
        repeat (12) @(posedge clk);
        if (ops[j] == ACC_INSTALL) begin
          request(ACC_INSTALL, hash_index(conn_tuple[1]), install_word(1, 32'd0, 16'd30000));
        end else begin
          request(ops[j], hash_index(conn_tuple[1]), '0);
        end
        while (acc_queue.size() > 0 || acc_req) begin
          @(posedge clk);
        end
      end
      wait_idle();
      install(1, conn_next[1], 16'd30000);
      wait_idle();
      $display("access lane two edges ahead of a segment of its index: TIMER %0d, INSTALL %0d, CLEAR %0d",
               cover_access_first[ACC_TIMER], cover_access_first[ACC_INSTALL], cover_access_first[ACC_CLEAR]);
      $display("access lane two edges behind a segment of its index: TIMER %0d, INSTALL %0d, CLEAR %0d",
               cover_segment_first[ACC_TIMER], cover_segment_first[ACC_INSTALL], cover_segment_first[ACC_CLEAR]);
      if (cover_access_first[ACC_INSTALL] == 0 || cover_access_first[ACC_TIMER] == 0
          || cover_segment_first[ACC_CLEAR] == 0 || cover_segment_first[ACC_TIMER] == 0) begin
        fail("a forwarding case between the lanes was not reached");
      end
    end

    // ACK count saturation with the threshold off, read back by a flush
    begin
      logic [7:0] threshold_before;
      threshold_before  = reg_ack_threshold;
      reg_ack_threshold = 8'd0;
      for (int k = 0; k < 140; k++) begin
        send_next(5, 16'd1);
        if (f_run_hit(conn_next[5] - 1, conn_next[5])) begin
          send_next(5, 16'd1);
        end
        send_next(5, 16'd0);
        send_next(5, 16'd2);
      end
      wait_idle();
      request(ACC_CLEAR, hash_index(conn_tuple[5]), '0);
      wait_idle();
      if (model_ctx[hash_index(conn_tuple[5])][199:192] != 8'd255) begin
        fail($sformatf("saturation run reached %0d, fast path %0d", model_ctx[hash_index(conn_tuple[5])][199:192],
                       model_ctx[hash_index(conn_tuple[5])][200]));
      end
      install(5, conn_next[5], 16'd30000);
      wait_idle();
      reg_ack_threshold = threshold_before;
    end

    // Random traffic with stalls, gaps and accesses
    stall_percent = 20;
    valid_percent = 70;
    acc_percent   = 50;
    for (int k = 0; k < 1500; k++) begin
      int n;
      int pick;
      logic [15:0] len;
      n    = $urandom_range(7);
      pick = $urandom_range(99);
      case ($urandom_range(5))
        0: len = 16'd0;
        1: len = 16'($urandom_range(1, 32));
        2: len = 16'($urandom_range(33, 200));
        3: len = 16'($urandom_range(200, 2100));
        default: len = 16'(32 * $urandom_range(1, 4));
      endcase
      if (pick < 60) begin
        send_next(n, len);
      end else if (pick < 68) begin
        send_segment(conn_tuple[n], conn_next[n], len, FLAGS_ACK, 2'd0, 1'b0, LEN_OK);
      end else if (pick < 72) begin
        send_segment(conn_tuple[n], conn_next[n], len, FLAGS_ACK, 2'd0, 1'b1, len_fault_t'($urandom_range(1, 3)));
      end else if (pick < 85) begin
        send_segment(conn_tuple[n], conn_next[n] + $urandom_range(1, 3000), len, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
      end else if (pick < 90) begin
        send_segment(conn_tuple[n], $urandom(), len, 9'($urandom()), 2'($urandom()), 1'b1, LEN_OK);
      end else if (pick < 96) begin
        request(ACC_TIMER, hash_index(conn_tuple[$urandom_range(7)]), '0);
        send_next(n, len);
      end else if (pick < 97) begin
        request(ACC_CLEAR, hash_index(conn_tuple[n]), '0);
        send_next(n, len);
      end else begin
        install(n, $urandom(), 16'($urandom_range(100, 65535)));
      end
      while (in_queue.size() > 40) begin
        @(posedge clk);
      end
    end
    // Reset in mid-traffic, then traffic again
    for (int k = 0; k < 30; k++) begin
      send_next(k % 4, 16'd100);
    end
    repeat (40) @(posedge clk);
    mid_reset();
    send_segment(conn_tuple[1], conn_next[1], 16'd40, FLAGS_ACK, 2'd0, 1'b1, LEN_OK);
    for (int k = 0; k < 20; k++) begin
      send_next(0, 16'd40);
    end
    wait_idle();
    stall_percent = 0;
    repeat (50) @(posedge clk);

    // Results
    if (exp_dec.size() != 0 || exp_res.size() != 0 || exp_done.size() != 0) begin
      fail($sformatf("outputs missing: %0d decisions, %0d resolutions, %0d accesses",
                     exp_dec.size(), exp_res.size(), exp_done.size()));
    end
    foreach (exp_ack[i]) begin
      if (exp_ack[i].size() != 0) begin
        fail($sformatf("ACK requests missing for %0d", i));
      end
    end
    foreach (exp_am[i]) begin
      if (exp_am[i].size() != 0) begin
        fail($sformatf("ACK-pending updates missing for %0d", i));
      end
    end
    for (int code = 1; code <= 7; code++) begin
      $display("punt code %0d: %0d", code, count_code[code]);
      if (count_code[code] == 0) begin
        fail($sformatf("punt code %0d never seen", code));
      end
    end
    $display("delivered good %0d, delivered bad %0d, parked %0d, drains %0d", count_deliver, count_bad_deliver, count_park, count_drain);
    $display("COUNT requests %0d, TIMER requests %0d, accesses %0d (%0d paired), longest access wait at full rate %0d",
             count_count_ack, count_timer_ack, count_access, count_paired, max_acc_wait);
    $display("delivered with the verdict after R6 %0d, cycles an access waited for an open segment %0d",
             count_late_commit, count_open_wait);
    $display("back-to-back delivered pairs on one connection %0d, beats checked for latency %0d", loop_pairs, count_latency);
    if (count_deliver < 100 || count_park < 5 || count_drain < 1 || count_bad_deliver < 3
        || (reg_ack_threshold != 0 && reg_ack_threshold <= 20 && count_count_ack < 10)
        || (reg_ack_threshold != 1 && count_timer_ack < 1) || loop_pairs < 10 || count_late_commit < 20
        || count_open_wait < 10 || count_latency < 100) begin
      fail("coverage of the run too low");
    end
    if (max_acc_wait > 24) begin
      fail("access waited too long");
    end
    $display("delivered with an ACK older than snd_una %0d", count_old_ack);
    if (count_old_ack < 10) begin
      fail("too few delivered segments with an ACK older than snd_una");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
