// Completion unit: write fence per AWID, write error flags and the cpl_ record register.
module rxp_completion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI write response
  input  logic         axi_bvalid,
  output logic         b_ready_q,         // gated with the reset at the top
  input  logic [1:0]   axi_bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,         // bit 0 only tells OKAY from EXOKAY
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   b_done,

  // merge unit
  input  logic         issue_valid,
  input  logic [1:0]   issue_lane,
  input  logic [7:0]   issue_msg,
  input  logic [5:0]   outstanding [4],
  input  logic [3:0]   record_push,
  input  logic [3:0]   record_closing,    // pushed with its closing write, issued in this cycle
  input  logic [7:0]   record_msg [4],
  input  logic [270:0] record_body [4],
  output logic [3:0]   record_room,
  input  logic [3:0]   head_valid,        // each lane's out_ skid holds a head

  // completion port
  output logic         cpl_valid_q,       // gated with the reset at the top
  input  logic         cpl_ready,
  output logic [287:0] cpl_record,

  // counters
  output logic         write_error,
  output logic         record_done,
  output logic         record_expired
);

  localparam int QueueDepth = 4;
  localparam int PointerBits = $clog2(QueueDepth);

  // RESPONSE REGISTER
  logic       b_valid;
  logic [1:0] b_id;
  logic       b_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready_q <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_valid <= axi_bvalid & b_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_error <= axi_bresp[1];
  end

  assign b_done = {4{b_valid}} & (4'd1 << b_id);
  assign write_error = b_valid & b_error;

  // MESSAGE INDEX FIFOS AND ERROR FLAGS
  // The 1,024 flags take their reset from a local copy of it, one cycle
  // late, to keep them off the core reset tree. No write is issued within
  // a cycle of the release, so no response can meet the late clear.
  logic flag_rst_n;

  always_ff @(posedge clk) begin
    flag_rst_n <= rst_n;
  end

  // The index FIFOs are written one cycle after the issue, so that the merge
  // unit's grant does not reach all 128 slots in its own cycle. A response
  // comes three cycles after its issue at the earliest, so the late write is
  // in place before the response reads it.
  logic       issued_valid;
  logic [1:0] issued_lane;
  logic [7:0] issued_msg;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issued_valid <= 1'b0;
    else
      issued_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    issued_lane <= issue_lane;
    issued_msg <= issue_msg;
  end

  logic [255:0] error_flag [4];
  logic [3:0]   release_lane;
  logic [7:0]   release_msg;
  logic         release_now;
  logic [3:0]   cleared_lane;
  logic [7:0]   cleared_msg;

  for (genvar k = 0; k < 4; k++) begin : g_index
    logic [7:0] index_fifo [32];
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic       push;

    assign push = issued_valid & (issued_lane == 2'(k));

    for (genvar i = 0; i < 32; i++) begin : g_slot
      logic slot_clk;
      logic [7:0] msg;

      rxp_clock_gate u_slot_gate (
        .clk_in  (clk),
        .enable  ((push & (write_pointer == 5'(i))) | !rst_n),
        .scan_en (scan_en),
        .clk_out (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        msg <= issued_msg;
      end

      assign index_fifo[i] = msg;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 5'd0;
        read_pointer <= 5'd0;
      end else begin
        write_pointer <= write_pointer + {4'd0, push};
        read_pointer <= read_pointer + {4'd0, b_done[k]};
      end
    end

    // A flag is set by an error response and cleared in the cycle after the
    // record of its message leaves for the completion register, so that
    // cpl_ready does not reach the flags. The fence orders set and clear, and
    // the next use of the message writes only after that record has left.
    logic [255:0] set_mask;
    logic [255:0] clear_mask;

    assign set_mask = (b_done[k] & b_error) ? (256'd1 << index_fifo[read_pointer]) : 256'd0;
    assign clear_mask = cleared_lane[k] ? (256'd1 << cleared_msg) : 256'd0;

    always_ff @(posedge clk) begin
      if (!flag_rst_n)
        error_flag[k] <= '0;
      else
        error_flag[k] <= set_mask | (error_flag[k] & ~clear_mask);
    end
  end

  // RECORD QUEUES
  // Each entry counts the writes of its lane still owed a response. It is
  // taken from the merge unit's outstanding count at the push and falls with
  // every response of that lane, so the record leaves only after every write
  // issued before it has been answered. The outstanding count takes a write
  // only at the edge after its issue, so a record pushed with its closing
  // write adds that write itself.
  logic [3:0]   eligible;
  logic [7:0]   queue_msg [4];
  logic [270:0] queue_body [4];
  logic [3:0]   queue_pop;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic [5:0]   entry_owed [QueueDepth];
    logic [7:0]   entry_msg [QueueDepth];
    logic [270:0] entry_body [QueueDepth];
    logic [PointerBits-1:0] write_pointer;
    logic [PointerBits-1:0] read_pointer;
    logic [PointerBits:0]   count;

    // The free entry at the write pointer takes the lane's head in every cycle that the lane's
    // skid has one, and a push only moves the pointer past it. The entries' clock gate enables
    // thus come from registers, and the merge unit's grant reaches no gate enable.
    logic free_entry_open;

    assign free_entry_open = head_valid[k] & (count != (PointerBits + 1)'(QueueDepth));

    for (genvar i = 0; i < QueueDepth; i++) begin : g_entry
      logic         entry_clk;
      logic [7:0]   msg;
      logic [270:0] body;
      logic         free;

      assign free = free_entry_open & (write_pointer == PointerBits'(i));

      rxp_clock_gate u_entry_gate (
        .clk_in  (clk),
        .enable  (free | !rst_n),
        .scan_en (scan_en),
        .clk_out (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        msg <= record_msg[k];
        body <= record_body[k];
      end

      assign entry_msg[i] = msg;
      assign entry_body[i] = body;

      always_ff @(posedge clk) begin
        if (!rst_n)
          entry_owed[i] <= 6'd0;
        else if (free)
          entry_owed[i] <= outstanding[k] + {5'd0, record_closing[k]} - {5'd0, b_done[k]};
        else if (b_done[k] && entry_owed[i] != 6'd0)
          entry_owed[i] <= entry_owed[i] - 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + PointerBits'(record_push[k]);
        read_pointer <= read_pointer + PointerBits'(queue_pop[k]);
        count <= count + (PointerBits + 1)'(record_push[k]) - (PointerBits + 1)'(queue_pop[k]);
      end
    end

    assign record_room[k] = count != (PointerBits + 1)'(QueueDepth);
    assign eligible[k] = (count != '0) & (entry_owed[read_pointer] == 6'd0);
    assign queue_msg[k] = entry_msg[read_pointer];
    assign queue_body[k] = entry_body[read_pointer];
  end

  // ROUND ROBIN
  // Each possible last lane has its own fixed priority chain, and last_lane,
  // a register, only picks one of the four results.
  logic [1:0] last_lane;
  logic [3:0] pick_after [4];
  logic [3:0] picked;
  logic [1:0] pick;
  logic       any_eligible;

  for (genvar l = 0; l < 4; l++) begin : g_priority
    localparam int First = (l + 1) % 4;
    localparam int Second = (l + 2) % 4;
    localparam int Third = (l + 3) % 4;

    assign pick_after[l][First] = eligible[First];
    assign pick_after[l][Second] = eligible[Second] & !eligible[First];
    assign pick_after[l][Third] = eligible[Third] & !eligible[First] & !eligible[Second];
    assign pick_after[l][l] = eligible[l] & !eligible[First] & !eligible[Second] & !eligible[Third];
  end

  assign picked = pick_after[last_lane];
  assign pick = {picked[3] | picked[2], picked[3] | picked[1]};
  assign any_eligible = eligible != 4'd0;

  // RECORD PAIR
  // Two equal entries hold the record on cpl_ and the one behind it, and
  // cpl_record is muxed on read_slot. An entry's clock gate opens only for a
  // release into it, so cpl_ready reaches no gate enable, which is timed
  // against an early clock.
  //
  // read_slot is held in 8 equal copies, each selecting 36 bits of
  // cpl_record, to keep the select fanout out of the output budget. Each copy
  // toggles on its own value, so that flat synthesis does not merge them.
  localparam int SlotCopies = 8;

  logic [1:0]            pair_count;
  logic [1:0]            pair_count_next;
  logic [SlotCopies-1:0] read_slot;     // entry on cpl_record, all bits equal
  logic                  write_slot;    // entry the next release fills
  logic                  port_done;
  logic [270:0]          body;
  logic                  error;
  logic [287:0]          record;

  assign release_now = any_eligible & (pair_count != 2'd2);
  assign release_lane = 4'd1 << pick;
  assign release_msg = queue_msg[pick];
  assign queue_pop = {4{release_now}} & release_lane;

  assign port_done = cpl_valid_q & cpl_ready;
  assign pair_count_next = pair_count + {1'b0, release_now} - {1'b0, port_done};
  assign write_slot = read_slot[0] ^ (pair_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= 2'd0;
      read_slot <= '0;
      cpl_valid_q <= 1'b0;
      last_lane <= 2'd3;
      cleared_lane <= 4'd0;
    end else begin
      pair_count <= pair_count_next;
      read_slot <= read_slot ^ {SlotCopies{port_done}};
      cpl_valid_q <= pair_count_next != 2'd0;
      cleared_lane <= queue_pop;
      if (release_now)
        last_lane <= pick;
    end
  end

  always_ff @(posedge clk) begin
    cleared_msg <= release_msg;
  end

  // Record fields: holes, msg_id, gen, count_m1, expired, error.
  // Each lane's head looks up its own error flag, and pick selects among
  // the four results, so that the round robin does not sit ahead of the
  // 256-bit flag select.
  logic [3:0] head_error;

  for (genvar k = 0; k < 4; k++) begin : g_head_error
    assign head_error[k] = error_flag[k][queue_msg[k]];
  end

  assign body = queue_body[pick];
  assign error = head_error[pick];
  assign record = {6'd0, error, body[270], body[269:262], body[261:256], release_msg, pick, body[255:0]};

  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic         entry_clk;
    logic [287:0] held;

    rxp_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  ((release_now & (write_slot == 1'(k))) | !rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= record;
    end
  end

  for (genvar i = 0; i < 288; i++) begin : g_record_bit
    localparam int Copy = i * SlotCopies / 288;

    assign cpl_record[i] = read_slot[Copy] ? g_pair[1].held[i] : g_pair[0].held[i];
  end

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_done <= 1'b0;
      record_expired <= 1'b0;
    end else begin
      record_done <= cpl_valid_q & cpl_ready & !cpl_record[280];
      record_expired <= cpl_valid_q & cpl_ready & cpl_record[280];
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
      for (int k = 0; k < 4; k++) begin
        assert (!(b_done[k] && outstanding[k] == 6'd0))
          else $error("write response for AWID %0d with no write outstanding", k);
        assert (!(record_push[k] && !head_valid[k]))
          else $error("record of lane %0d pushed with no head in its skid", k);
      end
    end
  end

endmodule
