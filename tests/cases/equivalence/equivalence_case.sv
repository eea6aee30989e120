// Small two-clock design with a clock gate and scan ports, for the equivalence job's own test
module equivalence_case (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic       load,
  output logic [7:0] sum,
  output logic [3:0] ring_count
);

  logic rst;
  logic stage;
  logic gclk;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    stage <= rst_n;
    rst   <= ~stage;
  end

  // accumulator on a gated clock that also runs in reset
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (load | rst),
    .SE   (scan_en),
    .GCLK (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum <= '0;
    end else begin
      sum <= sum + (a & b) + {7'd0, a[7] ^ b[0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_count <= '0;
    end else begin
      ring_count <= ring_count + 4'd1;
    end
  end

endmodule
