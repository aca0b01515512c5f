  // residence of client blocks, from cli_tx to mtn_tx and from mtn_rx to cli_rx
  typedef struct {
    longint low;
    longint high;
    longint sum;
    longint count;
  } span_t;

  bit residence_watch;
  longint residence_taken[longint];
  longint residence_arrived[longint];
  span_t transmit_spans[int];
  span_t receive_spans[int];

  function automatic span_t widen(span_t span, longint value);
    if (span.count == 0 || value < span.low)
      span.low = value;
    if (span.count == 0 || value > span.high)
      span.high = value;
    span.sum += value;
    span.count++;
    return span;
  endfunction

  function automatic longint block_key(logic [65:0] block, output int key);
    int bslice;
    int bclient;
    int unsigned seq;
    key = -1;
    if (!decode_block(block, bslice, bclient, seq))
      return -1;
    key = gid(bslice, bclient);
    return (longint'(key) << 32) | longint'(seq);
  endfunction

  function automatic void note_residence(ref span_t spans[int], input int key, input longint value);
    span_t span;
    span = spans.exists(key) ? spans[key] : '{0, 0, 0, 0};
    spans[key] = widen(span, value);
  endfunction

  always @(posedge core_clk)
    if (residence_watch && core_rst_n) begin
      int key;
      longint block;
      if (cli_tx_valid && cli_tx_ready)
        for (int h = 0; h < 2; h++) begin
          block = block_key(cli_tx_data[66 * h +: 66], key);
          if (block >= 0 && (h == 0 || cli_tx_two))
            residence_taken[block] = now;
        end
      if (mtn_tx_valid && mtn_tx_ready)
        for (int h = 0; h < 2; h++) begin
          block = block_key(mtn_tx_data[66 * h +: 66], key);
          if (block >= 0 && residence_taken.exists(block)) begin
            note_residence(transmit_spans, key, now - residence_taken[block]);
            residence_taken.delete(block);
          end
        end
      if (mtn_rx_valid && mtn_rx_ready)
        for (int h = 0; h < 2; h++) begin
          block = block_key(mtn_rx_data[66 * h +: 66], key);
          if (block >= 0)
            residence_arrived[block] = now;
        end
      if (cli_rx_valid && cli_rx_ready)
        for (int h = 0; h < 2; h++) begin
          block = block_key(cli_rx_data[66 * h +: 66], key);
          if (block >= 0 && (h == 0 || cli_rx_two) && residence_arrived.exists(block)) begin
            note_residence(receive_spans, key, now - residence_arrived[block]);
            residence_arrived.delete(block);
          end
        end
    end

  function automatic void report_residence(int slice, int client);
    string text;
    text = $sformatf("client %0d.%0d residence", slice, client);
    if (transmit_spans.exists(gid(slice, client)))
      text = {text, $sformatf(", transmit %0d to %0d (mean %0d, %0d blocks)", transmit_spans[gid(slice, client)].low,
                              transmit_spans[gid(slice, client)].high,
                              transmit_spans[gid(slice, client)].sum / transmit_spans[gid(slice, client)].count,
                              transmit_spans[gid(slice, client)].count)};
    if (receive_spans.exists(gid(slice, client)))
      text = {text, $sformatf(", receive %0d to %0d (mean %0d, %0d blocks)", receive_spans[gid(slice, client)].low,
                              receive_spans[gid(slice, client)].high,
                              receive_spans[gid(slice, client)].sum / receive_spans[gid(slice, client)].count,
                              receive_spans[gid(slice, client)].count)};
    $display("%s", text);
  endfunction

  // measured delays of a client's marked blocks read out from a given index on, against the slice's target
  function automatic void report_delays(int slice, int client, int from, int target);
    longint low;
    longint high;
    longint sum;
    int count;
    count = 0;
    sum = 0;
    if (marked_delays[slice].exists(client))
      for (int i = from; i < marked_delays[slice][client].size(); i++) begin
        longint delay;
        delay = marked_delays[slice][client][i];
        if (count == 0 || delay < low)
          low = delay;
        if (count == 0 || delay > high)
          high = delay;
        sum += delay;
        count++;
      end
    if (count == 0)
      $display("client %0d.%0d: no marked block read out after acquisition", slice, client);
    else
      $display("client %0d.%0d: %0d delays after acquisition, %0d to %0d, mean error %0d against target %0d", slice,
               client, count, low, high, sum / count - target, target);
  endfunction

  function automatic int marked_count(int slice, int client);
    return marked_delays[slice].exists(client) ? marked_delays[slice][client].size() : 0;
  endfunction

  task automatic wait_pair(int slice, int pair);
    while (tx_mon[slice].pair != pair)
      @(posedge core_clk);
  endtask

  // one block for a client each time the slice's mtn_tx reaches one of the given pairs
  bit feeding;

  task automatic feed_at_pairs(int slice, client_stream st, int pairs[$]);
    bit due[PAIRS];
    int seen;
    foreach (pairs[i])
      due[(pairs[i] + PAIRS) % PAIRS] = 1;
    seen = tx_mon[slice].pair;
    while (feeding) begin
      @(posedge core_clk);
      while (seen != tx_mon[slice].pair) begin
        seen = (seen + 1) % PAIRS;
        if (due[seen])
          st.backlog++;
      end
    end
  endtask

  // pairs after a departure at which the next block of a full queue is sent, and before a sub-slot at which a
  // block is sent to leave in it; the first keeps the write position clear of the 16 sub-slots behind read_ptr
  localparam int FOLLOW_PAIRS = 10;
  localparam int LEAD_PAIRS = 20;

  task automatic test_tx_wait();
    int target[MAX_SLICES];
    int group[$];
    int slice;
    int queued_from;
    int prompt_from;
    int burst_pair;
    int burst_blocks;
    int rounds;
    int shift;
    client_stream queued;
    client_stream prompt;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 10;
    slice = 4;
    group = '{slice};
    far.transit = 300;

    // client 40 at sub-slots 0, 160 and 320, client 41 at 80, 240 and 400; the stamps at 210 and 390 lie
    // between the write and the departure of a block of client 41, so that client gets measurements too
    tx_cal[slice].clear();
    tx_cal[slice].place_stamps(8, 30);
    for (int j = 0; j < 3; j++) begin
      tx_cal[slice].owner[160 * j] = 40;
      tx_cal[slice].owner[80 + 160 * j] = 41;
    end
    tx_cal[slice].build_links();
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
    if (!$value$plusargs("target_shift=%d", shift))
      shift = 0;
    target[slice] = (TX_RES_SATURATED + TX_RES_PACED) / 2 + far.transit + RX_GOAL + shift;
    configure(target);
    queued = add_stream(slice, 40, SRC_PACED, 0.0);
    prompt = add_stream(slice, 41, SRC_PACED, 0.0);
    two_pct = 30;
    allow_tx_drops = 0;
    traffic_on = 1;

    // client 40 sends three blocks 20 sub-slots after its sub-slot 0 has left, then one as each of its sub-slots
    // leaves, so its queue stays full; client 41 sends each block 40 sub-slots before the sub-slot it leaves in
    if (!$value$plusargs("burst_pair=%d", burst_pair))
      burst_pair = FOLLOW_PAIRS;
    if (!$value$plusargs("burst_blocks=%d", burst_blocks))
      burst_blocks = 3;
    feeding = 1;
    fork
      begin
        wait_pair(slice, burst_pair);
        queued.backlog = burst_blocks;
        wait_pair(slice, 80);
        feed_at_pairs(slice, queued, '{FOLLOW_PAIRS, 80 + FOLLOW_PAIRS, 160 + FOLLOW_PAIRS});
      end
      feed_at_pairs(slice, prompt, '{40 - LEAD_PAIRS, 120 - LEAD_PAIRS, 200 - LEAD_PAIRS});
    join_none

    // one target for the slice, calibrated once both clients have had marked blocks read out
    wait_core_cycles(2 * ROUND);
    calibrate_targets(target, 3 * ROUND);
    if (shift != 0) begin
      target[slice] += shift;
      reg_write(slice, 'h001, target[slice]);
    end
    set_strict_after(ROUND);
    wait_core_cycles(ROUND);
    residence_watch = 1;
    queued_from = marked_count(slice, 40);
    prompt_from = marked_count(slice, 41);
    polling = 1;
    fork
      poll_delays(group);
      begin
        wait_core_cycles(rounds * ROUND);
        polling = 0;
      end
    join
    feeding = 0;
    residence_watch = 0;
    drain_and_check(1, 1);
    check_delivery_counts();
    judge_readbacks();
    report_streams();
    report_residence(slice, 40);
    report_residence(slice, 41);
    report_delays(slice, 40, queued_from, target[slice]);
    report_delays(slice, 41, prompt_from, target[slice]);

    // the case needs client 40's blocks to wait most of a round and client 41's almost nothing
    if (!transmit_spans.exists(gid(slice, 40)) || transmit_spans[gid(slice, 40)].low < burst_blocks * ROUND / 3 - 400)
      fail($sformatf("client %0d.40 waited less than %0d cycles on transmit, so its queue drained", slice,
                     burst_blocks * ROUND / 3 - 400));
    if (!transmit_spans.exists(gid(slice, 41)) || transmit_spans[gid(slice, 41)].high > 600)
      fail($sformatf("client %0d.41 waited more than 600 cycles on transmit", slice));
  endtask

  // paced traffic broken by pauses, so that fillers follow the last blocks before each
  task automatic pause_and_resume(client_stream st, int pauses[$], int running);
    foreach (pauses[i]) begin
      st.kind = SRC_OFF;
      wait_core_cycles(pauses[i]);
      st.allowance = 0.0;
      st.kind = SRC_PACED;
      wait_core_cycles(running);
    end
  endtask

  // with about 600 cycles of transmit residence this goal holds the readout some 100 sub-slots behind the
  // extractor, less than a gap of 160
  localparam int RX_GOAL_CLOSE = 1000;

  task automatic test_rx_pass();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int group[$];
    int paused[$];
    int pauses[$];
    int reversed[$];
    int close_goal;
    if (!$value$plusargs("close_goal=%d", close_goal))
      close_goal = RX_GOAL_CLOSE;
    far.transit = 300;

    // slices 1 and 3: a client at sub-slots 0, 160 and 320 beside one of 12 sub-slots; slice 3 keeps its readout
    // close behind the extractor
    group = '{1, 3};
    paused = '{5, 31};
    foreach (group[g]) begin
      automatic int s = group[g];
      tx_cal[s].clear();
      tx_cal[s].place_stamps(4, 100);
      for (int j = 0; j < 3; j++)
        tx_cal[s].owner[160 * j] = paused[g];
      ids = '{paused[g] + 1};
      counts = '{12};
      tx_cal[s].fill(ids, counts);
      rx_cal[s].copy_from(tx_cal[s]);
      configured[s] = 1;
    end
    target[1] = TX_RES_PACED + far.transit + RX_GOAL;
    target[3] = TX_RES_PACED + far.transit + close_goal;

    // slice 2: sixteen clients at 90% load from the start, sharing one stamp sub-slot
    ids = '{21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36};
    counts = '{3, 3, 3, 4, 4, 5, 6, 7, 8, 10, 12, 16, 20, 24, 32, 48};
    standard_calendar(2, 1, ids, counts);
    target[2] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    foreach (group[g]) begin
      void'(add_stream(group[g], paused[g], SRC_PACED, 0.95));
      void'(add_stream(group[g], paused[g] + 1, SRC_PACED, 0.8));
    end
    foreach (ids[i])
      void'(add_stream(2, ids[i], SRC_PACED, 0.9));
    two_pct = 30;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    run_traffic(2 * ROUND);

    // pauses of one to four gaps, each followed by a round and a half of traffic
    pauses = '{1200, 2400, 3600, 1700, 4500, 2900};
    reversed = pauses;
    reversed.reverse();
    residence_watch = 1;
    group.push_back(2);
    polling = 1;
    fork
      poll_delays(group);
      begin
        fork
          pause_and_resume(streams[gid(1, 5)], pauses, ROUND + ROUND / 2);
          pause_and_resume(streams[gid(3, 31)], reversed, ROUND + ROUND / 2);
        join
        polling = 0;
      end
    join
    residence_watch = 0;
    drain_and_check(1, 1);
    check_delivery_counts();
    judge_readbacks();
    report_streams();
    report_residence(1, 5);
    report_residence(3, 31);
    report_residence(2, 21);
    report_residence(2, 36);

    // the close configuration must hold the readout less than a gap (a third of a round) behind the extractor
    if (!receive_spans.exists(gid(3, 31)) || receive_spans[gid(3, 31)].sum / receive_spans[gid(3, 31)].count >= ROUND / 3)
      fail("client 3.31 read out a gap or more behind the extractor on average, so the close configuration was not reached");
  endtask
