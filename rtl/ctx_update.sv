// Context update at R6. Each lane of a slot registers its new word at R6,
// which is also its forwarding register. A delivered segment commits when
// its checksum verdict is good: at R6 if the verdict is known by then,
// otherwise from the late-verdict register when it arrives. Context
// accesses always commit at R6. ACK requests, ACK-pending changes and
// tracker resolutions are sent as one-cycle pulses, through a one-entry
// queue when two of them fall in one cycle.
module ctx_update #(
  parameter int unsigned COUNT_W = 5
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               adv,

  input  logic               r5_desc,
  input  logic               r5_acc,
  input  logic               r5_fresh,
  input  logic               r5_wait,
  input  logic               r5_good,
  input  logic               r5_len_nonzero,
  input  logic [COUNT_W-1:0] r5_run_count,
  input  logic [255:0]       r5_ctx,
  input  logic [255:0]       acc5_ctx,
  input  logic [255:0]       r5_data,
  input  lapua_pkg::route_t  dec_route,
  input  logic [9:0]         dec_conn,
  input  logic [31:0]        dec_end,
  input  logic               dec_run_hit,
  input  logic [31:0]        dec_run_end,

  input  lapua_pkg::acc_op_t held_op,
  input  logic [9:0]         held_index,
  input  logic [255:0]       held_wdata,
  input  logic [7:0]         reg_ack_threshold,

  input  logic               verdict_seen,
  input  logic               verdict_good,

  output logic               r6_write,
  output logic               r6_forward,
  output logic [9:0]         r6_index,
  output logic [255:0]       r6_word,
  output logic               acc6_write,
  output logic               acc6_forward,
  output logic [9:0]         acc6_index,
  output logic [255:0]       acc6_word,
  output logic               late_write,
  output logic               late_forward,
  output logic [9:0]         late_index,
  output logic [255:0]       late_word,
  input  logic               r6_taken,
  input  logic               acc6_taken,
  input  logic               late_taken,

  output logic               acc_done,
  output lapua_pkg::acc_op_t acc_done_op,
  output logic [9:0]         acc_done_index,
  output logic [255:0]       acc_done_word,

  output logic               res_valid,
  output lapua_pkg::route_t  res_route,
  output logic [9:0]         res_conn,
  output logic [31:0]        res_seq,
  output logic [31:0]        res_end,
  output logic               res_run_hit,
  output logic [31:0]        res_run_end,
  output logic               res_good,

  output logic               ackreq_valid,
  output logic [59:0]        ackreq_word,
  output logic               am_valid,
  output logic [9:0]         am_index,
  output logic               am_set
);
  import lapua_pkg::*;

  // Descriptor at R5
  logic deliver5;
  logic known5;
  logic good5;

  assign deliver5 = r5_desc & (dec_route == ROUTE_DELIVER);
  assign known5   = ~r5_wait | verdict_seen;
  assign good5    = r5_wait ? verdict_good : r5_good;

  // ACK count
  logic [7:0] old_count;
  logic [9:0] count_sum;
  logic [7:0] count_sat;
  logic       count_request;
  logic       data_commit;

  assign old_count     = r5_ctx[C_ACK_COUNT +: 8];
  assign count_sum     = 10'(old_count) + 10'd1 + (dec_run_hit ? 10'(r5_run_count) : 10'd0);
  assign count_sat     = (count_sum > 10'd255) ? 8'd255 : count_sum[7:0];
  assign count_request = (reg_ack_threshold != 8'd0) & (count_sat >= reg_ack_threshold);
  assign data_commit   = deliver5 & r5_len_nonzero;

  // Peer acknowledgment
  // A reordered older ACK must not move snd_una back: the wrap-safe
  // difference decides, and its window goes with it.
  logic [31:0] ack_step;
  logic        ack_newer;

  assign ack_step  = r5_data[D_ACK +: 32] - r5_ctx[C_SND_UNA +: 32];
  assign ack_newer = ~ack_step[31];

  // New words
  logic [255:0] segment_word;
  logic [255:0] access_word;
  logic         timer_request;

  always_comb begin
    segment_word = r5_ctx;
    if (ack_newer) begin
      segment_word[C_SND_UNA +: 32] = r5_data[D_ACK +: 32];
      segment_word[C_SND_WND +: 16] = r5_data[D_WINDOW +: 16];
    end
    if (r5_len_nonzero) begin
      segment_word[C_RCV_NXT +: 32]   = dec_run_hit ? dec_run_end : dec_end;
      segment_word[C_ACK_COUNT +: 8]  = count_request ? 8'd0 : count_sat;
    end
  end

  always_comb begin
    access_word = acc5_ctx;
    case (held_op)
      ACC_INSTALL: access_word = held_wdata;
      ACC_CLEAR:   access_word[C_FAST_PATH] = 1'b0;
      default:     access_word[C_ACK_COUNT +: 8] = 8'd0;
    endcase
  end

  assign timer_request = (held_op == ACC_TIMER) & acc5_ctx[C_FAST_PATH] & (acc5_ctx[C_ACK_COUNT +: 8] != 8'd0);

  // R6 registers of both lanes
  // Both lanes load at every slot, so they always belong to the newest slot
  // past R5.
  logic    commit6;
  logic    load6;
  logic    late_load;
  logic    r6_fresh;
  logic    r6_ack;
  logic    r6_am;
  logic    r6_am_set;
  logic    acc6_fresh;
  acc_op_t acc6_op;
  logic    acc6_ack;
  logic    acc6_am;

  assign commit6   = deliver5 & known5 & good5;
  assign load6     = adv & (r5_desc | r5_acc);
  assign late_load = adv & deliver5 & ~known5;

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_fresh   <= 1'b0;
      r6_forward <= 1'b0;
      r6_write   <= 1'b0;
      r6_index   <= '0;
      r6_ack     <= 1'b0;
      r6_am      <= 1'b0;
      r6_am_set  <= 1'b0;
    end else if (load6) begin
      r6_fresh   <= 1'b1;
      r6_forward <= commit6;
      r6_write   <= commit6;
      r6_index   <= dec_conn;
      r6_ack     <= data_commit & count_request;
      r6_am      <= data_commit;
      r6_am_set  <= ~count_request;
    end else begin
      r6_fresh   <= 1'b0;
      if (r6_taken) begin
        r6_write   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc6_fresh   <= 1'b0;
      acc6_forward <= 1'b0;
      acc6_write   <= 1'b0;
      acc6_index   <= '0;
      acc6_op      <= ACC_TIMER;
      acc6_ack     <= 1'b0;
      acc6_am      <= 1'b0;
    end else if (load6) begin
      acc6_fresh   <= r5_acc;
      acc6_forward <= r5_acc;
      acc6_write   <= r5_acc;
      acc6_index   <= held_index;
      acc6_op      <= held_op;
      acc6_ack     <= timer_request;
      acc6_am      <= (held_op == ACC_TIMER);
    end else begin
      acc6_fresh   <= 1'b0;
      if (acc6_taken) begin
        acc6_write   <= 1'b0;
      end
    end
  end

  logic r6_gclk;
  logic acc6_gclk;

  clock_gate u_r6_gate (
    .clk     (clk),
    .en      ((adv & r5_desc) | rst),
    .test_en (scan_en),
    .gclk    (r6_gclk)
  );

  always_ff @(posedge r6_gclk) begin
    if (rst) begin
      r6_word <= '0;
    end else begin
      r6_word <= segment_word;
    end
  end

  clock_gate u_acc6_gate (
    .clk     (clk),
    .en      ((adv & r5_acc) | rst),
    .test_en (scan_en),
    .gclk    (acc6_gclk)
  );

  always_ff @(posedge acc6_gclk) begin
    if (rst) begin
      acc6_word <= '0;
    end else begin
      acc6_word <= access_word;
    end
  end

  // An R6 write still waiting when the next slot loads R6 would be lost.
  assert property (@(posedge clk) disable iff (rst) !(load6 && r6_write && !r6_taken));
  assert property (@(posedge clk) disable iff (rst) !(load6 && acc6_write && !acc6_taken));

  // Late-verdict register
  logic       late_wait;
  logic       late_commit;
  logic       late_kill;
  logic       late_ack;
  logic       late_am;
  logic       late_am_set;

  assign late_commit = late_wait & verdict_seen & verdict_good;
  assign late_kill   = (load6 & commit6 & (dec_conn == late_index))
                     | (load6 & r5_acc & (held_index == late_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      late_wait    <= 1'b0;
      late_forward <= 1'b0;
      late_write   <= 1'b0;
      late_index   <= '0;
      late_ack     <= 1'b0;
      late_am      <= 1'b0;
      late_am_set  <= 1'b0;
    end else if (late_load) begin
      late_wait    <= 1'b1;
      late_forward <= 1'b0;
      late_write   <= 1'b0;
      late_index   <= dec_conn;
      late_ack     <= data_commit & count_request;
      late_am      <= data_commit;
      late_am_set  <= ~count_request;
    end else begin
      if (verdict_seen) begin
        late_wait <= 1'b0;
      end
      if (late_kill) begin
        late_forward <= 1'b0;
        late_write   <= 1'b0;
      end else if (late_commit) begin
        late_forward <= 1'b1;
        late_write   <= 1'b1;
      end else if (late_taken) begin
        late_write <= 1'b0;
      end
    end
  end

  logic late_gclk;

  clock_gate u_late_gate (
    .clk     (clk),
    .en      (late_load | rst),
    .test_en (scan_en),
    .gclk    (late_gclk)
  );

  always_ff @(posedge late_gclk) begin
    if (rst) begin
      late_word <= '0;
    end else begin
      late_word <= segment_word;
    end
  end

  // A second late-verdict segment before the first one's write is done
  // would lose that write.
  assert property (@(posedge clk) disable iff (rst) !(late_load && late_write && !late_taken));

  // Access done
  assign acc_done       = acc6_fresh;
  assign acc_done_op    = acc6_op;
  assign acc_done_index = acc6_index;
  assign acc_done_word  = acc6_word;

  // ACK and ACK-pending events
  // Three sources: the descriptor lane's R6 commit, the access lane's R6
  // word and the late-verdict commit. At most two fall in one cycle (a
  // descriptor and its paired access, or an access alone in its slot and a
  // late commit), always for different connections, and none in the next
  // cycle, so one queue entry holds the second and sends it a cycle later.
  typedef struct packed {
    logic        ack;
    logic [1:0]  reason;
    logic [47:0] window_ack;
    logic [9:0]  index;
    logic        am;
    logic        am_set;
  } event_t;

  logic   event_desc;
  logic   event_acc;
  logic   event_late;
  logic   event_two;
  event_t entry_desc;
  event_t entry_acc;
  event_t entry_late;
  event_t queued;
  logic   queued_valid;
  event_t sent;

  assign event_desc = r6_fresh & r6_forward & (r6_ack | r6_am);
  assign event_acc  = acc6_fresh & (acc6_ack | acc6_am);
  assign event_late = late_commit & (late_ack | late_am);
  assign event_two  = (event_desc & event_acc) | (event_acc & event_late) | (event_desc & event_late);

  assign entry_desc = '{ack: r6_ack, reason: ACK_COUNT, window_ack: {r6_word[C_RCV_WND +: 16], r6_word[C_RCV_NXT +: 32]},
                        index: r6_index, am: r6_am, am_set: r6_am_set};
  assign entry_acc  = '{ack: acc6_ack, reason: ACK_TIMER, window_ack: {acc6_word[C_RCV_WND +: 16], acc6_word[C_RCV_NXT +: 32]},
                        index: acc6_index, am: acc6_am, am_set: 1'b0};
  assign entry_late = '{ack: late_ack, reason: ACK_COUNT, window_ack: {late_word[C_RCV_WND +: 16], late_word[C_RCV_NXT +: 32]},
                        index: late_index, am: late_am, am_set: late_am_set};

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= 1'b0;
      queued       <= '0;
    end else begin
      queued_valid <= event_two;
      if (event_two) begin
        queued <= event_desc ? entry_desc : entry_acc;
      end
    end
  end

  always_comb begin
    if (queued_valid) begin
      sent = queued;
    end else if (event_late) begin
      sent = entry_late;
    end else if (event_acc) begin
      sent = entry_acc;
    end else begin
      sent = entry_desc;
    end
  end

  assign ackreq_valid = (queued_valid | event_late | event_acc | event_desc) & sent.ack;
  assign ackreq_word  = {sent.reason, sent.window_ack, sent.index};
  assign am_valid     = (queued_valid | event_late | event_acc | event_desc) & sent.am;
  assign am_set       = sent.am_set;
  assign am_index     = sent.index;

  assert property (@(posedge clk) disable iff (rst) !(event_desc && event_acc && event_late));
  assert property (@(posedge clk) disable iff (rst) !(queued_valid && (event_desc || event_acc || event_late)));
  assert property (@(posedge clk) disable iff (rst) !(event_desc && event_acc && (r6_index == acc6_index)));
  assert property (@(posedge clk) disable iff (rst) !(event_late && event_acc && (late_index == acc6_index)));

  // Resolutions
  logic       needs_res;
  logic       res_now;
  logic       res_wait;
  route_t     wait_route;
  logic [9:0] wait_conn;
  logic [31:0] wait_seq;
  logic [31:0] wait_end;
  logic       wait_run_hit;
  logic [31:0] wait_run_end;
  logic       res_late;

  assign needs_res = r5_fresh & r5_desc & ((dec_route == ROUTE_PARK) | dec_run_hit);
  assign res_now   = needs_res & known5;
  assign res_late  = res_wait & verdict_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_wait     <= 1'b0;
      wait_route   <= ROUTE_NONE;
      wait_conn    <= '0;
      wait_seq     <= '0;
      wait_end     <= '0;
      wait_run_hit <= 1'b0;
      wait_run_end <= '0;
    end else if (needs_res & ~known5) begin
      res_wait     <= 1'b1;
      wait_route   <= dec_route;
      wait_conn    <= dec_conn;
      wait_seq     <= r5_data[D_SEQ +: 32];
      wait_end     <= dec_end;
      wait_run_hit <= dec_run_hit;
      wait_run_end <= dec_run_end;
    end else if (verdict_seen) begin
      res_wait     <= 1'b0;
    end
  end

  assign res_valid   = res_now | res_late;
  assign res_route   = res_now ? dec_route : wait_route;
  assign res_conn    = res_now ? dec_conn : wait_conn;
  assign res_seq     = res_now ? r5_data[D_SEQ +: 32] : wait_seq;
  assign res_end     = res_now ? dec_end : wait_end;
  assign res_run_hit = res_now ? dec_run_hit : wait_run_hit;
  assign res_run_end = res_now ? dec_run_end : wait_run_end;
  assign res_good    = res_now ? good5 : verdict_good;

endmodule
