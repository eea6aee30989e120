// One context bank: two 256x128 macros side by side form a 256-bit word
module ctx_bank_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram_256x128 u_low (
    .rd_out  (rdata[127:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_high (
    .rd_out  (rdata[255:128]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[255:128]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
