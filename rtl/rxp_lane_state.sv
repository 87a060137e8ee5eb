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
  input  logic       arm_en,          // sets ARMED, arrived is already 0
  input  logic [7:0] arm_row,
  input  logic [7:0] control_row,
  output logic       control_armed
);

  logic [255:0] armed;
  logic [7:0]   arrived [256];

  // CLEAR AFTER RESET
  // In the cycle after a reset cycle every row is written FREE with arrived 0, through the
  // row gates. A FREE row then always holds arrived 0, because a close and an acting expire
  // write 0 too, so an arm only has to set the flag.
  logic clear_all;

  always_ff @(posedge clk) begin
    clear_all <= !rst_n;
  end

  // ROW DECODE
  logic [15:0]  row_high;
  logic [15:0]  row_low;
  logic [255:0] row_write;
  logic [15:0]  arm_high;
  logic [15:0]  arm_low;
  logic [255:0] row_arm;

  for (genvar h = 0; h < 16; h++) begin : g_predecode
    assign row_high[h] = clear_all || (write_en && write_row[7:4] == 4'(h));
    assign row_low[h]  = clear_all || write_row[3:0] == 4'(h);
    assign arm_high[h] = arm_en && arm_row[7:4] == 4'(h);
    assign arm_low[h]  = arm_row[3:0] == 4'(h);
  end

  for (genvar m = 0; m < 256; m++) begin : g_row
    assign row_write[m] = row_high[m / 16] && row_low[m % 16];
    assign row_arm[m]   = arm_high[m / 16] && arm_low[m % 16];
  end

  // ARMED FLAGS
  // These run on the free clock with an enable, because core_rst_n arrives too late in the
  // cycle to open a clock gate for the reset. The arm port never meets a write of its own row.
  logic       new_armed;
  logic [7:0] new_arrived;

  assign new_armed   = write_armed && !clear_all;
  assign new_arrived = clear_all ? 8'd0 : write_arrived;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 256; m++) begin
      if (!rst_n) begin
        armed[m] <= 1'b0;
      end else if (row_write[m]) begin
        armed[m] <= new_armed;
      end else if (row_arm[m]) begin
        armed[m] <= 1'b1;
      end
    end
  end

  // ARRIVED COUNTS
  // A gate per message replaces an enable mux on each of its eight flops.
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
      count <= new_arrived;
    end

    assign arrived[m] = count;
  end

  // READ PORTS
  assign read_armed    = armed[read_row];
  assign read_arrived  = arrived[read_row];
  assign control_armed = armed[control_row];

endmodule
