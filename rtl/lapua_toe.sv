// Lapua-TOE: receive fast path of the TCP offload engine.
// Segments enter from the parser on the west, pass header prediction against
// the connection table, and leave east as delivered or punted segments; the
// out-of-order tracker parks in-window segments and drains them behind the
// gap filler. The ring node on the north takes installs, flushes and register
// accesses in ring_clk.
module lapua_toe #(
  parameter int unsigned OOO_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_dlv_tdata,
  output logic [31:0]  m_dlv_tkeep,
  output logic         m_dlv_tlast,
  output logic [17:0]  m_dlv_tuser,
  output logic         m_dlv_tvalid,
  input  logic         m_dlv_tready,

  output logic [255:0] m_punt_tdata,
  output logic [31:0]  m_punt_tkeep,
  output logic         m_punt_tlast,
  output logic [17:0]  m_punt_tuser,
  output logic         m_punt_tvalid,
  input  logic         m_punt_tready,

  output logic [59:0]  m_ack_tdata,
  output logic         m_ack_tvalid,
  input  logic         m_ack_tready,

  input  logic [31:0]  ring_i_data,
  input  logic         ring_i_valid,
  input  logic         ring_i_sof,
  output logic [31:0]  ring_o_data,
  output logic         ring_o_valid,
  output logic         ring_o_sof
);
  import lapua_pkg::*;

  localparam int unsigned SLOT_W = $clog2(OOO_ENTRIES);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets, one per clock domain (DR-17): rst_n for the clk side, ring_rst_n
  // for the ring side, so that either can be asserted alone
  logic rst;
  logic ring_rst;

  reset_sync u_rst_core (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst)
  );

  reset_sync u_rst_ring (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .rst     (ring_rst)
  );

  // Stall broadcast
  logic adv;
  logic stall_next;

  // Context accesses from commands and the ACK timer
  logic           acc_req;
  acc_op_t        acc_op;
  logic [9:0]     acc_index;
  logic [255:0]   acc_wdata;
  logic           acc_grant;
  logic           acc_done;
  acc_op_t        acc_done_op;
  logic [9:0]     acc_done_index;
  logic [255:0]   acc_done_word;

  // Tracker lookup for the slots at R3 and R4, results registered at R4
  logic           lk3_valid;
  logic [9:0]     lk3_conn;
  logic [31:0]    lk3_seq;
  logic [31:0]    lk3_end;
  logic           lk4_valid;
  logic [9:0]     lk4_conn;
  logic [31:0]    lk4_seq;
  logic [31:0]    lk4_end;
  logic           lk_overlap;
  logic           lk_run_hit;
  logic [31:0]    lk_run_end;
  logic [SLOT_W:0] lk_run_count;
  logic           lk_free;

  // Prediction outcome at R5, and its resolution with the checksum verdict
  logic           dec_valid;
  route_t         dec_route;
  logic [9:0]     dec_conn;
  logic [31:0]    dec_seq;
  logic [31:0]    dec_end;
  logic           dec_run_hit;
  logic [31:0]    dec_run_end;
  logic           res_valid;
  route_t         res_route;
  logic [9:0]     res_conn;
  logic [31:0]    res_seq;
  logic [31:0]    res_end;
  logic           res_run_hit;
  logic [31:0]    res_run_end;
  logic           res_good;

  // Beats leaving the delay line at R10
  beat_t          r10_beat;

  // ACK requests and ACK-pending map updates from the context update
  logic           ackreq_valid;
  logic [59:0]    ackreq_word;
  logic           am_valid;
  logic [9:0]     am_index;
  logic           am_set;

  // Registers and status
  logic [7:0]     reg_ack_threshold;
  logic [7:0]     reg_age_limit;
  logic [3:0]     reg_age_shift;
  logic           init_done;
  logic [SLOT_W:0] trk_used;

  // Flush and install releases of parked entries
  logic           rel_req;
  logic [9:0]     rel_conn;
  logic           rel_done;

  // An install or flush access at R4, where its parked entries become owed
  logic           acc4_valid;
  logic           rel_mark;

  assign rel_mark = acc4_valid & (acc_op != ACC_TIMER);

  rx_pipe #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) u_rx_pipe (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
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
    .acc4_valid        (acc4_valid),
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

  out_path #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) u_out_path (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .adv               (adv),
    .stall_next        (stall_next),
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
    .reg_age_limit     (reg_age_limit),
    .reg_age_shift     (reg_age_shift),
    .trk_used          (trk_used),
    .rel_req           (rel_req),
    .rel_conn          (rel_conn),
    .rel_mark          (rel_mark),
    .rel_done          (rel_done),
    .m_dlv_tdata       (m_dlv_tdata),
    .m_dlv_tkeep       (m_dlv_tkeep),
    .m_dlv_tlast       (m_dlv_tlast),
    .m_dlv_tuser       (m_dlv_tuser),
    .m_dlv_tvalid      (m_dlv_tvalid),
    .m_dlv_tready      (m_dlv_tready),
    .m_punt_tdata      (m_punt_tdata),
    .m_punt_tkeep      (m_punt_tkeep),
    .m_punt_tlast      (m_punt_tlast),
    .m_punt_tuser      (m_punt_tuser),
    .m_punt_tvalid     (m_punt_tvalid),
    .m_punt_tready     (m_punt_tready),
    .m_ack_tdata       (m_ack_tdata),
    .m_ack_tvalid      (m_ack_tvalid),
    .m_ack_tready      (m_ack_tready)
  );

  ctrl_path #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) u_ctrl_path (
    .clk               (clk),
    .rst               (rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
    .ring_i_data       (ring_i_data),
    .ring_i_valid      (ring_i_valid),
    .ring_i_sof        (ring_i_sof),
    .ring_o_data       (ring_o_data),
    .ring_o_valid      (ring_o_valid),
    .ring_o_sof        (ring_o_sof),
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
    .res_valid         (res_valid),
    .res_route         (res_route),
    .res_good          (res_good),
    .am_valid          (am_valid),
    .am_index          (am_index),
    .am_set            (am_set),
    .reg_ack_threshold (reg_ack_threshold),
    .reg_age_limit     (reg_age_limit),
    .reg_age_shift     (reg_age_shift),
    .trk_used          (trk_used),
    .rel_req           (rel_req),
    .rel_conn          (rel_conn),
    .rel_done          (rel_done)
  );

endmodule
