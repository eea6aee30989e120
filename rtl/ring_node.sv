// Register ring node in ring_clk.
// Every word passes through one register stage, and a header's status is
// decided as it passes: TAKEN, BUSY or REJECTED for this node, hop less one
// for others. A taken command is written to the command FIFO with its last
// word; a taken FETCH carries the oldest response and pops it with its last word.
module ring_node
  import lapua_pkg::*;
#(
  parameter int unsigned RESP_W = 278
) (
  input  logic              ring_clk,
  input  logic              ring_rst,

  input  logic [31:0]       ring_i_data,
  input  logic              ring_i_valid,
  input  logic              ring_i_sof,
  output logic [31:0]       ring_o_data,
  output logic              ring_o_valid,
  output logic              ring_o_sof,

  input  logic              clk_up,
  output logic              ring_up,
  output logic              cmd_clear,
  output logic              resp_clear,

  output logic              cmd_wr_en,
  output ring_cmd_t         cmd_wr_data,
  input  logic              cmd_full,

  output logic              resp_rd_en,
  input  logic [RESP_W-1:0] resp_rd_data,
  input  logic              resp_empty
);

  typedef enum logic [1:0] {
    MODE_PASS    = 2'd0,
    MODE_CAPTURE = 2'd1,
    MODE_FETCH   = 2'd2
  } mode_t;

  // Link to the clk side, up after eight cycles of a ready clk side, so that
  // pointer resets on either side have settled before a frame is taken
  logic       clk_up_seen;
  logic [2:0] settle;
  logic       link_up;

  sync_2ff u_clk_up_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (clk_up),
    .q   (clk_up_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst | ~clk_up_seen) begin
      settle <= '0;
    end else if (~link_up) begin
      settle <= settle + 3'd1;
    end
  end

  assign link_up = &settle;

  // Frame position
  logic [3:0] word;
  mode_t      mode;
  logic       header;
  logic       data_word;
  logic       last_word;

  assign header = ring_i_valid & ring_i_sof;
  assign data_word = ring_i_valid & ~ring_i_sof & (word != 4'd0);
  assign last_word = data_word & (word == 4'd8);

  // A FETCH in progress keeps its entry even if the link drops mid-frame.
  // Both ends here clear from the first edge of a ring reset, so that the
  // clk side can never come up on a pointer not yet cleared, however slow
  // ring_clk runs.
  assign cmd_clear = ~link_up | ring_rst;
  assign resp_clear = (~link_up & ~(mode == MODE_FETCH)) | ring_rst;

  // Our side of the reset handshake (DR-19): low once both FIFO ends here
  // are clear, which the clk side waits for after its own reset
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= ~(cmd_clear & resp_clear);
    end
  end

  // After a ring reset nothing is forwarded before the next frame marker
  // (DR-22), so that the next node never sees the rest of a cut frame
  logic marker_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      marker_seen <= 1'b0;
    end else if (header) begin
      marker_seen <= 1'b1;
    end
  end

  // Header decode
  logic [3:0]  hdr_op;
  logic [1:0]  hdr_status;
  logic [3:0]  hdr_hop;
  logic [9:0]  hdr_index;
  logic [11:0] hdr_tag;
  logic        for_node;
  logic        op_command;
  logic        op_fetch;
  logic        take_command;
  logic        take_fetch;
  logic [1:0]  new_status;

  assign hdr_op = ring_i_data[3:0];
  assign hdr_status = ring_i_data[5:4];
  assign hdr_hop = ring_i_data[9:6];
  assign hdr_index = ring_i_data[19:10];
  assign hdr_tag = ring_i_data[31:20];

  assign for_node = (hdr_status == ST_NEW) & (hdr_hop == 4'd0);
  assign op_command = (hdr_op == OP_INSTALL) | (hdr_op == OP_FLUSH) | (hdr_op == OP_WRITE_REG)
                    | (hdr_op == OP_READ_REG);
  assign op_fetch = hdr_op == OP_FETCH;
  assign take_command = link_up & op_command & ~cmd_full;
  assign take_fetch = link_up & op_fetch & ~resp_empty;

  always_comb begin
    if (~(op_command | op_fetch)) begin
      new_status = ST_REJECTED;
    end else if (take_command | take_fetch) begin
      new_status = ST_TAKEN;
    end else begin
      new_status = ST_BUSY;
    end
  end

  // Response fields
  logic [9:0]   resp_index;
  logic [11:0]  resp_tag;
  logic [255:0] resp_data;
  logic [31:0]  resp_word;
  logic [2:0]   word_slot;

  assign resp_index = resp_rd_data[RESP_W-1 -: 10];
  assign resp_tag = resp_rd_data[RESP_W-11 -: 12];
  assign resp_data = resp_rd_data[255:0];
  assign word_slot = 3'(word - 4'd1);
  assign resp_word = resp_data[32 * word_slot +: 32];

  // Outgoing word
  logic [31:0] out_data;

  always_comb begin
    out_data = ring_i_data;
    if (header) begin
      if (hdr_status == ST_NEW) begin
        if (hdr_hop != 4'd0) begin
          out_data[9:6] = hdr_hop - 4'd1;
        end else if (take_fetch) begin
          out_data = {resp_tag, resp_index, hdr_hop, ST_TAKEN, hdr_op};
        end else begin
          out_data[5:4] = new_status;
        end
      end
    end else if (data_word & (mode == MODE_FETCH)) begin
      out_data = resp_word;
    end
  end

  // The output word's valid and marker are also held low by the synchronized
  // ring reset itself, so that nothing leaves in the first cycle of a ring
  // reset, before the flip-flops have seen it (finding DR-22)
  logic o_valid_q;
  logic o_sof_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      o_valid_q <= 1'b0;
      o_sof_q <= 1'b0;
      ring_o_data <= '0;
    end else begin
      o_valid_q <= ring_i_valid & (marker_seen | header);
      o_sof_q <= header;
      ring_o_data <= out_data;
    end
  end

  assign ring_o_valid = o_valid_q & ~ring_rst;
  assign ring_o_sof = o_sof_q & ~ring_rst;

  // Frame state. A frame whose valid falls before its last word ends there
  // and is not taken (DR-22). A command is collected only while the link
  // stays up from its header to its last word (DR-20): a link that drops ends
  // the capture, even if it is up again by the last word.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      word <= 4'd0;
      mode <= MODE_PASS;
    end else if (header) begin
      word <= 4'd1;
      if (for_node & take_command) begin
        mode <= MODE_CAPTURE;
      end else if (for_node & take_fetch) begin
        mode <= MODE_FETCH;
      end else begin
        mode <= MODE_PASS;
      end
    end else if (~ring_i_valid & (word != 4'd0)) begin
      word <= 4'd0;
      mode <= MODE_PASS;
    end else if (data_word) begin
      if (last_word) begin
        word <= 4'd0;
        mode <= MODE_PASS;
      end else begin
        word <= word + 4'd1;
        if ((mode == MODE_CAPTURE) & ~link_up) begin
          mode <= MODE_PASS;
        end
      end
    end
  end

  // Command collection
  logic [3:0]   cap_op;
  logic [9:0]   cap_index;
  logic [11:0]  cap_tag;
  logic [223:0] cap_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cap_op <= '0;
      cap_index <= '0;
      cap_tag <= '0;
    end else if (header) begin
      cap_op <= hdr_op;
      cap_index <= hdr_index;
      cap_tag <= hdr_tag;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_cap
    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        cap_data[32 * k +: 32] <= '0;
      end else if (data_word & (mode == MODE_CAPTURE) & (word == 4'(k + 1))) begin
        cap_data[32 * k +: 32] <= ring_i_data;
      end
    end
  end

  assign cmd_wr_en = last_word & (mode == MODE_CAPTURE) & link_up;
  assign cmd_wr_data.op = cap_op;
  assign cmd_wr_data.index = cap_index;
  assign cmd_wr_data.tag = cap_tag;
  assign cmd_wr_data.data = {ring_i_data, cap_data};

  assign resp_rd_en = last_word & (mode == MODE_FETCH);

endmodule
