// Command execution, registers and context access requests in clk.
// Commands are taken from the ring FIFO one at a time and carried out in
// order: installs and flushes as a context access followed by a release of
// the connection's parked entries, register writes at once, and flushes and
// register reads with a response into the ring FIFO. One context access is
// outstanding at a time; commands and the ACK timer scanner take turns.
module cmd_ctrl
  import lapua_pkg::*;
#(
  parameter int unsigned TRK_W  = 5,
  parameter int unsigned RESP_W = 278
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              ring_rst,
  input  logic              ring_up,
  input  logic              init_done,

  output logic              clk_up,
  output logic              link_clear,
  output logic              resp_clear,

  input  logic              cmd_empty,
  input  ring_cmd_t         cmd_rd_data,
  output logic              cmd_rd_en,

  input  logic              resp_full,
  output logic              resp_wr_en,
  output logic [RESP_W-1:0] resp_wr_data,

  output logic              acc_req,
  output acc_op_t           acc_op,
  output logic [9:0]        acc_index,
  output logic [255:0]      acc_wdata,
  input  logic              acc_grant,
  input  logic              acc_done,
  input  acc_op_t           acc_done_op,
  input  logic [9:0]        acc_done_index,
  input  logic [255:0]      acc_done_word,

  input  logic              scan_want,
  input  logic [9:0]        scan_index,
  output logic              scan_take,
  output logic              clr_valid,
  output logic [9:0]        clr_index,

  input  logic              res_valid,
  input  route_t            res_route,
  input  logic              res_good,
  input  logic [TRK_W-1:0]  trk_used,

  output logic [7:0]        reg_ack_threshold,
  output logic [23:0]       reg_ack_tick,
  output logic              tick_restart,
  output logic [7:0]        reg_age_limit,
  output logic [3:0]        reg_age_shift,

  output logic              rel_req,
  output logic [9:0]        rel_conn,
  input  logic              rel_done
);

  typedef enum logic [2:0] {
    ST_IDLE    = 3'd0,
    ST_DECODE  = 3'd1,
    ST_ACCESS  = 3'd2,
    ST_RELEASE = 3'd3,
    ST_RESPOND = 3'd4
  } state_t;

  // Link to the ring side
  logic       ring_rst_seen;
  logic       ring_up_seen;
  logic       ring_down_seen;
  logic [2:0] settle;
  logic       settled;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ring_rst_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_rst),
    .q   (ring_rst_seen)
  );

  // Reset handshake (DR-19): after our own reset the ready flag stays low
  // until the ring side has been seen with both of its FIFO ends clear, so a
  // reset too short for any ring_clk edge still empties both ends. The
  // synchronizer starts at one, so that only a sample taken after the reset
  // counts.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ring_up_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_up),
    .q   (ring_up_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_down_seen <= 1'b0;
    end else if (~ring_up_seen) begin
      ring_down_seen <= 1'b1;
    end
  end

  assign settled = &settle;

  always_ff @(posedge clk) begin
    if (rst | ring_rst_seen | ~init_done | ~ring_down_seen) begin
      settle <= '0;
    end else if (~settled) begin
      settle <= settle + 3'd1;
    end
  end

  // clk_up is a flip-flop because it crosses to ring_clk
  always_ff @(posedge clk) begin
    if (rst) begin
      clk_up <= 1'b0;
    end else begin
      clk_up <= settled & ~ring_rst_seen & init_done;
    end
  end

  assign link_clear = rst | ring_rst_seen | ~clk_up;

  // The response FIFO's write pointer and storage are cleared only once the
  // ring side is seen clear after our reset (DR-18): until then a FETCH in
  // progress still reads its entry, and a pointer cleared early would show the
  // ring side an old entry as a new response. rst is in the term because
  // ring_down_seen itself falls only at the first edge in reset.
  assign resp_clear = link_clear & ring_down_seen & ~rst;

  // Current command
  state_t       state;
  logic [3:0]   cmd_op;
  logic [9:0]   cmd_index;
  logic [11:0]  cmd_tag;
  logic [255:0] cmd_data;
  logic         cmd_issued;
  logic         cmd_want;
  logic         cmd_take;
  logic         cmd_acc_done;
  logic [31:0]  read_value;
  logic         cmd_live;

  assign cmd_rd_en = state == ST_IDLE;
  assign cmd_want = (state == ST_ACCESS) & ~cmd_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      cmd_op <= '0;
      cmd_index <= '0;
      cmd_tag <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (~cmd_empty) begin
            state <= ST_DECODE;
            cmd_op <= cmd_rd_data.op;
            cmd_index <= cmd_rd_data.index;
            cmd_tag <= cmd_rd_data.tag;
          end
        end
        ST_DECODE: begin
          if ((cmd_op == OP_INSTALL) | (cmd_op == OP_FLUSH)) begin
            state <= ST_ACCESS;
          end else if (cmd_op == OP_READ_REG) begin
            state <= ST_RESPOND;
          end else begin
            state <= ST_IDLE;
          end
        end
        ST_ACCESS: begin
          if (cmd_acc_done) begin
            state <= ST_RELEASE;
          end
        end
        ST_RELEASE: begin
          if (rel_done) begin
            state <= (cmd_op == OP_FLUSH) ? ST_RESPOND : ST_IDLE;
          end
        end
        ST_RESPOND: begin
          if (~resp_full | ~cmd_live) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Command data, later the flushed word or the register read
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_data <= '0;
    end else if ((state == ST_IDLE) & ~cmd_empty) begin
      cmd_data <= cmd_rd_data.data;
    end else if ((state == ST_DECODE) & (cmd_op == OP_READ_REG)) begin
      cmd_data <= {224'd0, read_value};
    end else if (cmd_acc_done & (cmd_op == OP_FLUSH)) begin
      cmd_data <= acc_done_word;
    end
  end

  // Releases
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_req <= 1'b0;
    end else if (rel_done) begin
      rel_req <= 1'b0;
    end else if (cmd_acc_done) begin
      rel_req <= 1'b1;
    end
  end

  assign rel_conn = cmd_index;

  // Responses, none written without a link (their pointer may not be clear
  // yet), and none for a command during which the link went down: a command
  // started before a reset of either side completes without its response,
  // even when it outlasts the link's recovery
  always_ff @(posedge clk) begin
    if (rst | link_clear) begin
      cmd_live <= 1'b0;
    end else if ((state == ST_IDLE) & ~cmd_empty) begin
      cmd_live <= 1'b1;
    end
  end

  assign resp_wr_en = (state == ST_RESPOND) & cmd_live & ~link_clear;
  assign resp_wr_data = {cmd_index, cmd_tag, cmd_data};

  // Access requester
  logic acc_busy;
  logic acc_timer;
  logic last_timer;

  assign cmd_take = ~acc_busy & cmd_want & (~scan_want | last_timer);
  assign scan_take = ~acc_busy & scan_want & ~cmd_take;
  assign cmd_acc_done = acc_done & acc_busy & ~acc_req & ~acc_timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_req <= 1'b0;
      acc_busy <= 1'b0;
      acc_timer <= 1'b0;
      acc_op <= ACC_TIMER;
      acc_index <= '0;
      last_timer <= 1'b0;
      cmd_issued <= 1'b0;
    end else begin
      if (cmd_take | scan_take) begin
        acc_req <= 1'b1;
        acc_busy <= 1'b1;
        acc_timer <= scan_take;
        last_timer <= scan_take;
        acc_index <= scan_take ? scan_index : cmd_index;
        if (scan_take) begin
          acc_op <= ACC_TIMER;
        end else if (cmd_op == OP_INSTALL) begin
          acc_op <= ACC_INSTALL;
        end else begin
          acc_op <= ACC_CLEAR;
        end
      end else if (acc_grant) begin
        acc_req <= 1'b0;
      end else if (acc_done & ~acc_req) begin
        acc_busy <= 1'b0;
      end

      if (cmd_take) begin
        cmd_issued <= 1'b1;
      end else if (state != ST_ACCESS) begin
        cmd_issued <= 1'b0;
      end
    end
  end

  assign acc_wdata = cmd_data;

  // ACK-pending clear for installs and flushes
  assign clr_valid = cmd_acc_done & (acc_done_op != ACC_TIMER);
  assign clr_index = acc_done_index;

  // Registers
  logic        drop_event;
  logic [15:0] park_drops;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack_threshold <= 8'd2;
      reg_ack_tick <= '0;
      reg_age_limit <= '0;
      reg_age_shift <= 4'd10;
    end else if ((state == ST_DECODE) & (cmd_op == OP_WRITE_REG)) begin
      case (cmd_index)
        REG_ACK_THRESHOLD: reg_ack_threshold <= cmd_data[7:0];
        REG_ACK_TICK:      reg_ack_tick <= cmd_data[23:0];
        REG_AGE_LIMIT:     reg_age_limit <= cmd_data[7:0];
        REG_AGE_SHIFT:     reg_age_shift <= cmd_data[3:0];
        default: begin
        end
      endcase
    end
  end

  assign tick_restart = (state == ST_DECODE) & (cmd_op == OP_WRITE_REG) & (cmd_index == REG_ACK_TICK);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
      park_drops <= '0;
    end else begin
      drop_event <= res_valid & (res_route == ROUTE_PARK) & ~res_good;
      park_drops <= park_drops + {15'd0, drop_event};
    end
  end

  // Register read
  logic [4:0] trk_status;

  assign trk_status = 5'(trk_used);

  always_comb begin
    case (cmd_index)
      REG_ACK_THRESHOLD: read_value = {24'd0, reg_ack_threshold};
      REG_ACK_TICK:      read_value = {8'd0, reg_ack_tick};
      REG_AGE_LIMIT:     read_value = {24'd0, reg_age_limit};
      REG_AGE_SHIFT:     read_value = {28'd0, reg_age_shift};
      REG_PARK_DROPS:    read_value = {16'd0, park_drops};
      REG_STATUS:        read_value = {19'd0, trk_status, 7'd0, init_done};
      default:           read_value = '0;
    endcase
  end

endmodule
