  // LONG COMPLETION STALL
  // Records held at the completion port stop the walk of lane 2 for 66,000 ticks (+stall_ticks).
  // Messages armed before the stall expire soon after the release, and arms made after it expire
  // at their own ticks, none before its deadline. Of the messages armed before the stall,
  // +later_rows=N (18 unless given) are in rows that the held walk leaves unread.
  task automatic test_stall_owed();
    int stall;
    int later;
    int held [30];
    int u [30];
    longint deadline [30];
    int first;
    int probe;
    int probe_use;
    longint n0;
    longint first_tick;
    longint deadline_tick;
    longint release_bound;
    longint latest;
    int over;
    longint release_cyc;
    longint quiet;
    longint lateness;
    if (!$value$plusargs("stall_ticks=%d", stall))
      stall = 66000;
    if (!$value$plusargs("later_rows=%d", later))
      later = 18;
    if (later < 0 || later > 18)
      fail($sformatf("bench: +later_rows=%0d, at most 18", later));
    watchdog_cycles = 60000;
    start_block(16);
    watchdog_cycles = cyc + 16 * (longint'(stall) + 2 * 258 * 256) + 40000;

    first = message_id(4, 2);
    probe = message_id(6, 2);
    bases_shared(first, 30, 4);
    set_base_ok(probe, base_for(probe, 3));
    for (int k = 0; k < 30; k++)
      held[k] = first + 4 * k;

    // Row n0 is 40 ticks ahead and the later rows 50 to 250
    first_tick = next_tick(cyc);
    n0 = first_tick + 40;
    for (int k = 0; k < 30; k++) begin
      deadline_tick = k < 30 - later ? n0 : first_tick + 50 + 200 * (k + later - 30) / 17;
      if (deadline_tick - next_tick(cyc) < 2 || deadline_tick - next_tick(cyc) > 255)
        fail($sformatf("bench: arm of message %0d is %0d ticks ahead", held[k], deadline_tick - next_tick(cyc)));
      arm_ok(held[k], 1, int'(deadline_tick % 256), 9, u[k]);
      deadline[k] = deadline_tick;
      use_expect[u[k]] = EXPECT_EXPIRE;
    end
    wait_desc_result(8, "after the arms before the stall");
    if (cyc > tick_cycle(n0) - 40)
      fail("bench: the arms before the stall ran into the hold");

    step = "completion port held";
    core_wait_until(tick_cycle(n0) - 40);
    cpl_hold_low = 1'b1;
    core_wait_until(tick_cycle(n0 + stall));
    cpl_hold_low = 1'b0;
    release_cyc = cyc;
    $display("stall: cpl_ready low from edge %0d for %0d ticks from tick %0d, released at edge %0d, %0d in later rows",
             tick_cycle(n0) - 40 - edge0, stall, n0, release_cyc - edge0, later);

    // An arm once the blocked records have left must not be closed by an early read of its row
    step = "arm after the stall";
    quiet = 0;
    while (quiet < 64) begin
      core_wait(1);
      quiet = cpl_valid ? 0 : quiet + 1;
    end
    arm_ok(probe, 1, slot_ahead(12), 10, probe_use);
    use_expect[probe_use] = EXPECT_EXPIRE;
    wait_records(2 * 258 * 256 * int'(tick_interval));
    $display("stall: %0d records, the last %0d cycles after the release, the arm after the stall %0d cycles after its tick",
             records_seen, cyc - release_cyc, use_cpl_first[probe_use] - use_deadline[probe_use]);

    // Two revolutions of 4,096 cycles, and 1,024 cycles for the owed scans and the thirty records
    step = "records after the release";
    release_bound = 9216;
    latest = 0;
    over = 0;
    for (int k = 0; k < 30; k++) begin
      if (use_cpl_first[u[k]] - release_cyc > latest)
        latest = use_cpl_first[u[k]] - release_cyc;
      if (use_cpl_first[u[k]] - release_cyc > release_bound) begin
        over++;
        fail($sformatf("record of message %0d (tick %0d) came %0d cycles after the release, more than %0d",
                       held[k], deadline[k], use_cpl_first[u[k]] - release_cyc, release_bound));
      end
    end
    $display("stall: the last record armed before the stall came %0d cycles after the release, %0d of 30 after %0d",
             latest, over, release_bound);

    // Once the scanner has caught up, an expiry follows its tick within the latency limit
    step = "arm after the scanner caught up";
    arm_ok(probe, 1, slot_ahead(12), 11, probe_use);
    use_expect[probe_use] = EXPECT_EXPIRE;
    wait_records(20 * int'(tick_interval));
    lateness = use_cpl_first[probe_use] - use_deadline[probe_use];
    $display("stall: expiry %0d cycles after its tick", lateness);
    if (lateness > 14)
      fail($sformatf("expiry %0d cycles after its tick, a tick of the scanner was lost", lateness));
    check_counters("after the stall");
  endtask
