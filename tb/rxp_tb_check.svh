  // FAILURE
  bit failed = 1'b0;
  int open_uses = 0;
  int deadline_margin = 1500;              // cycles before a deadline after which a fragment may lose to the expire

  string step = "";                        // the part of the run in progress, for failure messages

  // The first failure is printed by one process, so that each call stays small when Verilator inlines it.
  string fail_reason = "";
  longint fail_cycle = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      fail_reason = reason;
      fail_cycle = cyc;
      failed = 1'b1;
    end
  endfunction

  initial begin
    wait (failed);
    $display("BENCH FAIL %s (cycle %0d, edge %0d, %0t%s)", fail_reason, fail_cycle, fail_cycle - edge0, $realtime,
             step == "" ? "" : {", ", step});
    $finish;
  end

  // PAYLOAD AND HEADER
  // Word 0 of every payload is the beat serial, so that a write names its beat.
  function automatic logic [511:0] beat_data(int serial, int seed);
    /*verilator no_inline_task*/
    logic [511:0] data;
    int unsigned x;
    data[31:0] = serial;
    for (int i = 1; i < 16; i++) begin
      x = serial * 32'h9E37_79B1 + i * 32'h85EB_CA77 + seed;
      x = x ^ (x >> 15);
      x = x * 32'h2C1B_3C6D;
      x = x ^ (x >> 12);
      x = x * 32'h297A_2D39;
      x = x ^ (x >> 15);
      data[32*i +: 32] = x;
    end
    return data;
  endfunction

  function automatic logic [63:0] beat_header(int serial);
    logic [63:0] header;
    header[9:0] = beat_msg[serial][9:0];
    header[17:10] = beat_frag[serial][7:0];
    header[23:18] = beat_gen[serial][5:0];
    header[63:24] = {$urandom, 8'($urandom)};
    return header;
  endfunction

  function automatic logic [255:0] count_mask(int count);
    /*verilator no_inline_task*/
    logic [255:0] mask;
    mask = '0;
    for (int i = 0; i < count; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // TICK SCHEDULE
  function automatic longint tick_cycle(longint n);
    return tick_ref_cyc + (n - tick_ref_n) * tick_interval;
  endfunction

  // First tick taken after cycle c.
  function automatic longint next_tick(longint c);
    if (c < tick_ref_cyc)
      return tick_ref_n;
    return tick_ref_n + (c - tick_ref_cyc) / tick_interval + 1;
  endfunction

  // First tick after cycle c that scans row slot.
  function automatic longint slot_tick(longint c, int slot);
    longint n;
    n = next_tick(c);
    while (n % 256 != slot)
      n++;
    return n;
  endfunction

  // A new interval written between cycles start and done takes effect from the tick after the next one.
  function automatic void interval_written(longint start, longint done, longint value);
    longint n;
    if (value < 16)
      value = 16;
    if (!tick_known)
      return;
    n = next_tick(done);
    if (next_tick(start) != n) begin
      tick_known = 1'b0;
      return;
    end
    tick_ref_cyc = tick_cycle(n);
    tick_ref_n = n;
    tick_interval = value;
    for (int u = 0; u < use_count_total; u++)
      if (use_state[u] == USE_OPEN && use_deadline[u] != 0 && !use_late_ok[u])
        use_deadline[u] = tick_cycle(slot_tick(use_arm_cyc[u], use_slot[u]));
  endfunction

  // BEAT CLASSIFICATION
  // The expected outcome of a fragment, from the bench's view of its message in ingress order.
  // Returns 0 when the outcome cannot be predicted with a single drop code.
  function automatic bit classify(int m, int frag, int gen, output int cls, output int code, output int u);
    bit checks_pass;
    int fail_code;
    u = msg_use[m];
    code = DROP_UNARMED;
    if (u < 0 || msg_closed[m]) begin
      cls = CLS_DROP;
      return 1'b1;
    end
    fail_code = -1;
    if (gen != use_gen[u])
      fail_code = DROP_STALE;
    else if (frag >= use_frags[u])
      fail_code = DROP_RANGE;
    else if (msg_sent[m][frag])
      fail_code = DROP_DUPLICATE;
    checks_pass = (fail_code < 0);
    if (cyc < use_arm_cyc[u] + ARM_LEAD || cyc < edge0 + WHEEL_CLEAR_EDGES + ARM_LEAD ||
        (use_deadline[u] != 0 && cyc > use_deadline[u] - deadline_margin) || !tick_known) begin
      cls = CLS_EITHER;
      return checks_pass;
    end
    if (!checks_pass) begin
      cls = CLS_DROP;
      code = fail_code;
      return 1'b1;
    end
    cls = CLS_ACCEPT;
    return 1'b1;
  endfunction

  // Queue a beat on ingress with a known class.
  function automatic int push_beat(int m, int frag, int gen, int cls, int code, int u);
    int s;
    if (beat_count >= MAX_BEATS)
      fail("bench beat table full");
    s = beat_count;
    beat_count++;
    beat_msg[s] = m;
    beat_frag[s] = frag;
    beat_gen[s] = gen;
    beat_use[s] = u;
    beat_cls[s] = cls;
    beat_code[s] = code;
    beat_state[s] = BEAT_PENDING;
    beat_take[s] = -1;
    beat_aw_first[s] = -1;
    if (cls == CLS_DROP) begin
      beat_state[s] = BEAT_DROPPED;
      exp_counter[code]++;
    end else begin
      lane_order[m % 4].push_back(s);
    end
    if (cls == CLS_ACCEPT) begin
      msg_sent[m][frag] = 1'b1;
      if ((msg_sent[m] & count_mask(use_frags[u])) == count_mask(use_frags[u]))
        msg_closed[m] = 1'b1;
    end
    ing_queue.push_back(s);
    return s;
  endfunction

  // Queue a beat whose outcome the bench predicts; the prediction must be certain.
  function automatic int send_fragment(int m, int frag, int gen);
    int cls;
    int code;
    int u;
    if (!classify(m, frag, gen, cls, code, u) || cls == CLS_EITHER)
      fail($sformatf("bench sent an unpredictable fragment (message %0d fragment %0d)", m, frag));
    return push_beat(m, frag, gen, cls, code, u);
  endfunction

  function automatic void settle_dropped(int s);
    beat_state[s] = BEAT_DROPPED;
    exp_counter[beat_code[s]]++;
  endfunction

  // Settle every beat still waiting; called only when the block is idle.
  function automatic void settle_lanes();
    int s;
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_order[lane].size() > 0) begin
        s = lane_order[lane].pop_front();
        if (beat_state[s] != BEAT_PENDING)
          continue;
        if (beat_cls[s] == CLS_ACCEPT)
          fail($sformatf("no write for beat %0d (message %0d fragment %0d)", s, beat_msg[s], beat_frag[s]));
        settle_dropped(s);
      end
    end
  endfunction

  // USES
  function automatic int new_use(int m, int count, int slot, int gen, longint arm_cyc);
    int u;
    if (use_count_total >= MAX_USES)
      fail("bench use table full");
    u = use_count_total;
    use_count_total++;
    use_msg[u] = m;
    use_gen[u] = gen;
    use_frags[u] = count;
    use_slot[u] = slot;
    use_base[u] = msg_base[m];
    use_written[u] = '0;
    use_wcount[u] = 0;
    use_bcount[u] = 0;
    use_error[u] = 1'b0;
    use_state[u] = USE_OPEN;
    use_expect[u] = EXPECT_EITHER;
    use_arm_cyc[u] = arm_cyc;
    use_deadline[u] = tick_known ? tick_cycle(slot_tick(arm_cyc, slot)) : 0;
    use_cpl_first[u] = -1;
    use_record_cyc[u] = -1;
    use_expired[u] = 1'b0;
    use_late_ok[u] = 1'b0;
    msg_use[m] = u;
    msg_closed[m] = 1'b0;
    msg_sent[m] = '0;
    msg_gen[m] = gen;
    open_uses++;
    return u;
  endfunction

  // WRITES
  function automatic void check_write(logic [1:0] id, logic [63:0] addr, logic [511:0] data, longint first);
    int s;
    int m;
    int u;
    int f;
    int h;
    bit found;
    s = int'(data[31:0]);
    if (s < 0 || s >= beat_count)
      fail($sformatf("write carries no beat that was sent (word 0 %h)", data[31:0]));
    if (data != beat_data(s, run_seed))
      fail($sformatf("write data differs from the payload of beat %0d", s));
    m = beat_msg[s];
    f = beat_frag[s];
    if (id != m[1:0])
      fail($sformatf("AWID %0d for message %0d", id, m));
    found = 1'b0;
    while (lane_order[m % 4].size() > 0) begin
      h = lane_order[m % 4].pop_front();
      if (h == s) begin
        found = 1'b1;
        break;
      end
      if (beat_state[h] == BEAT_PENDING) begin
        if (beat_cls[h] == CLS_ACCEPT)
          fail($sformatf("beat %0d (message %0d fragment %0d) not written before beat %0d of its lane",
                         h, beat_msg[h], beat_frag[h], s));
        settle_dropped(h);
      end
    end
    if (!found)
      fail($sformatf("write for beat %0d (message %0d fragment %0d class %0d) that must be dropped or was written",
                     s, m, f, beat_cls[s]));
    u = beat_use[s];
    if (u < 0 || use_state[u] != USE_OPEN)
      fail($sformatf("write for beat %0d of a closed use of message %0d", s, m));
    if (addr != use_base[u] + 64'(f) * 64)
      fail($sformatf("write address %h for message %0d fragment %0d, expected %h", addr, m, f,
                     use_base[u] + 64'(f) * 64));
    if (use_written[u][f])
      fail($sformatf("second write of message %0d fragment %0d", m, f));
    beat_state[s] = BEAT_WRITTEN;
    beat_aw_first[s] = first;
    use_written[u][f] = 1'b1;
    use_wcount[u]++;
    writes_seen++;
    if (beat_cls[s] == CLS_EITHER && msg_use[m] == u) begin
      msg_sent[m][f] = 1'b1;
      if ((msg_sent[m] & count_mask(use_frags[u])) == count_mask(use_frags[u]))
        msg_closed[m] = 1'b1;
    end
  endfunction

  // RECORDS
  function automatic int record_use(logic [287:0] record);
    int m;
    int u;
    m = int'(record[265:256]);
    u = msg_use[m];
    if (u < 0 || use_state[u] != USE_OPEN)
      fail($sformatf("record for message %0d, which has no open use", m));
    return u;
  endfunction

  // First edge at which a record is offered: the write fence must already hold.
  function automatic void record_offered(logic [287:0] record);
    int u;
    u = record_use(record);
    use_cpl_first[u] = cyc;
    if (use_bcount[u] != use_wcount[u])
      fail($sformatf("record of message %0d offered with %0d of %0d B responses", use_msg[u],
                     use_bcount[u], use_wcount[u]));
  endfunction

  function automatic void record_taken(logic [287:0] record);
    int u;
    logic [255:0] holes;
    logic [255:0] mask;
    bit expired;
    u = record_use(record);
    holes = record[255:0];
    expired = record[280];
    mask = count_mask(use_frags[u]);
    if (record[287:282] != 0)
      fail("record bits 287:282 not zero");
    if (int'(record[271:266]) != use_gen[u])
      fail($sformatf("record of message %0d has generation %0d, armed %0d", use_msg[u], record[271:266], use_gen[u]));
    if (int'(record[279:272]) != use_frags[u] - 1)
      fail($sformatf("record of message %0d has count_m1 %0d, armed %0d", use_msg[u], record[279:272],
                     use_frags[u] - 1));
    if (holes != (~use_written[u] & mask))
      fail($sformatf("record of message %0d: holes %h, writes issued leave %h", use_msg[u], holes,
                     ~use_written[u] & mask));
    if (!expired && holes != 0)
      fail($sformatf("completed record of message %0d has holes", use_msg[u]));
    if (expired && holes == 0)
      fail($sformatf("expired record of message %0d has no holes", use_msg[u]));
    if (use_expect[u] == EXPECT_COMPLETE && expired)
      fail($sformatf("message %0d expired although every fragment was sent in time", use_msg[u]));
    if (use_expect[u] == EXPECT_EXPIRE && !expired)
      fail($sformatf("message %0d completed although fragments were withheld", use_msg[u]));
    if (record[281] != use_error[u])
      fail($sformatf("record of message %0d has error %0d, responses gave %0d", use_msg[u], record[281], use_error[u]));
    if (expired && use_deadline[u] != 0 && use_cpl_first[u] <= use_deadline[u])
      fail($sformatf("message %0d expired at cycle %0d before its tick at %0d", use_msg[u], use_cpl_first[u],
                     use_deadline[u]));
    use_state[u] = USE_CLOSED;
    use_record_cyc[u] = cyc;
    use_expired[u] = expired;
    exp_counter[expired ? RECORDS_EXPIRED : RECORDS_DONE]++;
    msg_use[use_msg[u]] = -1;
    msg_closed[use_msg[u]] = 1'b0;
    open_uses--;
    records_seen++;
    record_order[use_msg[u] % 4].push_back(use_msg[u]);
  endfunction

  // CORE RESET BOOKKEEPING
  // Everything in flight in the core domain and at the host is lost.
  function automatic void core_reset_asserted();
    core_in_reset = 1'b1;
    core_resets++;
    tick_known = 1'b0;
    for (int u = 0; u < use_count_total; u++)
      if (use_state[u] == USE_OPEN)
        use_state[u] = USE_LOST;
    open_uses = 0;
    for (int m = 0; m < 1024; m++) begin
      msg_use[m] = -1;
      msg_closed[m] = 1'b0;
      msg_base_ok[m] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_order[lane].delete();
      out_use[lane].delete();
      b_time[lane].delete();
      b_resp[lane].delete();
      aw_outstanding[lane] = 0;
    end
    ing_queue.delete();
    ing_valid = 1'b0;
    aw_addr_q.delete();
    aw_id_q.delete();
    aw_first_q.delete();
    w_data_q.delete();
    axi_bvalid = 1'b0;
    b_busy = 1'b0;
    aw_valid_since = -1;
    w_valid_seen = 1'b0;
    cpl_pending = 1'b0;
    for (int i = 0; i < 8; i++)
      exp_counter[i] = 0;
    exp_desc_done = 0;
    exp_desc_rejected = '0;
    engine_reset();
  endfunction

  // A descriptor queued without PSLVERR, in queue order.
  function automatic void desc_queued(bit rejected);
    exp_desc_done++;
    exp_desc_rejected = {exp_desc_rejected[62:0], rejected};
  endfunction

  // The latest queued descriptor was dropped by an APB reset before it crossed.
  function automatic void desc_dropped();
    exp_desc_done--;
    exp_desc_rejected = exp_desc_rejected >> 1;
  endfunction

  function automatic void bench_init();
    for (int m = 0; m < 1024; m++) begin
      msg_use[m] = -1;
      msg_closed[m] = 1'b0;
      msg_sent[m] = '0;
      msg_base[m] = '0;
      msg_base_ok[m] = 1'b0;
      msg_gen[m] = 0;
      msg_busy[m] = 1'b0;
    end
    for (int i = 0; i < 8; i++)
      exp_counter[i] = 0;
    for (int lane = 0; lane < 4; lane++)
      aw_outstanding[lane] = 0;
    engine_init();
  endfunction
