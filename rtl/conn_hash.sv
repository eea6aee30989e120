// Connection index at R1, and the slot register of R1
module conn_hash (
  input  logic         clk,
  input  logic         rst,
  input  logic         adv,

  input  logic         r0_valid,
  input  logic         r0_desc,
  input  logic [95:0]  r0_tuple,
  input  logic         acc_grant,

  output logic [9:0]   r0_index,
  output logic         r1_slot,
  output logic         r1_desc,
  output logic         r1_acc,
  output logic [9:0]   r1_index,
  output logic [9:0]   open_index
);

  logic [31:0] folded;
  logic        desc_in;

  // Index function, ports as {src_port, dst_port}
  // The bank bits r0_index[1:0] also feed the access grant in the same cycle.
  assign folded   = r0_tuple[31:0] ^ r0_tuple[63:32] ^ {r0_tuple[79:64], r0_tuple[95:80]};
  assign r0_index = folded[9:0] ^ folded[19:10] ^ folded[29:20] ^ {8'b0, folded[31:30]};

  assign desc_in = r0_valid & r0_desc;

  // R1 slot, descriptor lane and access lane
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_slot  <= 1'b0;
      r1_desc  <= 1'b0;
      r1_acc   <= 1'b0;
      r1_index <= '0;
    end else if (adv) begin
      r1_slot  <= desc_in | acc_grant;
      r1_desc  <= desc_in;
      r1_acc   <= acc_grant;
      r1_index <= r0_index;
    end
  end

  // Index of the newest descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      open_index <= '0;
    end else if (adv & desc_in) begin
      open_index <= r0_index;
    end
  end

endmodule
