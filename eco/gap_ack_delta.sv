// Logic that the immediate ACK requests at a gap add to the released netlist.
// It reads registers at their QN pins and the released D nets, which stay
// driven by the old logic, and gives new D nets for the registers whose next
// state changes, a new enable for the late-verdict clock gate and the D nets
// of the two new registers. The ECO scripts connect its ports by the port map.
module gap_ack_delta (
  // register outputs, as their QN pins give them
  input  logic             reset_sync_qn,
  input  logic             stall_qn,
  input  logic             beat3_valid_qn,
  input  logic             beat3_last_qn,
  input  logic             verdict_good_qn,
  input  logic [7:0]       ack_threshold_qn,

  input  logic             r3_desc_qn,
  input  logic             r4_desc_qn,
  input  logic [9:0]       r3_index_qn,
  input  logic [9:0]       r4_index_qn,

  input  logic             r5_desc_qn,
  input  logic             r5_acc_qn,
  input  logic             r5_wait_qn,
  input  logic             r5_good_qn,
  input  logic             r5_len_nonzero_qn,
  input  logic             r5_fresh_qn,
  input  logic [1:0]       dec_route_qn,
  input  logic [9:0]       dec_conn_qn,
  input  logic             dec_run_hit_qn,
  input  logic [87:0]      r5_word_qn,

  input  logic [7:0]       entry_valid_qn,
  input  logic [7:0]       entry_claimed_qn,
  input  logic [7:0][9:0]  entry_conn_qn,
  input  logic             lk_parked_qn,
  input  logic             dec_parked_qn,

  input  logic             res_wait_qn,
  input  logic [1:0]       wait_route_qn,
  input  logic [9:0]       wait_conn_qn,
  input  logic             r6_fresh_qn,
  input  logic             r6_forward_qn,
  input  logic             r6_ack_qn,
  input  logic             r6_am_qn,
  input  logic             acc6_fresh_qn,
  input  logic             acc6_ack_qn,
  input  logic             acc6_am_qn,
  input  logic             late_wait_qn,
  input  logic             late_ack_qn,
  input  logic             late_am_qn,
  input  logic             queued_valid_qn,

  input  logic             head_valid_qn,
  input  logic [3:0]       body_count_qn,
  input  logic [2:0]       write_pointer_qn,

  // released D nets and clock-gate enable
  input  logic [7:0]       entry_claimed_d_released,
  input  logic             r6_forward_d_released,
  input  logic             r6_ack_d_released,
  input  logic             r6_am_set_d_released,
  input  logic [87:0]      r6_word_d_released,
  input  logic [87:0]      late_word_d_released,
  input  logic             late_gate_enable_released,
  input  logic             late_wait_d_released,
  input  logic             late_ack_d_released,
  input  logic             late_am_d_released,
  input  logic             late_am_set_d_released,
  input  logic             late_forward_d_released,
  input  logic             late_write_d_released,
  input  logic [9:0]       late_index_d_released,
  input  logic             queued_reason1_d_released,
  input  logic             head_reason1_d_released,
  input  logic [6:0]       body_reason1_d_released,

  // new D nets and clock-gate enable
  output logic             lk_parked_d,
  output logic             dec_parked_d,
  output logic             r6_forward_d,
  output logic             r6_ack_d,
  output logic             r6_am_set_d,
  output logic [87:0]      r6_word_d,
  output logic [87:0]      late_word_d,
  output logic             late_gate_enable,
  output logic             late_wait_d,
  output logic             late_ack_d,
  output logic             late_am_d,
  output logic             late_am_set_d,
  output logic             late_forward_d,
  output logic             late_write_d,
  output logic [9:0]       late_index_d,
  output logic             queued_reason1_d,
  output logic             head_reason1_d,
  output logic [6:0]       body_reason1_d
);
  import lapua_pkg::*;

  // Words hold the fields that a park leaves as read:
  // {ack_count, snd_wnd, snd_una, rcv_nxt}, 8 + 16 + 32 + 32 bits.
  localparam int unsigned WORD_W = 88;
  localparam int unsigned COUNT_LSB = 80;

  // Register values
  logic             rst;
  logic             adv;
  logic             verdict_seen;
  logic             verdict_good;
  logic             ack_on;
  logic             r3_desc;
  logic             r4_desc;
  logic [9:0]       r3_index;
  logic [9:0]       r4_index;
  logic             r5_desc;
  logic             r5_acc;
  logic             r5_wait;
  logic             r5_good;
  logic             r5_len_nonzero;
  logic             r5_fresh;
  logic [1:0]       dec_route;
  logic [9:0]       dec_conn;
  logic             dec_run_hit;
  logic [WORD_W-1:0] r5_word;
  logic [7:0]       entry_valid;
  logic [7:0]       entry_claimed;
  logic [7:0][9:0]  entry_conn;
  logic             lk_parked;
  logic             dec_parked;
  logic             res_wait;
  logic [1:0]       wait_route;
  logic [9:0]       wait_conn;
  logic             r6_fresh;
  logic             r6_forward;
  logic             r6_ack;
  logic             r6_am;
  logic             acc6_fresh;
  logic             acc6_ack;
  logic             acc6_am;
  logic             late_wait;
  logic             late_ack;
  logic             late_am;
  logic             queued_valid;
  logic             head_valid;
  logic [3:0]       body_count;
  logic [2:0]       write_pointer;

  assign rst            = reset_sync_qn;
  assign adv            = stall_qn;
  assign verdict_seen   = ~beat3_valid_qn & ~beat3_last_qn;
  assign verdict_good   = ~verdict_good_qn;
  assign ack_on         = ~(&ack_threshold_qn);
  assign r3_desc        = ~r3_desc_qn;
  assign r4_desc        = ~r4_desc_qn;
  assign r3_index       = ~r3_index_qn;
  assign r4_index       = ~r4_index_qn;
  assign r5_desc        = ~r5_desc_qn;
  assign r5_acc         = ~r5_acc_qn;
  assign r5_wait        = ~r5_wait_qn;
  assign r5_good        = ~r5_good_qn;
  assign r5_len_nonzero = ~r5_len_nonzero_qn;
  assign r5_fresh       = ~r5_fresh_qn;
  assign dec_route      = ~dec_route_qn;
  assign dec_conn       = ~dec_conn_qn;
  assign dec_run_hit    = ~dec_run_hit_qn;
  assign r5_word        = ~r5_word_qn;
  assign entry_valid    = ~entry_valid_qn;
  assign entry_claimed  = ~entry_claimed_qn;
  assign entry_conn     = ~entry_conn_qn;
  assign lk_parked      = ~lk_parked_qn;
  assign dec_parked     = ~dec_parked_qn;
  assign res_wait       = ~res_wait_qn;
  assign wait_route     = ~wait_route_qn;
  assign wait_conn      = ~wait_conn_qn;
  assign r6_fresh       = ~r6_fresh_qn;
  assign r6_forward     = ~r6_forward_qn;
  assign r6_ack         = ~r6_ack_qn;
  assign r6_am          = ~r6_am_qn;
  assign acc6_fresh     = ~acc6_fresh_qn;
  assign acc6_ack       = ~acc6_ack_qn;
  assign acc6_am        = ~acc6_am_qn;
  assign late_wait      = ~late_wait_qn;
  assign late_ack       = ~late_ack_qn;
  assign late_am        = ~late_am_qn;
  assign queued_valid   = ~queued_valid_qn;
  assign head_valid     = ~head_valid_qn;
  assign body_count     = ~body_count_qn;
  assign write_pointer  = ~write_pointer_qn;

  // Descriptor at R5
  logic deliver5;
  logic park5;
  logic known5;
  logic good5;
  logic load6;
  logic gap;
  logic data_commit;

  assign deliver5    = r5_desc & (dec_route == ROUTE_DELIVER);
  assign park5       = r5_desc & (dec_route == ROUTE_PARK);
  assign known5      = ~r5_wait | verdict_seen;
  assign good5       = r5_wait ? verdict_good : r5_good;
  assign load6       = adv & (r5_desc | r5_acc);
  assign gap         = ack_on & dec_parked;
  assign data_commit = deliver5 & r5_len_nonzero;

  // Tracker lookup: parked entries of the segment that reaches R4
  logic       res_now;
  logic       res_valid;
  logic [1:0] res_route;
  logic [9:0] res_conn;
  logic       res_good;
  logic       insert_now;
  logic       lookup_valid;
  logic [9:0] lookup_conn;
  logic [7:0] entry_hit;

  assign res_now      = r5_fresh & r5_desc & ((dec_route == ROUTE_PARK) | dec_run_hit) & known5;
  assign res_valid    = res_now | (res_wait & verdict_seen);
  assign res_route    = res_now ? dec_route : wait_route;
  assign res_conn     = res_now ? dec_conn : wait_conn;
  assign res_good     = res_now ? good5 : verdict_good;
  assign insert_now   = res_valid & (res_route == ROUTE_PARK) & res_good;
  assign lookup_valid = adv ? r3_desc : r4_desc;
  assign lookup_conn  = adv ? r3_index : r4_index;

  // An entry claimed in this cycle is left out by its claimed flag's D net
  for (genvar i = 0; i < 8; i++) begin : g_entry_hit
    assign entry_hit[i] = entry_valid[i] & ~entry_claimed[i] & ~entry_claimed_d_released[i]
                        & (entry_conn[i] == lookup_conn);
  end

  assign lk_parked_d  = ~rst & lookup_valid & ((|entry_hit) | (insert_now & (res_conn == lookup_conn)));
  assign dec_parked_d = ~rst & ((adv & r4_desc) ? lk_parked : dec_parked);

  // Descriptor lane at R6
  logic park6;

  assign park6        = park5 & known5 & good5;
  assign r6_forward_d = r6_forward_d_released | (~rst & load6 & park6);
  assign r6_ack_d     = r6_ack_d_released | (~rst & load6 & ((data_commit & gap) | (ack_on & park5)));
  assign r6_am_set_d  = r6_am_set_d_released & ~(load6 & gap);

  // Words: a park keeps the context as read, and a gap also clears ack_count.
  // The released D net takes the last gate, since it arrives late.
  logic [WORD_W-1:0] word_keep;
  logic [WORD_W-1:0] word_park;

  for (genvar k = 0; k < WORD_W; k++) begin : g_word
    if (k < COUNT_LSB) begin : g_field
      assign word_keep[k] = ~park5;
    end else begin : g_count
      assign word_keep[k] = ~park5 & ~(r5_len_nonzero & gap);
    end
    assign word_park[k]   = park5 & ~rst & r5_word[k];
    assign r6_word_d[k]   = (r6_word_d_released[k] & word_keep[k]) | word_park[k];
    assign late_word_d[k] = (late_word_d_released[k] & word_keep[k]) | word_park[k];
  end

  // Late-verdict lane: a park waiting for its verdict loads it for the event alone
  logic park_late;
  logic late_load_released;
  logic late_commit;

  assign park_late          = ~rst & adv & park5 & ~known5;
  assign late_load_released = adv & deliver5 & ~known5;
  assign late_commit        = late_wait & verdict_seen & verdict_good;

  assign late_gate_enable = late_gate_enable_released | (adv & park5 & ~known5);
  assign late_wait_d      = late_wait_d_released | park_late;
  assign late_index_d     = park_late ? dec_conn : late_index_d_released;
  assign late_am_d        = late_am_d_released & ~park_late;
  assign late_ack_d       = park_late ? ack_on : (late_ack_d_released | (~rst & late_load_released & data_commit & gap));

  // A park's late load always comes with load6, where the released
  // r6_am_set D net is the complement of the count request.
  assign late_am_set_d  = park_late ? (r6_am_set_d_released & ~gap)
                                    : (late_am_set_d_released & ~(~rst & late_load_released & gap));
  assign late_forward_d = late_forward_d_released & ~park_late & ~(late_commit & ~late_am);
  assign late_write_d   = late_write_d_released & ~park_late & ~(late_commit & ~late_am);

  // Events and the high reason bit
  logic event_desc;
  logic event_acc;
  logic event_late;
  logic event_two;
  logic gap_desc;
  logic gap_late;

  assign event_desc = r6_fresh & r6_forward & (r6_ack | r6_am);
  assign event_acc  = acc6_fresh & (acc6_ack | acc6_am);
  assign event_late = late_commit & (late_ack | late_am);
  assign event_two  = (event_desc & event_acc) | (event_acc & event_late) | (event_desc & event_late);
  assign gap_desc   = ~r6_am | dec_parked;
  assign gap_late   = ~late_am | dec_parked;

  assign queued_reason1_d = queued_reason1_d_released | (~rst & event_two & event_desc & gap_desc);

  // ACK queue: the reason bit of a GAP request pushed straight from its
  // event, at the slot it fills. A queued event already carries its reason.
  logic reason_set;

  assign reason_set = ~rst & ~queued_valid
                    & (event_late ? (late_ack & gap_late) : (~event_acc & event_desc & r6_ack & gap_desc));

  for (genvar i = 0; i < 7; i++) begin : g_body
    assign body_reason1_d[i] = body_reason1_d_released[i]
                             | (reason_set & (head_valid | (body_count != 4'd0)) & (write_pointer == 3'(i)));
  end
  assign head_reason1_d = head_reason1_d_released | (reason_set & ~head_valid & (body_count == 4'd0));

endmodule
