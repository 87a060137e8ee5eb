// Wheel memory, 256 rows of 256 bits.
module rxp_sram_256x256 (
  input  logic         clk,
  input  logic         ce,     // access enable
  input  logic         we,     // write when ce is also high
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata  // valid in the cycle after a read, undefined otherwise
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
