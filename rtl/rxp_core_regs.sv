// Core-domain registers and the receiving ends of the register and descriptor crossings.
module rxp_core_regs (
  input  logic        clk,
  input  logic        rst_n,            // core reset, synchronized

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
  input  logic [3:0]  lane_desc_take,

  // outcome pulses of arms and base writes, straight from the lanes
  input  logic [3:0]  lane_accept,
  input  logic [3:0]  lane_reject
);

  localparam logic [15:0] MinInterval = 16'd16;
  localparam int Undecided = 8;         // descriptors released and not yet decided

  logic [15:0] desc_done;
  logic [15:0] desc_rejected;

  // REGISTER ACCESS
  assign command_take = command_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      interval <= 16'd1024;
    else if (command_take && command_write && command_index == 4'h1)
      interval <= (command_data < MinInterval) ? MinInterval : command_data;
  end

  // The result has no reset. The APB block can still take it at its first
  // edge after core_rst_n falls, so a core reset must leave the value read.
  always_ff @(posedge clk) begin
    if (command_take) begin
      if (command_index == 4'h1)
        command_result <= {16'd0, interval};
      else if (command_index == 4'h2)
        command_result <= {16'd0, tick_row, 7'd0, wheel_ready};
      else if (command_index == 4'h3)
        command_result <= {desc_rejected, desc_done};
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
  logic        order_room;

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

  assign lane_desc_valid = {4{(pair_valid != 2'd0) & order_room}} & (4'd1 << head[59:58]);
  assign lane_desc_arm = head[68];
  assign lane_desc_msg = head[67:60];
  assign lane_desc_arg = head[57:0];

  // DESCRIPTOR OUTCOMES
  // A lane can decide a descriptor while an older one waits in another lane. Each lane's
  // outcomes are kept until the order queue shows their descriptor as the oldest, so
  // DESC_RESULT counts them in queue order. Release waits while the order queue is full.
  logic [3:0] accepted;
  logic [3:0] rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 4'd0;
      rejected <= 4'd0;
    end else begin
      accepted <= lane_accept;
      rejected <= lane_reject;
    end
  end

  logic [1:0] order_lane [Undecided];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [3:0] order_count;
  logic [1:0] oldest_lane;
  logic [3:0] outcome_count [4];
  logic [Undecided-1:0] outcome_rejected [4];
  logic       retire;

  assign oldest_lane = order_lane[order_read];
  assign retire = (order_count != 4'd0) & (outcome_count[oldest_lane] != 4'd0);

  always_ff @(posedge clk) begin
    if (any_take)
      order_lane[order_write] <= head[59:58];
  end

  // The room flag is registered from the next count, so it is exact and keeps the
  // order queue out of the control mux's send path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 3'd0;
      order_read <= 3'd0;
      order_count <= 4'd0;
      order_room <= 1'b1;
    end else begin
      order_write <= order_write + {2'd0, any_take};
      order_read <= order_read + {2'd0, retire};
      order_count <= order_count + {3'd0, any_take} - {3'd0, retire};
      order_room <= (order_count + {3'd0, any_take} - {3'd0, retire}) < 4'(Undecided);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_outcome
    logic                 answer;
    logic                 leave;
    logic [3:0]           kept;
    logic [Undecided-1:0] shifted;

    assign answer = accepted[k] | rejected[k];
    assign leave = retire & (oldest_lane == 2'(k));
    assign kept = outcome_count[k] - {3'd0, leave};

    always_comb begin
      shifted = leave ? outcome_rejected[k] >> 1 : outcome_rejected[k];
      if (answer)
        shifted[kept[2:0]] = rejected[k];
    end

    always_ff @(posedge clk) begin
      outcome_rejected[k] <= shifted;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        outcome_count[k] <= 4'd0;
      else
        outcome_count[k] <= kept + {3'd0, answer};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done <= 16'd0;
      desc_rejected <= 16'd0;
    end else if (retire) begin
      desc_done <= desc_done + 16'd1;
      desc_rejected <= {desc_rejected[14:0], outcome_rejected[oldest_lane][0]};
    end
  end

endmodule
