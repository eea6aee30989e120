// Payload slots of the tracker: slot s is 64 words in macro s/4, beat k at word k
module payload_buf #(
  parameter int unsigned OOO_ENTRIES = 16,
  localparam int unsigned SLOT_W     = $clog2(OOO_ENTRIES),
  localparam int unsigned RAMS       = OOO_ENTRIES / 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              wr_en,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [5:0]        wr_word,
  input  logic [255:0]      wr_data,

  input  logic              rd_en,
  input  logic [SLOT_W-1:0] rd_slot,
  input  logic [5:0]        rd_word,
  output logic [255:0]      rd_data
);

  localparam int unsigned RAM_W = SLOT_W - 2;

  logic [255:0]      ram_rdata [RAMS];
  logic [RAM_W-1:0]  rd_ram_q;

  // Macros
  for (genvar m = 0; m < RAMS; m++) begin : g_ram
    logic       wr_hit;
    logic       rd_hit;
    logic       ce;
    logic [7:0] addr;

    assign wr_hit = wr_en & (wr_slot[SLOT_W-1:2] == RAM_W'(m));
    assign rd_hit = rd_en & (rd_slot[SLOT_W-1:2] == RAM_W'(m));
    assign ce     = wr_hit | rd_hit;
    assign addr   = wr_hit ? {wr_slot[1:0], wr_word} : {rd_slot[1:0], rd_word};

    payload_ram u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (wr_hit),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (ram_rdata[m])
    );
  end

  // Read select, one cycle behind the read
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ram_q <= '0;
    end else if (rd_en) begin
      rd_ram_q <= rd_slot[SLOT_W-1:2];
    end
  end

  always_comb begin
    rd_data = ram_rdata[0];
    for (int m = 1; m < RAMS; m++) begin
      if (rd_ram_q == RAM_W'(m)) begin
        rd_data = ram_rdata[m];
      end
    end
  end

endmodule
