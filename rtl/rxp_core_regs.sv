// Core-domain registers and the receiving ends of the register and descriptor crossings.
module rxp_core_regs (
  input  logic        clk,
  input  logic        rst_n,            // core reset, synchronized
  input  logic        link_rst_n,       // core or APB reset, for the crossing ends

  // register access crossing
  input  logic        command_pending,
  output logic        command_take,
  input  logic        command_write,
  input  logic [3:0]  command_index,
  input  logic [15:0] command_data,
  output logic [31:0] command_result,

  // descriptor crossing
  input  logic        desc_pending,
  output logic        desc_take,
  input  logic [68:0] desc_first,
  input  logic [68:0] desc_second,
  input  logic        desc_two,

  input  logic        wheel_ready,
  input  logic [7:0]  tick_row,
  input  logic [31:0] counter [8],
  output logic [15:0] interval,

  // descriptors to the lanes' control muxes
  output logic [3:0]  lane_desc_valid,
  output logic        lane_desc_arm,
  output logic [7:0]  lane_desc_msg,
  output logic [57:0] lane_desc_arg,
  input  logic [3:0]  lane_desc_take
);

  localparam logic [15:0] MinInterval = 16'd16;

  // REGISTER ACCESS
  assign command_take = command_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      interval <= 16'd1024;
    else if (command_take && command_write && command_index == 4'h1)
      interval <= (command_data < MinInterval) ? MinInterval : command_data;
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      command_result <= 32'd0;
    end else if (command_take) begin
      if (command_index == 4'h1)
        command_result <= {16'd0, interval};
      else if (command_index == 4'h2)
        command_result <= {16'd0, tick_row, 7'd0, wheel_ready};
      else if (command_index[3])
        command_result <= counter[command_index[2:0]];
      else
        command_result <= 32'd0;
    end
  end

  // PAIR BUFFER
  // Descriptors are taken only once the wheel clear has ended, so that no
  // arm sets a row that the clear is still to erase.
  logic [68:0] pair [2];
  logic [1:0]  pair_valid;
  logic [68:0] head;
  logic        any_take;

  assign desc_take = desc_pending & wheel_ready & (pair_valid == 2'd0);
  assign head = pair_valid[0] ? pair[0] : pair[1];
  assign any_take = lane_desc_take != 4'd0;

  always_ff @(posedge clk) begin
    if (desc_take) begin
      pair[0] <= desc_first;
      pair[1] <= desc_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 2'd0;
    end else if (desc_take) begin
      pair_valid <= {desc_two, 1'b1};
    end else if (any_take) begin
      if (pair_valid[0])
        pair_valid[0] <= 1'b0;
      else
        pair_valid[1] <= 1'b0;
    end
  end

  assign lane_desc_valid = {4{pair_valid != 2'd0}} & (4'd1 << head[59:58]);
  assign lane_desc_arm = head[68];
  assign lane_desc_msg = head[67:60];
  assign lane_desc_arg = head[57:0];

endmodule
