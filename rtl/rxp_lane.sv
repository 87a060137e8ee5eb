// Lane partition that owns the messages of one lane and places their fragments.
module rxp_lane #(
  parameter int STAGING_ENTRIES = 2,
  parameter int FRAG_CREDITS    = 6,
  parameter int CTL_CREDITS     = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         frag_valid,
  input  logic [7:0]   frag_msg,
  input  logic [7:0]   frag_num,
  input  logic [5:0]   frag_gen,
  input  logic [511:0] frag_data,
  output logic         frag_credit,
  output logic         frag_drop,
  output logic [1:0]   frag_drop_code,

  input  logic         ctl_valid,
  input  logic [1:0]   ctl_op,
  input  logic [7:0]   ctl_msg,
  input  logic [57:0]  ctl_arg,
  output logic         ctl_credit,
  output logic         ctl_accept,
  output logic         ctl_reject,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_record,
  output logic         out_closing,
  output logic [13:0]  out_result,
  output logic [7:0]   out_msg,
  output logic [57:0]  out_addr,
  output logic [511:0] out_data,

  output logic         whl_valid,
  output logic         whl_set,
  output logic [7:0]   whl_msg,
  output logic [7:0]   whl_slot
);

  localparam logic [1:0] OP_BASE   = 2'd0;
  localparam logic [1:0] OP_ARM    = 2'd1;
  localparam logic [1:0] OP_EXPIRE = 2'd2;
  localparam logic [1:0] OP_NONE   = 2'd3;    // reserved, ignored

  localparam logic [1:0] DROP_UNARMED   = 2'd0;
  localparam logic [1:0] DROP_STALE     = 2'd1;
  localparam logic [1:0] DROP_RANGE     = 2'd2;
  localparam logic [1:0] DROP_DUPLICATE = 2'd3;

  typedef struct packed {
    logic       fragment;      // an expire otherwise
    logic [7:0] msg;
    logic [7:0] num;
    logic [5:0] gen;
    logic [3:0] read;          // bank reads at fire
    logic [3:0] claim;         // write buffer claims
  } op_t;

  logic clk;
  logic rst_n;

  assign clk      = core_clk;
  assign rst_n    = core_rst_n;
  assign scan_out = 4'd0;

  // INPUT BUFFERS
  logic         frag_head_valid;
  logic [7:0]   frag_head_msg;
  logic [7:0]   frag_head_num;
  logic [5:0]   frag_head_gen;
  logic [511:0] frag_head_data;
  logic         frag_pop;

  logic         ctl_head_valid;
  logic [1:0]   ctl_head_op;
  logic [7:0]   ctl_head_msg;
  logic [57:0]  ctl_head_arg;
  logic         ctl_pop;

  // The header moves up to entry 0 for the issue logic, the payload stays in place.
  rxp_lane_fifo #(.WIDTH(22), .DEPTH(FRAG_CREDITS)) u_frag_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (frag_valid),
    .push_data  ({frag_msg, frag_num, frag_gen}),
    .pop        (frag_pop),
    .head_valid (frag_head_valid),
    .head_data  ({frag_head_msg, frag_head_num, frag_head_gen})
  );

  rxp_lane_payload_store #(.WIDTH(512), .DEPTH(FRAG_CREDITS)) u_frag_payload (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (frag_valid),
    .push_data (frag_data),
    .pop       (frag_pop),
    .head_data (frag_head_data)
  );

  rxp_lane_fifo #(.WIDTH(68), .DEPTH(CTL_CREDITS)) u_ctl_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ctl_valid),
    .push_data  ({ctl_op, ctl_msg, ctl_arg}),
    .pop        (ctl_pop),
    .head_valid (ctl_head_valid),
    .head_data  ({ctl_head_op, ctl_head_msg, ctl_head_arg})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_credit <= 1'b0;
      ctl_credit  <= 1'b0;
    end else begin
      frag_credit <= frag_pop;
      ctl_credit  <= ctl_pop;
    end
  end

  // PIPELINE REGISTERS
  logic         hold;
  logic         is_valid;
  logic         ac_valid;
  logic         st_valid;
  op_t          is_op;
  op_t          ac_op;
  op_t          st_op;
  logic [7:0]   table_row;     // copy of ac_op.msg for the state table read
  logic [511:0] is_data;
  logic [511:0] ac_data;
  logic [511:0] st_data;       // payload, expire argument or expire record

  logic         is_fire;
  logic         is_skip;       // the IS fragment follows the AC operation's message
  logic         yield;         // IS leaves this cycle to the control stage
  logic         is_free;
  logic         decide;
  logic         advance;
  logic         capture;

  assign advance = !hold;
  assign is_fire = is_valid && !hold && !yield;
  assign is_free = !is_valid || is_fire;
  assign decide  = st_valid && !hold;
  assign capture = advance && ac_valid;

  // CONTROL STAGE REGISTERS
  // Arms, base writes and reserved operations are decided at the head of the control buffer,
  // beside the pipeline. Expires go through the pipeline.
  logic         context_port_busy;
  logic         context_write_waiting;
  logic [7:0]   context_write_row;
  logic [57:0]  control_base;
  logic [3:0]   clear_waiting;           // banks still to take an arm's zero word
  logic         armed_waiting;           // an arm's state write and wheel set still to come
  logic         armed_write;             // they are made in this cycle
  logic [7:0]   armed_slot;
  logic         set_blocked;
  logic [7:0]   clear_row;               // row of both
  logic [3:0]   clear_taken;
  logic         control_op;
  logic         expire_head;
  logic         control_pops;

  assign control_op  = ctl_head_valid && ctl_head_op != OP_EXPIRE;
  assign expire_head = ctl_head_valid && ctl_head_op == OP_EXPIRE;

  // ISSUE
  // A fragment waits while its message has a control operation at the buffer head, a context
  // write in the write register or a zero word on its way to a write buffer, so the pipeline
  // never needs forwarding from the control stage. An expire at the head goes first. It waits
  // while an arm's state write and set wait, and issues in the cycle that makes them.
  op_t          candidate;
  logic [7:0]   candidate_msg;
  logic         candidate_valid;
  logic [511:0] candidate_data;
  logic [3:0]   issue_hit;
  logic [3:0]   claim_ok;
  logic         claims_granted;
  logic         issue;
  logic         fragment_blocked;
  logic         expire_blocked;

  assign candidate_msg = expire_head ? ctl_head_msg : frag_head_msg;

  assign fragment_blocked = (ctl_head_valid && ctl_head_msg == frag_head_msg)
                            || (context_write_waiting && context_write_row == frag_head_msg)
                            || ((clear_waiting != 4'd0 || armed_waiting) && clear_row == frag_head_msg);
  assign expire_blocked   = (context_write_waiting && context_write_row == ctl_head_msg)
                            || (clear_waiting != 4'd0 && clear_row == ctl_head_msg)
                            || (armed_waiting && !armed_write);

  logic [3:0]   frag_bank;                   // one-hot bank of the fragment head

  assign frag_bank = 4'b0001 << frag_head_num[1:0];

  always_comb begin
    candidate     = '0;
    candidate.msg = candidate_msg;
    if (expire_head) begin
      candidate.fragment = 1'b0;
      candidate.read     = ~issue_hit;
    end else begin
      candidate.fragment = 1'b1;
      candidate.num      = frag_head_num;
      candidate.gen      = frag_head_gen;
      candidate.read     = frag_bank & ~issue_hit;
      candidate.claim    = frag_bank & ~issue_hit;
    end
  end

  assign candidate_valid = expire_head ? !expire_blocked : (frag_head_valid && !fragment_blocked);
  assign candidate_data  = {frag_head_data[511:17], expire_head ? ctl_head_arg[16:0] : frag_head_data[16:0]};
  assign claims_granted  = ((candidate.claim & ~claim_ok) == 4'd0);
  assign issue           = is_free && candidate_valid && claims_granted;
  assign ctl_pop         = (issue && expire_head) || control_pops;
  assign frag_pop        = issue && !expire_head;

  // A fragment right behind an operation on its own message needs no context read. The flag is
  // registered from the next IS and AC contents, so the context SRAM's enable stays a few gates
  // from flops.
  logic next_ac_valid;
  logic next_is_fragment;
  logic [7:0] next_is_msg;
  logic [7:0] next_ac_msg;

  assign next_ac_valid    = advance ? is_fire : ac_valid;
  assign next_is_fragment = issue ? candidate.fragment : is_op.fragment;
  assign next_is_msg      = issue ? candidate_msg : is_op.msg;
  assign next_ac_msg      = is_fire ? is_op.msg : ac_op.msg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_skip <= 1'b0;
    end else begin
      is_skip <= next_is_fragment && next_ac_valid && next_is_msg == next_ac_msg;
    end
  end

  // STAGE MOVES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_valid <= 1'b0;
      ac_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      if (issue) begin
        is_valid <= 1'b1;
      end else if (is_fire) begin
        is_valid <= 1'b0;
      end
      if (advance) begin
        ac_valid <= is_fire;
        st_valid <= ac_valid;
      end
    end
  end

  // The table row loads at every advance, not only when IS fires, so that it stays a
  // separate register from ac_op.msg. It differs only while AC holds a bubble.
  always_ff @(posedge clk) begin
    if (issue) begin
      is_op <= candidate;
    end
    if (is_fire) begin
      ac_op <= is_op;
    end
    if (advance) begin
      table_row <= is_op.msg;
    end
    if (capture) begin
      st_op <= ac_op;
    end
  end

  rxp_lane_gated_reg #(.WIDTH(512)) u_is_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (issue),
    .d       (candidate_data),
    .q       (is_data)
  );

  rxp_lane_gated_reg #(.WIDTH(512)) u_ac_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (is_fire),
    .d       (is_data),
    .q       (ac_data)
  );

  // HOLD
  // The hold is registered so that SRAM enables come from flops, which costs one cycle
  // after staging frees an entry. After a wheel set request, an expire that would decide in
  // the next cycle waits one cycle, so that set requests are at least two cycles apart and
  // the wheel's set queue keeps up.
  logic staging_full_next;
  logic next_valid;
  logic next_expire;
  logic pipeline_set;
  logic set_now;

  assign next_valid  = advance ? ac_valid : st_valid;
  assign next_expire = advance ? !ac_op.fragment : !st_op.fragment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= next_valid && (staging_full_next || (set_now && next_expire));
    end
  end

  // STATE TABLE
  logic       table_armed;
  logic [7:0] table_arrived;
  logic       new_armed;
  logic [7:0] new_arrived;
  logic       state_write;
  logic       control_armed;
  logic       control_arms;

  // An arm sets its flag through a port of its own, beside ST's writes.

  assign armed_write = armed_waiting && !set_blocked;

  rxp_lane_state u_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_row      (table_row),
    .read_armed    (table_armed),
    .read_arrived  (table_arrived),
    .write_en      (state_write),
    .write_row     (st_op.msg),
    .write_armed   (new_armed),
    .write_arrived (new_arrived),
    .arm_en        (armed_write),
    .arm_row       (clear_row),
    .control_row   (ctl_head_msg),
    .control_armed (control_armed)
  );

  // CONTEXT STORE
  logic [88:0] access_context;
  logic [7:0]  access_count_m1;
  logic [7:0]  access_slot;
  logic [5:0]  access_gen;
  logic [8:0]  access_revolution;
  logic [79:0] context_word;
  logic [7:0]  context_count_m1;
  logic [7:0]  context_slot;
  logic [5:0]  context_gen;
  logic [57:0] write_address;
  logic        control_read;
  logic        control_write;
  logic [88:0] control_context;

  rxp_lane_context u_context (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .fire           (is_fire),
    .skip           (is_skip),
    .read_row       (is_op.msg),
    .access_context (access_context),
    .capture        (capture),
    .state_num      (st_op.num),
    .state_context  (context_word),
    .state_address  (write_address),
    .control_read   (control_read),
    .control_row    (ctl_head_msg),
    .control_base   (control_base),
    .port_busy      (context_port_busy),
    .write_en       (control_write),
    .write_row_in   (ctl_head_msg),
    .write_context  (control_context),
    .write_waiting  (context_write_waiting),
    .write_row      (context_write_row)
  );

  assign access_count_m1  = access_context[65:58];
  assign access_slot      = access_context[73:66];
  assign access_gen       = access_context[79:74];
  assign access_revolution = access_context[88:80];

  assign context_count_m1 = context_word[65:58];
  assign context_slot     = context_word[73:66];
  assign context_gen      = context_word[79:74];

  // BITMAP BANKS
  logic [3:0]        bank_write;
  logic [63:0]       bank_new;
  logic [63:0]       access_word [4];
  logic [4:0][7:0]   block_row;

  assign block_row = {ctl_head_msg, frag_head_msg, st_op.msg, ac_op.msg, is_op.msg};

  // A fragment blocks the drains of its row only in its own bank, so that the zero words of
  // the banks it does not use can leave.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] inflight_claims;
    logic [4:0] block_valid;

    assign block_valid = {ctl_head_valid,
                          frag_head_valid && frag_head_num[1:0] == 2'(b),
                          st_valid && (!st_op.fragment || st_op.num[1:0] == 2'(b)),
                          ac_valid && (!ac_op.fragment || ac_op.num[1:0] == 2'(b)),
                          is_valid && (!is_op.fragment || is_op.num[1:0] == 2'(b))};

    assign inflight_claims = 2'(is_valid && is_op.claim[b])
                           + 2'(ac_valid && ac_op.claim[b])
                           + 2'(st_valid && st_op.claim[b]);

    rxp_lane_bank #(.ENTRIES(4)) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .hold            (hold),
      .read_en         (is_fire && is_op.read[b]),
      .read_row        (is_op.msg),
      .capture         (capture && ac_op.read[b]),
      .access_row      (ac_op.msg),
      .access_word     (access_word[b]),
      .issue_row       (candidate_msg),
      .issue_hit       (issue_hit[b]),
      .inflight_claims (inflight_claims),
      .claim_ok        (claim_ok[b]),
      .block_valid     (block_valid),
      .block_row       (block_row),
      .state_row       (st_op.msg),
      .write_en        (bank_write[b]),
      .write_word      (bank_new),
      .clear_valid     (clear_waiting[b]),
      .clear_row       (clear_row),
      .clear_taken     (clear_taken[b])
    );
  end

  // ACCESS STAGE CHECKS
  // Every check on the context, the bitmap and the arrived count is made here, on the
  // forwarded values, and reaches ST as a flag. ST then decides from flops alone.
  logic         access_bypass;
  logic         access_armed;
  logic [7:0]   access_arrived;
  logic [63:0]  access_fragment_word;
  logic [255:0] access_holes;
  logic [511:0] access_record;

  assign access_bypass  = decide && st_op.msg == ac_op.msg;
  assign access_armed   = access_bypass ? new_armed : table_armed;
  assign access_arrived = access_bypass ? new_arrived : table_arrived;

  assign access_fragment_word = access_word[ac_op.num[1:0]];

  for (genvar i = 0; i < 256; i++) begin : g_hole
    assign access_holes[i] = !access_word[i % 4][i / 4] && (8'(i) <= access_count_m1);
  end

  assign access_record = {241'd0, 1'b1, access_count_m1, access_gen, access_holes};

  // An expire is early when the deadline's revolution is 1 or 2 ahead of the expire's, modulo 512.
  // The scanner owes at most 257 ticks and a deadline lies at most 255 ticks after the arm's next
  // tick, so a scan is at most two revolutions early, and every other difference is a late expire.
  logic [8:0] revolution_gap;
  logic       access_early;

  assign revolution_gap = access_revolution - ac_data[16:8];
  assign access_early   = revolution_gap == 9'd1 || revolution_gap == 9'd2;

  logic         st_armed;
  logic [7:0]   st_arrived;
  logic         st_last;         // arrived count is count_m1
  logic         st_generation_ok;
  logic         st_range_ok;
  logic         st_duplicate;
  logic         st_slot_ok;      // expire slot equals the context slot
  logic         st_early;        // expire of a revolution before the deadline's

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_armed <= 1'b0;
    end else if (capture) begin
      st_armed <= access_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      st_arrived       <= access_arrived;
      st_last          <= (access_arrived == access_count_m1);
      st_generation_ok <= (ac_op.gen == access_gen);
      st_range_ok      <= (ac_op.num <= access_count_m1);
      st_duplicate     <= access_fragment_word[ac_op.num[7:2]];
      st_slot_ok       <= (access_slot == ac_data[7:0]);
      st_early         <= access_early;
    end
  end

  // ST keeps the fragment's word with its bit already set, ready for the write buffer.
  logic [63:0] st_word;

  rxp_lane_gated_reg #(.WIDTH(64)) u_st_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture && ac_op.fragment),
    .d       (access_fragment_word | (64'd1 << ac_op.num[7:2])),
    .q       (st_word)
  );

  // An expire carries its record in place of its argument, whose slot and revolution are already
  // checked. Only bits 270:0 are written, because staging shows a record as zero above them.
  rxp_lane_gated_reg #(.WIDTH(512)) u_st_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       ({ac_data[511:271], ac_op.fragment ? ac_data[270:0] : access_record[270:0]}),
    .q       (st_data)
  );

  // STATE STAGE DECISIONS
  logic         accept;
  logic         closing;
  logic         expire_due;
  logic         expire_acts;
  logic         dropped;
  logic [1:0]   drop_code;

  assign accept       = decide && st_op.fragment && st_armed && st_generation_ok && st_range_ok
                        && !st_duplicate;
  assign dropped      = decide && st_op.fragment && !accept;
  assign closing      = accept && st_last;
  assign expire_due   = decide && !st_op.fragment && st_armed && st_slot_ok;
  assign expire_acts  = expire_due && !st_early;
  assign pipeline_set = expire_due && st_early;

  always_comb begin
    if (!st_armed) begin
      drop_code = DROP_UNARMED;
    end else if (!st_generation_ok) begin
      drop_code = DROP_STALE;
    end else if (!st_range_ok) begin
      drop_code = DROP_RANGE;
    end else begin
      drop_code = DROP_DUPLICATE;
    end
  end

  // STATE UPDATE
  assign state_write = accept || expire_acts;

  always_comb begin
    new_armed   = st_armed;
    new_arrived = st_arrived;
    if (closing || expire_acts) begin
      new_armed   = 1'b0;
      new_arrived = 8'd0;
    end else if (accept) begin
      new_arrived = st_arrived + 8'd1;
    end
  end

  // BITMAP UPDATE
  for (genvar b = 0; b < 4; b++) begin : g_bank_update
    assign bank_write[b] = accept && st_op.num[1:0] == 2'(b);
  end

  assign bank_new = st_word;

  // CONTROL STAGE
  // The head's state is read one cycle ahead, in a cycle when the pipeline holds no operation
  // on its message. An arm reads the base of its context in a cycle when the pipeline does not
  // read the context store, and is decided in the cycle its base arrives, or reads it again.
  // Its writes then wait for cycles that the pipeline leaves free.
  logic        control_reading;
  logic        control_settled;
  logic        control_armed_q;
  logic        pipeline_on_control;
  logic        control_ready;
  logic        control_acts;
  logic        control_set;
  logic        set_last;

  assign pipeline_on_control = (is_valid && is_op.msg == ctl_head_msg)
                               || (ac_valid && ac_op.msg == ctl_head_msg)
                               || (st_valid && st_op.msg == ctl_head_msg);

  logic        control_idle;              // no write of the last arm or base write still waits

  assign control_idle = !context_write_waiting && clear_waiting == 4'd0 && !armed_waiting;
  assign control_read = control_op && ctl_head_op == OP_ARM && !control_reading
                        && !context_port_busy && control_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || control_pops) begin
      control_reading <= 1'b0;
      control_settled <= 1'b0;
    end else begin
      control_reading <= control_read;
      control_settled <= control_op && !pipeline_on_control;
    end
  end

  // The registered state takes this cycle's writes of the head's row, so that it is current
  // when a write of the last arm lands at the edge of the load.
  always_ff @(posedge clk) begin
    if (armed_write && clear_row == ctl_head_msg) begin
      control_armed_q <= 1'b1;
    end else if (state_write && st_op.msg == ctl_head_msg) begin
      control_armed_q <= new_armed;
    end else begin
      control_armed_q <= control_armed;
    end
  end

  // Set requests are kept two cycles apart. An early expire's set goes first, and the hold
  // keeps the next expire out of ST for a cycle after any set.
  assign set_blocked   = set_last || pipeline_set;
  assign control_ready = control_op && control_settled
                         && (ctl_head_op != OP_ARM || control_reading);
  assign control_acts  = !control_armed_q && (ctl_head_op == OP_ARM || ctl_head_op == OP_BASE);
  assign control_pops  = control_ready && control_idle;
  assign control_write = control_pops && control_acts;
  assign control_arms  = control_write && ctl_head_op == OP_ARM;
  assign control_set   = armed_write;

  assign control_context = ctl_head_op == OP_BASE
                           ? {31'd0, ctl_head_arg[57:0]}
                           : {ctl_head_arg[30:22], ctl_head_arg[21:16], ctl_head_arg[15:8], ctl_head_arg[7:0],
                              control_base};

  // WRITES OF AN ARM
  // After its decision an arm's zero words wait for their banks, and its state write and wheel
  // set for a cycle that keeps sets two cycles apart. Expires wait at issue until that cycle, so
  // the wait ends once the expires in flight have decided, and the hold keeps an expire that
  // issues in it from deciding right after the set.
  always_ff @(posedge clk) begin
    if (control_arms) begin
      clear_row  <= ctl_head_msg;
      armed_slot <= ctl_head_arg[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_waiting <= 4'd0;
      armed_waiting <= 1'b0;
    end else if (control_arms) begin
      clear_waiting <= 4'b1111;
      armed_waiting <= 1'b1;
    end else begin
      clear_waiting <= clear_waiting & ~clear_taken;
      if (armed_write) begin
        armed_waiting <= 1'b0;
      end
    end
  end

  // YIELD
  // The control stage takes only SRAM cycles that the pipeline leaves free. When a base read,
  // a context write or a zero word has waited four cycles in a row, IS does not fire in the
  // next cycle, which frees the context SRAM in that cycle and the banks' write ports two
  // cycles later.
  logic       control_starved;
  logic [1:0] starved_cycles;

  assign control_starved = (control_op && ctl_head_op == OP_ARM && !control_reading && control_idle
                            && context_port_busy)
                           || (context_write_waiting && context_port_busy)
                           || ((clear_waiting & ~clear_taken) != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved_cycles <= 2'd0;
      yield          <= 1'b0;
    end else begin
      yield <= control_starved && starved_cycles == 2'd3;
      if (!control_starved || starved_cycles == 2'd3) begin
        starved_cycles <= 2'd0;
      end else begin
        starved_cycles <= starved_cycles + 2'd1;
      end
    end
  end

  // STAGING
  rxp_lane_staging #(.ENTRIES(STAGING_ENTRIES)) u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (accept || expire_acts),
    .push_record   (expire_acts),
    .push_closing  (closing),
    .push_msg      (st_op.msg),
    .push_addr     (write_address),
    .push_data     (st_data),
    .push_gen      (context_gen),
    .push_count_m1 (context_count_m1),
    .full_next     (staging_full_next),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_record    (out_record),
    .out_closing   (out_closing),
    .out_result    (out_result),
    .out_msg       (out_msg),
    .out_addr      (out_addr),
    .out_data      (out_data)
  );

  // PULSES AND WHEEL REQUESTS
  // An arm's set can meet a closing fragment's clear. The set is sent and the clear dropped,
  // as the wheel drops a clear when its queue is full.
  assign set_now = control_set || pipeline_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_drop      <= 1'b0;
      frag_drop_code <= 2'd0;
      ctl_accept     <= 1'b0;
      ctl_reject     <= 1'b0;
      whl_valid      <= 1'b0;
      whl_set        <= 1'b0;
      whl_msg        <= 8'd0;
      whl_slot       <= 8'd0;
      set_last       <= 1'b0;
    end else begin
      frag_drop      <= dropped;
      frag_drop_code <= dropped ? drop_code : 2'd0;
      ctl_accept     <= control_write;
      ctl_reject     <= control_pops && !control_acts && ctl_head_op != OP_NONE;
      set_last       <= set_now;
      whl_valid      <= set_now || closing;
      if (set_now || closing) begin
        whl_set  <= set_now;
        whl_msg  <= control_set ? clear_row : st_op.msg;
        whl_slot <= control_set ? armed_slot : context_slot;
      end
    end
  end

  // CHECKS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(control_set && pipeline_set))
        else $error("two wheel sets in one cycle");
      assert (!(set_now && set_last))
        else $error("wheel set requests one cycle apart");
    end
  end

endmodule
