  // one client of 470 sub-slots, and a client of none whose word only the sweep opens
  localparam int TABLE_SLICE = 3;
  localparam int TABLE_BUSY = 9;
  localparam int TABLE_IDLE = 100;
  localparam int TABLE_WORD_WAIT = 32;
  localparam int TABLE_DRAIN_PACE = 12;
  localparam int TABLE_DRAINING_MIN = 50;
  localparam int TABLE_STALL = 700;

  bit table_watch;
  longint table_beats;
  longint table_poll_most;
  longint table_poll_sum;
  longint table_polls;

  // Beats of the busy client on cli_rx are counted by a process that the run forks. A static process here would
  // change the random streams of every other run, because each static process takes its seed in turn.
  task automatic table_count_beats();
    while (table_watch) begin
      @(posedge core_clk);
      if (cli_rx_valid && cli_rx_ready && cli_rx_id == {3'(TABLE_SLICE), 7'(TABLE_BUSY)})
        table_beats++;
    end
  endtask

  // A table read through MEM_CTRL, timed from the completion of its write to the first poll that finds it done.
  // The readout counts as draining the client when its beats left at least once per TABLE_DRAIN_PACE cycles in
  // that time. The client's mean is a two-block beat every 13.9 cycles, so the readout was then working off a
  // backlog, and a beat every 12 cycles needs claims that mostly follow each other at once.
  task automatic table_read(int client, output longint latency, output bit draining);
    logic [31:0] control;
    longint written;
    longint polled;
    reg_write(TABLE_SLICE, 'h010, {15'd0, 1'b0, 8'(client), 5'd0, 3'd6});
    written = now;
    polled = now;
    table_beats = 0;
    do begin
      reg_read(TABLE_SLICE, 'h010, control);
      if (now - polled > table_poll_most)
        table_poll_most = now - polled;
      table_poll_sum += now - polled;
      table_polls++;
      polled = now;
    end while (control[31] && now - written < 4 * ROUND);
    latency = now - written;
    draining = table_beats * TABLE_DRAIN_PACE >= latency;
    if (control[31])
      fail($sformatf("table_wait: MEM_CTRL read of client %0d.%0d still busy after %0d cycles", TABLE_SLICE, client,
                     latency));
  endtask

  task automatic table_stalls(longint stop, int stall);
    while (!failed) begin
      wait_core_cycles(ROUND + $urandom_range(ROUND / 4));
      if (now + stall > stop)
        break;
      cli_rx_ready_pct = 0;
      wait_core_cycles(stall);
      cli_rx_ready_pct = 100;
    end
  endtask

  // The busy client is offered single-block beats at 98% of its rate, so the writer holds its word in runs of
  // beats, and its own blocks return through the far end. The readout drains in back-to-back claims the 147 or so
  // sub-slots that each sweep visit releases, and the backlog of a 700-cycle stall of cli_rx_ready about once a
  // round. Reads of the two clients' words alternate throughout.
  task automatic test_table_wait();
    int target[MAX_SLICES];
    int rounds;
    int stall;
    int slice;
    longint stop;
    longint busy_most;
    longint busy_sum;
    longint idle_most;
    longint idle_sum;
    longint bound;
    int busy_count;
    int idle_count;
    int draining_count;
    int over;
    int over_draining;
    longint busy_latency[$];
    bit busy_draining[$];
    logic [67:0] word;
    client_stream st;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 12;
    if (!$value$plusargs("stall=%d", stall))
      stall = TABLE_STALL;
    slice = TABLE_SLICE;
    far.transit = 300;
    standard_calendar(slice, 8, '{TABLE_BUSY}, '{470});
    target[slice] = TX_RES_SATURATED + far.transit + RX_GOAL;
    configure(target);
    st = add_stream(slice, TABLE_BUSY, SRC_PACED, 0.98);
    two_pct = 0;
    allow_tx_drops = 0;
    set_strict_after(ROUND);
    run_traffic(2 * ROUND);

    table_poll_most = 0;
    table_poll_sum = 0;
    table_polls = 0;
    table_watch = 1;
    stop = now + longint'(rounds) * ROUND;
    fork
      table_count_beats();
      table_stalls(stop, stall);
    join_none
    busy_most = 0;
    busy_sum = 0;
    idle_most = 0;
    idle_sum = 0;
    busy_count = 0;
    idle_count = 0;
    draining_count = 0;
    while (now < stop && !failed) begin
      longint latency;
      bit draining;
      wait_core_cycles($urandom_range(40));
      table_read(TABLE_BUSY, latency, draining);
      busy_latency.push_back(latency);
      busy_draining.push_back(draining);
      busy_count++;
      busy_sum += latency;
      if (latency > busy_most)
        busy_most = latency;
      if (draining)
        draining_count++;
      table_read(TABLE_IDLE, latency, draining);
      idle_count++;
      idle_sum += latency;
      if (latency > idle_most)
        idle_most = latency;
    end
    table_watch = 0;

    // the busy word is loaded on both sides, the idle one never written
    mem_read(slice, 6, TABLE_BUSY, word);
    if (!word[9] || !word[19])
      fail($sformatf("table_wait: client %0d.%0d word %h has a loaded bit clear", slice, TABLE_BUSY, word[63:0]));
    mem_read(slice, 6, TABLE_IDLE, word);
    if (word[63:0] != 0)
      fail($sformatf("table_wait: client %0d.%0d word %h, never written", slice, TABLE_IDLE, word[63:0]));

    // Configuration waits at most 32 cycles for a client's word beyond its wait for the table's port, however busy
    // the client's traffic is. A read of the busy word may therefore take as long as the longest read of the idle
    // word plus those 32 cycles, and one poll period more, because a read is seen done only at the first poll
    // after it ends.
    bound = idle_most + TABLE_WORD_WAIT + table_poll_most;
    over = 0;
    over_draining = 0;
    foreach (busy_latency[i])
      if (busy_latency[i] > bound) begin
        over_draining += busy_draining[i];
        if (over < 8)
          $display("table_wait: read %0d of client %0d.%0d took %0d cycles%s", i, slice, TABLE_BUSY,
                   busy_latency[i], busy_draining[i] ? " while the readout drained it" : "");
        over++;
      end
    $display("table_wait: client %0d.%0d %0d reads (%0d while the readout drained it), longest %0d, mean %0.1f cycles",
             slice, TABLE_BUSY, busy_count, draining_count, busy_most, real'(busy_sum) / real'(busy_count));
    $display("table_wait: client %0d.%0d %0d reads, longest %0d, mean %0.1f cycles", slice, TABLE_IDLE, idle_count,
             idle_most, real'(idle_sum) / real'(idle_count));
    $display("table_wait: poll period longest %0d, mean %0.1f cycles; bound %0d + %0d + %0d = %0d cycles", table_poll_most,
             real'(table_poll_sum) / real'(table_polls), idle_most, TABLE_WORD_WAIT, table_poll_most, bound);
    if (over > 0)
      fail($sformatf("table_wait: %0d of %0d reads of client %0d.%0d (%0d while the readout drained it) took longer than %0d cycles, the longest %0d",
                     over, busy_count, slice, TABLE_BUSY, over_draining, bound, busy_most));
    if (draining_count < TABLE_DRAINING_MIN)
      fail($sformatf("table_wait: only %0d reads of client %0d.%0d while the readout drained it, %0d needed",
                     draining_count, slice, TABLE_BUSY, TABLE_DRAINING_MIN));

    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask
