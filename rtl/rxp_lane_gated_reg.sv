// Register bank behind its own clock gate.
module rxp_lane_gated_reg #(
  parameter int WIDTH     = 8,
  parameter bit HAS_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;
  logic enable;

  // A bank with a reset keeps its gate open during reset so that the reset reaches it. Without
  // one the reset stays off the enable, because core_rst_n arrives late in the cycle.
  assign enable = HAS_RESET ? (load | !rst_n) : load;

  rxp_clock_gate u_gate (
    .clk_in  (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .clk_out (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (HAS_RESET && !rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
