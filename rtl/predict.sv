// Header prediction at R5. The descriptor at R4 is compared against its
// context word (read data with the newer writes forwarded) and the tracker
// results, and the outcome is registered with the word for the update at R6.
// The access lane's word moves to R5 beside it.
module predict #(
  parameter int unsigned COUNT_W = 5
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               adv,

  input  logic               r4_desc,
  input  logic               r4_acc,
  input  logic [9:0]         r4_index,
  input  logic [31:0]        r4_end,
  input  logic               r4_wait,
  input  logic               r4_good,
  input  logic [255:0]       r4_ctx,
  input  logic [255:0]       r4_data,
  input  logic [255:0]       acc4_ctx,

  input  logic               lk_overlap,
  input  logic               lk_run_hit,
  input  logic [31:0]        lk_run_end,
  input  logic [COUNT_W-1:0] lk_run_count,
  input  logic               lk_free,

  input  logic               verdict_seen,
  input  logic               verdict_good,

  output logic               r5_desc,
  output logic               r5_acc,
  output logic               r5_fresh,
  output logic               r5_wait,
  output logic               r5_good,
  output logic               r5_len_nonzero,
  output logic [COUNT_W-1:0] r5_run_count,
  output logic [255:0]       r5_ctx,
  output logic [255:0]       acc5_ctx,

  output logic               dec_valid,
  output lapua_pkg::route_t  dec_route,
  output logic [3:0]         dec_code,
  output logic [9:0]         dec_conn,
  output logic [31:0]        dec_end,
  output logic               dec_run_hit,
  output logic [31:0]        dec_run_end
);
  import lapua_pkg::*;

  // Descriptor and context fields
  logic [95:0] seg_tuple;
  logic [31:0] seg_seq;
  logic [8:0]  seg_flags;
  logic [15:0] seg_len;
  logic        seg_opt_other;
  logic [95:0] ctx_tuple;
  logic [31:0] rcv_nxt;
  logic [15:0] rcv_wnd;
  logic        fast_path;

  assign seg_tuple = r4_data[D_DST_PORT+15:D_SRC_IP];
  assign seg_seq   = r4_data[D_SEQ +: 32];
  assign seg_flags = r4_data[D_FLAGS +: 9];
  assign seg_len   = r4_data[D_LEN +: 16];
  assign seg_opt_other = r4_data[D_OPT + 1];
  assign ctx_tuple = r4_ctx[95:0];
  assign rcv_nxt   = r4_ctx[C_RCV_NXT +: 32];
  assign rcv_wnd   = r4_ctx[C_RCV_WND +: 16];
  assign fast_path = r4_ctx[C_FAST_PATH];

  // Checks
  logic        no_conn;
  logic        flags_bad;
  logic        options_bad;
  logic [31:0] seq_minus_nxt;
  logic [31:0] edge_minus_end;
  logic        window_bad;
  logic        in_order;
  logic        len_nonzero;
  logic        unparkable;

  assign no_conn     = ~fast_path | (ctx_tuple != seg_tuple);
  assign flags_bad   = ~seg_flags[F_ACK] | seg_flags[F_FIN] | seg_flags[F_SYN] | seg_flags[F_RST]
                     | seg_flags[F_URG] | seg_flags[F_ECE] | seg_flags[F_CWR] | seg_flags[F_NS];
  assign options_bad = seg_opt_other;

  // Sequence order from the sign of the difference, modulo 2^32
  assign seq_minus_nxt  = seg_seq - rcv_nxt;
  assign edge_minus_end = rcv_nxt + 32'(rcv_wnd) - r4_end;
  assign window_bad     = seq_minus_nxt[31] | edge_minus_end[31];
  assign in_order       = (seg_seq == rcv_nxt);

  assign len_nonzero = (seg_len != 16'd0);
  assign unparkable  = ~len_nonzero | (seg_len > 16'd2048);

  // Outcome in the order of the prediction table
  route_t     route;
  logic [3:0] code;

  always_comb begin
    route = ROUTE_PUNT;
    code  = 4'd0;
    if (no_conn) begin
      code = PUNT_NO_CONN;
    end else if (flags_bad) begin
      code = PUNT_FLAGS;
    end else if (options_bad) begin
      code = PUNT_OPTIONS;
    end else if (window_bad) begin
      code = PUNT_WINDOW;
    end else if (lk_overlap) begin
      code = PUNT_OVERLAP;
    end else if (in_order) begin
      route = ROUTE_DELIVER;
    end else if (unparkable) begin
      code = PUNT_UNPARKABLE;
    end else if (~lk_free) begin
      code = PUNT_FULL;
    end else begin
      route = ROUTE_PARK;
    end
  end

  // R5 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      r5_desc        <= 1'b0;
      r5_acc         <= 1'b0;
      r5_fresh       <= 1'b0;
      r5_wait        <= 1'b0;
      r5_good        <= 1'b0;
      r5_len_nonzero <= 1'b0;
      r5_run_count   <= '0;
      dec_route      <= ROUTE_NONE;
      dec_code       <= '0;
      dec_conn       <= '0;
      dec_end        <= '0;
      dec_run_hit    <= 1'b0;
      dec_run_end    <= '0;
    end else if (adv) begin
      r5_desc        <= r4_desc;
      r5_acc         <= r4_acc;
      r5_fresh       <= r4_desc;
      r5_wait        <= r4_wait & ~verdict_seen;
      r5_good        <= r4_wait ? verdict_good : r4_good;
      r5_len_nonzero <= len_nonzero;
      r5_run_count   <= lk_run_count;
      dec_route      <= r4_desc ? route : ROUTE_NONE;
      dec_code       <= code;
      dec_conn       <= r4_index;
      dec_end        <= r4_end;
      dec_run_hit    <= r4_desc & (route == ROUTE_DELIVER) & len_nonzero & lk_run_hit;
      dec_run_end    <= lk_run_end;
    end else begin
      r5_fresh       <= 1'b0;
    end
  end

  assign dec_valid = r5_fresh;

  // R5 context words
  logic ctx_gclk;

  clock_gate u_ctx_gate (
    .clk     (clk),
    .en      ((adv & r4_desc) | rst),
    .test_en (scan_en),
    .gclk    (ctx_gclk)
  );

  always_ff @(posedge ctx_gclk) begin
    if (rst) begin
      r5_ctx <= '0;
    end else begin
      r5_ctx <= r4_ctx;
    end
  end

  logic acc_gclk;

  clock_gate u_acc_gate (
    .clk     (clk),
    .en      ((adv & r4_acc) | rst),
    .test_en (scan_en),
    .gclk    (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    if (rst) begin
      acc5_ctx <= '0;
    end else begin
      acc5_ctx <= acc4_ctx;
    end
  end

endmodule
