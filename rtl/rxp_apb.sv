// APB3 slave with the APB-domain registers, the descriptor queue and the sending ends of both crossings.
module rxp_apb (
  input  logic        clk,
  input  logic        rst_n,            // APB reset, synchronized
  input  logic        link_rst_n,       // APB or core reset, for the crossing ends
  input  logic        core_up,          // core reset released, seen at apb_clk edges
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,        // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] prdata_q,
  output logic        pready_q,         // gated with the reset at the top
  output logic        pslverr_q,

  // register access crossing
  output logic        command_launch,
  input  logic        command_busy,
  output logic        command_resend,
  output logic        command_write,
  output logic [3:0]  command_index,
  output logic [15:0] command_data,
  input  logic [31:0] command_result,

  // descriptor crossing
  output logic        desc_launch,
  input  logic        desc_busy,
  output logic [68:0] desc_first,
  output logic [68:0] desc_second,
  output logic        desc_two
);

  localparam logic [31:0] IdValue = 32'h5258_5001;
  localparam int QueueDepth = 8;

  // DECODE
  // An access is taken in its setup phase, or in its access phase when the
  // setup phase fell inside the reset, so that it still completes.
  typedef enum logic [1:0] {
    Idle,
    Wait,
    Done
  } state_t;

  state_t     state;
  logic [9:0] word;
  logic       setup;
  logic       is_id;
  logic       is_interval;
  logic       is_status;
  logic       is_result;
  logic       is_base_lo;
  logic       is_base_hi;
  logic       is_base_set;
  logic       is_arm;
  logic       is_counter;
  logic       is_core;
  logic       is_read_only;
  logic       is_push;
  logic       mapped;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel & (state == Idle);
  assign is_id = word == 10'h000;
  assign is_interval = word == 10'h001;
  assign is_status = word == 10'h002;
  assign is_result = word == 10'h003;
  assign is_base_lo = word == 10'h004;
  assign is_base_hi = word == 10'h005;
  assign is_base_set = word == 10'h006;
  assign is_arm = word == 10'h007;
  assign is_counter = word[9:3] == 7'h01;
  assign is_core = is_interval | is_status | is_result | is_counter;
  assign is_read_only = is_id | is_status | is_result | is_counter;
  assign is_push = is_base_set | is_arm;
  assign mapped = is_id | is_core | is_base_lo | is_base_hi | is_push;

  // DESCRIPTOR QUEUE
  logic [68:0] queue [QueueDepth];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  free_entries;
  logic [25:0] base_lo;
  logic [31:0] base_hi;
  logic        push;
  logic        push_refused;
  logic [68:0] push_entry;
  logic [1:0]  taken;
  logic        core_fell;
  logic        kept;

  assign free_entries = 4'(QueueDepth) - count;
  assign push_refused = !core_up | (count == 4'(QueueDepth));
  assign push = setup & apb_pwrite & is_push & !push_refused;

  // Descriptor: arm flag, msg_id, then the ctl_ argument of the lane.
  always_comb begin
    if (is_arm)
      push_entry = {1'b1, apb_pwdata[9:0], 36'd0, apb_pwdata[31:26], apb_pwdata[25:18], apb_pwdata[17:10]};
    else
      push_entry = {1'b0, apb_pwdata[9:0], base_hi, base_lo};
  end

  for (genvar i = 0; i < QueueDepth; i++) begin : g_entry
    logic entry_clk;

    rxp_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  ((push & (write_pointer == 3'(i))) | !rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    logic [68:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign queue[i] = entry;
  end

  assign desc_launch = !desc_busy & (count != 4'd0) & core_up;
  assign taken = !desc_launch ? 2'd0 : (count == 4'd1) ? 2'd1 : 2'd2;

  // A core reset empties the queue except for a descriptor whose write may
  // have ended after core_rst_n fell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else if (core_fell) begin
      read_pointer <= write_pointer - {2'd0, kept};
      count <= {3'd0, kept};
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {1'b0, taken};
      count <= count + {3'd0, push} - {2'd0, taken};
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n)
      desc_two <= 1'b0;
    else if (desc_launch)
      desc_two <= taken == 2'd2;
  end

  // Held for the whole handshake.
  always_ff @(posedge clk) begin
    if (desc_launch) begin
      desc_first <= queue[read_pointer];
      desc_second <= queue[read_pointer + 3'd1];
    end
  end

  // BASE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_lo <= 26'd0;
      base_hi <= 32'd0;
    end else if (setup && apb_pwrite) begin
      if (is_base_lo)
        base_lo <= apb_pwdata[31:6];
      if (is_base_hi)
        base_hi <= apb_pwdata;
    end
  end

  // ACCESS SEQUENCE
  // APB-domain registers answer in the first access cycle. Core-domain
  // registers cross by handshake, and an access cut by a core reset ends
  // with PSLVERR. A core-domain access waits in Idle while a resent write
  // is still crossing.
  logic [31:0] local_data;
  logic        local_error;
  logic        command_wanted;
  logic        command_written;

  always_comb begin
    local_data = 32'd0;
    if (!apb_pwrite && is_id)
      local_data = IdValue;
    if (!apb_pwrite && is_base_lo)
      local_data = {base_lo, 6'd0};
    if (!apb_pwrite && is_base_hi)
      local_data = base_hi;
    if (!apb_pwrite && is_status)
      local_data = {24'd0, free_entries, 4'd0};
  end

  assign local_error = !mapped | (apb_pwrite & is_read_only) | (apb_pwrite & is_push & push_refused) | (is_core & !core_up);
  assign command_wanted = setup & is_core & mapped & !(apb_pwrite & is_read_only) & core_up;
  assign command_launch = command_wanted & !command_busy;
  assign command_written = (state == Wait) & core_up & !command_busy & command_write;

  always_ff @(posedge clk) begin
    if (command_launch) begin
      command_write <= apb_pwrite;
      command_index <= word[3:0];
      command_data <= apb_pwdata[15:0];
    end
  end

  // CORE RESET
  // core_up falls at the first edge after core_rst_n does, so an access
  // decided at that edge or the one before completes after the fall. Such an
  // access takes effect: the queue keeps its descriptor, and a TICK_INTERVAL
  // write is sent again once the core end runs.
  logic       core_was_up;
  logic [1:0] recent_pushes;            // pushes decided at the last two edges
  logic [1:0] recent_writes;            // core register writes decided there

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_was_up <= 1'b0;
      recent_pushes <= 2'd0;
      recent_writes <= 2'd0;
    end else begin
      core_was_up <= core_up;
      if (core_up) begin
        recent_pushes <= {recent_pushes[0], push};
        recent_writes <= {recent_writes[0], command_written};
      end
    end
  end

  assign core_fell = core_was_up & !core_up;
  assign kept = recent_pushes != 2'd0;
  assign command_resend = recent_writes != 2'd0;

  logic reading_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      reading_status <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (command_launch) begin
            state <= Wait;
            reading_status <= is_status;
          end else if (setup && !command_wanted) begin
            state <= Done;
            pready_q <= 1'b1;
            pslverr_q <= local_error;
            prdata_q <= local_data;
          end
        end
        Wait: begin
          if (!core_up) begin
            state <= Done;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= reading_status ? {24'd0, free_entries, 4'd0} : 32'd0;
          end else if (!command_busy) begin
            state <= Done;
            pready_q <= 1'b1;
            pslverr_q <= 1'b0;
            if (!command_write)
              prdata_q <= reading_status ? {16'd0, command_result[15:8], free_entries, 3'd0, command_result[0]} : command_result;
          end
        end
        default: begin
          if (apb_penable) begin
            state <= Idle;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
          end
        end
      endcase
    end
  end

endmodule
