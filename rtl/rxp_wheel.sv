// Wheel memory of one lane with its sequencer, owed-tick counter and walker.
module rxp_wheel (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       clear_active,
  input  logic [7:0] clear_row,
  input  logic       wheel_ready,
  input  logic       tick,

  input  logic       request_valid,    // from the whl_ station
  input  logic       request_set,
  input  logic [7:0] request_msg,
  input  logic [7:0] request_slot,

  output logic       expire_valid,
  output logic [7:0] expire_msg,
  output logic [7:0] expire_slot,
  output logic [8:0] expire_revolution, // revolution of the scanned tick
  input  logic       expire_take,

  output logic [255:0] walk_bits,      // bits the walker still holds
  output logic         scan_reading    // a scan is in its data stage
);

  localparam int SetDepth = 8;
  localparam int ClearDepth = 4;

  typedef enum logic [1:0] {
    OpSet,
    OpClear,
    OpScan
  } op_t;

  // SET QUEUE
  logic [7:0] set_row [SetDepth];
  logic [7:0] set_bit [SetDepth];
  logic [2:0] set_write_pointer;
  logic [2:0] set_read_pointer;
  logic [3:0] set_count;
  logic       set_push;
  logic       set_pop;

  assign set_push = request_valid & request_set;

  always_ff @(posedge clk) begin
    if (set_push) begin
      set_row[set_write_pointer] <= request_slot;
      set_bit[set_write_pointer] <= request_msg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_write_pointer <= 3'd0;
      set_read_pointer <= 3'd0;
      set_count <= 4'd0;
    end else begin
      set_write_pointer <= set_write_pointer + {2'd0, set_push};
      set_read_pointer <= set_read_pointer + {2'd0, set_pop};
      set_count <= set_count + {3'd0, set_push} - {3'd0, set_pop};
    end
  end

  // CLEAR QUEUE
  logic [7:0] clear_queue_row [ClearDepth];
  logic [7:0] clear_queue_bit [ClearDepth];
  logic [ClearDepth-1:0] clear_live;
  logic [1:0] clear_write_pointer;
  logic [1:0] clear_read_pointer;
  logic [2:0] clear_count;
  logic       clear_push;
  logic       clear_pop;
  logic       clear_head_live;
  logic       clear_discard;
  logic       issue_clear;

  assign clear_push = request_valid & !request_set & (clear_count != 3'(ClearDepth));
  assign clear_head_live = (clear_count != 3'd0) & clear_live[clear_read_pointer];
  assign clear_discard = (clear_count != 3'd0) & !clear_live[clear_read_pointer];
  assign clear_pop = issue_clear | clear_discard;

  always_ff @(posedge clk) begin
    if (clear_push) begin
      clear_queue_row[clear_write_pointer] <= request_slot;
      clear_queue_bit[clear_write_pointer] <= request_msg;
    end
  end

  // A set cancels queued clears of its own bit, so that a clear left over
  // from the previous use cannot land after the set of a re-arm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_live <= '0;
    end else begin
      for (int i = 0; i < ClearDepth; i++) begin
        if (clear_push && clear_write_pointer == 2'(i))
          clear_live[i] <= 1'b1;
        else if (set_push && clear_queue_row[i] == request_slot && clear_queue_bit[i] == request_msg)
          clear_live[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_write_pointer <= 2'd0;
      clear_read_pointer <= 2'd0;
      clear_count <= 3'd0;
    end else begin
      clear_write_pointer <= clear_write_pointer + {1'b0, clear_push};
      clear_read_pointer <= clear_read_pointer + {1'b0, clear_pop};
      clear_count <= clear_count + {2'd0, clear_push} - {2'd0, clear_pop};
    end
  end

  // PIPELINE REGISTERS
  logic       data_valid;
  op_t        data_op;
  logic [7:0] data_row;
  logic [7:0] data_bit;
  logic       write_valid;
  op_t        write_op;
  logic [7:0] write_row;
  logic [15:0] write_group;             // one-hot group of the written bit
  logic [15:0] write_offset;            // one-hot bit within the group
  logic [255:0] row_data;
  logic [7:0]   walk_row;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic [255:0] captured_row;

  // ISSUE
  logic [16:0] scan_tick;              // tick of the next scan, revolution in 16:8
  logic [8:0]  owed;                   // at most 257
  logic        revolution_owed;
  logic        walk_empty;
  logic        port_free;
  logic        scan_wanted;
  logic        issue_set;
  logic        issue_scan;
  logic        issue;
  op_t         issue_op;
  logic [7:0]  issue_row;
  logic [7:0]  issue_bit;

  assign port_free = wheel_ready & !write_valid;
  assign scan_wanted = (tick | (owed != 9'd0)) & walk_empty & !(data_valid & (data_op == OpScan));
  assign issue_set = port_free & (set_count != 4'd0);
  assign issue_scan = port_free & !issue_set & scan_wanted;
  assign issue_clear = port_free & !issue_set & !scan_wanted & clear_head_live;
  assign issue = issue_set | issue_scan | issue_clear;
  assign set_pop = issue_set;

  always_comb begin
    if (issue_set) begin
      issue_op = OpSet;
      issue_row = set_row[set_read_pointer];
      issue_bit = set_bit[set_read_pointer];
    end else if (issue_scan) begin
      issue_op = OpScan;
      issue_row = scan_tick[7:0];
      issue_bit = 8'd0;
    end else begin
      issue_op = OpClear;
      issue_row = clear_queue_row[clear_read_pointer];
      issue_bit = clear_queue_bit[clear_read_pointer];
    end
  end

  // A scanner more than a revolution behind drops 256 owed ticks and reads its next row a revolution
  // later. Rows are still read in order, and the owed count stays within the revolution check's
  // bound however long the walk is held.
  assign revolution_owed = owed > 9'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      write_valid <= 1'b0;
      scan_tick <= 17'd0;
      owed <= 9'd0;
    end else begin
      data_valid <= issue;
      write_valid <= data_valid;
      scan_tick <= scan_tick + {8'd0, revolution_owed, 7'd0, issue_scan};
      owed <= owed + {8'd0, tick} - {8'd0, issue_scan} - {revolution_owed, 8'd0};
    end
  end

  // The clear after reset writes the zero data of a scan.
  always_ff @(posedge clk) begin
    data_op <= issue_op;
    data_row <= issue_row;
    data_bit <= issue_bit;
    if (wheel_ready)
      write_op <= data_op;
    else
      write_op <= OpScan;
    write_row <= data_row;
    write_group <= 16'd1 << data_bit[7:4];
    write_offset <= 16'd1 << data_bit[3:0];
  end

  // WRITE DATA
  logic [255:0] bit_mask;

  // The written bit is held decoded in two one-hot halves, so that the
  // mask is one gate from registers and no 8-to-256 decoder sits ahead of
  // the write data and the empty flag's 256-bit reduction.
  for (genvar g = 0; g < 16; g++) begin : g_bit_mask
    assign bit_mask[16*g +: 16] = {16{write_group[g]}} & write_offset;
  end

  always_comb begin
    case (write_op)
      OpSet:   write_data = row_data | bit_mask;
      OpClear: write_data = row_data & ~bit_mask;
      default: write_data = '0;
    endcase
  end

  // MEMORY PORT
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;

  always_comb begin
    if (clear_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = clear_row;
    end else if (write_valid) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = write_row;
    end else begin
      ram_enable = issue;
      ram_write = 1'b0;
      ram_address = issue_row;
    end
  end

  rxp_sram_256x256 u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // ROW CAPTURE
  // The operation issued one cycle earlier writes this row only now, so its
  // write data replaces the memory output.
  assign captured_row = (write_valid && write_row == data_row) ? write_data : read_data;

  logic row_clk;

  rxp_clock_gate u_row_gate (
    .clk_in  (clk),
    .enable  ((data_valid & (data_op != OpScan)) | !rst_n),
    .scan_en (scan_en),
    .clk_out (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= captured_row;
  end

  // WALK
  logic [8:0]   data_revolution;
  logic [8:0]   walk_revolution;
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic [3:0]   group_index;
  logic [15:0]  group_bits;
  logic [15:0]  bit_first;
  logic [3:0]   bit_index;
  logic         walk_load;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |walk_bits[16*g +: 16];
  end

  assign group_first = group_any & (~group_any + 16'd1);

  always_comb begin
    group_bits = 16'd0;
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | ({16{group_first[g]}} & walk_bits[16*g +: 16]);
    end
  end

  assign bit_first = group_bits & (~group_bits + 16'd1);

  always_comb begin
    group_index = 4'd0;
    bit_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      group_index = group_index | ({4{group_first[i]}} & 4'(i));
      bit_index = bit_index | ({4{bit_first[i]}} & 4'(i));
    end
  end

  // The empty flag is a register of its own, because the issue choice and
  // the memory address must not wait for the 256-bit reduction. A take
  // empties the walk when the bit that it clears is the only one left.
  // Both rows are reduced apart and the row compare picks one result, so the
  // compare does not sit ahead of the 256-bit reduction.
  logic walk_single;
  logic captured_empty;

  assign captured_empty = (write_valid && write_row == data_row) ? (write_data == 256'd0) : (read_data == 256'd0);
  assign walk_single = ((group_any & ~group_first) == 16'd0) & ((group_bits & ~bit_first) == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_empty <= 1'b1;
    else if (walk_load)
      walk_empty <= captured_empty;
    else if (expire_take)
      walk_empty <= walk_single;
  end

  assign expire_valid = !walk_empty;
  assign expire_msg = {group_index, bit_index};
  assign expire_slot = walk_row;
  assign walk_load = data_valid & (data_op == OpScan);
  assign scan_reading = walk_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_bits <= '0;
    end else if (walk_load) begin
      walk_bits <= captured_row;
    end else if (expire_take) begin
      for (int g = 0; g < 16; g++) begin
        walk_bits[16*g +: 16] <= walk_bits[16*g +: 16] & ~({16{group_first[g]}} & bit_first);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_scan)
      data_revolution <= scan_tick[16:8];
    if (walk_load) begin
      walk_row <= data_row;
      walk_revolution <= data_revolution;
    end
  end

  assign expire_revolution = walk_revolution;

  // CHECKS
  // Checks start after the first edge that samples rst_n low, since the registers keep their
  // power-up values until then.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(set_push && set_count == 4'(SetDepth) && !set_pop))
        else $error("wheel set queue overflow, a set was lost");
      assert (owed <= 9'd257)
        else $error("wheel owes more than 257 ticks");
    end
  end

endmodule
