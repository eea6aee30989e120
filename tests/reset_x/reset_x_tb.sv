// Four-state reset test: every control output known once the reset has acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam int RESET_RING_CYCLES = 8;
  // synchronizer (two flops) plus the output register
  localparam int SETTLE_EDGES = 4;
  // init sweep of 256 cycles, with margin
  localparam int RUN_CLK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Ring clock off the core clock's edges
  initial begin
    #1.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Idle inputs: data is unknown wherever its valid is low
  logic [255:0] m_dlv_tdata;
  logic [31:0]  m_dlv_tkeep;
  logic         m_dlv_tlast;
  logic [17:0]  m_dlv_tuser;
  logic         m_dlv_tvalid;
  logic [255:0] m_punt_tdata;
  logic [31:0]  m_punt_tkeep;
  logic         m_punt_tlast;
  logic [17:0]  m_punt_tuser;
  logic         m_punt_tvalid;
  logic [59:0]  m_ack_tdata;
  logic         m_ack_tvalid;
  logic         s_axis_tready;
  logic [31:0]  ring_o_data;
  logic         ring_o_valid;
  logic         ring_o_sof;
  logic [7:0]   scan_out;

  lapua_toe dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .ring_rst_n    (rst_n),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .s_axis_tdata  ({256{1'bx}}),
    .s_axis_tkeep  ({32{1'bx}}),
    .s_axis_tlast  (1'bx),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_dlv_tdata   (m_dlv_tdata),
    .m_dlv_tkeep   (m_dlv_tkeep),
    .m_dlv_tlast   (m_dlv_tlast),
    .m_dlv_tuser   (m_dlv_tuser),
    .m_dlv_tvalid  (m_dlv_tvalid),
    .m_dlv_tready  (1'b1),
    .m_punt_tdata  (m_punt_tdata),
    .m_punt_tkeep  (m_punt_tkeep),
    .m_punt_tlast  (m_punt_tlast),
    .m_punt_tuser  (m_punt_tuser),
    .m_punt_tvalid (m_punt_tvalid),
    .m_punt_tready (1'b1),
    .m_ack_tdata   (m_ack_tdata),
    .m_ack_tvalid  (m_ack_tvalid),
    .m_ack_tready  (1'b1),
    .ring_i_data   ({32{1'bx}}),
    .ring_i_valid  (1'b0),
    .ring_i_sof    (1'bx),
    .ring_o_data   (ring_o_data),
    .ring_o_valid  (ring_o_valid),
    .ring_o_sof    (ring_o_sof)
  );

  // Edges counted from the fall and the rise of rst_n
  int clk_edges_in_reset = -1;
  int ring_edges_in_reset = -1;
  int clk_edges_after = -1;
  int ring_edges_after = -1;
  int errors = 0;
  int clk_checks = 0;
  int ring_checks = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      clk_edges_in_reset <= (clk_edges_in_reset < 0) ? 1 : clk_edges_in_reset + 1;
    end
    if (rst_n === 1'b1 && clk_edges_in_reset > 0) begin
      clk_edges_after <= clk_edges_after + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (rst_n === 1'b0) begin
      ring_edges_in_reset <= (ring_edges_in_reset < 0) ? 1 : ring_edges_in_reset + 1;
    end
    if (rst_n === 1'b1 && ring_edges_in_reset > 0) begin
      ring_edges_after <= ring_edges_after + 1;
    end
  end

  task automatic report(input string signal, input logic value, input string domain, input int edges_after);
    if (errors < 20) begin
      $display("%0.1f ns: %s is %b (%s edge %0d after reset release, -1 in reset)", $realtime, signal, value, domain, edges_after);
    end
    errors++;
  endtask

  // Core-side control outputs
  always @(negedge clk) begin
    if (clk_edges_in_reset >= SETTLE_EDGES) begin
      clk_checks++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", s_axis_tready, "clk", clk_edges_after);
      if ($isunknown(m_dlv_tvalid)) report("m_dlv_tvalid", m_dlv_tvalid, "clk", clk_edges_after);
      if ($isunknown(m_punt_tvalid)) report("m_punt_tvalid", m_punt_tvalid, "clk", clk_edges_after);
      if ($isunknown(m_ack_tvalid)) report("m_ack_tvalid", m_ack_tvalid, "clk", clk_edges_after);

      // qualifiers known wherever their valid is high
      if (m_dlv_tvalid === 1'b1 && $isunknown({m_dlv_tlast, m_dlv_tuser, m_dlv_tkeep})) begin
        report("m_dlv_tlast/tuser/tkeep", 1'bx, "clk", clk_edges_after);
      end
      if (m_punt_tvalid === 1'b1 && $isunknown({m_punt_tlast, m_punt_tuser, m_punt_tkeep})) begin
        report("m_punt_tlast/tuser/tkeep", 1'bx, "clk", clk_edges_after);
      end

      // low while the core side is in reset
      if (clk_edges_after < 2 && (s_axis_tready | m_dlv_tvalid | m_punt_tvalid | m_ack_tvalid) === 1'b1) begin
        report("a clk-side ready or valid high in reset", 1'b1, "clk", clk_edges_after);
      end
    end
  end

  // Ring-side control outputs
  always @(negedge ring_clk) begin
    if (ring_edges_in_reset >= SETTLE_EDGES) begin
      ring_checks++;
      if ($isunknown(ring_o_valid)) report("ring_o_valid", ring_o_valid, "ring_clk", ring_edges_after);
      if ($isunknown(ring_o_sof)) report("ring_o_sof", ring_o_sof, "ring_clk", ring_edges_after);
      if (ring_o_valid === 1'b1 && $isunknown(ring_o_data)) begin
        report("ring_o_data", 1'bx, "ring_clk", ring_edges_after);
      end
      if (ring_edges_after < 2 && ring_o_valid === 1'b1) begin
        report("ring_o_valid high in reset", 1'b1, "ring_clk", ring_edges_after);
      end
    end
  end

  // The design's assertions are held off until its reset has acted, because
  // their disable condition is itself unknown before the synchronizers fill.
  initial begin
    $assertoff(0, dut);
    wait (clk_edges_in_reset >= SETTLE_EDGES && ring_edges_in_reset >= SETTLE_EDGES);
    $asserton(0, dut);
    $display("%0.1f ns: assertions on", $realtime);
  end

  logic start_values [6];
  assign start_values = '{s_axis_tready, m_dlv_tvalid, m_punt_tvalid, m_ack_tvalid, ring_o_valid, ring_o_sof};

  // Unknown start, then the shortest reset the interface allows
  initial begin
    // registers must start unknown, or the test proves nothing
    #0.2;
    foreach (start_values[i]) begin
      if (!$isunknown(start_values[i])) begin
        report($sformatf("control output %0d known before the first clock edge", i), start_values[i], "clk", clk_edges_after);
      end
    end

    #10.1;
    rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge clk);

    if (s_axis_tready !== 1'b1) begin
      report("s_axis_tready not high after the init sweep", s_axis_tready, "clk", clk_edges_after);
    end
    $display("reset_x: %0d clk and %0d ring_clk checks, %0d clk cycles after reset, %0d errors",
             clk_checks, ring_checks, clk_edges_after, errors);
    if (errors != 0 || clk_checks < RUN_CLK_CYCLES || ring_checks < RUN_CLK_CYCLES / 4) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
