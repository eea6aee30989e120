// Small first-in first-out queue. The head is a register of its own, so the
// consumer's ready only steers the head and the read pointer. A word goes
// straight to the head only when the head is already empty, which keeps the
// ready off the body's write enables at the cost of a cycle now and then.
module sync_fifo #(
  parameter int unsigned WIDTH   = 60,
  parameter int unsigned DEPTH   = 8,
  localparam int unsigned COUNT_W = $clog2(DEPTH + 1),
  localparam int unsigned BODY    = DEPTH - 1,
  localparam int unsigned PTR_W   = (BODY > 1) ? $clog2(BODY) : 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,

  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  input  logic               pop,

  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   body [BODY];
  logic [PTR_W-1:0]   rd_ptr;
  logic [PTR_W-1:0]   wr_ptr;
  logic [COUNT_W-1:0] body_count;

  logic do_pop;
  logic head_free;
  logic body_empty;
  logic head_from_body;
  logic head_from_push;
  logic body_push;

  assign do_pop         = pop & head_valid;
  assign head_free      = ~head_valid | do_pop;
  assign body_empty     = (body_count == '0);
  assign head_from_body = head_free & ~body_empty;
  assign head_from_push = ~head_valid & body_empty & push;
  assign body_push      = push & ~head_from_push;
  assign count          = body_count + COUNT_W'(head_valid);

  logic [COUNT_W-1:0] body_more;
  logic [COUNT_W-1:0] body_less;

  assign body_more = body_count + COUNT_W'(body_push);
  assign body_less = body_more - COUNT_W'(1);

  // Head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_data  <= '0;
    end else begin
      head_valid <= head_from_body | head_from_push | (head_valid & ~do_pop);
      if (head_from_body) begin
        head_data <= body[rd_ptr];
      end else if (head_from_push) begin
        head_data <= push_data;
      end
    end
  end

  // Body behind the head
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr     <= '0;
      wr_ptr     <= '0;
      body_count <= '0;
    end else begin
      if (head_from_body) begin
        rd_ptr <= (rd_ptr == PTR_W'(BODY - 1)) ? '0 : rd_ptr + PTR_W'(1);
      end
      if (body_push) begin
        wr_ptr <= (wr_ptr == PTR_W'(BODY - 1)) ? '0 : wr_ptr + PTR_W'(1);
      end
      // Both sums come from registers; the late pop only selects
      body_count <= head_from_body ? body_less : body_more;
    end
  end

  for (genvar i = 0; i < BODY; i++) begin : g_body
    always_ff @(posedge clk) begin
      if (rst) begin
        body[i] <= '0;
      end else if (body_push && wr_ptr == PTR_W'(i)) begin
        body[i] <= push_data;
      end
    end
  end

endmodule
