// Event counters, summed over the four lanes.
module rxp_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  frag_drop,
  input  logic [1:0]  frag_drop_code [4],
  input  logic [3:0]  ctl_reject,
  input  logic        write_error,
  input  logic        record_done,
  input  logic        record_expired,

  output logic [31:0] counter [8]       // DROP_UNARMED first, RECORDS_EXPIRED last
);

  // LANE PULSE STATION
  logic [3:0] drop;
  logic [1:0] drop_code [4];
  logic [3:0] reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 4'd0;
      reject <= 4'd0;
    end else begin
      drop <= frag_drop;
      reject <= ctl_reject;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      drop_code[k] <= frag_drop_code[k];
    end
  end

  // INCREMENTS
  logic [2:0] increment [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      increment[c] = 3'd0;
    end
    for (int k = 0; k < 4; k++) begin
      increment[{1'b0, drop_code[k]}] = increment[{1'b0, drop_code[k]}] + {2'd0, drop[k]};
      increment[4] = increment[4] + {2'd0, reject[k]};
    end
    increment[5] = {2'd0, write_error};
    increment[6] = {2'd0, record_done};
    increment[7] = {2'd0, record_expired};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n)
        counter[c] <= 32'd0;
      else
        counter[c] <= counter[c] + {29'd0, increment[c]};
    end
  end

endmodule
