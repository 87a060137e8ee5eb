  // RECORD OF ONE USE
  task automatic wait_use(input int u, input int timeout);
    longint limit;
    limit = cyc + timeout;
    while (use_state[u] == USE_OPEN) begin
      if (cyc > limit)
        fail($sformatf("no record for message %0d (use %0d, %0d of %0d written)", use_msg[u], u, use_wcount[u],
                       use_frags[u]));
      core_wait(1);
    end
  endtask

  // BANK BURSTS
  // Rows 0x55 and 0xAA hold every row address bit at both values in each lane's banks.
  task automatic burst_rows();
    int u [8];
    int m [8];
    longint stalls;
    for (int k = 0; k < 8; k++) begin
      m[k] = 4 * (k < 4 ? 8'h55 : 8'hAA) + k % 4;
      set_base_ok(m[k], base_for(m[k], 4));
      arm_ok(m[k], 256, slot_ahead(200), 3, u[k]);
    end
    core_wait_until(use_arm_cyc[u[7]] + ARM_LEAD);
    for (int k = 0; k < 8; k++) begin
      wait_idle(8);
      stalls = ing_stall_cycles;
      for (int f = 0; f < 256; f++)
        void'(send_fragment(m[k], f, 3));
      wait_use(u[k], 2000);
      if (ing_stall_cycles != stalls)
        fail($sformatf("ingress stalled %0d cycles in a burst of message %0d", ing_stall_cycles - stalls, m[k]));
    end
  endtask

  // ONE BANK
  // Fragments of five messages that all fall in bitmap bank 1, so every row misses or fights for
  // the bank's write buffer. The lane must still take one fragment every two cycles. The rows
  // hold every row address bit at both values across the two rounds, and the messages expire
  // with the fragments of the other banks as holes.
  task automatic bank_stress();
    int rows [2][5] = '{'{8'hFF, 8'hEF, 8'hDF, 8'hBF, 8'h7F}, '{8'h00, 8'h10, 8'h20, 8'h40, 8'h80}};
    int u [20];
    int m;
    int slot;
    int first;
    int last;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 20; k++) begin
        m = 4 * rows[round][k % 5] + k / 5;
        set_base_ok(m, base_for(m, 10));
      end
      slot = slot_ahead(20);
      for (int k = 0; k < 20; k++) begin
        arm_ok(4 * rows[round][k % 5] + k / 5, 256, slot, 14 + round, u[k]);
        use_expect[u[k]] = EXPECT_EXPIRE;
      end
      core_wait_until(use_arm_cyc[u[19]] + ARM_LEAD);
      for (int lane = 0; lane < 4; lane++) begin
        wait_idle(8);
        first = beat_count;
        for (int f = 1; f < 256; f += 4)
          for (int k = 0; k < 5; k++)
            void'(send_fragment(4 * rows[round][k] + lane, f, 14 + round));
        last = beat_count - 1;
        while (beat_take[last] < 0)
          core_wait(1);
        if (beat_take[last] - beat_take[first] > 2 * (last - first) + 8)
          fail($sformatf("lane %0d took %0d fragments on one bank in %0d cycles", lane, last - first + 1,
                         beat_take[last] - beat_take[first]));
        $display("one bank, lane %0d: %0d fragments in %0d cycles", lane, last - first + 1,
                 beat_take[last] - beat_take[first]);
      end
      wait_records(int'(tick_interval) * 24);
    end
  endtask

  // DRAINS BETWEEN READS
  // Lane L gets groups of four fragments on bank L, in five rows in turn so that each one misses
  // the write buffer, and after each group four fragments of one message on the opposite bank,
  // which hit. Bank L then has one cycle without a read for each write it must drain, the fewest
  // at which the lane still takes a fragment every cycle, so no beat may wait at ingress.
  task automatic bank_drain_gaps();
    int rows [6] = '{8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35};
    int u [4][6];
    int m;
    int hit;
    int first;
    int last;
    int miss;
    int hits;

    bases_shared(4 * rows[0], 24, 1);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 6; k++) begin
        m = 4 * rows[k] + lane;
        arm_ok(m, k < 5 ? 28 : 128, slot_ahead(200), (msg_gen[m] + 1) % 64, u[lane][k]);
      end
    core_wait_until(use_arm_cyc[u[3][5]] + ARM_LEAD);

    for (int lane = 0; lane < 4; lane++) begin
      wait_idle(8);
      hit = 4 * rows[5] + lane;
      first = beat_count;
      miss = 0;
      hits = 0;
      for (int group = 0; group < 8; group++) begin
        for (int i = 0; i < 4; i++) begin
          m = 4 * rows[miss % 5] + lane;
          void'(send_fragment(m, lane + 4 * (miss / 5), msg_gen[m]));
          miss++;
        end
        for (int i = 0; i < 4; i++) begin
          void'(send_fragment(hit, (lane + 2) % 4 + 4 * hits, msg_gen[hit]));
          hits++;
        end
      end
      last = beat_count - 1;

      while (beat_take[last] < 0)
        core_wait(1);
      $display("bank drains between reads, lane %0d: %0d fragments in %0d cycles", lane, last - first + 1,
               beat_take[last] - beat_take[first] + 1);
      if (beat_take[last] - beat_take[first] != last - first)
        fail($sformatf("lane %0d took %0d fragments in %0d cycles with a cycle free for every write to bank %0d",
                       lane, last - first + 1, beat_take[last] - beat_take[first] + 1, lane));
    end

    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 6; k++) begin
        m = 4 * rows[k] + lane;
        for (int f = 0; f < use_frags[u[lane][k]]; f++)
          if (!msg_sent[m][f])
            void'(send_fragment(m, f, msg_gen[m]));
      end
    wait_records(4000);
  endtask

  // LAST WRITE BUFFER ENTRY
  // Each round misses bank L of lane L in rows A to D while fragments of A to C on other banks
  // keep those rows from draining, so D takes entry 3 and the second fragment of D finds its word
  // only there. Entry 3 becomes the only entry free to drain just as the miss of row E reads the
  // bank. It must drain in the next cycle without a read, or the miss of row F waits for a claim
  // and the lane's writes show a gap. Fragments of H on the opposite bank let every row drain
  // before the next round.
  task automatic bank_last_entry();
    int rows [7] = '{8'h38, 8'h39, 8'h3A, 8'h3B, 8'h3C, 8'h3D, 8'h3E};   // A to F, then H
    int row_of [19] = '{0, 1, 2, 3, 0, 1, 2, 3, 1, 2, 1, 4, 2, 6, 5, 6, 6, 6, 6};
    int bank_of [19] = '{0, 0, 0, 0, 3, 3, 3, 0, 1, 1, 2, 0, 2, 2, 0, 2, 2, 2, 2};   // bank L plus this, modulo 4
    int u [4][7];
    int sent_on_bank [7][4];
    int m;
    int bank;
    int first;
    int last;
    aw_ready_pct = 100;
    w_ready_pct = 100;

    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 7; k++) begin
        m = 4 * rows[k] + lane;
        if (!msg_base_ok[m])
          set_base_ok(m, base_for(m, 11));
        arm_ok(m, k < 6 ? 24 : 64, slot_ahead(200), (msg_gen[m] + 1) % 64, u[lane][k]);
      end
    core_wait_until(use_arm_cyc[u[3][6]] + ARM_LEAD);

    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 7; k++)
        for (int b = 0; b < 4; b++)
          sent_on_bank[k][b] = 0;
      wait_idle(8);
      first = beat_count;
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < 19; i++) begin
          m = 4 * rows[row_of[i]] + lane;
          bank = (lane + bank_of[i]) % 4;
          void'(send_fragment(m, bank + 4 * sent_on_bank[row_of[i]][bank], msg_gen[m]));
          sent_on_bank[row_of[i]][bank]++;
        end
      last = beat_count - 1;

      while (beat_state[last] != BEAT_WRITTEN) begin
        if (beat_take[last] >= 0 && cyc > beat_take[last] + 200)
          fail($sformatf("no write for the last fragment on lane %0d", lane));
        core_wait(1);
      end
      $display("last entry of a write buffer, lane %0d: %0d fragments taken in %0d cycles, written in %0d",
               lane, last - first + 1, beat_take[last] - beat_take[first] + 1,
               beat_aw_first[last] - beat_aw_first[first] + 1);
      if (beat_take[last] - beat_take[first] != last - first)
        fail($sformatf("lane %0d took %0d fragments in %0d cycles with entry 3 of bank %0d last to drain",
                       lane, last - first + 1, beat_take[last] - beat_take[first] + 1, lane));
      if (beat_aw_first[last] - beat_aw_first[first] != last - first)
        fail($sformatf("lane %0d wrote %0d fragments in %0d cycles with entry 3 of bank %0d last to drain",
                       lane, last - first + 1, beat_aw_first[last] - beat_aw_first[first] + 1, lane));
    end

    // The first fragment of D on bank L is a duplicate only if its bit survived the merge in entry 3
    for (int lane = 0; lane < 4; lane++)
      void'(send_fragment(4 * rows[3] + lane, lane, msg_gen[4 * rows[3] + lane]));

    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 7; k++) begin
        m = 4 * rows[k] + lane;
        for (int f = 0; f < use_frags[u[lane][k]]; f++)
          if (!msg_sent[m][f])
            void'(send_fragment(m, f, msg_gen[m]));
      end
    wait_records(4000);
  endtask

  // MIDDLE AND LAST WRITE BUFFER ENTRIES
  // Back-to-back misses of fresh rows on one bank fill its write buffer from entry 0 before any
  // row can drain. On bank 0, B to D take entries 0 to 2 and A takes entry 3. The second fragment
  // of A waits for a claim until then, issues as a hit without a read, and must take its word from
  // entry 3. On bank 2, X and Y take entries 0 and 1, and fragment 62 of P (bit 15 of its word)
  // lands in entry 2. Once the rows have drained, a repeat of each fragment must be dropped as a
  // duplicate and a new fragment of the same word accepted.
  task automatic bank_middle_entries();
    int rows [7] = '{8'h60, 8'h61, 8'h62, 8'h63, 8'h64, 8'h65, 8'h66};   // B, C, D, A, X, Y, P
    int counts [7] = '{8, 8, 8, 16, 4, 4, 64};
    int u [4][7];
    int m;
    int a;
    int p;

    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 7; k++) begin
        m = 4 * rows[k] + lane;
        if (!msg_base_ok[m])
          set_base_ok(m, base_for(m, 12));
        arm_ok(m, counts[k], slot_ahead(200), (msg_gen[m] + 1) % 64, u[lane][k]);
        use_expect[u[lane][k]] = EXPECT_COMPLETE;
      end
    core_wait_until(use_arm_cyc[u[3][6]] + ARM_LEAD);

    for (int lane = 0; lane < 4; lane++) begin
      a = 4 * rows[3] + lane;
      p = 4 * rows[6] + lane;

      // Entry 3 of bank 0
      wait_idle(8);
      for (int k = 0; k < 4; k++)
        void'(send_fragment(4 * rows[k] + lane, 0, msg_gen[4 * rows[k] + lane]));
      void'(send_fragment(4 * rows[0] + lane, 4, msg_gen[4 * rows[0] + lane]));
      void'(send_fragment(a, 4, msg_gen[a]));

      // Entry 2 of bank 2
      wait_idle(8);
      void'(send_fragment(4 * rows[4] + lane, 2, msg_gen[4 * rows[4] + lane]));
      void'(send_fragment(4 * rows[5] + lane, 2, msg_gen[4 * rows[5] + lane]));
      void'(send_fragment(p, 62, msg_gen[p]));

      // Repeats after the drains
      wait_idle(16);
      void'(send_fragment(a, 0, msg_gen[a]));
      void'(send_fragment(a, 4, msg_gen[a]));
      void'(send_fragment(a, 8, msg_gen[a]));
      void'(send_fragment(p, 62, msg_gen[p]));
      void'(send_fragment(p, 58, msg_gen[p]));
    end

    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 7; k++) begin
        m = 4 * rows[k] + lane;
        for (int f = 0; f < use_frags[u[lane][k]]; f++)
          if (!msg_sent[m][f])
            void'(send_fragment(m, f, msg_gen[m]));
      end
    wait_records(4000);
  endtask

  // ZERO WORD BEHIND A HELD BANK
  // With AXI held, lane 0 stops in a stream that cycles over four rows on bank 0. Those rows fill
  // the bank's write buffer and each has a fragment in the pipeline or at the buffer head, so
  // nothing drains and an arm's zero word for bank 0 must wait. A re-arm of Z, whose bank 0 word
  // holds bit 0 from its last use, is decided there, and the arm of W behind it must wait for the
  // zero word of Z. Fragment 0 of Z is then new and must be accepted.
  task automatic arm_zero_word_held();
    int rows [4] = '{8'h68, 8'h69, 8'h6A, 8'h6B};
    int u [4];
    int z;
    int w;
    int uz;
    int uw;
    int m;
    z = 4 * 8'h6C;
    w = 4 * 8'h6D;
    for (int k = 0; k < 4; k++)
      if (!msg_base_ok[4 * rows[k]])
        set_base_ok(4 * rows[k], base_for(4 * rows[k], 13));
    if (!msg_base_ok[z])
      set_base_ok(z, base_for(z, 13));
    if (!msg_base_ok[w])
      set_base_ok(w, base_for(w, 13));

    // Bit 0 of Z left in bank 0
    arm_ok(z, 1, slot_ahead(200), (msg_gen[z] + 1) % 64, uz);
    use_expect[uz] = EXPECT_COMPLETE;
    for (int k = 0; k < 4; k++) begin
      m = 4 * rows[k];
      arm_ok(m, 64, slot_ahead(200), (msg_gen[m] + 1) % 64, u[k]);
      use_expect[u[k]] = EXPECT_COMPLETE;
    end
    core_wait_until(use_arm_cyc[u[3]] + ARM_LEAD);
    void'(send_fragment(z, 0, msg_gen[z]));
    wait_use(uz, 1000);

    // Stream held on bank 0
    wait_idle(8);
    aw_hold = 1'b1;
    w_hold = 1'b1;
    for (int f = 0; f < 64; f += 4)
      for (int k = 0; k < 4; k++)
        void'(send_fragment(4 * rows[k], f, msg_gen[4 * rows[k]]));
    core_wait(300);
    arm_ok(z, 4, slot_ahead(200), (msg_gen[z] + 1) % 64, uz);
    arm_ok(w, 4, slot_ahead(200), (msg_gen[w] + 1) % 64, uw);
    use_expect[uz] = EXPECT_COMPLETE;
    use_expect[uw] = EXPECT_COMPLETE;
    core_wait(200);
    aw_hold = 1'b0;
    w_hold = 1'b0;
    wait_desc_result(16, "for arms behind a held bank");

    core_wait_until(use_arm_cyc[uw] + ARM_LEAD);
    for (int f = 0; f < 4; f++) begin
      void'(send_fragment(z, f, msg_gen[z]));
      void'(send_fragment(w, f, msg_gen[w]));
    end
    for (int k = 0; k < 4; k++) begin
      m = 4 * rows[k];
      for (int f = 0; f < 64; f++)
        if (!msg_sent[m][f])
          void'(send_fragment(m, f, msg_gen[m]));
    end
    wait_records(4000);
  endtask

  // EXPIRY AFTER CLEARED BITS
  // Completions spaced apart never fill a clear queue, so each lane's row holds only the
  // message that expires, and its record is a lone expiry within the latency limit.
  task automatic expiry_after_clears();
    int u [4][9];
    int m [4][9];
    longint n;
    longint latency;
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 9; i++) begin
        m[lane][i] = 4 * (i < 8 ? i + 1 : 100) + lane;
        set_base_ok(m[lane][i], base_for(m[lane][i], 5));
      end
    n = next_tick(cyc) + 12;
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 9; i++)
        arm_ok(m[lane][i], i < 8 ? 1 : 2, int'((n + lane) % 256), 6, u[lane][i]);
      use_expect[u[lane][8]] = EXPECT_EXPIRE;
    end
    core_wait_until(use_arm_cyc[u[3][8]] + ARM_LEAD);
    for (int lane = 0; lane < 4; lane++) begin
      void'(send_fragment(m[lane][8], 0, 6));
      for (int i = 0; i < 8; i++) begin
        void'(send_fragment(m[lane][i], 0, 6));
        wait_idle(16);
      end
    end
    if (cyc > tick_cycle(n) - 200)
      fail("bench: completions ran into the tick of their row");
    wait_records(int'(tick_interval) * 18);
    for (int lane = 0; lane < 4; lane++) begin
      latency = use_cpl_first[u[lane][8]] - use_deadline[u[lane][8]];
      if (latency > 14)
        fail($sformatf("expiry on lane %0d after completions in its row took %0d cycles", lane, latency));
    end
  endtask

  // BASES OF THE FULL ROW
  // The walk needs a base for every index, over a thousand APB writes. They go out behind the
  // holes traffic, which leaves the APB idle, and the walk writes whatever is left.
  bit row_bases_busy = 1'b0;

  task automatic full_row_bases();
    logic [63:0] base;
    base = base_for(0, 9);
    for (int m = 0; m < 1024; m++)
      if (!msg_base_ok[m])
        set_base_ok(m, base);
    row_bases_busy = 1'b0;
  endtask

  // HOLES UNDER BACK-PRESSURE
  // Per lane, messages of 256 fragments: one gets the fragments whose bitmap bit (frag / 4) is
  // even, one those where it is odd, and one all of them, in random order with AXI back-pressure.
  task automatic sweep_holes();
    int u [12];
    int m [12];
    int slot;
    int order [$];
    int j;
    int t;
    for (int k = 0; k < 12; k++) begin
      m[k] = 4 * (20 + k / 4) + k % 4;
      set_base_ok(m[k], base_for(m[k], 6));
    end
    slot = slot_ahead(36);
    for (int k = 0; k < 12; k++) begin
      arm_ok(m[k], 256, slot, 7, u[k]);
      use_expect[u[k]] = k < 8 ? EXPECT_EXPIRE : EXPECT_COMPLETE;
    end
    core_wait_until(use_arm_cyc[u[11]] + ARM_LEAD);
    row_bases_busy = 1'b1;
    fork
      full_row_bases();
    join_none
    for (int k = 0; k < 12; k++)
      for (int f = 0; f < 256; f++)
        if (k >= 8 || (f / 4) % 2 == k / 4)
          order.push_back(256 * k + f);
    for (int i = order.size() - 1; i > 0; i--) begin
      j = int'($urandom % (i + 1));
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    aw_ready_pct = 50;
    w_ready_pct = 70;
    foreach (order[i])
      void'(send_fragment(m[order[i] / 256], order[i] % 256, 7));
    wait_records(int'(tick_interval) * 48);
    aw_ready_pct = 100;
    w_ready_pct = 100;
  endtask

  // ERROR FLAGS
  // Each round uses the same three indices on every lane. Only the first message gets error
  // responses, and its writes go out in the middle of those of the other two, which keep
  // writing while its responses return, so that an error charged to the index of another write
  // marks a message in use. A round of 97 writes a lane moves the table position of every write by
  // one from round to round.
  task automatic sweep_write_errors();
    int counts [3] = '{16, 40, 41};
    int u [12];
    int m [12];
    int s;
    int f;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_delay_min = 8;
    b_delay_max = 40;
    b_error_pct = 0;
    b_exokay_pct = 0;
    cpl_ready_pct = 100;
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 12; k++) begin
        m[k] = 4 * (40 + 3 * round + k / 4) + k % 4;
        set_base_ok(m[k], base_for(m[k], 8));
      end
      for (int k = 0; k < 12; k++)
        arm_ok(m[k], counts[k / 4], slot_ahead(200), 9 + round, u[k]);
      core_wait_until(use_arm_cyc[u[11]] + ARM_LEAD);
      for (int step = 0; step < counts[2]; step++)
        for (int lane = 0; lane < 4; lane++)
          for (int which = 0; which < 3; which++) begin
            f = which == 0 ? step - 12 : step;
            if (f < 0 || f >= counts[which])
              continue;
            s = send_fragment(m[4 * which + lane], f, 9 + round);
            if (which == 0)
              b_error_serial[s] = 2 + f % 2;
          end
      wait_records(2000);
    end
  endtask

  // WALK OF A FULL ROW
  // Every index of every lane is armed in one row. Those with index mod 8 equal to 7 complete
  // before the tick, and the rest expire while the completion port is held, so that the expires
  // back up into the lanes' control buffers.
  task automatic sweep_walk();
    int u [4][256];
    int first_record [4];
    longint n;
    longint tick;
    int last;
    int index;
    for (int lane = 0; lane < 4; lane++)
      first_record[lane] = record_order[lane].size();
    wait (!row_bases_busy);
    full_row_bases();
    n = next_tick(cyc) + 96;
    tick = tick_cycle(n);
    for (int index = 0; index < 256; index++)
      for (int lane = 0; lane < 4; lane++) begin
        arm_ok(4 * index + lane, 2, int'(n % 256), 13, u[lane][index]);
        use_expect[u[lane][index]] = index % 8 == 7 ? EXPECT_COMPLETE : EXPECT_EXPIRE;
      end
    if (cyc > tick - 2000)
      fail("bench: arms of the full row ran into its tick");
    core_wait_until(use_arm_cyc[u[3][255]] + ARM_LEAD);
    for (int index = 0; index < 256; index++)
      for (int lane = 0; lane < 4; lane++)
        void'(send_fragment(4 * index + lane, 0, 13));
    for (int index = 7; index < 256; index += 8)
      for (int lane = 0; lane < 4; lane++)
        void'(send_fragment(4 * index + lane, 1, 13));
    wait_idle(32);
    if (cyc > tick - 300)
      fail("bench: the full row was not ready before its tick");

    // Records held at the completion port back up through staging into the lanes
    core_wait_until(tick - 20);
    cpl_hold_low = 1'b1;
    core_wait_until(tick + 300);
    cpl_hold_low = 1'b0;
    wait_records(int'(tick_interval) * 8);

    // Expires of one row close their messages lowest index first
    for (int lane = 0; lane < 4; lane++) begin
      last = -1;
      for (int i = first_record[lane]; i < record_order[lane].size(); i++) begin
        index = record_order[lane][i] / 4;
        if (index % 8 == 7)
          continue;
        if (index < last)
          fail($sformatf("expire of index %0d on lane %0d closed after index %0d of its row", index, lane, last));
        last = index;
      end
    end
  endtask
