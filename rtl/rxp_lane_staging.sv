// Staging of write requests and records in front of the out_ port.
module rxp_lane_staging #(
  parameter int ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic         push_record,       // expire record
  input  logic         push_closing,      // write that closes its message
  input  logic [7:0]   push_msg,
  input  logic [57:0]  push_addr,
  input  logic [511:0] push_data,
  input  logic [5:0]   push_gen,
  input  logic [7:0]   push_count_m1,
  output logic         full_next,         // staging is full after this edge
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_record,
  output logic         out_closing,
  output logic [13:0]  out_result,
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
  logic [ENTRIES-1:0]    closing;
  logic [ENTRIES-1:0]    record;
  logic [7:0]            msg [ENTRIES];
  logic [57:0]           addr [ENTRIES];
  logic [511:0]          data [ENTRIES];
  logic [13:0]           result [ENTRIES];  // count_m1 and gen of the message's use
  logic [ENTRIES-1:0]    payload_shown;   // head entry that offers a write
  entry_t                entry [ENTRIES];
  logic                  pop;

  // TRANSFER
  assign pop = out_valid && out_ready;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign full_next  = (count_next == COUNT_BITS'(ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      out_valid    <= 1'b0;
      write_select <= ENTRIES'(1);
      read_select  <= ENTRIES'(1);
    end else begin
      count     <= count_next;
      out_valid <= (count_next != '0);
      if (push) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic from_input;

    entry_t stored;

    assign from_input = push && write_select[i];
    assign stored     = entry[i];
    assign closing[i] = stored.closing;
    assign record[i]  = stored.record;
    assign msg[i]     = stored.msg;
    assign addr[i]    = stored.addr;
    assign data[i]    = stored.data;
    assign result[i]  = {stored.count_m1, stored.gen};

    rxp_lane_gated_reg #(.WIDTH(FIELD_BITS)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (from_input),
      .d       ({push_record, push_closing, push_msg, push_addr, push_data, push_gen,
                 push_count_m1}),
      .q       (entry[i])
    );
  end

  // PORT
  // A closing write leaves with its record's fields on out_closing and out_result in one
  // transfer. An expire record shows zero above bit 270 and in its address, whatever the
  // entry holds there.
  assign payload_shown = read_select & ~record;

  always_comb begin
    out_record  = 1'b0;
    out_closing = 1'b0;
    out_result  = '0;
    out_msg     = '0;
    out_addr    = '0;
    out_data    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      out_record  = out_record | (read_select[i] & record[i]);
      out_closing = out_closing | (read_select[i] & closing[i]);
      out_result  = out_result | (result[i] & {14{read_select[i]}});
      out_msg     = out_msg | (msg[i] & {8{read_select[i]}});
      out_addr    = out_addr | (addr[i] & {58{payload_shown[i]}});
      out_data[511:271] = out_data[511:271] | (data[i][511:271] & {241{payload_shown[i]}});
      out_data[270:0]   = out_data[270:0] | (data[i][270:0] & {271{read_select[i]}});
    end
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
      assert (!(push && !pop && count == COUNT_BITS'(ENTRIES)))
        else $error("staging overflow");
    end
  end

endmodule
