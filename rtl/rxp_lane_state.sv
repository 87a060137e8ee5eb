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
  input  logic [7:0] write_arrived,
  input  logic [7:0] control_row,
  output logic       control_armed
);

  logic [255:0] armed;
  logic [7:0]   arrived [256];

  // ROW DECODE
  logic [15:0]  row_high;
  logic [15:0]  row_low;
  logic [255:0] row_write;

  for (genvar h = 0; h < 16; h++) begin : g_predecode
    assign row_high[h] = write_en && write_row[7:4] == 4'(h);
    assign row_low[h]  = write_row[3:0] == 4'(h);
  end

  for (genvar m = 0; m < 256; m++) begin : g_row
    assign row_write[m] = row_high[m / 16] && row_low[m % 16];
  end

  // ARMED FLAGS
  // These run on the free clock with an enable, because core_rst_n arrives too late in the
  // cycle to open a clock gate for the reset.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 256; m++) begin
      if (!rst_n) begin
        armed[m] <= 1'b0;
      end else if (row_write[m]) begin
        armed[m] <= write_armed;
      end
    end
  end

  // ARRIVED COUNTS
  // A gate per message replaces an enable mux on each of its eight flops. The counts have no
  // reset because every arm zeroes them.
  for (genvar m = 0; m < 256; m++) begin : g_arrived
    logic       gated_clk;
    logic [7:0] count;

    rxp_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (row_write[m]),
      .scan_en (scan_en),
      .clk_out (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      count <= write_arrived;
    end

    assign arrived[m] = count;
  end

  // READ PORTS
  assign read_armed    = armed[read_row];
  assign read_arrived  = arrived[read_row];
  assign control_armed = armed[control_row];

endmodule
