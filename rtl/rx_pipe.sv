// In-order context path: west input, connection hash, checksum, context
// table, header prediction, context update and the beat delay line to R10.
module rx_pipe #(
  parameter int unsigned OOO_ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [255:0]          s_axis_tdata,
  input  logic [31:0]           s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  input  logic                  adv,
  input  logic                  stall_next,
  output logic                  init_done,

  input  logic                  acc_req,
  input  lapua_pkg::acc_op_t    acc_op,
  input  logic [9:0]            acc_index,
  input  logic [255:0]          acc_wdata,
  output logic                  acc_grant,
  output logic                  acc_done,
  output lapua_pkg::acc_op_t    acc_done_op,
  output logic [9:0]            acc_done_index,
  output logic [255:0]          acc_done_word,
  output logic                  acc4_valid,

  output logic                  lk3_valid,
  output logic [9:0]            lk3_conn,
  output logic [31:0]           lk3_seq,
  output logic [31:0]           lk3_end,
  output logic                  lk4_valid,
  output logic [9:0]            lk4_conn,
  output logic [31:0]           lk4_seq,
  output logic [31:0]           lk4_end,
  input  logic                  lk_overlap,
  input  logic                  lk_run_hit,
  input  logic [31:0]           lk_run_end,
  input  logic [$clog2(OOO_ENTRIES):0] lk_run_count,
  input  logic                  lk_free,

  output logic                  dec_valid,
  output lapua_pkg::route_t     dec_route,
  output logic [9:0]            dec_conn,
  output logic [31:0]           dec_seq,
  output logic [31:0]           dec_end,
  output logic                  dec_run_hit,
  output logic [31:0]           dec_run_end,
  output logic                  res_valid,
  output lapua_pkg::route_t     res_route,
  output logic [9:0]            res_conn,
  output logic [31:0]           res_seq,
  output logic [31:0]           res_end,
  output logic                  res_run_hit,
  output logic [31:0]           res_run_end,
  output logic                  res_good,

  output lapua_pkg::beat_t      r10_beat,

  output logic                  ackreq_valid,
  output logic [59:0]           ackreq_word,
  output logic                  am_valid,
  output logic [9:0]            am_index,
  output logic                  am_set,

  input  logic [7:0]            reg_ack_threshold
);
  import lapua_pkg::*;

  localparam int unsigned COUNT_W = $clog2(OOO_ENTRIES) + 1;

  // R0
  logic         r0_valid;
  logic         r0_desc;
  logic         r0_last;
  logic [31:0]  r0_keep;
  logic [255:0] r0_data;
  acc_op_t      held_op;
  logic [9:0]   held_index;
  logic [255:0] held_wdata;
  logic [9:0]   r0_index;

  // Slots, descriptor lane and access lane
  logic         r1_slot;
  logic         r1_desc;
  logic         r1_acc;
  logic [9:0]   r1_index;
  logic [9:0]   open_index;
  logic         r3_desc;
  logic [9:0]   r3_index;
  logic [31:0]  r3_end;
  logic         r4_desc;
  logic [9:0]   r4_index;
  logic [31:0]  r4_end;
  logic         r4_wait;
  logic         r4_good;
  logic [255:0] r4_ctx;
  logic         r4_acc;
  logic [255:0] acc4_ctx;
  logic         r5_desc;
  logic         r5_acc;
  logic [255:0] acc5_ctx;
  logic         r5_fresh;
  logic         r5_wait;
  logic         r5_good;
  logic         r5_len_nonzero;
  logic [COUNT_W-1:0] r5_run_count;
  logic [255:0] r5_ctx;
  logic [3:0]   dec_code;

  // Beats
  logic [5:1]   stage_valid;
  logic [5:1]   stage_desc;
  logic [5:1]   stage_last;
  logic [31:0]  r1_keep;
  logic [255:0] r1_data;
  logic [255:0] r2_data;
  logic [255:0] r3_data;
  logic [255:0] r4_data;
  logic [255:0] r5_data;

  // Verdict at R3
  logic         r3_good;
  logic         verdict_seen;

  assign verdict_seen = stage_valid[3] & stage_last[3];

  // Context writes
  logic         r6_write;
  logic         r6_forward;
  logic [9:0]   r6_index;
  logic [255:0] r6_word;
  logic         acc6_write;
  logic         acc6_forward;
  logic [9:0]   acc6_index;
  logic [255:0] acc6_word;
  logic         late_write;
  logic         late_forward;
  logic [9:0]   late_index;
  logic [255:0] late_word;
  logic         r6_taken;
  logic         acc6_taken;
  logic         late_taken;

  rx_in u_rx_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .adv           (adv),
    .stall_next    (stall_next),
    .init_done     (init_done),
    .acc_req       (acc_req),
    .acc_op        (acc_op),
    .acc_index     (acc_index),
    .acc_wdata     (acc_wdata),
    .acc_grant     (acc_grant),
    .acc_done      (acc_done),
    .held_op       (held_op),
    .held_index    (held_index),
    .held_wdata    (held_wdata),
    .r0_index      (r0_index),
    .r1_slot       (r1_slot),
    .open_index    (open_index),
    .r0_valid      (r0_valid),
    .r0_desc       (r0_desc),
    .r0_last       (r0_last),
    .r0_keep       (r0_keep),
    .r0_data       (r0_data)
  );

  conn_hash u_conn_hash (
    .clk        (clk),
    .rst        (rst),
    .adv        (adv),
    .r0_valid   (r0_valid),
    .r0_desc    (r0_desc),
    .r0_tuple   (r0_data[95:0]),
    .acc_grant  (acc_grant),
    .r0_index   (r0_index),
    .r1_slot    (r1_slot),
    .r1_desc    (r1_desc),
    .r1_acc     (r1_acc),
    .r1_index   (r1_index),
    .open_index (open_index)
  );

  csum u_csum (
    .clk        (clk),
    .rst        (rst),
    .adv        (adv),
    .r0_keep    (r0_keep),
    .r0_data    (r0_data),
    .r1_valid   (stage_valid[1]),
    .r1_desc    (stage_desc[1]),
    .r1_keep    (r1_keep),
    .r1_len     (r1_data[D_LEN +: 16]),
    .r2_valid   (stage_valid[2]),
    .r2_desc    (stage_desc[2]),
    .r2_hdr_sum (r2_data[D_HDR_SUM +: 16]),
    .r3_good    (r3_good)
  );

  ctx_mem u_ctx_mem (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .adv          (adv),
    .r1_desc      (r1_desc),
    .r1_acc       (r1_acc),
    .r1_index     (r1_index),
    .r1_seq       (r1_data[D_SEQ +: 32]),
    .r1_len       (r1_data[D_LEN +: 16]),
    .held_index   (held_index),
    .verdict_seen (verdict_seen),
    .verdict_good (r3_good),
    .r6_write     (r6_write),
    .r6_forward   (r6_forward),
    .r6_index     (r6_index),
    .r6_word      (r6_word),
    .acc6_write   (acc6_write),
    .acc6_forward (acc6_forward),
    .acc6_index   (acc6_index),
    .acc6_word    (acc6_word),
    .late_write   (late_write),
    .late_forward (late_forward),
    .late_index   (late_index),
    .late_word    (late_word),
    .r6_taken     (r6_taken),
    .acc6_taken   (acc6_taken),
    .late_taken   (late_taken),
    .init_done    (init_done),
    .r3_desc      (r3_desc),
    .r3_index     (r3_index),
    .r3_end       (r3_end),
    .r4_desc      (r4_desc),
    .r4_index     (r4_index),
    .r4_end       (r4_end),
    .r4_wait      (r4_wait),
    .r4_good      (r4_good),
    .r4_ctx       (r4_ctx),
    .r4_acc       (r4_acc),
    .acc4_ctx     (acc4_ctx)
  );

  // Tracker lookup
  assign lk3_valid = r3_desc;
  assign lk3_conn  = r3_index;
  assign lk3_seq   = r3_data[D_SEQ +: 32];
  assign lk3_end   = r3_end;
  assign acc4_valid = r4_acc;
  assign lk4_valid = r4_desc;
  assign lk4_conn  = r4_index;
  assign lk4_seq   = r4_data[D_SEQ +: 32];
  assign lk4_end   = r4_end;

  predict #(
    .COUNT_W (COUNT_W)
  ) u_predict (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .adv            (adv),
    .r4_desc        (r4_desc),
    .r4_acc         (r4_acc),
    .r4_index       (r4_index),
    .r4_end         (r4_end),
    .r4_wait        (r4_wait),
    .r4_good        (r4_good),
    .r4_ctx         (r4_ctx),
    .r4_data        (r4_data),
    .acc4_ctx       (acc4_ctx),
    .lk_overlap     (lk_overlap),
    .lk_run_hit     (lk_run_hit),
    .lk_run_end     (lk_run_end),
    .lk_run_count   (lk_run_count),
    .lk_free        (lk_free),
    .verdict_seen   (verdict_seen),
    .verdict_good   (r3_good),
    .r5_desc        (r5_desc),
    .r5_acc         (r5_acc),
    .r5_fresh       (r5_fresh),
    .r5_wait        (r5_wait),
    .r5_good        (r5_good),
    .r5_len_nonzero (r5_len_nonzero),
    .r5_run_count   (r5_run_count),
    .r5_ctx         (r5_ctx),
    .acc5_ctx       (acc5_ctx),
    .dec_valid      (dec_valid),
    .dec_route      (dec_route),
    .dec_code       (dec_code),
    .dec_conn       (dec_conn),
    .dec_end        (dec_end),
    .dec_run_hit    (dec_run_hit),
    .dec_run_end    (dec_run_end)
  );

  assign dec_seq = r5_data[D_SEQ +: 32];

  ctx_update #(
    .COUNT_W (COUNT_W)
  ) u_ctx_update (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .adv               (adv),
    .r5_desc           (r5_desc),
    .r5_acc            (r5_acc),
    .r5_fresh          (r5_fresh),
    .r5_wait           (r5_wait),
    .r5_good           (r5_good),
    .r5_len_nonzero    (r5_len_nonzero),
    .r5_run_count      (r5_run_count),
    .r5_ctx            (r5_ctx),
    .acc5_ctx          (acc5_ctx),
    .r5_data           (r5_data),
    .dec_route         (dec_route),
    .dec_conn          (dec_conn),
    .dec_end           (dec_end),
    .dec_run_hit       (dec_run_hit),
    .dec_run_end       (dec_run_end),
    .held_op           (held_op),
    .held_index        (held_index),
    .held_wdata        (held_wdata),
    .reg_ack_threshold (reg_ack_threshold),
    .verdict_seen      (verdict_seen),
    .verdict_good      (r3_good),
    .r6_write          (r6_write),
    .r6_forward        (r6_forward),
    .r6_index          (r6_index),
    .r6_word           (r6_word),
    .acc6_write        (acc6_write),
    .acc6_forward      (acc6_forward),
    .acc6_index        (acc6_index),
    .acc6_word         (acc6_word),
    .late_write        (late_write),
    .late_forward      (late_forward),
    .late_index        (late_index),
    .late_word         (late_word),
    .r6_taken          (r6_taken),
    .acc6_taken        (acc6_taken),
    .late_taken        (late_taken),
    .acc_done          (acc_done),
    .acc_done_op       (acc_done_op),
    .acc_done_index    (acc_done_index),
    .acc_done_word     (acc_done_word),
    .res_valid         (res_valid),
    .res_route         (res_route),
    .res_conn          (res_conn),
    .res_seq           (res_seq),
    .res_end           (res_end),
    .res_run_hit       (res_run_hit),
    .res_run_end       (res_run_end),
    .res_good          (res_good),
    .ackreq_valid      (ackreq_valid),
    .ackreq_word       (ackreq_word),
    .am_valid          (am_valid),
    .am_index          (am_index),
    .am_set            (am_set)
  );

  payload_dly u_payload_dly (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .adv         (adv),
    .r0_valid    (r0_valid),
    .r0_desc     (r0_desc),
    .r0_last     (r0_last),
    .r0_keep     (r0_keep),
    .r0_data     (r0_data),
    .r3_good     (r3_good),
    .dec_route   (dec_route),
    .dec_code    (dec_code),
    .dec_conn    (dec_conn),
    .dec_drain   (dec_run_hit),
    .stage_valid (stage_valid),
    .stage_desc  (stage_desc),
    .stage_last  (stage_last),
    .r1_keep     (r1_keep),
    .r1_data     (r1_data),
    .r2_data     (r2_data),
    .r3_data     (r3_data),
    .r4_data     (r4_data),
    .r5_data     (r5_data),
    .r10_beat    (r10_beat)
  );

endmodule
