// Context table: four banks of 256 words, bank = index[1:0]. A slot has a
// descriptor lane and an access lane, on different banks when both are used.
// Each lane's read is issued at the slot's R2 to R3 edge and captured at the
// next edge whether or not the pipeline advances. Reads come first; the R6
// writes of both lanes and then the late-verdict write take the other cycles
// of their bank. A read whose index matches a waiting R6 write skips the
// macro and takes that word, and each lane's compare at R4 takes the newest
// of the R6 words, the late-verdict word and its read data. After reset
// every entry is written zero before the first read.
module ctx_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         adv,

  input  logic         r1_desc,
  input  logic         r1_acc,
  input  logic [9:0]   r1_index,
  input  logic [31:0]  r1_seq,
  input  logic [15:0]  r1_len,
  input  logic [9:0]   held_index,

  input  logic         verdict_seen,
  input  logic         verdict_good,

  input  logic         r6_write,
  input  logic         r6_forward,
  input  logic [9:0]   r6_index,
  input  logic [255:0] r6_word,
  input  logic         acc6_write,
  input  logic         acc6_forward,
  input  logic [9:0]   acc6_index,
  input  logic [255:0] acc6_word,
  input  logic         late_write,
  input  logic         late_forward,
  input  logic [9:0]   late_index,
  input  logic [255:0] late_word,
  output logic         r6_taken,
  output logic         acc6_taken,
  output logic         late_taken,

  output logic         init_done,

  output logic         r3_desc,
  output logic [9:0]   r3_index,
  output logic [31:0]  r3_end,
  output logic         r4_desc,
  output logic [9:0]   r4_index,
  output logic [31:0]  r4_end,
  output logic         r4_wait,
  output logic         r4_good,
  output logic [255:0] r4_ctx,
  output logic         r4_acc,
  output logic [255:0] acc4_ctx
);

  // R2 address register
  logic        r2_desc;
  logic        r2_acc;
  logic [9:0]  r2_index;
  logic [31:0] r2_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_desc  <= 1'b0;
      r2_acc   <= 1'b0;
      r2_index <= '0;
      r2_end   <= '0;
    end else if (adv) begin
      r2_desc  <= r1_desc;
      r2_acc   <= r1_acc;
      r2_index <= r1_index;
      r2_end   <= r1_seq + 32'(r1_len);
    end
  end

  // R3 and R4 lanes with their verdict flags
  // The verdict at R3 changes only at advancing edges, so a waiting
  // descriptor takes it as it moves on.
  logic r3_acc;
  logic r3_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_desc  <= 1'b0;
      r3_acc   <= 1'b0;
      r3_index <= '0;
      r3_end   <= '0;
      r3_wait  <= 1'b0;
    end else if (adv) begin
      r3_desc  <= r2_desc;
      r3_acc   <= r2_acc;
      r3_index <= r2_index;
      r3_end   <= r2_end;
      r3_wait  <= r2_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_desc  <= 1'b0;
      r4_acc   <= 1'b0;
      r4_index <= '0;
      r4_end   <= '0;
      r4_wait  <= 1'b0;
      r4_good  <= 1'b0;
    end else if (adv) begin
      r4_desc  <= r3_desc;
      r4_acc   <= r3_acc;
      r4_index <= r3_index;
      r4_end   <= r3_end;
      r4_wait  <= r3_wait & ~verdict_seen;
      r4_good  <= r3_wait & verdict_good;
    end
  end

  // Init sweep
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (~init_done) begin
      init_addr <= init_addr + 8'd1;
      init_done <= (init_addr == 8'd255);
    end
  end

  // Read issue, lane 0 descriptor and lane 1 access
  // An access in flight keeps its index in held_index until its acc_done.
  logic [1:0] read_issue;
  logic [9:0] read_index [2];
  logic [1:0] hit_r6;
  logic [1:0] hit_acc6;
  logic [3:0] read_bank [2];
  logic [3:0] read_any;

  assign read_issue[0] = adv & r2_desc & init_done;
  assign read_issue[1] = adv & r2_acc & init_done;
  assign read_index[0] = r2_index;
  assign read_index[1] = held_index;

  for (genvar l = 0; l < 2; l++) begin : g_read_lane
    assign hit_r6[l]   = r6_write & (r6_index == read_index[l]);
    assign hit_acc6[l] = acc6_write & (acc6_index == read_index[l]);

    for (genvar b = 0; b < 4; b++) begin : g_read_bank
      assign read_bank[l][b] = read_issue[l] & ~hit_r6[l] & ~hit_acc6[l] & (read_index[l][1:0] == 2'(b));
    end
  end

  assign read_any = read_bank[0] | read_bank[1];

  // Bank ports
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [255:0] bank_wdata [4];
  logic [255:0] bank_rdata [4];
  logic [3:0]   write_r6;
  logic [3:0]   write_acc6;
  logic [3:0]   write_late;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign write_r6[b]   = r6_write & (r6_index[1:0] == 2'(b)) & ~read_any[b];
    assign write_acc6[b] = acc6_write & (acc6_index[1:0] == 2'(b)) & ~read_any[b] & ~write_r6[b];
    assign write_late[b] = late_write & (late_index[1:0] == 2'(b)) & ~read_any[b] & ~write_r6[b] & ~write_acc6[b];

    assign bank_ce[b] = read_any[b] | write_r6[b] | write_acc6[b] | write_late[b] | ~init_done;
    assign bank_we[b] = ~read_any[b];

    always_comb begin
      if (read_bank[0][b]) begin
        bank_addr[b] = r2_index[9:2];
      end else if (read_bank[1][b]) begin
        bank_addr[b] = held_index[9:2];
      end else if (write_r6[b]) begin
        bank_addr[b] = r6_index[9:2];
      end else if (write_acc6[b]) begin
        bank_addr[b] = acc6_index[9:2];
      end else if (write_late[b]) begin
        bank_addr[b] = late_index[9:2];
      end else begin
        bank_addr[b] = init_addr;
      end
    end

    // The sweep writes the R6 word, which holds its reset value of zero
    // because no slot enters the pipeline before init_done.
    always_comb begin
      if (write_late[b]) begin
        bank_wdata[b] = late_word;
      end else if (write_acc6[b]) begin
        bank_wdata[b] = acc6_word;
      end else begin
        bank_wdata[b] = r6_word;
      end
    end

    ctx_bank_ram u_ram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  assign r6_taken   = |write_r6;
  assign acc6_taken = |write_acc6;
  assign late_taken = |write_late;

  // The two lanes of a slot are on different banks, and so are the two R6
  // words, so no bank sees two reads or two R6 writes at one edge.
  assert property (@(posedge clk) disable iff (rst) (read_bank[0] & read_bank[1]) == 4'd0);
  assert property (@(posedge clk) disable iff (rst)
                   !(r6_write && acc6_write && (r6_index[1:0] == acc6_index[1:0])));

  // Capture of the reads issued at the previous edge, and the compare
  logic [255:0] lane_ctx [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [5:0]   capture_source;
    logic         capture;
    logic [255:0] read_next;
    logic [255:0] read_data;
    logic         read_gclk;
    logic         forward_r6;
    logic         forward_acc6;
    logic         forward_late;

    always_ff @(posedge clk) begin
      if (rst) begin
        capture        <= 1'b0;
        capture_source <= '0;
      end else begin
        capture        <= read_issue[l];
        capture_source <= {hit_acc6[l] & read_issue[l], hit_r6[l] & read_issue[l], read_bank[l]};
      end
    end

    always_comb begin
      read_next = '0;
      for (int b = 0; b < 4; b++) begin
        read_next = read_next | ({256{capture_source[b]}} & bank_rdata[b]);
      end
      read_next = read_next | ({256{capture_source[4]}} & r6_word) | ({256{capture_source[5]}} & acc6_word);
    end

    clock_gate u_read_gate (
      .clk     (clk),
      .en      (capture | rst),
      .test_en (scan_en),
      .gclk    (read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      if (rst) begin
        read_data <= '0;
      end else begin
        read_data <= read_next;
      end
    end

    // Forwarding at the compare
    // The two R6 words are on different banks, so at most one matches.
    assign forward_r6   = r6_forward & (r6_index == (l == 0 ? r4_index : held_index));
    assign forward_acc6 = acc6_forward & (acc6_index == (l == 0 ? r4_index : held_index));
    assign forward_late = late_forward & (late_index == (l == 0 ? r4_index : held_index));

    always_comb begin
      if (forward_r6) begin
        lane_ctx[l] = r6_word;
      end else if (forward_acc6) begin
        lane_ctx[l] = acc6_word;
      end else if (forward_late) begin
        lane_ctx[l] = late_word;
      end else begin
        lane_ctx[l] = read_data;
      end
    end
  end

  assign r4_ctx   = lane_ctx[0];
  assign acc4_ctx = lane_ctx[1];

endmodule
