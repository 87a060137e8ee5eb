// Two-entry skid buffer on a lane's out_ bus, so that out_ready comes from a register.
module rxp_out_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         out_valid,
  output logic         out_ready_q,
  input  logic         out_record,
  input  logic         out_closing,
  input  logic [13:0]  out_result,
  input  logic [7:0]   out_msg,
  input  logic [57:0]  out_addr,
  input  logic [511:0] out_data,

  output logic         head_valid,
  output logic         head_record,
  output logic         head_closing,
  output logic [13:0]  head_result,
  output logic [7:0]   head_msg,
  output logic [57:0]  head_addr,
  output logic [511:0] head_data,
  input  logic         pop,

  // the head's state after this edge, for the merge unit's registered grant
  output logic         head_valid_next,
  output logic         head_record_next,
  output logic         head_full_next
);

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       read_pointer_next;
  logic       head_record_q;
  logic       head_closing_q;

  // ENTRIES
  // The free entry is written whenever ready is high, and out_valid only
  // decides whether it is kept, so the wide enables come from registers.
  logic [1:0] entry_write;
  logic [1:0] record_next;
  logic [1:0] closing_next;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic         record;
    logic         closing;
    logic [13:0]  result;
    logic [7:0]   msg;
    logic [57:0]  addr;
    logic [511:0] data;

    assign entry_write[i] = (out_ready_q & (write_pointer == 1'(i))) | !rst_n;
    assign record_next[i] = entry_write[i] ? out_record : record;
    assign closing_next[i] = entry_write[i] ? out_closing : closing;

    rxp_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  (entry_write[i]),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= out_record;
      closing <= out_closing;
      result <= out_result;
      msg <= out_msg;
      addr <= out_addr;
      data <= out_data;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_record = head_record_q;
  assign head_closing = head_closing_q;
  assign head_result = read_pointer ? g_entry[1].result : g_entry[0].result;
  assign head_msg = read_pointer ? g_entry[1].msg : g_entry[0].msg;
  assign head_addr = read_pointer ? g_entry[1].addr : g_entry[0].addr;
  assign head_data = read_pointer ? g_entry[1].data : g_entry[0].data;

  // POINTERS
  assign push = out_valid & out_ready_q;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // The record and closing bits of the next head are also kept in flops of
  // their own, because the merge's grant and pop start from them and must not
  // wait for the entry mux, whose select fans out to the whole bus.
  assign read_pointer_next = rst_n & (read_pointer ^ pop);

  assign head_record_next = read_pointer_next ? record_next[1] : record_next[0];
  assign head_valid_next = rst_n & (count_next != 2'd0);
  assign head_full_next = !rst_n | (count_next == 2'd2);

  always_ff @(posedge clk) begin
    head_record_q <= head_record_next;
    head_closing_q <= read_pointer_next ? closing_next[1] : closing_next[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      out_ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      out_ready_q <= count_next != 2'd2;
    end
  end

endmodule
