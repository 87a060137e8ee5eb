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

  // ARM HOLD
  // An arm waits while the walker holds its bit or a scanned row is on its
  // way to the walker. The expire of an earlier use, read before the re-arm,
  // must reach the lane first, or it would close the new use.
  // The bit is looked up one cycle ahead and registered, to keep the 256-bit
  // select out of the send path. Bits only leave the walk register between
  // loads, so the registered bit is safe while the index is unchanged, and
  // the arm waits one more cycle after a new index or a load.
  logic [7:0] lookup_msg;
  logic       lookup_hit;
  logic       scan_was_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_msg <= 8'd0;
      lookup_hit <= 1'b0;
      scan_was_reading <= 1'b0;
    end else begin
      lookup_msg <= desc_msg;
      lookup_hit <= walk_bits[desc_msg];
      scan_was_reading <= scan_reading;
    end
  end

  assign arm_held = desc_arm & (lookup_hit | (lookup_msg != desc_msg) | scan_reading | scan_was_reading);
  assign desc_ready = desc_valid & !arm_held;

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
