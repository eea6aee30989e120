// Asynchronous FIFO with Gray-coded pointers.
// Each side keeps its pointer in binary and Gray code, and the Gray copy crosses
// through two-flop synchronizers. The storage is written in the writer's clock,
// one clock gate per entry, and read only behind the synchronized write pointer.
// The pointers reset only through the clear inputs and the storage only
// through store_clear, which each caller drives from its own side's reset and
// link state.
module async_fifo #(
  parameter int unsigned WIDTH  = 32,
  parameter int unsigned ADDR_W = 2
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_clear,
  input  logic             store_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int unsigned DEPTH = 2 ** ADDR_W;
  localparam logic [ADDR_W:0] FULL_FLIP = (ADDR_W + 1)'(3) << (ADDR_W - 1);

  // Write pointer
  logic [ADDR_W:0] wr_bin;
  logic [ADDR_W:0] wr_bin_next;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] rd_gray_sync;
  logic            push;

  assign wr_full = ~wr_clear & (wr_gray == (rd_gray_sync ^ FULL_FLIP));
  assign push = wr_en & ~wr_full & ~wr_clear;
  assign wr_bin_next = wr_bin + {{ADDR_W{1'b0}}, push};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage, one gated entry each
  logic [WIDTH-1:0] mem [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_en;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_en = store_clear | (push & (wr_bin[ADDR_W-1:0] == i[ADDR_W-1:0]));

    clock_gate u_gate (
      .clk     (wr_clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (store_clear) begin
        entry <= '0;
      end else begin
        entry <= wr_data;
      end
    end

    assign mem[i] = entry;
  end

  // Read pointer
  logic [ADDR_W:0] rd_bin;
  logic [ADDR_W:0] rd_bin_next;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] wr_gray_sync;
  logic            pop;

  assign rd_empty = rd_clear | (rd_gray == wr_gray_sync);
  assign pop = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + {{ADDR_W{1'b0}}, pop};

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = mem[rd_bin[ADDR_W-1:0]];

  // Pointer synchronizers
  for (genvar b = 0; b <= ADDR_W; b++) begin : g_sync
    sync_2ff u_rd_to_wr (
      .clk (wr_clk),
      .rst (wr_rst),
      .d   (rd_gray[b]),
      .q   (rd_gray_sync[b])
    );

    sync_2ff u_wr_to_rd (
      .clk (rd_clk),
      .rst (rd_rst),
      .d   (wr_gray[b]),
      .q   (wr_gray_sync[b])
    );
  end

endmodule
