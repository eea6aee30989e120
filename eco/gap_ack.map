# Port map of the immediate ACK requests at a gap: each port of gap_ack_delta
# and the layout object that it connects to.
#
# register NAME clock_as REGISTER: a new scan flip-flop of that name, clocked
#   like the given register (same clock gate, or the ungated tree)
# PORT qn REGISTER: the net on the register's QN pin
# PORT d REGISTER: input, the register's released D net; output, the
#   register's D pin moves to the port's net
# PORT enable GATE: the same for a clock gate's enable pin
#
# Registers are named as in the RTL's netlist, without the suffix that
# synthesis appends. [a:b] and lists of such ranges expand in the order
# written, the last bracket fastest; a port and its object expand to the
# same count.

# new registers, named as the patched RTL's synthesis names them
register u_out_path.u_ooo_track.lk_parked$_SDFF_PP0_     clock_as u_out_path.u_ooo_track.lk_run_hit
register u_rx_pipe.u_predict.dec_parked$_SDFFE_PP0P_     clock_as u_rx_pipe.u_predict.dec_run_hit

# reset, stall, verdict and threshold
reset_sync_qn                 qn      u_rst_core.stage2
stall_qn                      qn      u_out_path.u_tx_out.stall
beat3_valid_qn                qn      u_rx_pipe.u_payload_dly.g_early[3].q[290]
beat3_last_qn                 qn      u_rx_pipe.u_payload_dly.g_early[3].q[288]
verdict_good_qn               qn      u_rx_pipe.u_csum.r3_good
ack_threshold_qn[0:7]         qn      u_ctrl_path.u_cmd_ctrl.reg_ack_threshold[0:7]

# descriptor at R3 and R4
r3_desc_qn                    qn      u_rx_pipe.u_ctx_mem.r3_desc
r4_desc_qn                    qn      u_rx_pipe.u_ctx_mem.r4_desc
r3_index_qn[0:9]              qn      u_rx_pipe.u_ctx_mem.r3_index[0:9]
r4_index_qn[0:9]              qn      u_rx_pipe.u_ctx_mem.r4_index[0:9]

# prediction at R5; the word is {ack_count, snd_wnd, snd_una, rcv_nxt}
r5_desc_qn                    qn      u_rx_pipe.u_predict.r5_desc
r5_acc_qn                     qn      u_rx_pipe.u_predict.r5_acc
r5_wait_qn                    qn      u_rx_pipe.u_predict.r5_wait
r5_good_qn                    qn      u_rx_pipe.u_predict.r5_good
r5_len_nonzero_qn             qn      u_rx_pipe.u_predict.r5_len_nonzero
r5_fresh_qn                   qn      u_rx_pipe.u_predict.r5_fresh
dec_route_qn[0:1]             qn      u_rx_pipe.u_predict.dec_route[0:1]
dec_conn_qn[0:9]              qn      u_rx_pipe.u_predict.dec_conn[0:9]
dec_run_hit_qn                qn      u_rx_pipe.u_predict.dec_run_hit
r5_word_qn[0:87]              qn      u_rx_pipe.u_predict.r5_ctx[96:127,144:199]
dec_parked_qn                 qn      u_rx_pipe.u_predict.dec_parked
dec_parked_d                  d       u_rx_pipe.u_predict.dec_parked

# tracker entries and lookup
entry_valid_qn[0:7]           qn      u_out_path.u_ooo_track.valid[0:7]
entry_claimed_qn[0:7]         qn      u_out_path.u_ooo_track.claimed[0:7]
entry_claimed_d_released[0:7] d       u_out_path.u_ooo_track.claimed[0:7]
entry_conn_qn[0:79]           qn      u_out_path.u_ooo_track.g_entry[0:7].conn_word[0:9]
lk_parked_qn                  qn      u_out_path.u_ooo_track.lk_parked
lk_parked_d                   d       u_out_path.u_ooo_track.lk_parked

