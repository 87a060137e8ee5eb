// Control mux of one lane: descriptors and wheel expires onto the ordered ctl_ bus.
module rxp_ctl_mux #(
  parameter int CTL_CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        expire_valid,
  input  logic [7:0]  expire_msg,
  input  logic [7:0]  expire_slot,
  output logic        expire_take,

  input  logic        desc_valid,
  input  logic        desc_arm,         // 0 base write, 1 arm
  input  logic [7:0]  desc_msg,
  input  logic [57:0] desc_arg,
  output logic        desc_take,

  input  logic [255:0] walk_bits,       // from the wheel's walker
  input  logic         scan_reading,

  input  logic        ctl_credit,       // straight from the lane

  output logic        ctl_valid,
  output logic [1:0]  ctl_op,
  output logic [7:0]  ctl_msg,
  output logic [57:0] ctl_arg
);

  localparam logic [1:0] OpBase = 2'd0;
  localparam logic [1:0] OpArm = 2'd1;
  localparam logic [1:0] OpExpire = 2'd2;

  logic [2:0] credit;
  logic       credit_return;
  logic       last_was_expire;
  logic       arm_held;
  logic       desc_ready;
  logic       pick_expire;
  logic       send;

  // HEAD READY
  // An arm waits while the walker holds its bit or a scanned row is on its
  // way to the walker, so that the expire of an earlier use, read before the
  // re-arm, reaches the lane first.
  // The head is copied into the mux one cycle after it appears and judged from
  // the copy in the next, and the verdict is registered, to keep the pair mux
  // and the 256-bit select out of the send path and apart. A head that was
  // valid and not taken is still the head after the edge, and the walk
  // register only loses bits between loads, so the verdict still holds when
  // it is used. Every descriptor therefore waits two cycles at the head, and
  // an arm also waits in the cycle after a walk load.
  logic       head_seen;        // same head as last cycle, not taken
  logic [7:0] head_msg;
  logic       head_arm;
  logic       head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seen <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_seen <= desc_valid & !desc_take;
      head_ready <= head_seen & !desc_take & !(head_arm & (walk_bits[head_msg] | scan_reading));
    end
  end

  // The copy loads only while this lane's descriptor is valid. The
  // descriptor bus is shared by the four lanes, so a copy that loaded in
  // every cycle would equal the other lanes' copies, and synthesis would
  // merge the four into one register far from three of the walk selects.
  // head_msg and head_arm are read only when head_seen shows that the
  // copy loaded in the cycle before.
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      head_msg <= desc_msg;
      head_arm <= desc_arm;
    end
  end

  assign arm_held = head_arm & scan_reading;
  assign desc_ready = head_ready & !arm_held;

  // ARBITRATION
  assign pick_expire = expire_valid & (!desc_ready | !last_was_expire);
  assign send = ((credit != 3'd0) | credit_return) & (expire_valid | desc_ready);
  assign expire_take = send & pick_expire;
  assign desc_take = send & !pick_expire;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit <= 3'(CTL_CREDITS);
      last_was_expire <= 1'b0;
    end else begin
      credit_return <= ctl_credit;
      credit <= credit - {2'd0, send} + {2'd0, credit_return};
      if (send)
        last_was_expire <= pick_expire;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      ctl_valid <= 1'b0;
    else
      ctl_valid <= send;
  end

  logic control_clk;

  rxp_clock_gate u_control_gate (
    .clk_in  (clk),
    .enable  (send | !rst_n),
    .scan_en (scan_en),
    .clk_out (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (pick_expire) begin
      ctl_op <= OpExpire;
      ctl_msg <= expire_msg;
      ctl_arg <= {50'd0, expire_slot};
    end else begin
      ctl_op <= desc_arm ? OpArm : OpBase;
      ctl_msg <= desc_msg;
      ctl_arg <= desc_arg;
    end
  end

endmodule
