// Two-stage synchronizer for a level or toggle from another clock domain.
module rxp_sync (
  input  logic clk,
  input  logic rst_n,     // this domain's reset, asserted asynchronously
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
