  // beats of each slice on mtn_tx against the pace of 5 blocks per 34 cycles, in fifths of a cycle
  localparam int PACE_SLACK = 48;
  localparam int PACE_CLIENT = 20;

  bit pace_watch;
  longint pace_origin[MAX_SLICES];
  longint pace_beats[MAX_SLICES];
  longint pace_low[MAX_SLICES];
  longint pace_high[MAX_SLICES];
  longint pace_high_at[MAX_SLICES];
  longint pace_last[MAX_SLICES];
  longint pace_over_beat[MAX_SLICES];
  longint pace_over_at[MAX_SLICES];

  always @(posedge core_clk)
    if (pace_watch && core_rst_n && mtn_tx_valid && mtn_tx_ready && int'(mtn_tx_chan) < MAX_SLICES) begin
      int chan;
      longint lag;
      chan = int'(mtn_tx_chan);
      if (pace_beats[chan] == 0)
        pace_origin[chan] = now;
      lag = 5 * (now - pace_origin[chan]) - 68 * pace_beats[chan];
      if (pace_beats[chan] == 0 || lag < pace_low[chan])
        pace_low[chan] = lag;
      if (pace_beats[chan] == 0 || lag > pace_high[chan]) begin
        pace_high[chan] = lag;
        pace_high_at[chan] = now;
      end
      pace_last[chan] = lag;
      if (pace_over_beat[chan] < 0 && pace_high[chan] - pace_low[chan] > 5 * PACE_SLACK) begin
        pace_over_beat[chan] = pace_beats[chan];
        pace_over_at[chan] = now;
      end
      pace_beats[chan]++;
    end

  task automatic pace_start();
    for (int s = 0; s < MAX_SLICES; s++) begin
      pace_beats[s] = 0;
      pace_over_beat[s] = -1;
    end
    pace_watch = 1;
  endtask

  // the spread of a slice's beats about the pace, in cycles, may not exceed PACE_SLACK
  function automatic void pace_check(string name);
    pace_watch = 0;
    for (int s = 0; s < num_slices; s++)
      if (configured[s]) begin
        longint cycles;
        cycles = now - pace_origin[s];
        $display("%s: slice %0d sent %0d beats in %0d cycles (%0d at the pace), spread about the pace %0.1f cycles",
                 name, s, pace_beats[s], cycles, cycles * 5 / 68 + 1, real'(pace_high[s] - pace_low[s]) / 5.0);
        if (pace_beats[s] < 2 * PAIRS)
          fail($sformatf("%s: slice %0d sent only %0d beats on mtn_tx", name, s, pace_beats[s]));
        else if (pace_high[s] - pace_low[s] > 5 * PACE_SLACK)
          fail($sformatf("%s: slice %0d beats spread %0.1f cycles about the pace of 5 blocks per 34 cycles, %0d allowed",
                         name, s, real'(pace_high[s] - pace_low[s]) / 5.0, PACE_SLACK));
      end
  endfunction

  // blocks of the clients sent within their rate, all of which must leave
  function automatic void check_kept(int skip_key);
    foreach (streams[k])
      if (k != skip_key && streams[k].departed != streams[k].offered)
        fail($sformatf("client %0d.%0d sent %0d of its %0d blocks", streams[k].slice, streams[k].client,
                       streams[k].departed, streams[k].offered));
  endfunction

  // One slice with four clients sent at 99% of their rate and one of 206 sub-slots offered 275% of its rate in
  // two-block beats. That client's queue stays full, so its write position trails the scheduler by a few
  // sub-slots most of the time while the writer holds its word.
  task automatic test_tx_pace();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int slice;
    int rounds;
    client_stream big;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 6;
    slice = 0;
    far.transit = 300;
    ids = '{PACE_CLIENT, 3, 9, 33, 50};
    counts = '{206, 3, 16, 40, 60};
    standard_calendar(slice, 8, ids, counts);
    target[slice] = TX_RES_SATURATED + far.transit + RX_GOAL;
    configure(target);
    foreach (ids[i]) begin
      client_stream st;
      st = add_stream(slice, ids[i], SRC_PACED, ids[i] == PACE_CLIENT ? 2.75 : 0.99);
      if (ids[i] == PACE_CLIENT)
        big = st;
    end
    two_pct = 100;
    allow_tx_drops = 1;
    traffic_on = 1;
    wait_core_cycles(2 * ROUND);
    set_strict_after(ROUND);
    wait_pair(slice, 0);
    pace_start();
    wait_core_cycles(rounds * ROUND);
    pace_check("tx_pace");
    drain_and_check(1, 1);
    check_delivery_counts();
    check_kept(gid(slice, PACE_CLIENT));
    $display("tx_pace: client %0d.%0d offered %0d blocks and sent %0d", slice, PACE_CLIENT, big.offered, big.departed);
    if (big.departed < big.offered / 3)
      fail($sformatf("tx_pace: client %0d.%0d sent %0d of %0d blocks, less than its rate", slice, PACE_CLIENT,
                     big.departed, big.offered));
    report_streams();
  endtask

  // Every slice with 118 clients of four sub-slots sent at 99% of their rate, then every client stops at once, so
  // that each pair reads two empty client sub-slots and pushes two dry moves. The table port is busiest at eight
  // slices, where the case needs the eight-slice bench (tb_dalry8).
  task automatic test_tx_pace_dry();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    far.transit = 300;
    for (int c = 0; c < 118; c++) begin
      ids.push_back(c);
      counts.push_back(4);
    end
    for (int s = 0; s < num_slices; s++) begin
      standard_calendar(s, 8, ids, counts);
      target[s] = TX_RES_SATURATED + far.transit + RX_GOAL;
    end
    configure(target);
    for (int s = 0; s < num_slices; s++) begin
      int list[$];
      tx_cal[s].clients(list);
      foreach (list[j]) begin
        client_stream st;
        st = add_stream(s, list[j], SRC_PACED, 0.99);
        st.allowance = real'($urandom_range(999)) / 1000.0;
      end
    end
    allow_tx_drops = 0;
    two_pct = 50;
    traffic_on = 1;
    wait_core_cycles(3 * ROUND);
    set_strict_after(ROUND);
    pace_start();
    wait_core_cycles(ROUND);
    foreach (active[i])
      streams[active[i]].kind = SRC_OFF;
    wait_core_cycles(rounds * ROUND);
    pace_check("tx_pace_dry");
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask

  // Slice 1 with 118 clients of four sub-slots and eight stamps, which gives each client one sub-slot in every
  // quarter of the round, in calendar order. Each client is offered 99% of its rate, one client every 8 cycles in
  // calendar order as with eight slices on the client bus, from the pair after the one in process when the start
  // of round leaves. Each block then comes as its sub-slot is read empty, so both dry moves of the pair find the
  // word owned by the writer. Every beat is judged against the band, and the first beat outside it is reported.
  // +feed_shuffle feeds the clients in a shuffled order instead.
  localparam int FEED_SLICE = 1;
  localparam int FEED_GAP = 8;
  localparam real FEED_LOAD = 0.99;

  // A block that comes more than a few pairs ahead of its sub-slot is written a quarter on before the sub-slot's
  // dry move opens, which leaves the moves at their own speed, so the feed starts at the next pair.
  localparam int FEED_LEAD = 2;

  bit feed_running;

  task automatic test_tx_pace_feed();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int order[$];
    real credit[$];
    int first;
    int rounds;
    bit shuffle;
    longint cycles;
    longint spread;
    int behind;
    int lost;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    shuffle = $test$plusargs("feed_shuffle");
    far.transit = 300;
    for (int c = 0; c < 118; c++) begin
      ids.push_back(c);
      counts.push_back(4);
    end
    standard_calendar(FEED_SLICE, 8, ids, counts);
    target[FEED_SLICE] = TX_RES_SATURATED + far.transit + RX_GOAL;
    configure(target);

    // feed order
    tx_cal[FEED_SLICE].clients(order);
    first = 0;
    while (first < order.size() - 1 && order[first] != tx_cal[FEED_SLICE].owner[2 * FEED_LEAD]
           && order[first] != tx_cal[FEED_SLICE].owner[2 * FEED_LEAD + 1])
      first++;
    if (shuffle)
      order.shuffle();
    foreach (order[i]) begin
      void'(add_stream(FEED_SLICE, order[i], SRC_PACED, 0.0));
      credit.push_back(real'($urandom_range(999)) / 1000.0);
    end
    $display("tx_pace_feed: slice %0d fed %s from client %0d, one client every %0d cycles", FEED_SLICE,
             shuffle ? "in a shuffled order" : "in calendar order", order[first], FEED_GAP);

    // feed from the start of round
    two_pct = 100;
    allow_tx_drops = 0;
    traffic_on = 1;
    set_strict_after(ROUND);
    wait_pair(FEED_SLICE, 1);
    wait_pair(FEED_SLICE, 0);
    pace_start();
    feed_running = 1;
    fork
      begin
        int i;
        i = first;
        while (feed_running) begin
          client_stream st;
          int blocks;
          st = streams[gid(FEED_SLICE, order[i])];
          credit[i] += FEED_LOAD * st.subslots * order.size() * FEED_GAP / ROUND;
          blocks = credit[i] >= 2.0 ? 2 : 1;
          credit[i] -= blocks;
          st.backlog += blocks;
          i = (i + 1) % order.size();
          wait_core_cycles(FEED_GAP);
        end
      end
    join_none
    wait_core_cycles(rounds * ROUND);
    feed_running = 0;

    // Pairs behind the earliest beat are owed pairs, less any tick dropped at seven owed, which the channel
    // never makes up. The band is judged after the drain, so that a lost or reordered block is reported first.
    pace_watch = 0;
    cycles = now - pace_origin[FEED_SLICE];
    spread = pace_high[FEED_SLICE] - pace_low[FEED_SLICE];
    behind = int'(spread / 68);
    lost = int'((pace_last[FEED_SLICE] - pace_low[FEED_SLICE]) / 68);
    $display("tx_pace_feed: slice %0d sent %0d beats in %0d cycles (%0d at the pace), spread about the pace %0.1f cycles",
             FEED_SLICE, pace_beats[FEED_SLICE], cycles, cycles * 5 / 68 + 1, real'(spread) / 5.0);
    $display("tx_pace_feed: slice %0d at worst %0.1f cycles late at cycle %0d, %0d pairs behind its earliest beat with %0d lost by the end, so about %0d pairs owed",
             FEED_SLICE, real'(pace_high[FEED_SLICE]) / 5.0, pace_high_at[FEED_SLICE], behind, lost, behind - lost);
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
    if (pace_beats[FEED_SLICE] < 2 * PAIRS)
      fail($sformatf("tx_pace_feed: slice %0d sent only %0d beats on mtn_tx", FEED_SLICE, pace_beats[FEED_SLICE]));
    else if (pace_over_beat[FEED_SLICE] >= 0 || spread > 5 * PACE_SLACK)
      fail($sformatf("tx_pace_feed: slice %0d beat %0d at cycle %0d is outside the band of %0d cycles about the pace of 5 blocks per 34 cycles; the beats spread %0.1f cycles, up to %0.1f cycles late and %0d pairs behind",
                     FEED_SLICE, pace_over_beat[FEED_SLICE], pace_over_at[FEED_SLICE], PACE_SLACK, real'(spread) / 5.0,
                     real'(pace_high[FEED_SLICE]) / 5.0, behind));
  endtask

  // Calendar whose large clients hold both sub-slots of most of their pairs, spread over the round. The small
  // clients are spread evenly first, because a client of three sub-slots has no room to move within the gap
  // rule. Each pair then goes to the large client furthest behind its even share, which takes the pair's free
  // sub-slots.
  function automatic void neighbour_calendar(int slice, int big_ids[$], int big_counts[$], int small_ids[$],
                                             int small_counts[$]);
    int given[$];
    tx_cal[slice].clear();
    tx_cal[slice].place_stamps(8, 7 + slice);
    tx_cal[slice].fill(small_ids, small_counts);
    foreach (big_ids[i])
      given.push_back(0);
    for (int w = 0; w < PAIRS; w++) begin
      int pick;
      real lag;
      pick = -1;
      foreach (big_ids[i]) begin
        real due;
        due = real'(big_counts[i]) * (w + 1) / PAIRS - given[i];
        if (given[i] < big_counts[i] && due > -1.0 && (pick < 0 || due > lag)) begin
          pick = i;
          lag = due;
        end
      end
      if (pick < 0)
        continue;
      for (int h = 0; h < 2; h++)
        if (tx_cal[slice].owner[2 * w + h] == OWNER_FREE && given[pick] < big_counts[pick]) begin
          tx_cal[slice].owner[2 * w + h] = big_ids[pick];
          given[pick]++;
        end
    end
    tx_cal[slice].build_links();
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
  endfunction

  // Every client of the slices is offered 110 to 250% of its rate, so that all queues stay full and the
  // writer's position of each client sits at a sub-slot just sent, inside the window behind read_ptr. Large
  // clients with neighbouring sub-slots then skip along their links while pairs start. The default bench runs
  // slice 0 alone, and the eight-slice bench (tb_dalry8) every slice. A slice takes little more than its
  // channel rate from the client port, shared evenly among the clients that have blocks, so the calendars keep
  // some of the round free and no client above 150 sub-slots, to leave every client more than its rate.
  localparam real FULL_ORDER_OFFER = 1.05;
  localparam real FULL_ORDER_SHARE = 0.9;

  task automatic test_tx_full_order();
    int target[MAX_SLICES];
    int slices;
    int rounds;
    longint sent_before[int];
    longint taken_before[int];
    longint window;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 12;
    slices = num_slices == MAX_SLICES ? MAX_SLICES : 1;
    far.transit = 300;

    // calendars
    for (int s = 0; s < slices; s++) begin
      int ids[$];
      int big_ids[$];
      int big_counts[$];
      int small_ids[$];
      int small_counts[$];
      int total;
      for (int c = 0; c < CLIENTS; c++)
        ids.push_back(c);
      ids.shuffle();
      if (slices == 1) begin
        big_counts = '{$urandom_range(120, 150), $urandom_range(100, 120), $urandom_range(100, 110)};
        small_counts = '{3, $urandom_range(4, 12), $urandom_range(10, 20)};
      end else if (s % 2 == 0) begin
        big_counts = '{$urandom_range(100, 140), $urandom_range(100, 130)};
        small_counts = '{3, $urandom_range(4, 12), $urandom_range(10, 30)};
      end else begin
        big_counts = '{$urandom_range(100, 120), $urandom_range(100, 120), $urandom_range(100, 110)};
        small_counts = '{3, $urandom_range(4, 12)};
      end
      total = 0;
      foreach (big_counts[i]) begin
        big_ids.push_back(ids.pop_front());
        total += big_counts[i];
      end
      foreach (small_counts[i]) begin
        small_ids.push_back(ids.pop_front());
        total += small_counts[i];
      end
      if (total > SUBSLOTS - 16)
        small_counts[small_counts.size() - 1] -= total - (SUBSLOTS - 16);
      neighbour_calendar(s, big_ids, big_counts, small_ids, small_counts);
      target[s] = TX_RES_SATURATED + far.transit + RX_GOAL;
      begin
        int list[$];
        string text;
        int neighbours;
        tx_cal[s].clients(list);
        text = "";
        foreach (list[i]) begin
          neighbours = 0;
          for (int w = 0; w < PAIRS; w++)
            if (tx_cal[s].owner[2 * w] == list[i] && tx_cal[s].owner[2 * w + 1] == list[i])
              neighbours++;
          text = {text, $sformatf(" %0d:%0d(%0d pairs)", list[i], tx_cal[s].count(list[i]), neighbours)};
        end
        $display("tx_full_order: slice %0d calendar, client:sub-slots%s", s, text);
      end
    end
    configure(target);

    // offers
    for (int s = 0; s < slices; s++) begin
      int list[$];
      tx_cal[s].clients(list);
      foreach (list[i]) begin
        client_stream st;
        st = add_stream(s, list[i], SRC_PACED, 1.1 + real'($urandom_range(1400)) / 1000.0);
        st.allowance = real'($urandom_range(999)) / 1000.0;
        st.allowance_cap = 8.0;
      end
    end
    two_pct = 50;
    allow_tx_drops = 1;
    traffic_on = 1;
    wait_core_cycles(2 * ROUND);
    set_strict_after(ROUND);

    // window
    foreach (streams[k]) begin
      sent_before[k] = streams[k].departed;
      taken_before[k] = streams[k].offered;
    end
    window = now;
    wait_core_cycles(rounds * ROUND);
    window = now - window;
    for (int s = 0; s < slices; s++) begin
      longint sent;
      longint due;
      sent = 0;
      due = 0;
      foreach (streams[k])
        if (streams[k].slice == s) begin
          client_stream st;
          longint rate;
          st = streams[k];
          rate = st.subslots * window / ROUND;
          sent += st.departed - sent_before[k];
          due += rate;
          $display("tx_full_order: client %0d.%0d of %0d sub-slots took %0d blocks and sent %0d, %0d at its rate",
                   s, st.client, st.subslots, st.offered - taken_before[k], st.departed - sent_before[k], rate);
          if (st.offered - taken_before[k] < FULL_ORDER_OFFER * rate)
            fail($sformatf("tx_full_order: client %0d.%0d took %0d blocks, below %0.2f of its rate of %0d", s,
                           st.client, st.offered - taken_before[k], FULL_ORDER_OFFER, rate));
          else if (st.departed - sent_before[k] < FULL_ORDER_SHARE * rate)
            fail($sformatf("tx_full_order: client %0d.%0d sent %0d blocks, below %0.2f of its rate of %0d", s,
                           st.client, st.departed - sent_before[k], FULL_ORDER_SHARE, rate));
        end
      $display("tx_full_order: slice %0d sent %0d client blocks in %0d cycles, %0d at the rate", s, sent, window,
               due);
      if (sent < FULL_ORDER_SHARE * due)
        fail($sformatf("tx_full_order: slice %0d sent %0d client blocks, below %0.2f of %0d", s, sent,
                       FULL_ORDER_SHARE, due));
    end
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask
