  // Client 40 at sub-slots 0, 160 and 320 of slice 2 among four clients sent below their rate. The client is
  // re-initialized, and the dry move at its first sub-slot after the walk's final write loads its write position.
  // mtn_tx_ready is held at 0 for 1,000 cycles from about 20 cycles after that sub-slot has left, so the scheduler
  // stops with the passed sub-slot inside its behind window. A burst of the client's queue depth is offered as
  // soon as STATUS[1] is seen to fall, and all three blocks must leave, in order.
  localparam int STALL_SLICE = 2;
  localparam int STALL_CLIENT = 40;
  localparam int STALL_AFTER = 20;
  localparam int STALL_CYCLES = 1000;

  longint stall_released;
  bit stall_busy_seen;

  // STATUS polled on the fast APB clock from before the load until the walk has ended, and the burst offered then
  task automatic burst_at_release(int slice, client_stream st, longint written, int blocks);
    logic [31:0] value;
    apb_fast = 1;
    stall_busy_seen = 0;
    do begin
      reg_read(slice, 'h000, value);
      stall_busy_seen |= value[1];
      if (now - written > 3 * ROUND) begin
        fail($sformatf("reinit_stall: slice %0d REINIT never finished", slice));
        break;
      end
    end while (value[1]);
    apb_fast = 0;
    stall_released = now;
    st.rx_restart();
    st.strict_delivered = 0;
    st.tx_any = 0;
    st.rate = 0.0;
    st.allowance = 0.0;
    st.backlog = blocks;
    st.kind = SRC_PACED;
    set_strict_after(2 * ROUND);
  endtask

  task automatic test_reinit_stall();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int slice;
    int client;
    int stall;
    int passed;
    int unsigned first;
    longint written;
    longint left;
    longint stall_start;
    longint departed;
    logic [31:0] drops_from;
    logic [31:0] drops;
    client_stream st;
    if (!$value$plusargs("stall_after=%d", stall))
      stall = STALL_AFTER;
    slice = STALL_SLICE;
    client = STALL_CLIENT;
    far.transit = 200;
    ids = '{client, 13, 27, 58, 91};
    counts = '{3, 12, 30, 60, 120};
    standard_calendar(slice, 4, ids, counts);
    if (tx_cal[slice].owner[0] != client || tx_cal[slice].owner[160] != client || tx_cal[slice].owner[320] != client)
      fail($sformatf("slice %0d: client %0d is not at sub-slots 0, 160 and 320", slice, client));
    target[slice] = TX_RES_PACED + far.transit + RX_GOAL;
    configure(target);
    st = add_stream(slice, client, SRC_PACED, 0.9);
    void'(add_stream(slice, 13, SRC_PACED, 0.8));
    void'(add_stream(slice, 27, SRC_PACED, 0.7));
    void'(add_stream(slice, 58, SRC_PACED, 0.8));
    void'(add_stream(slice, 91, SRC_PACED, 0.6));
    two_pct = 40;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    run_traffic(2 * ROUND);
    drain_client(slice, client);

    // written at pair 10, the walk's final write comes near pair 98 and the load at sub-slot 320
    wait_pair(slice, 10);
    reg_write(slice, 'h003, client);
    written = now;
    while (now < written + ROUND + 1500)
      @(posedge core_clk);
    reg_read(slice, 'h006, drops_from);
    departed = st.departed;
    fork
      burst_at_release(slice, st, written, 3);
    join_none
    passed = first_at(tx_cal[slice], client, 2 * tx_mon[slice].pair + 2);
    wait_pair(slice, passed / 2);
    left = now;
    first = st.next_seq;
    wait_core_cycles(stall);
    mtn_ready_pct = 0;
    stall_start = now;
    wait_core_cycles(STALL_CYCLES);
    mtn_ready_pct = 100;

    while (stall_released == 0 && !failed)
      @(posedge core_clk);
    $display("reinit_stall: sub-slot %0d left %0d cycles after REINIT, mtn_tx_ready held at 0 from %0d cycles later for %0d, STATUS[1] fell %0d cycles after the stall began",
             passed, left - written, stall_start - left, STALL_CYCLES, stall_released - stall_start);
    if (!stall_busy_seen || stall_released <= stall_start)
      fail("reinit_stall: STATUS[1] fell before the stall began, so the case was not reached");
    else if (stall_released > stall_start + STALL_CYCLES + ROUND / 4)
      fail($sformatf("reinit_stall: STATUS[1] fell %0d cycles after the stall began, so the position was not loaded at sub-slot %0d",
                     stall_released - stall_start, passed));
    fork
      watch_first_departures(slice, client, first, 3, "reinit_stall");
    join_none
    while (st.departed < departed + 3 && now < stall_released + 2 * ROUND)
      @(posedge core_clk);
    reg_read(slice, 'h006, drops);
    $display("reinit_stall: client %0d.%0d sent %0d of the 3 blocks of its burst, TX_FULL_DROPS %0d -> %0d", slice,
             client, st.departed - departed, drops_from, drops);
    if (st.departed != departed + 3 || drops != drops_from)
      fail($sformatf("reinit_stall: client %0d.%0d sent %0d of the 3 blocks offered as STATUS[1] fell, %0d dropped",
                     slice, client, st.departed - departed, drops - drops_from));

    st.rate = 0.9 * st.subslots / real'(ROUND);
    run_traffic(2 * ROUND);
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask
