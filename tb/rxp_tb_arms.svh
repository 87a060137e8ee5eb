  // DESCRIPTOR OUTCOMES
  function automatic logic [31:0] desc_expected();
    return {exp_desc_rejected[15:0], 16'(exp_desc_done)};
  endfunction

  // Core time at which the last register read was sampled: about four core cycles after its setup edge.
  function automatic real read_sample_ns();
    return apb_ready_ns - 10.0 * real'(apb_last_waits + 1) + 4.0 * period_ns;
  endfunction

  // Poll DESC_RESULT until it counts every descriptor queued, then compare the outcomes.
  task automatic wait_desc_result(input int polls, input string what);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      apb_read_ok(REG_DESC_RESULT, data);
      count++;
      if (count > polls)
        fail($sformatf("DESC_RESULT reads %h after %0d reads, expected %h, %s", data, count, desc_expected(), what));
    end while (data[15:0] != 16'(exp_desc_done) && !failed);
    if (data != desc_expected())
      fail($sformatf("DESC_RESULT reads %h, expected %h, %s", data, desc_expected(), what));
  endtask

  // QUEUE DRAIN
  // The queue and one handshake fill while the wheel clear holds them. From the end of the clear
  // the crossing alone sets the rate, and DESC_RESULT shows when the last of them is decided.
  task automatic arm_drain(input int queued);
    real ready_ns;
    real per_ns;
    core_wait_until(edge0 + WHEEL_CLEAR_EDGES);
    ready_ns = $realtime;
    wait_desc_result(20, "after the queue drained");
    per_ns = (read_sample_ns() - ready_ns) / real'(queued);
    $display("queue drain: %0d descriptors decided %0.1f ns after the wheel clear, %0.2f ns each",
             queued, read_sample_ns() - ready_ns, per_ns);
    if (per_ns > 22.0 * period_ns)
      fail($sformatf("full queue drained at %0.2f ns a descriptor, line rate with 22 fragments needs %0.2f ns",
                     per_ns, 22.0 * period_ns));
  endtask

  // ARM RATE
  // Arms written back to back at the APB's full rate. A crossing slower than one descriptor
  // per write would fill the queue within 24 writes and refuse the rest.
  task automatic arm_rate();
    int count;
    int m [128];
    int u [128];
    bit error;
    int refused;
    real first_ns;
    real last_ns;
    real interval_ns;
    real need_ns;
    logic [31:0] status;
    count = 128;
    watchdog_cycles = cyc + 30000;
    for (int i = 0; i < count; i++)
      m[i] = 512 + i;
    bases_shared(m[0], count, 1);
    wait_idle(16);

    refused = 0;
    first_ns = 0.0;
    for (int i = 0; i < count; i++) begin
      arm(m[i], 1, slot_ahead(250), 44, u[i], error);
      if (error || u[i] < 0)
        refused++;
      if (i == 0)
        first_ns = apb_ready_ns;
    end
    last_ns = apb_ready_ns;
    apb_read_ok(REG_STATUS, status);
    interval_ns = (last_ns - first_ns) / real'(count - 1);
    need_ns = 22.0 * period_ns;
    $display("arm rate: %0d arms back to back, %0d refused, one arm every %0.2f ns (22 fragments at line rate take %0.2f ns), %0d queue entries free after the burst",
             count, refused, interval_ns, need_ns, status[7:4]);
    if (refused != 0)
      fail($sformatf("%0d of %0d arms written back to back were refused", refused, count));
    if (interval_ns > need_ns)
      fail($sformatf("one arm every %0.2f ns, line rate with 22 fragments needs %0.2f ns", interval_ns, need_ns));
    if (status[7:4] < 4'd6)
      fail($sformatf("descriptor queue holds %0d entries after the burst", 8 - status[7:4]));

    // The first read after the burst finds every arm accepted
    wait_desc_result(1, "right after the burst of arms");
    $display("arm rate: all %0d arms shown accepted %0.1f ns after the last write", count, read_sample_ns() - last_ns);

    core_wait_until(use_arm_cyc[u[count - 1]] + ARM_LEAD);
    for (int i = 0; i < count; i++)
      use_expect[u[i]] = EXPECT_COMPLETE;
    for (int i = 0; i < count; i++)
      void'(send_fragment(m[i], 0, 44));
    wait_records(4000);
  endtask

  // ARM AND SENDER
  // Lane 0 is held by AXI back-pressure with its control buffer full of operations on the message
  // whose fragments it holds, so an arm for lane 1 waits behind them long after its APB write has
  // completed. DESC_RESULT must show it
  // undecided, a fragment sent then is dropped, and once the arm is shown accepted the sender
  // may start at once.
  task automatic arm_and_sender();
    logic [31:0] data;
    int held;
    int u_held;
    int target;
    int u;
    int lane0 [6];
    int earlier;
    real written_ns;
    watchdog_cycles = cyc + 30000;
    held = 4 * 150;
    target = 4 * 150 + 1;
    for (int i = 0; i < 6; i++)
      lane0[i] = 4 * (151 + i);
    set_base_ok(held, base_for(held, 5));
    set_base_ok(target, base_for(target, 5));
    arm_ok(held, 64, slot_ahead(60), 50, u_held);
    use_expect[u_held] = EXPECT_EXPIRE;
    core_wait_until(use_arm_cyc[u_held] + ARM_LEAD);

    aw_hold = 1'b1;
    w_hold = 1'b1;
    for (int f = 0; f < 11; f++)
      void'(send_fragment(held, f, 50));
    core_wait(64);
    earlier = exp_desc_done;
    // Every operation of lane 0 here is on the held message, so none of them can be decided
    // before its fragments leave the pipeline.
    for (int i = 0; i < 5; i++) begin
      apb_write_ok(REG_BASE_SET, 32'(held));
      desc_queued(1'b1);
      exp_counter[CTL_REJECTED]++;
    end
    apb_write_ok(REG_ARM, {6'd52, 8'(slot_ahead(60)), 8'd3, 10'(held)});
    desc_queued(1'b1);
    exp_counter[CTL_REJECTED]++;
    arm_ok(target, 4, slot_ahead(60), 51, u);
    use_expect[u] = EXPECT_COMPLETE;

    core_wait(ARM_LEAD);
    apb_read_ok(REG_DESC_RESULT, data);
    if (16'(data[15:0] - 16'(earlier)) != 16'd0)
      fail($sformatf("DESC_RESULT %h shows the arm of message %0d decided while lane 0 holds it", data, target));
    void'(push_beat(target, 0, 51, CLS_DROP, DROP_UNARMED, u));
    core_wait(200);
    apb_read_ok(REG_DESC_RESULT, data);
    if (16'(data[15:0] - 16'(earlier)) != 16'd0)
      fail($sformatf("DESC_RESULT %h shows the arm of message %0d decided while lane 0 holds it", data, target));
    $display("arm and sender: %0d of 7 descriptors decided with lane 0 held, ingress stalled %0d cycles on lane 0",
             16'(data[15:0] - 16'(earlier)), ing_stall_lane[0]);
    aw_hold = 1'b0;
    w_hold = 1'b0;

    // One read confirms the batch: five rejected base writes, the rejected re-arm and the arm
    wait_desc_result(40, "after lane 0 was released");
    for (int f = 0; f < 4; f++)
      void'(send_fragment(target, f, 51));
    wait_records(12000);

    // On an idle block each sender starts in the cycle after its arm is shown accepted
    for (int k = 0; k < 8; k++) begin
      set_base_ok(lane0[k % 6] + 1 + k % 3, base_for(lane0[k % 6], 6));
      arm_ok(lane0[k % 6] + 1 + k % 3, 8, slot_ahead(60), 53, u);
      use_expect[u] = EXPECT_COMPLETE;
      written_ns = apb_ready_ns;
      wait_desc_result(8, "after an arm on an idle block");
      if (k == 0)
        $display("arm and sender: arm shown accepted %0.1f ns after its write", read_sample_ns() - written_ns);
      for (int f = 0; f < 8; f++)
        void'(push_beat(lane0[k % 6] + 1 + k % 3, f, 53, CLS_ACCEPT, DROP_UNARMED, u));
      wait_use(u, 2000);
    end
  endtask

  // RELEASE LIMIT
  // Lanes 0 and 1 are held with four base writes each in their control buffers, all for the
  // message whose fragments the lane holds, so eight descriptors are released and undecided. An arm for lane 2 must then wait in the pair buffer,
  // and a fragment that reaches lane 2 meanwhile is dropped.
  task automatic arm_release_limit();
    logic [31:0] data;
    int held [2];
    int u_held [2];
    int target;
    int u;
    int earlier;
    watchdog_cycles = cyc + 30000;
    held[0] = 4 * 160;
    held[1] = 4 * 160 + 1;
    target = 4 * 160 + 2;
    for (int k = 0; k < 2; k++) begin
      set_base_ok(held[k], base_for(held[k], 7));
      arm_ok(held[k], 64, slot_ahead(60), 54, u_held[k]);
      use_expect[u_held[k]] = EXPECT_EXPIRE;
    end
    set_base_ok(target, base_for(target, 7));
    core_wait_until(use_arm_cyc[u_held[1]] + ARM_LEAD);

    aw_hold = 1'b1;
    w_hold = 1'b1;
    for (int f = 0; f < 11; f++)
      for (int k = 0; k < 2; k++)
        void'(send_fragment(held[k], f, 54));
    core_wait(64);
    earlier = exp_desc_done;
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 2; k++) begin
        apb_write_ok(REG_BASE_SET, 32'(held[k]));
        desc_queued(1'b1);
        exp_counter[CTL_REJECTED]++;
      end
    arm_ok(target, 2, slot_ahead(60), 55, u);
    use_expect[u] = EXPECT_COMPLETE;
    core_wait(ARM_LEAD);
    apb_read_ok(REG_DESC_RESULT, data);
    if (16'(data[15:0] - 16'(earlier)) != 16'd0)
      fail($sformatf("DESC_RESULT %h shows descriptors decided while lanes 0 and 1 hold them", data));
    void'(push_beat(target, 0, 55, CLS_DROP, DROP_UNARMED, u));
    core_wait(200);
    aw_hold = 1'b0;
    w_hold = 1'b0;
    wait_desc_result(40, "after lanes 0 and 1 were released");
    for (int f = 0; f < 2; f++)
      void'(send_fragment(target, f, 55));
    wait_records(12000);
  endtask

  // ARM UNDER A STREAM
  // Lane 2 takes fragments of two messages in turn, one a cycle, so each fragment reads its
  // context and the lane's context store has no free cycle. An arm of a third message of the
  // lane, written early in the stream, must still be shown accepted before the stream ends,
  // because the lane gives its control stage a cycle once a base read has waited four.
  task automatic arm_under_stream();
    int a;
    int b;
    int c;
    int ua;
    int ub;
    int uc;
    int last;
    watchdog_cycles = cyc + 30000;
    a = 4 * 180 + 2;
    b = 4 * 181 + 2;
    c = 4 * 182 + 2;
    set_base_ok(a, base_for(a, 9));
    set_base_ok(b, base_for(b, 9));
    set_base_ok(c, base_for(c, 9));
    arm_ok(a, 200, slot_ahead(200), 60, ua);
    arm_ok(b, 200, slot_ahead(200), 60, ub);
    use_expect[ua] = EXPECT_COMPLETE;
    use_expect[ub] = EXPECT_COMPLETE;
    core_wait_until(use_arm_cyc[ub] + ARM_LEAD);

    for (int f = 0; f < 200; f++) begin
      void'(send_fragment(a, f, 60));
      last = send_fragment(b, f, 60);
    end
    core_wait(16);
    arm_ok(c, 4, slot_ahead(200), 61, uc);
    use_expect[uc] = EXPECT_COMPLETE;
    wait_desc_result(16, "for an arm under a stream of two messages");
    if (beat_take[last] >= 0)
      fail($sformatf("the arm of message %0d under a stream was shown accepted only after the stream ended (cycle %0d)",
                     c, beat_take[last]));
    else
      $display("arm under a stream: shown accepted at edge %0d, before the last beat of the stream", cyc - edge0);
    core_wait_until(use_arm_cyc[uc] + ARM_LEAD);
    for (int f = 0; f < 4; f++)
      void'(send_fragment(c, f, 61));
    wait_records(12000);
  endtask

  // OUTCOMES ACROSS A CORE RESET
  // A rejected re-arm of lane 1 is decided while an older base write of the held message waits
  // in the held lane 0, so its outcome is still kept when the core reset comes. The reset must
  // drop it, or the first arm of lane 1 after the reset would show that stale rejection.
  task automatic arm_outcome_reset();
    int held;
    int armed;
    int u_held;
    int u;
    watchdog_cycles = cyc + 30000;
    held = 4 * 170;
    armed = 4 * 170 + 1;
    set_base_ok(held, base_for(held, 8));
    set_base_ok(armed, base_for(armed, 8));
    arm_ok(held, 64, slot_ahead(60), 57, u_held);
    arm_ok(armed, 8, slot_ahead(60), 57, u);
    core_wait_until(use_arm_cyc[u] + ARM_LEAD);

    aw_hold = 1'b1;
    w_hold = 1'b1;
    for (int f = 0; f < 11; f++)
      void'(send_fragment(held, f, 57));
    core_wait(64);
    apb_write_ok(REG_BASE_SET, 32'(held));
    apb_write_ok(REG_ARM, {6'd58, 8'(slot_ahead(60)), 8'd7, 10'(armed)});
    core_wait(100);
    core_reset_assert();
    aw_hold = 1'b0;
    w_hold = 1'b0;
    core_reset_release(4);
    wait_wheel_ready();

    set_base_ok(armed, base_for(armed, 9));
    arm_ok(armed, 2, slot_ahead(200), 59, u);
    use_expect[u] = EXPECT_COMPLETE;
    wait_desc_result(8, "for the first arm after a core reset");
    for (int f = 0; f < 2; f++)
      void'(push_beat(armed, f, 59, CLS_ACCEPT, DROP_UNARMED, u));
    wait_records(2000);
  endtask

  // BASE WRITE BEHIND AN ARM
  // Ticks of 200 cycles. Lane 1 takes 256 fragments of one message back to back while software
  // writes a new base, an arm of a second message of the lane and a base write of that message.
  // The base write is decided right after the arm, finds the message ARMED and must be rejected.
  // The arm's fragments then go to the old base, and its message gives exactly one record, also
  // after the scan of its deadline row.
  task automatic arm_base_behind();
    int m;
    int stream;
    int u;
    int stream_use;
    int first;
    longint deadline_tick;
    logic [63:0] new_base;
    logic [31:0] rejected;
    watchdog_cycles = cyc + 30000;
    m = 4 * 190 + 1;
    stream = 4 * 191 + 1;
    core_wait_until(tick_cycle(next_tick(cyc)) + 2);
    set_interval(200);
    core_wait_until(tick_ref_cyc);
    set_base_ok(m, base_for(m, 10));
    set_base_ok(stream, base_for(stream, 10));
    arm_ok(stream, 256, slot_ahead(200), 62, stream_use);
    use_expect[stream_use] = EXPECT_COMPLETE;
    core_wait_until(use_arm_cyc[stream_use] + ARM_LEAD);

    first = beat_count;
    for (int f = 0; f < 256; f++)
      void'(send_fragment(stream, f, 62));
    while (beat_take[first + 19] < 0)
      core_wait(1);
    new_base = base_for(m, 11);
    apb_write_ok(REG_BASE_LO, new_base[31:0]);
    apb_write_ok(REG_BASE_HI, new_base[63:32]);
    base_lo_reg = new_base[31:0];
    base_hi_reg = new_base[63:32];
    arm_ok(m, 4, slot_ahead(150), 63, u);
    use_expect[u] = EXPECT_COMPLETE;
    deadline_tick = slot_tick(use_arm_cyc[u], use_slot[u]);
    apb_write_ok(REG_BASE_SET, 32'(m));
    desc_queued(1'b1);
    exp_counter[CTL_REJECTED]++;
    if (beat_take[first + 191] >= 0)
      fail("bench: the base write was queued in the last 64 beats of the stream");
    wait_desc_result(16, "after a base write right behind an arm of its message");
    apb_read_ok(REG_COUNTERS + 12'(4 * CTL_REJECTED), rejected);
    if (rejected != 32'(exp_counter[CTL_REJECTED]))
      fail($sformatf("CTL_REJECTED reads %0d after a base write behind an arm, expected %0d", rejected,
                     exp_counter[CTL_REJECTED]));

    // Fragments at the old base
    core_wait_until(use_arm_cyc[u] + ARM_LEAD);
    for (int f = 0; f < 4; f++)
      void'(send_fragment(m, f, 63));
    wait_records(2000);
    $display("base write behind an arm: rejected, CTL_REJECTED %0d, record of message %0d at edge %0d",
             rejected, m, use_cpl_first[u] - edge0);

    // Shorter ticks bring the scan of the deadline row near, and an expire that found the
    // message ARMED there would give a second record. Ticks stay at 18 cycles after this step.
    core_wait_until(tick_cycle(next_tick(cyc)) + 2);
    set_interval(18);
    core_wait_until(tick_cycle(deadline_tick) + 64);
    check_counters("after a base write behind an arm");
  endtask

  // ARM SETS UNDER A STREAM
  // Ticks of 18 cycles. Three messages of lane 3 are armed for 12, 14 and 16 ticks ahead, then the
  // lane takes 256 fragments of a fourth back to back. Twenty beats into the stream, four
  // one-fragment messages of the lane are armed for 6 to 9 ticks after the next tick. Each arm's
  // set must reach the wheel before the scan of its row while the lane stays busy, so that all
  // seven messages expire at their deadline ticks. The arms cost the stream no beat, and each
  // expire decided in it costs one, less the two that a lane absorbs after it was idle.
  //
  // Under the stream a record also waits for the B response of the write that the merge issued
  // just ahead of it (the write fence). That adds the longest B delay and three edges to the
  // latency limit without contention (14).
  localparam int STREAM_FENCE_EDGES = 3;

  task automatic arm_sets_under_stream();
    int stream;
    int stream_use;
    int m [7];
    int u [7];
    int first;
    int bound;
    int expires;
    int allowed;
    longint n;
    longint stalls;
    longint latency;
    longint worst;
    watchdog_cycles = cyc + 30000;
    bound = 14 + b_delay_max + STREAM_FENCE_EDGES;
    if (tick_interval != 18)
      fail("bench: arm sets under a stream need ticks of 18 cycles");
    stream = 4 * 200 + 3;
    for (int k = 0; k < 7; k++)
      m[k] = 4 * (201 + k) + 3;
    bases_shared(stream, 8, 4);
    arm_ok(stream, 256, slot_ahead(200), 20, stream_use);
    use_expect[stream_use] = EXPECT_COMPLETE;
    for (int k = 0; k < 3; k++) begin
      arm_ok(m[k], 4, slot_ahead(12 + 2 * k), 20, u[k]);
      use_expect[u[k]] = EXPECT_EXPIRE;
    end
    wait_desc_result(8, "before a stream");

    // The stream starts once its arm is shown accepted
    first = beat_count;
    stalls = ing_stall_cycles;
    for (int f = 0; f < 256; f++)
      void'(push_beat(stream, f, 20, CLS_ACCEPT, DROP_UNARMED, stream_use));
    while (beat_take[first + 19] < 0)
      core_wait(1);
    n = next_tick(cyc);
    for (int k = 0; k < 4; k++) begin
      arm_ok(m[3 + k], 1, int'((n + 6 + k) % 256), 20, u[3 + k]);
      use_expect[u[3 + k]] = EXPECT_EXPIRE;
    end
    wait_desc_result(8, "for arms under a stream");
    while (beat_take[first + 255] < 0)
      core_wait(1);
    stalls = ing_stall_cycles - stalls;

    // A set that missed its row gives its record a revolution late
    wait_records(256 * 18 + 1000);
    worst = 0;
    expires = 0;
    for (int k = 0; k < 7; k++) begin
      latency = use_cpl_first[u[k]] - use_deadline[u[k]];
      $display("arm sets under a stream: message %0d armed at edge %0d, record %0d cycles after its deadline tick",
               m[k], use_arm_cyc[u[k]] - edge0, latency);
      if (latency > worst)
        worst = latency;
      if (use_deadline[u[k]] >= beat_take[first] && use_deadline[u[k]] <= beat_take[first + 255])
        expires++;
    end
    allowed = expires > 2 ? expires - 2 : 0;
    $display("arm sets under a stream: worst %0d cycles after a deadline tick (bound %0d), %0d beats refused, %0d deadlines in the stream",
             worst, bound, stalls, expires);
    for (int k = 0; k < 7; k++)
      if (use_cpl_first[u[k]] - use_deadline[u[k]] > bound)
        fail($sformatf("message %0d armed under a stream expired %0d cycles after its deadline tick, more than %0d",
                       m[k], use_cpl_first[u[k]] - use_deadline[u[k]], bound));
    if (stalls > allowed)
      fail($sformatf("ingress refused %0d beats of a stream with %0d expires and four arms on its lane, %0d allowed",
                     stalls, expires, allowed));
  endtask
