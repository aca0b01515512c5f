  // beats of each slice on mtn_tx against the pace of 5 blocks per 34 cycles, in fifths of a cycle
  localparam int PACE_SLACK = 48;
  localparam int PACE_CLIENT = 20;

  bit pace_watch;
  longint pace_origin[MAX_SLICES];
  longint pace_beats[MAX_SLICES];
  longint pace_low[MAX_SLICES];
  longint pace_high[MAX_SLICES];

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
      if (pace_beats[chan] == 0 || lag > pace_high[chan])
        pace_high[chan] = lag;
      pace_beats[chan]++;
    end

  task automatic pace_start();
    for (int s = 0; s < MAX_SLICES; s++)
      pace_beats[s] = 0;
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
