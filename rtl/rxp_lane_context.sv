// Context store shared by the pipeline's reads and the control stage's reads and writes.
module rxp_lane_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        fire,             // IS operation fires
  input  logic        skip,             // and takes the context of the operation ahead
  input  logic [7:0]  read_row,
  output logic [88:0] access_context,   // context of the AC operation
  input  logic        capture,          // AC operation moves to ST
  input  logic [7:0]  state_num,
  output logic [79:0] state_context,    // revolution left out, checked in AC
  output logic [57:0] state_address,    // base + state_num, in 64-byte units
  input  logic        control_read,     // control stage reads its row
  input  logic [7:0]  control_row,
  output logic [57:0] control_base,     // base read by the control stage, the cycle after
  output logic        port_busy,        // the pipeline reads in this cycle
  input  logic        write_en,
  input  logic [7:0]  write_row_in,
  input  logic [88:0] write_context,
  output logic        write_waiting,    // the write register holds a write not yet in the SRAM
  output logic [7:0]  write_row
);

  logic [127:0] read_data;
  logic         main_read;
  logic         drain;
  logic         read_pending;
  logic         skipped;
  logic         land_valid;
  logic [88:0]  land_context;
  logic [88:0]  write_data;

  // SRAM PORT
  // The pipeline's read comes first, then the control stage's read, then the drain of the
  // write register. The control stage reads only while the write register is empty.
  assign main_read = fire && !skip;
  assign port_busy = main_read;
  assign drain     = write_waiting && !main_read && !control_read;

  rxp_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (main_read | control_read | drain),
    .we    (drain),
    .addr  (main_read ? read_row : control_read ? control_row : write_row),
    .wdata ({39'd0, write_data}),
    .rdata (read_data)
  );

  assign control_base = read_data[57:0];

  // WRITE REGISTER
  // A write that waits when a reset comes still reaches the SRAM, because its decision has
  // been reported. The flag is cleared one edge into the reset, and the pipeline and the
  // control stage, cleared at the first edge, leave the port free in the cycle between.
  logic resetting;

  always_ff @(posedge clk) begin
    resetting <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (resetting) begin
      write_waiting <= 1'b0;
    end else if (write_en && rst_n) begin
      write_waiting <= 1'b1;
    end else if (drain) begin
      write_waiting <= 1'b0;
    end
  end

  rxp_lane_gated_reg #(.WIDTH(97)) u_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_en),
    .d       ({write_row_in, write_context}),
    .q       ({write_row, write_data})
  );

  // ACCESS STAGE SELECTION
  // A fragment that follows an operation on its own message skips its read and takes the
  // context that the operation ahead registered into ST. No context write can reach that
  // message while the pipeline holds an operation on it.
  always_comb begin
    if (skipped) begin
      access_context = {9'd0, state_context};
    end else if (land_valid) begin
      access_context = land_context;
    end else begin
      access_context = read_data[88:0];
    end
  end

  rxp_lane_gated_reg #(.WIDTH(80)) u_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (access_context[79:0]),
    .q       (state_context)
  );

  // WRITE ADDRESS
  // The low byte uses a prefix adder and the upper bits select a precomputed increment.
  function automatic logic [57:0] offset_address(logic [57:0] base, logic [7:0] num);
    logic [7:0]  carry_generate;
    logic [7:0]  carry_propagate;
    logic [49:0] high_increment;
    carry_generate  = base[7:0] & num;
    carry_propagate = base[7:0] ^ num;
    for (int distance = 1; distance < 8; distance = distance * 2) begin
      for (int i = 7; i >= distance; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end
    for (int i = 0; i < 50; i++) begin
      high_increment[i] = base[8 + i] ^ (&(base[57:8] | ~({50{1'b1}} >> (50 - i))));
    end
    return {carry_generate[7] ? high_increment : base[57:8],
            base[7:0] ^ num ^ {carry_generate[6:0], 1'b0}};
  endfunction

  assign state_address = offset_address(state_context[57:0], state_num);

  // READ LANDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      skipped      <= 1'b0;
      land_valid   <= 1'b0;
    end else begin
      read_pending <= main_read;
      if (fire) begin
        skipped <= skip;
      end
      if (read_pending && hold) begin
        land_valid <= 1'b1;
      end else if (capture) begin
        land_valid <= 1'b0;
      end
    end
  end

  rxp_lane_gated_reg #(.WIDTH(89)) u_land (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_pending && hold),
    .d       (read_data[88:0]),
    .q       (land_context)
  );

  // CHECKS
  // The checks start after the first edge that samples rst_n low, because the registers they
  // read hold their power-up values until then. The flag drives only the checks, so synthesis
  // removes it with them.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(main_read && control_read))
        else $error("context read by both the pipeline and the control stage");
      assert (!(control_read && write_waiting))
        else $error("control read while a context write waits");
      assert (!(write_en && write_waiting))
        else $error("context write register overrun");
      assert (!(read_pending && hold && land_valid))
        else $error("context landing register overrun");
    end
  end

endmodule
