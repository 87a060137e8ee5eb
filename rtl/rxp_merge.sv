// Merge unit: round-robin AXI writes from the four lanes and records to the completion unit.
module rxp_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // heads of the out_ skid buffers
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_full,        // the skid holds two entries
  input  logic [3:0]   head_record,
  input  logic [3:0]   head_closing,
  input  logic [13:0]  head_result [4],
  input  logic [7:0]   head_msg [4],
  input  logic [57:0]  head_addr [4],
  input  logic [511:0] head_data [4],
  output logic [3:0]   pop,
  input  logic [3:0]   head_valid_next,  // the heads' state after this edge
  input  logic [3:0]   head_record_next,
  input  logic [3:0]   head_full_next,

  // AXI write address and data
  output logic         aw_pending,
  output logic [63:0]  aw_addr,
  output logic [1:0]   aw_id,
  input  logic         axi_awready,
  output logic         w_pending,
  output logic [511:0] w_data,
  input  logic         axi_wready,

  // completion unit
  output logic         issue_valid,
  output logic [1:0]   issue_lane,
  output logic [7:0]   issue_msg,
  input  logic [3:0]   b_done,
  output logic [5:0]   outstanding [4],
  output logic [3:0]   record_push,
  output logic [3:0]   record_closing,    // the record goes with its write, issued in this cycle
  output logic [7:0]   record_msg [4],
  output logic [270:0] record_body [4],
  input  logic [3:0]   record_room
);

  localparam int MaxOutstanding = 32;

  // LANE HEADS
  // A closing write pushes its record (expired 0, no holes) into the lane's
  // queue in the cycle it is issued. When the queue is full the write still
  // goes, and the head stays behind as its record until there is room.
  // Holding the write for room would also delay the response that frees it.
  logic [3:0] write_wanted;
  logic [3:0] write_grant;
  logic [3:0] outstanding_full;
  logic [3:0] head_sent;          // closing write issued, its record still at the head
  logic [3:0] closing_issued;
  logic [3:0] write_alone;        // closing write issued while the queue is full
  logic [3:0] head_record_push;
  logic [3:0] head_sent_next;
  logic [3:0] outstanding_full_next;
  logic       load;

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign closing_issued[k] = write_grant[k] & load & head_closing[k];
    assign record_closing[k] = closing_issued[k] & record_room[k];
    assign write_alone[k] = closing_issued[k] & !record_room[k];
    assign head_record_push[k] = head_valid[k] & (head_record[k] | head_sent[k]) & record_room[k];
    assign record_push[k] = head_record_push[k] | record_closing[k];
    assign pop[k] = head_record_push[k] | (write_grant[k] & load & !write_alone[k]);
    assign record_msg[k] = head_msg[k];
    assign record_body[k] = head_record[k] ? head_data[k][270:0] : {1'b0, head_result[k], 256'd0};

    assign head_sent_next[k] = rst_n & (head_sent[k] | write_alone[k]) & !pop[k];

    always_ff @(posedge clk) begin
      head_sent[k] <= head_sent_next[k];
    end
  end

  // ROUND ROBIN
  // Lanes whose skid is full go first, round robin among them, and the
  // others round robin after them. A lane that gets one beat after another
  // fills its skid, and without the priority the round robin would give it
  // a quarter of the writes while its beats keep coming, until its buffers
  // fill and ingress stops.
  //
  // Every input of the grant is a register (the skids' counts and head
  // flags, head_sent, the outstanding full flags and last_grant), so the
  // grant of the next cycle is computed from their next values and held in
  // a register. It equals the grant of this cycle's registers, which a check
  // below compares, and the select of the 572-bit write bus then starts at a
  // flop rather than behind the arbitration.
  function automatic logic [3:0] grant_of(logic [3:0] wanted, logic [3:0] full, logic [1:0] last);
    logic [3:0] candidates;
    logic [3:0] pick;
    logic [1:0] lane;
    candidates = ((wanted & full) != 4'd0) ? (wanted & full) : wanted;
    pick = 4'd0;
    for (int step = 1; step <= 4; step++) begin
      lane = last + 2'(step);
      if (pick == 4'd0 && candidates[lane]) begin
        pick[lane] = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [1:0] last_grant;
  logic [1:0] last_grant_next;
  logic [3:0] write_wanted_next;
  logic [1:0] grant_index;
  logic       any_grant;

  assign write_wanted = head_valid & ~head_record & ~head_sent & ~outstanding_full;
  assign write_wanted_next = head_valid_next & ~head_record_next & ~head_sent_next & ~outstanding_full_next;
  assign last_grant_next = !rst_n ? 2'd3 : (load ? grant_index : last_grant);

  always_ff @(posedge clk) begin
    write_grant <= grant_of(write_wanted_next, head_full_next, last_grant_next);
  end

  assign grant_index = {write_grant[3] | write_grant[2], write_grant[3] | write_grant[1]};
  assign any_grant = write_grant != 4'd0;

  // WRITE PAIR
  // Two equal entries hold the write on AW and W and the one behind it, and
  // the ports are driven through a mux on read_slot. An entry's clock gate
  // opens only for a load into it, so axi_awready and axi_wready reach no
  // gate enable. A gate high in the clock tree is clocked early, and an
  // enable that waits for the ready inputs misses the input budget there.
  //
  // read_slot is held in 16 equal copies, each selecting about 36 of the 572
  // port mux bits, because one flop and its buffer tree to every select
  // missed the AXI output budget. Flat synthesis merges equal flops even
  // under a keep attribute, so each copy toggles on its own value.
  localparam int SlotCopies = 16;
  localparam int PortWidth = 572;

  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [SlotCopies-1:0] read_slot;     // entry on AW and W, all bits equal
  logic                  write_slot;    // entry the next load fills
  logic                  port_done;

  assign load = any_grant & (count != 2'd2);
  assign port_done = (count != 2'd0) & (!aw_pending | axi_awready) & (!w_pending | axi_wready);
  assign count_next = count + {1'b0, load} - {1'b0, port_done};
  assign write_slot = read_slot[0] ^ (count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_slot <= '0;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
    end else begin
      count <= count_next;
      read_slot <= read_slot ^ {SlotCopies{port_done}};
      if (count == 2'd0 || port_done) begin
        aw_pending <= count_next != 2'd0;
        w_pending <= count_next != 2'd0;
      end else begin
        aw_pending <= aw_pending & !axi_awready;
        w_pending <= w_pending & !axi_wready;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_grant <= last_grant_next;
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_clk;
    logic [57:0]  addr;
    logic [1:0]   id;
    logic [511:0] data;
    logic [PortWidth-1:0] held;

    rxp_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  ((load & (write_slot == 1'(k))) | !rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= head_addr[grant_index];
      id <= grant_index;
      data <= head_data[grant_index];
    end

    assign held = {id, addr, data};
  end

  // PORT MUX
  logic [PortWidth-1:0] port_bits;

  for (genvar i = 0; i < PortWidth; i++) begin : g_port_bit
    localparam int Copy = i * SlotCopies / PortWidth;

    assign port_bits[i] = read_slot[Copy] ? g_entry[1].held[i] : g_entry[0].held[i];
  end

  assign w_data = port_bits[511:0];
  assign aw_addr = {port_bits[569:512], 6'd0};
  assign aw_id = port_bits[571:570];

  // Writes count as issued when they enter the pair, which keeps the fence
  // and the outstanding limit on the safe side.
  assign issue_valid = load;
  assign issue_lane = grant_index;
  assign issue_msg = head_msg[grant_index];

  // OUTSTANDING WRITES
  // The full flag is kept beside each count, so that the grant does not wait
  // for a compare of the count.
  for (genvar k = 0; k < 4; k++) begin : g_outstanding
    logic       issued;
    logic [5:0] outstanding_next;

    assign issued = write_grant[k] & load;
    assign outstanding_next = outstanding[k] + {5'd0, issued} - {5'd0, b_done[k]};

    assign outstanding_full_next[k] = rst_n & (outstanding_next == 6'(MaxOutstanding));

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[k] <= 6'd0;
      else
        outstanding[k] <= outstanding_next;
      outstanding_full[k] <= outstanding_full_next[k];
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
      assert (write_grant == grant_of(write_wanted, head_full, last_grant))
        else $error("registered grant %b differs from the grant of this cycle's registers", write_grant);
    end
  end

endmodule
