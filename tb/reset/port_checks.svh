  // Port rules around the two resets, judged in every run from rst_n, ring_rst_n and the ports

  // Samples of each reset at the last four edges of its clock, bit 0 the latest. The synchronized
  // reset rises after the second edge that samples a reset low, and falls after the second edge
  // that samples it high again.
  bit [3:0] rst_hist = 4'b0000;
  bit [3:0] ring_rst_hist = 4'b0000;
  longint   rst_last_low = 0;
  longint   rst_first_low = 0;
  bit       rst_was_high = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && rst_was_high) rst_first_low = cyc;
    if (!rst_n) rst_last_low = cyc;
    rst_was_high = rst_n;
    rst_hist <= {rst_hist[2:0], rst_n};
  end

  always @(posedge ring_clk) ring_rst_hist <= {ring_rst_hist[2:0], ring_rst_n};

  // The parser leaves reset one edge after rst_n, the host queue once the block's own reset is over
  function automatic bit parser_in_reset();
    return !rst_n || !rst_hist[0];
  endfunction

  function automatic bit host_in_reset();
    return !rst_n || (rst_hist[2:0] != 3'b111);
  endfunction

  // clk side: from the first cycle of the synchronized reset (after the second edge that samples
  // rst_n low), s_axis_tready stays low through the 256-cycle sweep and every m_*_tvalid through
  // the reset
  int sweep_edges_required = 256;

  always @(posedge clk) begin
    if (rst_first_low != 0 && cyc - rst_first_low >= 2 && cyc - rst_last_low <= 2 + longint'(sweep_edges_required)) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready %0b %0d edges after rst_n was last low, inside the reset or its sweep",
                       s_axis_tready, cyc - rst_last_low));
      if (cyc - rst_last_low <= 3 && (m_dlv_tvalid !== 1'b0 || m_punt_tvalid !== 1'b0 || m_ack_tvalid !== 1'b0))
        fail($sformatf("m_* tvalid %0b%0b%0b while the clk side is in reset", m_dlv_tvalid, m_punt_tvalid,
                       m_ack_tvalid));
    end
  end

  // AXI4-Stream checkers of the east streams. The host queue is reset with the block: it forgets
  // a cut segment and takes a descriptor first. (The west port's rule is the tready check above,
  // and the bench's parser starts over with a new segment after a reset.)
  bit         east_open[2];
  bit         east_offer[3];
  axis_beat_t east_prev[2];
  bit [59:0]  east_prev_ack;
  int         east_cut[2];

  always @(posedge clk) begin
    axis_beat_t b[2];
    bit         v[3];
    bit         r[3];
    string      name[3] = '{"m_dlv", "m_punt", "m_ack"};
    b[0] = '{data: m_dlv_tdata, keep: m_dlv_tkeep, last: m_dlv_tlast, user: m_dlv_tuser};
    b[1] = '{data: m_punt_tdata, keep: m_punt_tkeep, last: m_punt_tlast, user: m_punt_tuser};
    v = '{m_dlv_tvalid, m_punt_tvalid, m_ack_tvalid};
    r = '{m_dlv_tready, m_punt_tready, m_ack_tready};
    if (host_in_reset()) begin
      for (int s = 0; s < 2; s++) begin
        if (east_open[s]) east_cut[s]++;
        east_open[s] = 1'b0;
      end
      east_offer = '{1'b0, 1'b0, 1'b0};
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (east_offer[s] && v[s] !== 1'b1) fail($sformatf("%s: tvalid withdrawn from a beat on offer", name[s]));
        else if (east_offer[s] && s < 2 && b[s] != east_prev[s]) fail($sformatf("%s: beat changed while on offer", name[s]));
        else if (east_offer[s] && s == 2 && m_ack_tdata != east_prev_ack) fail("m_ack: word changed while on offer");
        east_offer[s] = v[s] && !r[s];
      end
      for (int s = 0; s < 2; s++) begin
        if (v[s] && r[s]) begin
          if (!east_open[s] && !b[s].user[4])
            fail($sformatf("%s: segment starts with a beat that is not a descriptor (tuser %05h)", name[s], b[s].user));
          if (east_open[s] && b[s].user[4])
            fail($sformatf("%s: descriptor beat inside a segment (tuser %05h)", name[s], b[s].user));
          if (b[s].user[6] != b[s].last)
            fail($sformatf("%s: verdict flag %0b on a beat with tlast %0b", name[s], b[s].user[6], b[s].last));
          east_open[s] = !b[s].last;
        end
      end
      east_prev = b;
      east_prev_ack = m_ack_tdata;
    end
  end

  // Ring side. At each ring edge the node either is in reset (a low sample two edges before),
  // waits for the next frame marker after its reset, or forwards ring_i one cycle later.
  bit        ri_prev_valid;
  bit        ri_prev_sof;
  bit [31:0] ri_prev_data;
  bit        ri_in_open = 1'b0;
  int        ri_in_pos;
  bit        ri_prev_tail = 1'b0;
  bit        ro_fetch_taken = 1'b0;
  bit        marker_wait = 1'b1;
  bit        marker_wait_prev = 1'b1;
  int        ring_edges = 0;
  int        ring_forward_errors = 0;

  // The bench's model of the next ring node: a frame is a header and eight words in consecutive
  // valid cycles; only such frames are taken, and every word on ring_o must belong to one
  typedef struct {
    ring_frame frame;
    bit [31:0] sent_header;
    real       seen_ns;
    longint    seen_edge;  // ring_cyc of the edge at which the node took the header in
  } next_frame_t;

  bit          nn_open = 1'b0;
  int          nn_pos;
  next_frame_t nn_cur;
  next_frame_t nn_rx_q[$];
  bit          nn_collect = 1'b0;
  int          nn_cut = 0;
  int          nn_partial = 0;

  function automatic void ring_rule_fail(string msg);
    ring_forward_errors++;
    fail(msg);
    if (errors > errors_shown && ring_forward_errors <= 5) $display("[%0d] ERROR: %s", cyc, msg);
  endfunction

  always @(posedge ring_clk) begin
    bit        up;
    bit        judge;
    bit [31:0] expected;
    // every sample in the history is a real one, and the node processed ring_i normally at the
    // previous edge and was not yet in reset at this one (its outputs may drop as soon as the
    // synchronized reset rises)
    judge = ring_edges >= 4;
    up = judge && ring_rst_hist[2] && ring_rst_hist[1];
    if (ring_edges < 4) ring_edges++;

    // forwarding, one ring cycle through the node, nothing before the next marker
    if (judge && !(ring_rst_hist[2] && ring_rst_hist[1]) && (ring_o_valid !== 1'b0 || ring_o_sof !== 1'b0))
      ring_rule_fail($sformatf("ring_o valid/sof %0b%0b while the ring side is in reset", ring_o_valid, ring_o_sof));
    if (up && marker_wait_prev && ring_o_valid !== 1'b0)
      ring_rule_fail($sformatf("ring_o word %08h (sof %0b) forwarded after the ring reset before the next frame marker",
                               ring_o_data, ring_o_sof));
    if (up && !marker_wait_prev) begin
      if (ring_o_valid !== ri_prev_valid || (ri_prev_valid && ring_o_sof !== ri_prev_sof)) begin
        ring_rule_fail($sformatf("ring_o valid/sof %0b%0b one ring cycle after ring_i %0b%0b", ring_o_valid, ring_o_sof,
                                 ri_prev_valid, ri_prev_sof));
      end else if (ri_prev_valid && ri_prev_sof) begin
        expected = ri_prev_data;
        ro_fetch_taken = 1'b0;
        if (ri_prev_data[5:4] == ST_NEW && ri_prev_data[9:6] != 4'd0) begin
          expected[9:6] = ri_prev_data[9:6] - 4'd1;
        end else if (ri_prev_data[5:4] == ST_NEW) begin
          expected[5:4] = ring_o_data[5:4];
          if (ring_o_data[5:4] == ST_NEW) expected[5:4] = ST_TAKEN;
          if (ri_prev_data[3:0] == OP_FETCH && ring_o_data[5:4] == ST_TAKEN) begin
            ro_fetch_taken = 1'b1;
            expected[31:10] = ring_o_data[31:10];
          end
        end
        if (ring_o_data !== expected)
          ring_rule_fail($sformatf("ring header %08h left as %08h, expected %08h", ri_prev_data, ring_o_data, expected));
      end else if (ri_prev_valid && !ro_fetch_taken && ring_o_data !== ri_prev_data) begin
        ring_rule_fail($sformatf("ring data word %08h left as %08h", ri_prev_data, ring_o_data));
      end
    end

    // next node
    if (judge) begin
      if (ring_o_valid === 1'b1) begin
        if (ring_o_sof) begin
          if (nn_open) ring_rule_fail("next node: header inside a frame on ring_o");
          nn_open = 1'b1;
          nn_pos = 0;
          nn_cur.frame = new();
          nn_cur.sent_header = ri_prev_data;
          nn_cur.seen_ns = $realtime;
          nn_cur.seen_edge = ring_cyc;
        end
        if (!nn_open) begin
          // words that came on ring_i outside a frame are passed on as they came, and dropped here
          if (!ri_prev_tail) begin
            nn_partial++;
            ring_rule_fail($sformatf("next node: ring_o word %08h outside a frame (the rest of a cut frame)", ring_o_data));
          end
        end else begin
          nn_cur.frame.word[nn_pos] = ring_o_data;
          nn_pos++;
          if (nn_pos == 9) begin
            if (nn_collect) nn_rx_q.push_back(nn_cur);
            nn_open = 1'b0;
          end
        end
      end else if (nn_open) begin
        // a frame cut on ring_o: by this node's ring reset, or already cut on ring_i
        nn_open = 1'b0;
        nn_cut++;
        if (ring_rst_hist[2] && ring_rst_hist[1] && ri_prev_valid)
          ring_rule_fail($sformatf("next node: frame cut on ring_o after %0d words with the ring side up", nn_pos));
      end
    end

    // marker wait of the node for the edge now being processed
    if (!ring_rst_hist[1]) marker_wait = 1'b1;
    else if (ring_i_valid && ring_i_sof) marker_wait = 1'b0;
    marker_wait_prev = marker_wait;
    // framing on ring_i, for words that an earlier node sent outside a frame
    ri_prev_tail = ring_i_valid && !ring_i_sof && !ri_in_open;
    if (ring_i_valid && ring_i_sof) begin
      ri_in_open = 1'b1;
      ri_in_pos = 1;
    end else if (ring_i_valid && ri_in_open) begin
      ri_in_pos++;
      if (ri_in_pos == 9) ri_in_open = 1'b0;
    end else if (!ring_i_valid) begin
      ri_in_open = 1'b0;
    end
    ri_prev_valid = ring_i_valid;
    ri_prev_sof = ring_i_sof;
    ri_prev_data = ring_i_data;
  end
