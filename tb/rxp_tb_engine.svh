  // SOFTWARE OPERATIONS
  logic [31:0] base_hi_reg = '0;
  logic [31:0] base_lo_reg = '0;

  function automatic logic [63:0] base_for(int m, int variant);
    logic [63:0] base;
    base[63:32] = 32'h0000_00A0 + 32'(variant);
    base[31:0] = {m[9:0], 22'h0} ^ {($urandom & 32'h003F_FFC0)};
    base[5:0] = 6'd0;
    return base;
  endfunction

  // Write a message's base while it is FREE.
  task automatic set_base(input int m, input logic [63:0] base, output bit error);
    if (base[63:32] != base_hi_reg) begin
      apb_write_ok(REG_BASE_HI, base[63:32]);
      base_hi_reg = base[63:32];
    end
    if (base[31:0] != base_lo_reg) begin
      apb_write_ok(REG_BASE_LO, base[31:0]);
      base_lo_reg = base[31:0];
    end
    apb_write(REG_BASE_SET, 32'(m), error);
    if (!error && !core_in_reset)
      desc_queued(1'b0);
    if (!error) begin
      msg_base[m] = base;
      msg_base_ok[m] = 1'b1;
    end
  endtask

  task automatic set_base_ok(input int m, input logic [63:0] base);
    bit error;
    set_base(m, base, error);
    if (error)
      fail($sformatf("PSLVERR on the base write of message %0d", m));
  endtask

  // Arm a FREE message; the use is opened when the APB write completes.
  task automatic arm(input int m, input int count, input int slot, input int gen, output int u, output bit error);
    logic [31:0] word;
    word = {6'(gen), 8'(slot), 8'(count - 1), 10'(m)};
    apb_write(REG_ARM, word, error);
    u = -1;
    if (!error && !core_in_reset) begin
      desc_queued(1'b0);
      u = new_use(m, count, slot, gen, cyc);
    end
  endtask

  task automatic arm_ok(input int m, input int count, input int slot, input int gen, output int u);
    bit error;
    arm(m, count, slot, gen, u, error);
    if (error || u < 0)
      fail($sformatf("arm of message %0d refused", m));
  endtask

  // Slot of the tick that comes ahead ticks after the next one.
  function automatic int slot_ahead(int ahead);
    return int'((next_tick(cyc) + ahead) % 256);
  endfunction

  task automatic set_interval(input int value);
    longint start;
    start = cyc;
    apb_write_ok(REG_TICK, 32'(value));
    interval_written(start, cyc, value);
  endtask

  // Wait until every open use has given its record.
  task automatic wait_records(input int timeout);
    longint limit;
    limit = cyc + timeout;
    while (open_uses > 0) begin
      if (cyc > limit) begin
        for (int u = 0; u < use_count_total; u++)
          if (use_state[u] == USE_OPEN)
            fail($sformatf("no record for message %0d (use %0d, %0d of %0d written, deadline cycle %0d)",
                           use_msg[u], u, use_wcount[u], use_frags[u], use_deadline[u]));
      end
      core_wait(1);
    end
  endtask

  // Wait for ingress and AXI to go idle.
  task automatic wait_idle(input int quiet);
    int still;
    still = 0;
    while (still < quiet) begin
      core_wait(1);
      if (ing_queue.size() == 0 && !axi_awvalid && !axi_wvalid && !cpl_valid && !b_busy &&
          aw_outstanding[0] + aw_outstanding[1] + aw_outstanding[2] + aw_outstanding[3] == 0)
        still++;
      else
        still = 0;
    end
  endtask

  // Read the eight counters and compare them with the bench's count.
  task automatic check_counters(input string when);
    logic [31:0] value;
    string names [8] = '{"DROP_UNARMED", "DROP_STALE", "DROP_RANGE", "DROP_DUPLICATE", "CTL_REJECTED",
                         "WRITE_ERRORS", "RECORDS_DONE", "RECORDS_EXPIRED"};
    settle_lanes();
    for (int i = 0; i < 8; i++) begin
      apb_read_ok(REG_COUNTERS + 12'(4 * i), value);
      if (value != 32'(exp_counter[i]))
        fail($sformatf("%s reads %0d, expected %0d %s", names[i], value, exp_counter[i], when));
    end
    apb_read_ok(REG_DESC_RESULT, value);
    if (value != {exp_desc_rejected[15:0], 16'(exp_desc_done)})
      fail($sformatf("DESC_RESULT reads %h, expected %h %s", value, {exp_desc_rejected[15:0], 16'(exp_desc_done)},
                     when));
  endtask

  // TRAFFIC ENGINE
  // The arm loop keeps messages armed ahead of ingress; the feed sends their fragments in random order.
  localparam int PLANS = 64;
  bit eng_on = 1'b0;
  bit eng_looping = 1'b0;
  int eng_pool [$];
  int eng_arms_left = 0;
  int eng_arms_done = 0;
  int eng_max_inflight = 24;
  int eng_active_max = 4;
  int eng_min_frags = 24;
  int eng_max_frags = 96;
  int eng_short_pct = 0;
  int eng_short_lane = 1;
  int eng_short_batch = 0;
  int eng_hole_pct = 0;
  int eng_junk_pct = 0;
  int eng_ahead_ticks = 200;
  int eng_expire_ahead = 150;
  int eng_single_pct = 0;
  bit eng_balance = 1'b0;                  // feed the lanes in turn and arm on the lane with least work
  int eng_next_lane = 0;
  int plan_frag [PLANS][$];
  int plan_use [PLANS];
  bit plan_busy [PLANS];
  int plan_ready [$];
  int plan_active [$];
  int plans_busy = 0;
  longint msg_hold_until [1024];

  function automatic void engine_init();
    for (int k = 0; k < PLANS; k++)
      plan_busy[k] = 1'b0;
    for (int m = 0; m < 1024; m++)
      msg_hold_until[m] = 0;
  endfunction

  function automatic int plan_slot();
    for (int k = 0; k < PLANS; k++)
      if (!plan_busy[k])
        return k;
    return -1;
  endfunction

  function automatic void plan_free(int k);
    plan_busy[k] = 1'b0;
    plan_frag[k].delete();
    plans_busy--;
  endfunction

  function automatic int free_message(int lane);
    int start;
    int m;
    if (eng_pool.size() == 0)
      return -1;
    start = int'($urandom % eng_pool.size());
    for (int i = 0; i < eng_pool.size(); i++) begin
      m = eng_pool[(start + i) % eng_pool.size()];
      if ((lane < 0 || m % 4 == lane) && msg_use[m] < 0 && !msg_busy[m] && msg_base_ok[m] &&
          cyc >= msg_hold_until[m])
        return m;
    end
    return -1;
  endfunction

  // Fragments that must be dropped, mixed into a plan: -1 duplicate, -2 range, -3 stale, -4 unarmed.
  function automatic void junk_beat(int k, int kind);
    int u;
    int m;
    int f;
    int m2;
    u = plan_use[k];
    m = use_msg[u];
    case (kind)
      -1: begin
        if (msg_sent[m] == 0)
          return;
        do
          f = int'($urandom % use_frags[u]);
        while (!msg_sent[m][f]);
        void'(send_fragment(m, f, use_gen[u]));
      end
      -2: begin
        if (use_frags[u] == 256)
          return;
        f = use_frags[u] + int'($urandom % (256 - use_frags[u]));
        void'(send_fragment(m, f, use_gen[u]));
      end
      -3: begin
        void'(send_fragment(m, int'($urandom % use_frags[u]), (use_gen[u] + 1 + int'($urandom % 63)) % 64));
      end
      default: begin
        m2 = free_message(-1);
        if (m2 < 0)
          return;
        msg_hold_until[m2] = cyc + 4000;
        void'(send_fragment(m2, int'($urandom % 256), int'($urandom % 64)));
      end
    endcase
  endfunction

  // A random active plan of the next lane in turn that has one.
  function automatic int balanced_plan();
    int choices [$];
    for (int step = 0; step < 4; step++) begin
      choices.delete();
      foreach (plan_active[i])
        if (use_msg[plan_use[plan_active[i]]] % 4 == (eng_next_lane + step) % 4)
          choices.push_back(i);
      if (choices.size() > 0) begin
        eng_next_lane = (eng_next_lane + step + 1) % 4;
        return choices[$urandom % choices.size()];
      end
    end
    return 0;
  endfunction

  // Lane with the fewest plans waiting or active.
  function automatic int quiet_lane();
    int load [4];
    int best;
    for (int lane = 0; lane < 4; lane++)
      load[lane] = 0;
    foreach (plan_ready[i])
      load[use_msg[plan_use[plan_ready[i]]] % 4]++;
    foreach (plan_active[i])
      load[use_msg[plan_use[plan_active[i]]] % 4]++;
    best = int'($urandom % 4);
    for (int lane = 0; lane < 4; lane++)
      if (load[lane] < load[best])
        best = lane;
    return best;
  endfunction

  // One beat per call, from an active plan.
  function automatic void engine_feed();
    int k;
    int u;
    int f;
    int index;
    while (plan_ready.size() > 0 && plan_active.size() < eng_active_max) begin
      u = plan_use[plan_ready[0]];
      if (cyc < use_arm_cyc[u] + ARM_LEAD || cyc < edge0 + WHEEL_CLEAR_EDGES + ARM_LEAD)
        break;
      plan_active.push_back(plan_ready.pop_front());
    end
    if (plan_active.size() == 0 || ing_queue.size() >= 2)
      return;
    index = int'($urandom % plan_active.size());
    if (eng_balance)
      index = balanced_plan();
    k = plan_active[index];
    u = plan_use[k];
    if (use_deadline[u] != 0 && cyc > use_deadline[u] - deadline_margin) begin
      if (!msg_closed[use_msg[u]])
        use_expect[u] = EXPECT_EXPIRE;
      plan_active.delete(index);
      plan_free(k);
      return;
    end
    f = plan_frag[k].pop_front();
    if (f >= 0)
      void'(send_fragment(use_msg[u], f, use_gen[u]));
    else
      junk_beat(k, f);
    if (plan_frag[k].size() == 0) begin
      plan_active.delete(index);
      plan_free(k);
    end
  endfunction

  function automatic void shuffle_plan(int k);
    int j;
    int t;
    for (int i = plan_frag[k].size() - 1; i > 0; i--) begin
      j = int'($urandom % (i + 1));
      t = plan_frag[k][i];
      plan_frag[k][i] = plan_frag[k][j];
      plan_frag[k][j] = t;
    end
  endfunction

  task automatic engine_arm_loop();
    int k;
    int m;
    int u;
    int count;
    int slot;
    int gen;
    int holes;
    int lane;
    int last;
    bit error;
    bit expire;
    int short_left;
    short_left = 0;
    eng_looping = 1'b1;
    while (eng_on && eng_arms_left != 0) begin
      k = plan_slot();
      lane = short_left > 0 ? eng_short_lane : (eng_balance ? quiet_lane() : -1);
      m = (k >= 0 && plans_busy < eng_max_inflight && !core_in_reset && tick_known) ? free_message(lane) : -1;
      if (m < 0) begin
        core_wait(1);
        continue;
      end
      if (short_left == 0 && eng_short_batch > 0 && pick(eng_short_pct))
        short_left = eng_short_batch;
      if (short_left > 0 && m % 4 != eng_short_lane) begin
        m = free_message(eng_short_lane);
        if (m < 0) begin
          core_wait(1);
          continue;
        end
      end

      if (short_left > 0) begin
        count = 4 + int'($urandom % 9);
        short_left--;
      end else if (pick(eng_single_pct)) begin
        count = 1;
      end else begin
        count = eng_min_frags + int'($urandom % (eng_max_frags - eng_min_frags + 1));
      end
      expire = pick(eng_hole_pct);
      slot = slot_ahead(expire ? eng_expire_ahead : eng_ahead_ticks);
      gen = (msg_gen[m] + 1 + int'($urandom % 3)) % 64;
      msg_busy[m] = 1'b1;
      arm(m, count, slot, gen, u, error);
      msg_busy[m] = 1'b0;
      if (error || u < 0)
        continue;
      eng_arms_done++;
      if (eng_arms_left > 0)
        eng_arms_left--;

      plan_busy[k] = 1'b1;
      plans_busy++;
      plan_use[k] = u;
      plan_frag[k].delete();
      for (int f = 0; f < count; f++)
        plan_frag[k].push_back(f);
      shuffle_plan(k);
      if (expire) begin
        holes = 1 + int'($urandom % 3);
        for (int i = 0; i < holes && plan_frag[k].size() > 0; i++)
          void'(plan_frag[k].pop_back());
        use_expect[u] = EXPECT_EXPIRE;
      end else begin
        use_expect[u] = EXPECT_COMPLETE;
      end
      if (eng_junk_pct > 0 && plan_frag[k].size() > 1) begin
        last = plan_frag[k].pop_back();
        for (int i = 0; i < 4; i++)
          if (pick(eng_junk_pct))
            plan_frag[k].insert(int'($urandom % (plan_frag[k].size() + 1)), -1 - int'($urandom % 4));
        plan_frag[k].push_back(last);
      end
      if (plan_frag[k].size() == 0) begin
        plan_free(k);
        continue;
      end
      plan_ready.push_back(k);
    end
    eng_looping = 1'b0;
  endtask

  // Stop arming and wait for an arm in progress to end.
  task automatic engine_stop();
    eng_on = 1'b0;
    while (eng_looping)
      core_wait(1);
  endtask

  // Arm nothing more, let every plan finish and every record arrive.
  task automatic engine_drain(input int timeout);
    longint limit;
    engine_stop();
    limit = cyc + timeout;
    while (plan_ready.size() > 0 || plan_active.size() > 0 || ing_queue.size() > 0) begin
      if (cyc > limit)
        fail("traffic did not drain");
      core_wait(1);
    end
    wait_records(timeout);
    wait_idle(32);
  endtask

  // Plans of uses lost in a core reset are dropped.
  function automatic void engine_reset();
    plan_ready.delete();
    plan_active.delete();
    for (int k = 0; k < PLANS; k++)
      if (plan_busy[k])
        plan_free(k);
  endfunction

  // Base writes for every message of the pool.
  task automatic engine_bases(input int variant);
    foreach (eng_pool[i])
      if (!msg_base_ok[eng_pool[i]])
        set_base_ok(eng_pool[i], base_for(eng_pool[i], variant));
  endtask

  function automatic void engine_pool(int size);
    int m;
    eng_pool.delete();
    for (int i = 0; i < 1024; i++)
      msg_hold_until[i] = 0;
    while (eng_pool.size() < size) begin
      m = 1 + int'($urandom % 895);
      if (!(m inside {eng_pool}))
        eng_pool.push_back(m);
    end
  endfunction

  task automatic engine_start(input int arms);
    eng_arms_left = arms;
    eng_on = 1'b1;
    fork
      engine_arm_loop();
    join_none
  endtask
