// Replay engine for parked segments. A good gap filler's claim waits in the
// claim queue until its last beat enters the m_dlv register; the pipeline then
// stops and the claimed run follows on m_dlv in sequence order. Flush and
// install releases and aged entries go to m_punt the same way, started only
// at a segment boundary of that stream. Each entry goes out as its stored
// descriptor beat and then its payload words, and is freed after its last beat.
module drain
  import lapua_pkg::*;
#(
  parameter int unsigned OOO_ENTRIES = 16,
  localparam int unsigned SLOT_W     = $clog2(OOO_ENTRIES)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              adv,

  input  beat_t             r10_beat,
  input  logic              res_valid,
  input  route_t            res_route,
  input  logic [9:0]        res_conn,
  input  logic [31:0]       res_end,
  input  logic              res_run_hit,
  input  logic [31:0]       res_run_end,
  input  logic              res_good,

  input  logic              rel_req,
  input  logic [9:0]        rel_conn,
  output logic              rel_done,

  // Output side
  input  logic              punt_mid,
  input  logic [1:0]        dlv_count,
  input  logic [1:0]        punt_count,
  output logic              eng_stall,

  // Tracker
  input  logic              rel_any,
  input  logic              rel_left,
  input  logic              age_any,
  output logic              find_drain,
  output logic              find_flush,
  output logic              find_age,
  output logic [9:0]        find_conn,
  output logic [31:0]       find_start,
  input  logic              find_wait,
  input  logic              find_found,
  input  logic [SLOT_W-1:0] find_slot,
  output logic [SLOT_W-1:0] sel_slot,
  input  logic [9:0]        sel_conn,
  input  logic [31:0]       sel_end,
  input  logic [15:0]       sel_len,
  output logic [SLOT_W-1:0] desc_slot,
  input  logic [255:0]      desc_data,
  output logic              free_req,
  output logic [SLOT_W-1:0] free_slot,
  input  logic              free_pending,

  // Payload reads
  output logic              rd_en,
  output logic [SLOT_W-1:0] rd_slot,
  output logic [5:0]        rd_word,
  input  logic [255:0]      rd_data,

  // Replayed beat, landing in its output buffer
  output logic              rp_valid,
  output logic              rp_punt,
  output logic [255:0]      rp_data,
  output logic [31:0]       rp_keep,
  output logic              rp_last,
  output logic [17:0]       rp_user
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_FIND,
    S_SEND,
    S_END
  } state_t;

  typedef enum logic [1:0] {
    JOB_DRAIN,
    JOB_FLUSH,
    JOB_AGE
  } job_t;

  state_t      state;
  job_t        job;
  logic [9:0]  job_conn;
  logic [31:0] job_cur;
  logic [31:0] job_end;
  logic        job_done;

  // Claim queue
  logic        claim_push;
  logic        claim_valid;
  logic [73:0] claim_head;
  logic        start_drain;

  assign claim_push = res_valid & (res_route == ROUTE_DELIVER) & res_good & res_run_hit;

  sync_fifo #(
    .WIDTH (74),
    .DEPTH (4)
  ) u_claims (
    .clk        (clk),
    .rst        (rst),
    .push       (claim_push),
    .push_data  ({res_conn, res_end, res_run_end}),
    .head_valid (claim_valid),
    .head_data  (claim_head),
    .pop        (start_drain),
    .count      ()
  );

  // Job start
  logic trigger;
  logic punt_beat;
  logic punt_boundary;
  logic rel_open;
  logic flush_empty;
  logic flush_job;
  logic age_job;
  logic start_release;

  assign trigger = adv & r10_beat.valid & (r10_beat.route == ROUTE_DELIVER) & r10_beat.last
                 & r10_beat.drain_follows & r10_beat.good;
  assign start_drain = (state == S_IDLE) & trigger & claim_valid;

  // Releases start where m_punt is between segments after this edge
  assign punt_beat     = adv & r10_beat.valid & (r10_beat.route == ROUTE_PUNT);
  assign punt_boundary = punt_beat ? r10_beat.last : ~punt_mid;

  // Release status is registered, so a request counts from its second cycle
  logic rel_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_seen <= 1'b0;
    end else begin
      rel_seen <= rel_req & ~rel_done;
    end
  end

  // A flush or install is done when none of its owed entries is left: those
  // not claimed are sent by flush jobs, the claimed ones by their drains
  assign rel_open    = rel_req & rel_seen & ~rel_done;
  assign flush_empty = (state == S_IDLE) & rel_open & ~rel_left;
  assign flush_job   = rel_open & rel_any;
  assign age_job     = age_any & ~flush_job;

  assign start_release = (state == S_IDLE) & ~start_drain & (flush_job | age_job) & punt_boundary;

  assign eng_stall = start_drain | start_release | (state != S_IDLE);

  // Search
  assign find_drain = (state == S_FIND) & (job == JOB_DRAIN);
  assign find_flush = (state == S_FIND) & (job == JOB_FLUSH);
  assign find_age   = (state == S_FIND) & (job == JOB_AGE);
  assign find_conn  = job_conn;
  assign find_start = job_cur;

  // Beats of the selected entry: descriptor, then ceil(len / 32) payload words
  logic [6:0]  beat_index;
  logic [6:0]  beat_total;
  logic [31:0] last_keep;
  logic        beat_last;
  logic [2:0]  in_flight;
  logic [1:0]  out_count;
  logic        issue;
  logic        iss_valid;
  logic        iss_punt;
  logic        iss_desc;
  logic        iss_last;
  logic [SLOT_W-1:0] iss_slot;
  logic [31:0] iss_keep;
  logic [9:0]  iss_index;
  logic [3:0]  iss_code;

  assign beat_total = 7'((sel_len + 16'd31) >> 5);
  assign last_keep  = (sel_len[4:0] == 5'd0) ? 32'hffff_ffff : ~(32'hffff_ffff << sel_len[4:0]);
  assign beat_last  = (beat_index == beat_total);

  // A beat issued now lands at the coming edge, so one of the three places is kept for it
  assign out_count = (job == JOB_DRAIN) ? dlv_count : punt_count;
  assign in_flight = {1'b0, out_count} + {2'b0, iss_valid};
  assign issue     = (state == S_SEND) & (in_flight <= 3'd2);

  assign rd_en     = issue & (beat_index != 7'd0);
  assign rd_slot   = sel_slot;
  assign rd_word   = 6'(beat_index - 7'd1);
  assign free_req  = issue & beat_last;
  assign free_slot = sel_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= S_IDLE;
      job        <= JOB_DRAIN;
      job_conn   <= '0;
      job_cur    <= '0;
      job_end    <= '0;
      job_done   <= 1'b0;
      sel_slot   <= '0;
      beat_index <= '0;
      rel_done   <= 1'b0;
    end else begin
      rel_done <= 1'b0;
      case (state)
        S_IDLE: begin
          job_done <= 1'b0;
          if (start_drain) begin
            job      <= JOB_DRAIN;
            job_conn <= claim_head[73:64];
            job_cur  <= claim_head[63:32];
            job_end  <= claim_head[31:0];
            state    <= S_FIND;
          end else if (start_release) begin
            job      <= flush_job ? JOB_FLUSH : JOB_AGE;
            job_conn <= rel_conn;
            state    <= S_FIND;
          end else if (flush_empty) begin
            rel_done <= 1'b1;
          end
        end

        S_FIND: begin
          if (!find_wait) begin
            beat_index <= '0;
            sel_slot   <= find_slot;
            case (job)
              JOB_DRAIN: begin
                state <= (find_found && job_cur != job_end) ? S_SEND : S_END;
              end
              JOB_FLUSH: begin
                // Owed entries not yet ready, claimed or protected are left for later
                state    <= find_found ? S_SEND : S_END;
                job_done <= !find_found && !rel_left;
              end
              default: begin
                state <= find_found ? S_SEND : S_END;
              end
            endcase
          end
        end

        S_SEND: begin
          if (issue) begin
            beat_index <= beat_index + 7'd1;
            if (beat_last) begin
              job_cur <= sel_end;
              state   <= S_FIND;
            end
          end
        end

        default: begin
          if (!iss_valid && !free_pending) begin
            state    <= S_IDLE;
            rel_done <= job_done;
          end
        end
      endcase
    end
  end

  // Issue register; the payload word arrives from the macro in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_punt  <= 1'b0;
      iss_desc  <= 1'b0;
      iss_last  <= 1'b0;
      iss_slot  <= '0;
      iss_keep  <= '0;
      iss_index <= '0;
      iss_code  <= '0;
    end else begin
      iss_valid <= issue;
      if (issue) begin
        iss_punt  <= (job != JOB_DRAIN);
        iss_desc  <= (beat_index == 7'd0);
        iss_last  <= beat_last;
        iss_slot  <= sel_slot;
        iss_keep  <= beat_last ? last_keep : 32'hffff_ffff;
        iss_index <= sel_conn;
        iss_code  <= (job == JOB_AGE) ? PUNT_AGED : ((job == JOB_FLUSH) ? PUNT_FLUSHED : 4'd0);
      end
    end
  end

  // Landing beat
  assign desc_slot = iss_slot;
  assign rp_valid  = iss_valid;
  assign rp_punt   = iss_punt;
  assign rp_data   = iss_desc ? desc_data : rd_data;
  assign rp_keep   = iss_desc ? 32'hffff_ffff : iss_keep;
  assign rp_last   = iss_last;
  assign rp_user   = {(iss_desc ? iss_index : 10'd0), iss_last, iss_last, 1'b1, iss_desc,
                      (iss_desc ? iss_code : 4'd0)};

endmodule