# context update: resolution, descriptor lane, access lane and event queue
res_wait_qn                   qn      u_rx_pipe.u_ctx_update.res_wait
wait_route_qn[0:1]            qn      u_rx_pipe.u_ctx_update.wait_route[0:1]
wait_conn_qn[0:9]             qn      u_rx_pipe.u_ctx_update.wait_conn[0:9]
r6_fresh_qn                   qn      u_rx_pipe.u_ctx_update.r6_fresh
r6_forward_qn                 qn      u_rx_pipe.u_ctx_update.r6_forward
r6_ack_qn                     qn      u_rx_pipe.u_ctx_update.r6_ack
r6_am_qn                      qn      u_rx_pipe.u_ctx_update.r6_am
acc6_fresh_qn                 qn      u_rx_pipe.u_ctx_update.acc6_fresh
acc6_ack_qn                   qn      u_rx_pipe.u_ctx_update.acc6_ack
acc6_am_qn                    qn      u_rx_pipe.u_ctx_update.acc6_am
queued_valid_qn               qn      u_rx_pipe.u_ctx_update.queued_valid
queued_reason1_d_released     d       u_rx_pipe.u_ctx_update.queued[61]
queued_reason1_d              d       u_rx_pipe.u_ctx_update.queued[61]

r6_forward_d_released         d       u_rx_pipe.u_ctx_update.r6_forward
r6_forward_d                  d       u_rx_pipe.u_ctx_update.r6_forward
r6_ack_d_released             d       u_rx_pipe.u_ctx_update.r6_ack
r6_ack_d                      d       u_rx_pipe.u_ctx_update.r6_ack
r6_am_set_d_released          d       u_rx_pipe.u_ctx_update.r6_am_set
r6_am_set_d                   d       u_rx_pipe.u_ctx_update.r6_am_set
r6_word_d_released[0:87]      d       u_rx_pipe.u_ctx_update.r6_word[96:127,144:199]
r6_word_d[0:87]               d       u_rx_pipe.u_ctx_update.r6_word[96:127,144:199]

# late-verdict lane and its clock gate
late_wait_qn                  qn      u_rx_pipe.u_ctx_update.late_wait
late_ack_qn                   qn      u_rx_pipe.u_ctx_update.late_ack
late_am_qn                    qn      u_rx_pipe.u_ctx_update.late_am
late_gate_enable_released     enable  u_rx_pipe.u_ctx_update.u_late_gate.u_icg
late_gate_enable              enable  u_rx_pipe.u_ctx_update.u_late_gate.u_icg
late_wait_d_released          d       u_rx_pipe.u_ctx_update.late_wait
late_wait_d                   d       u_rx_pipe.u_ctx_update.late_wait
late_ack_d_released           d       u_rx_pipe.u_ctx_update.late_ack
late_ack_d                    d       u_rx_pipe.u_ctx_update.late_ack
late_am_d_released            d       u_rx_pipe.u_ctx_update.late_am
late_am_d                     d       u_rx_pipe.u_ctx_update.late_am
late_am_set_d_released        d       u_rx_pipe.u_ctx_update.late_am_set
late_am_set_d                 d       u_rx_pipe.u_ctx_update.late_am_set
late_forward_d_released       d       u_rx_pipe.u_ctx_update.late_forward
late_forward_d                d       u_rx_pipe.u_ctx_update.late_forward
late_write_d_released         d       u_rx_pipe.u_ctx_update.late_write
late_write_d                  d       u_rx_pipe.u_ctx_update.late_write
late_index_d_released[0:9]    d       u_rx_pipe.u_ctx_update.late_index[0:9]
late_index_d[0:9]             d       u_rx_pipe.u_ctx_update.late_index[0:9]
late_word_d_released[0:87]    d       u_rx_pipe.u_ctx_update.late_word[96:127,144:199]
late_word_d[0:87]             d       u_rx_pipe.u_ctx_update.late_word[96:127,144:199]

# ACK queue: the high reason bit (59) of the head and of each body slot
head_valid_qn                 qn      u_out_path.u_tx_out.u_ack_queue.head_valid
body_count_qn[0:3]            qn      u_out_path.u_tx_out.u_ack_queue.body_count[0:3]
write_pointer_qn[0:2]         qn      u_out_path.u_tx_out.u_ack_queue.wr_ptr[0:2]
head_reason1_d_released       d       u_out_path.u_tx_out.u_ack_queue.head_data[59]
head_reason1_d                d       u_out_path.u_tx_out.u_ack_queue.head_data[59]
body_reason1_d_released[0:6]  d       u_out_path.u_tx_out.u_ack_queue.body[0:6][59]
body_reason1_d[0:6]           d       u_out_path.u_tx_out.u_ack_queue.body[0:6][59]
