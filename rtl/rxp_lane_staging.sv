// Staging of write requests and records in front of the out_ port.
module rxp_lane_staging #(
  parameter int ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic         push_record,       // expire record
  input  logic         push_closing,      // write followed by its record
  input  logic [7:0]   push_msg,
  input  logic [57:0]  push_addr,
  input  logic [511:0] push_data,
  input  logic [5:0]   push_gen,
  input  logic [7:0]   push_count_m1,
  output logic         full_next,         // staging is full after this edge
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_record,
  output logic [7:0]   out_msg,
  output logic [57:0]  out_addr,
  output logic [511:0] out_data
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int FIELD_BITS = 1 + 1 + 8 + 58 + 512 + 6 + 8;

  typedef struct packed {
    logic         record;
    logic         closing;
    logic [7:0]   msg;
    logic [57:0]  addr;
    logic [511:0] data;
    logic [5:0]   gen;
    logic [7:0]   count_m1;
  } entry_t;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [ENTRIES-1:0]    write_select;    // one-hot
  logic [ENTRIES-1:0]    read_select;     // one-hot
  entry_t                entry [ENTRIES];
  entry_t                head;
  entry_t                incoming;
  entry_t                completion;
  logic                  taken;
  logic                  convert;
  logic                  pop;

  // HEAD
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | (entry[i] & {FIELD_BITS{read_select[i]}});
    end
  end

  // TRANSFER
  assign taken   = (count != '0) && out_ready;
  assign convert = taken && head.closing;
  assign pop     = taken && !head.closing;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign full_next  = (count_next == COUNT_BITS'(ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      write_select <= ENTRIES'(1);
      read_select  <= ENTRIES'(1);
    end else begin
      count <= count_next;
      if (push) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end
  end

  // NEW ENTRY AND COMPLETION RECORD
  assign incoming = '{
    record:   push_record,
    closing:  push_closing,
    msg:      push_msg,
    addr:     push_addr,
    data:     push_data,
    gen:      push_gen,
    count_m1: push_count_m1
  };

  // A closing write turns into its own record in place once out_ has taken the write.
  assign completion = '{
    record:   1'b1,
    closing:  1'b0,
    msg:      head.msg,
    addr:     58'd0,
    data:     {241'd0, 1'b0, head.count_m1, head.gen, 256'd0},
    gen:      head.gen,
    count_m1: head.count_m1
  };

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic to_record;
    logic from_input;

    assign to_record  = convert && read_select[i];
    assign from_input = push && write_select[i];

    rxp_lane_gated_reg #(.WIDTH(FIELD_BITS)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (to_record | from_input),
      .d       (to_record ? completion : incoming),
      .q       (entry[i])
    );
  end

  // PORT
  assign out_valid  = (count != '0) && rst_n;
  assign out_record = head.record;
  assign out_msg    = head.msg;
  assign out_addr   = head.addr;
  assign out_data   = head.data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == COUNT_BITS'(ENTRIES)))
        else $error("staging overflow");
      assert (!(push && convert && (write_select & read_select) != '0))
        else $error("staging push onto the converting entry");
    end
  end

endmodule
