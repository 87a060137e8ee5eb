  // COMMON STEPS
  task automatic start_block(input int interval);
    power_on_reset();
    wait_wheel_ready();
    if (interval != 1024)
      set_interval(interval);
  endtask

  // Message IDs in a range, all on one lane or spread over the lanes.
  function automatic int message_id(int group, int index);
    return 64 * group + index;
  endfunction

  task automatic bases_shared(input int first, input int count, input int stride);
    logic [63:0] base;
    base = base_for(first, 7);
    for (int i = 0; i < count; i++)
      set_base_ok(first + stride * i, base);
  endtask

  // Settle a beat whose outcome was free: written, or dropped once the lane has moved past it.
  task automatic settle_beat(input int s, input int quiet);
    while (beat_take[s] < 0)
      core_wait(1);
    core_wait_until(beat_take[s] + quiet);
    if (beat_state[s] == BEAT_PENDING) begin
      for (int i = 0; i < lane_order[beat_msg[s] % 4].size(); i++)
        if (lane_order[beat_msg[s] % 4][i] == s) begin
          lane_order[beat_msg[s] % 4].delete(i);
          break;
        end
      settle_dropped(s);
    end
  endtask

  // Re-arm after a core reset as software would: an arm at once, then the wheel, interval and bases.
  task automatic recover_core(input int interval, input int early_message, output int early_use);
    bit error;
    int refused;
    refused = 0;
    early_use = -1;
    if (early_message >= 0) begin
      do begin
        arm(early_message, 3, 2, (msg_gen[early_message] + 1) % 64, early_use, error);
        if (error)
          refused++;
        if (refused > 20)
          fail("arms refused long after the core reset ended");
      end while (error);
      use_expect[early_use] = EXPECT_EXPIRE;
    end
    wait_wheel_ready();
    if (interval != 1024)
      set_interval(interval);
    engine_bases(core_resets);
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint window_cyc0;
    longint window_cyc1;
    longint taken0;
    longint taken1;
    longint idle0;
    longint stall0;
    real time0;
    real time1;
    real gbps;
    int arms;
    if (!$value$plusargs("arms=%d", arms))
      arms = 420;
    watchdog_cycles = 80000;
    start_block(1024);
    engine_pool(96);
    engine_bases(0);
    eng_min_frags = 24;
    eng_max_frags = 96;
    eng_short_pct = 12;
    eng_short_batch = 4;
    eng_short_lane = 1;
    eng_active_max = 8;
    eng_balance = 1'b1;
    eng_max_inflight = 28;
    b_delay_min = 2;
    b_delay_max = 8;
    engine_start(arms);

    // Steady window: from the 40th arm until the last arm is written
    while (eng_arms_done < 40)
      core_wait(1);
    window_cyc0 = cyc;
    taken0 = ing_taken;
    idle0 = ing_idle_cycles;
    stall0 = ing_stall_cycles;
    time0 = $realtime;
    while (eng_arms_left != 0)
      core_wait(1);
    window_cyc1 = cyc;
    taken1 = ing_taken;
    time1 = $realtime;
    gbps = real'(taken1 - taken0) * 512.0 / (time1 - time0);
    $display("workload window: edges %0d to %0d, %0d beats in %0d cycles, %0d without a beat, %0d stalled",
             window_cyc0 - edge0, window_cyc1 - edge0, taken1 - taken0, window_cyc1 - window_cyc0,
             ing_idle_cycles - idle0, ing_stall_cycles - stall0);
    $display("workload stalls by lane: %0d %0d %0d %0d", ing_stall_lane[0], ing_stall_lane[1], ing_stall_lane[2],
             ing_stall_lane[3]);
    $display("FIGURE ingress_gbps %0.1f", gbps);

    engine_drain(20000);
    check_counters("after the workload");
    $display("workload: %0d messages, %0d beats, %0d writes, %0d records", eng_arms_done, ing_taken, writes_seen,
             records_seen);
  endtask

  // LATENCY
  task automatic test_latency();
    int u [4];
    int s;
    int m;
    longint fragment_latency;
    longint expiry_latency;
    longint worst_fragment;
    longint worst_expiry;
    longint stalls;
    watchdog_cycles = 200000;
    start_block(1024);
    for (int lane = 0; lane < 4; lane++)
      set_base_ok(message_id(1, lane), base_for(message_id(1, lane), 0));
    for (int lane = 0; lane < 4; lane++)
      arm_ok(message_id(1, lane), 4, 2 + lane, 1, u[lane]);
    for (int lane = 0; lane < 4; lane++)
      use_expect[u[lane]] = EXPECT_EXPIRE;
    core_wait_until(use_arm_cyc[u[3]] + ARM_LEAD);

    worst_fragment = 0;
    for (int lane = 0; lane < 4; lane++) begin
      wait_idle(8);
      m = message_id(1, lane);
      s = send_fragment(m, 1 + lane % 3, 1);
      while (beat_state[s] != BEAT_WRITTEN) begin
        if (beat_take[s] >= 0 && cyc > beat_take[s] + 200)
          fail($sformatf("no write for the lone fragment of message %0d", m));
        core_wait(1);
      end
      fragment_latency = beat_aw_first[s] - beat_take[s];
      $display("fragment latency lane %0d: %0d cycles", lane, fragment_latency);
      if (fragment_latency > worst_fragment)
        worst_fragment = fragment_latency;
    end
    $display("FIGURE fragment_latency_cycles %0d", worst_fragment);

    worst_expiry = 0;
    wait_records(8000);
    for (int lane = 0; lane < 4; lane++) begin
      expiry_latency = use_cpl_first[u[lane]] - use_deadline[u[lane]];
      $display("expiry latency lane %0d: %0d cycles", lane, expiry_latency);
      if (expiry_latency > worst_expiry)
        worst_expiry = expiry_latency;
    end
    $display("FIGURE expiry_latency_cycles %0d", worst_expiry);
    if (worst_fragment > 18)
      fail($sformatf("fragment latency %0d cycles is above 18", worst_fragment));
    if (worst_expiry > 14)
      fail($sformatf("expiry latency %0d cycles is above 14", worst_expiry));

    // Consecutive fragments of one message use the banks in turn and never stall ingress
    m = message_id(1, 3);
    arm_ok(m, 256, slot_ahead(200), 2, u[3]);
    core_wait_until(use_arm_cyc[u[3]] + ARM_LEAD);
    stalls = ing_stall_cycles;
    for (int f = 0; f < 256; f++)
      void'(send_fragment(m, f, 2));
    wait_records(2000);
    $display("burst of 256 fragments on one lane: %0d stall cycles", ing_stall_cycles - stalls);
    if (ing_stall_cycles != stalls)
      fail($sformatf("ingress stalled %0d cycles in a burst of consecutive fragments", ing_stall_cycles - stalls));
    // Shorter ticks for the sweeps that follow; written just after a tick, so that the write
    // ends before the next one and the new schedule is known.
    core_wait_until(tick_cycle(next_tick(cyc)) + 2);
    set_interval(256);
    step = "bursts on rows 0x55 and 0xAA";
    burst_rows();
    step = "expiry after completions in its row";
    expiry_after_clears();
    step = "fragments on one bank";
    bank_stress();
    step = "holes under back-pressure";
    sweep_holes();
    step = "walk of a full row";
    sweep_walk();
    step = "bank drains between reads";
    bank_drain_gaps();
    step = "last entry of a write buffer";
    bank_last_entry();
    step = "middle and last write buffer entries";
    bank_middle_entries();
    step = "zero word behind a held bank";
    arm_zero_word_held();
    check_counters("after the latency run");
  endtask

  // RACES
  task automatic race_last_fragment_and_expiry();
    int trials;
    int u [64];
    int m [64];
    longint tick [64];
    int s [64];
    int first_tick;
    int done;
    int expired;
    trials = 41;
    for (int k = 0; k < trials; k++)
      m[k] = message_id(2, k);
    bases_shared(message_id(2, 0), trials, 1);
    first_tick = int'(next_tick(cyc)) + (trials * 24 + ARM_LEAD + 600) / int'(tick_interval);
    for (int k = 0; k < trials; k++) begin
      arm_ok(m[k], 2, (first_tick + 3 * k) % 256, 5, u[k]);
      tick[k] = tick_cycle(first_tick + 3 * k);
    end
    core_wait_until(use_arm_cyc[u[trials - 1]] + ARM_LEAD);
    for (int k = 0; k < trials; k++)
      void'(send_fragment(m[k], 0, 5));

    // The last fragment enters from 24 cycles before to 16 cycles after the tick
    for (int k = 0; k < trials; k++) begin
      core_wait_until(tick[k] + (k - 24) - 2);
      s[k] = push_beat(m[k], 1, 5, CLS_EITHER, DROP_UNARMED, u[k]);
    end
    wait_records(2000);
    done = 0;
    expired = 0;
    for (int k = 0; k < trials; k++) begin
      if (use_expired[u[k]])
        expired++;
      else
        done++;
    end
    $display("last fragment against expiry: %0d completed, %0d expired", done, expired);
    if (done == 0 || expired == 0)
      fail("the sweep of the last fragment did not cross its expiry");
  endtask

  // An arm waits in lane 2 behind two early expires. In each round AW is held with the lane's
  // staging full, so its pipeline stops on a row of six expiring messages and its scanner falls
  // behind. Two arms for a row 20 ticks later are decided after the release, so the scanner reads
  // their bits a revolution early. AW is held again before the scanner gets there, and an arm of a
  // third message then waits in the lane behind the two early expires. After the release the three
  // sets fall within a few cycles. The fragments left waiting behind the hold, one more in each
  // round, move the arm's base read by a cycle, so the rounds sweep the arm's set across the early
  // expires' sets. Every message must still give one record, after its deadline tick. The early
  // rows expire about a revolution later, so their records are awaited with those of the next step.
  task automatic race_arm_and_early_expires();
    int held [6];
    int held_use [6];
    int filler;
    int filler_use;
    int early;
    int behind;
    int u;
    int sent;
    int lag;
    int distance;
    longint held_tick;
    longint released;
    for (int k = 0; k < 6; k++)
      held[k] = message_id(14, 4 * k + 2);
    filler = message_id(14, 30);
    bases_shared(held[0], 8, 4);
    bases_shared(message_id(15, 2), 15, 4);
    arm_ok(filler, 256, slot_ahead(250), 21, filler_use);
    use_expect[filler_use] = EXPECT_EXPIRE;
    core_wait_until(use_arm_cyc[filler_use] + ARM_LEAD);
    sent = 0;
    lag = 23;
    distance = 20;

    for (int round = 0; round < 5; round++) begin
      held_tick = next_tick(cyc) + 16;
      for (int k = 0; k < 6; k++) begin
        arm_ok(held[k], 1, int'(held_tick % 256), 22 + round, held_use[k]);
        use_expect[held_use[k]] = EXPECT_EXPIRE;
      end
      core_wait_until(tick_cycle(held_tick) - 40);
      aw_hold = 1'b1;
      w_hold = 1'b1;
      for (int f = 0; f < 12; f++)
        void'(send_fragment(filler, sent++, 21));

      // Early bits, decided while the scanner is behind
      core_wait_until(tick_cycle(held_tick + lag));
      for (int k = 0; k < 2; k++) begin
        early = message_id(15, 8 * round + 4 * k + 2);
        arm_ok(early, 2, int'((held_tick + distance) % 256), 22 + round, u);
        use_expect[u] = EXPECT_EXPIRE;
      end
      released = cyc;
      aw_hold = 1'b0;
      w_hold = 1'b0;
      for (int k = 0; k < 6; k++)
        wait_use(held_use[k], 200);

      // AW held again before the scanner, at three cycles a row, reaches the early row
      aw_hold = 1'b1;
      w_hold = 1'b1;
      for (int f = 0; f < 7 + round; f++)
        void'(send_fragment(filler, sent++, 21));
      if (cyc > released + 3 * distance - 20)
        fail("bench: AW held again too late for the early row");

      // Arm behind the early expires
      core_wait_until(released + 3 * distance + 60);
      behind = message_id(15, 42 + 4 * round);
      arm_ok(behind, 1, slot_ahead(200), 22 + round, u);
      use_expect[u] = EXPECT_EXPIRE;
      core_wait(40);
      aw_hold = 1'b0;
      w_hold = 1'b0;
      core_wait(60);
    end
    $display("arm and early expires: 5 rounds, %0d fragments held, done at edge %0d", sent, cyc - edge0);
  endtask

  task automatic race_arm_and_scan();
    int trials;
    int u [16];
    int m;
    longint tick;
    int n;
    trials = 12;
    bases_shared(message_id(3, 0), trials, 1);
    for (int k = 0; k < trials; k++) begin
      m = message_id(3, k);
      n = int'(next_tick(cyc + 120));
      tick = tick_cycle(n);
      // The arm's APB write ends from 60 cycles before to 20 cycles after the scan of its row
      core_wait_until(tick - 60 + 7 * k - 22);
      arm_ok(m, 2, n % 256, 9, u[k]);
      use_late_ok[u[k]] = 1'b1;
      use_expect[u[k]] = EXPECT_EXPIRE;
      use_deadline[u[k]] = tick;
    end
    wait_records(256 * int'(tick_interval) + 400);
    for (int k = 0; k < trials; k++) begin
      if (use_cpl_first[u[k]] > use_deadline[u[k]] + 40 &&
          (use_cpl_first[u[k]] < use_deadline[u[k]] + 256 * tick_interval ||
           use_cpl_first[u[k]] > use_deadline[u[k]] + 256 * tick_interval + 40))
        fail($sformatf("arm against the scan of its row: record of message %0d at cycle %0d, tick at %0d",
                       use_msg[u[k]], use_cpl_first[u[k]], use_deadline[u[k]]));
    end
  endtask

  task automatic race_stale_expire();
    int trials;
    int u [32];
    int m [32];
    int n1;
    int n2;
    trials = 24;
    for (int k = 0; k < trials; k++)
      m[k] = message_id(4, 4 * k);
    bases_shared(m[0], trials, 4);
    n1 = int'(next_tick(cyc)) + (2 * trials * 24 + 2 * ARM_LEAD + 400) / int'(tick_interval);
    n2 = n1 + 40;
    for (int k = 0; k < trials; k++)
      arm_ok(m[k], 1, n1 % 256, 11, u[k]);
    core_wait_until(use_arm_cyc[u[trials - 1]] + ARM_LEAD);
    // Completions back to back on lane 0 may overflow its clear queue
    for (int k = 0; k < trials; k++)
      void'(send_fragment(m[k], 0, 11));
    wait_records(1000);
    for (int k = 0; k < trials; k++) begin
      arm_ok(m[k], 2, n2 % 256, 12, u[k]);
      use_expect[u[k]] = EXPECT_EXPIRE;
    end
    if (cyc + 100 > tick_cycle(n1))
      fail("re-arms did not finish before the stale row");
    core_wait_until(use_arm_cyc[u[trials - 1]] + ARM_LEAD);
    for (int k = 0; k < trials; k++)
      void'(send_fragment(m[k], 0, 12));
    wait_records(int'(tick_interval) * 48 + 1000);
  endtask

  int race_serial [128];

  task automatic race_arm_and_fragment();
    int trials;
    int u [128];
    int m [128];
    int accepted;
    trials = 48;
    for (int k = 0; k < trials; k++)
      m[k] = message_id(8, k);
    bases_shared(m[0], trials, 1);
    for (int k = 0; k < trials; k++)
      arm_ok(m[k], 1, slot_ahead(200), 20, u[k]);
    core_wait_until(use_arm_cyc[u[trials - 1]] + ARM_LEAD);
    for (int k = 0; k < trials; k++)
      void'(send_fragment(m[k], 0, 20));
    wait_records(1000);

    // Fragment 2 is at or above the old count, so an old context drops it as out of range
    for (int k = 0; k < trials; k++) begin
      automatic int kk = k;
      automatic int km = m[k];
      automatic int ku;
      automatic longint at;
      race_serial[k] = -1;
      arm_ok(m[k], 4, slot_ahead(200), 21, u[k]);
      ku = u[k];
      at = cyc + kk - 1;
      fork
        begin
          core_wait_until(at);
          race_serial[kk] = push_beat(km, 2, 21, CLS_EITHER, DROP_UNARMED, ku);
        end
      join_none
    end
    core_wait(trials + 2);
    core_wait_until(use_arm_cyc[u[trials - 1]] + ARM_LEAD);
    accepted = 0;
    for (int k = 0; k < trials; k++) begin
      if (race_serial[k] < 0)
        fail("bench: raced fragment not sent");
      settle_beat(race_serial[k], 64);
      if (beat_state[race_serial[k]] == BEAT_WRITTEN)
        accepted++;
    end
    $display("arm then fragment: %0d of %0d raced fragments accepted", accepted, trials);
    if (accepted == 0 || accepted == trials)
      fail("the sweep of a fragment after its arm did not cross the arm");
    for (int k = 0; k < trials; k++)
      for (int f = 0; f < 4; f++)
        if (!msg_sent[m[k]][f])
          void'(send_fragment(m[k], f, 21));
    wait_records(2000);
  endtask

  task automatic race_stale_fragment();
    int u [4];
    int m [4];
    int s;
    for (int k = 0; k < 4; k++)
      m[k] = message_id(12, k);
    bases_shared(m[0], 4, 1);
    for (int k = 0; k < 4; k++) begin
      arm_ok(m[k], 4, slot_ahead(40), 30, u[k]);
      use_expect[u[k]] = EXPECT_EXPIRE;
    end
    core_wait_until(use_arm_cyc[u[3]] + ARM_LEAD);
    for (int k = 0; k < 4; k++) begin
      void'(send_fragment(m[k], 0, 30));
      void'(send_fragment(m[k], 1, 30));
      void'(send_fragment(m[k], 3, 30));
    end
    wait_records(int'(tick_interval) * 50 + 1000);
    // Stale fragment while FREE, then after the re-arm
    for (int k = 0; k < 4; k++)
      void'(send_fragment(m[k], 2, 30));
    for (int k = 0; k < 4; k++)
      arm_ok(m[k], 4, slot_ahead(200), 31, u[k]);
    core_wait_until(use_arm_cyc[u[3]] + ARM_LEAD);
    for (int k = 0; k < 4; k++) begin
      s = send_fragment(m[k], 2, 30);
      if (beat_cls[s] != CLS_DROP || beat_code[s] != DROP_STALE)
        fail("bench did not classify the stale fragment");
      for (int f = 0; f < 4; f++)
        void'(send_fragment(m[k], f, 31));
    end
    wait_records(2000);
  endtask

  task automatic race_drops();
    int u;
    int m;
    m = message_id(13, 1);
    set_base_ok(m, base_for(m, 3));
    void'(send_fragment(message_id(13, 2), 0, 0));
    arm_ok(m, 8, slot_ahead(200), 40, u);
    core_wait_until(use_arm_cyc[u] + ARM_LEAD);
    void'(send_fragment(m, 0, 40));
    void'(send_fragment(m, 1, 40));
    void'(send_fragment(m, 1, 40));
    void'(send_fragment(m, 8, 40));
    void'(send_fragment(m, 255, 40));
    void'(send_fragment(m, 0, 41));
    for (int f = 2; f < 8; f++)
      void'(send_fragment(m, f, 40));
    void'(send_fragment(m, 3, 40));
    wait_records(1000);
  endtask

  task automatic test_races();
    watchdog_cycles = 60000;
    deadline_margin = 120;
    start_block(16);
    step = "race last fragment and expiry";
    race_last_fragment_and_expiry();
    step = "race arm and fragment";
    race_arm_and_fragment();
    step = "race stale fragment";
    race_stale_fragment();
    step = "race drops";
    race_drops();
    step = "race stale expire";
    race_stale_expire();
    step = "race arm and early expires";
    race_arm_and_early_expires();
    step = "race arm and scan";
    race_arm_and_scan();
    wait_idle(32);
    check_counters("after the races");
  endtask

  // AXI
  task automatic axi_errors_and_slow_response();
    int u [3];
    int m [3];
    int s;
    for (int k = 0; k < 3; k++)
      m[k] = message_id(5, k + 1);
    bases_shared(m[0], 3, 1);
    arm_ok(m[0], 6, slot_ahead(200), 1, u[0]);
    arm_ok(m[1], 1, slot_ahead(200), 1, u[1]);
    arm_ok(m[2], 4, slot_ahead(200), 1, u[2]);
    core_wait_until(use_arm_cyc[u[2]] + ARM_LEAD);
    for (int f = 0; f < 6; f++) begin
      s = send_fragment(m[0], f, 1);
      if (f == 2)
        b_error_serial[s] = 2;
    end
    s = send_fragment(m[1], 0, 1);
    b_error_serial[s] = 3;
    for (int f = 0; f < 4; f++) begin
      s = send_fragment(m[2], f, 1);
      b_error_serial[s] = 1;
    end
    wait_records(1000);

    // A one-fragment message whose record must wait for a slow B
    b_slow_delay = 300;
    arm_ok(m[1], 1, slot_ahead(200), 2, u[1]);
    b_slow_use = u[1];
    core_wait_until(use_arm_cyc[u[1]] + ARM_LEAD);
    s = send_fragment(m[1], 0, 2);
    wait_records(1000);
    if (use_cpl_first[u[1]] < beat_aw_first[s] + 300)
      fail("one-fragment record left before its slow B response");
    b_slow_use = -1;
  endtask

  // Expiries held back by long back-pressure come late, and none is skipped.
  task automatic axi_long_hold();
    int u [12];
    int m [12];
    int n;
    for (int k = 0; k < 12; k++)
      m[k] = message_id(6, k);
    bases_shared(m[0], 12, 1);
    n = int'(next_tick(cyc)) + (12 * 24 + ARM_LEAD + 600) / int'(tick_interval);
    for (int k = 0; k < 8; k++) begin
      arm_ok(m[k], 8, (n + k) % 256, 3, u[k]);
      use_expect[u[k]] = EXPECT_EXPIRE;
    end
    for (int k = 8; k < 12; k++) begin
      arm_ok(m[k], 32, slot_ahead(250), 3, u[k]);
      use_expect[u[k]] = EXPECT_COMPLETE;
    end
    core_wait_until(use_arm_cyc[u[11]] + ARM_LEAD);
    for (int k = 0; k < 8; k++)
      for (int f = 0; f < 5; f++)
        void'(send_fragment(m[k], f, 3));
    wait_idle(16);
    aw_hold = 1'b1;
    w_hold = 1'b1;
    for (int f = 0; f < 32; f++)
      for (int k = 8; k < 12; k++)
        void'(send_fragment(m[k], f, 3));
    core_wait_until(tick_cycle(n + 7) + 12 * tick_interval);
    aw_hold = 1'b0;
    w_hold = 1'b0;
    wait_records(4000);
  endtask

  // Staging fills and ingress stalls while AW is held.
  task automatic axi_staging_limit();
    int u;
    int m;
    longint previous;
    int absorbed;
    m = message_id(7, 3);
    set_base_ok(m, base_for(m, 1));
    arm_ok(m, 48, slot_ahead(250), 4, u);
    core_wait_until(use_arm_cyc[u] + ARM_LEAD);
    aw_hold = 1'b1;
    previous = ing_taken;
    for (int f = 0; f < 48; f++)
      void'(send_fragment(m, f, 4));
    core_wait(300);
    absorbed = int'(ing_taken - previous);
    $display("staging limit: %0d beats taken with AW held", absorbed);
    if (absorbed >= 48)
      fail("ingress never stalled with AW held");
    aw_hold = 1'b0;
    w_hold = 1'b1;
    core_wait(200);
    w_hold = 1'b0;
    wait_records(2000);
  endtask

  task automatic axi_completion_hold();
    int u [12];
    int m [12];
    int taken;
    for (int k = 0; k < 12; k++)
      m[k] = message_id(9, k);
    bases_shared(m[0], 12, 1);
    for (int k = 0; k < 12; k++)
      arm_ok(m[k], 1 + k % 3, slot_ahead(200), 6, u[k]);
    core_wait_until(use_arm_cyc[u[11]] + ARM_LEAD);
    cpl_hold_low = 1'b1;
    core_wait(2);
    taken = records_seen;
    for (int k = 0; k < 12; k++)
      for (int f = 0; f < 1 + k % 3; f++)
        void'(send_fragment(m[k], f, 6));
    core_wait(400);
    if (records_seen != taken)
      fail("a record was taken while cpl_ready was low");
    cpl_hold_low = 1'b0;
    wait_records(1000);
  endtask

  // Arms made while the lane's walk is held behind the tick keep their deadlines. Expiring messages fill
  // the lane while cpl_ready is low, so its walker stops and the scanner falls 200 ticks behind. Arms
  // for a slot 246 ticks ahead then land in a row that the scanner reaches while it catches up, so
  // every one of them is read a revolution early, many in one walk. One message must complete from
  // its fragments, and the others expire at their deadline.
  task automatic axi_scanner_behind();
    int u [24];
    int m [24];
    int burst_use [24];
    int burst [24];
    int held_tick;
    int slot;
    int complete_use;
    int expire_use;
    int complete_message;
    int expire_message;
    for (int k = 0; k < 24; k++) begin
      m[k] = message_id(10 + k / 16, 4 * (k % 16));
      burst[k] = message_id(13 + k / 16, 4 * (k % 16));
    end
    complete_message = message_id(12, 4);
    expire_message = message_id(12, 8);
    bases_shared(m[0], 16, 4);
    bases_shared(m[16], 8, 4);
    bases_shared(burst[0], 16, 4);
    bases_shared(burst[16], 8, 4);
    set_base_ok(complete_message, base_for(complete_message, 2));
    set_base_ok(expire_message, base_for(expire_message, 2));
    held_tick = int'(next_tick(cyc)) + (24 * 40 + 400) / int'(tick_interval);
    for (int k = 0; k < 24; k++) begin
      arm_ok(m[k], 1, held_tick % 256, 7, u[k]);
      use_expect[u[k]] = EXPECT_EXPIRE;
    end
    core_wait_until(tick_cycle(held_tick) - 40);
    cpl_hold_low = 1'b1;
    core_wait_until(tick_cycle(held_tick + 200));
    slot = slot_ahead(246);
    arm_ok(complete_message, 16, slot, 7, complete_use);
    use_expect[complete_use] = EXPECT_COMPLETE;
    arm_ok(expire_message, 4, slot, 7, expire_use);
    use_expect[expire_use] = EXPECT_EXPIRE;
    for (int k = 0; k < 4; k++) begin
      arm_ok(burst[k], 2, slot, 7, burst_use[k]);
      use_expect[burst_use[k]] = EXPECT_EXPIRE;
    end
    core_wait(40);
    cpl_hold_low = 1'b0;
    for (int k = 4; k < 24; k++) begin
      arm_ok(burst[k], 2, slot, 7, burst_use[k]);
      use_expect[burst_use[k]] = EXPECT_EXPIRE;
    end
    core_wait_until(use_arm_cyc[expire_use] + ARM_LEAD);
    for (int f = 0; f < 16; f++)
      void'(send_fragment(complete_message, f, 7));
    void'(send_fragment(expire_message, 1, 7));
    wait_records(320 * int'(tick_interval));
    if (use_cpl_first[expire_use] > use_deadline[expire_use] + 40)
      fail($sformatf("message %0d armed behind the scanner expired at cycle %0d, its tick at %0d",
                     expire_message, use_cpl_first[expire_use], use_deadline[expire_use]));
  endtask

  // REJECTED ARM WITH STAGING FULL
  // With AW held, six fragments of an eight-fragment message fill the merge's write pair, the
  // out_ skid and staging. An arm of a fifth message of the lane, still ARMED and with no fragment
  // in the lane, is decided at the control buffer head and must be shown rejected while AW is
  // still held. The other 26 fragments follow, the last two of the first message closing it, and
  // after the release every write must leave at the same edge as in the same round without the
  // arm.
  task automatic axi_reject_staging_full();
    int u [4][5];
    int m [4][5];
    int first;
    longint release_cyc;
    longint edges [2][32];
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_delay_min = 2;
    b_delay_max = 6;
    b_error_pct = 0;
    b_exokay_pct = 0;
    cpl_ready_pct = 100;
    deadline_margin = 120;

    bases_shared(message_id(2, 0), 20, 1);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 5; k++) begin
        m[lane][k] = message_id(2, 4 * k + lane);
        arm_ok(m[lane][k], k % 2 == 0 ? 8 : 24, slot_ahead(250), (msg_gen[m[lane][k]] + 1) % 64, u[lane][k]);
      end
    core_wait_until(use_arm_cyc[u[3][4]] + ARM_LEAD);

    for (int lane = 0; lane < 4; lane++) begin
      for (int round = 0; round < 2; round++) begin
        wait_idle(8);
        aw_hold = 1'b1;
        w_hold = 1'b1;
        core_wait(2);
        first = beat_count;
        for (int f = 0; f < 6; f++)
          void'(send_fragment(m[lane][2 * round], f, msg_gen[m[lane][2 * round]]));
        core_wait(40);

        if (round == 1) begin
          apb_write_ok(REG_ARM, {6'd9, 8'(slot_ahead(200)), 8'd7, 10'(m[lane][4])});
          desc_queued(1'b1);
          exp_counter[CTL_REJECTED]++;
          wait_desc_result(8, $sformatf("lane %0d: rejected arm with staging full and AW held", lane));
        end

        for (int f = 6; f < 8; f++)
          void'(send_fragment(m[lane][2 * round], f, msg_gen[m[lane][2 * round]]));
        for (int f = 0; f < 24; f++)
          void'(send_fragment(m[lane][2 * round + 1], f, msg_gen[m[lane][2 * round + 1]]));
        core_wait(40);

        release_cyc = cyc;
        aw_hold = 1'b0;
        w_hold = 1'b0;
        while (beat_state[first + 31] != BEAT_WRITTEN)
          core_wait(1);
        for (int i = 0; i < 32; i++)
          edges[round][i] = beat_aw_first[first + i] - release_cyc;
        wait_use(u[lane][2 * round], 2000);
        wait_use(u[lane][2 * round + 1], 2000);
      end

      // The first write waits on AW from before the release in both rounds
      for (int i = 1; i < 32; i++)
        if (edges[1][i] != edges[0][i]) begin
          fail($sformatf("lane %0d: write %0d left %0d edges after the AW release behind a rejected arm, %0d without it",
                         lane, i, edges[1][i], edges[0][i]));
          break;
        end
      for (int f = 0; f < 8; f++)
        void'(send_fragment(m[lane][4], f, msg_gen[m[lane][4]]));
      wait_use(u[lane][4], 2000);
    end
  endtask

  task automatic test_axi();
    watchdog_cycles = 60000;
    start_block(16);
    deadline_margin = 120;
    step = "axi errors and slow response";
    axi_errors_and_slow_response();
    step = "axi staging limit";
    axi_staging_limit();
    step = "axi completion hold";
    axi_completion_hold();
    step = "axi long hold";
    axi_long_hold();
    step = "axi scanner behind";
    axi_scanner_behind();
    deadline_margin = 1500;

    // Bitmap traffic under random back-pressure on both channels
    step = "random back-pressure";
    engine_pool(40);
    engine_bases(0);
    aw_ready_pct = 45;
    w_ready_pct = 60;
    b_delay_min = 1;
    b_delay_max = 40;
    b_error_pct = 3;
    b_exokay_pct = 10;
    cpl_ready_pct = 60;
    eng_min_frags = 4;
    eng_max_frags = 40;
    eng_short_pct = 30;
    eng_short_batch = 4;
    eng_short_lane = 2;
    eng_single_pct = 10;
    eng_junk_pct = 10;
    eng_hole_pct = 10;
    eng_expire_ahead = 140;
    eng_ahead_ticks = 250;
    engine_start(120);
    while (eng_arms_left != 0)
      core_wait(1);
    engine_drain(8000);
    step = "error responses on every AWID";
    sweep_write_errors();
    step = "rejected arm with staging full";
    axi_reject_staging_full();
    check_counters("after the AXI run");
  endtask

  // RESETS
  // A beat offered across the end of a core reset is taken in the first cycle after ing_ready may rise.
  task automatic core_reset_in_traffic(input int interval, input int early_message);
    int s;
    int early;
    core_reset_assert();
    s = send_fragment(message_id(15, 1), 7, 3);
    core_reset_release(4);
    apb_wait_limit = 8;
    recover_core(interval, early_message, early);
    if (beat_take[s] != edge0 + 3)
      fail($sformatf("beat offered from the end of the core reset taken at edge %0d, not edge 3",
                     beat_take[s] - edge0));
  endtask

  task automatic test_reset_core();
    int resets;
    watchdog_cycles = 60000;
    start_block(64);
    engine_pool(32);
    engine_bases(0);
    aw_ready_pct = 70;
    w_ready_pct = 80;
    b_delay_min = 20;
    b_delay_max = 60;
    eng_min_frags = 8;
    eng_max_frags = 64;
    eng_junk_pct = 5;
    eng_hole_pct = 10;
    eng_expire_ahead = 60;
    resets = 3;
    for (int r = 0; r < resets; r++) begin
      engine_start(-1);
      core_wait(1500 + int'($urandom % 2000));
      engine_stop();
      core_reset_in_traffic(64, message_id(15, 2 + r));
      core_wait(200);
    end
    engine_start(60);
    while (eng_arms_left != 0)
      core_wait(1);
    engine_drain(12000);
    check_counters("after the core resets");
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit cut;
    watchdog_cycles = 40000;
    start_block(64);
    engine_pool(32);
    engine_bases(0);
    eng_min_frags = 96;
    eng_max_frags = 200;
    eng_active_max = 4;
    engine_start(-1);
    core_wait(1500);
    engine_stop();
    // Descriptors already queued must have crossed before the reset
    core_wait(400);
    if (plan_active.size() == 0)
      fail("bench: no traffic left for the APB reset");
    fork
      begin
        logic [31:0] rd;
        bit er;
        bit ct;
        apb_access(1'b0, REG_COUNTERS + 12'(4 * RECORDS_DONE), '0, rd, er, ct);
      end
      begin
        #13.0;
        apb_reset_assert();
      end
    join
    apb_reset_release(2);
    base_hi_reg = '0;
    base_lo_reg = '0;
    // The setup phase of this access falls on the edge where the reset
    // synchronizer releases, so one wait state is allowed.
    apb_access(1'b0, REG_ID, '0, data, error, cut);
    if (error || cut || data != 32'h5258_5001 || apb_last_waits > 1)
      fail($sformatf("first access after the APB reset: data %h error %b waits %0d", data, error, apb_last_waits));
    apb_expect(REG_BASE_LO, 32'h0, 32'hFFFF_FFFF, "BASE_LO after the APB reset");
    apb_expect(REG_BASE_HI, 32'h0, 32'hFFFF_FFFF, "BASE_HI after the APB reset");
    apb_expect(REG_TICK, 32'd64, 32'h0000_FFFF, "TICK_INTERVAL after the APB reset");
    apb_expect(REG_STATUS, 32'h81, 32'hF1, "STATUS after the APB reset");
    engine_drain(12000);
    check_counters("after the APB reset");

    // Arms work again
    engine_start(30);
    while (eng_arms_left != 0)
      core_wait(1);
    engine_drain(12000);
    check_counters("after traffic that followed the APB reset");
  endtask

  task automatic both_resets();
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_in_reset = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_reset_asserted();
    #0.01;
    check_core_ports_low("as both resets fell");
    if (apb_pready !== 1'b0)
      fail("apb_pready high as apb_rst_n fell");
    fork
      core_reset_release(4);
      apb_reset_release(2);
    join
    base_hi_reg = '0;
    base_lo_reg = '0;
  endtask

  task automatic test_reset_both();
    int interval;
    int early;
    watchdog_cycles = 60000;
    interval = 32 << ($urandom % 3);
    start_block(interval);
    engine_pool(32);
    engine_bases(0);
    aw_ready_pct = 50 + int'($urandom % 51);
    w_ready_pct = 50 + int'($urandom % 51);
    b_delay_min = 1;
    b_delay_max = 1 + int'($urandom % 60);
    cpl_ready_pct = 50 + int'($urandom % 51);
    eng_min_frags = 1;
    eng_max_frags = 1 + int'($urandom % 120);
    eng_junk_pct = int'($urandom % 10);
    eng_hole_pct = int'($urandom % 20);
    eng_expire_ahead = 100;
    for (int r = 0; r < 2; r++) begin
      engine_start(-1);
      core_wait(500 + int'($urandom % 3000));
      engine_stop();
      both_resets();
      recover_core(interval, message_id(15, 8 + r), early);
    end
    engine_start(40);
    while (eng_arms_left != 0)
      core_wait(1);
    engine_drain(16000);
    check_counters("after both resets");
  endtask

  // RESETS ACROSS A CROSSING
  int xing_step = 1;

  task automatic reset_during(input bit core, input int offset);
    core_wait(offset);
    if (core) begin
      core_reset_pulse(4);
    end else begin
      apb_reset_pulse_now();
      base_hi_reg = '0;
      base_lo_reg = '0;
    end
  endtask

  // An access that ends more than two apb_clk cycles after core_rst_n falls must end with
  // PSLVERR. One that ends after the fall without PSLVERR must take effect after the reset.
  function automatic bit kept_after_fall(bit error, string what);
    if (!error && apb_ready_ns - core_reset_fell_ns > 20.0)
      fail($sformatf("%s cut by a core reset %0.1f ns before its end completed without PSLVERR", what,
                     apb_ready_ns - core_reset_fell_ns));
    return !error && apb_ready_ns > core_reset_fell_ns;
  endfunction

  // A register write and read cut at every cycle of their crossing.
  task automatic crossing_registers(input bit core, input int span);
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    bit cut;
    bit kept;
    int value;
    int kept_writes;
    kept_writes = 0;
    for (int offset = 0; offset < span; offset += xing_step) begin
      step = $sformatf("%s reset %0d cycles into a register crossing", core ? "core" : "APB", offset);
      if (!core)
        apb_read_ok(REG_TICK, previous);
      value = 200 + offset;
      fork
        apb_access(1'b1, REG_TICK, 32'(value), data, error, cut);
        reset_during(core, offset);
      join
      kept = core && kept_after_fall(error, "TICK_INTERVAL write");
      kept_writes += int'(kept);
      core_wait(24);

      // TICK_INTERVAL is out of reset during the wheel clear, so its checks overlap the clear.
      // The first read after the reset must already see a write that was kept.
      if (core) begin
        apb_expect(REG_TICK, kept ? 32'(value) : 32'd1024, 32'hFFFF,
                   kept ? "TICK_INTERVAL after its write ended without PSLVERR after core_rst_n fell" :
                          "TICK_INTERVAL after a core reset cut its write");
      end else begin
        apb_read_ok(REG_TICK, data);
        if (data[15:0] != previous[15:0] && data[15:0] != 16'(value))
          fail($sformatf("TICK_INTERVAL %0d after an APB reset cut the write of %0d (was %0d)", data[15:0], value,
                         previous[15:0]));
      end
      apb_write_ok(REG_TICK, 32'd1000 + 32'(offset));
      core_wait(24);
      apb_expect(REG_TICK, 32'd1000 + 32'(offset), 32'hFFFF, "TICK_INTERVAL after a reset cut an earlier write");
      if (core)
        wait_wheel_ready();

      // Read of a counter cut by the reset, then a read of another register
      previous = 32'(exp_counter[DROP_UNARMED]);
      fork
        apb_access(1'b0, REG_COUNTERS, '0, data, error, cut);
        reset_during(core, offset);
      join
      if (core)
        void'(kept_after_fall(error, "DROP_UNARMED read"));
      if (!error && !cut && data != previous)
        fail($sformatf("DROP_UNARMED read %0d without PSLVERR when cut by a reset, expected %0d", data, previous));
      core_wait(24);
      apb_expect(REG_TICK, core ? 32'd1024 : 32'd1000 + 32'(offset), 32'hFFFF, "TICK_INTERVAL after a cut read");
      if (core)
        wait_wheel_ready();
      void'(send_fragment(message_id(14, 3), 0, 0));
      wait_idle(8);
    end
    if (core)
      $display("register crossing: %0d TICK_INTERVAL writes ended without PSLVERR after core_rst_n fell", kept_writes);
    check_counters("after registers cut by resets");
  endtask

  // An arm cut at every cycle of its crossing lands once or not at all. The block is idle here, and an
  // arm is decided about 60 cycles after its write, so half of ARM_LEAD is enough for any arm that
  // crossed to have landed before the fragments.
  localparam int CUT_ARM_LEAD = ARM_LEAD / 2;

  task automatic crossing_arms(input bit core, input int span, inout int next_message);
    int m;
    int u;
    int s0;
    int s1;
    for (int offset = 0; offset < span; offset += xing_step) begin
      step = $sformatf("%s reset %0d cycles after an arm", core ? "core" : "APB", offset);
      m = next_message;
      next_message = next_message + 1;
      if (!msg_base_ok[m])
        set_base_ok(m, base_for(m, 2));
      arm_ok(m, 2, slot_ahead(250), 17, u);
      reset_during(core, offset);
      if (core) begin
        // A core reset leaves every message FREE, whether or not the arm was decided before it
        wait_wheel_ready();
        core_wait_until(edge0 + WHEEL_CLEAR_EDGES + CUT_ARM_LEAD);
        s0 = push_beat(m, 0, 17, CLS_DROP, DROP_UNARMED, -1);
        wait_idle(16);
      end else begin
        core_wait(CUT_ARM_LEAD);
        // msg_use still names the use: its arm may have crossed or not
        s0 = push_beat(m, 0, 17, CLS_EITHER, DROP_UNARMED, u);
        s1 = push_beat(m, 1, 17, CLS_EITHER, DROP_UNARMED, u);
        settle_beat(s1, 32);
        settle_beat(s0, 32);
        if (beat_state[s0] != beat_state[s1])
          fail($sformatf("arm of message %0d cut by an APB reset took effect between two fragments", m));
        if (beat_state[s0] == BEAT_WRITTEN) begin
          use_expect[u] = EXPECT_COMPLETE;
          wait_records(1000);
        end else begin
          use_state[u] = USE_LOST;
          open_uses--;
          msg_use[m] = -1;
          desc_dropped();
        end
        // A replayed arm would take this fragment
        s0 = send_fragment(m, 0, 17);
        wait_idle(16);
      end
    end
    check_counters("after arms cut by resets");
  endtask

  // An arm whose access meets the fall of core_rst_n, in steps of two core cycles from 20 ns
  // before its setup edge to after its end. It ends with PSLVERR and queues nothing, or it ends
  // without PSLVERR after the fall and is decided once after the reset, or it ended before the
  // fall and the reset drops it. A second arm after the wheel clear tells these apart, because it
  // is rejected only when the first one landed.
  task automatic crossing_arm_falls(inout int next_message);
    int m;
    int u;
    int kept;
    int refused;
    bit error;
    kept = 0;
    refused = 0;
    for (int offset = 0; offset < 34; offset += 2 * xing_step) begin
      step = $sformatf("core reset %0d core cycles into an arm", offset);
      m = next_message;
      next_message = next_message + 1;
      @(posedge apb_clk);
      #0.2;
      fork
        arm(m, 1, 200, 18, u, error);
        begin
          #(real'(offset) * period_ns);
          core_reset_assert();
        end
      join
      u = -1;
      if (kept_after_fall(error, "ARM write")) begin
        desc_queued(1'b0);
        u = new_use(m, 1, 200, 18, cyc);
        use_expect[u] = EXPECT_EXPIRE;
        kept++;
      end
      refused += int'(error);
      core_reset_release(4);
      wait_wheel_ready();
      if (u >= 0) begin
        apb_write_ok(REG_ARM, {6'd19, 8'd200, 8'd0, 10'(m)});
        desc_queued(1'b1);
        exp_counter[CTL_REJECTED]++;
      end else begin
        arm_ok(m, 1, 200, 19, u);
        use_expect[u] = EXPECT_EXPIRE;
      end
      wait_desc_result(8, "after an arm that met the fall of core_rst_n");
    end
    $display("arms meeting the fall of core_rst_n: %0d kept, %0d refused, %0d dropped after their end", kept,
             refused, (33 / (2 * xing_step) + 1) - kept - refused);
    check_counters("after arms that met the fall of core_rst_n");
  endtask

  // A core-domain read and a STATUS read whose access meets the fall of a minimum-length core
  // reset, in steps of two core cycles from just before the setup edge to two apb_clk cycles
  // past the end of an uncut read. Each ends with PSLVERR or returns the value that its
  // register held before the reset. TICK_INTERVAL holds 0x85, and DESC_RESULT, DROP_UNARMED
  // and the STATUS tick row are brought off their reset values first.
  task automatic crossing_read_falls();
    logic [11:0] address [4] = '{REG_TICK, REG_STATUS, REG_DESC_RESULT, REG_COUNTERS + 12'(4 * DROP_UNARMED)};
    string name [4] = '{"TICK_INTERVAL", "STATUS", "DESC_RESULT", "DROP_UNARMED"};
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] held_next;
    bit error;
    bit cut;
    int m;
    int waits;
    int span;
    int cycle;
    int ended_before;
    int kept;
    int refused;
    int falls [8];
    real setup_ns;
    m = message_id(14, 3);
    apb_read_ok(REG_TICK, data);
    waits = apb_last_waits;
    span = int'((10.0 * real'(waits + 3)) / period_ns);
    $display("crossing register read takes %0d wait states", waits);

    foreach (address[r]) begin
      ended_before = 0;
      kept = 0;
      refused = 0;
      foreach (falls[i])
        falls[i] = 0;
      for (int offset = 0; offset < span; offset += 2 * xing_step) begin
        step = $sformatf("core reset %0d core cycles into a %s read", offset, name[r]);

        // Values that the reset would change
        set_interval(32'h85);
        set_base_ok(m, base_for(m, 1));
        void'(send_fragment(m, 0, 0));
        wait_idle(8);
        wait_desc_result(8, "before a read that meets the fall of core_rst_n");
        if (address[r] == REG_STATUS)
          core_wait_until(tick_cycle(1) + 8);
        case (address[r])
          REG_TICK: held = 32'h85;
          REG_STATUS: held = 32'h81;
          REG_DESC_RESULT: held = desc_expected();
          default: held = 32'(exp_counter[DROP_UNARMED]);
        endcase
        apb_read_ok(address[r], data);
        if (address[r] == REG_STATUS) begin
          if (data[15:8] == 8'd0)
            fail("STATUS tick row still zero after the second tick");
          held[15:8] = data[15:8];
        end
        if (data != held)
          fail($sformatf("%s reads %h before the reset, expected %h", name[r], data, held));
        // A tick may come between the two reads
        held_next = held;
        held_next[15:8] = held[15:8] + 8'd1;

        @(posedge apb_clk);
        #0.2;
        setup_ns = $realtime + 9.8;
        fork
          apb_access(1'b0, address[r], '0, data, error, cut, 1'b1);
          begin
            #(real'(offset) * period_ns);
            core_reset_pulse(4);
          end
        join
        if (cut)
          fail($sformatf("%s read cut by a reset that the test did not apply", name[r]));
        cycle = int'($floor((core_reset_fell_ns - setup_ns) / 10.0)) + 1;
        if (cycle >= 0 && cycle < 8)
          falls[cycle]++;
        if (apb_ready_ns < core_reset_fell_ns) begin
          ended_before++;
          if (error)
            fail($sformatf("%s read that ended before core_rst_n fell ended with PSLVERR", name[r]));
        end else if (kept_after_fall(error, $sformatf("%s read", name[r]))) begin
          kept++;
        end else begin
          refused++;
        end
        if (!error && data != held && !(address[r] == REG_STATUS && data == held_next))
          fail($sformatf("%s read ending %0.1f ns after core_rst_n fell returned %h without PSLVERR, not %h",
                         name[r], apb_ready_ns - core_reset_fell_ns, data, held));
        wait_wheel_ready();
      end
      $display("%s reads meeting the fall of core_rst_n: %0d ended before it, %0d without PSLVERR after it, %0d with PSLVERR",
               name[r], ended_before, kept, refused);
      // Several falls in every apb_clk cycle from the one before the setup edge to the end of an uncut read
      for (int i = 0; i <= waits + 1; i++)
        if (falls[i] < 3)
          fail($sformatf("%s reads: %0d falls of core_rst_n between apb_clk edges %0d and %0d after the setup edge",
                         name[r], falls[i], i - 1, i));
    end
    check_counters("after reads that met the fall of core_rst_n");
  endtask

  task automatic test_reset_crossing();
    int span;
    int next_message;
    longint start;
    logic [31:0] data;
    if (!$value$plusargs("xing_step=%d", xing_step))
      xing_step = 1;
    watchdog_cycles = 400000;
    start_block(1024);
    set_base_ok(message_id(14, 3), base_for(message_id(14, 3), 0));

    // Length of a crossing register write, in core cycles
    start = cyc;
    apb_write_ok(REG_TICK, 32'd1024);
    span = int'(cyc - start) + 8;
    $display("crossing register write takes %0d core cycles", span - 8);

    crossing_registers(1'b1, span);
    crossing_registers(1'b0, span);
    next_message = message_id(10, 0);
    crossing_arms(1'b1, 48, next_message);
    crossing_arms(1'b0, 48, next_message);
    crossing_arm_falls(next_message);
    crossing_read_falls();

    // An invented arm would expire within one revolution and give an unexpected record
    set_interval(16);
    core_wait(256 * 16 + 200);
    apb_read_ok(REG_STATUS, data);
    check_counters("after the crossing sweep");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit cut;
    int u;
    int m;
    longint tick;
    logic [11:0] read_only [12] = '{REG_ID, REG_STATUS, REG_DESC_RESULT, 12'h020, 12'h024, 12'h028, 12'h02C,
                                    12'h030, 12'h034, 12'h038, 12'h03C, REG_STATUS};
    logic [11:0] unmapped [5] = '{12'h044, 12'h040, 12'h100, 12'h800, 12'hFFC};
    int accepted;
    bit full;
    watchdog_cycles = 40000;
    deadline_margin = 120;
    power_on_reset();
    repeat (4) @(posedge apb_clk);

    // Reset values
    apb_expect(REG_ID, 32'h5258_5001, '1, "ID");
    if (apb_last_waits != 0)
      fail($sformatf("ID read took %0d wait states", apb_last_waits));
    apb_expect(REG_BASE_LO, 32'h0, '1, "BASE_LO at reset");
    apb_expect(REG_BASE_HI, 32'h0, '1, "BASE_HI at reset");
    wait_wheel_ready();
    apb_expect(REG_TICK, 32'd1024, 32'hFFFF, "TICK_INTERVAL at reset");
    apb_expect(REG_STATUS, 32'h81, 32'hF1, "STATUS at reset");
    for (int i = 0; i < 8; i++)
      apb_expect(REG_COUNTERS + 12'(4 * i), 32'h0, '1, "counter at reset");
    apb_expect(REG_DESC_RESULT, 32'h0, '1, "DESC_RESULT at reset");

    // Read-write fields
    apb_write_ok(REG_BASE_LO, 32'hFFFF_FFFF);
    if (apb_last_waits != 0)
      fail("BASE_LO write took wait states");
    apb_expect(REG_BASE_LO, 32'hFFFF_FFC0, '1, "BASE_LO");
    apb_write_ok(REG_BASE_HI, 32'hDEAD_BEEF);
    apb_expect(REG_BASE_HI, 32'hDEAD_BEEF, '1, "BASE_HI");
    // Every read drives random PWDATA, and the bus keeps its address and data after an access,
    // so a read must leave the register as it was: each is read again after the other's read.
    apb_expect(REG_BASE_LO, 32'hFFFF_FFC0, '1, "BASE_LO read again");
    apb_expect(REG_BASE_HI, 32'hDEAD_BEEF, '1, "BASE_HI read again");
    base_lo_reg = 32'hFFFF_FFC0;
    base_hi_reg = 32'hDEAD_BEEF;
    apb_write_ok(REG_TICK, 32'd3);
    apb_expect(REG_TICK, 32'd16, 32'hFFFF, "TICK_INTERVAL below 16");
    apb_write_ok(REG_TICK, 32'd65535);
    apb_expect(REG_TICK, 32'd65535, 32'hFFFF, "TICK_INTERVAL at 65535");
    apb_write_ok(REG_TICK, 32'd1024);
    if (apb_last_waits > 8)
      fail("TICK_INTERVAL write took more than 8 wait states");

    // Read-only and unmapped offsets
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write to read-only offset %h ended without PSLVERR", read_only[i]));
    end
    apb_expect(REG_ID, 32'h5258_5001, '1, "ID after a write");
    for (int i = 0; i < 8; i++)
      apb_expect(REG_COUNTERS + 12'(4 * i), 32'h0, '1, "counter after a write");
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'h1234_5678, error);
      if (!error)
        fail($sformatf("write to unmapped offset %h ended without PSLVERR", unmapped[i]));
      apb_read(unmapped[i], data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped offset %h gave %h, error %b", unmapped[i], data, error));
    end

    // STATUS read cut by a core reset while it crosses
    fork
      apb_access(1'b0, REG_STATUS, '0, data, error, cut);
      begin
        wait (apb_psel && apb_penable);
        core_wait(3);
        core_reset_assert();
      end
    join
    if (cut || !error || data[0] || data[7:4] != 4'd8)
      fail($sformatf("STATUS read cut by a core reset gave %h, error %b, not wheel ready zero, 8 free, with PSLVERR",
                     data, error));

    // Accesses during a core reset
    core_wait(48);
    apb_read(REG_TICK, data, error);
    if (!error)
      fail("TICK_INTERVAL read during a core reset ended without PSLVERR");
    apb_read(REG_STATUS, data, error);
    if (!error || data[0] || data[7:4] != 4'd8)
      fail($sformatf("STATUS read during a core reset gave %h, error %b, not wheel ready zero, 8 free, with PSLVERR",
                     data, error));
    apb_write(REG_ARM, 32'h0000_0401, error);
    if (!error)
      fail("ARM write during a core reset ended without PSLVERR");
    apb_write(REG_BASE_SET, 32'h0000_0001, error);
    if (!error)
      fail("BASE_SET write during a core reset ended without PSLVERR");
    apb_read(REG_DESC_RESULT, data, error);
    if (!error || data != 0)
      fail($sformatf("DESC_RESULT read during a core reset gave %h, error %b", data, error));
    apb_expect(REG_ID, 32'h5258_5001, '1, "ID during a core reset");
    core_reset_release(4);

    // Descriptor queue full while the wheel clear holds it
    m = message_id(11, 0);
    accepted = 0;
    full = 1'b0;
    while (!full && cyc < edge0 + WHEEL_CLEAR_EDGES - 24) begin
      apb_write(REG_BASE_SET, 32'(m + accepted), error);
      if (!error)
        accepted++;
      else if (accepted > 0)
        full = 1'b1;
    end
    $display("descriptor queue: %0d base writes accepted during the wheel clear", accepted);
    if (!full)
      fail($sformatf("no PSLVERR for a full descriptor queue after %0d writes in the wheel clear", accepted));
    if (accepted < 8)
      fail($sformatf("descriptor queue full after %0d entries", accepted));
    apb_read_ok(REG_STATUS, data);
    if (cyc < edge0 + WHEEL_CLEAR_EDGES && data[7:0] != 8'h00)
      fail($sformatf("STATUS %h with the descriptor queue full", data));
    for (int i = 0; i < accepted; i++) begin
      msg_base[m + i] = {base_hi_reg, base_lo_reg};
      msg_base_ok[m + i] = 1'b1;
      desc_queued(1'b0);
    end
    arm_drain(accepted);
    wait_wheel_ready();
    apb_expect(REG_STATUS, 32'h81, 32'hF1, "STATUS after the queue drained");

    // A new interval takes effect from the tick after the next one
    core_wait_until(tick_cycle(0) + 5);
    set_interval(40);
    m = message_id(11, 1);
    arm_ok(m, 1, int'((next_tick(cyc) + 12) % 256), 2, u);
    use_expect[u] = EXPECT_EXPIRE;
    tick = use_deadline[u];
    wait_records(2000);
    if (use_cpl_first[u] > tick + 14)
      fail($sformatf("expiry %0d cycles after the tick computed with the new interval",
                     use_cpl_first[u] - tick));
    check_counters("after the register run");

    // Arm and base write of an ARMED message are rejected and change nothing
    set_base_ok(m, 64'h0000_0123_4567_8000);
    arm_ok(m, 2, slot_ahead(30), 3, u);
    use_expect[u] = EXPECT_EXPIRE;
    apb_write_ok(REG_ARM, {6'd4, 8'(slot_ahead(3)), 8'd7, 10'(m)});
    desc_queued(1'b1);
    apb_write_ok(REG_BASE_LO, 32'h0000_0000);
    base_lo_reg = 32'h0000_0000;
    apb_write_ok(REG_BASE_SET, 32'(m));
    desc_queued(1'b1);
    exp_counter[CTL_REJECTED] += 2;
    core_wait(ARM_LEAD);
    void'(send_fragment(m, 1, 3));
    wait_records(int'(tick_interval) * 40 + 1000);
    arm_ok(m, 2, slot_ahead(200), 5, u);
    core_wait(ARM_LEAD);
    void'(send_fragment(m, 0, 5));
    void'(send_fragment(m, 1, 5));
    wait_records(1000);
    check_counters("after an arm and a base write of an ARMED message");
    step = "arm rate";
    arm_rate();
    step = "arm and sender";
    arm_and_sender();
    step = "arm release limit";
    arm_release_limit();
    step = "arm under a stream";
    arm_under_stream();
    step = "arm outcomes across a core reset";
    arm_outcome_reset();
    step = "base write behind an arm";
    arm_base_behind();
    step = "arm sets under a stream";
    arm_sets_under_stream();
    check_counters("after the arm steps");
  endtask

  // RANDOM MIX
  task automatic test_random();
    int interval;
    watchdog_cycles = 60000;
    interval = 16 << ($urandom % 3);
    start_block(interval);
    engine_pool(16 + int'($urandom % 48));
    engine_bases(0);
    aw_ready_pct = 30 + int'($urandom % 71);
    w_ready_pct = 30 + int'($urandom % 71);
    b_delay_min = 1;
    b_delay_max = 1 + int'($urandom % 80);
    b_error_pct = int'($urandom % 5);
    b_exokay_pct = int'($urandom % 20);
    cpl_ready_pct = 30 + int'($urandom % 71);
    ing_gap_pct = int'($urandom % 30);
    eng_min_frags = 1;
    eng_max_frags = 1 + int'($urandom % 256);
    eng_single_pct = int'($urandom % 20);
    eng_short_pct = int'($urandom % 40);
    eng_short_batch = 1 + int'($urandom % 6);
    eng_short_lane = int'($urandom % 4);
    eng_junk_pct = int'($urandom % 20);
    eng_hole_pct = int'($urandom % 30);
    eng_active_max = 1 + int'($urandom % 8);
    eng_expire_ahead = 2000 / interval + 100;
    eng_ahead_ticks = 250;
    $display("random seed %0d: interval %0d, AW %0d%%, W %0d%%, B delay up to %0d, cpl %0d%%, sizes up to %0d",
             run_seed, interval, aw_ready_pct, w_ready_pct, b_delay_max, cpl_ready_pct, eng_max_frags);
    engine_start(80);
    while (eng_arms_left != 0)
      core_wait(1);
    engine_drain(20000);
    check_counters("after the random run");
  endtask
