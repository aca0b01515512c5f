  // Twelve clients of 16 sub-slots on one slice at K = 8. Each client gets one block a fixed number of pairs
  // before each of its sub-slots leaves, so that it never has more than one block queued and keeps its phase
  // against the stamp sub-slots from round to round. The stamp sub-slots lie at 6 modulo 30, so half the clients
  // have a stamp sub-slot 1 to 6 sub-slots before every other sub-slot of theirs and half have none closer than
  // 24; a block written some 12 sub-slots ahead of the scheduler lies before the next stamp sub-slot for the
  // second half.
  localparam int PHASE_SLICE = 1;
  localparam int PHASE_LEAD_PAIRS = 8;

  task automatic test_stamp_phase();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int slice;
    int rounds;
    int lead;
    int missed;
    longint stamps_from[int];
    int measured_from[int];
    logic [31:0] abandoned_from;
    logic [31:0] abandoned;
    client_stream list[$];
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 12;
    if (!$value$plusargs("lead_pairs=%d", lead))
      lead = PHASE_LEAD_PAIRS;
    slice = PHASE_SLICE;
    far.transit = 300;

    tx_cal[slice].clear();
    tx_cal[slice].place_stamps(8, 6);
    for (int c = 10; c < 22; c++) begin
      ids.push_back(c);
      counts.push_back(16);
    end
    tx_cal[slice].fill(ids, counts);
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);

    foreach (ids[i]) begin
      client_stream st;
      st = add_stream(slice, ids[i], SRC_PACED, 0.0);
      feed_schedule[gid(slice, ids[i])] = '{};
      for (int s = 0; s < SUBSLOTS; s++)
        if (tx_cal[slice].owner[s] == ids[i])
          feed_schedule[gid(slice, ids[i])].push_back(s / 2 - lead);
      list.push_back(st);
    end
    two_pct = 0;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    traffic_on = 1;
    residence_watch = 1;
    feeding = 1;
    foreach (list[i]) begin
      automatic client_stream st = list[i];
      fork
        feed_scheduled(slice, st);
      join_none
    end

    // armings made before the traffic started are abandoned, so the count is taken after a round of it
    wait_core_cycles(ROUND);
    reg_read(slice, 'h009, abandoned_from);
    foreach (ids[i]) begin
      stamps_from[ids[i]] = streams[gid(slice, ids[i])].stamps_sent;
      measured_from[ids[i]] = marked_count(slice, ids[i]);
    end
    wait_core_cycles(longint'(rounds) * ROUND);
    reg_read(slice, 'h009, abandoned);
    feeding = 0;
    wait_core_cycles(ROUND);
    residence_watch = 0;

    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
    missed = 0;
    foreach (ids[i]) begin
      int c;
      longint stamped;
      int measured;
      c = ids[i];
      stamped = streams[gid(slice, c)].stamps_sent - stamps_from[c];
      measured = marked_count(slice, c) - measured_from[c];
      $display("stamp_phase: client %0d.%0d stamped %0d times and measured %0d times in %0d rounds, transmit residence %0d to %0d",
               slice, c, stamped, measured, rounds, transmit_spans[gid(slice, c)].low,
               transmit_spans[gid(slice, c)].high);
      if (stamped < rounds / 4 || measured == 0)
        missed++;
    end
    $display("stamp_phase: slice %0d STAMPS_ABANDONED %0d after the first round of traffic, %0d at the end", slice,
             abandoned_from, abandoned);
    if (missed != 0)
      fail($sformatf("stamp_phase: %0d of %0d clients stamped fewer than %0d times or never measured in %0d rounds",
                     missed, ids.size(), rounds / 4, rounds));
    if (abandoned != abandoned_from)
      fail($sformatf("stamp_phase: %0d armings abandoned while every client sent at its rate",
                     abandoned - abandoned_from));
  endtask

  // One client of sub-slots 0, 160 and 320 alone on a slice, idle between bursts, so that its arming has waited
  // half a round when each burst comes. The first block of a burst is written at 320, just before the stamp
  // sub-slot at 330, with the scheduler some 26 sub-slots behind. A burst of the whole queue depth at once must
  // lose nothing. A lone block is moved to sub-slot 0 for its stamp, and the rest of the depth some 20 cycles
  // later then finds sub-slot 320 taken until it has left, so it loses its last block but sends none out of order.
  localparam int BURST_SLICE = 2;
  localparam int BURST_CLIENT = 50;
  localparam int BURST_PAIR = 145;

  task automatic test_stamp_burst();
    int target[MAX_SLICES];
    int slice;
    int rounds;
    int gap;
    int moved;
    logic [31:0] drops;
    logic [31:0] drops_from;
    client_stream st;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 8;
    if (!$value$plusargs("burst_gap=%d", gap))
      gap = 20;
    slice = BURST_SLICE;
    far.transit = 300;
    tx_cal[slice].clear();
    tx_cal[slice].place_stamps(8, 30);
    for (int j = 0; j < 3; j++)
      tx_cal[slice].owner[160 * j] = BURST_CLIENT;
    tx_cal[slice].build_links();
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    st = add_stream(slice, BURST_CLIENT, SRC_PACED, 0.0);
    two_pct = 0;
    allow_tx_drops = 1;
    traffic_on = 1;

    // bursts at once in even rounds, a lone block and then two more in odd ones
    reg_read(slice, 'h006, drops);
    moved = 0;
    for (int r = 0; r < rounds; r++) begin
      drops_from = drops;
      wait_pair(slice, BURST_PAIR);
      if (r % 2 == 0)
        st.backlog += 3;
      else begin
        st.backlog++;
        wait_core_cycles(gap);
        st.backlog += 2;
      end
      wait_core_cycles(ROUND / 2);
      reg_read(slice, 'h006, drops);
      $display("stamp_burst: round %0d, %s, TX_FULL_DROPS %0d -> %0d", r, r % 2 == 0 ? "three blocks at once" :
               "one block and two more", drops_from, drops);
      if (r % 2 == 0 && drops != drops_from)
        fail($sformatf("stamp_burst: client %0d.%0d dropped %0d blocks of a burst of its queue depth", slice,
                       BURST_CLIENT, drops - drops_from));
      if (r % 2 == 1 && drops > drops_from + 1)
        fail($sformatf("stamp_burst: client %0d.%0d dropped %0d blocks of a lone block and two more", slice,
                       BURST_CLIENT, drops - drops_from));
      if (r % 2 == 1 && drops != drops_from)
        moved++;
    end
    if (moved == 0)
      fail("stamp_burst: no lone block was moved for its stamp, so the case was not reached");
    drain_and_check(1, 1);
    report_streams();
  endtask

  // The twelve clients of stamp_phase on slice 1 beside one client of the other 280 sub-slots, and one client of
  // 470 sub-slots alone on slice 2, both large clients sent at 99% of their rate in single-block beats. A large
  // client writes a block every 7 to 12 cycles a few sub-slots ahead of the scheduler, so its blocks lie before
  // and after the stamp sub-slot of each of its captures. No block of theirs may be dropped.
  localparam int BIG_CLIENT = 60;
  localparam int HUGE_SLICE = 2;
  localparam int HUGE_CLIENT = 5;

  task automatic test_stamp_big();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int slice;
    int rounds;
    int load;
    int keys[$];
    longint stamps_from[$];
    logic [31:0] drops_from[MAX_SLICES];
    logic [31:0] drops[MAX_SLICES];
    client_stream list[$];
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 16;
    if (!$value$plusargs("big_load=%d", load))
      load = 99;
    slice = PHASE_SLICE;
    far.transit = 300;

    tx_cal[slice].clear();
    tx_cal[slice].place_stamps(8, 6);
    for (int c = 10; c < 22; c++) begin
      ids.push_back(c);
      counts.push_back(16);
    end
    tx_cal[slice].fill(ids, counts);
    foreach (tx_cal[slice].owner[s])
      if (tx_cal[slice].owner[s] == OWNER_FREE)
        tx_cal[slice].owner[s] = BIG_CLIENT;
    tx_cal[slice].build_links();
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    acquire_calendar(HUGE_SLICE, HUGE_CLIENT, 470, 0);
    target[HUGE_SLICE] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);

    foreach (ids[i]) begin
      client_stream st;
      st = add_stream(slice, ids[i], SRC_PACED, 0.0);
      feed_schedule[gid(slice, ids[i])] = '{};
      for (int s = 0; s < SUBSLOTS; s++)
        if (tx_cal[slice].owner[s] == ids[i])
          feed_schedule[gid(slice, ids[i])].push_back(s / 2 - PHASE_LEAD_PAIRS);
      list.push_back(st);
    end
    void'(add_stream(slice, BIG_CLIENT, SRC_PACED, real'(load) / 100.0));
    void'(add_stream(HUGE_SLICE, HUGE_CLIENT, SRC_PACED, real'(load) / 100.0));
    keys = '{gid(slice, BIG_CLIENT), gid(HUGE_SLICE, HUGE_CLIENT)};
    two_pct = 0;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    traffic_on = 1;
    feeding = 1;
    foreach (list[i]) begin
      automatic client_stream st = list[i];
      fork
        feed_scheduled(slice, st);
      join_none
    end

    wait_core_cycles(ROUND);
    foreach (keys[i])
      stamps_from.push_back(streams[keys[i]].stamps_sent);
    reg_read(slice, 'h006, drops_from[slice]);
    reg_read(HUGE_SLICE, 'h006, drops_from[HUGE_SLICE]);
    wait_core_cycles(longint'(rounds) * ROUND);
    reg_read(slice, 'h006, drops[slice]);
    reg_read(HUGE_SLICE, 'h006, drops[HUGE_SLICE]);
    feeding = 0;

    foreach (keys[i]) begin
      client_stream st;
      st = streams[keys[i]];
      $display("stamp_big: client %0d.%0d of %0d sub-slots at %0d%% of its rate stamped %0d times in %0d rounds, TX_FULL_DROPS of slice %0d %0d -> %0d",
               st.slice, st.client, st.subslots, load, st.stamps_sent - stamps_from[i], rounds, st.slice,
               drops_from[st.slice], drops[st.slice]);
      if (st.stamps_sent - stamps_from[i] < 2)
        fail($sformatf("stamp_big: client %0d.%0d stamped %0d times in %0d rounds, so its captures were not reached",
                       st.slice, st.client, st.stamps_sent - stamps_from[i], rounds));
      if (drops[st.slice] != drops_from[st.slice])
        fail($sformatf("stamp_big: slice %0d dropped %0d blocks while every client sent within its rate", st.slice,
                       drops[st.slice] - drops_from[st.slice]));
    end
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask
