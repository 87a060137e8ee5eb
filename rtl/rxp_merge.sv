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

  // AW AND W REGISTERS
  // Both are loaded together, once the previous write has completed on both
  // channels.
  assign load = (!aw_pending | axi_awready) & (!w_pending | axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      last_grant <= 2'd3;
    end else if (load) begin
      aw_pending <= any_grant;
      w_pending <= any_grant;
      if (any_grant)
        last_grant <= grant_index;
    end else begin
      aw_pending <= aw_pending & !axi_awready;
      w_pending <= w_pending & !axi_wready;
    end
  end

  logic write_clk;

  rxp_clock_gate u_write_gate (
    .clk_in  (clk),
    .enable  ((load & any_grant) | !rst_n),
    .scan_en (scan_en),
    .clk_out (write_clk)
  );

  always_ff @(posedge write_clk) begin
    aw_addr <= {head_addr[grant_index], 6'd0};
    aw_id <= grant_index;
    w_data <= head_data[grant_index];
  end

  assign issue_valid = load & any_grant;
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
