// Merge unit: round-robin AXI writes from the four lanes and records to the completion unit.
module rxp_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // heads of the out_ skid buffers
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_record,
  input  logic [7:0]   head_msg [4],
  input  logic [57:0]  head_addr [4],
  input  logic [511:0] head_data [4],
  output logic [3:0]   pop,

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
  output logic [7:0]   record_msg [4],
  output logic [270:0] record_body [4],
  input  logic [3:0]   record_room
);

  localparam int MaxOutstanding = 32;

  // LANE HEADS
  logic [3:0] write_wanted;
  logic [3:0] write_grant;
  logic       load;

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign write_wanted[k] = head_valid[k] & !head_record[k] & (outstanding[k] != 6'(MaxOutstanding));
    assign record_push[k] = head_valid[k] & head_record[k] & record_room[k];
    assign pop[k] = record_push[k] | (write_grant[k] & load);
    assign record_msg[k] = head_msg[k];
    assign record_body[k] = head_data[k][270:0];
  end

  // ROUND ROBIN
  logic [1:0] last_grant;
  logic [7:0] doubled;
  logic [3:0] rotated;
  logic [3:0] rotated_grant;
  logic [1:0] grant_index;
  logic       any_grant;

  assign doubled = {write_wanted, write_wanted};
  assign rotated = 4'(doubled >> (last_grant + 2'd1));

  always_comb begin
    rotated_grant = 4'd0;
    if (rotated[0])
      rotated_grant = 4'b0001;
    else if (rotated[1])
      rotated_grant = 4'b0010;
    else if (rotated[2])
      rotated_grant = 4'b0100;
    else if (rotated[3])
      rotated_grant = 4'b1000;
  end

  always_comb begin
    write_grant = 4'd0;
    grant_index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (rotated_grant[i]) begin
        grant_index = 2'(i) + last_grant + 2'd1;
        write_grant[grant_index] = 1'b1;
      end
    end
  end

  assign any_grant = write_wanted != 4'd0;

  // WRITE PAIR
  // Two entries hold the write at the port and the one behind it. A write is
  // taken from the lanes while an entry is free at the start of the cycle,
  // so axi_awready and axi_wready reach only the pointers and the valids.
  logic [57:0]  entry_addr [2];
  logic [1:0]   entry_id [2];
  logic [511:0] entry_data [2];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         port_done;

  assign load = any_grant & (count != 2'd2);
  assign port_done = (count != 2'd0) & (!aw_pending | axi_awready) & (!w_pending | axi_wready);
  assign count_next = count + {1'b0, load} - {1'b0, port_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      last_grant <= 2'd3;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ load;
      read_pointer <= read_pointer ^ port_done;
      if (count == 2'd0 || port_done) begin
        aw_pending <= count_next != 2'd0;
        w_pending <= count_next != 2'd0;
      end else begin
        aw_pending <= aw_pending & !axi_awready;
        w_pending <= w_pending & !axi_wready;
      end
      if (load)
        last_grant <= grant_index;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    rxp_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  ((load & (write_pointer == 1'(i))) | !rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr[i] <= head_addr[grant_index];
      entry_id[i] <= grant_index;
      entry_data[i] <= head_data[grant_index];
    end
  end

  assign aw_addr = {entry_addr[read_pointer], 6'd0};
  assign aw_id = entry_id[read_pointer];
  assign w_data = entry_data[read_pointer];

  // Writes count as issued when they enter the pair, which keeps the fence
  // and the outstanding limit on the safe side.
  assign issue_valid = load;
  assign issue_lane = grant_index;
  assign issue_msg = head_msg[grant_index];

  // OUTSTANDING WRITES
  for (genvar k = 0; k < 4; k++) begin : g_outstanding
    logic issued;

    assign issued = issue_valid & (grant_index == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[k] <= 6'd0;
      else
        outstanding[k] <= outstanding[k] + {5'd0, issued} - {5'd0, b_done[k]};
    end
  end

endmodule
