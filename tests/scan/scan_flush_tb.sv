// Scan chain flush of the stitched netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int MAX_REPORTS = 10;

  logic       clk = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int shifts = 0;
  int out_errors [8];
  int flop_errors [8];
  int first_out_error [8];

  // Both domains shift on one clock
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always @(posedge clk) shifts <= shifts + 1;

  lapua_toe dut (
    .clk           (clk),
    .ring_clk      (clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_dlv_tdata   (),
    .m_dlv_tkeep   (),
    .m_dlv_tlast   (),
    .m_dlv_tuser   (),
    .m_dlv_tvalid  (),
    .m_dlv_tready  (1'b1),
    .m_punt_tdata  (),
    .m_punt_tkeep  (),
    .m_punt_tlast  (),
    .m_punt_tuser  (),
    .m_punt_tvalid (),
    .m_punt_tready (1'b1),
    .m_ack_tdata   (),
    .m_ack_tvalid  (),
    .m_ack_tready  (1'b1),
    .ring_i_data   ('0),
    .ring_i_valid  (1'b0),
    .ring_i_sof    (1'b0),
    .ring_o_data   (),
    .ring_o_valid  (),
    .ring_o_sof    ()
  );

  `include "scan_chains.svh"

  // Flip-flop state against the stream
  task automatic check_flops(input int shifts_done);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        expected = STREAM[chain][shifts_done - 1 - position] ^ INVERSION[OFFSET[chain] + position];
        if (flop_state[OFFSET[chain] + position] !== expected) begin
          if (flop_errors[chain] < MAX_REPORTS) begin
            $display("FLOP MISMATCH chain %0d position %0d: QN %b, expected %b after %0d shifts",
                     chain, position, flop_state[OFFSET[chain] + position], expected, shifts_done);
          end
          flop_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    if (CHAINS != 8) begin
      $fatal(1, "chain table has %0d chains, the block has 8 scan ports", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      flop_errors[chain] = 0;
      first_out_error[chain] = -1;
    end
  end

  // Scan-out against the stream, then the next scan-in bit, both mid-cycle
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts >= LENGTH[chain] && shifts < STREAM_BITS) begin
        if (scan_out[chain] !== (STREAM[chain][shifts - LENGTH[chain]] ^ OUT_INVERT[chain])) begin
          if (out_errors[chain] == 0) begin
            first_out_error[chain] = shifts;
          end
          out_errors[chain]++;
        end
      end
    end

    if (shifts == STREAM_BITS - 1 || shifts == STREAM_BITS) begin
      check_flops(shifts);
    end

    if (shifts < STREAM_BITS) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = STREAM[chain][shifts];
      end
    end else begin
      scan_in = '0;
    end

    if (shifts == STREAM_BITS) begin
      finish_run();
    end
  end

  task automatic finish_run();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, out parity %0d, scan_out mismatches %0d (first at shift %0d), flop mismatches %0d",
               chain, LENGTH[chain], OUT_INVERT[chain], out_errors[chain], first_out_error[chain], flop_errors[chain]);
      if (out_errors[chain] != 0 || flop_errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  endtask

endmodule
