// ACK-pending map and ACK timer scanner.
// The map holds one bit per connection in 32 words of 32 flip-flops, each word
// behind its own clock gate. The context update sets and clears bits, and
// installs and flushes clear them. Every ACK_TICK cycles a scan walks the
// words in order and offers each pending connection for a timer access, one
// at a time. A bit is offered only while no clear of it is on its way to the
// map, and ACK_TICK at 0 ends a running scan.
module ack_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        am_valid,
  input  logic [9:0]  am_index,
  input  logic        am_set,
  input  logic        clr_valid,
  input  logic [9:0]  clr_index,

  input  logic [23:0] reg_ack_tick,
  input  logic        tick_restart,

  output logic        scan_want,
  output logic [9:0]  scan_index,
  input  logic        scan_take
);

  // Updates are registered first, because each fans out to all 1,024 bits
  logic       upd_am_valid;
  logic [9:0] upd_am_index;
  logic       upd_am_set;
  logic       upd_clr_valid;
  logic [9:0] upd_clr_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_am_valid <= 1'b0;
      upd_am_index <= '0;
      upd_am_set <= 1'b0;
      upd_clr_valid <= 1'b0;
      upd_clr_index <= '0;
    end else begin
      upd_am_valid <= am_valid;
      upd_am_index <= am_index;
      upd_am_set <= am_set;
      upd_clr_valid <= clr_valid;
      upd_clr_index <= clr_index;
    end
  end

  // Bit selects of the two update ports
  logic [31:0] am_bit;
  logic [31:0] clr_bit;

  always_comb begin
    am_bit = '0;
    clr_bit = '0;
    am_bit[upd_am_index[4:0]] = 1'b1;
    clr_bit[upd_clr_index[4:0]] = 1'b1;
  end

  // Map words
  logic [31:0] map [32];

  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        am_hit;
    logic        clr_hit;
    logic [31:0] set_mask;
    logic [31:0] clear_mask;
    logic        word_en;
    logic        word_clk;
    logic [31:0] bits;

    assign am_hit = upd_am_valid & (upd_am_index[9:5] == 5'(w));
    assign clr_hit = upd_clr_valid & (upd_clr_index[9:5] == 5'(w));
    assign set_mask = {32{am_hit & upd_am_set}} & am_bit;
    assign clear_mask = ({32{am_hit & ~upd_am_set}} & am_bit) | ({32{clr_hit}} & clr_bit);
    assign word_en = rst | am_hit | clr_hit;

    clock_gate u_gate (
      .clk     (clk),
      .en      (word_en),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    // A set wins over a clear of the same bit in one cycle
    always_ff @(posedge word_clk) begin
      if (rst) begin
        bits <= '0;
      end else begin
        bits <= (bits & ~clear_mask) | set_mask;
      end
    end

    assign map[w] = bits;
  end

  // Tick timer, counting down from ACK_TICK
  logic [23:0] tick_count;
  logic        tick;

  assign tick = (reg_ack_tick != 24'd0) & (tick_count == 24'd1) & ~tick_restart;

  always_ff @(posedge clk) begin
    if (rst | tick_restart | (reg_ack_tick == 24'd0)) begin
      tick_count <= '0;
    end else if (tick_count[23:1] == 23'd0) begin
      tick_count <= reg_ack_tick;
    end else begin
      tick_count <= tick_count - 24'd1;
    end
  end

  // Scanner
  logic        scan_active;
  logic        scan_load;
  logic [4:0]  scan_word;
  logic [31:0] pending;
  logic [31:0] live_word;
  logic [31:0] lowest;
  logic [4:0]  lowest_index;

  assign live_word = map[scan_word];
  assign lowest = pending & (~pending + 32'd1);

  // Bits of the scanned word whose clear is on its way to the map: at the
  // update ports, or registered and applied at the next edge. A command's
  // clear reaches the map two edges after its access is done, and the access
  // port is free again after one, so the mask drops such a bit before the
  // scanner can offer it.
  logic [31:0] clearing;

  assign clearing = ({32{clr_valid & (clr_index[9:5] == scan_word)}} & (32'd1 << clr_index[4:0]))
                  | ({32{am_valid & ~am_set & (am_index[9:5] == scan_word)}} & (32'd1 << am_index[4:0]))
                  | ({32{upd_clr_valid & (upd_clr_index[9:5] == scan_word)}} & clr_bit)
                  | ({32{upd_am_valid & ~upd_am_set & (upd_am_index[9:5] == scan_word)}} & am_bit);

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < 32; i++) begin
      if (lowest[i]) begin
        lowest_index = lowest_index | 5'(i);
      end
    end
  end

  // ACK_TICK at 0 stops the timer at once: no offer, and a running scan ends
  logic timer_on;

  assign timer_on = reg_ack_tick != 24'd0;
  assign scan_want = scan_active & timer_on & ~scan_load & (pending != 32'd0);
  assign scan_index = {scan_word, lowest_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_load <= 1'b0;
      scan_word <= '0;
      pending <= '0;
    end else if (~timer_on) begin
      scan_active <= 1'b0;
      scan_load <= 1'b0;
    end else if (~scan_active) begin
      if (tick) begin
        scan_active <= 1'b1;
        scan_load <= 1'b1;
        scan_word <= '0;
      end
    end else if (scan_load) begin
      scan_load <= 1'b0;
      pending <= live_word & ~clearing;
    end else if (pending == 32'd0) begin
      if (scan_word == 5'd31) begin
        scan_active <= 1'b0;
      end else begin
        scan_load <= 1'b1;
        scan_word <= scan_word + 5'd1;
      end
    end else if (scan_take) begin
      pending <= pending & live_word & ~clearing & ~lowest;
    end else begin
      pending <= pending & live_word & ~clearing;
    end
  end

endmodule
