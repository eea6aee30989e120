// West input register and slot pacing. Beats are taken into R0 only at
// advancing edges, so s_axis_tready is computed one cycle ahead from
// stall_next. A slot enters R1 at most every second advancing edge: a
// descriptor-only segment closes tready for one advancing edge. A context
// access rides in the slot of the descriptor in R0 when its bank differs,
// and otherwise gets a slot of its own only where no descriptor can enter R1
// next to it.
module rx_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         adv,
  input  logic         stall_next,
  input  logic         init_done,

  input  logic         acc_req,
  input  lapua_pkg::acc_op_t acc_op,
  input  logic [9:0]   acc_index,
  input  logic [255:0] acc_wdata,
  output logic         acc_grant,
  input  logic         acc_done,
  output lapua_pkg::acc_op_t held_op,
  output logic [9:0]   held_index,
  output logic [255:0] held_wdata,

  input  logic [9:0]   r0_index,
  input  logic         r1_slot,
  input  logic [9:0]   open_index,

  output logic         r0_valid,
  output logic         r0_desc,
  output logic         r0_last,
  output logic [31:0]  r0_keep,
  output logic [255:0] r0_data
);
  import lapua_pkg::*;

  logic accept;
  logic expect_desc;
  logic expect_desc_next;
  logic pace_block;
  logic pace_block_next;
  logic acc_busy;
  logic acc_open_hit;
  logic acc_held;
  logic acc_alone;
  logic acc_paired;
  logic acc_counted;
  logic acc_passed;
  logic [4:0] acc_wait;
  logic acc_starved;
  logic reserve_next;
  logic ready_next;

  assign accept = s_axis_tvalid & s_axis_tready;

  // Framing
  assign expect_desc_next = accept ? s_axis_tlast : expect_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_desc <= 1'b1;
    end else begin
      expect_desc <= expect_desc_next;
    end
  end

  // R0 control
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      r0_desc  <= 1'b0;
      r0_last  <= 1'b0;
    end else if (adv) begin
      r0_valid <= accept;
      r0_desc  <= accept & expect_desc;
      r0_last  <= accept & s_axis_tlast;
    end
  end

  // R0 data
  logic r0_gclk;

  clock_gate u_r0_gate (
    .clk     (clk),
    .en      (adv | rst),
    .test_en (scan_en),
    .gclk    (r0_gclk)
  );

  always_ff @(posedge r0_gclk) begin
    if (rst) begin
      r0_keep <= '0;
      r0_data <= '0;
    end else begin
      r0_keep <= s_axis_tkeep;
      r0_data <= s_axis_tdata;
    end
  end

  // Descriptor-only pacing
  assign pace_block_next = (accept & expect_desc & s_axis_tlast) | (pace_block & ~adv);

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_block <= 1'b0;
    end else begin
      pace_block <= pace_block_next;
    end
  end

  // Access grant
  // Alone, the beat taken at the grant edge must not be a descriptor, and an
  // access to the open segment's index waits until its last beat is in, so
  // that its verdict is registered before the access compares. Paired with
  // the descriptor in R0, the access is on another bank, so another index
  // than the only segment that can still be open, and every earlier segment
  // has its last beat in already.
  assign acc_open_hit = ~expect_desc & (open_index == acc_index);

  assign acc_alone  = ~r1_slot & ~(r0_valid & r0_desc)
                    & (~s_axis_tready | ~expect_desc)
                    & ~acc_open_hit;
  assign acc_paired = r0_valid & r0_desc & (r0_index[1:0] != acc_index[1:0]);

  assign acc_grant = adv & acc_req & init_done & ~acc_busy & (acc_alone | acc_paired);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_busy   <= 1'b0;
      held_op    <= ACC_TIMER;
      held_index <= '0;
    end else begin
      if (acc_grant) begin
        acc_busy   <= 1'b1;
        held_op    <= acc_op;
        held_index <= acc_index;
      end else if (acc_done) begin
        acc_busy <= 1'b0;
      end
    end
  end

  logic held_gclk;

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (acc_grant | rst),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    if (rst) begin
      held_wdata <= '0;
    end else begin
      held_wdata <= acc_wdata;
    end
  end

  // Access waiting time
  // Only advancing cycles count in which the access could have been granted
  // but for a slot or a pairing: not those before its previous access is
  // done, nor those in which it waits for the segment open on its index (the
  // descriptor in R0 is that segment when it is not also the last beat).
  // Once a descriptor has entered R1 without it, that wait counts too, or an
  // access on the index of back-to-back segments of one connection would
  // count only one cycle per segment.
  assign acc_held = ~expect_desc & (((r0_valid & r0_desc) ? r0_index : open_index) == acc_index);

  always_ff @(posedge clk) begin
    if (rst | ~acc_req | acc_grant) begin
      acc_passed <= 1'b0;
    end else if (adv & init_done & ~acc_busy & r0_valid & r0_desc) begin
      acc_passed <= 1'b1;
    end
  end

  assign acc_counted = adv & acc_req & init_done & ~acc_busy & ~acc_grant & (~acc_held | acc_passed);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_wait <= '0;
    end else if (~acc_req | acc_grant) begin
      acc_wait <= '0;
    end else if (acc_counted & ~acc_starved) begin
      acc_wait <= acc_wait + 5'd1;
    end
  end

  assign acc_starved = acc_wait[4];

  // Descriptor slot given up
  // A waiting access takes the next descriptor position when the input was
  // idle anyway, or after 16 counted cycles of waiting.
  assign reserve_next = expect_desc_next & acc_req & ~acc_grant & ~acc_busy & (acc_starved | ~accept);

  // Ready flip-flop. The port is also held low by the synchronized reset
  // itself, so that no beat is taken in the first cycle of a reset, before
  // the flip-flop has seen it (no port accepts a transfer while the logic
  // behind it is in reset; finding DR-21).
  logic tready_q;

  assign ready_next = init_done & ~stall_next & ~pace_block_next & ~reserve_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ready_next;
    end
  end

  assign s_axis_tready = tready_q & ~rst;

endmodule
