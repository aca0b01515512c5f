  int counting_slices;

  // beats of a channel taken on mtn_rx after the next core reset, up to the first start of round
  task automatic count_before_sor(int slice);
    int taken;
    wait (awaiting_ready);
    wait (!awaiting_ready);
    taken = 0;
    forever begin
      @(posedge core_clk);
      if (!(mtn_rx_valid && mtn_rx_ready && int'(mtn_rx_chan) == slice))
        continue;
      if (mtn_rx_sor)
        break;
      taken++;
    end
    $display("slice %0d: %0d beats taken on mtn_rx after the core reset before its first start of round at cycle %0d",
             slice, taken, now);
    if (taken == 0)
      fail($sformatf("slice %0d: the first beat taken after the core reset was the start of round", slice));
    counting_slices--;
  endtask

  // Core resets of 3 and 58 cycles in mid-traffic with the far end sending through them. It finishes its
  // round at the channel pace and drops the beats that mtn_rx_ready refuses. Its transit outlasts the reset
  // and the initialization, so the round's later pairs still come after the ready outputs rise, without sor,
  // and no client may receive a block of theirs.
  task automatic test_reset_far_end();
    int target[MAX_SLICES];
    int group[$];
    int holds[$];
    int pairs[$];
    far.transit = 8000;
    group = '{3, 1};
    standard_calendar(3, 4, '{5, 33, 47, 66, 80, 97, 110, 124}, '{3, 8, 16, 24, 40, 60, 90, 120});
    standard_calendar(1, 4, '{2, 9, 17, 23, 31, 38, 44, 52, 61, 70, 77, 85, 93, 101, 115, 126},
                      '{3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 30, 36, 40, 48, 60, 72});
    foreach (group[g])
      target[group[g]] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    foreach (group[g]) begin
      int list[$];
      tx_cal[group[g]].clients(list);
      foreach (list[j])
        void'(add_stream(group[g], list[j], SRC_PACED, 0.85));
    end
    two_pct = 40;
    allow_tx_drops = 0;
    far_keeps_sending = 1;

    // one reset early and one late in the round
    holds = '{3, 58};
    pairs = '{20, 70};
    foreach (holds[i]) begin
      run_traffic(3 * ROUND);
      while (tx_mon[group[0]].pair != pairs[i])
        @(posedge core_clk);
      foreach (group[g]) begin
        automatic int s = group[g];
        counting_slices++;
        fork
          count_before_sor(s);
        join_none
      end
      core_reset(150 + 200 * i, holds[i]);
      wait_init();
      foreach (group[g])
        reg_write(group[g], 'h001, residence_goal[group[g]]);
      foreach (active[k])
        streams[active[k]].strict_delivered = 0;
      set_strict_after(far.transit + 2 * ROUND);
      wait (counting_slices == 0);
    end
    run_traffic(3 * ROUND);
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask
