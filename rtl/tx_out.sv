// East outputs (R11): delivered and punt registers with their skid entries,
// the ACK request queue, and the stall flip-flop that stops the pipeline.
module tx_out
  import lapua_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         adv,
  output logic         stall_next,
  input  logic         eng_stall,

  input  beat_t        r10_beat,

  input  logic         rp_valid,
  input  logic         rp_punt,
  input  logic [255:0] rp_data,
  input  logic [31:0]  rp_keep,
  input  logic         rp_last,
  input  logic [17:0]  rp_user,

  input  logic         ackreq_valid,
  input  logic [59:0]  ackreq_word,

  output logic [1:0]   dlv_count,
  output logic [1:0]   punt_count,
  output logic         punt_mid,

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
  input  logic         m_ack_tready
);

  localparam int unsigned BEAT_W = 256 + 32 + 1 + 18;

  logic stall;

  assign adv = ~stall;

  // Beat from the delay line with its east annotation
  logic              pipe_dlv;
  logic              pipe_punt;
  logic [17:0]       pipe_user;
  logic [BEAT_W-1:0] pipe_word;
  logic [BEAT_W-1:0] replay_word;

  assign pipe_dlv  = adv & r10_beat.valid & (r10_beat.route == ROUTE_DELIVER);
  assign pipe_punt = adv & r10_beat.valid & (r10_beat.route == ROUTE_PUNT);

  assign pipe_user[3:0]  = (r10_beat.desc && r10_beat.route == ROUTE_PUNT) ? r10_beat.code : 4'd0;
  assign pipe_user[4]    = r10_beat.desc;
  assign pipe_user[5]    = 1'b0;
  assign pipe_user[6]    = r10_beat.last;
  assign pipe_user[7]    = r10_beat.last & r10_beat.good;
  assign pipe_user[17:8] = r10_beat.desc ? r10_beat.index : 10'd0;

  assign pipe_word   = {pipe_user, r10_beat.last, r10_beat.keep, r10_beat.data};
  assign replay_word = {rp_user, rp_last, rp_keep, rp_data};

  // Replayed beats only land while the pipeline is stopped
  logic              dlv_in;
  logic              punt_in;
  logic [BEAT_W-1:0] dlv_word;
  logic [BEAT_W-1:0] punt_word;

  assign dlv_in    = pipe_dlv | (rp_valid & ~rp_punt);
  assign punt_in   = pipe_punt | (rp_valid & rp_punt);
  assign dlv_word  = rp_valid ? replay_word : pipe_word;
  assign punt_word = rp_valid ? replay_word : pipe_word;

  logic              dlv_valid;
  logic              punt_valid;
  logic [BEAT_W-1:0] dlv_out;
  logic [BEAT_W-1:0] punt_out;

  skid_buffer #(
    .WIDTH (BEAT_W),
    .DEPTH (3)
  ) u_dlv_buf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (dlv_in),
    .in_data   (dlv_word),
    .out_valid (dlv_valid),
    .out_data  (dlv_out),
    .out_ready (m_dlv_tready),
    .count     (dlv_count)
  );

  skid_buffer #(
    .WIDTH (BEAT_W),
    .DEPTH (3)
  ) u_punt_buf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (punt_in),
    .in_data   (punt_word),
    .out_valid (punt_valid),
    .out_data  (punt_out),
    .out_ready (m_punt_tready),
    .count     (punt_count)
  );

  // The east streams offer nothing while the clk side is in reset, from its
  // first cycle on (finding DR-21)
  assign m_dlv_tvalid = dlv_valid & ~rst;
  assign {m_dlv_tuser, m_dlv_tlast, m_dlv_tkeep, m_dlv_tdata} = dlv_out;
  assign m_punt_tvalid = punt_valid & ~rst;
  assign {m_punt_tuser, m_punt_tlast, m_punt_tkeep, m_punt_tdata} = punt_out;

  // Live punted segment still open on m_punt
  always_ff @(posedge clk) begin
    if (rst) begin
      punt_mid <= 1'b0;
    end else if (pipe_punt) begin
      punt_mid <= ~r10_beat.last;
    end
  end

  // ACK request queue
  logic [3:0] ack_count;
  logic       ack_head_valid;

  assign m_ack_tvalid = ack_head_valid & ~rst;

  sync_fifo #(
    .WIDTH (60),
    .DEPTH (8)
  ) u_ack_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (ackreq_valid),
    .push_data  (ackreq_word),
    .head_valid (ack_head_valid),
    .head_data  (m_ack_tdata),
    .pop        (m_ack_tready),
    .count      (ack_count)
  );

  // Stall: a skid entry in use, four or fewer free ACK places, or a replay.
  // The east ready arrives late (half the cycle), so it stays out of the stall;
  // the second skid entry takes the beat that follows a refused one.
  logic dlv_hold;
  logic punt_hold;
  logic ack_hold;

  assign dlv_hold  = dlv_count[1];
  assign punt_hold = punt_count[1];
  assign ack_hold  = (ack_count >= 4'd4);

  assign stall_next = ~rst & (dlv_hold | punt_hold | ack_hold | eng_stall);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

endmodule
