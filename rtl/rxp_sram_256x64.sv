// Bitmap bank memory, 256 words of 64 bits.
module rxp_sram_256x64 (
  input  logic         clk,
  input  logic         ce,     // access enable
  input  logic         we,     // write when ce is also high
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata  // valid in the cycle after a read, undefined otherwise
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
