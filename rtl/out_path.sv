// Output group: tracker, payload buffer, replay engine and east outputs
module out_path
  import lapua_pkg::*;
#(
  parameter int unsigned OOO_ENTRIES = 16,
  localparam int unsigned SLOT_W     = $clog2(OOO_ENTRIES)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  output logic          adv,
  output logic          stall_next,

  input  logic          lk3_valid,
  input  logic [9:0]    lk3_conn,
  input  logic [31:0]   lk3_seq,
  input  logic [31:0]   lk3_end,
  input  logic          lk4_valid,
  input  logic [9:0]    lk4_conn,
  input  logic [31:0]   lk4_seq,
  input  logic [31:0]   lk4_end,
  output logic          lk_overlap,
  output logic          lk_run_hit,
  output logic [31:0]   lk_run_end,
  output logic [SLOT_W:0] lk_run_count,
  output logic          lk_free,

  input  logic          dec_valid,
  input  route_t        dec_route,
  input  logic [9:0]    dec_conn,
  input  logic [31:0]   dec_seq,
  input  logic [31:0]   dec_end,
  input  logic          dec_run_hit,
  input  logic [31:0]   dec_run_end,
  input  logic          res_valid,
  input  route_t        res_route,
  input  logic [9:0]    res_conn,
  input  logic [31:0]   res_seq,
  input  logic [31:0]   res_end,
  input  logic          res_run_hit,
  input  logic [31:0]   res_run_end,
  input  logic          res_good,

  input  beat_t         r10_beat,

  input  logic          ackreq_valid,
  input  logic [59:0]   ackreq_word,

  input  logic [7:0]    reg_age_limit,
  input  logic [3:0]    reg_age_shift,
  output logic [SLOT_W:0] trk_used,

  input  logic          rel_req,
  input  logic [9:0]    rel_conn,
  input  logic          rel_mark,
  output logic          rel_done,

  output logic [255:0]  m_dlv_tdata,
  output logic [31:0]   m_dlv_tkeep,
  output logic          m_dlv_tlast,
  output logic [17:0]   m_dlv_tuser,
  output logic          m_dlv_tvalid,
  input  logic          m_dlv_tready,

  output logic [255:0]  m_punt_tdata,
  output logic [31:0]   m_punt_tkeep,
  output logic          m_punt_tlast,
  output logic [17:0]   m_punt_tuser,
  output logic          m_punt_tvalid,
  input  logic          m_punt_tready,

  output logic [59:0]   m_ack_tdata,
  output logic          m_ack_tvalid,
  input  logic          m_ack_tready
);

  // Tracker to replay engine
  logic              rel_any;
  logic              rel_left;
  logic              age_any;
  logic              find_drain;
  logic              find_flush;
  logic              find_age;
  logic [9:0]        find_conn;
  logic [31:0]       find_start;
  logic              find_wait;
  logic              find_found;
  logic [SLOT_W-1:0] find_slot;
  logic [SLOT_W-1:0] sel_slot;
  logic [9:0]        sel_conn;
  logic [31:0]       sel_end;
  logic [15:0]       sel_len;
  logic [SLOT_W-1:0] desc_slot;
  logic [255:0]      desc_data;
  logic              free_req;
  logic [SLOT_W-1:0] free_slot;
  logic              free_pending;

  // Payload buffer ports
  logic              park_wr_en;
  logic [SLOT_W-1:0] park_wr_slot;
  logic [5:0]        park_wr_word;
  logic              rd_en;
  logic [SLOT_W-1:0] rd_slot;
  logic [5:0]        rd_word;
  logic [255:0]      rd_data;

  // Replay engine to east outputs
  logic              eng_stall;
  logic              punt_mid;
  logic [1:0]        dlv_count;
  logic [1:0]        punt_count;
  logic              rp_valid;
  logic              rp_punt;
  logic [255:0]      rp_data;
  logic [31:0]       rp_keep;
  logic              rp_last;
  logic [17:0]       rp_user;

  ooo_track #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) u_ooo_track (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .adv           (adv),
    .lk3_valid     (lk3_valid),
    .lk3_conn      (lk3_conn),
    .lk3_seq       (lk3_seq),
    .lk3_end       (lk3_end),
    .lk4_valid     (lk4_valid),
    .lk4_conn      (lk4_conn),
    .lk4_seq       (lk4_seq),
    .lk4_end       (lk4_end),
    .lk_overlap    (lk_overlap),
    .lk_run_hit    (lk_run_hit),
    .lk_run_end    (lk_run_end),
    .lk_run_count  (lk_run_count),
    .lk_free       (lk_free),
    .dec_valid     (dec_valid),
    .dec_route     (dec_route),
    .dec_conn      (dec_conn),
    .dec_run_hit   (dec_run_hit),
    .res_valid     (res_valid),
    .res_route     (res_route),
    .res_conn      (res_conn),
    .res_seq       (res_seq),
    .res_end       (res_end),
    .res_run_hit   (res_run_hit),
    .res_run_end   (res_run_end),
    .res_good      (res_good),
    .r10_beat      (r10_beat),
    .park_wr_en    (park_wr_en),
    .park_wr_slot  (park_wr_slot),
    .park_wr_word  (park_wr_word),
    .reg_age_limit (reg_age_limit),
    .reg_age_shift (reg_age_shift),
    .trk_used      (trk_used),
    .rel_conn      (rel_conn),
    .rel_mark      (rel_mark),
    .rel_any       (rel_any),
    .rel_left      (rel_left),
    .age_any       (age_any),
    .find_drain    (find_drain),
    .find_flush    (find_flush),
    .find_age      (find_age),
    .find_conn     (find_conn),
    .find_start    (find_start),
    .find_wait     (find_wait),
    .find_found    (find_found),
    .find_slot     (find_slot),
    .sel_slot      (sel_slot),
    .sel_conn      (sel_conn),
    .sel_end       (sel_end),
    .sel_len       (sel_len),
    .desc_slot     (desc_slot),
    .desc_data     (desc_data),
    .free_req      (free_req),
    .free_slot     (free_slot),
    .free_pending  (free_pending)
  );

  payload_buf #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) u_payload_buf (
    .clk     (clk),
    .rst     (rst),
    .wr_en   (park_wr_en),
    .wr_slot (park_wr_slot),
    .wr_word (park_wr_word),
    .wr_data (r10_beat.data),
    .rd_en   (rd_en),
    .rd_slot (rd_slot),
    .rd_word (rd_word),
    .rd_data (rd_data)
  );

  drain #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) u_drain (
    .clk          (clk),
    .rst          (rst),
    .adv          (adv),
    .r10_beat     (r10_beat),
    .res_valid    (res_valid),
    .res_route    (res_route),
    .res_conn     (res_conn),
    .res_end      (res_end),
    .res_run_hit  (res_run_hit),
    .res_run_end  (res_run_end),
    .res_good     (res_good),
    .rel_req      (rel_req),
    .rel_conn     (rel_conn),
    .rel_done     (rel_done),
    .punt_mid     (punt_mid),
    .dlv_count    (dlv_count),
    .punt_count   (punt_count),
    .eng_stall    (eng_stall),
    .rel_any      (rel_any),
    .rel_left     (rel_left),
    .age_any      (age_any),
    .find_drain   (find_drain),
    .find_flush   (find_flush),
    .find_age     (find_age),
    .find_conn    (find_conn),
    .find_start   (find_start),
    .find_wait    (find_wait),
    .find_found   (find_found),
    .find_slot    (find_slot),
    .sel_slot     (sel_slot),
    .sel_conn     (sel_conn),
    .sel_end      (sel_end),
    .sel_len      (sel_len),
    .desc_slot    (desc_slot),
    .desc_data    (desc_data),
    .free_req     (free_req),
    .free_slot    (free_slot),
    .free_pending (free_pending),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_word      (rd_word),
    .rd_data      (rd_data),
    .rp_valid     (rp_valid),
    .rp_punt      (rp_punt),
    .rp_data      (rp_data),
    .rp_keep      (rp_keep),
    .rp_last      (rp_last),
    .rp_user      (rp_user)
  );

  tx_out u_tx_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .adv           (adv),
    .stall_next    (stall_next),
    .eng_stall     (eng_stall),
    .r10_beat      (r10_beat),
    .rp_valid      (rp_valid),
    .rp_punt       (rp_punt),
    .rp_data       (rp_data),
    .rp_keep       (rp_keep),
    .rp_last       (rp_last),
    .rp_user       (rp_user),
    .ackreq_valid  (ackreq_valid),
    .ackreq_word   (ackreq_word),
    .dlv_count     (dlv_count),
    .punt_count    (punt_count),
    .punt_mid      (punt_mid),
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
    .m_ack_tready  (m_ack_tready)
  );

endmodule
