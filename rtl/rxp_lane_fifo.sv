// Input buffer whose oldest entry always sits in entry 0.
module rxp_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] target;
  logic [WIDTH-1:0]      entry [DEPTH];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = entry[0];

  // ENTRIES
  assign target = pop ? count - 1'b1 : count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             from_next;
    logic             from_input;
    logic [WIDTH-1:0] next_data;

    assign from_input = push && (target == COUNT_BITS'(i));

    if (i < DEPTH - 1) begin : g_shift
      assign from_next = pop && (COUNT_BITS'(i + 1) < count);
      assign next_data = from_input ? push_data : entry[i + 1];
    end else begin : g_last
      assign from_next = 1'b0;
      assign next_data = push_data;
    end

    rxp_lane_gated_reg #(.WIDTH(WIDTH)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (from_next | from_input),
      .d       (next_data),
      .q       (entry[i])
    );
  end

  // CHECKS
  // Checks start after the first edge that samples rst_n low, since the registers keep their
  // power-up values until then.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("input buffer overflow");
      assert (!(pop && count == '0))
        else $error("input buffer underflow");
    end
  end

endmodule
