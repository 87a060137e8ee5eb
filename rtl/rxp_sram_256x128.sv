// Context memory, 256 words of 128 bits.
module rxp_sram_256x128 (
  input  logic         clk,
  input  logic         ce,     // access enable
  input  logic         we,     // write when ce is also high
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata  // valid in the cycle after a read, undefined otherwise
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
