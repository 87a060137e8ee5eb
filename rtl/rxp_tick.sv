// Wheel clear after reset and the shared tick timer.
module rxp_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] interval,         // TICK_INTERVAL, at least 16
  output logic        clear_active,
  output logic [7:0]  clear_row,
  output logic        wheel_ready,
  output logic        tick,
  output logic [7:0]  tick_row,         // row of the latest tick, for STATUS
  output logic [16:0] tick_count        // ticks taken, revolution in 16:8 and row in 7:0
);

  typedef enum logic [1:0] {
    Start,
    Clear,
    Run
  } phase_t;

  phase_t      phase;
  logic [15:0] timer;
  logic        ticked;

  assign clear_active = phase == Clear;
  assign wheel_ready = phase == Run;
  assign tick = (phase == Run) & (timer == 16'd0);

  // Row r is written in the cycle ending at edge r + 3, because the first
  // edge out of reset only moves from Start to Clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= Start;
      clear_row <= 8'd0;
      timer <= 16'd0;
    end else begin
      case (phase)
        Start: begin
          phase <= Clear;
        end
        Clear: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'd255) begin
            phase <= Run;
            timer <= interval - 16'd1;
          end
        end
        default: begin
          if (timer == 16'd0)
            timer <= interval - 16'd1;
          else
            timer <= timer - 16'd1;
        end
      endcase
    end
  end

  // TICK COUNT AND LATEST TICK ROW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticked <= 1'b0;
      tick_count <= 17'd0;
    end else if (tick) begin
      ticked <= 1'b1;
      tick_count <= tick_count + 17'd1;
    end
  end

  assign tick_row = tick_count[7:0] - {7'd0, ticked};

endmodule
