// Lane partition that owns the messages of one lane and places their fragments.
module rxp_lane #(
  parameter int STAGING_ENTRIES = 3,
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
  output logic         ctl_reject,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_record,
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

  localparam logic [1:0] DROP_UNARMED   = 2'd0;
  localparam logic [1:0] DROP_STALE     = 2'd1;
  localparam logic [1:0] DROP_RANGE     = 2'd2;
  localparam logic [1:0] DROP_DUPLICATE = 2'd3;

  typedef struct packed {
    logic       fragment;
    logic [1:0] op;            // control operation, unused for a fragment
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

  logic frag_credit_q;
  logic ctl_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_credit_q <= 1'b0;
      ctl_credit_q  <= 1'b0;
    end else begin
      frag_credit_q <= frag_pop;
      ctl_credit_q  <= ctl_pop;
    end
  end

  assign frag_credit = frag_credit_q && rst_n;
  assign ctl_credit  = ctl_credit_q && rst_n;

  // PIPELINE REGISTERS
  logic         hold;
  logic         write_pending;
  logic         is_valid;
  logic         ac_valid;
  logic         st_valid;
  op_t          is_op;
  op_t          ac_op;
  op_t          st_op;
  logic [511:0] is_data;
  logic [511:0] ac_data;
  logic [511:0] st_data;
  logic         st_armed;
  logic [7:0]   st_arrived;

  logic         is_fire;
  logic         is_free;
  logic         decide;
  logic         advance;

  assign advance = !hold;
  assign is_fire = is_valid && !hold && !write_pending;
  assign is_free = !is_valid || is_fire;
  assign decide  = st_valid && !hold;

  // ISSUE
  op_t          candidate;
  logic [7:0]   candidate_msg;
  logic         candidate_valid;
  logic [511:0] candidate_data;
  logic [3:0]   issue_hit;
  logic [3:0]   claim_ok;
  logic         claims_granted;
  logic         issue;

  assign candidate_msg = ctl_head_valid ? ctl_head_msg : frag_head_msg;

  always_comb begin
    candidate     = '0;
    candidate.msg = candidate_msg;
    if (ctl_head_valid) begin
      candidate.fragment = 1'b0;
      candidate.op       = ctl_head_op;
    end else begin
      candidate.fragment = 1'b1;
      candidate.num      = frag_head_num;
      candidate.gen      = frag_head_gen;
    end

    for (int b = 0; b < 4; b++) begin
      if (candidate.fragment) begin
        candidate.read[b]  = (candidate.num[1:0] == 2'(b)) && !issue_hit[b];
        candidate.claim[b] = candidate.read[b];
      end else if (candidate.op == OP_EXPIRE) begin
        candidate.read[b]  = !issue_hit[b];
      end else if (candidate.op == OP_ARM) begin
        candidate.claim[b] = !issue_hit[b];
      end
    end
  end

  assign candidate_valid = ctl_head_valid || frag_head_valid;
  assign candidate_data  = ctl_head_valid ? {454'd0, ctl_head_arg} : frag_head_data;
  assign claims_granted  = ((candidate.claim & ~claim_ok) == 4'd0);
  assign issue           = is_free && candidate_valid && claims_granted;
  assign ctl_pop         = issue && ctl_head_valid;
  assign frag_pop        = issue && !ctl_head_valid;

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

  always_ff @(posedge clk) begin
    if (issue) begin
      is_op <= candidate;
    end
    if (is_fire) begin
      ac_op <= is_op;
    end
    if (advance && ac_valid) begin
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

  rxp_lane_gated_reg #(.WIDTH(512)) u_st_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (advance && ac_valid),
    .d       (ac_data),
    .q       (st_data)
  );

  // HOLD
  // The hold is registered so that SRAM enables come from flops, which costs one cycle
  // after staging frees an entry.
  logic staging_full_next;
  logic next_valid;
  logic next_pushes;

  assign next_valid  = advance ? ac_valid : st_valid;
  assign next_pushes = advance ? (ac_op.fragment || ac_op.op == OP_EXPIRE)
                               : (st_op.fragment || st_op.op == OP_EXPIRE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= staging_full_next && next_valid && next_pushes;
    end
  end

  // STATE TABLE
  logic       table_armed;
  logic [7:0] table_arrived;
  logic       new_armed;
  logic [7:0] new_arrived;
  logic       state_write;

  rxp_lane_state u_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_row      (ac_op.msg),
    .read_armed    (table_armed),
    .read_arrived  (table_arrived),
    .write_en      (state_write),
    .write_row     (st_op.msg),
    .write_armed   (new_armed),
    .write_arrived (new_arrived)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_armed   <= 1'b0;
      st_arrived <= 8'd0;
    end else if (advance && ac_valid) begin
      if (decide && st_op.msg == ac_op.msg) begin
        st_armed   <= new_armed;
        st_arrived <= new_arrived;
      end else begin
        st_armed   <= table_armed;
        st_arrived <= table_arrived;
      end
    end
  end

  // CONTEXT STORE
  logic [79:0] context_word;
  logic [57:0] context_base;
  logic [7:0]  context_count_m1;
  logic [7:0]  context_slot;
  logic [5:0]  context_gen;
  logic        context_write;
  logic [79:0] context_new;
  logic [57:0] write_address;

  rxp_lane_context u_context (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .read_en       (is_fire),
    .read_row      (is_op.msg),
    .capture       (advance && ac_valid),
    .write_pending (write_pending),
    .state_row     (st_op.msg),
    .state_num     (st_op.num),
    .state_context (context_word),
    .state_address (write_address),
    .write_en      (context_write),
    .write_context (context_new)
  );

  assign context_base     = context_word[57:0];
  assign context_count_m1 = context_word[65:58];
  assign context_slot     = context_word[73:66];
  assign context_gen      = context_word[79:74];

  // BITMAP BANKS
  logic [3:0]        bank_write;
  logic [63:0]       bank_word [4];
  logic [63:0]       bank_new [4];
  logic [4:0]        block_valid;
  logic [4:0][7:0]   block_row;

  assign block_valid = {ctl_head_valid, frag_head_valid, st_valid, ac_valid, is_valid};
  assign block_row   = {ctl_head_msg, frag_head_msg, st_op.msg, ac_op.msg, is_op.msg};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] inflight_claims;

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
      .capture         (advance && ac_valid && ac_op.read[b]),
      .issue_row       (candidate_msg),
      .issue_hit       (issue_hit[b]),
      .inflight_claims (inflight_claims),
      .claim_ok        (claim_ok[b]),
      .block_valid     (block_valid),
      .block_row       (block_row),
      .state_row       (st_op.msg),
      .state_word      (bank_word[b]),
      .write_en        (bank_write[b]),
      .write_word      (bank_new[b])
    );
  end

  // STATE STAGE CHECKS
  logic [63:0]  fragment_word;
  logic         duplicate;
  logic         generation_ok;
  logic         range_ok;
  logic         accept;
  logic         closing;
  logic         expire_acts;
  logic         arm_acts;
  logic         base_acts;
  logic         rejected;
  logic         dropped;
  logic [1:0]   drop_code;

  assign fragment_word = bank_word[st_op.num[1:0]];
  assign duplicate     = fragment_word[st_op.num[7:2]];
  assign generation_ok = (st_op.gen == context_gen);
  assign range_ok      = (st_op.num <= context_count_m1);

  assign accept      = decide && st_op.fragment && st_armed && generation_ok && range_ok
                       && !duplicate;
  assign dropped     = decide && st_op.fragment && !accept;
  assign closing     = accept && (st_arrived == context_count_m1);
  assign expire_acts = decide && !st_op.fragment && st_op.op == OP_EXPIRE && st_armed
                       && context_slot == st_data[7:0];
  assign arm_acts    = decide && !st_op.fragment && st_op.op == OP_ARM && !st_armed;
  assign base_acts   = decide && !st_op.fragment && st_op.op == OP_BASE && !st_armed;
  assign rejected    = decide && !st_op.fragment && (st_op.op == OP_ARM || st_op.op == OP_BASE)
                       && st_armed;

  always_comb begin
    if (!st_armed) begin
      drop_code = DROP_UNARMED;
    end else if (!generation_ok) begin
      drop_code = DROP_STALE;
    end else if (!range_ok) begin
      drop_code = DROP_RANGE;
    end else begin
      drop_code = DROP_DUPLICATE;
    end
  end

  // STATE UPDATE
  assign state_write = arm_acts || accept || expire_acts;

  always_comb begin
    new_armed   = st_armed;
    new_arrived = st_arrived;
    if (arm_acts) begin
      new_armed   = 1'b1;
      new_arrived = 8'd0;
    end else if (closing || expire_acts) begin
      new_armed   = 1'b0;
      new_arrived = 8'd0;
    end else if (accept) begin
      new_arrived = st_arrived + 8'd1;
    end
  end

  // BITMAP UPDATE
  for (genvar b = 0; b < 4; b++) begin : g_bank_update
    assign bank_write[b] = arm_acts || (accept && st_op.num[1:0] == 2'(b));
    assign bank_new[b]   = arm_acts ? 64'd0 : (bank_word[b] | (64'd1 << st_op.num[7:2]));
  end

  // CONTEXT UPDATE
  assign context_write = arm_acts || base_acts;
  assign context_new   = base_acts ? {22'd0, st_data[57:0]}
                                   : {st_data[21:16], st_data[15:8], st_data[7:0], context_base};

  // EXPIRE RECORD
  logic [255:0] holes;
  logic [511:0] expire_record;

  for (genvar i = 0; i < 256; i++) begin : g_hole
    assign holes[i] = !bank_word[i % 4][i / 4] && (8'(i) <= context_count_m1);
  end

  assign expire_record = {241'd0, 1'b1, context_count_m1, context_gen, holes};

  // STAGING
  rxp_lane_staging #(.ENTRIES(STAGING_ENTRIES)) u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (accept || expire_acts),
    .push_record   (expire_acts),
    .push_closing  (closing),
    .push_msg      (st_op.msg),
    .push_addr     (expire_acts ? 58'd0 : write_address),
    .push_data     (expire_acts ? expire_record : st_data),
    .push_gen      (context_gen),
    .push_count_m1 (context_count_m1),
    .full_next     (staging_full_next),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_record    (out_record),
    .out_msg       (out_msg),
    .out_addr      (out_addr),
    .out_data      (out_data)
  );

  // PULSES AND WHEEL REQUESTS
  logic frag_drop_q;
  logic ctl_reject_q;
  logic whl_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_drop_q    <= 1'b0;
      frag_drop_code <= 2'd0;
      ctl_reject_q   <= 1'b0;
      whl_valid_q    <= 1'b0;
      whl_set        <= 1'b0;
      whl_msg        <= 8'd0;
      whl_slot       <= 8'd0;
    end else begin
      frag_drop_q    <= dropped;
      frag_drop_code <= dropped ? drop_code : 2'd0;
      ctl_reject_q   <= rejected;
      whl_valid_q    <= arm_acts || closing;
      if (arm_acts || closing) begin
        whl_set  <= arm_acts;
        whl_msg  <= st_op.msg;
        whl_slot <= arm_acts ? st_data[15:8] : context_slot;
      end
    end
  end

  assign frag_drop  = frag_drop_q && rst_n;
  assign ctl_reject = ctl_reject_q && rst_n;
  assign whl_valid  = whl_valid_q && rst_n;

endmodule
