// Context store with its write register and forwarding of recent writes.
module rxp_lane_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        read_en,          // IS operation fires
  input  logic [7:0]  read_row,
  input  logic [7:0]  access_row,       // row of the AC operation
  output logic [88:0] access_context,   // its context, forwarded
  input  logic        capture,          // AC operation moves to ST
  output logic        write_pending,    // context write takes this cycle
  input  logic [7:0]  state_row,
  input  logic [7:0]  state_num,
  output logic [79:0] state_context,    // revolution left out, checked in AC
  output logic [57:0] state_address,    // base + state_num, in 64-byte units
  input  logic        write_en,
  input  logic [88:0] write_context
);

  logic [127:0] read_data;
  logic         read_pending;
  logic         land_valid;
  logic [88:0]  land_context;

  logic         written;                // the write register holds a write
  logic [7:0]   write_row;
  logic [88:0]  write_data;

  // SRAM PORT
  rxp_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (read_en | write_pending),
    .we    (write_pending),
    .addr  (write_pending ? write_row : read_row),
    .wdata ({39'd0, write_data}),
    .rdata (read_data)
  );

  // WRITE REGISTER
  // The register keeps the newest write after the SRAM has taken it and serves as the
  // forwarding source for reads that fired before the write landed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      written       <= 1'b0;
    end else begin
      write_pending <= write_en;
      if (write_en) begin
        written <= 1'b1;
      end
    end
  end

  rxp_lane_gated_reg #(.WIDTH(97)) u_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_en),
    .d       ({state_row, write_context}),
    .q       ({write_row, write_data})
  );

  // FORWARDING
  // An operation in AC can miss at most two context writes: the one in the write register
  // and the one that ST decides in the cycle the operation moves on.
  logic use_current;
  logic use_newest;

  assign use_current = write_en && state_row == access_row;
  assign use_newest  = written && write_row == access_row;

  always_comb begin
    if (use_current) begin
      access_context = write_context;
    end else if (use_newest) begin
      access_context = write_data;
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
      land_valid   <= 1'b0;
    end else begin
      read_pending <= read_en;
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
      assert (!(read_en && write_pending))
        else $error("context read during its write");
      assert (!(read_pending && hold && land_valid))
        else $error("context landing register overrun");
    end
  end

endmodule
