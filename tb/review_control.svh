  // first blocks of a client to leave after a given sequence number; the first must be that number
  task automatic watch_first_departures(int slice, int client, int unsigned first, int count, string label);
    int seen;
    seen = 0;
    while (seen < count && !finished) begin
      bit taken;
      int chan;
      logic [131:0] data;
      @(posedge core_clk);
      taken = mtn_tx_valid && mtn_tx_ready && core_rst_n;
      chan = int'(mtn_tx_chan);
      data = mtn_tx_data;
      if (!taken || chan != slice)
        continue;

      // the monitor's pair count moves on at this edge
      #(10 * 1ps);
      for (int half = 0; half < 2; half++) begin
        int bslice;
        int bclient;
        int unsigned seq;
        if (seen >= count || !decode_block(data[66 * half +: 66], bslice, bclient, seq))
          continue;
        if (bslice != slice || bclient != client || seq < first)
          continue;
        $display("%s: client %0d.%0d seq %0d left in sub-slot %0d at cycle %0d", label, slice, client, seq,
                 2 * tx_mon[slice].pair + half, now);
        if (seen == 0 && seq != first)
          fail($sformatf("%s: client %0d.%0d seq %0d left first, but seq %0d was offered first", label, slice,
                         client, seq, first));
        seen++;
      end
    end
  endtask

  // STATUS polled on the fast APB clock until the walk has ended
  task automatic wait_walk_end(int slice, longint written, output longint ended);
    logic [31:0] value;
    apb_fast = 1;
    do begin
      reg_read(slice, 'h000, value);
      if (now - written > 3 * ROUND) begin
        fail($sformatf("slice %0d REINIT never finished", slice));
        break;
      end
    end while (value[1]);
    apb_fast = 0;
    ended = now;
  endtask

  // REINIT of a drained client; three blocks are offered as soon as the walk is seen to end
  task automatic reinit_then_burst(int slice, int client, int trigger_pair, string label);
    client_stream st;
    logic [31:0] value;
    longint written;
    longint ended;
    int tx_pair;
    int unsigned first;
    st = streams[gid(slice, client)];
    while (tx_mon[slice].pair != trigger_pair)
      @(posedge core_clk);
    reg_write(slice, 'h003, client);
    written = now;
    tx_pair = tx_mon[slice].pair;
    reg_read(slice, 'h000, value);
    if (!value[1])
      fail($sformatf("%s: STATUS %h just after REINIT, re-initialization not busy", label, value));

    // blocks offered in the walk's waiting round are dropped and counted
    while (now < written + 1800)
      @(posedge core_clk);
    st.kind = SRC_PACED;
    st.rate = 0.0;
    st.allowance = 0.0;
    st.backlog = 4;
    while (st.backlog != 0 && now < written + 2400)
      @(posedge core_clk);
    if (st.backlog != 0)
      fail($sformatf("%s: blocks offered during the walk were not taken", label));
    st.kind = SRC_OFF;
    unloaded_expected[slice] += 4;

    // the load cannot come before the calendars have been read
    while (now < written + ROUND + 200)
      @(posedge core_clk);
    wait_walk_end(slice, written, ended);
    st.rx_restart();
    st.strict_delivered = 0;
    st.tx_any = 0;
    first = st.next_seq;
    st.rate = 0.95 * st.subslots / real'(ROUND);
    st.allowance = 0.0;
    st.backlog = 3;
    st.kind = SRC_PACED;
    set_strict_after(2 * ROUND);
    $display("%s: REINIT of client %0d.%0d written at mtn_tx pair %0d, walk seen ended %0d cycles later at pair %0d",
             label, slice, client, tx_pair, ended - written, tx_mon[slice].pair);
    fork
      watch_first_departures(slice, client, first, 6, label);
    join_none
  endtask

  task automatic drain_client(int slice, int client);
    client_stream st;
    st = streams[gid(slice, client)];
    st.kind = SRC_OFF;
    wait_core_cycles(ROUND + far.transit + 2000);
    if (st.rx_seq.size() != 0 || far_blocks(slice, client) != 0)
      fail($sformatf("client %0d.%0d not drained before its REINIT", slice, client));
  endtask

  // a client of sub-slots 0, 160 and 320 is re-initialized while the others run, and sends from the load on
  task automatic test_reinit_traffic();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int group[$];
    int unsigned first[MAX_SLICES];
    int fresh;
    fresh = 40;
    far.transit = 200;
    group = '{2, 5};
    ids = '{fresh, 13, 27, 58, 91};
    counts = '{3, 12, 30, 60, 120};
    foreach (group[g]) begin
      automatic int s = group[g];
      standard_calendar(s, 4, ids, counts);
      if (tx_cal[s].owner[0] != fresh || tx_cal[s].owner[160] != fresh || tx_cal[s].owner[320] != fresh)
        fail($sformatf("slice %0d: client %0d is not at sub-slots 0, 160 and 320", s, fresh));
      target[s] = TX_RES_PACED + far.transit + RX_GOAL;
    end
    configure(target);
    foreach (group[g]) begin
      automatic int s = group[g];
      void'(add_stream(s, fresh, SRC_OFF, 0.0));
      void'(add_stream(s, 13, SRC_PACED, 0.8));
      void'(add_stream(s, 27, SRC_PACED, 0.7));
      void'(add_stream(s, 58, SRC_PACED, 0.8));
      void'(add_stream(s, 91, SRC_PACED, 0.6));
    end
    two_pct = 40;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    run_traffic(ROUND);

    // core reset with three blocks of the small client waiting at cli_tx for the first ready cycle
    traffic_on = 0;
    wait_core_cycles(4);
    fork
      core_reset(260, 40);
      begin
        wait (!core_rst_n);
        foreach (group[g]) begin
          client_stream st;
          st = streams[gid(group[g], fresh)];
          st.kind = SRC_PACED;
          st.rate = 0.0;
          st.allowance = 0.0;
          st.backlog = 3;
          st.tx_any = 0;
          first[group[g]] = st.next_seq;
        end
        foreach (group[g]) begin
          automatic int s = group[g];
          fork
            watch_first_departures(s, fresh, first[s], 4, "core reset");
          join_none
        end
        traffic_on = 1;
        wait (!awaiting_ready);
        begin
          bit found;
          found = 0;
          foreach (group[g]) begin
            client_stream st;
            st = streams[gid(group[g], fresh)];
            if (st.take_time.exists(first[group[g]]) && st.take_time[first[group[g]]] == ready_return_time)
              found = 1;
          end
          if (!found)
            fail($sformatf("no block of client %0d taken in the first cycle of cli_tx_ready", fresh));
        end
      end
    join
    wait_init();
    foreach (group[g]) begin
      client_stream st;
      st = streams[gid(group[g], fresh)];
      st.rate = 0.9 * st.subslots / real'(ROUND);
      reg_write(group[g], 'h001, residence_goal[group[g]]);
    end
    foreach (active[i])
      streams[active[i]].strict_delivered = 0;
    set_strict_after(2 * ROUND);
    run_traffic(2 * ROUND);

    // walks written with the scheduler just past sub-slot 0, then started just before a sub-slot of the
    // client, then just past one, so that the position is loaded far ahead
    drain_client(group[0], fresh);
    drain_client(group[1], fresh);
    reinit_then_burst(group[0], fresh, 5, "walk after sub-slot 0");
    run_traffic(ROUND);
    reinit_then_burst(group[1], fresh, reinit_trigger(group[1], fresh, 238), "walk near");
    drain_client(group[0], fresh);
    reinit_then_burst(group[0], fresh, reinit_trigger(group[0], fresh, 161), "walk far");
    run_traffic(ROUND * 5 / 2);
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask

  // blocks of the old owner seen in the moved sub-slot on mtn_tx, or delivered with the new owner's id
  bit moved_watch;
  longint moved_since;
  longint moved_old_sent;
  longint moved_new_sent;
  longint moved_misdelivered;

  task automatic watch_moved(int slice, int subslot, int old_owner, int new_owner);
    while (moved_watch) begin
      bit sent;
      bit delivered;
      logic [131:0] tx_data;
      logic [131:0] rx_data;
      logic [9:0] rx_id;
      bit rx_two;
      @(posedge core_clk);
      sent = mtn_tx_valid && mtn_tx_ready && core_rst_n && int'(mtn_tx_chan) == slice;
      tx_data = mtn_tx_data;
      delivered = cli_rx_valid && cli_rx_ready && core_rst_n;
      rx_data = cli_rx_data;
      rx_id = cli_rx_id;
      rx_two = cli_rx_two;
      if (delivered && rx_id == {3'(slice), 7'(new_owner)})
        for (int half = 0; half <= int'(rx_two); half++) begin
          int bslice;
          int bclient;
          int unsigned seq;
          if (decode_block(rx_data[66 * half +: 66], bslice, bclient, seq) && bclient == old_owner) begin
            moved_misdelivered++;
            $display("moved sub-slot: seq %0d of client %0d delivered as client %0d at cycle %0d", seq, old_owner,
                     new_owner, now);
          end
        end
      if (!sent || moved_since == 0)
        continue;
      #(10 * 1ps);
      if (tx_mon[slice].pair != subslot / 2)
        continue;
      begin
        int bslice;
        int bclient;
        int unsigned seq;
        if (decode_block(tx_data[66 * (subslot % 2) +: 66], bslice, bclient, seq)) begin
          if (bclient == old_owner) begin
            moved_old_sent++;
            $display("moved sub-slot: seq %0d of client %0d sent in sub-slot %0d at cycle %0d", seq, old_owner,
                     subslot, now);
          end
          if (bclient == new_owner)
            moved_new_sent++;
        end
      end
    end
  endtask

  // any m consecutive gaps of a client of n sub-slots sum to at most m x 480/n + 20
  function automatic string spacing_error(ssm_calendar cal);
    int list[$];
    cal.clients(list);
    foreach (list[i]) begin
      int spots[$];
      int n;
      for (int s = 0; s < SUBSLOTS; s++)
        if (cal.owner[s] == list[i])
          spots.push_back(s);
      n = spots.size();
      for (int start = 0; start < n; start++)
        for (int m = 1; m < n; m++) begin
          int span;
          span = (spots[(start + m) % n] - spots[start] + SUBSLOTS) % SUBSLOTS;
          if (real'(span) > real'(m) * SUBSLOTS / n + 20.0)
            return $sformatf("client %0d: %0d gaps from sub-slot %0d span %0d", list[i], m, spots[start], span);
        end
    end
    return "";
  endfunction

  task automatic place_client(int slice, int client, int count, int step, int offset);
    for (int k = 0; k < count; k++) begin
      int s;
      s = offset + k * step;
      if (tx_cal[slice].owner[s] != OWNER_FREE)
        fail($sformatf("bench calendar: sub-slot %0d taken twice", s));
      tx_cal[slice].owner[s] = client;
    end
  endtask

  // the calendars after a move; the bench's copies follow each word as it is written
  ssm_calendar moved_cal;

  task automatic plan_move(int slice, int subslot, int client);
    moved_cal = new();
    moved_cal.copy_from(tx_cal[slice]);
    moved_cal.owner[subslot] = client;
    moved_cal.build_links();
    if (moved_cal.check() != "" || spacing_error(moved_cal) != "")
      fail($sformatf("bench calendar change breaks the rule: %s %s", moved_cal.check(), spacing_error(moved_cal)));
  endtask

  task automatic rewrite_words(int slice, int words[$]);
    apb_fast = 1;
    foreach (words[i]) begin
      int w;
      w = words[i];
      reg_write(slice, 'h011, moved_cal.word(w));
      reg_write(slice, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd4});
      mem_wait(slice);
      for (int h = 0; h < 2; h++) begin
        tx_cal[slice].owner[2 * w + h] = moved_cal.owner[2 * w + h];
        tx_cal[slice].link[2 * w + h] = moved_cal.link[2 * w + h];
      end
      reg_write(slice, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd5});
      mem_wait(slice);
      for (int h = 0; h < 2; h++) begin
        rx_cal[slice].owner[2 * w + h] = moved_cal.owner[2 * w + h];
        rx_cal[slice].link[2 * w + h] = moved_cal.link[2 * w + h];
      end
    end
    apb_fast = 0;
  endtask

  // REINIT written and its walk waited for, with no check of its result
  task automatic reinit_plain(int slice, int client, string label);
    longint written;
    longint ended;
    reg_write(slice, 'h003, client);
    written = now;
    wait_core_cycles(ROUND);
    wait_walk_end(slice, written, ended);
    $display("%s: REINIT of client %0d ended at cycle %0d", label, client, ended);
  endtask

  // Sub-slot 40 moves from client 21 to client 84 while the other clients run. The owners stop, wait
  // +move_wait cycles (by default two rounds plus the transit as the procedure takes it from the old owner's
  // reference, so that the old owner's last block has been read out at the receiving end) and are re-initialized in turn (+new_owner_first swaps the
  // order); +transit sets the channel transit. +skip_procedure leaves both running through the change and
  // only reports what follows.
  task automatic test_reassign();
    int target[MAX_SLICES];
    int slice;
    int old_owner;
    int new_owner;
    int moved;
    int move_wait;
    int transit;
    int words[$];
    bit skip;
    bit new_first;
    longint old_departed;
    longint new_departed;
    longint old_skips;
    longint new_skips;
    client_stream old_stream;
    client_stream new_stream;
    logic [31:0] unloaded;
    logic [31:0] unloaded_after;
    slice = 3;
    old_owner = 21;
    new_owner = 84;
    moved = 40;
    skip = $test$plusargs("skip_procedure");
    new_first = $test$plusargs("new_owner_first");
    if (!$value$plusargs("move_wait=%d", move_wait))
      move_wait = -1;
    if (!$value$plusargs("transit=%d", transit))
      transit = 200;
    far.transit = transit;
    tx_cal[slice].clear();
    tx_cal[slice].place_stamps(2, 5);
    place_client(slice, old_owner, 24, 20, 0);
    place_client(slice, new_owner, 24, 20, 10);
    place_client(slice, 7, 12, 40, 3);
    place_client(slice, 66, 8, 60, 17);
    place_client(slice, 115, 3, 160, 31);
    tx_cal[slice].build_links();
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
    if (spacing_error(tx_cal[slice]) != "")
      fail($sformatf("bench calendar breaks the spacing rule: %s", spacing_error(tx_cal[slice])));
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    old_stream = add_stream(slice, old_owner, SRC_PACED, 0.8);
    new_stream = add_stream(slice, new_owner, SRC_PACED, 0.8);
    void'(add_stream(slice, 7, SRC_PACED, 0.7));
    void'(add_stream(slice, 66, SRC_PACED, 0.7));
    void'(add_stream(slice, 115, SRC_PACED, 0.7));
    two_pct = 40;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    run_traffic(3 * ROUND);
    moved_watch = 1;
    moved_since = 0;
    moved_old_sent = 0;
    moved_new_sent = 0;
    moved_misdelivered = 0;
    fork
      watch_moved(slice, moved, old_owner, new_owner);
    join_none

    // a backlog fills the old owner's queue up to the moved entry, whose block then reaches the receive
    // queue shortly before the calendars change
    while (tx_mon[slice].pair != 44)
      @(posedge core_clk);
    old_stream.backlog = 21;
    while (old_stream.backlog != 0)
      @(posedge core_clk);
    plan_move(slice, moved, new_owner);
    words = '{10, 15, 20};

    if (skip) begin
      allow_tx_drops = 1;
      wait_core_cycles(400);
      reg_read(slice, 'h007, unloaded);
      moved_since = now;
      rewrite_words(slice, words);
      $display("skip_procedure: calendar words rewritten at cycle %0d with both clients running", now);
      reinit_plain(slice, new_owner, "skip_procedure");
      reinit_plain(slice, old_owner, "skip_procedure");
      run_traffic(2 * ROUND);
      reg_read(slice, 'h007, unloaded_after);
      $display("skip_procedure report: %0d blocks of client %0d sent in sub-slot %0d, %0d delivered as client %0d, %0d blocks of client %0d sent there, TX_UNLOADED_DROPS rose by %0d",
               moved_old_sent, old_owner, moved, moved_misdelivered, new_owner, moved_new_sent, new_owner,
               unloaded_after - unloaded);
      moved_watch = 0;
      return;
    end

    // both owners stop and wait, the calendars change, then each is re-initialized; their blocks still in
    // flight may be lost, so the two are held out of the strict delivery check until they resume
    old_stream.kind = SRC_OFF;
    new_stream.kind = SRC_OFF;
    old_stream.rx_synced = 0;
    new_stream.rx_synced = 0;
    strict_time = longint'(1) << 60;
    old_skips = old_stream.acquisition_skips;
    new_skips = new_stream.acquisition_skips;
    if (move_wait < 0) begin
      int reference;
      bit learned;
      logic [31:0] last_client;
      logic [31:0] last_delay;
      logic [31:0] last_residence;
      ref_read(slice, old_owner, reference, learned);
      reg_read(slice, 'h005, last_client);
      reg_read(slice, 'h004, last_delay);
      reg_read(slice, 'h00F, last_residence);
      if (learned)
        move_wait = 2 * ROUND + reference - residence_goal[slice] + 15;
      else if (last_client[31])
        move_wait = 2 * ROUND + int'(last_delay) - int'(last_residence[11:0]) + 15;
      else
        move_wait = 2 * ROUND + far.transit;
      $display("reassign: reference %0d (learned %b), wait %0d cycles", reference, learned, move_wait);
    end
    wait_core_cycles(move_wait);
    moved_since = now;
    rewrite_words(slice, words);
    $display("calendar words rewritten at cycle %0d, %0d cycles after both owners stopped; blocks not yet delivered: %0d of client %0d, %0d of client %0d",
             now, move_wait, old_stream.rx_seq.size() + far_blocks(slice, old_owner), old_owner,
             new_stream.rx_seq.size() + far_blocks(slice, new_owner), new_owner);
    if (new_first) begin
      reinit_client(slice, new_owner, reinit_trigger(slice, new_owner, 260), 6);
      reinit_client(slice, old_owner, reinit_trigger(slice, old_owner, 200), 6);
    end else begin
      reinit_client(slice, old_owner, reinit_trigger(slice, old_owner, 200), 6);
      reinit_client(slice, new_owner, reinit_trigger(slice, new_owner, 260), 6);
    end
    $display("after both walks: %0d blocks of client %0d and %0d of client %0d sent before the move never delivered",
             old_stream.departed - old_stream.delivered - old_skips, old_owner,
             new_stream.departed - new_stream.delivered - new_skips, new_owner);

    // both resume at their new sizes, and lose no block on the way
    old_departed = old_stream.departed;
    new_departed = new_stream.departed;
    old_skips = old_stream.acquisition_skips;
    new_skips = new_stream.acquisition_skips;
    for (int i = 0; i < 2; i++) begin
      client_stream st;
      st = i == 0 ? old_stream : new_stream;
      st.subslots = tx_cal[slice].count(st.client);
      st.rate = 0.8 * st.subslots / real'(ROUND);
      st.allowance = 0.0;
      st.strict_delivered = 0;
      st.kind = SRC_PACED;
    end

    // a client below its rate can pass the moved entry empty in every round, so the new owner resumes with a
    // few blocks queued
    new_stream.backlog = 6;
    set_strict_after(2 * ROUND);
    run_traffic(3 * ROUND);
    if (old_stream.departed == old_departed || new_stream.departed == new_departed)
      fail($sformatf("after the move client %0d sent %0d blocks and client %0d sent %0d", old_owner,
                     old_stream.departed - old_departed, new_owner, new_stream.departed - new_departed));
    if (moved_new_sent == 0)
      fail($sformatf("client %0d never used sub-slot %0d after the move", new_owner, moved));
    drain_and_check(1, 1);
    moved_watch = 0;
    $display("moved sub-slot %0d: %0d blocks of client %0d sent there, %0d of client %0d; %0d blocks of client %0d delivered as %0d",
             moved, moved_new_sent, new_owner, moved_old_sent, old_owner, moved_misdelivered, old_owner, new_owner);
    if (moved_old_sent != 0 || moved_misdelivered != 0)
      fail($sformatf("client %0d blocks sent in the moved sub-slot %0d, %0d delivered as client %0d", old_owner,
                     moved_old_sent, moved_misdelivered, new_owner));
    $display("after the move client %0d skipped %0d blocks and client %0d skipped %0d on receive before lock",
             old_owner, old_stream.acquisition_skips - old_skips, new_owner, new_stream.acquisition_skips - new_skips);
    if (!old_stream.rx_synced || !new_stream.rx_synced)
      fail("a client of the move never delivered again");
    check_delivery_counts();
    report_streams();
  endtask

  // stamps of beats that waited in the staging ring, and stamps held on receive
  typedef struct {
    int slice;
    int client;
    longint delay;
    longint residence;
  } measured_t;

  bit stamp_watch;
  int held_most[MAX_SLICES];
  longint held_most_at[MAX_SLICES];
  int burst_ahead[17];
  int burst_ahead_most;
  measured_t measured[$];

  task automatic watch_stamps(int burst, int slices[$]);
    longint takes[$];
    longint seen_time[MAX_SLICES];
    foreach (slices[i])
      seen_time[slices[i]] = last_measure_time[slices[i]];
    while (stamp_watch) begin
      @(posedge core_clk);

      // beats taken for the burst slice, and the stamps it sends
      if (cli_tx_valid && cli_tx_ready && int'(cli_tx_id[9:7]) == burst) begin
        takes.push_back(now);
        if (takes.size() > 64)
          void'(takes.pop_front());
      end
      if (mtn_tx_valid && mtn_tx_ready && core_rst_n && int'(mtn_tx_chan) == burst)
        for (int half = 0; half < 2; half++) begin
          logic [65:0] block;
          block = mtn_tx_data[66 * half +: 66];
          if (block[1:0] == 2'b10 && block[9:2] == STAMP_TYPE) begin
            longint taken;
            int ahead;
            taken = longint'(32'(block[57:26] - TB_START)) + 1;
            ahead = 0;
            foreach (takes[i])
              if (takes[i] < taken && takes[i] >= taken - 16)
                ahead++;
            burst_ahead[ahead]++;
            if (ahead > burst_ahead_most)
              burst_ahead_most = ahead;
          end
        end

      // stamps waiting for their block or queued with it, as the bench sees them
      if (now % 4 == 0)
        foreach (slices[i]) begin
          int s;
          int held;
          s = slices[i];
          held = rx_marks[s].size();
          foreach (active[k]) begin
            client_stream st;
            st = streams[active[k]];
            if (st.slice == s)
              foreach (st.rx_marked[j])
                held += int'(st.rx_marked[j]);
          end
          if (held > held_most[s]) begin
            held_most[s] = held;
            held_most_at[s] = now;
          end
        end

      // each measurement the bench saw at the client port
      foreach (slices[i]) begin
        int s;
        s = slices[i];
        if (last_measure_time[s] != seen_time[s]) begin
          measured_t m;
          seen_time[s] = last_measure_time[s];
          m.slice = s;
          m.client = last_measure_client[s];
          m.delay = last_measure_delay[s];
          m.residence = last_measure_residence[s];
          measured.push_back(m);
        end
      end
    end
  endtask

  // single-block beats for one slice every period, shared by its clients in proportion to their sub-slots
  bit burst_feed_on;

  task automatic feed_bursts(int slice, int period, int blocks);
    int list[$];
    real share[int];
    int total;
    tx_cal[slice].clients(list);
    total = 0;
    foreach (list[i]) begin
      total += tx_cal[slice].count(list[i]);
      share[list[i]] = 0.0;
    end
    while (burst_feed_on) begin
      foreach (list[i]) begin
        client_stream st;
        st = streams[gid(slice, list[i])];
        share[list[i]] += real'(blocks) * tx_cal[slice].count(list[i]) / total;
        while (share[list[i]] >= 1.0) begin
          st.backlog++;
          share[list[i]] -= 1.0;
        end
      end
      wait_core_cycles(period);
    end
  endtask

  // eight stamp sub-slots; one slice takes 16-beat bursts on top of paced traffic, another runs saturated
  task automatic test_stamp_keep();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int group[$];
    int rounds;
    longint checked;
    longint longest;
    int matched[MAX_SLICES][int];
    int burst;
    int saturated;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 4;
    if (!$value$plusargs("burst_slice=%d", burst))
      burst = 0;
    if (!$value$plusargs("saturated_slice=%d", saturated))
      saturated = 3;
    far.transit = 300;
    group = '{burst, saturated};
    counts = '{3, 12, 40, 100, 160};
    foreach (group[g]) begin
      automatic int s = group[g];
      ids = '{5 + s, 30, 62, 97, 120 - s};
      standard_calendar(s, 8, ids, counts);
      target[s] = TX_RES_SATURATED + far.transit + RX_GOAL;
      // a target residence above 1,500 cycles, so that stamps are held that long before their blocks are read
      residence_goal[s] = RX_GOAL + 150;
    end
    configure(target);
    foreach (group[g]) begin
      int list[$];
      tx_cal[group[g]].clients(list);
      foreach (list[j]) begin
        client_stream st;
        if (g == 0)
          st = add_stream(group[g], list[j], SRC_PACED, 0.55);
        else begin
          st = add_stream(group[g], list[j], SRC_PACED, 1.01);
          st.backlog = 2 * st.subslots;
          st.allowance_cap = 16.0;
        end
      end
    end
    allow_tx_drops = 1;
    two_pct = 20;
    burst_feed_on = 1;
    fork
      feed_bursts(group[0], 400, 16);
    join_none
    foreach (held_most[s]) begin
      held_most[s] = 0;
      held_most_at[s] = 0;
    end
    foreach (burst_ahead[i])
      burst_ahead[i] = 0;
    burst_ahead_most = 0;
    measured.delete();
    stamp_watch = 1;
    fork
      watch_stamps(group[0], group);
    join_none
    traffic_on = 1;
    wait_core_cycles(3 * ROUND);
    calibrate_targets(target, 2 * ROUND);
    set_strict_after(ROUND);
    ready_high_cycles = 0;
    ready_offered_cycles = 0;
    polling = 1;
    fork
      poll_delays(group);
      begin
        wait_core_cycles(rounds * ROUND);
        polling = 0;
      end
    join
    $display("cli_tx_ready duty %0.3f with 16-beat bursts to slice %0d", real'(ready_high_cycles) /
             real'(ready_offered_cycles), group[0]);
    burst_feed_on = 0;
    drain_and_check(1, 1);
    stamp_watch = 0;
    check_delivery_counts();

    // transmit: every stamp matched its block's take time in the channel check; how deep in a burst they were
    checked = 0;
    foreach (burst_ahead[i])
      checked += burst_ahead[i];
    $display("slice %0d: %0d stamps checked against the take time, %0d with 8 or more beats taken in the 16 cycles before theirs, at most %0d",
             group[0], checked, checked - burst_ahead[0] - burst_ahead[1] - burst_ahead[2] - burst_ahead[3]
             - burst_ahead[4] - burst_ahead[5] - burst_ahead[6] - burst_ahead[7], burst_ahead_most);
    if (burst_ahead_most < 8)
      fail($sformatf("slice %0d: no stamp of a beat deep in a burst was checked", group[0]));

    // receive: every delay read back matches a marked block, whose receive residence is known
    longest = 0;
    foreach (readbacks[i]) begin
      foreach (measured[j])
        if (measured[j].slice == readbacks[i].slice && measured[j].client == readbacks[i].client
            && readbacks[i].delay <= measured[j].delay && readbacks[i].delay >= measured[j].delay - 120) begin
          if (measured[j].residence > longest)
            longest = measured[j].residence;
          if (!matched[readbacks[i].slice].exists(readbacks[i].client))
            matched[readbacks[i].slice][readbacks[i].client] = 0;
          matched[readbacks[i].slice][readbacks[i].client]++;
          break;
        end
    end
    foreach (group[g]) begin
      automatic int s = group[g];
      int list[$];
      tx_cal[s].clients(list);
      foreach (list[j]) begin
        client_stream st;
        st = streams[gid(s, list[j])];
        $display("client %0d.%0d: %0d stamps sent, %0d marked blocks read out, %0d delays read back",
                 s, list[j], st.stamps_sent, marked_delays[s].exists(list[j]) ? marked_delays[s][list[j]].size() : 0,
                 matched[s].exists(list[j]) ? matched[s][list[j]] : 0);
      end
      $display("slice %0d: at most %0d stamps waiting or queued at once (cycle %0d)", s, held_most[s],
               held_most_at[s]);
    end
    $display("longest receive residence of a block whose delay was read back: %0d cycles", longest);
    if (longest < 1500)
      fail($sformatf("no delay read back for a block that waited 1,500 cycles or more on receive (longest %0d)",
                     longest));
    judge_readbacks();
    report_streams();

    // with K = 8 a stamp may need its mark slot for up to two rounds
    foreach (group[g]) begin
      logic [31:0] drops;
      reg_read(group[g], 'h00C, drops);
      if (drops != 0)
        fail($sformatf("slice %0d MARK_DROPS %0d with 8 stamp sub-slots; up to %0d stamps were waiting or queued at once against 8 mark slots",
                       group[g], drops, held_most[group[g]]));
    end
  endtask
