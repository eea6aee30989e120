// Control path: ring node, clock-domain crossings, commands, registers and ACK map
module ctrl_path
  import lapua_pkg::*;
#(
  parameter int unsigned OOO_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          ring_clk,
  input  logic                          ring_rst,
  input  logic                          scan_en,

  input  logic [31:0]                   ring_i_data,
  input  logic                          ring_i_valid,
  input  logic                          ring_i_sof,
  output logic [31:0]                   ring_o_data,
  output logic                          ring_o_valid,
  output logic                          ring_o_sof,

  input  logic                          init_done,

  output logic                          acc_req,
  output acc_op_t                       acc_op,
  output logic [9:0]                    acc_index,
  output logic [255:0]                  acc_wdata,
  input  logic                          acc_grant,
  input  logic                          acc_done,
  input  acc_op_t                       acc_done_op,
  input  logic [9:0]                    acc_done_index,
  input  logic [255:0]                  acc_done_word,

  input  logic                          res_valid,
  input  route_t                        res_route,
  input  logic                          res_good,

  input  logic                          am_valid,
  input  logic [9:0]                    am_index,
  input  logic                          am_set,

  output logic [7:0]                    reg_ack_threshold,
  output logic [7:0]                    reg_age_limit,
  output logic [3:0]                    reg_age_shift,
  input  logic [$clog2(OOO_ENTRIES):0]  trk_used,

  output logic                          rel_req,
  output logic [9:0]                    rel_conn,
  input  logic                          rel_done
);

  localparam int unsigned TRK_W = $clog2(OOO_ENTRIES) + 1;
  localparam int unsigned CMD_W = $bits(ring_cmd_t);
  localparam int unsigned RESP_W = 10 + 12 + 256;
  localparam int unsigned CMD_ADDR_W = 2;
  localparam int unsigned RESP_ADDR_W = 1;

  // Link state
  logic clk_up;
  logic ring_up;
  logic link_clear;
  logic resp_clear;
  logic ring_cmd_clear;
  logic ring_resp_clear;

  // Command FIFO, ring_clk to clk
  logic      cmd_wr_en;
  ring_cmd_t cmd_wr_data;
  logic      cmd_full;
  logic      cmd_rd_en;
  ring_cmd_t cmd_rd_data;
  logic      cmd_empty;

  // Response FIFO, clk to ring_clk
  logic              resp_wr_en;
  logic [RESP_W-1:0] resp_wr_data;
  logic              resp_full;
  logic              resp_rd_en;
  logic [RESP_W-1:0] resp_rd_data;
  logic              resp_empty;

  // Scanner and ACK-map clears
  logic        scan_want;
  logic [9:0]  scan_index;
  logic        scan_take;
  logic        clr_valid;
  logic [9:0]  clr_index;
  logic [23:0] reg_ack_tick;
  logic        tick_restart;

  ring_node #(
    .RESP_W (RESP_W)
  ) u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_i_data  (ring_i_data),
    .ring_i_valid (ring_i_valid),
    .ring_i_sof   (ring_i_sof),
    .ring_o_data  (ring_o_data),
    .ring_o_valid (ring_o_valid),
    .ring_o_sof   (ring_o_sof),
    .clk_up       (clk_up),
    .ring_up      (ring_up),
    .cmd_clear    (ring_cmd_clear),
    .resp_clear   (ring_resp_clear),
    .cmd_wr_en    (cmd_wr_en),
    .cmd_wr_data  (cmd_wr_data),
    .cmd_full     (cmd_full),
    .resp_rd_en   (resp_rd_en),
    .resp_rd_data (resp_rd_data),
    .resp_empty   (resp_empty)
  );

  async_fifo #(
    .WIDTH  (CMD_W),
    .ADDR_W (CMD_ADDR_W)
  ) u_cmd_fifo (
    .scan_en  (scan_en),
    .wr_clk   (ring_clk),
    .wr_rst   (ring_rst),
    .wr_clear (ring_cmd_clear),
    .store_clear (ring_rst),
    .wr_en    (cmd_wr_en),
    .wr_data  (cmd_wr_data),
    .wr_full  (cmd_full),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .rd_clear (link_clear),
    .rd_en    (cmd_rd_en),
    .rd_data  (cmd_rd_data),
    .rd_empty (cmd_empty)
  );

  async_fifo #(
    .WIDTH  (RESP_W),
    .ADDR_W (RESP_ADDR_W)
  ) u_resp_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_clear (resp_clear),
    .store_clear (resp_clear),
    .wr_en    (resp_wr_en),
    .wr_data  (resp_wr_data),
    .wr_full  (resp_full),
    .rd_clk   (ring_clk),
    .rd_rst   (ring_rst),
    .rd_clear (ring_resp_clear),
    .rd_en    (resp_rd_en),
    .rd_data  (resp_rd_data),
    .rd_empty (resp_empty)
  );

  cmd_ctrl #(
    .TRK_W  (TRK_W),
    .RESP_W (RESP_W)
  ) u_cmd_ctrl (
    .clk               (clk),
    .rst               (rst),
    .ring_rst          (ring_rst),
    .ring_up           (ring_up),
    .init_done         (init_done),
    .clk_up            (clk_up),
    .link_clear        (link_clear),
    .resp_clear        (resp_clear),
    .cmd_empty         (cmd_empty),
    .cmd_rd_data       (cmd_rd_data),
    .cmd_rd_en         (cmd_rd_en),
    .resp_full         (resp_full),
    .resp_wr_en        (resp_wr_en),
    .resp_wr_data      (resp_wr_data),
    .acc_req           (acc_req),
    .acc_op            (acc_op),
    .acc_index         (acc_index),
    .acc_wdata         (acc_wdata),
    .acc_grant         (acc_grant),
    .acc_done          (acc_done),
    .acc_done_op       (acc_done_op),
    .acc_done_index    (acc_done_index),
    .acc_done_word     (acc_done_word),
    .scan_want         (scan_want),
    .scan_index        (scan_index),
    .scan_take         (scan_take),
    .clr_valid         (clr_valid),
    .clr_index         (clr_index),
    .res_valid         (res_valid),
    .res_route         (res_route),
    .res_good          (res_good),
    .trk_used          (trk_used),
    .reg_ack_threshold (reg_ack_threshold),
    .reg_ack_tick      (reg_ack_tick),
    .tick_restart      (tick_restart),
    .reg_age_limit     (reg_age_limit),
    .reg_age_shift     (reg_age_shift),
    .rel_req           (rel_req),
    .rel_conn          (rel_conn),
    .rel_done          (rel_done)
  );

  ack_map u_ack_map (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .am_valid     (am_valid),
    .am_index     (am_index),
    .am_set       (am_set),
    .clr_valid    (clr_valid),
    .clr_index    (clr_index),
    .reg_ack_tick (reg_ack_tick),
    .tick_restart (tick_restart),
    .scan_want    (scan_want),
    .scan_index   (scan_index),
    .scan_take    (scan_take)
  );

endmodule
