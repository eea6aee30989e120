// East output register with its skid entries behind it, first in first out
module skid_buffer #(
  parameter int unsigned WIDTH   = 307,
  parameter int unsigned DEPTH   = 3,
  localparam int unsigned COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,

  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  input  logic               out_ready,

  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   data [DEPTH];
  logic               pop;
  logic [COUNT_W-1:0] kept;
  logic [COUNT_W-1:0] count_next;

  assign out_valid = (count != '0);
  assign out_data  = data[0];
  assign pop       = out_valid & out_ready;

  // Entries left after the pop; the new beat goes right behind them
  assign kept       = count - COUNT_W'(pop);
  assign count_next = kept + COUNT_W'(in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Entry i shifts down on a pop or takes the new beat; its clock runs only then
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift_in;
    logic             take_in;
    logic             load;
    logic [WIDTH-1:0] next;
    logic [WIDTH-1:0] word;
    logic             gclk;

    assign data[i] = word;

    if (i + 1 < DEPTH) begin : g_shift
      assign shift_in = pop & (count > COUNT_W'(i + 1));
      assign next     = shift_in ? data[i + 1] : in_data;
    end else begin : g_last
      assign shift_in = 1'b0;
      assign next     = in_data;
    end

    assign take_in = in_valid & (kept == COUNT_W'(i));
    assign load    = shift_in | take_in;

    clock_gate u_gate (
      .clk     (clk),
      .en      (load | rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= next;
      end
    end
  end

endmodule
