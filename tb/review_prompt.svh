  // receive residence of the watched clients' blocks, the first delivered since the watch began and the
  // oldest of those after it
  bit prompt_watch;
  bit prompt_keys[int];
  longint prompt_arrival[int][int unsigned];
  longint prompt_first[int];
  longint prompt_later[int];
  int prompt_count[int];

  // a start block is claimed once it is 81 pairs old, or at its next sweep visit when the hold is taken, and the
  // blocks after a start lie at most a sweep period above 81 pairs, both with room for the pipelines and the
  // readout's service in a lightly loaded slice
  localparam int PROMPT_AGE_LIMIT = 1102 + 100;
  localparam int VISIT_AGE_LIMIT = 1102 + 1024 + 100;

  always @(posedge core_clk)
    if (prompt_watch && core_rst_n) begin
      if (mtn_rx_valid && mtn_rx_ready)
        for (int h = 0; h < 2; h++) begin
          int bslice;
          int bclient;
          int unsigned seq;
          if (decode_block(mtn_rx_data[66 * h +: 66], bslice, bclient, seq) && prompt_keys.exists(gid(bslice, bclient)))
            prompt_arrival[gid(bslice, bclient)][seq] = now;
        end
      if (cli_rx_valid && cli_rx_ready)
        for (int h = 0; h < 1 + int'(cli_rx_two); h++) begin
          int bslice;
          int bclient;
          int unsigned seq;
          int key;
          longint residence;
          key = gid(int'(cli_rx_id[9:7]), int'(cli_rx_id[6:0]));
          if (prompt_keys.exists(key) && decode_block(cli_rx_data[66 * h +: 66], bslice, bclient, seq)
              && prompt_arrival[key].exists(seq)) begin
            residence = now - prompt_arrival[key][seq];
            prompt_arrival[key].delete(seq);
            if (prompt_count[key] == 0)
              prompt_first[key] = residence;
            else if (residence > prompt_later[key])
              prompt_later[key] = residence;
            prompt_count[key]++;
          end
        end
    end

  function automatic void prompt_begin(int key);
    prompt_keys[key] = 1;
    prompt_arrival[key].delete();
    prompt_first[key] = 0;
    prompt_later[key] = 0;
    prompt_count[key] = 0;
  endfunction

  // each watched client's start and later blocks against the limits; returns the starts within the prompt limit
  function automatic int prompt_judge(string label, int keys[$]);
    int prompt;
    prompt = 0;
    foreach (keys[i]) begin
      int key;
      key = keys[i];
      if (prompt_count[key] < 2) begin
        fail($sformatf("rx_prompt_start: %s client %0d.%0d delivered %0d blocks", label, key / 128, key % 128,
                       prompt_count[key]));
        continue;
      end
      $display("rx_prompt_start: %s client %0d.%0d started on a block %0d cycles old, the %0d blocks after it at most %0d",
               label, key / 128, key % 128, prompt_first[key], prompt_count[key] - 1, prompt_later[key]);
      if (prompt_first[key] <= PROMPT_AGE_LIMIT)
        prompt++;
      if (prompt_first[key] > VISIT_AGE_LIMIT)
        fail($sformatf("rx_prompt_start: %s client %0d.%0d started on a block %0d cycles old, more than %0d", label,
                       key / 128, key % 128, prompt_first[key], VISIT_AGE_LIMIT));
      if (prompt_later[key] > VISIT_AGE_LIMIT)
        fail($sformatf("rx_prompt_start: %s client %0d.%0d delivered a block %0d cycles old after its start, more than %0d",
                       label, key / 128, key % 128, prompt_later[key], VISIT_AGE_LIMIT));
    end
    return prompt;
  endfunction

  // Slice 2 with clients of 3, 16, 40 and 100 sub-slots and no stamp sub-slots, so that no measurement moves the
  // readout. All four start together after the power-up, so that their first blocks contend for the hold, and
  // then the clients of 3 and 100 sub-slots are re-initialized in turn while the far end keeps sending, each
  // starting alone.
  task automatic test_rx_prompt_start();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int keys[$];
    int slice;
    int prompt;
    slice = 2;
    far.transit = 300;
    ids = '{20, 21, 22, 23};
    counts = '{3, 16, 40, 100};
    standard_calendar(slice, 0, ids, counts);
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    foreach (ids[i]) begin
      void'(add_stream(slice, ids[i], SRC_PACED, 0.9));
      keys.push_back(gid(slice, ids[i]));
      prompt_begin(keys[i]);
    end
    two_pct = 30;
    allow_tx_drops = 0;
    set_strict_after(0);
    prompt_watch = 1;
    run_traffic(3 * ROUND);
    prompt = prompt_judge("first start", keys);
    if (prompt == 0)
      fail($sformatf("rx_prompt_start: none of %0d clients started together within %0d cycles, the hold serves one",
                     keys.size(), PROMPT_AGE_LIMIT));

    foreach (ids[i])
      if (counts[i] == 3 || counts[i] == 100) begin
        client_stream st;
        longint written;
        longint ended;
        int one[$];
        st = streams[keys[i]];
        st.kind = SRC_OFF;
        wait_core_cycles(100);
        reg_write(slice, 'h003, ids[i]);
        written = now;
        wait_core_cycles(200);
        prompt_begin(keys[i]);
        st.rx_restart();
        st.strict_delivered = 0;
        set_strict_after(0);
        wait_walk_end(slice, written, ended);
        st.tx_any = 0;
        st.allowance = 0.0;
        st.kind = SRC_PACED;
        run_traffic(3 * ROUND);
        one = '{keys[i]};
        if (prompt_judge("REINIT", one) != 1)
          fail($sformatf("rx_prompt_start: client %0d.%0d started on a block %0d cycles old after its REINIT, more than %0d",
                         slice, ids[i], prompt_first[keys[i]], PROMPT_AGE_LIMIT));
      end
    prompt_watch = 0;
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask
