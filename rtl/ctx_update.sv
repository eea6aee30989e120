// Context update at R6. The new word of every slot is registered at R6,
// which is also the forwarding register. A delivered segment commits when
// its checksum verdict is good: at R6 if the verdict is known by then,
// otherwise from the late-verdict register when it arrives. Context
// accesses always commit at R6. ACK requests, ACK-pending changes and
// tracker resolutions are sent as one-cycle pulses.
module ctx_update #(
  parameter int unsigned COUNT_W = 5
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               adv,

  input  logic               r5_slot,
  input  logic               r5_acc,
  input  logic               r5_fresh,
  input  logic               r5_wait,
  input  logic               r5_good,
  input  logic               r5_len_nonzero,
  input  logic [COUNT_W-1:0] r5_run_count,
  input  logic [255:0]       r5_ctx,
  input  logic [255:0]       r5_data,
  input  lapua_pkg::route_t  dec_route,
  input  logic [9:0]         dec_conn,
  input  logic [31:0]        dec_end,
  input  logic               dec_run_hit,
  input  logic [31:0]        dec_run_end,

  input  lapua_pkg::acc_op_t held_op,
  input  logic [255:0]       held_wdata,
  input  logic [7:0]         reg_ack_threshold,

  input  logic               verdict_seen,
  input  logic               verdict_good,

  output logic               r6_write,
  output logic               r6_forward,
  output logic [9:0]         r6_index,
  output logic [255:0]       r6_word,
  output logic               late_write,
  output logic               late_forward,
  output logic [9:0]         late_index,
  output logic [255:0]       late_word,
  input  logic               r6_taken,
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

  // Slot at R5
  logic segment5;
  logic deliver5;
  logic known5;
  logic good5;

  assign segment5 = r5_slot & ~r5_acc;
  assign deliver5 = segment5 & (dec_route == ROUTE_DELIVER);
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

  // New word
  logic [255:0] segment_word;
  logic [255:0] access_word;
  logic [255:0] new_word;
  logic         timer_request;

  always_comb begin
    segment_word                    = r5_ctx;
    segment_word[C_SND_UNA +: 32]   = r5_data[D_ACK +: 32];
    segment_word[C_SND_WND +: 16]   = r5_data[D_WINDOW +: 16];
    if (r5_len_nonzero) begin
      segment_word[C_RCV_NXT +: 32]   = dec_run_hit ? dec_run_end : dec_end;
      segment_word[C_ACK_COUNT +: 8]  = count_request ? 8'd0 : count_sat;
    end
  end

  always_comb begin
    access_word = r5_ctx;
    case (held_op)
      ACC_INSTALL: access_word = held_wdata;
      ACC_CLEAR:   access_word[C_FAST_PATH] = 1'b0;
      default:     access_word[C_ACK_COUNT +: 8] = 8'd0;
    endcase
  end

  assign timer_request = (held_op == ACC_TIMER) & r5_ctx[C_FAST_PATH] & (old_count != 8'd0);
  assign new_word      = r5_acc ? access_word : segment_word;

  // Events of the slot
  logic       event_ack;
  logic [1:0] event_reason;
  logic       event_am;
  logic       event_am_set;

  always_comb begin
    if (r5_acc) begin
      event_ack    = timer_request;
      event_reason = ACK_TIMER;
      event_am     = (held_op == ACC_TIMER);
      event_am_set = 1'b0;
    end else begin
      event_ack    = data_commit & count_request;
      event_reason = ACK_COUNT;
      event_am     = data_commit;
      event_am_set = ~count_request;
    end
  end

  // R6 register
  logic       commit6;
  logic       load6;
  logic       late_load;
  logic       r6_acc;
  acc_op_t    r6_op;
  logic       r6_fresh;
  logic       r6_ack;
  logic [1:0] r6_reason;
  logic       r6_am;
  logic       r6_am_set;

  assign commit6   = r5_acc | (deliver5 & known5 & good5);
  assign load6     = adv & r5_slot;
  assign late_load = adv & deliver5 & ~known5;

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_acc     <= 1'b0;
      r6_op      <= ACC_TIMER;
      r6_fresh   <= 1'b0;
      r6_forward <= 1'b0;
      r6_write   <= 1'b0;
      r6_index   <= '0;
      r6_ack     <= 1'b0;
      r6_reason  <= '0;
      r6_am      <= 1'b0;
      r6_am_set  <= 1'b0;
    end else if (load6) begin
      r6_acc     <= r5_acc;
      r6_op      <= held_op;
      r6_fresh   <= 1'b1;
      r6_forward <= commit6;
      r6_write   <= commit6;
      r6_index   <= dec_conn;
      r6_ack     <= event_ack;
      r6_reason  <= event_reason;
      r6_am      <= event_am;
      r6_am_set  <= event_am_set;
    end else begin
      r6_fresh   <= 1'b0;
      if (r6_taken) begin
        r6_write   <= 1'b0;
      end
    end
  end

  logic r6_gclk;

  clock_gate u_r6_gate (
    .clk     (clk),
    .en      (load6 | rst),
    .test_en (scan_en),
    .gclk    (r6_gclk)
  );

  always_ff @(posedge r6_gclk) begin
    if (rst) begin
      r6_word <= '0;
    end else begin
      r6_word <= new_word;
    end
  end

  // Late-verdict register
  logic       late_wait;
  logic       late_commit;
  logic       late_kill;
  logic       late_ack;
  logic       late_am;
  logic       late_am_set;

  assign late_commit = late_wait & verdict_seen & verdict_good;
  assign late_kill   = load6 & commit6 & (dec_conn == late_index);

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
      late_ack     <= event_ack;
      late_am      <= event_am;
      late_am_set  <= event_am_set;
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
      late_word <= new_word;
    end
  end

  // A second late-verdict segment before the first one's write is done
  // would lose that write.
  assert property (@(posedge clk) disable iff (rst) !(late_load && late_write && !late_taken));

  // Access done
  assign acc_done       = r6_fresh & r6_acc;
  assign acc_done_op    = r6_op;
  assign acc_done_index = r6_index;
  assign acc_done_word  = r6_word;

  // ACK and ACK-pending events
  // An R6 event and a late-verdict event can fall in one cycle (always for
  // different connections); the R6 one then goes out a cycle later.
  logic        event6;
  logic        event_late;
  logic        delayed_valid;
  logic        delayed_ack;
  logic [1:0]  delayed_reason;
  logic        delayed_am;
  logic        delayed_am_set;
  logic [9:0]  delayed_index;
  logic [47:0] delayed_window_ack;

  assign event6     = r6_fresh & r6_forward & (r6_ack | r6_am);
  assign event_late = late_commit & (late_ack | late_am);

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_valid      <= 1'b0;
      delayed_ack        <= 1'b0;
      delayed_reason     <= '0;
      delayed_am         <= 1'b0;
      delayed_am_set     <= 1'b0;
      delayed_index      <= '0;
      delayed_window_ack <= '0;
    end else begin
      delayed_valid <= event6 & event_late;
      if (event6 & event_late) begin
        delayed_ack        <= r6_ack;
        delayed_reason     <= r6_reason;
        delayed_am         <= r6_am;
        delayed_am_set     <= r6_am_set;
        delayed_index      <= r6_index;
        delayed_window_ack <= {r6_word[C_RCV_WND +: 16], r6_word[C_RCV_NXT +: 32]};
      end
    end
  end

  always_comb begin
    if (delayed_valid) begin
      ackreq_valid = delayed_ack;
      ackreq_word  = {delayed_reason, delayed_window_ack, delayed_index};
      am_valid     = delayed_am;
      am_set       = delayed_am_set;
      am_index     = delayed_index;
    end else if (event_late) begin
      ackreq_valid = late_ack;
      ackreq_word  = {ACK_COUNT, late_word[C_RCV_WND +: 16], late_word[C_RCV_NXT +: 32], late_index};
      am_valid     = late_am;
      am_set       = late_am_set;
      am_index     = late_index;
    end else begin
      ackreq_valid = event6 & r6_ack;
      ackreq_word  = {r6_reason, r6_word[C_RCV_WND +: 16], r6_word[C_RCV_NXT +: 32], r6_index};
      am_valid     = event6 & r6_am;
      am_set       = r6_am_set;
      am_index     = r6_index;
    end
  end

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

  assign needs_res = r5_fresh & segment5 & ((dec_route == ROUTE_PARK) | dec_run_hit);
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
