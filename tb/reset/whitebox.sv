// White-box checks of the reset handover between the two clock sides, for a bench build of their
// own. Unlike every other check of the bench, these read signals inside the design by
// hierarchical reference (lapua_toe_tb.dut...), so they name RTL instances and signals, and
// they are not part of the sign-off bench (whose bench may not reach inside the design, and
// which runs again on netlists). The bench takes them in when this file is added to its file
// list: it binds the module below into lapua_toe_tb. They stand for two fixes of the design
// review whose faults leave no trace at the ports (Verification, Reset scenarios):
//
// DR-20 (capture abort): a command is collected only while the link stays up from its header
// to its last word, so the ring node may be in its capture mode after a ring edge only if the
// link was up at that edge.
//
// DR-24 (ring side clears both of its queue ends from its first edge in reset): the clk side
// may come up only with the ring side's ends of both queues clear, and it never reads a
// command-queue entry that the ring side did not write since the last clear. The same transfer
// rule is kept for the response queue in the other direction.
module lapua_reset_whitebox;

  // The ring node's capture mode (MODE_CAPTURE in ring_node)
  localparam logic [1:0] MODE_CAPTURE = 2'd1;

  bit     link_prev = 1'b0;
  int     capture_aborts = 0;
  int     clk_up_rises = 0;
  bit     clk_up_prev = 1'b0;
  int     cmd_written = 0;
  int     cmd_read = 0;
  int     cmd_void = 0;
  int     resp_written = 0;
  int     resp_read = 0;
  int     resp_void = 0;
  bit [511:0] cmd_q[$];
  bit [511:0] resp_q[$];

  function automatic void wb_fail(string msg);
    lapua_toe_tb.fail({"white-box: ", msg});
  endfunction

  // DR-20, judged at each ring edge from the values before it
  always @(posedge lapua_toe_tb.ring_clk) begin
    if (lapua_toe_tb.dut.u_ctrl_path.u_ring_node.mode == MODE_CAPTURE && !link_prev)
      wb_fail("DR-20: ring node still capturing a command after a ring edge at which the link was down");
    if (lapua_toe_tb.dut.u_ctrl_path.u_ring_node.mode == MODE_CAPTURE &&
        !lapua_toe_tb.dut.u_ctrl_path.u_ring_node.link_up &&
        lapua_toe_tb.dut.u_ctrl_path.u_ring_node.data_word &&
        !lapua_toe_tb.dut.u_ctrl_path.u_ring_node.last_word) begin
      capture_aborts++;
      $display("[%0d] white-box: DR-20 capture met the link down at ring edge %0d", lapua_toe_tb.cyc, lapua_toe_tb.ring_cyc);
    end
    link_prev = lapua_toe_tb.dut.u_ctrl_path.u_ring_node.link_up;
  end

  // DR-24 handover: when the clk side's ready flag has risen, the ring side's write pointer of
  // the command queue and its read pointer of the response queue are zero
  always @(posedge lapua_toe_tb.clk) begin
    if (lapua_toe_tb.dut.u_ctrl_path.u_cmd_ctrl.clk_up && !clk_up_prev) begin
      clk_up_rises++;
      if (lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.wr_bin != 0 || lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.rd_bin != 0)
        wb_fail($sformatf("DR-24: clk side came up with the ring side's command write pointer at %0d and response read pointer at %0d",
                          lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.wr_bin, lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.rd_bin));
    end
    clk_up_prev = lapua_toe_tb.dut.u_ctrl_path.u_cmd_ctrl.clk_up;
  end

  // Command queue, ring_clk to clk: an entry written while the reader is being cleared is void;
  // the reader's clear drops every entry written before it; every read must find the oldest
  // entry written since, unchanged
  always @(posedge lapua_toe_tb.ring_clk) begin
    if (lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.push) begin
      cmd_written++;
      if (lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.rd_clear) cmd_void++;
      else cmd_q.push_back(512'(lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.wr_data));
    end
  end

  always @(posedge lapua_toe_tb.clk) begin
    if (lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.rd_clear) begin
      cmd_q.delete();
    end else if (lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.pop) begin
      cmd_read++;
      if (cmd_q.size() == 0) begin
        wb_fail($sformatf("DR-24: clk side read a command-queue entry that the ring side never wrote since the last clear (op %0d)",
                          lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.rd_data[281:278]));
      end else begin
        if (512'(lapua_toe_tb.dut.u_ctrl_path.u_cmd_fifo.rd_data) != cmd_q[0])
          wb_fail("command queue: entry read differs from the one written");
        void'(cmd_q.pop_front());
      end
    end
  end

  // Response queue, clk to ring_clk, by the same rule
  always @(posedge lapua_toe_tb.clk) begin
    if (lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.push) begin
      resp_written++;
      if (lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.rd_clear) resp_void++;
      else resp_q.push_back(512'(lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.wr_data));
    end
  end

  always @(posedge lapua_toe_tb.ring_clk) begin
    if (lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.rd_clear) begin
      resp_q.delete();
    end else if (lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.pop) begin
      resp_read++;
      if (resp_q.size() == 0) begin
        wb_fail("response queue: ring side read an entry that the clk side never wrote since the last clear");
      end else begin
        if (512'(lapua_toe_tb.dut.u_ctrl_path.u_resp_fifo.rd_data) != resp_q[0])
          wb_fail("response queue: entry read differs from the one written");
        void'(resp_q.pop_front());
      end
    end
  end

  final begin
    $display("white-box: DR-20 capture met the link down %0d times; clk side came up %0d times", capture_aborts,
             clk_up_rises);
    $display("white-box: command queue %0d written (%0d void), %0d read; response queue %0d written (%0d void), %0d read",
             cmd_written, cmd_void, cmd_read, resp_written, resp_void, resp_read);
    // the run must have reached what the checks judge (the make target looks for this line)
    if (capture_aborts > 0 && clk_up_rises > 1 && cmd_read > 0 && resp_read > 0)
      $display("white-box: checks reached");
    else
      $display("white-box: FAIL: a check was never reached (a DR-20 capture abort, a second clk-side start, or reads of both queues)");
  end

endmodule

bind lapua_toe_tb lapua_reset_whitebox u_reset_whitebox ();
