// West input register and slot pacing. Beats are taken into R0 only at
// advancing edges, so s_axis_tready is computed one cycle ahead from
// stall_next. A slot (descriptor or context access) enters R1 at most every
// second advancing edge: a descriptor-only segment closes tready for one
// advancing edge, and an access is granted only where no descriptor can
// enter R1 next to it.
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
  output logic [255:0] held_wdata,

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
  // The beat taken at the grant edge must not be a descriptor, and an access
  // to the open segment's index waits until its last beat is in, so that its
  // verdict is registered before the access compares.
  assign acc_open_hit = ~expect_desc & (open_index == acc_index);

  assign acc_grant = adv & acc_req & init_done & ~acc_busy & ~r1_slot
                   & ~(r0_valid & r0_desc)
                   & (~s_axis_tready | ~expect_desc)
                   & ~acc_open_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_busy <= 1'b0;
      held_op  <= ACC_TIMER;
    end else begin
      if (acc_grant) begin
        acc_busy <= 1'b1;
        held_op  <= acc_op;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_wait <= '0;
    end else if (~acc_req | acc_grant) begin
      acc_wait <= '0;
    end else if (~acc_starved) begin
      acc_wait <= acc_wait + 5'd1;
    end
  end

  assign acc_starved = acc_wait[4];

  // Descriptor slot given up
  // A waiting access takes the next descriptor position when the input was
  // idle anyway, or after 16 cycles of waiting.
  assign reserve_next = expect_desc_next & acc_req & ~acc_grant & ~acc_busy & (acc_starved | ~accept);

  // Ready flip-flop
  assign ready_next = init_done & ~stall_next & ~pace_block_next & ~reserve_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
