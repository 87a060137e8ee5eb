  // ONE LANE AT LINE RATE
  // A lane decides one operation a cycle. While its beats come back to back, each cycle that it
  // spends on anything but a fragment refuses a beat at ingress, and an arm, base write or early
  // expire that acts takes two such cycles. A completed message takes none, because its record
  // leaves the lane with the closing write. The credit loop is four cycles long, so two of the parser's six
  // credits are spare and absorb the first two such cycles after the lane was idle. In mixed
  // traffic the merge can also write for another lane while this one waits, and each such cycle
  // may cost the lane one more.
  localparam int RATE_SPARE = 2;
  localparam int RATE_CONTROL_COST = 3;    // waits of an arm's read, write and zero words
  localparam int RATE_LOOKBACK = 64;       // arms this long before a stretch count against it
  localparam int RATE_GAP = 2;             // cycles of other beats that a stretch may span
  localparam real RATE_REQUIRED_GBPS = 543.0;
  localparam real RATE_GOAL_GBPS = 542.7;

  // Beats of a case in ingress order
  int rate_beat [$];
  longint rate_queued [$];                 // cycle at which the beat was queued
  int rate_lane [$];
  longint rate_first [$];                  // first edge at which it could be taken
  longint rate_arm_cyc [$];
  int rate_arm_lane [$];
  longint rate_stall0;
  int rate_lane_next [4];

  // AWID of the write on AXI at each edge. AWREADY is high throughout, so a write leaves at the
  // first edge with its AWVALID high.
  int rate_write_lane [longint];

  function automatic void rate_begin();
    rate_beat.delete();
    rate_queued.delete();
    rate_arm_cyc.delete();
    rate_arm_lane.delete();
    rate_stall0 = ing_stall_cycles;
  endfunction

  // A beat of an armed use, sent once its arm is shown accepted.
  function automatic void rate_send(int m, int f, int u);
    int s;
    s = push_beat(m, f, use_gen[u], CLS_ACCEPT, DROP_UNARMED, u);
    rate_beat.push_back(s);
    rate_queued.push_back(cyc);
  endfunction

  task automatic rate_arm(input int m, input int count, output int u);
    if (msg_use[m] >= 0)
      fail($sformatf("bench: message %0d armed again before its record", m));
    arm_ok(m, count, slot_ahead(200), (msg_gen[m] + 1) % 64, u);
    use_expect[u] = EXPECT_COMPLETE;
    rate_arm_cyc.push_back(cyc);
    rate_arm_lane.push_back(m % 4);
  endtask

  // Next message of a lane from its 48 indices, 40 to 87.
  function automatic int rate_message(int lane);
    int m;
    m = 4 * (40 + rate_lane_next[lane]) + lane;
    rate_lane_next[lane] = (rate_lane_next[lane] + 1) % 48;
    return m;
  endfunction

  // MERGE CONTENTION
  // Cycles in a window in which the merge wrote for another lane while this lane had a
  // fragment taken at ingress and not yet written.
  function automatic int rate_contention(int lane, longint from, longint to);
    int change [longint];
    int count;
    int level;
    longint take;
    longint written;
    longint t;
    foreach (rate_beat[i]) begin
      take = beat_take[rate_beat[i]];
      written = beat_aw_first[rate_beat[i]];
      if (rate_lane[i] != lane || take >= to || written < from)
        continue;
      change[take + 1] = change.exists(take + 1) ? change[take + 1] + 1 : 1;
      change[written + 1] = change.exists(written + 1) ? change[written + 1] - 1 : -1;
    end
    count = 0;
    level = 0;
    if (!rate_write_lane.first(t))
      return 0;
    do begin
      if (t > to)
        break;
      while (change.first(take) && take <= t) begin
        level += change[take];
        change.delete(take);
      end
      if (t >= from && rate_write_lane[t] != lane && level > 0)
        count++;
    end while (rate_write_lane.next(t));
    return count;
  endfunction

  // STRETCH CHECK
  // A stretch of a lane runs from the first offer of one of its beats to the transfer of the
  // last, with at most RATE_GAP cycles between them. Its refused beats are held against the
  // arms and merge contention of that lane.
  task automatic rate_stretch(input string name, input int lane, input longint start, input longint stop,
                              input int refused, input bit idle, inout int allowed_sum);
    int controls;
    int contention;
    int allowed;
    controls = 0;
    foreach (rate_arm_cyc[i])
      if (rate_arm_lane[i] == lane && rate_arm_cyc[i] >= start - RATE_LOOKBACK && rate_arm_cyc[i] <= stop)
        controls++;
    contention = rate_contention(lane, start, stop);
    allowed = RATE_CONTROL_COST * controls + contention;
    if (idle)
      allowed = allowed > RATE_SPARE ? allowed - RATE_SPARE : 0;
    allowed_sum += allowed;
    $display("lane rate %s: lane %0d, edges %0d to %0d, %0d refused, %0d arms, %0d contention, %0d allowed",
             name, lane, start - edge0, stop - edge0, refused, controls, contention, allowed);
    if (refused > allowed)
      fail($sformatf("%s: lane %0d refused %0d beats from edge %0d to %0d, the rate rule allows %0d (%0d arms, %0d contention%s)",
                     name, lane, refused, start - edge0, stop - edge0, allowed, controls, contention,
                     idle ? ", lane idle before" : ""));
  endtask

  // CASE RESULT
  string rate_case [$];
  longint rate_case_offered [$];
  int rate_case_refused [$];
  int rate_case_allowed [$];
  real rate_case_gbps [$];

  task automatic rate_end(input string name);
    longint previous;
    longint offered;
    longint start [4];
    longint stop [4];
    int stretch_refused [4];
    bit stretch_open [4];
    bit stretch_idle [4];
    int idle_cycles;
    int refused;
    int allowed_sum;
    int lane;
    int s;
    int r;
    real gbps;
    foreach (rate_beat[i])
      while (beat_state[rate_beat[i]] != BEAT_WRITTEN)
        core_wait(1);

    // Offer edges in ingress order, and the writes
    rate_lane.delete();
    rate_first.delete();
    rate_write_lane.delete();
    previous = -1;
    idle_cycles = 0;
    foreach (rate_beat[i]) begin
      s = rate_beat[i];
      lane = beat_msg[s] % 4;
      rate_lane.push_back(lane);
      rate_first.push_back((rate_queued[i] + 1 > previous ? rate_queued[i] + 1 : previous) + 1);
      if (i > 0 && rate_first[i] > previous + 1)
        idle_cycles += int'(rate_first[i] - previous - 1);
      previous = beat_take[s];
      if (rate_write_lane.exists(beat_aw_first[s]))
        fail($sformatf("bench: two writes at edge %0d", beat_aw_first[s] - edge0));
      rate_write_lane[beat_aw_first[s]] = lane;
    end

    // Stretches of each lane
    // ing_ready is low while the parser's pin register holds a beat without a credit, so the
    // cycles that a beat waits are charged to the lane of the beat ahead of it.
    offered = 0;
    refused = 0;
    allowed_sum = 0;
    for (int l = 0; l < 4; l++) begin
      stretch_open[l] = 1'b0;
      stretch_idle[l] = 1'b1;
    end
    foreach (rate_beat[i]) begin
      s = rate_beat[i];
      lane = rate_lane[i];
      r = int'(beat_take[s] - rate_first[i]);
      offered += r + 1;
      refused += r;
      if (i > 0) begin
        stretch_refused[rate_lane[i - 1]] += r;
        stop[rate_lane[i - 1]] = beat_take[s] - 1;
      end
      if (!(stretch_open[lane] && rate_first[i] - stop[lane] <= RATE_GAP + 1)) begin
        if (stretch_open[lane] && stretch_refused[lane] > 0)
          rate_stretch(name, lane, start[lane], stop[lane], stretch_refused[lane], stretch_idle[lane], allowed_sum);
        stretch_idle[lane] = !stretch_open[lane];
        stretch_open[lane] = 1'b1;
        start[lane] = rate_first[i];
        stretch_refused[lane] = 0;
      end
      stop[lane] = beat_take[s];
    end
    for (int l = 0; l < 4; l++)
      if (stretch_open[l] && stretch_refused[l] > 0)
        rate_stretch(name, l, start[l], stop[l], stretch_refused[l], stretch_idle[l], allowed_sum);
    if (refused != ing_stall_cycles - rate_stall0)
      fail($sformatf("bench: %s counts %0d refused beats, ingress %0d", name, refused, ing_stall_cycles - rate_stall0));

    gbps = real'(offered - refused) * 512.0 / (real'(offered) * period_ns);
    $display("lane rate %s: %0d beats, %0d offered cycles, %0d with ing_ready low, %0d idle, %0.1f Gb/s, rule allows %0d",
             name, offered - refused, offered, refused, idle_cycles, gbps, allowed_sum);
    rate_case.push_back(name);
    rate_case_offered.push_back(offered);
    rate_case_refused.push_back(refused);
    rate_case_allowed.push_back(allowed_sum);
    rate_case_gbps.push_back(gbps);
  endtask

  // ONE LANE CASES
  // Messages of one lane, armed and shown accepted beforehand, sent in order and back to back.
  // With no control operation among them ingress must never refuse a beat.
  task automatic rate_one_lane(input string name, input int lane, input int messages, input int low,
                               input int high);
    int m [8];
    int u [8];
    int count [8];
    wait_idle(32);
    rate_begin();
    for (int k = 0; k < messages; k++) begin
      m[k] = 4 * (100 + k) + lane;
      count[k] = low + int'($urandom % (high - low + 1));
      rate_arm(m[k], count[k], u[k]);
    end
    wait_desc_result(20, {"before ", name});
    rate_arm_cyc.delete();
    rate_arm_lane.delete();
    for (int k = 0; k < messages; k++)
      for (int f = 0; f < count[k]; f++)
        rate_send(m[k], f, u[k]);
    rate_end(name);
    if (rate_case_refused[$] != 0)
      fail($sformatf("%s: ing_ready low for %0d of %0d offered cycles", name, rate_case_refused[$],
                     rate_case_offered[$]));
    wait_records(4000);
  endtask

  // One message of 256 fragments while software arms eight other messages of its lane. The
  // fragments follow one another on one message, so the arms find free context cycles and
  // ingress must never refuse a beat.
  task automatic rate_arms_under(input string name, input int lane, input int arms);
    int m;
    int u;
    int other [8];
    int other_use [8];
    wait_idle(32);
    rate_begin();
    m = 4 * 110 + lane;
    rate_arm(m, 256, u);
    wait_desc_result(20, {"before ", name});
    rate_arm_cyc.delete();
    rate_arm_lane.delete();
    for (int f = 0; f < 256; f++)
      rate_send(m, f, u);
    for (int k = 0; k < arms; k++) begin
      other[k] = 4 * (111 + k) + lane;
      rate_arm(other[k], 4, other_use[k]);
    end
    rate_end(name);
    if (rate_case_refused[$] != 0)
      fail($sformatf("%s: ing_ready low for %0d of %0d offered cycles", name, rate_case_refused[$],
                     rate_case_offered[$]));
    wait_desc_result(20, {"after ", name});
    for (int k = 0; k < arms; k++)
      for (int f = 0; f < 4; f++)
        void'(push_beat(other[k], f, use_gen[other_use[k]], CLS_ACCEPT, DROP_UNARMED, other_use[k]));
    wait_records(4000);
  endtask

  // SUSTAINED BATCHES
  // Sixteen messages a batch. In order: four a lane, each message in order. Sprayed: each on a
  // random lane, its fragments in random order. The beats of a batch come in random order. In
  // order, ingress must never refuse a beat. Sprayed, one lane can carry most of a batch while
  // other lanes' stations are full, so the merge's contention is allowed for, and the rate must
  // reach the specification's goal.
  task automatic rate_batch_arm(input bit sprayed, output int m [16], output int count [16], output int u [16]);
    for (int k = 0; k < 16; k++) begin
      m[k] = rate_message(sprayed ? int'($urandom % 4) : k % 4);
      count[k] = 22 + int'($urandom % 37);
      rate_arm(m[k], count[k], u[k]);
    end
    wait_desc_result(20, "for a batch");
  endtask

  task automatic rate_batch_send(input bit sprayed, input int m [16], input int count [16], input int u [16],
                                 output int last);
    int order [$];
    int frags [16][$];
    int j;
    int t;
    for (int k = 0; k < 16; k++) begin
      for (int f = 0; f < count[k]; f++) begin
        order.push_back(k);
        frags[k].push_back(f);
      end
      if (sprayed)
        for (int i = count[k] - 1; i > 0; i--) begin
          j = int'($urandom % (i + 1));
          t = frags[k][i];
          frags[k][i] = frags[k][j];
          frags[k][j] = t;
        end
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      j = int'($urandom % (i + 1));
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    foreach (order[i])
      rate_send(m[order[i]], frags[order[i]].pop_front(), u[order[i]]);
    last = rate_beat[rate_beat.size() - 1];
  endtask

  task automatic rate_sustained(input string name, input bit sprayed, input int batches);
    int m [16];
    int count [16];
    int u [16];
    int last;
    int next_last;
    wait_idle(32);
    rate_begin();
    rate_batch_arm(sprayed, m, count, u);
    rate_batch_send(sprayed, m, count, u, last);

    // The next batch is armed while this one streams
    for (int b = 0; b < batches; b++) begin
      next_last = last;
      if (b + 1 < batches) begin
        rate_batch_arm(sprayed, m, count, u);
        rate_batch_send(sprayed, m, count, u, next_last);
      end
      while (beat_take[last] < 0)
        core_wait(1);
      last = next_last;
    end
    rate_end(name);
    if (!sprayed && rate_case_refused[$] != 0)
      fail($sformatf("%s: ing_ready low for %0d of %0d offered cycles", name, rate_case_refused[$],
                     rate_case_offered[$]));
    if (rate_case_gbps[$] < RATE_GOAL_GBPS)
      fail($sformatf("%s: %0.1f Gb/s, below %0.1f", name, rate_case_gbps[$], RATE_GOAL_GBPS));
    wait_records(4000);
  endtask

  // TEST
  task automatic test_lane_rate();
    int batches;
    string required;
    string goal;
    if (!$value$plusargs("batches=%d", batches))
      batches = 66;
    watchdog_cycles = 300000;
    start_block(200);
    b_delay_min = 1;
    b_delay_max = 8;
    for (int lane = 0; lane < 4; lane++)
      rate_lane_next[lane] = 0;
    bases_shared(4 * 40, 4 * 48, 1);
    bases_shared(4 * 100, 4 * 20, 1);

    step = "one lane, eight messages";
    rate_one_lane("eight messages", 2, 8, 22, 61);
    step = "one lane, six messages of 40";
    rate_one_lane("six messages of 40", 1, 6, 40, 40);
    step = "one lane, 256 fragments";
    rate_arms_under("256 fragments", 3, 0);
    step = "one lane, 256 fragments and eight arms";
    rate_arms_under("256 fragments and eight arms", 0, 8);
    step = "batches in order";
    rate_sustained("batches in order", 1'b0, batches);
    step = "batches sprayed";
    rate_sustained("batches sprayed", 1'b1, batches);
    step = "";

    wait_idle(32);
    check_counters("after the lane rate cases");

    // FIGURES
    $display("lane rate figures: case, offered cycles, ing_ready low, allowed, Gb/s, %0.0f Gb/s, %0.1f Gb/s",
             RATE_REQUIRED_GBPS, RATE_GOAL_GBPS);
    foreach (rate_case[i]) begin
      required = rate_case_refused[i] == 0 ? "met" : "missed";
      goal = rate_case_gbps[i] >= RATE_GOAL_GBPS ? "met" : "missed";
      $display("  %-30s %6d %4d %4d %6.1f %-6s %-6s", rate_case[i], rate_case_offered[i], rate_case_refused[i],
               rate_case_allowed[i], rate_case_gbps[i], required, goal);
    end
  endtask
