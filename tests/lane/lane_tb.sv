// Self-checking unit bench of the lane partition against a behavioural model.
`timescale 1ns/1ps

module lane_tb;

  parameter int STAGING_ENTRIES = 2;
  localparam int FRAG_CREDITS    = 6;
  localparam int CTL_CREDITS     = 4;

  localparam logic [1:0] OP_BASE   = 2'd0;
  localparam logic [1:0] OP_ARM    = 2'd1;
  localparam logic [1:0] OP_EXPIRE = 2'd2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         frag_valid = 1'b0;
  logic [7:0]   frag_msg = '0;
  logic [7:0]   frag_num = '0;
  logic [5:0]   frag_gen = '0;
  logic [511:0] frag_data = '0;
  logic         frag_credit;
  logic         frag_drop;
  logic [1:0]   frag_drop_code;

  logic         ctl_valid = 1'b0;
  logic [1:0]   ctl_op = '0;
  logic [7:0]   ctl_msg = '0;
  logic [57:0]  ctl_arg = '0;
  logic         ctl_credit;
  logic         ctl_accept;
  logic         ctl_reject;

  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_record;
  logic         out_closing;
  logic [13:0]  out_result;
  logic [7:0]   out_msg;
  logic [57:0]  out_addr;
  logic [511:0] out_data;

  logic         whl_valid;
  logic         whl_set;
  logic [7:0]   whl_msg;
  logic [7:0]   whl_slot;

  logic [3:0]   scan_out;

  always #0.5 clk = !clk;

  rxp_lane #(
    .STAGING_ENTRIES (STAGING_ENTRIES),
    .FRAG_CREDITS    (FRAG_CREDITS),
    .CTL_CREDITS     (CTL_CREDITS)
  ) dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .frag_valid     (frag_valid),
    .frag_msg       (frag_msg),
    .frag_num       (frag_num),
    .frag_gen       (frag_gen),
    .frag_data      (frag_data),
    .frag_credit    (frag_credit),
    .frag_drop      (frag_drop),
    .frag_drop_code (frag_drop_code),
    .ctl_valid      (ctl_valid),
    .ctl_op         (ctl_op),
    .ctl_msg        (ctl_msg),
    .ctl_arg        (ctl_arg),
    .ctl_credit     (ctl_credit),
    .ctl_accept     (ctl_accept),
    .ctl_reject     (ctl_reject),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_record     (out_record),
    .out_closing    (out_closing),
    .out_result     (out_result),
    .out_msg        (out_msg),
    .out_addr       (out_addr),
    .out_data       (out_data),
    .whl_valid      (whl_valid),
    .whl_set        (whl_set),
    .whl_msg        (whl_msg),
    .whl_slot       (whl_slot)
  );

  // REFERENCE MODEL
  typedef struct {
    bit        armed;
    int        arrived;
    bit [57:0] base;
    bit [7:0]  count_m1;
    bit [7:0]  slot;
    bit [5:0]  gen;
    bit [8:0]  revolution;    // of the deadline, from the arm
    bit [255:0] bitmap;
  } message_t;

  typedef struct {
    bit         record;
    bit         closing;
    bit [13:0]  result;
    bit [7:0]   msg;
    bit [57:0]  addr;
    bit [511:0] data;
  } out_item_t;

  typedef struct {
    bit [7:0]   msg;
    bit [7:0]   num;
    bit [5:0]   gen;
    bit [511:0] data;
  } frag_item_t;

  typedef struct {
    bit [1:0]  op;
    bit [7:0]  msg;
    bit [57:0] arg;
  } ctl_item_t;

  message_t   model [256];
  frag_item_t frag_queue [$];
  ctl_item_t  ctl_queue [$];
  out_item_t  out_expected [$];
  bit [16:0]  whl_expected [$];      // sets, in order
  bit [15:0]  clear_expected [$];    // clears, in order
  bit [1:0]   drop_expected [$];
  int         reject_expected;
  int         reject_seen;
  int         accept_expected;
  int         accept_seen;
  int         errors;
  int         cycle;
  int         frag_credits;
  int         ctl_credits;
  int         out_count;
  int         write_count;
  int         last_out_cycle;
  int         last_write_cycle;
  int         first_out_cycle;
  int         first_accept_cycle;
  int         first_whl_cycle;
  int         unarmed_drops;
  int         reset_edges;       // edges sampled in reset so far, outputs clear at the first
  int         closes [256];      // closing writes per message
  int         records [256];     // expire records per message
  int         set_cycle [256];   // latest set per message
  int         accept_cycles [$];
  bit         watch_issues;      // count the lane's issue cycles
  int         issue_count;
  int         first_issue_cycle;
  int         last_issue_cycle;
  int         last_reject_cycle;
  int         clears_displaced;
  int         credit_waits;      // cycles a fragment waited for a credit
  int         credits_left_min;
  int         early_expires;     // early expires of an ARMED message with its slot, by the model

  function automatic bit [511:0] payload(bit [7:0] msg, bit [7:0] num, bit [5:0] gen, int tag);
    return {16{msg, num, 2'b00, gen, tag[7:0]}};
  endfunction

  function automatic void model_frag(frag_item_t f);
    message_t m;
    m = model[f.msg];
    if (!m.armed) begin
      drop_expected.push_back(2'd0);
    end else if (f.gen != m.gen) begin
      drop_expected.push_back(2'd1);
    end else if (f.num > m.count_m1) begin
      drop_expected.push_back(2'd2);
    end else if (m.bitmap[f.num]) begin
      drop_expected.push_back(2'd3);
    end else begin
      out_item_t w;
      w.record  = 1'b0;
      w.closing = (m.arrived == int'(m.count_m1));
      w.result  = {m.count_m1, m.gen};
      w.msg     = f.msg;
      w.addr    = m.base + 58'(f.num);
      w.data    = f.data;
      out_expected.push_back(w);
      m.bitmap[f.num] = 1'b1;
      if (w.closing) begin
        clear_expected.push_back({f.msg, m.slot});
        m.armed   = 1'b0;
        m.arrived = 0;
      end else begin
        m.arrived++;
      end
    end
    model[f.msg] = m;
  endfunction

  function automatic void model_ctl(ctl_item_t c);
    message_t m;
    m = model[c.msg];
    if (c.op == OP_BASE) begin
      if (m.armed) begin
        reject_expected++;
      end else begin
        accept_expected++;
        m.base     = c.arg;
        m.count_m1   = '0;
        m.slot       = '0;
        m.gen        = '0;
        m.revolution = '0;
      end
    end else if (c.op == OP_ARM) begin
      if (m.armed) begin
        reject_expected++;
      end else begin
        accept_expected++;
        m.armed    = 1'b1;
        m.arrived  = 0;
        m.count_m1 = c.arg[7:0];
        m.slot     = c.arg[15:8];
        m.gen      = c.arg[21:16];
        m.revolution = c.arg[30:22];
        m.bitmap   = '0;
        whl_expected.push_back({1'b1, c.msg, c.arg[15:8]});
      end
    end else if (c.op == OP_EXPIRE) begin
      bit [8:0] gap;
      gap = m.revolution - c.arg[16:8];
      if (m.armed && m.slot == c.arg[7:0] && (gap == 9'd1 || gap == 9'd2)) begin
        // Early: the message stays ARMED and its wheel bit is set again in the same row.
        whl_expected.push_back({1'b1, c.msg, m.slot});
        early_expires++;
      end else if (m.armed && m.slot == c.arg[7:0]) begin
        out_item_t r;
        bit [255:0] holes;
        for (int i = 0; i < 256; i++) begin
          holes[i] = !m.bitmap[i] && (i <= int'(m.count_m1));
        end
        r.record  = 1'b1;
        r.closing = 1'b0;
        r.result  = {m.count_m1, m.gen};
        r.msg     = c.msg;
        r.addr    = '0;
        r.data    = {241'd0, 1'b1, m.count_m1, m.gen, holes};
        out_expected.push_back(r);
        m.armed   = 1'b0;
        m.arrived = 0;
      end
    end
    model[c.msg] = m;
  endfunction

  // MONITORS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // The model follows the lane's own issue order, taken from its buffer pops. Both
      // buffers pop in one cycle only for operations on different messages, which commute.
      if (dut.ctl_pop) begin
        model_ctl(ctl_queue.pop_front());
      end
      if (dut.frag_pop) begin
        model_frag(frag_queue.pop_front());
      end
      if (frag_credit) begin
        frag_credits++;
      end
      if (ctl_credit) begin
        ctl_credits++;
      end
      if (out_valid && out_ready) begin
        out_item_t e;
        if (out_expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected out_ record=%0d msg=%0d addr=%h",
                   cycle, out_record, out_msg, out_addr);
          errors++;
        end else begin
          e = out_expected.pop_front();
          if (e.record !== out_record || e.closing !== out_closing || e.result !== out_result
              || e.msg !== out_msg || e.addr !== out_addr || e.data !== out_data) begin
            $display("ERROR cycle %0d: out_ got record=%0d closing=%0d result=%h msg=%0d addr=%h data[279:0]=%h",
                     cycle, out_record, out_closing, out_result, out_msg, out_addr, out_data[279:0]);
            $display("                 expected record=%0d closing=%0d result=%h msg=%0d addr=%h data[279:0]=%h",
                     e.record, e.closing, e.result, e.msg, e.addr, e.data[279:0]);
            errors++;
          end
        end
        out_count++;
        last_out_cycle = cycle;
        if (out_record) begin
          records[out_msg]++;
        end else if (out_closing) begin
          closes[out_msg]++;
        end
        if (!out_record) begin
          write_count++;
          last_write_cycle = cycle;
        end
      end
      if (out_valid && first_out_cycle < 0) begin
        first_out_cycle = cycle;
      end
      if (ctl_accept) begin
        accept_cycles.push_back(cycle);
      end
      if (watch_issues && dut.issue) begin
        issue_count++;
        if (first_issue_cycle < 0) begin
          first_issue_cycle = cycle;
        end
        last_issue_cycle = cycle;
      end
      if (ctl_reject) begin
        last_reject_cycle = cycle;
      end
      if (ctl_accept && first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      if (whl_valid && first_whl_cycle < 0) begin
        first_whl_cycle = cycle;
      end
      if (whl_valid && !whl_set) begin
        if (clear_expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected whl_ clear msg=%0d slot=%0d", cycle, whl_msg, whl_slot);
          errors++;
        end else if (clear_expected.pop_front() !== {whl_msg, whl_slot}) begin
          $display("ERROR cycle %0d: whl_ clear msg=%0d slot=%0d differs", cycle, whl_msg, whl_slot);
          errors++;
        end
      end
      // A set takes the place of a clear due in its cycle, because a clear is best-effort. While
      // out_ready is high, a closing write is shown in the cycle its clear would be sent.
      if (whl_valid && whl_set && out_valid && out_ready && out_closing && !out_record
          && clear_expected.size() != 0 && clear_expected[0][15:8] == out_msg) begin
        void'(clear_expected.pop_front());
        clears_displaced++;
      end
      if (whl_valid && whl_set) begin
        set_cycle[whl_msg] = cycle;
        if (whl_expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected whl_ set=%0d msg=%0d", cycle, whl_set, whl_msg);
          errors++;
        end else if (whl_expected.pop_front() !== {whl_set, whl_msg, whl_slot}) begin
          $display("ERROR cycle %0d: whl_ set=%0d msg=%0d slot=%0d differs", cycle, whl_set,
                   whl_msg, whl_slot);
          errors++;
        end
      end
      if (frag_drop && frag_drop_code == 2'd0) begin
        unarmed_drops++;
      end
      if (frag_drop) begin
        if (drop_expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected drop code %0d", cycle, frag_drop_code);
          errors++;
        end else if (drop_expected.pop_front() !== frag_drop_code) begin
          $display("ERROR cycle %0d: drop code %0d differs", cycle, frag_drop_code);
          errors++;
        end
      end
      if (ctl_reject) begin
        reject_seen++;
      end
      if (ctl_accept) begin
        accept_seen++;
      end
      if (ctl_accept && ctl_reject) begin
        $display("ERROR cycle %0d: ctl_accept and ctl_reject together", cycle);
        errors++;
      end
    end else if (reset_edges > 0
                 && (out_valid || whl_valid || frag_credit || ctl_credit || frag_drop || ctl_accept
                     || ctl_reject)) begin
      $display("ERROR cycle %0d: output high in reset", cycle);
      errors++;
    end
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // COVERAGE
  int cover_hold;
  int cover_bank_park;
  int cover_context_park;
  int cover_context_skip;
  int cover_control_beside;
  int cover_zero_word_wait;
  int cover_bitmap_forward;
  int cover_claim_stall;
  int cover_context_write;

  always @(posedge clk) begin
    if (rst_n) begin
      cover_hold          += int'(dut.hold);
      cover_context_write += int'(dut.u_context.drain);
      cover_context_park  += int'(dut.u_context.read_pending && dut.hold);
      cover_bank_park     += int'(dut.g_bank[0].u_bank.read_pending && dut.hold)
                           + int'(dut.g_bank[1].u_bank.read_pending && dut.hold)
                           + int'(dut.g_bank[2].u_bank.read_pending && dut.hold)
                           + int'(dut.g_bank[3].u_bank.read_pending && dut.hold);
      cover_claim_stall   += int'(dut.is_free && dut.candidate_valid && !dut.claims_granted);
      cover_context_skip     += int'(dut.capture && dut.u_context.skipped);
      cover_control_beside   += int'(dut.control_pops && dut.frag_pop);
      cover_zero_word_wait   += int'(dut.clear_waiting != 4'd0 && dut.clear_taken != dut.clear_waiting);
      cover_bitmap_forward   += int'(dut.capture && (dut.g_bank[0].u_bank.access_current
                                                     || dut.g_bank[1].u_bank.access_current
                                                     || dut.g_bank[2].u_bank.access_current
                                                     || dut.g_bank[3].u_bank.access_current));
    end
  end

  // DRIVERS
  task automatic send_frag(bit [7:0] msg, bit [7:0] num, bit [5:0] gen);
    frag_item_t f;
    while (frag_credits == 0) begin
      credit_waits++;
      @(negedge clk);
    end
    f.msg  = msg;
    f.num  = num;
    f.gen  = gen;
    f.data = payload(msg, num, gen, cycle);
    frag_credits--;
    credits_left_min = (frag_credits < credits_left_min) ? frag_credits : credits_left_min;
    frag_queue.push_back(f);
    frag_valid = 1'b1;
    frag_msg   = f.msg;
    frag_num   = f.num;
    frag_gen   = f.gen;
    frag_data  = f.data;
    @(negedge clk);
    frag_valid = 1'b0;
  endtask

  task automatic send_ctl(bit [1:0] op, bit [7:0] msg, bit [57:0] arg);
    ctl_item_t c;
    while (ctl_credits == 0) begin
      @(negedge clk);
    end
    c.op  = op;
    c.msg = msg;
    c.arg = arg;
    ctl_credits--;
    ctl_queue.push_back(c);
    ctl_valid = 1'b1;
    ctl_op    = op;
    ctl_msg   = msg;
    ctl_arg   = arg;
    @(negedge clk);
    ctl_valid = 1'b0;
  endtask

  // An arm and an expire of revolution 0, so that every expire of these is on time or late.
  task automatic arm(bit [7:0] msg, bit [7:0] count_m1, bit [7:0] slot, bit [5:0] gen);
    send_ctl(OP_ARM, msg, {36'd0, gen, slot, count_m1});
  endtask

  task automatic expire(bit [7:0] msg, bit [7:0] slot);
    send_ctl(OP_EXPIRE, msg, {50'd0, slot});
  endtask

  // The deadline's revolution goes in bits 30:22 of an arm, the scan's in bits 16:8 of an expire.
  task automatic arm_at(bit [7:0] msg, bit [7:0] count_m1, bit [7:0] slot, bit [5:0] gen,
                        bit [8:0] revolution);
    send_ctl(OP_ARM, msg, {27'd0, revolution, gen, slot, count_m1});
  endtask

  task automatic expire_at(bit [7:0] msg, bit [7:0] slot, bit [8:0] revolution);
    send_ctl(OP_EXPIRE, msg, {41'd0, revolution, slot});
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain(string name);
    int wait_cycles;
    wait_cycles = 0;
    while ((out_expected.size() != 0 || frag_queue.size() != 0 || ctl_queue.size() != 0
            || whl_expected.size() != 0 || clear_expected.size() != 0 || drop_expected.size() != 0)
           && wait_cycles < 5000) begin
      @(negedge clk);
      wait_cycles++;
    end
    idle(12);
    if (out_expected.size() != 0 || frag_queue.size() != 0 || ctl_queue.size() != 0
        || whl_expected.size() != 0 || clear_expected.size() != 0 || drop_expected.size() != 0
        || out_valid) begin
      $display("ERROR %s: left out=%0d frag=%0d ctl=%0d whl=%0d clear=%0d drop=%0d", name,
               out_expected.size(), frag_queue.size(), ctl_queue.size(), whl_expected.size(),
               clear_expected.size(), drop_expected.size());
      errors++;
    end
    if (reject_seen != reject_expected) begin
      $display("ERROR %s: %0d rejects, expected %0d", name, reject_seen, reject_expected);
      errors++;
    end
    if (accept_seen != accept_expected) begin
      $display("ERROR %s: %0d accepted arms and base writes, expected %0d", name, accept_seen, accept_expected);
      errors++;
    end
    $display("%s done at cycle %0d, errors %0d", name, cycle, errors);
  endtask

  // Closes a message by an expire of its slot in its deadline's revolution, so that it can be
  // armed again.
  task automatic close(bit [7:0] msg);
    expire_at(msg, model[msg].slot, model[msg].revolution);
  endtask

  // TESTS
  task automatic test_in_order();
    send_ctl(OP_BASE, 8'd5, 58'h100_0000);
    arm(8'd5, 8'd7, 8'd3, 6'd1);
    for (int i = 0; i < 8; i++) begin
      send_frag(8'd5, 8'(i), 6'd1);
    end
    drain("in order");
  endtask

  task automatic test_checks();
    send_ctl(OP_BASE, 8'd9, 58'h3ff_ffff_ffff_ff80);
    arm(8'd9, 8'd9, 8'd20, 6'd2);
    send_frag(8'd9, 8'd7, 6'd2);
    send_frag(8'd9, 8'd2, 6'd2);
    send_frag(8'd9, 8'd7, 6'd2);
    send_frag(8'd9, 8'd3, 6'd1);
    send_frag(8'd9, 8'd10, 6'd2);
    send_frag(8'd9, 8'd200, 6'd2);
    send_frag(8'd11, 8'd0, 6'd0);
    send_ctl(OP_BASE, 8'd9, 58'h5);
    arm(8'd9, 8'd1, 8'd1, 6'd0);
    send_frag(8'd9, 8'd9, 6'd2);
    send_frag(8'd9, 8'd0, 6'd2);
    expire(8'd9, 8'd21);
    idle(3);
    expire(8'd9, 8'd20);
    send_frag(8'd9, 8'd1, 6'd2);
    drain("checks");
  endtask

  // Low-byte carries into the upper address bits.
  task automatic test_address_carry();
    send_ctl(OP_BASE, 8'd12, 58'h0ff_ffff_ffff_fff0);
    arm(8'd12, 8'd31, 8'd4, 6'd0);
    for (int i = 31; i >= 0; i--) begin
      send_frag(8'd12, 8'(i), 6'd0);
    end
    drain("address carry");
  endtask

  task automatic test_full_message();
    send_ctl(OP_BASE, 8'd200, 58'h00ff_ffff_ff00);
    arm(8'd200, 8'd255, 8'd7, 6'd63);
    for (int i = 255; i >= 0; i--) begin
      send_frag(8'd200, 8'(i), 6'd63);
    end
    drain("full message");
  endtask

  // An arm followed by a fragment of the same index at every cycle offset.
  task automatic test_arm_race();
    for (int offset = 0; offset <= 5; offset++) begin
      bit [7:0] msg;
      msg = 8'(40 + offset);
      send_ctl(OP_BASE, msg, 58'h1000 + 58'(offset * 4096));
      arm(msg, 8'd3, 8'd9, 6'd4);
      send_frag(msg, 8'd0, 6'd4);
      send_frag(msg, 8'd1, 6'd4);
      close(msg);
      drain("arm race setup");
      // The next base write and arm follow the use just closed, with its bitmap still buffered.
      send_ctl(OP_BASE, msg, 58'h2_0000 + 58'(offset * 4096));
      fork
        arm(msg, 8'd1, 8'd10, 6'd5);
        begin
          idle(offset);
          send_frag(msg, 8'd1, 6'd5);
        end
      join
      send_frag(msg, 8'd0, 6'd5);
      drain($sformatf("arm race offset %0d", offset));
    end
    for (int offset = 0; offset <= 5; offset++) begin
      bit [7:0] msg;
      msg = 8'(40 + offset);
      fork
        arm(msg, 8'd0, 8'd11, 6'd6);
        begin
          idle(offset);
          send_frag(msg, 8'd0, 6'd6);
        end
      join
      drain($sformatf("arm race one fragment offset %0d", offset));
    end
  endtask

  // Fragments 0 to count - 1 of one message, with fragment duplicate sent twice.
  task automatic stream_with_duplicate(bit [7:0] msg, int count, int duplicate, bit [5:0] gen);
    for (int f = 0; f < count; f++) begin
      send_frag(msg, 8'(f), gen);
      if (f == duplicate) begin
        send_frag(msg, 8'(f), gen);
      end
    end
  endtask

  // An arm of another message is decided in the one cycle of a stream whose fragment is
  // dropped, so the next accepted fragment's bitmap write holds back one of its zero words.
  task automatic test_arm_in_stream();
    for (int offset = 0; offset <= 10; offset++) begin
      bit [7:0] msg;
      bit [7:0] other;
      msg   = 8'(90 + offset);
      other = 8'(110 + offset);
      send_ctl(OP_BASE, msg, 58'h3_0000 + 58'(offset * 4096));
      send_ctl(OP_BASE, other, 58'h4_0000 + 58'(offset * 4096));
      arm(msg, 8'd23, 8'd12, 6'd7);
      drain("arm in stream setup");
      fork
        stream_with_duplicate(msg, 24, 7, 6'd7);
        begin
          idle(offset);
          arm(other, 8'd0, 8'd13, 6'd8);
        end
      join
      send_frag(other, 8'd0, 6'd8);
      drain($sformatf("arm in stream offset %0d", offset));
    end
  endtask

  // The last fragment and the expire of a message meet at every offset.
  task automatic test_last_meets_expire();
    for (int offset = -4; offset <= 4; offset++) begin
      bit [7:0] msg;
      msg = 8'(60 + offset + 4);
      send_ctl(OP_BASE, msg, 58'h9_0000 + 58'(msg));
      arm(msg, 8'd2, 8'd30, 6'd1);
      send_frag(msg, 8'd0, 6'd1);
      send_frag(msg, 8'd2, 6'd1);
      drain("last meets expire setup");
      fork
        begin
          if (offset < 0) idle(-offset);
          send_frag(msg, 8'd1, 6'd1);
        end
        begin
          if (offset > 0) idle(offset);
          expire(msg, 8'd30);
        end
      join
      drain($sformatf("last meets expire offset %0d", offset));
    end
  endtask

  // Two fragments in consecutive cycles on every bank pattern, with back-pressure.
  task automatic test_back_pressure();
    send_ctl(OP_BASE, 8'd100, 58'h77_0000);
    arm(8'd100, 8'd63, 8'd50, 6'd9);
    fork
      begin
        for (int i = 0; i < 64; i++) begin
          send_frag(8'd100, 8'((i * 37) % 64), 6'd9);
        end
      end
      begin
        repeat (400) begin
          @(negedge clk);
          out_ready = ($urandom_range(0, 3) == 0);
        end
        out_ready = 1'b1;
      end
    join
    drain("back-pressure");
  endtask

  task automatic test_random(int operations, int seed, int messages, int ready_percent);
    int unused;
    unused = $urandom(seed);
    for (int m = 128; m < 128 + messages; m++) begin
      send_ctl(OP_BASE, 8'(m), 58'(m) << 20);
    end
    fork
      begin
        for (int n = 0; n < operations; n++) begin
          int kind;
          bit [7:0] msg;
          msg  = 8'(128 + $urandom_range(0, messages - 1));
          kind = $urandom_range(0, 99);
          if (kind < 6) begin
            arm(msg, 8'($urandom_range(0, 11)), 8'($urandom_range(0, 3)),
                6'($urandom_range(0, 2)));
          end else if (kind < 11) begin
            expire(msg, 8'($urandom_range(0, 3)));
          end else if (kind < 12) begin
            send_ctl(OP_BASE, msg, 58'($urandom));
          end else begin
            send_frag(msg, 8'($urandom_range(0, 12)), 6'($urandom_range(0, 2)));
          end
          if ($urandom_range(0, 3) == 0) begin
            idle($urandom_range(1, 3));
          end
        end
      end
      begin
        repeat (operations * 2) begin
          @(negedge clk);
          out_ready = ($urandom_range(1, 100) <= ready_percent);
        end
        out_ready = 1'b1;
      end
    join
    drain($sformatf("random seed %0d", seed));
  endtask

  // Everything the lane holds is lost in a reset, while the stored bases stay.
  task automatic model_reset();
    frag_queue.delete();
    ctl_queue.delete();
    out_expected.delete();
    whl_expected.delete();
    clear_expected.delete();
    drop_expected.delete();
    reject_seen  = reject_expected;
    accept_seen  = accept_expected;
    frag_credits = FRAG_CREDITS;
    ctl_credits  = CTL_CREDITS;
    for (int m = 0; m < 256; m++) begin
      model[m].armed   = 1'b0;
      model[m].arrived = 0;
    end
  endtask

  // Reset of minimum length with staging full and operations in every stage, then an
  // operation in the first cycle after release.
  task automatic test_reset_mid_traffic();
    send_ctl(OP_BASE, 8'd60, 58'h40_0000);
    arm(8'd60, 8'd31, 8'd9, 6'd3);
    out_ready = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send_frag(8'd60, 8'(i), 6'd3);
    end
    idle(3);
    rst_n = 1'b0;
    idle(4);
    model_reset();
    out_ready = 1'b1;
    rst_n     = 1'b1;
    arm(8'd60, 8'd3, 8'd9, 6'd4);
    for (int i = 0; i < 4; i++) begin
      send_frag(8'd60, 8'(i), 6'd4);
    end
    drain("reset mid-traffic");
  endtask

  // Two context writes ahead of an operation that read the older context.
  task automatic test_context_window();
    for (int gap = 0; gap <= 2; gap++) begin
      send_ctl(OP_BASE, 8'd30, 58'h10_0000);
      send_ctl(OP_BASE, 8'd31, 58'h11_0000);
      drain("context window setup");
      // The arm reads row 30 while both base writes ahead of it are still to land.
      send_ctl(OP_BASE, 8'd30, 58'h20_0000 + 58'(gap));
      idle(gap);
      send_ctl(OP_BASE, 8'd31, 58'h30_0000);
      arm(8'd30, 8'd1, 8'd2, 6'd3);
      send_frag(8'd30, 8'd1, 6'd3);
      send_frag(8'd30, 8'd0, 6'd3);
      drain($sformatf("context window gap %0d", gap));
    end
  endtask

  // Bitmap reads that land while staging holds the pipeline.
  task automatic test_held_reads();
    for (int m = 0; m < 32; m++) begin
      send_ctl(OP_BASE, 8'(m + 64), 58'h50_0000 + 58'(m * 256));
      arm(8'(m + 64), 8'd7, 8'd12, 6'd2);
    end
    drain("held reads setup");
    fork
      for (int round = 0; round < 8; round++) begin
        for (int m = 0; m < 32; m++) begin
          send_frag(8'(m + 64), 8'((round * 5 + m) % 8), 6'd2);
        end
      end
      repeat (700) begin
        @(negedge clk);
        out_ready = ($urandom_range(0, 2) == 0);
      end
    join
    out_ready = 1'b1;
    drain("held reads");
  endtask

  task automatic test_latency();
    int start;
    send_ctl(OP_BASE, 8'd20, 58'h4_0000);
    arm(8'd20, 8'd3, 8'd5, 6'd0);
    drain("latency setup");
    // Inputs go up at a falling edge, so the lane samples them at the next rising edge.
    first_out_cycle = -1;
    start = cycle;
    send_frag(8'd20, 8'd0, 6'd0);
    drain("fragment latency");
    if (first_out_cycle - start != 5) begin
      $display("ERROR fragment latency %0d", first_out_cycle - start);
      errors++;
    end
    $display("FIGURE lane_fragment_latency_edges %0d", first_out_cycle - start);
    first_out_cycle = -1;
    start = cycle;
    expire(8'd20, 8'd5);
    drain("expire latency");
    if (first_out_cycle - start != 5) begin
      $display("ERROR expire latency %0d", first_out_cycle - start);
      errors++;
    end
    $display("FIGURE lane_expire_latency_edges %0d", first_out_cycle - start);
    first_accept_cycle = -1;
    start = cycle;
    send_ctl(OP_BASE, 8'd21, 58'h5_0000);
    drain("base write latency");
    if (first_accept_cycle - start != 3) begin
      $display("ERROR base write latency %0d", first_accept_cycle - start);
      errors++;
    end
    $display("FIGURE lane_base_accept_latency_edges %0d", first_accept_cycle - start);
    first_accept_cycle = -1;
    first_whl_cycle = -1;
    start = cycle;
    arm(8'd21, 8'd3, 8'd6, 6'd0);
    drain("arm latency");
    if (first_accept_cycle - start != 3 || first_whl_cycle - start != 4) begin
      $display("ERROR arm latency %0d to ctl_accept, %0d to whl_valid", first_accept_cycle - start,
               first_whl_cycle - start);
      errors++;
    end
    $display("FIGURE lane_arm_accept_latency_edges %0d", first_accept_cycle - start);
    $display("FIGURE lane_arm_set_latency_edges %0d", first_whl_cycle - start);
    expire(8'd21, 8'd6);
    drain("arm latency expire");
  endtask

  task automatic test_rate();
    int start;
    int writes;
    send_ctl(OP_BASE, 8'd150, 58'h8_0000);
    arm(8'd150, 8'd255, 8'd1, 6'd0);
    for (int m = 0; m < 64; m++) begin
      send_ctl(OP_BASE, 8'(m + 160), 58'h9_0000);
      arm(8'(m + 160), 8'd3, 8'd1, 6'd0);
    end
    drain("rate setup");
    // One message, consecutive fragments.
    writes = out_count;
    start = cycle;
    fork
      for (int i = 0; i < 120; i++) begin
        send_frag(8'd150, 8'(i), 6'd0);
      end
    join
    drain("rate consecutive");
    $display("FIGURE lane_cycles_per_fragment_consecutive %0.2f",
             real'(last_out_cycle - start - 5) / real'(out_count - writes - 1));
    // Every fragment on bank 0 in a different row.
    writes = out_count;
    start = cycle;
    for (int m = 0; m < 64; m++) begin
      send_frag(8'(m + 160), 8'd0, 6'd0);
    end
    drain("rate one bank");
    $display("FIGURE lane_cycles_per_fragment_one_bank %0.2f",
             real'(last_out_cycle - start - 5) / real'(out_count - writes - 1));
    // Four messages interleaved fragment by fragment.
    for (int m = 0; m < 4; m++) begin
      send_ctl(OP_BASE, 8'(m + 240), 58'ha_0000);
      arm(8'(m + 240), 8'd255, 8'd1, 6'd0);
    end
    drain("rate interleaved setup");
    writes = out_count;
    start = cycle;
    for (int i = 0; i < 30; i++) begin
      for (int m = 0; m < 4; m++) begin
        send_frag(8'(m + 240), 8'(i), 6'd0);
      end
    end
    drain("rate interleaved");
    $display("FIGURE lane_cycles_per_fragment_four_interleaved %0.2f",
             real'(last_out_cycle - start - 5) / real'(out_count - writes - 1));
    // Messages of four fragments back to back, so that every fourth write closes its message.
    for (int m = 0; m < 16; m++) begin
      send_ctl(OP_BASE, 8'(m + 224), 58'hb_0000 + 58'(m * 4));
      arm(8'(m + 224), 8'd3, 8'd1, 6'd0);
    end
    drain("rate closing setup");
    writes = write_count;
    start = cycle;
    for (int m = 0; m < 16; m++) begin
      for (int i = 0; i < 4; i++) begin
        send_frag(8'(m + 224), 8'(i), 6'd0);
      end
    end
    drain("rate closing");
    $display("FIGURE lane_cycles_per_fragment_closing %0.2f",
             real'(last_write_cycle - start - 5) / real'(write_count - writes - 1));
    if (last_write_cycle - start - 5 != write_count - writes - 1) begin
      $display("ERROR closing messages back to back took %0d cycles for %0d writes",
               last_write_cycle - start - 4, write_count - writes);
      errors++;
    end
  endtask

  // CONTROL STAGE CASES
  // Fragments 0 to count - 1 of two messages in turn, one a cycle.
  task automatic stream_in_turn(bit [7:0] first, bit [7:0] second, int count, bit [5:0] gen);
    for (int i = 0; i < count; i++) begin
      send_frag(first, 8'(i), gen);
      send_frag(second, 8'(i), gen);
    end
  endtask

  // Fragments of two messages in turn read the context store in every cycle. An arm of a third
  // message and an expire behind it must still be decided within a few cycles of the latency
  // of an idle lane (4 and 5 edges).
  task automatic test_control_under_stream();
    int start;
    int accept_delay;
    int record_delay;
    send_ctl(OP_BASE, 8'd110, 58'h60_0000);
    arm(8'd110, 8'd255, 8'd40, 6'd1);
    send_ctl(OP_BASE, 8'd111, 58'h61_0000);
    arm(8'd111, 8'd255, 8'd40, 6'd1);
    send_ctl(OP_BASE, 8'd112, 58'h62_0000);
    send_ctl(OP_BASE, 8'd113, 58'h63_0000);
    arm(8'd113, 8'd3, 8'd43, 6'd1);
    drain("control under stream setup");
    first_accept_cycle = -1;
    record_delay = -1;
    fork
      stream_in_turn(8'd110, 8'd111, 100, 6'd1);
      begin
        idle(20);
        start = cycle;
        arm(8'd112, 8'd3, 8'd41, 6'd1);
        expire(8'd113, 8'd43);
        while (!(out_valid && out_ready && out_record && out_msg == 8'd113)) begin
          @(negedge clk);
        end
        record_delay = cycle - start;
      end
    join
    drain("control under stream");
    accept_delay = first_accept_cycle - start;
    $display("FIGURE lane_arm_accept_under_stream_edges %0d", accept_delay);
    $display("FIGURE lane_expire_record_under_stream_edges %0d", record_delay);
    if (accept_delay > 16 || record_delay > 16) begin
      $display("ERROR control under stream: arm accepted after %0d edges, expire record after %0d", accept_delay,
               record_delay);
      errors++;
    end
    close(8'd110);
    close(8'd111);
    close(8'd112);
    drain("control under stream close");
  endtask

  // Consecutive fragments of one message on bank 0 skip the context read, so the context store
  // is free, but ST writes bank 0 in every cycle. The zero word of the first arm for bank 0 must
  // still find a cycle, so that the second arm is decided within a few cycles.
  task automatic test_zero_word_under_stream();
    int start;
    int accepts;
    int second_delay;
    send_ctl(OP_BASE, 8'd116, 58'h6a_0000);
    arm(8'd116, 8'd255, 8'd40, 6'd1);
    send_ctl(OP_BASE, 8'd118, 58'h6c_0000);
    send_ctl(OP_BASE, 8'd119, 58'h6d_0000);
    send_frag(8'd116, 8'd0, 6'd1);
    drain("zero word under stream setup");
    accepts = accept_seen;
    second_delay = -1;
    fork
      begin
        for (int i = 1; i < 64; i++) begin
          send_frag(8'd116, 8'(4 * i), 6'd1);
        end
      end
      begin
        idle(8);
        start = cycle;
        arm(8'd118, 8'd3, 8'd41, 6'd1);
        arm(8'd119, 8'd3, 8'd41, 6'd1);
        while (accept_seen - accepts < 2) begin
          @(negedge clk);
        end
        second_delay = cycle - start;
      end
    join
    drain("zero word under stream");
    $display("FIGURE lane_second_arm_under_one_bank_stream_edges %0d", second_delay);
    if (second_delay > 16) begin
      $display("ERROR zero word under stream: the second arm was accepted after %0d edges", second_delay);
      errors++;
    end
    close(8'd116);
    close(8'd118);
    close(8'd119);
    drain("zero word under stream close");
  endtask

  // A fragment that reaches the lane one cycle before the arm of its FREE message but still waits
  // in its buffer, behind a pipeline held by staging, when the arm is decided, is taken under the
  // arm.
  task automatic test_fragment_before_arm();
    int unarmed;
    send_ctl(OP_BASE, 8'd120, 58'h70_0000);
    arm(8'd120, 8'd15, 8'd44, 6'd1);
    send_ctl(OP_BASE, 8'd122, 58'h72_0000);
    drain("fragment before arm setup");
    unarmed = unarmed_drops;
    // Staging, the three stages and one buffer entry fill ahead of the fragment.
    out_ready = 1'b0;
    for (int i = 0; i < STAGING_ENTRIES + 4; i++) begin
      send_frag(8'd120, 8'(i), 6'd1);
    end
    send_frag(8'd122, 8'd0, 6'd2);
    arm(8'd122, 8'd1, 8'd45, 6'd2);
    idle(12);
    out_ready = 1'b1;
    drain("fragment before arm");
    if (unarmed_drops - unarmed != 0) begin
      $display("ERROR fragment before arm: %0d unarmed drops, the fragment waiting behind the arm was dropped",
               unarmed_drops - unarmed);
      errors++;
    end
    close(8'd120);
    close(8'd122);
    drain("fragment before arm close");
  endtask

  // A base write that was accepted while a stream kept the context store busy, then a core
  // reset. The next arm of that message must use the accepted base.
  task automatic test_base_write_across_reset();
    send_ctl(OP_BASE, 8'd115, 58'h65_0000);
    arm(8'd110, 8'd255, 8'd40, 6'd2);
    arm(8'd111, 8'd255, 8'd40, 6'd2);
    drain("base write across reset setup");
    fork
      stream_in_turn(8'd110, 8'd111, 30, 6'd2);
      begin
        idle(10);
        send_ctl(OP_BASE, 8'd115, 58'h66_0000);
      end
    join
    if (model[115].base != 58'h66_0000) begin
      $display("ERROR base write across reset: the base write was not accepted before the reset");
      errors++;
    end
    rst_n = 1'b0;
    idle(4);
    model_reset();
    rst_n = 1'b1;
    arm(8'd115, 8'd0, 8'd46, 6'd3);
    drain("base write across reset arm");
    send_frag(8'd115, 8'd0, 6'd3);
    drain("base write across reset");
  endtask

  // A failed case can leave the lane and the model apart, so a core reset returns both to FREE
  // before the next case.
  task automatic resync(int start_errors);
    if (errors != start_errors) begin
      rst_n = 1'b0;
      idle(4);
      model_reset();
      rst_n = 1'b1;
      idle(2);
    end
  endtask

  // An arm of a FREE message and a base write of it spacing cycles later, the lane idle or taking
  // another message's fragments one per cycle. The base write must find the message ARMED, and
  // the message keeps the arm's context.
  task automatic base_behind_arm(bit [7:0] msg, int spacing, bit streaming);
    int start_errors;
    int accepts;
    int rejects;
    int closes_before;
    int records_before;
    int start;
    int base_pulse;
    bit [57:0] old_base;
    start_errors = errors;
    old_base     = 58'h80_0000 + (58'(msg) << 8);
    send_ctl(OP_BASE, msg, old_base);
    if (streaming) begin
      send_ctl(OP_BASE, 8'd100, 58'h60_0000);
      arm(8'd100, 8'd255, 8'd40, 6'd1);
    end
    drain("base behind arm setup");
    accepts = accept_seen;
    rejects = reject_seen;
    accept_cycles.delete();
    last_reject_cycle = -1;
    fork
      begin
        if (streaming) begin
          for (int i = 0; i < 64; i++) begin
            send_frag(8'd100, 8'(i), 6'd1);
          end
        end
      end
      begin
        if (streaming) begin
          idle(20);
        end
        start = cycle;
        arm(msg, 8'd3, 8'd9, 6'd5);
        idle(spacing);
        send_ctl(OP_BASE, msg, 58'h90_0000);
      end
    join
    drain($sformatf("base behind arm spacing %0d stream %0d", spacing, streaming));
    base_pulse = (accept_cycles.size() > 1) ? accept_cycles[1] : last_reject_cycle;
    $display("FIGURE lane_base_behind_arm spacing %0d stream %0d: arm ctl_accept k+%0d, base write %s k+%0d",
             spacing, streaming, (accept_cycles.size() > 0) ? accept_cycles[0] - start : -1,
             (accept_cycles.size() > 1) ? "ctl_accept" : "ctl_reject", base_pulse - start);
    if (accept_seen - accepts != 1 || reject_seen - rejects != 1 || accept_cycles.size() != 1
        || last_reject_cycle < accept_cycles[0]) begin
      $display("ERROR base behind arm spacing %0d stream %0d: %0d accepts and %0d rejects, the base write was not rejected after the arm",
               spacing, streaming, accept_seen - accepts, reject_seen - rejects);
      errors++;
    end
    if (streaming) begin
      close(8'd100);
      drain("base behind arm stream close");
    end

    // Fragments of the armed use, then a late expire
    closes_before  = closes[msg];
    records_before = records[msg];
    for (int i = 0; i < 4; i++) begin
      send_frag(msg, 8'(i), 6'd5);
    end
    expire(msg, 8'd9);
    drain($sformatf("base behind arm spacing %0d stream %0d close", spacing, streaming));
    if (closes[msg] - closes_before != 1 || records[msg] - records_before != 0) begin
      $display("ERROR base behind arm spacing %0d stream %0d: %0d closing writes and %0d expire records, expected one closing write",
               spacing, streaming, closes[msg] - closes_before, records[msg] - records_before);
      errors++;
    end
    resync(start_errors);
  endtask

  task automatic test_base_behind_arm();
    int start_errors;
    start_errors = errors;
    for (int spacing = 0; spacing <= 4; spacing++) begin
      base_behind_arm(8'(1 + spacing), spacing, 1'b0);
    end
    for (int spacing = 0; spacing <= 9; spacing++) begin
      base_behind_arm(8'(11 + spacing), spacing, 1'b1);
    end
    $display("base behind arm: errors %0d", errors - start_errors);
  endtask

  // An arm's set leaves in the cycle after its decision, one edge after its ctl_accept. Only an
  // early expire's set can hold it longer, and the cases that measure this send no early expire.
  localparam int SET_AFTER_ACCEPT_EDGES = 1;

  // Four arms decided while another message's fragments arrive one per cycle. Every set must
  // follow its ctl_accept, and the sender must never wait for a credit.
  task automatic test_set_under_stream();
    int start_errors;
    int waits;
    int start;
    int length;
    int stream_end;
    int worst;
    start_errors = errors;
    send_ctl(OP_BASE, 8'd100, 58'h60_0000);
    arm(8'd100, 8'd255, 8'd40, 6'd1);
    for (int m = 0; m < 4; m++) begin
      send_ctl(OP_BASE, 8'(50 + m), 58'h70_0000 + 58'(m * 256));
      set_cycle[50 + m] = -1;
    end
    drain("set under stream setup");
    accept_cycles.delete();
    waits            = credit_waits;
    credits_left_min = FRAG_CREDITS;
    fork
      begin
        start = cycle;
        for (int i = 0; i < 200; i++) begin
          send_frag(8'd100, 8'(i), 6'd1);
        end
        length = cycle - start;
        stream_end = cycle;
      end
      begin
        idle(20);
        for (int m = 0; m < 4; m++) begin
          arm(8'(50 + m), 8'd0, 8'(41 + m), 6'd2);
        end
      end
    join
    drain("set under stream");

    // Set after accept
    worst = 0;
    if (accept_cycles.size() != 4) begin
      $display("ERROR set under stream: %0d arms accepted, expected 4", accept_cycles.size());
      errors++;
    end else begin
      for (int m = 0; m < 4; m++) begin
        int delay;
        delay = set_cycle[50 + m] - accept_cycles[m];
        worst = (delay > worst) ? delay : worst;
        if (set_cycle[50 + m] < 0 || delay != SET_AFTER_ACCEPT_EDGES) begin
          $display("ERROR set under stream: the set of message %0d came %0d edges after its ctl_accept",
                   50 + m, delay);
          errors++;
        end
      end
    end
    $display("FIGURE lane_set_after_accept_under_stream_edges %0d", worst);
    if (accept_cycles.size() != 0 && accept_cycles[accept_cycles.size() - 1] >= stream_end) begin
      $display("ERROR set under stream: the last arm was accepted %0d edges after the stream ended",
               accept_cycles[accept_cycles.size() - 1] - stream_end);
      errors++;
    end

    // Stream rate
    $display("FIGURE lane_stream_with_arms_cycles_for_200 %0d", length);
    $display("FIGURE lane_stream_with_arms_credit_waits %0d", credit_waits - waits);
    $display("FIGURE lane_stream_with_arms_credits_left_min %0d", credits_left_min);
    if (length != 200 || credit_waits != waits) begin
      $display("ERROR set under stream: 200 fragments took %0d cycles with %0d credit waits", length,
               credit_waits - waits);
      errors++;
    end

    for (int m = 0; m < 4; m++) begin
      send_frag(8'(50 + m), 8'd0, 6'd2);
    end
    close(8'd100);
    drain("set under stream close");
    resync(start_errors);
    $display("set under stream: errors %0d", errors - start_errors);
  endtask

  // An arm sent 8 to 15 cycles into a run of four-fragment messages back to back, so that its
  // set can fall in the cycle of a closing fragment's clear. The set must go out then.
  task automatic test_set_meets_clear();
    int start_errors;
    int offset_errors;
    int meetings;
    int worst;
    start_errors = errors;
    meetings     = 0;
    worst        = 0;
    for (int offset = 0; offset <= 7; offset++) begin
      bit [7:0] msg;
      int displaced;
      int delay;
      offset_errors = errors;
      msg = 8'(80 + offset);
      for (int m = 0; m < 16; m++) begin
        send_ctl(OP_BASE, 8'(60 + m), 58'hc0_0000 + 58'(m * 4));
        arm(8'(60 + m), 8'd3, 8'd1, 6'd3);
      end
      send_ctl(OP_BASE, msg, 58'hd0_0000 + 58'(offset * 256));
      set_cycle[msg] = -1;
      drain("set meets clear setup");
      accept_cycles.delete();
      displaced = clears_displaced;
      fork
        begin
          for (int m = 0; m < 16; m++) begin
            for (int i = 0; i < 4; i++) begin
              send_frag(8'(60 + m), 8'(i), 6'd3);
            end
          end
        end
        begin
          idle(8 + offset);
          arm(msg, 8'd0, 8'd42, 6'd4);
        end
      join
      drain($sformatf("set meets clear offset %0d", offset));
      meetings += clears_displaced - displaced;
      if (accept_cycles.size() != 1 || set_cycle[msg] < 0) begin
        $display("ERROR set meets clear offset %0d: %0d arms accepted, set seen %0d", offset,
                 accept_cycles.size(), set_cycle[msg] >= 0);
        errors++;
      end else begin
        delay = set_cycle[msg] - accept_cycles[0];
        worst = (delay > worst) ? delay : worst;
        if (delay != SET_AFTER_ACCEPT_EDGES) begin
          $display("ERROR set meets clear offset %0d: the set came %0d edges after its ctl_accept", offset,
                   delay);
          errors++;
        end
      end
      send_frag(msg, 8'd0, 6'd4);
      drain($sformatf("set meets clear offset %0d close", offset));
      resync(offset_errors);
    end
    $display("FIGURE lane_set_meets_clear_offsets_of_8 %0d", meetings);
    $display("FIGURE lane_set_after_accept_beside_closing_edges %0d", worst);
    if (meetings == 0) begin
      $display("ERROR set meets clear: no set fell in the cycle of a clear");
      errors++;
    end
    $display("set meets clear: errors %0d", errors - start_errors);
  endtask

  // An expire of a FREE message written spacing edges behind an arm of another FREE message,
  // while a third message's 50 fragments arrive one per cycle. The expire is ignored. The arm's
  // set leaves one edge after its ctl_accept, and the 50 fragments and the expire issue in 51
  // cycles, one each: the expire decides well after the set.
  task automatic expire_behind_arm(int spacing);
    int start_errors;
    int window;
    int delay;
    bit [7:0] msg;
    bit [7:0] free_msg;
    start_errors = errors;
    msg      = 8'(200 + spacing);
    free_msg = 8'(210 + spacing);
    send_ctl(OP_BASE, msg, 58'he0_0000 + 58'(spacing * 256));
    send_ctl(OP_BASE, 8'd100, 58'h60_0000);
    arm(8'd100, 8'd255, 8'd40, 6'd1);
    set_cycle[msg] = -1;
    drain("expire behind arm setup");
    accept_cycles.delete();
    issue_count       = 0;
    first_issue_cycle = -1;
    last_issue_cycle  = -1;
    watch_issues      = 1'b1;
    fork
      begin
        for (int i = 0; i < 50; i++) begin
          send_frag(8'd100, 8'(i), 6'd1);
        end
      end
      begin
        idle(20);
        arm(msg, 8'd3, 8'd50, 6'd3);
        idle(spacing - 1);
        expire(free_msg, 8'd9);
      end
    join
    drain($sformatf("expire behind arm spacing %0d", spacing));
    watch_issues = 1'b0;
    window = last_issue_cycle - first_issue_cycle + 1;
    $display("FIGURE lane_expire_behind_arm spacing %0d: %0d issues in %0d cycles", spacing, issue_count,
             window);
    if (issue_count != 51 || window != 51) begin
      $display("ERROR expire behind arm spacing %0d: 50 fragments and an expire issued %0d times over %0d cycles, expected 51 over 51",
               spacing, issue_count, window);
      errors++;
    end
    if (accept_cycles.size() != 1 || set_cycle[msg] < 0) begin
      $display("ERROR expire behind arm spacing %0d: %0d arms accepted, set seen %0d", spacing,
               accept_cycles.size(), set_cycle[msg] >= 0);
      errors++;
    end else begin
      delay = set_cycle[msg] - accept_cycles[0];
      if (delay != SET_AFTER_ACCEPT_EDGES) begin
        $display("ERROR expire behind arm spacing %0d: the set came %0d edges after its ctl_accept", spacing,
                 delay);
        errors++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      send_frag(msg, 8'(i), 6'd3);
    end
    close(8'd100);
    drain($sformatf("expire behind arm spacing %0d close", spacing));
    resync(start_errors);
  endtask

  task automatic test_expire_behind_arm();
    int start_errors;
    start_errors = errors;
    for (int spacing = 1; spacing <= 3; spacing++) begin
      expire_behind_arm(spacing);
    end
    $display("expire behind arm: errors %0d", errors - start_errors);
  endtask

  // EARLY EXPIRES
  // For each revolution of the arm and each gap (the arm's revolution minus the expire's, modulo
  // 512), one arm and one expire of its slot. Gaps 1 and 2 are early: the message stays ARMED, its
  // wheel bit is set again, and a fragment sent after it is written. Every other gap closes the
  // message with a record. The arm's revolutions cross bit 8 and the wrap at 512. Each step
  // drains before the next, so that fragments and expires decide in the order sent.
  task automatic test_revolutions();
    int start_errors;
    int start_early;
    int early_cases;
    int arm_revolutions [9] = '{0, 1, 2, 255, 256, 257, 384, 510, 511};
    int gaps [8] = '{1, 2, 0, 3, 255, 256, 257, 511};
    bit [7:0] msg;
    bit [7:0] slot;
    bit [5:0] gen;
    bit [8:0] revolution;
    string name;
    int records_before;
    int writes_before;
    int writes_expected;
    int case_errors;
    start_errors = errors;
    start_early  = early_expires;
    early_cases  = 0;
    msg = 8'd70;
    send_ctl(OP_BASE, msg, 58'h70_0000);
    foreach (arm_revolutions[i]) begin
      foreach (gaps[j]) begin
        name       = $sformatf("revolution %0d gap %0d", arm_revolutions[i], gaps[j]);
        slot       = 8'(i * 8 + j);
        gen        = 6'(i + j);
        revolution = 9'(arm_revolutions[i]);
        records_before  = records[msg];
        writes_before   = write_count;
        writes_expected = 0;
        case_errors     = errors;
        arm_at(msg, 8'd3, slot, gen, revolution);
        drain({name, " arm"});
        expire_at(msg, slot, revolution - 9'(gaps[j]));
        drain(name);
        // A case that has failed stops at once, since each further step would wait out the drain.
        if ((gaps[j] == 1 || gaps[j] == 2) && errors == case_errors) begin
          early_cases++;
          writes_expected = 2;
          // a fragment, the other early gap, a fragment, then the deadline's own revolution
          for (int step = 0; step < 4 && errors == case_errors; step++) begin
            case (step)
              0: send_frag(msg, 8'd1, gen);
              1: expire_at(msg, slot, revolution - 9'(3 - gaps[j]));
              2: send_frag(msg, 8'd2, gen);
              default: expire_at(msg, slot, revolution);
            endcase
            drain($sformatf("%s step %0d", name, step + 1));
          end
        end
        if (records[msg] != records_before + 1 || write_count != writes_before + writes_expected) begin
          $display("ERROR %s: %0d records and %0d writes, expected 1 and %0d", name,
                   records[msg] - records_before, write_count - writes_before, writes_expected);
          errors++;
        end
        resync(case_errors);
      end
    end
    // Each early case sends two early expires of an ARMED message with its slot.
    if (errors == start_errors && early_expires - start_early != 2 * early_cases) begin
      $display("ERROR revolutions: the model took %0d early expires, expected %0d",
               early_expires - start_early, 2 * early_cases);
      errors++;
    end
    $display("revolutions: %0d arm revolutions, %0d gaps, %0d early expires, errors %0d",
             $size(arm_revolutions), $size(gaps), early_expires - start_early, errors - start_errors);
  endtask

  initial begin
    errors          = 0;
    unarmed_drops   = 0;
    cover_hold          = 0;
    cover_bank_park     = 0;
    cover_context_park  = 0;
    cover_context_skip     = 0;
    cover_control_beside   = 0;
    cover_zero_word_wait   = 0;
    cover_bitmap_forward   = 0;
    cover_claim_stall   = 0;
    cover_context_write = 0;
    cycle           = 0;
    frag_credits    = FRAG_CREDITS;
    ctl_credits     = CTL_CREDITS;
    reject_expected = 0;
    reject_seen     = 0;
    accept_expected = 0;
    accept_seen     = 0;
    out_count       = 0;
    write_count     = 0;
    first_out_cycle = 0;
    reset_edges     = 0;
    clears_displaced  = 0;
    credit_waits      = 0;
    credits_left_min  = FRAG_CREDITS;
    early_expires     = 0;
    last_reject_cycle = -1;
    watch_issues      = 1'b0;
    issue_count       = 0;
    first_issue_cycle = -1;
    last_issue_cycle  = -1;
    for (int m = 0; m < 256; m++) begin
      model[m]     = '{default: '0};
      closes[m]    = 0;
      records[m]   = 0;
      set_cycle[m] = -1;
    end
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    test_in_order();
    test_checks();
    test_address_carry();
    test_full_message();
    test_arm_race();
    test_arm_in_stream();
    test_last_meets_expire();
    test_back_pressure();
    test_latency();
    test_rate();
    test_context_window();
    test_held_reads();
    test_reset_mid_traffic();
    test_random(3000, 1, 8, 80);
    test_random(3000, 7, 8, 80);
    test_random(4000, 3, 64, 35);
    test_random(4000, 5, 128, 60);
    test_control_under_stream();
    test_zero_word_under_stream();
    test_fragment_before_arm();
    test_base_write_across_reset();
    test_base_behind_arm();
    test_set_under_stream();
    test_set_meets_clear();
    test_expire_behind_arm();
    test_revolutions();

    $display("COVER hold %0d, bank park %0d, context park %0d, context skip %0d, control beside %0d, zero word wait %0d, bitmap forward %0d, claim stall %0d, context write %0d",
             cover_hold, cover_bank_park, cover_context_park, cover_context_skip, cover_control_beside,
             cover_zero_word_wait, cover_bitmap_forward, cover_claim_stall,
             cover_context_write);
    if (cover_hold == 0 || cover_bank_park == 0 || cover_context_park == 0
        || cover_context_skip == 0 || cover_control_beside == 0 || cover_zero_word_wait == 0
        || cover_bitmap_forward == 0 || cover_claim_stall == 0
        || cover_context_write == 0) begin
      $display("ERROR a pipeline case was never reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL lane bench, %0d errors", errors);
    end
    $display("PASS lane bench");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL lane bench, time-out");
  end

endmodule
