// Per-message state and arrived count in flip-flops.
module rxp_lane_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] read_row,
  output logic       read_armed,
  output logic [7:0] read_arrived,
  input  logic       write_en,
  input  logic [7:0] write_row,
  input  logic       write_armed,
  input  logic [7:0] write_arrived
);

  localparam int GROUPS = 32;

  logic [255:0] armed;
  logic [7:0]   arrived [256];

  // GROUPS OF EIGHT MESSAGES
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic gated_clk;

    rxp_clock_gate u_gate (
      .clk_in  (clk),
      .enable  ((write_en && write_row[7:3] == 5'(g)) || !rst_n),
      .scan_en (scan_en),
      .clk_out (gated_clk)
    );

    logic [7:0] group_armed;
    logic [7:0] group_arrived [8];

    for (genvar j = 0; j < 8; j++) begin : g_message
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          group_armed[j]   <= 1'b0;
          group_arrived[j] <= 8'd0;
        end else if (write_en && write_row[2:0] == 3'(j)) begin
          group_armed[j]   <= write_armed;
          group_arrived[j] <= write_arrived;
        end
      end

      assign armed[8 * g + j]   = group_armed[j];
      assign arrived[8 * g + j] = group_arrived[j];
    end
  end

  // READ PORT
  assign read_armed   = armed[read_row];
  assign read_arrived = arrived[read_row];

endmodule
