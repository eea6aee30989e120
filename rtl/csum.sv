// TCP checksum and length check of each segment, one beat a cycle. R1 holds
// four group sums of the masked big-endian words, R2 the 20-bit beat sum and
// the length check, and R3 the one's-complement accumulator seeded with the
// descriptor's hdr_sum. The verdict of a last beat is registered at R3.
module csum (
  input  logic         clk,
  input  logic         rst,
  input  logic         adv,

  input  logic [31:0]  r0_keep,
  input  logic [255:0] r0_data,

  input  logic         r1_valid,
  input  logic         r1_desc,
  input  logic [31:0]  r1_keep,
  input  logic [15:0]  r1_len,

  input  logic         r2_valid,
  input  logic         r2_desc,
  input  logic [15:0]  r2_hdr_sum,

  output logic         r3_good
);

  // Masked words
  logic [15:0] words [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      words[i][15:8] = r0_data[16*i +: 8] & {8{r0_keep[2*i]}};
      words[i][7:0]  = r0_data[16*i+8 +: 8] & {8{r0_keep[2*i+1]}};
    end
  end

  // R1 group sums
  logic [17:0] group_sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 4; g++) begin
        group_sum[g] <= '0;
      end
    end else if (adv) begin
      for (int g = 0; g < 4; g++) begin
        group_sum[g] <= 18'(words[4*g]) + 18'(words[4*g+1]) + 18'(words[4*g+2]) + 18'(words[4*g+3]);
      end
    end
  end

  // R2 beat sum
  logic [19:0] beat_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sum <= '0;
    end else if (adv) begin
      beat_sum <= 20'(group_sum[0]) + 20'(group_sum[1]) + 20'(group_sum[2]) + 20'(group_sum[3]);
    end
  end

  // Length check
  logic [11:0] beats_left;
  logic [4:0]  tail_bytes;
  logic        length_error;
  logic        length_ok;
  logic [11:0] len_beats;
  logic [31:0] tail_keep;

  assign len_beats   = 12'(r1_len[15:5]) + 12'(r1_len[4:0] != 5'd0);
  assign tail_keep   = (tail_bytes == 5'd0) ? 32'hFFFF_FFFF : ((32'd1 << tail_bytes) - 32'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left   <= '0;
      tail_bytes   <= '0;
      length_error <= 1'b0;
      length_ok    <= 1'b0;
    end else if (adv & r1_valid) begin
      if (r1_desc) begin
        beats_left   <= len_beats;
        tail_bytes   <= r1_len[4:0];
        length_error <= 1'b0;
        length_ok    <= (r1_len == 16'd0);
      end else begin
        if (beats_left != 12'd0) begin
          beats_left <= beats_left - 12'd1;
        end
        length_error <= length_error | (beats_left == 12'd0);
        length_ok    <= ~length_error & (beats_left == 12'd1) & (r1_keep == tail_keep);
      end
    end
  end

  // One's-complement sum of three words
  // The carry vector of the carry-save stage wraps from bit 15 to bit 0,
  // since 2^16 equals 1 modulo 2^16 - 1.
  logic [15:0] acc;
  logic [15:0] add_a;
  logic [15:0] add_b;
  logic [15:0] add_c;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic [16:0] total;
  logic [15:0] total_plus;
  logic [15:0] acc_next;
  logic        sum_all_ones;

  assign add_a = acc;
  assign add_b = beat_sum[15:0];
  assign add_c = {12'd0, beat_sum[19:16]};

  assign save_sum   = add_a ^ add_b ^ add_c;
  assign save_carry = {(add_a[14:0] & add_b[14:0]) | (add_a[14:0] & add_c[14:0]) | (add_b[14:0] & add_c[14:0]),
                       (add_a[15] & add_b[15]) | (add_a[15] & add_c[15]) | (add_b[15] & add_c[15])};

  assign total      = 17'(save_sum) + 17'(save_carry);
  assign total_plus = save_sum + save_carry + 16'd1;
  assign acc_next   = total[16] ? total_plus : total[15:0];

  // Sum equal to 16'hFFFF, taken from the carry-save pair
  assign sum_all_ones = (save_sum == ~save_carry)
                      | ((save_sum == 16'hFFFF) & (save_carry == 16'hFFFF));

  // R3 accumulator and verdict
  always_ff @(posedge clk) begin
    if (rst) begin
      acc     <= '0;
      r3_good <= 1'b0;
    end else if (adv & r2_valid) begin
      if (r2_desc) begin
        acc     <= r2_hdr_sum;
        r3_good <= (r2_hdr_sum == 16'hFFFF) & length_ok;
      end else begin
        acc     <= acc_next;
        r3_good <= sum_all_ones & length_ok;
      end
    end
  end

endmodule
