// Context table: four banks of 256 words, bank = index[1:0]. A slot's read is
// issued at its R2 to R3 edge from the R2 address register and captured at
// the next edge whether or not the pipeline advances. Reads come first; the
// R6 write and then the late-verdict write take the other cycles of their
// bank. A read whose index matches the waiting R6 write skips the macro and
// takes the R6 word, and the compare at R4 takes the newest of the R6 word,
// the late-verdict word and the read data. After reset every entry is
// written zero before the first read.
module ctx_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         adv,

  input  logic         r1_slot,
  input  logic         r1_acc,
  input  logic [9:0]   r1_index,
  input  logic [31:0]  r1_seq,
  input  logic [15:0]  r1_len,

  input  logic         verdict_seen,
  input  logic         verdict_good,

  input  logic         r6_write,
  input  logic         r6_forward,
  input  logic [9:0]   r6_index,
  input  logic [255:0] r6_word,
  input  logic         late_write,
  input  logic         late_forward,
  input  logic [9:0]   late_index,
  input  logic [255:0] late_word,
  output logic         r6_taken,
  output logic         late_taken,

  output logic         init_done,

  output logic         r3_slot,
  output logic         r3_acc,
  output logic [9:0]   r3_index,
  output logic [31:0]  r3_end,
  output logic         r4_slot,
  output logic         r4_acc,
  output logic [9:0]   r4_index,
  output logic [31:0]  r4_end,
  output logic         r4_wait,
  output logic         r4_good,
  output logic [255:0] r4_ctx
);

  // R2 address register
  logic        r2_slot;
  logic        r2_acc;
  logic [9:0]  r2_index;
  logic [31:0] r2_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_slot  <= 1'b0;
      r2_acc   <= 1'b0;
      r2_index <= '0;
      r2_end   <= '0;
    end else if (adv) begin
      r2_slot  <= r1_slot;
      r2_acc   <= r1_acc;
      r2_index <= r1_index;
      r2_end   <= r1_seq + 32'(r1_len);
    end
  end

  // R3 and R4 slots with their verdict flags
  // The verdict at R3 changes only at advancing edges, so a waiting slot
  // takes it as it moves on.
  logic r3_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_slot  <= 1'b0;
      r3_acc   <= 1'b0;
      r3_index <= '0;
      r3_end   <= '0;
      r3_wait  <= 1'b0;
    end else if (adv) begin
      r3_slot  <= r2_slot;
      r3_acc   <= r2_acc;
      r3_index <= r2_index;
      r3_end   <= r2_end;
      r3_wait  <= r2_slot & ~r2_acc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_slot  <= 1'b0;
      r4_acc   <= 1'b0;
      r4_index <= '0;
      r4_end   <= '0;
      r4_wait  <= 1'b0;
      r4_good  <= 1'b0;
    end else if (adv) begin
      r4_slot  <= r3_slot;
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

  // Read issue
  logic       read_issue;
  logic       hit_r6;
  logic [3:0] read_bank;

  assign read_issue = adv & r2_slot & init_done;
  assign hit_r6     = r6_write & (r6_index == r2_index);

  for (genvar b = 0; b < 4; b++) begin : g_read_bank
    assign read_bank[b] = read_issue & ~hit_r6 & (r2_index[1:0] == 2'(b));
  end

  // Bank ports
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [255:0] bank_wdata [4];
  logic [255:0] bank_rdata [4];
  logic [3:0]   write_r6;
  logic [3:0]   write_late;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign write_r6[b]   = r6_write & (r6_index[1:0] == 2'(b)) & ~read_bank[b];
    assign write_late[b] = late_write & (late_index[1:0] == 2'(b)) & ~read_bank[b] & ~write_r6[b];

    assign bank_ce[b] = read_bank[b] | write_r6[b] | write_late[b] | ~init_done;
    assign bank_we[b] = ~read_bank[b];

    always_comb begin
      if (read_bank[b]) begin
        bank_addr[b] = r2_index[9:2];
      end else if (write_r6[b]) begin
        bank_addr[b] = r6_index[9:2];
      end else if (write_late[b]) begin
        bank_addr[b] = late_index[9:2];
      end else begin
        bank_addr[b] = init_addr;
      end
    end

    // The sweep writes the R6 word, which holds its reset value of zero
    // because no slot enters the pipeline before init_done.
    assign bank_wdata[b] = write_late[b] ? late_word : r6_word;

    ctx_bank_ram u_ram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  assign r6_taken = |write_r6;
  assign late_taken = |write_late;

  // Capture of the read issued at the previous edge
  logic [4:0] capture_source;
  logic       capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture        <= 1'b0;
      capture_source <= '0;
    end else begin
      capture        <= read_issue;
      capture_source <= {hit_r6 & read_issue, read_bank};
    end
  end

  logic [255:0] read_next;
  logic [255:0] read_data;

  always_comb begin
    read_next = '0;
    for (int b = 0; b < 4; b++) begin
      read_next = read_next | ({256{capture_source[b]}} & bank_rdata[b]);
    end
    read_next = read_next | ({256{capture_source[4]}} & r6_word);
  end

  logic read_gclk;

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
  logic forward_r6;
  logic forward_late;

  assign forward_r6   = r6_forward & (r6_index == r4_index);
  assign forward_late = late_forward & (late_index == r4_index);

  assign r4_ctx = forward_r6 ? r6_word : (forward_late ? late_word : read_data);

endmodule
