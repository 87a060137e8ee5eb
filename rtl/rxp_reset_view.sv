// Another domain's reset as this domain's logic sees it: falls and rises at clock edges.
module rxp_reset_view (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage1 <= 1'b0;
    else
      stage1 <= 1'b1;
  end

  // The second stage has no clear, so the fall reaches the logic at the next
  // edge. Use it only on a slow clock, where that stage has most of a cycle
  // to settle when the fall meets its edge.
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // Scan drives the reset straight from the pin so that shift and capture control it.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
