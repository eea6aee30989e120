// Beat delay line from R1 to R10. Beats move one stage at each advancing
// edge; the outcome of the segment at R5 is attached at R6 to every beat of
// the segment, the checksum verdict at R4 to its last beat.
module payload_dly (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  adv,

  input  logic                  r0_valid,
  input  logic                  r0_desc,
  input  logic                  r0_last,
  input  logic [31:0]           r0_keep,
  input  logic [255:0]          r0_data,

  input  logic                  r3_good,

  input  lapua_pkg::route_t     dec_route,
  input  logic [3:0]            dec_code,
  input  logic [9:0]            dec_conn,
  input  logic                  dec_drain,

  output logic [5:1]            stage_valid,
  output logic [5:1]            stage_desc,
  output logic [5:1]            stage_last,
  output logic [31:0]           r1_keep,
  output logic [255:0]          r1_data,
  output logic [255:0]          r2_data,
  output logic [255:0]          r3_data,
  output logic [255:0]          r4_data,
  output logic [255:0]          r5_data,

  output lapua_pkg::beat_t      r10_beat
);
  import lapua_pkg::*;

  // Stage clocks
  logic [10:1] stage_gclk;

  for (genvar s = 1; s <= 10; s++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (adv | rst),
      .test_en (scan_en),
      .gclk    (stage_gclk[s])
    );
  end

  // R1 to R5
  typedef struct packed {
    logic         valid;
    logic         desc;
    logic         last;
    logic [31:0]  keep;
    logic [255:0] data;
  } early_beat_t;

  early_beat_t early [0:5];

  assign early[0] = '{valid: r0_valid, desc: r0_desc, last: r0_last, keep: r0_keep, data: r0_data};

  for (genvar s = 1; s <= 5; s++) begin : g_early
    early_beat_t q;

    always_ff @(posedge stage_gclk[s]) begin
      if (rst) begin
        q <= '0;
      end else begin
        q <= early[s-1];
      end
    end

    assign early[s]       = q;
    assign stage_valid[s] = q.valid;
    assign stage_desc[s]  = q.desc;
    assign stage_last[s]  = q.last;
  end

  // Verdict of the last beat
  logic good4;
  logic good5;

  always_ff @(posedge stage_gclk[4]) begin
    if (rst) begin
      good4 <= 1'b0;
    end else begin
      good4 <= early[3].valid & early[3].last & r3_good;
    end
  end

  always_ff @(posedge stage_gclk[5]) begin
    if (rst) begin
      good5 <= 1'b0;
    end else begin
      good5 <= good4;
    end
  end

  assign r1_keep = early[1].keep;
  assign r1_data = early[1].data;
  assign r2_data = early[2].data;
  assign r3_data = early[3].data;
  assign r4_data = early[4].data;
  assign r5_data = early[5].data;

  // Route of the segment in flight
  route_t seg_route;
  logic   seg_drain;
  logic   desc5;

  assign desc5 = stage_valid[5] & stage_desc[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_route <= ROUTE_NONE;
      seg_drain <= 1'b0;
    end else if (adv & desc5) begin
      seg_route <= dec_route;
      seg_drain <= dec_drain;
    end
  end

  // R6 tags
  beat_t beat6_next;

  always_comb begin
    beat6_next               = '0;
    beat6_next.valid         = stage_valid[5];
    beat6_next.desc          = stage_desc[5];
    beat6_next.last          = stage_last[5];
    beat6_next.route         = !stage_valid[5] ? ROUTE_NONE : desc5 ? dec_route : seg_route;
    beat6_next.code          = (desc5 && dec_route == ROUTE_PUNT) ? dec_code : 4'd0;
    beat6_next.index         = desc5 ? dec_conn : 10'd0;
    beat6_next.drain_follows = desc5 ? dec_drain : seg_drain;
    beat6_next.verdict       = stage_valid[5] & stage_last[5];
    beat6_next.good          = good5;
    beat6_next.keep          = early[5].keep;
    beat6_next.data          = early[5].data;
  end

  // R6 to R10
  beat_t beat_line [5:10];

  assign beat_line[5] = beat6_next;

  for (genvar s = 6; s <= 10; s++) begin : g_line
    beat_t q;

    always_ff @(posedge stage_gclk[s]) begin
      if (rst) begin
        q <= '0;
      end else begin
        q <= beat_line[s-1];
      end
    end

    assign beat_line[s] = q;
  end

  assign r10_beat = beat_line[10];

endmodule
