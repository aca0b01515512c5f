  // blocks fed this many pairs before the sub-slot they leave in, so that each client sends one block in every
  // sub-slot from its start on
  localparam int START_LEAD_PAIRS = 10;

  // feeding of one client from a given sub-slot of the first round on
  task automatic feed_from(int slice, int client, int first);
    client_stream st;
    int key;
    st = streams[gid(slice, client)];
    key = gid(slice, client);
    feed_schedule[key] = '{};
    for (int s = 0; s < SUBSLOTS; s++)
      if (tx_cal[slice].owner[s] == client)
        feed_schedule[key].push_back(s / 2 - START_LEAD_PAIRS);
    while (tx_mon[slice].rounds < 2)
      @(posedge core_clk);
    wait_pair(slice, (first / 2 - START_LEAD_PAIRS - 1 + PAIRS) % PAIRS);
    $display("client %0d.%0d starts with sub-slot %0d of round %0d", slice, client, first, tx_mon[slice].rounds);
    feed_scheduled(slice, st);
  endtask

  // Slice 0 with twelve clients of 20 sub-slots, client 63 + o at sub-slots o + 24 j (o odd), each started by
  // the far end at its own point of the first round and then sent a block in every sub-slot. Every block from
  // each client's first must reach cli_rx, in order.
  task automatic test_rx_start();
    int target[MAX_SLICES];
    int slice;
    longint skips;
    longint disorder;
    slice = 0;
    far.transit = 300;
    tx_cal[slice].clear();
    for (int k = 0; k < 12; k++)
      for (int j = 0; j < 20; j++)
        tx_cal[slice].owner[2 * k + 1 + 24 * j] = 64 + 2 * k;
    tx_cal[slice].build_links();
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);

    for (int k = 0; k < 12; k++)
      void'(add_stream(slice, 64 + 2 * k, SRC_PACED, 0.0));
    two_pct = 0;
    allow_tx_drops = 0;
    set_strict_after(0);
    traffic_on = 1;
    feeding = 1;
    for (int k = 0; k < 12; k++) begin
      automatic int client = 64 + 2 * k;
      automatic int first = 2 * k + 1 + 24 * ((5 * k + 1) % 20);
      fork
        feed_from(slice, client, first);
      join_none
    end
    wait_core_cycles(6 * ROUND);
    feeding = 0;
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();

    skips = 0;
    disorder = 0;
    foreach (streams[k]) begin
      client_stream st;
      st = streams[k];
      if (st.acquisition_skips != 0 || st.acquisition_disorder != 0)
        $display("rx_start: client %0d.%0d lost %0d blocks before its first delivery and had %0d out of order",
                 st.slice, st.client, st.acquisition_skips, st.acquisition_disorder);
      skips += st.acquisition_skips;
      disorder += st.acquisition_disorder;
      if (st.delivered == 0)
        fail($sformatf("rx_start: client %0d.%0d delivered nothing", st.slice, st.client));
    end
    if (skips != 0 || disorder != 0)
      fail($sformatf("rx_start: %0d blocks lost at the clients' starts and %0d out of order, none may be", skips,
                     disorder));
  endtask

  // the first block delivered after a REINIT, and its receive residence
  bit restart_watch;
  int restart_key;
  longint restart_arrival[int unsigned];
  bit restart_seen;
  int unsigned restart_seq;
  longint restart_residence;

  always @(posedge core_clk)
    if (restart_watch && core_rst_n) begin
      if (mtn_rx_valid && mtn_rx_ready)
        for (int h = 0; h < 2; h++) begin
          int bslice;
          int bclient;
          int unsigned seq;
          if (decode_block(mtn_rx_data[66 * h +: 66], bslice, bclient, seq) && gid(bslice, bclient) == restart_key)
            restart_arrival[seq] = now;
        end
      if (cli_rx_valid && cli_rx_ready && !restart_seen && gid(int'(cli_rx_id[9:7]), int'(cli_rx_id[6:0])) == restart_key)
        begin
          int bslice;
          int bclient;
          int unsigned seq;
          if (decode_block(cli_rx_data[65:0], bslice, bclient, seq) && restart_arrival.exists(seq)) begin
            restart_seen = 1;
            restart_seq = seq;
            restart_residence = now - restart_arrival[seq];
          end
        end
    end

  // the readout claims the start block once it is 81 pairs old, with room for the pipelines and the readout's
  // service in a lightly loaded slice
  localparam int START_AGE_LIMIT = 1102 + 100;

  // REINIT of a client whose blocks still arrive, the far end's transit holding them back for more than a round
  task automatic reinit_with_arrivals(int slice, int client);
    client_stream st;
    longint written;
    longint ended;
    st = streams[gid(slice, client)];
    restart_key = gid(slice, client);
    restart_arrival.delete();
    restart_seen = 0;
    st.kind = SRC_OFF;
    wait_core_cycles(100);
    reg_write(slice, 'h003, client);
    written = now;

    // blocks already read out leave the egress first; the rest that arrive while the walk runs are lost
    wait_core_cycles(200);
    restart_watch = 1;
    st.rx_restart();
    st.strict_delivered = 0;
    set_strict_after(0);
    wait_walk_end(slice, written, ended);
    st.tx_any = 0;
    st.allowance = 0.0;
    st.kind = SRC_PACED;
    $display("rx_reinit_start: REINIT of client %0d.%0d ended %0d cycles after the write", slice, client,
             ended - written);
    while (!restart_seen && !failed && now < ended + far.transit + 3 * ROUND)
      @(posedge core_clk);
    restart_watch = 0;
    if (!restart_seen) begin
      fail($sformatf("rx_reinit_start: client %0d.%0d delivered nothing after its REINIT", slice, client));
      return;
    end
    $display("rx_reinit_start: client %0d.%0d started on seq %0d, %0d cycles after its arrival", slice, client,
             restart_seq, restart_residence);
    if (restart_residence > START_AGE_LIMIT)
      fail($sformatf("rx_reinit_start: client %0d.%0d started on a block %0d cycles old, more than %0d", slice,
                     client, restart_residence, START_AGE_LIMIT));
  endtask

  // Slice 4 with five receiving clients and a transit of 3,800 cycles, so that the blocks a client sent before
  // its REINIT keep arriving into the walk's reading. Three clients are re-initialized in turn.
  task automatic test_rx_reinit_start();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int slice;
    slice = 4;
    far.transit = 3800;
    ids = '{50, 51, 52, 53, 54};
    counts = '{16, 12, 24, 20, 40};
    standard_calendar(slice, 0, ids, counts);
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    foreach (ids[i])
      void'(add_stream(slice, ids[i], SRC_PACED, 0.9));
    two_pct = 30;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    run_traffic(3 * ROUND);
    reinit_with_arrivals(slice, 50);
    run_traffic(2 * ROUND);
    reinit_with_arrivals(slice, 51);
    run_traffic(ROUND + 700);
    reinit_with_arrivals(slice, 53);
    run_traffic(2 * ROUND);
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask

  function automatic longint disorder_count();
    longint disorder;
    disorder = 0;
    foreach (streams[k])
      disorder += streams[k].acquisition_disorder;
    return disorder;
  endfunction

  // Slice 4 with sixteen clients of three sub-slots and a block in every sub-slot. cli_rx_ready is held at 0
  // for 1,700 cycles and more; blocks that pass the readable life may then be lost, but no client may deliver
  // a block older than one it has delivered.
  task automatic test_rx_order();
    int target[MAX_SLICES];
    int slice;
    int stalls[$];
    slice = 4;
    far.transit = 300;
    tx_cal[slice].clear();
    for (int c = 0; c < 16; c++)
      for (int j = 0; j < 3; j++)
        tx_cal[slice].owner[10 * c + 3 + 160 * j] = 16 + c;
    tx_cal[slice].build_links();
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    for (int c = 0; c < 16; c++)
      void'(add_stream(slice, 16 + c, SRC_PACED, 0.0));
    two_pct = 0;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    traffic_on = 1;
    feeding = 1;
    for (int c = 0; c < 16; c++) begin
      automatic int client = 16 + c;
      fork
        feed_from(slice, client, 10 * c + 3);
      join_none
    end
    wait_core_cycles(3 * ROUND);

    // losses are allowed from the first stall on, and order is counted
    foreach (streams[k]) begin
      streams[k].rx_synced = 0;
      streams[k].strict_delivered = 0;
    end
    strict_time = now + 100 * ROUND;
    stalls = '{1700, 2300, 3100, 1900};
    foreach (stalls[i]) begin
      cli_rx_ready_pct = 0;
      wait_core_cycles(stalls[i]);
      cli_rx_ready_pct = 100;
      wait_core_cycles(2 * ROUND + 400 * i);
      foreach (streams[k])
        if (streams[k].acquisition_disorder != 0)
          $display("rx_order: client %0d.%0d delivered %0d blocks out of order", streams[k].slice,
                   streams[k].client, streams[k].acquisition_disorder);
      if (disorder_count() != 0)
        fail($sformatf("rx_order: %0d blocks delivered after a newer block of their client, after a stall of %0d cycles",
                       disorder_count(), stalls[i]));
    end
    strict_time = now;
    wait_core_cycles(2 * ROUND);
    feeding = 0;
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask
