module tb_dalry;
  import ssm_model::*;

  localparam int APB_TIMEOUT = 4000;
  localparam int MIN_INIT_CYCLES = 256;
  localparam int RX_GOAL = 1400;
  localparam int TX_RES_SATURATED = 3150;
  localparam int TX_RES_PACED = 300;
  localparam int RELEARN_SLACK = 40;
  localparam int WALK_CLIENT = 40;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] tb_time;
  logic cli_tx_valid;
  logic [131:0] cli_tx_data;
  logic [9:0] cli_tx_id;
  logic cli_tx_two;
  logic cli_tx_ready;
  logic cli_rx_valid;
  logic [131:0] cli_rx_data;
  logic [9:0] cli_rx_id;
  logic cli_rx_two;
  logic cli_rx_ready;
  logic mtn_rx_valid;
  logic [131:0] mtn_rx_data;
  logic [2:0] mtn_rx_chan;
  logic mtn_rx_sor;
  logic mtn_rx_ready;
  logic mtn_tx_valid;
  logic [131:0] mtn_tx_data;
  logic [2:0] mtn_tx_chan;
  logic mtn_tx_sor;
  logic mtn_tx_ready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dalry_ssm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tb_time(tb_time),
    .cli_tx_valid(cli_tx_valid),
    .cli_tx_data(cli_tx_data),
    .cli_tx_id(cli_tx_id),
    .cli_tx_two(cli_tx_two),
    .cli_tx_ready(cli_tx_ready),
    .cli_rx_valid(cli_rx_valid),
    .cli_rx_data(cli_rx_data),
    .cli_rx_id(cli_rx_id),
    .cli_rx_two(cli_rx_two),
    .cli_rx_ready(cli_rx_ready),
    .mtn_rx_valid(mtn_rx_valid),
    .mtn_rx_data(mtn_rx_data),
    .mtn_rx_chan(mtn_rx_chan),
    .mtn_rx_sor(mtn_rx_sor),
    .mtn_rx_ready(mtn_rx_ready),
    .mtn_tx_valid(mtn_tx_valid),
    .mtn_tx_data(mtn_tx_data),
    .mtn_tx_chan(mtn_tx_chan),
    .mtn_tx_sor(mtn_tx_sor),
    .mtn_tx_ready(mtn_tx_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  int apb_half_ps;
  longint max_cycles;
  int num_slices;

  // bench state
  longint now;
  bit failed;
  bit finished;
  bit traffic_on;
  bit measuring;
  int two_pct;
  int mtn_ready_pct;
  int cli_rx_ready_pct;
  bit allow_tx_drops;
  bit burst_mode;
  int burst_slice;
  int burst_count;
  longint strict_time;
  longint core_release_time;
  longint core_assert_time;
  bit reset_edges_judged;
  longint ready_return_time;
  bit in_core_reset;
  bit awaiting_ready;
  bit offer_in_reset;
  bit far_keeps_sending;
  longint ready_high_cycles;
  longint ready_offered_cycles;
  longint bad_id_beats;
  int ignore_slice;
  int trace_key;
  int bad_id_to_send;

  bit configured[MAX_SLICES];
  int residence_goal[MAX_SLICES];
  ssm_calendar tx_cal[MAX_SLICES];
  ssm_calendar rx_cal[MAX_SLICES];
  channel_monitor tx_mon[MAX_SLICES];
  channel_monitor rx_mon[MAX_SLICES];
  far_end far;
  client_stream streams[int];
  int active[$];
  int rr_pointer;
  longint offered_counted[MAX_SLICES];
  longint departed_counted[MAX_SLICES];
  longint stamps_received[MAX_SLICES];
  int stamps_arrived[int];
  longint measurements_expected[MAX_SLICES];
  longint unloaded_expected[MAX_SLICES];
  longint marked_delays[MAX_SLICES][int][$];
  longint marked_residences[MAX_SLICES][int][$];
  longint marked_times[MAX_SLICES][int][$];
  int acquire_key;
  longint acquire_times[$];
  longint acquire_residences[$];
  longint measure_anomalies[MAX_SLICES];
  int last_measure_client[MAX_SLICES];
  longint last_measure_delay[MAX_SLICES];
  longint last_measure_residence[MAX_SLICES];
  longint last_measure_time[MAX_SLICES];
  stamp_note_t rx_marks[MAX_SLICES][$];
  longint beats_delivered;
  longint blocks_delivered;
  bit show_residence;
  bit calibrating;
  longint calibration_low[MAX_SLICES];
  longint calibration_high[MAX_SLICES];
  int calibration_samples[MAX_SLICES];
  bit calibration_clients[MAX_SLICES][int];

  // mtn_tx beats of each slice after a core reset release
  localparam int ALIGN_BEATS = 24;
  bit align_watch;
  int align_count[MAX_SLICES];
  longint align_time[MAX_SLICES][ALIGN_BEATS];

  // LAST_DELAY samples, judged once the run has drained
  typedef struct {
    int slice;
    int client;
    longint delay;
    longint seen;
  } readback_t;
  readback_t readbacks[$];
  bit polling;
  int walks_running;

  // stamps moved back in time on their way through the far end, so that delays reach the high bits
  int forge_left[MAX_SLICES];
  bit forge_header[MAX_SLICES];
  logic [31:0] forge_offset[MAX_SLICES];
  bit forge_measured_only[MAX_SLICES];
  int forged_client[MAX_SLICES];
  longint forged_at[MAX_SLICES];

  // failure
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, now);
      $error("%s", reason);
    end
  endfunction

  // tb_time as sampled at the edge of a given bench cycle
  localparam logic [31:0] TB_START = 32'hFFFF_F000;

  function automatic logic [31:0] tb_at(longint cycle);
    return TB_START + 32'(cycle - 1);
  endfunction

  function automatic int gid(int slice, int client);
    return slice * CLIENTS + client;
  endfunction

  function automatic logic [15:0] slice_addr(int slice, int offset);
    return 16'h8000 | 16'(slice << 12) | 16'(offset << 2);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    core_clk = 0;
    #(200 * 1ps);
    forever begin
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
      #(core_low_ps * 1ps);
    end
  end

  // bulk configuration runs the APB clock at 0.2 ns to save simulation time; every check runs at 10 ns
  // +apb_period_ns keeps the clock at one period throughout, as the power run needs
  bit apb_fast;
  bit apb_fixed;

  initial begin
    real apb_period_ns;
    apb_half_ps = 5000;
    if ($value$plusargs("apb_period_ns=%f", apb_period_ns)) begin
      apb_half_ps = int'(apb_period_ns * 500.0);
      apb_fixed = 1;
    end
    apb_pclk = 0;
    #(3300 * 1ps);
    forever begin
      apb_pclk = 1;
      #((apb_fast && !apb_fixed ? 100 : apb_half_ps) * 1ps);
      apb_pclk = 0;
      #((apb_fast && !apb_fixed ? 100 : apb_half_ps) * 1ps);
    end
  end

  // stream set-up
  function automatic client_stream add_stream(int slice, int client, source_kind_t kind, real load);
    client_stream st;
    int key;
    key = gid(slice, client);
    if (!streams.exists(key)) begin
      st = new(slice, client);
      streams[key] = st;
      active.push_back(key);
    end
    st = streams[key];
    st.kind = kind;
    st.subslots = tx_cal[slice].count(client);
    st.rate = load * st.subslots / real'(ROUND);
    st.allowance = 0.0;
    st.backlog = 0;
    if (st.subslots > 0) begin
      st.dry_gap_min = int'(2.5 * ROUND / (0.6 * st.subslots) / 2.0) + 8;
      st.dry_gap_max = 3 * st.dry_gap_min;
    end
    return st;
  endfunction

  // beat choice
  function automatic bit choose_beat(output int key, output int blocks);
    int n;
    n = active.size();
    key = -1;
    blocks = 0;

    // a backlog goes first, largest first
    foreach (active[i])
      if (streams[active[i]].backlog > 0 && (key < 0 || streams[active[i]].backlog > streams[key].backlog))
        key = active[i];
    if (key >= 0) begin
      blocks = (streams[key].available() >= 2 && $urandom_range(99) < two_pct) ? 2 : 1;
      return 1;
    end

    for (int i = 0; i < n; i++) begin
      int k;
      client_stream st;
      k = active[(rr_pointer + i) % n];
      st = streams[k];
      if (burst_mode) begin
        if (burst_count < 16 && st.slice != burst_slice)
          continue;
        if (burst_count >= 16 && st.slice == burst_slice)
          continue;
      end
      if (st.available() == 0)
        continue;
      key = k;
      blocks = (st.available() >= 2 && $urandom_range(99) < two_pct) ? 2 : 1;
      rr_pointer = (rr_pointer + i + 1) % n;
      if (burst_mode)
        burst_count = (burst_count + 1) % 32;
      return 1;
    end
    return 0;
  endfunction

  // transmit channel check
  function automatic void check_tx_block(int slice, int subslot, logic [65:0] block);
    channel_monitor mon;
    int owner;
    int note;
    mon = tx_mon[slice];
    owner = tx_cal[slice].owner[subslot];
    note = -1;
    foreach (mon.pending[i])
      if (mon.pending[i].subslot == subslot) begin
        note = i;
        break;
      end
    if (!is_filler(block))
      mon.payload_this_round++;
    if (block[1:0] == 2'b00 && !is_filler(block)) begin
      fail($sformatf("slice %0d sub-slot %0d carries a malformed filler %h", slice, subslot, block));
      return;
    end
    if (is_filler(block)) begin
      if (note >= 0) begin
        fail($sformatf("slice %0d sub-slot %0d: stamped block of client %0d missing, filler sent",
                       slice, subslot, mon.pending[note].client));
        mon.pending.delete(note);
      end
      return;
    end
    if (owner == OWNER_STAMP) begin
      stamp_note_t stamp;
      if (block[1:0] != 2'b10 || block[9:2] != STAMP_TYPE || block[65:58] != 0) begin
        fail($sformatf("slice %0d stamp sub-slot %0d carries a bad stamp block %h", slice, subslot, block));
        return;
      end
      stamp.client = int'(block[16:10]);
      stamp.subslot = int'(block[25:17]);
      stamp.stamp = longint'(block[57:26]);
      stamp.seen = now;
      if (stamp.subslot >= SUBSLOTS || tx_cal[slice].owner[stamp.subslot] != stamp.client) begin
        fail($sformatf("slice %0d stamp names client %0d departure sub-slot %0d, not its own", slice,
                       stamp.client, stamp.subslot));
        return;
      end
      foreach (mon.pending[i])
        if (mon.pending[i].subslot == stamp.subslot) begin
          fail($sformatf("slice %0d two stamps pending for sub-slot %0d", slice, stamp.subslot));
          return;
        end
      if (!streams.exists(gid(slice, stamp.client)) || streams[gid(slice, stamp.client)].offered == 0) begin
        fail($sformatf("slice %0d stamp for client %0d, which sent nothing", slice, stamp.client));
        return;
      end
      streams[gid(slice, stamp.client)].stamps_sent++;
      mon.pending.push_back(stamp);
      mon.stamps++;
      return;
    end
    if (owner < 0) begin
      fail($sformatf("slice %0d unassigned sub-slot %0d carries %h", slice, subslot, block));
      return;
    end
    begin
      int bslice;
      int bclient;
      int unsigned seq;
      client_stream st;
      if (!decode_block(block, bslice, bclient, seq)) begin
        fail($sformatf("slice %0d sub-slot %0d: corrupt block %h", slice, subslot, block));
        return;
      end
      if (bslice != slice || bclient != owner) begin
        fail($sformatf("slice %0d sub-slot %0d of client %0d carries a block of %0d.%0d seq %0d", slice,
                       subslot, owner, bslice, bclient, seq));
        return;
      end
      st = streams.exists(gid(slice, owner)) ? streams[gid(slice, owner)] : null;
      // order goes first, because a send prunes the take times up to its own block
      if (st != null && st.tx_any && seq <= st.tx_last) begin
        fail($sformatf("slice %0d client %0d order: seq %0d after %0d", slice, owner, seq, st.tx_last));
        return;
      end
      if (st == null || !st.take_time.exists(seq)) begin
        fail($sformatf("slice %0d client %0d seq %0d sent but never taken", slice, owner, seq));
        return;
      end
      if (st.tx_any && seq != st.tx_last + 1 && !allow_tx_drops && st.tx_last_take > core_release_time)
        fail($sformatf("slice %0d client %0d lost blocks %0d..%0d on transmit", slice, owner,
                       st.tx_last + 1, seq - 1));
      if (note >= 0) begin
        if (mon.pending[note].client != owner || longint'(tb_at(st.take_time[seq])) != mon.pending[note].stamp)
          fail($sformatf("slice %0d sub-slot %0d stamp %0d, block %0d.%0d seq %0d was taken at tb_time %0d", slice,
                         subslot, mon.pending[note].stamp, slice, owner, seq, tb_at(st.take_time[seq])));
        st.stamped_residence[seq] = now - st.take_time[seq];
        mon.pending.delete(note);
      end
      if (st.take_time[seq] > core_release_time)
        departed_counted[slice]++;
      st.tx_any = 1;
      st.tx_last = seq;
      st.tx_last_take = st.take_time[seq];
      st.departed++;
      st.prune_take(seq);
    end
  endfunction

  function automatic void mtn_tx_beat(int chan, bit sor, logic [131:0] data);
    string err;
    if (chan >= num_slices) begin
      fail($sformatf("mtn_tx channel %0d", chan));
      return;
    end
    err = tx_mon[chan].beat_start(sor, now, measuring, 0);
    if (err != "") begin
      fail($sformatf("mtn_tx slice %0d: %s", chan, err));
      return;
    end
    if (!configured[chan]) begin
      if (data != 0)
        fail($sformatf("mtn_tx slice %0d has no calendar but sent %h", chan, data));
      return;
    end
    check_tx_block(chan, 2 * tx_mon[chan].pair, data[65:0]);
    check_tx_block(chan, 2 * tx_mon[chan].pair + 1, data[131:66]);
  endfunction

  // mark slots held at once, as the receiver must keep them while stamps name blocks a round away
  localparam int MARK_SLOTS = 16;

  typedef struct packed {
    logic [8:0] subslot;
    logic queued;
  } held_mark_t;

  bit mark_fill;
  logic [31:0] fill_stamps[MAX_SLICES][$];
  held_mark_t held_marks[MAX_SLICES][$];
  int held_peak[MAX_SLICES];
  int held_over[MAX_SLICES];

  // stamp blocks on their way to the far end
  function automatic logic [131:0] forge(int chan, logic [131:0] data);
    if (chan >= num_slices || !configured[chan])
      return data;

    // every stamp sub-slot names the sub-slot before its own beat, whose block comes 239 pairs later
    if (mark_fill)
      for (int h = 0; h < 2; h++)
        if (tx_cal[chan].owner[2 * tx_mon[chan].pair + h] == OWNER_STAMP) begin
          int departure;
          departure = 2 * ((tx_mon[chan].pair + PAIRS - 1) % PAIRS) + 1;
          if (tx_cal[chan].owner[departure] < 0)
            departure--;
          if (tx_cal[chan].owner[departure] < 0)
            continue;
          data[66 * h +: 66] = {8'd0, tb_at(now), 9'(departure), 7'(tx_cal[chan].owner[departure]), STAMP_TYPE, 2'b10};
          fill_stamps[chan].push_back(tb_at(now));
        end

    for (int h = 0; h < 2; h++) begin
      logic [65:0] block;
      block = data[66 * h +: 66];
      if (forge_left[chan] > 0 && tx_cal[chan].owner[2 * tx_mon[chan].pair + h] == OWNER_STAMP
          && block[1:0] == 2'b10 && block[9:2] == STAMP_TYPE
          && (!forge_measured_only[chan] || marked_count(chan, int'(block[16:10])) > 0)) begin
        block[57:26] = block[57:26] - forge_offset[chan];
        if (forge_header[chan])
          block[1:0] = 2'b01;
        data[66 * h +: 66] = block;
        forge_left[chan]--;
        forged_client[chan] = int'(block[16:10]);
        forged_at[chan] = now;
      end
    end
    return data;
  endfunction

  // sub-slot of each block taken on mtn_rx until its delivery
  int rx_subslot_of[int][int unsigned];

  // receive side of the channel
  function automatic void check_rx_block(int slice, int subslot, logic [65:0] block);
    int owner;
    owner = rx_cal[slice].owner[subslot];
    if (!is_filler(block))
      rx_mon[slice].payload_this_round++;
    if (owner == OWNER_STAMP) begin
      stamp_note_t stamp;
      if (block[1:0] != 2'b10 || block[9:2] != STAMP_TYPE)
        return;
      stamp.client = int'(block[16:10]);
      stamp.subslot = int'(block[25:17]);
      stamp.stamp = longint'(block[57:26]);
      stamp.seen = now;
      stamps_received[slice]++;
      stamps_arrived[gid(slice, stamp.client)]++;
      rx_marks[slice].push_back(stamp);
      return;
    end
    if (owner < 0)
      return;
    begin
      int mark;
      client_stream st;
      int bslice;
      int bclient;
      int unsigned seq;
      mark = -1;
      foreach (rx_marks[slice][i])
        if (rx_marks[slice][i].subslot == subslot) begin
          mark = i;
          break;
        end
      if (is_filler(block)) begin
        if (mark >= 0)
          rx_marks[slice].delete(mark);
        return;
      end
      void'(decode_block(block, bslice, bclient, seq));
      if (!streams.exists(gid(slice, owner))) begin
        fail($sformatf("mtn_rx slice %0d sub-slot %0d: block of unknown client %0d", slice, subslot, owner));
        return;
      end
      st = streams[gid(slice, owner)];
      if (gid(slice, owner) == trace_key)
        $display("trace %0d: mtn_rx sub-slot %0d seq %0d%s", now, subslot, seq, mark >= 0 ? " marked" : "");
      st.rx_seq.push_back(seq);
      rx_subslot_of[gid(slice, owner)][seq] = subslot;
      st.rx_arrival.push_back(now);
      st.rx_marked.push_back(mark >= 0);
      st.rx_stamp.push_back(mark >= 0 ? rx_marks[slice][mark].stamp : 0);
      if (mark >= 0)
        rx_marks[slice].delete(mark);
    end
  endfunction

  // The mark slots of the stamps rewritten above, by the receiver's rules: the block's write queues a waiting
  // mark and a filler frees it, and the next write of the sub-slot frees a queued one. Nothing is read out
  // meanwhile, so these are all the frees there are.
  function automatic void track_marks(int slice, int pair, logic [131:0] data);
    held_mark_t kept[$];
    foreach (held_marks[slice][i]) begin
      held_mark_t mark;
      mark = held_marks[slice][i];
      if (int'(mark.subslot) / 2 == pair) begin
        if (mark.queued || rx_cal[slice].owner[mark.subslot] < 0 || is_filler(data[66 * (mark.subslot % 2) +: 66]))
          continue;
        mark.queued = 1;
      end
      kept.push_back(mark);
    end
    held_marks[slice] = kept;

    for (int h = 0; h < 2; h++) begin
      logic [65:0] block;
      block = data[66 * h +: 66];
      if (rx_cal[slice].owner[2 * pair + h] != OWNER_STAMP || block[1:0] != 2'b10 || block[9:2] != STAMP_TYPE
          || fill_stamps[slice].size() == 0 || fill_stamps[slice][0] != block[57:26])
        continue;
      void'(fill_stamps[slice].pop_front());
      if (held_marks[slice].size() >= MARK_SLOTS)
        held_over[slice]++;
      else
        held_marks[slice].push_back('{block[25:17], 1'b0});
      if (held_marks[slice].size() > held_peak[slice])
        held_peak[slice] = held_marks[slice].size();
    end
  endfunction

  function automatic void mtn_rx_beat(int chan, bit sor, logic [131:0] data);
    string err;
    err = rx_mon[chan].beat_start(sor, now, measuring, 1);
    if (err == "skip")
      return;
    if (err != "") begin
      fail($sformatf("mtn_rx slice %0d: %s", chan, err));
      return;
    end
    if (!configured[chan])
      return;
    if (mark_fill)
      track_marks(chan, rx_mon[chan].pair, data);
    check_rx_block(chan, 2 * rx_mon[chan].pair, data[65:0]);
    check_rx_block(chan, 2 * rx_mon[chan].pair + 1, data[131:66]);
  endfunction

  // blocks of one client still in the far end, or popped for mtn_rx this cycle
  bit popped_valid;
  int popped_chan;
  logic [131:0] popped_data;

  function automatic int far_blocks(int slice, int client);
    int count;
    logic [131:0] beats[$];
    count = 0;
    beats = far.data_q[slice];
    if (popped_valid && popped_chan == slice)
      beats.push_back(popped_data);
    foreach (beats[i])
      for (int half = 0; half < 2; half++) begin
        int bslice;
        int bclient;
        int unsigned seq;
        if (decode_block(beats[i][66 * half +: 66], bslice, bclient, seq) && bslice == slice && bclient == client)
          count++;
      end
    return count;
  endfunction

  // A start at a later sweep visit cuts the pending count to the integrator's whole part, so the sub-slots after
  // the start block that one sweep period makes due are released with it and served within the readout's service
  // time. The phase can leave a sub-slot or two to the next visit. A start from the hold is read within the
  // service time of 81 pairs and is not judged.
  localparam int START_FROM_HOLD = 1102 + 768;
  localparam int START_SHORT = 2;
  bit burst_wait[int][int unsigned];
  longint burst_deadline[int];

  function automatic void check_start_burst(client_stream st, int key, int unsigned seq);
    int whole;
    int left;
    int first;
    bit owned[int];
    if (burst_wait.exists(key) && burst_wait[key].num() != 0) begin
      if (now > burst_deadline[key]) begin
        if (burst_wait[key].num() > START_SHORT)
          fail($sformatf("client %0d.%0d: %0d blocks released by its start not delivered within %0d cycles",
                         st.slice, st.client, burst_wait[key].num(), num_slices > 6 ? 1024 : 768));
        burst_wait[key].delete();
      end else if (burst_wait[key].exists(seq))
        burst_wait[key].delete(seq);
    end
    if (st.rx_any || now - st.rx_arrival[0] <= START_FROM_HOLD || !rx_subslot_of.exists(key)
        || !rx_subslot_of[key].exists(seq))
      return;
    whole = rx_cal[st.slice].count(st.client) * 1285 / 4096;
    first = rx_subslot_of[key][seq];
    left = whole;
    for (int d = 1; d < SUBSLOTS && left > 0; d++)
      if (rx_cal[st.slice].owner[(first + d) % SUBSLOTS] == st.client) begin
        owned[(first + d) % SUBSLOTS] = 1;
        left--;
      end
    burst_wait[key].delete();
    for (int i = 1; i < st.rx_seq.size(); i++) begin
      if (!rx_subslot_of[key].exists(st.rx_seq[i]) || !owned.exists(rx_subslot_of[key][st.rx_seq[i]])
          || st.rx_arrival[i] > now - 120)
        break;
      burst_wait[key][st.rx_seq[i]] = 1;
    end
    burst_deadline[key] = now + (num_slices > 6 ? 1024 : 768);
  endfunction

  // client delivery
  function automatic void deliver(logic [9:0] id, logic [65:0] block);
    int bslice;
    int bclient;
    int unsigned seq;
    int index;
    client_stream st;
    if (int'(id[9:7]) == ignore_slice)
      return;
    if (!decode_block(block, bslice, bclient, seq)) begin
      fail($sformatf("cli_rx id %h delivered a block that is no client block: %h", id, block));
      return;
    end
    if (bslice != int'(id[9:7]) || bclient != int'(id[6:0])) begin
      fail($sformatf("cli_rx id %h delivered block of %0d.%0d seq %0d", id, bslice, bclient, seq));
      return;
    end
    if (!configured[bslice] || !streams.exists(gid(bslice, bclient))) begin
      fail($sformatf("cli_rx delivered to idle client %0d.%0d", bslice, bclient));
      return;
    end
    st = streams[gid(bslice, bclient)];
    if (gid(bslice, bclient) == trace_key)
      $display("trace %0d: cli_rx seq %0d", now, seq);
    index = -1;
    foreach (st.rx_seq[i])
      if (st.rx_seq[i] == seq) begin
        index = i;
        break;
      end
    if (st.rx_synced && index != 0) begin
      if (index > 0)
        fail($sformatf("cli_rx client %0d.%0d: seq %0d delivered, %0d earlier blocks lost (next due %0d)",
                       bslice, bclient, seq, index, st.rx_seq[0]));
      else if (st.rx_any && seq <= st.rx_last)
        fail($sformatf("cli_rx client %0d.%0d: stale or repeated seq %0d after %0d", bslice, bclient, seq,
                       st.rx_last));
      else
        fail($sformatf("cli_rx client %0d.%0d: seq %0d never arrived on mtn_rx", bslice, bclient, seq));
      return;
    end
    if (index < 0) begin
      if (st.rx_any && seq <= st.rx_last) begin
        st.acquisition_disorder++;
        measure_anomalies[bslice]++;
        return;
      end
      fail($sformatf("cli_rx client %0d.%0d: seq %0d never arrived on mtn_rx", bslice, bclient, seq));
      return;
    end
    if (st.rx_any && seq <= st.rx_last) begin
      st.acquisition_disorder++;
      measure_anomalies[bslice]++;
    end
    st.acquisition_skips += index;
    if (index > 0)
      measure_anomalies[bslice]++;
    for (int i = 0; i < index; i++) begin
      void'(st.rx_seq.pop_front());
      void'(st.rx_arrival.pop_front());
      void'(st.rx_marked.pop_front());
      void'(st.rx_stamp.pop_front());
    end
    if (st.rx_marked[0]) begin
      measurements_expected[bslice]++;
      last_measure_client[bslice] = bclient;
      last_measure_delay[bslice] = longint'(32'(tb_at(now) - st.rx_stamp[0][31:0]));
      marked_delays[bslice][bclient].push_back(last_measure_delay[bslice]);
      last_measure_residence[bslice] = now - st.rx_arrival[0];
      marked_residences[bslice][bclient].push_back(last_measure_residence[bslice]);
      marked_times[bslice][bclient].push_back(now);
      last_measure_time[bslice] = now;
      if (calibrating) begin
        longint offset;
        offset = st.rx_arrival[0] - (now - last_measure_delay[bslice]);
        if (calibration_samples[bslice] == 0 || offset < calibration_low[bslice])
          calibration_low[bslice] = offset;
        if (calibration_samples[bslice] == 0 || offset > calibration_high[bslice])
          calibration_high[bslice] = offset;
        calibration_samples[bslice]++;
        calibration_clients[bslice][bclient] = 1;
      end
      if (show_residence)
        $display("residence %0d: client %0d.%0d seq %0d transmit %0d receive %0d delay %0d", now, bslice, bclient,
                 seq, st.stamped_residence.exists(seq) ? st.stamped_residence[seq] : -1,
                 last_measure_residence[bslice], last_measure_delay[bslice]);
    end
    check_start_burst(st, gid(bslice, bclient), seq);
    if (rx_subslot_of.exists(gid(bslice, bclient)))
      rx_subslot_of[gid(bslice, bclient)].delete(seq);
    if (st.stamped_residence.exists(seq))
      st.stamped_residence.delete(seq);
    if (gid(bslice, bclient) == acquire_key) begin
      acquire_times.push_back(now);
      acquire_residences.push_back(now - st.rx_arrival[0]);
    end
    void'(st.rx_seq.pop_front());
    void'(st.rx_arrival.pop_front());
    void'(st.rx_marked.pop_front());
    void'(st.rx_stamp.pop_front());
    if (st.rx_synced)
      st.strict_delivered++;
    else if (now >= strict_time) begin
      st.rx_synced = 1;
      st.sync_backlog = st.departed - (st.rx_seq.size() + far_blocks(bslice, bclient) + 1);
    end
    st.rx_any = 1;
    st.rx_last = seq;
    st.delivered++;
    st.last_delivery = now;
    blocks_delivered++;
  endfunction

  // core clock bench cycle
  int held_key;
  int held_blocks;

  always @(posedge core_clk) begin
    now++;
    tb_time <= tb_time + 1;
    if (now > max_cycles && !finished)
      fail($sformatf("watchdog: %0d cycles", now));

    // handshakes in reset and initialization
    if (!core_rst_n && ((cli_tx_valid && cli_tx_ready) || (mtn_rx_valid && mtn_rx_ready)))
      fail("beat taken while core reset is asserted");
    if (core_rst_n && awaiting_ready && ((cli_tx_valid && cli_tx_ready) || (mtn_rx_valid && mtn_rx_ready))) begin
      if (now - core_release_time < MIN_INIT_CYCLES)
        fail($sformatf("%s beat taken %0d cycles after core reset release, before initialization could end",
                       mtn_rx_valid && mtn_rx_ready ? "mtn_rx" : "cli_tx", now - core_release_time));
    end
    // an output may hand over its beat at the first edge of a core reset, however short, and none after it.
    // The power-up reset is not judged: it is asserted before the first edge, from registers that start unknown.
    if (awaiting_ready && reset_edges_judged && now - core_assert_time >= 2
        && (!core_rst_n || now - core_release_time < MIN_INIT_CYCLES)) begin
      if (mtn_tx_valid && mtn_tx_ready)
        fail($sformatf("mtn_tx beat taken at edge %0d of a core reset", now - core_assert_time));
      if (cli_rx_valid && cli_rx_ready)
        fail($sformatf("cli_rx beat taken at edge %0d of a core reset", now - core_assert_time));
    end
    if (awaiting_ready && core_rst_n && cli_tx_ready) begin
      awaiting_ready = 0;
      ready_return_time = now;
    end

    // client transmit
    if (core_rst_n && !awaiting_ready && traffic_on) begin
      ready_offered_cycles++;
      if (cli_tx_ready)
        ready_high_cycles++;
    end
    if (cli_tx_valid && cli_tx_ready && held_key < 0)
      bad_id_beats++;
    else if (cli_tx_valid && cli_tx_ready) begin
      client_stream st;
      st = streams[held_key];
      for (int b = 0; b < held_blocks; b++)
        st.take_time[st.next_seq - held_blocks + b] = now;
      st.offered += held_blocks;
      offered_counted[st.slice] += held_blocks;
    end
    foreach (active[i])
      streams[active[i]].tick(now);
    if (!cli_tx_valid || cli_tx_ready) begin
      int key;
      int blocks;
      if (bad_id_to_send > 0 && num_slices < 8) begin
        bad_id_to_send--;
        held_key = -1;
        held_blocks = 1;
        cli_tx_valid <= 1;
        cli_tx_data <= {66'd0, client_block(7, 5, 0)};
        cli_tx_id <= {3'd7, 7'd5};
        cli_tx_two <= 0;
      end else if (traffic_on && choose_beat(key, blocks)) begin
        client_stream st;
        logic [131:0] data;
        st = streams[key];
        data[65:0] = client_block(st.slice, st.client, st.next_seq);
        data[131:66] = blocks == 2 ? client_block(st.slice, st.client, st.next_seq + 1) : 66'd0;
        st.next_seq += blocks;
        st.consume(blocks, now);
        held_key = key;
        held_blocks = blocks;
        cli_tx_valid <= 1;
        cli_tx_data <= data;
        cli_tx_id <= {st.slice[2:0], st.client[6:0]};
        cli_tx_two <= blocks == 2;
      end else begin
        cli_tx_valid <= 0;
        cli_tx_data <= '0;
        cli_tx_id <= '0;
        cli_tx_two <= 0;
      end
    end

    // MTN transmit and far end
    if (mtn_tx_valid && mtn_tx_ready && core_rst_n && now - core_assert_time >= 2) begin
      mtn_tx_beat(int'(mtn_tx_chan), mtn_tx_sor, mtn_tx_data);
      far.push(int'(mtn_tx_chan), forge(int'(mtn_tx_chan), mtn_tx_data), mtn_tx_sor, now);
      if (align_watch && align_count[mtn_tx_chan] < ALIGN_BEATS) begin
        align_time[mtn_tx_chan][align_count[mtn_tx_chan]] = now;
        align_count[mtn_tx_chan]++;
      end
    end
    mtn_tx_ready <= $urandom_range(99) < mtn_ready_pct;

    if (mtn_rx_valid && mtn_rx_ready)
      mtn_rx_beat(int'(mtn_rx_chan), mtn_rx_sor, mtn_rx_data);
    begin
      int chan;
      logic [131:0] data;
      bit sor;
      popped_valid = 0;
      if ((!core_rst_n || awaiting_ready) && !far_keeps_sending) begin
        mtn_rx_valid <= offer_in_reset || (now % 5) == 0;
        mtn_rx_data <= '0;
        mtn_rx_chan <= 3'(now % 8);
        mtn_rx_sor <= 0;
      end else if (far.pop(now, chan, data, sor)) begin
        popped_valid = 1;
        popped_chan = chan;
        popped_data = data;
        mtn_rx_valid <= 1;
        mtn_rx_data <= data;
        mtn_rx_chan <= chan[2:0];
        mtn_rx_sor <= sor;
      end else begin
        mtn_rx_valid <= 0;
        mtn_rx_data <= '0;
        mtn_rx_chan <= '0;
        mtn_rx_sor <= 0;
      end
    end

    // client receive
    if (cli_rx_valid && cli_rx_ready && core_rst_n && now - core_assert_time >= 2) begin
      beats_delivered++;
      if (turn_watch)
        turn_beat(cli_rx_id, cli_rx_two);
      deliver(cli_rx_id, cli_rx_data[65:0]);
      if (cli_rx_two)
        deliver(cli_rx_id, cli_rx_data[131:66]);
    end
    cli_rx_ready <= $urandom_range(99) < cli_rx_ready_pct;
  end

  // ready outputs fall with the reset itself
  bit check_async_ready;

  always @(negedge core_rst_n) begin
    if (check_async_ready) begin
      int waited;
      #(10 * 1ps);
      if (cli_tx_ready || mtn_rx_ready) begin
        string seen;
        seen = $sformatf("cli_tx_ready %b mtn_rx_ready %b", cli_tx_ready, mtn_rx_ready);
        waited = 10;
        while ((cli_tx_ready || mtn_rx_ready) && waited < 20000) begin
          #(10 * 1ps);
          waited += 10;
        end
        fail($sformatf("ready still high 10 ps into core reset (%s), low %0d ps after the reset fell", seen,
                       waited));
      end
    end
  end

  // APB master, shared by the tasks of a run in the order they ask
  bit apb_busy;
  int apb_tickets;
  int apb_turn;

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    int ticket;
    ticket = apb_tickets++;
    while (apb_busy || apb_turn != ticket)
      @(posedge apb_pclk);
    apb_busy = 1;
    @(posedge apb_pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1;
    waits = 0;
    rdata = '0;
    slverr = 1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn)
        break;
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", addr));
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_busy = 0;
    apb_turn++;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    apb_access(1, addr, data, unused, slverr);
    if (slverr)
      fail($sformatf("APB write of %h answered with pslverr", addr));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    bit slverr;
    apb_access(0, addr, 32'd0, data, slverr);
    if (slverr)
      fail($sformatf("APB read of %h answered with pslverr", addr));
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] addr);
    logic [31:0] data;
    bit slverr;
    apb_access(write, addr, 32'h1234_5678, data, slverr);
    if (!slverr)
      fail($sformatf("APB %s of %h gave no pslverr", write ? "write" : "read", addr));
  endtask

  task automatic reg_write(int slice, int offset, logic [31:0] data);
    apb_write(slice_addr(slice, offset), data);
  endtask

  task automatic reg_read(int slice, int offset, output logic [31:0] data);
    apb_read(slice_addr(slice, offset), data);
  endtask

  task automatic reg_expect(int slice, int offset, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(slice, offset, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("slice %0d %s reads %h, expected %h", slice, name, data & mask, value & mask));
  endtask

  // memories
  task automatic mem_wait(int slice);
    logic [31:0] control;
    for (int i = 0; i < 200; i++) begin
      reg_read(slice, 'h010, control);
      if (!control[31])
        return;
    end
    fail($sformatf("slice %0d MEM_CTRL stays busy", slice));
  endtask

  task automatic mem_write(int slice, int memory, int row, logic [67:0] data);
    reg_write(slice, 'h011, data[31:0]);
    if (memory != 4 && memory != 5)
      reg_write(slice, 'h012, data[63:32]);
    if (memory < 4)
      reg_write(slice, 'h013, {28'd0, data[67:64]});
    reg_write(slice, 'h010, {15'd0, 1'b1, 8'(row), 5'd0, 3'(memory)});
    mem_wait(slice);
  endtask

  task automatic mem_read(int slice, int memory, int row, output logic [67:0] data);
    logic [31:0] word;
    reg_write(slice, 'h010, {15'd0, 1'b0, 8'(row), 5'd0, 3'(memory)});
    mem_wait(slice);
    data = '0;
    reg_read(slice, 'h011, word);
    data[31:0] = word;
    if (memory == 4 || memory == 5)
      return;
    reg_read(slice, 'h012, word);
    data[63:32] = word;
    if (memory == 6)
      return;
    reg_read(slice, 'h013, word);
    data[67:64] = word[3:0];
  endtask

  // calendars of a slice, both directions; the two words are equal for a loopback
  task automatic load_calendars(int slice, bit wait_each);
    logic [31:0] previous;
    for (int w = 0; w < PAIRS; w++) begin
      logic [31:0] tx_word;
      logic [31:0] rx_word;
      tx_word = tx_cal[slice].word(w);
      rx_word = rx_cal[slice].word(w);
      if (w == 0 || tx_word != previous)
        reg_write(slice, 'h011, tx_word);
      reg_write(slice, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd4});
      if (wait_each)
        mem_wait(slice);
      if (rx_word != tx_word)
        reg_write(slice, 'h011, rx_word);
      reg_write(slice, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd5});
      if (wait_each)
        mem_wait(slice);
      previous = rx_word;
    end

    // Words 240 to 255 are not used, so they are given entries of the calendar's own clients. The word address
    // has 8 bits, so a calendar of more than 32 clients stops at word 255 rather than wrap onto word 0.
    begin
      int list[$];
      tx_cal[slice].clients(list);
      for (int w = PAIRS; w < PAIRS + (list.size() + 1) / 2 && w < 256; w++) begin
        logic [31:0] spare;
        spare[15:0] = {7'(list[2 * (w - PAIRS)]), 9'(w - PAIRS)};
        spare[31:16] = 2 * (w - PAIRS) + 1 < list.size() ? {7'(list[2 * (w - PAIRS) + 1]), 9'(w - PAIRS + 1)} :
                       spare[15:0];
        reg_write(slice, 'h011, spare);
        reg_write(slice, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd4});
        reg_write(slice, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd5});
      end
    end
  endtask

  task automatic check_calendar_words(int slice, int words[$]);
    foreach (words[i]) begin
      logic [67:0] data;
      mem_read(slice, 4, words[i], data);
      if (data[31:0] != tx_cal[slice].word(words[i]))
        fail($sformatf("slice %0d transmit calendar word %0d reads %h, written %h", slice, words[i], data[31:0],
                       tx_cal[slice].word(words[i])));
      mem_read(slice, 5, words[i], data);
      if (data[31:0] != rx_cal[slice].word(words[i]))
        fail($sformatf("slice %0d receive calendar word %0d reads %h, written %h", slice, words[i], data[31:0],
                       rx_cal[slice].word(words[i])));
    end
  endtask

  // resets
  task automatic wait_core_cycles(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    longint start;
    start = now;
    // STATUS trails the core by two APB edges, so a reset shorter than that may not show in it yet
    if (core_rst_n && now - core_release_time < 8 && now - core_assert_time >= 16) begin
      apb_read(16'h0008, status);
      if (now - core_release_time < MIN_INIT_CYCLES && status[8:0] != 0)
        fail($sformatf("STATUS %h %0d cycles after the core reset release, before any slice could initialize",
                       status, now - core_release_time));
    end
    while (!(core_rst_n && cli_tx_ready && mtn_rx_ready)) begin
      @(posedge core_clk);
      if (now - start > 20000) begin
        fail("cli_tx_ready never returned after reset");
        return;
      end
    end
    $display("ready %0d cycles after core reset release", now - core_release_time);
    wait_core_cycles(64);
    apb_read(16'h0008, status);
    if (status[7:0] != 8'((1 << num_slices) - 1) || !status[8])
      fail($sformatf("STATUS %h 64 cycles after cli_tx_ready rose", status));
  endtask

  // bench state at the assertion of the core reset
  function automatic void note_core_reset();
    reset_edges_judged = 1;
    in_core_reset = 1;
    awaiting_ready = 1;
    core_assert_time = now;
    if (far_keeps_sending)
      far.end_round();
    else
      far.flush();
    foreach (tx_mon[s]) begin
      tx_mon[s].restart();
      rx_mon[s].restart();
      rx_marks[s].delete();
      offered_counted[s] = 0;
      departed_counted[s] = 0;
      stamps_received[s] = 0;
      measurements_expected[s] = 0;
      unloaded_expected[s] = 0;
      measure_anomalies[s] = 0;
      tx_mon[s].stamps = 0;
    end
    foreach (streams[k])
      streams[k].rx_restart();
    foreach (align_count[s])
      align_count[s] = 0;
  endfunction

  task automatic core_reset(int phase_ps, int hold_cycles);
    @(posedge core_clk);
    #(phase_ps * 1ps);
    core_rst_n = 0;
    note_core_reset();
    wait_core_cycles(hold_cycles);
    @(posedge core_clk);
    #(((phase_ps * 7) % core_low_ps) * 1ps);
    core_rst_n = 1;
    in_core_reset = 0;
    core_release_time = now;
  endtask

  // core reset asserted and released between two edges
  task automatic core_pulse(int fall_ps, int width_ps);
    if (fall_ps + width_ps >= core_high_ps + core_low_ps)
      fail($sformatf("core reset pulse of %0d ps from %0d ps spans an edge", width_ps, fall_ps));
    @(posedge core_clk);
    #(fall_ps * 1ps);
    core_rst_n = 0;
    note_core_reset();
    #(width_ps * 1ps);
    core_rst_n = 1;
    in_core_reset = 0;
    core_release_time = now;
    $display("core reset pulse of %0d ps, %0d ps after the edge of cycle %0d", width_ps, fall_ps, now);
  endtask

  // rx scoreboard becomes strict after the acquisition time
  task automatic set_strict_after(longint cycles);
    int rounds;
    if ($value$plusargs("acq=%d", rounds))
      cycles = longint'(rounds) * ROUND;
    strict_time = now + cycles;
  endtask

  // common bring-up
  task automatic power_up();
    logic [31:0] data;
    core_rst_n = 0;
    apb_presetn = 0;
    wait_core_cycles(24);
    apb_presetn = 1;
    wait_core_cycles(8);
    core_rst_n = 1;
    core_release_time = now;
    apb_read(16'h0008, data);
    if (data[8:0] != 0)
      fail($sformatf("STATUS %h %0d cycles after the core reset release, before any slice could initialize", data,
                     now - core_release_time));
    apb_read(16'h0000, data);
    if (data != 32'h55A1_0001)
      fail($sformatf("ID reads %h", data));
    apb_read(16'h000C, data);
    if (data < 6 || data > 8)
      fail($sformatf("NUM_SLICES reads %0d", data));
    else
      num_slices = int'(data);
    wait_init();
  endtask

  task automatic configure(int target[MAX_SLICES]);
    for (int s = 0; s < MAX_SLICES; s++)
      if (configured[s]) begin
        string err;
        err = tx_cal[s].check();
        if (err != "")
          fail($sformatf("bench calendar of slice %0d breaks the rule: %s", s, err));
        apb_fast = 1;
        load_calendars(s, 0);
        apb_fast = 0;
      end
    for (int s = 0; s < MAX_SLICES; s++)
      if (configured[s]) begin
        int words[$];
        words = '{119};
        check_calendar_words(s, words);
      end
    $display("calendars loaded at cycle %0d", now);
    core_reset(313, 16);
    wait_init();
    $display("traffic starts at cycle %0d", now);
    for (int s = 0; s < MAX_SLICES; s++)
      if (configured[s]) begin
        int gain;
        reg_write(s, 'h001, residence_goal[s]);
        if ($value$plusargs("gain=%h", gain))
          reg_write(s, 'h002, gain);
      end
  endtask

  // every marked block read out gives one measurement, applied or dropped
  task automatic check_measurements(int slice);
    logic [31:0] marks;
    logic [31:0] applied;
    logic [31:0] dropped;
    logic [31:0] client;
    logic [31:0] delay;
    reg_read(slice, 'h00C, marks);
    reg_read(slice, 'h00B, applied);
    reg_read(slice, 'h00E, dropped);
    reg_read(slice, 'h005, client);
    reg_read(slice, 'h004, delay);
    $display("slice %0d: %0d marked blocks read out, MEASUREMENTS %0d, MEASUREMENT_DROPS %0d, MARK_DROPS %0d, LAST_CLIENT %h, LAST_DELAY %0d (bench %0d)",
             slice, measurements_expected[slice], applied, dropped, marks, client, delay, last_measure_delay[slice]);
    // a stamp dropped for want of a mark slot leaves its block unmarked, and the bench cannot tell which one
    if (longint'(applied) + longint'(dropped) + longint'(marks) != measurements_expected[slice])
      fail($sformatf("slice %0d MEASUREMENTS %0d, MEASUREMENT_DROPS %0d and MARK_DROPS %0d, bench read out %0d marked blocks",
                     slice, applied, dropped, marks, measurements_expected[slice]));
    // the bench's stamps are one per beat with departures inside the round, and sixteen slots hold two
    // rounds of eight, so none is dropped
    if (marks != 0)
      fail($sformatf("slice %0d MARK_DROPS %0d with sixteen mark slots", slice, marks));
    if (measurements_expected[slice] == 0)
      return;
    if (!client[31] || int'(client[6:0]) != last_measure_client[slice])
      fail($sformatf("slice %0d LAST_CLIENT %h, last marked block read out was client %0d", slice, client,
                     last_measure_client[slice]));
    if (longint'(delay) > last_measure_delay[slice] || longint'(delay) < last_measure_delay[slice] - 120)
      fail($sformatf("slice %0d LAST_DELAY %0d, bench saw %0d at the client port", slice, delay,
                     last_measure_delay[slice]));
  endtask

  task automatic drain_and_check(bit check_tx_counters, bit check_stamp_counters);
    logic [31:0] value;
    longint drain_start;
    traffic_on = 0;
    measuring = 0;
    drain_start = now;
    wait_core_cycles(ROUND + 400);
    if (check_tx_counters)
      for (int s = 0; s < MAX_SLICES; s++)
        if (configured[s]) begin
          logic [31:0] full;
          logic [31:0] unloaded;
          logic [31:0] ring;
          reg_read(s, 'h006, full);
          reg_read(s, 'h007, unloaded);
          reg_read(s, 'h00D, ring);
          $display("slice %0d: offered %0d sent %0d full drops %0d unloaded drops %0d ring overflows %0d", s,
                   offered_counted[s], departed_counted[s], full, unloaded, ring);
          if (ring != 0)
            fail($sformatf("slice %0d RING_OVERFLOWS %0d", s, ring));
          if (offered_counted[s] - departed_counted[s] != longint'(full) + longint'(unloaded))
            fail($sformatf("slice %0d: %0d blocks taken, %0d sent, drop counters say %0d", s, offered_counted[s],
                           departed_counted[s], full + unloaded));
          if (!allow_tx_drops && full != 0)
            fail($sformatf("slice %0d dropped %0d blocks at full entries with no overload", s, full));
          if (longint'(unloaded) != unloaded_expected[s])
            fail($sformatf("slice %0d TX_UNLOADED_DROPS %0d, bench sent %0d blocks to unloaded clients", s,
                           unloaded, unloaded_expected[s]));
        end
    while (now - drain_start < far.transit + 2 * ROUND + 1500)
      @(posedge core_clk);
    foreach (streams[k]) begin
      client_stream st;
      int late;
      st = streams[k];
      late = 0;
      foreach (st.rx_arrival[i])
        if (st.rx_synced || st.rx_arrival[i] >= strict_time)
          late++;
      if (late > 0)
        fail($sformatf("client %0d.%0d: %0d blocks arrived on mtn_rx but were never delivered (first seq %0d)",
                       st.slice, st.client, late, st.rx_seq[0]));
      if (st.kind != SRC_OFF && st.offered > 0 && !st.rx_synced)
        fail($sformatf("client %0d.%0d never delivered after the acquisition time", st.slice, st.client));
    end
    if (check_stamp_counters)
      for (int s = 0; s < MAX_SLICES; s++)
        if (configured[s]) begin
          logic [31:0] sent;
          logic [31:0] received;
          reg_read(s, 'h008, sent);
          reg_read(s, 'h00A, received);
          if (sent != tx_mon[s].stamps)
            fail($sformatf("slice %0d STAMPS_SENT %0d, stamp blocks seen %0d", s, sent, tx_mon[s].stamps));
          if (received != stamps_received[s])
            fail($sformatf("slice %0d STAMPS_RECEIVED %0d, stamp blocks taken on mtn_rx %0d", s, received,
                           stamps_received[s]));
          check_measurements(s);
        end
  endtask

  // every block sent from the first strict delivery on reaches the client port once
  function automatic void check_delivery_counts();
    longint sent_total;
    longint delivered_total;
    sent_total = 0;
    delivered_total = 0;
    foreach (streams[k]) begin
      client_stream st;
      longint sent;
      longint delivered;
      longint in_flight;
      st = streams[k];
      if (!st.rx_synced)
        continue;
      sent = st.departed - st.sync_backlog;
      delivered = st.strict_delivered + 1;
      in_flight = st.rx_seq.size() + far_blocks(st.slice, st.client);
      sent_total += sent;
      delivered_total += delivered;
      if (sent - delivered != in_flight)
        fail($sformatf("client %0d.%0d: %0d blocks sent since the first strict delivery, %0d delivered, %0d in flight",
                       st.slice, st.client, sent, delivered, in_flight));
    end
    $display("since the first strict delivery: %0d blocks sent, %0d delivered", sent_total, delivered_total);
  endfunction

  function automatic void report_streams();
    longint skips;
    longint disorder;
    skips = 0;
    disorder = 0;
    foreach (streams[k]) begin
      skips += streams[k].acquisition_skips;
      disorder += streams[k].acquisition_disorder;
    end
    $display("delivered %0d blocks in %0d beats; before lock: %0d skipped, %0d out of order", blocks_delivered,
             beats_delivered, skips, disorder);
  endfunction

  // Slices with calendars of equal length finish initialization together, because every slice receives the
  // core reset through the same number of stages, and the collector then takes each pair of every slice
  // within one rotation.
  function automatic void check_alignment();
    for (int i = 0; i < ALIGN_BEATS; i++) begin
      int early;
      int late;
      early = 0;
      late = 0;
      for (int s = 0; s < num_slices; s++) begin
        if (align_count[s] <= i) begin
          fail($sformatf("slice %0d sent %0d beats on mtn_tx after the core reset, %0d expected", s, align_count[s],
                         ALIGN_BEATS));
          return;
        end
        if (align_time[s][i] < align_time[early][i])
          early = s;
        if (align_time[s][i] > align_time[late][i])
          late = s;
      end
      if (align_time[late][i] - align_time[early][i] >= num_slices) begin
        fail($sformatf("beat %0d after the core reset left slice %0d at cycle %0d and slice %0d at cycle %0d, more than one collector rotation apart",
                       i, early, align_time[early][i], late, align_time[late][i]));
        return;
      end
    end
  endfunction

  // LAST_DELAY and LAST_CLIENT sampled while traffic runs; a value read twice in a row is kept
  task automatic poll_delays(int slices[$]);
    while (polling && !failed)
      foreach (slices[i]) begin
        logic [31:0] delay;
        logic [31:0] client;
        logic [31:0] again;
        if (!polling)
          break;
        reg_read(slices[i], 'h004, delay);
        reg_read(slices[i], 'h005, client);
        reg_read(slices[i], 'h004, again);
        if (client[31] && delay == again) begin
          readback_t sample;
          sample.slice = slices[i];
          sample.client = int'(client[6:0]);
          sample.delay = longint'(delay);
          sample.seen = now;
          readbacks.push_back(sample);
        end
      end
  endtask

  // every delay read back is that of a marked block of its client, measured as the block was read out
  function automatic void judge_readbacks();
    int matched;
    matched = 0;
    foreach (readbacks[i]) begin
      readback_t sample;
      bit found;
      sample = readbacks[i];
      found = 0;
      if (marked_delays[sample.slice].exists(sample.client))
        foreach (marked_delays[sample.slice][sample.client][j])
          if (sample.delay <= marked_delays[sample.slice][sample.client][j]
              && sample.delay >= marked_delays[sample.slice][sample.client][j] - 120)
            found = 1;
      if (found)
        matched++;
      else begin
        fail($sformatf("slice %0d LAST_DELAY %0d of client %0d, read at cycle %0d, matches no marked block read out at the client port",
                       sample.slice, sample.delay, sample.client, sample.seen));
        break;
      end
    end
    $display("%0d LAST_DELAY samples, %0d matched", readbacks.size(), matched);
    readbacks.delete();
  endfunction

  // A moved stamp saturates the error, which is limited to 1,023 cycles, so its measurement moves the phase by
  // exactly the proportional step at that error, kp x 1,023 x the rate taken from the integrator's leading one and
  // the two bits below it, over 2^18 and rounded. Whole sub-slots of the step go to pending, which the readout
  // and sweep visits in between also change, so only the phase's fraction is compared, with the visits' sums.
  // What pending cannot give stays in the phase down to its floor of -2 sub-slots, and visits only raise the
  // phase, so the floor is accepted only where the old phase plus the step lies below it. The integral step
  // depends on the pass time, so only its sign and its limit of integrator/128 are checked.
  localparam int LOOP_KP = 16;
  localparam int ERROR_LIMIT = 1023;

  function automatic longint proportional_step(longint error, longint rate);
    int lead;
    longint scale;
    lead = 0;
    for (int i = 0; i < 20; i++)
      if (rate[i])
        lead = i;
    scale = 4 + (lead >= 2 ? (rate >> (lead - 2)) % 4 : 0);
    return (error * LOOP_KP * scale * (longint'(1) << lead) + (longint'(1) << 17)) >>> 18;
  endfunction

  function automatic void check_saturated_step(int slice, int client, logic [63:0] old_word, logic [63:0] new_word,
                                               logic [31:0] delay, logic [31:0] target);
    longint deviation;
    longint rate;
    longint limit;
    longint step;
    longint change;
    longint phase_before;
    longint phase_after;
    bit phase_ok;
    deviation = longint'(delay) - longint'(target);
    rate = longint'(old_word[47:28]);
    limit = rate / 128;
    step = proportional_step(deviation > 0 ? ERROR_LIMIT : -ERROR_LIMIT, rate);
    change = longint'(new_word[47:28]) - rate;
    if (deviation > 0 ? (change < 0 || change > limit) : (change > 0 || change < -limit))
      fail($sformatf("slice %0d client %0d: integrator %0d -> %0d on a saturated error %0d, a step toward it of at most %0d expected",
                     slice, client, rate, new_word[47:28], deviation, limit));
    phase_before = longint'($signed(old_word[61:48]));
    phase_after = longint'($signed(new_word[61:48]));
    phase_ok = 0;
    for (int pre = 0; pre <= 6; pre++)
      for (int post = 0; post + pre <= 6; post++) begin
        if (((phase_after - phase_before - step - pre * rate - post * longint'(new_word[47:28])) % 4096 + 4096) % 4096 == 0)
          phase_ok = 1;
        if (phase_before + step < -8192 && ((phase_after + 8192 - post * longint'(new_word[47:28])) % 4096 + 4096) % 4096 == 0)
          phase_ok = 1;
      end
    if (!phase_ok)
      fail($sformatf("slice %0d client %0d: phase %0d -> %0d on a saturated error %0d, a step of %0d expected", slice,
                     client, phase_before, phase_after, deviation, step));
  endfunction

  // calendars used by the runs
  function automatic void standard_calendar(int slice, int stamps, int ids[$], int counts[$]);
    tx_cal[slice].clear();
    tx_cal[slice].place_stamps(stamps, 7 + slice);
    tx_cal[slice].fill(ids, counts);
    rx_cal[slice].copy_from(tx_cal[slice]);
    configured[slice] = 1;
  endfunction

  task automatic run_traffic(longint cycles);
    traffic_on = 1;
    wait_core_cycles(cycles);
  endtask

  // targets from the loop's measurements with the loop running
  // a measurement less its receive residence is transmit residence plus transit, and that spreads over the
  // clients of a slice, so the target centres the spread and adds the receive goal; LAST_DELAY must agree
  task automatic calibrate_targets(ref int target[MAX_SLICES], input longint cycles);
    int readbacks[MAX_SLICES];
    longint used[MAX_SLICES];
    longint stop;
    for (int s = 0; s < MAX_SLICES; s++) begin
      readbacks[s] = 0;
      used[s] = -1;
      calibration_samples[s] = 0;
      calibration_clients[s].delete();
    end
    calibrating = 1;
    stop = now + cycles;
    while (now < stop + 4 * ROUND && !failed) begin
      bit missing;
      missing = 0;
      for (int s = 0; s < MAX_SLICES; s++)
        if (configured[s] && readbacks[s] == 0)
          missing = 1;
      if (now >= stop && !missing)
        break;
      for (int s = 0; s < MAX_SLICES; s++)
        if (configured[s] && (now < stop || readbacks[s] == 0)) begin
          logic [31:0] delay;
          logic [31:0] again;
          logic [31:0] client;
          reg_read(s, 'h004, delay);
          reg_read(s, 'h005, client);
          reg_read(s, 'h004, again);
          if (!client[31] || delay != again || int'(client[6:0]) != last_measure_client[s]
              || now - last_measure_time[s] <= 200 || last_measure_time[s] == used[s])
            continue;
          if (longint'(delay) > last_measure_delay[s] || longint'(delay) < last_measure_delay[s] - 120)
            fail($sformatf("slice %0d LAST_DELAY %0d, bench saw %0d at the client port", s, delay,
                           last_measure_delay[s]));
          readbacks[s]++;
          used[s] = last_measure_time[s];
        end
    end
    calibrating = 0;
    for (int s = 0; s < MAX_SLICES; s++)
      if (configured[s]) begin
        int calibrated;
        if (readbacks[s] == 0 || calibration_samples[s] == 0) begin
          fail($sformatf("slice %0d: no measurement to calibrate from", s));
          continue;
        end
        calibrated = int'((calibration_low[s] + calibration_high[s]) / 2) + RX_GOAL;
        $display("slice %0d calibration: %0d measurements of %0d clients (%0d read back), transmit residence and transit %0d to %0d, target %0d -> %0d",
                 s, calibration_samples[s], calibration_clients[s].num(), readbacks[s], calibration_low[s],
                 calibration_high[s], target[s], calibrated);
        target[s] = calibrated;
      end
  endtask

  // re-initialization
  function automatic int first_at(ssm_calendar cal, int client, int from);
    for (int d = 0; d < SUBSLOTS; d++)
      if (cal.owner[(from + d) % SUBSLOTS] == client)
        return (from + d) % SUBSLOTS;
    return -1;
  endfunction

  // the walk reads the receive calendar from the extractor's next pair, estimated from the pair last seen on
  // mtn_rx when the REINIT write completed; the write position is the marker 511 until the client's first dry
  // move, which loads a transmit sub-slot of the client
  localparam int TX_AWAIT = 511;
  localparam int RX_LEAD_LOW = -4;
  localparam int RX_LEAD_HIGH = 0;

  function automatic void check_reinit_word(int slice, int client, logic [63:0] word, int tx_pair, int rx_pair,
                                            bit loaded_now, string when);
    int rx_count;
    bit tx_ok;
    bit rx_ok;
    rx_count = rx_cal[slice].count(client);
    $display("slice %0d client %0d word %s: %h (tx_wpos %0d rx_rpos %0d), pairs %0d and %0d at the write", slice,
             client, when, word, word[8:0], word[18:10], tx_pair, rx_pair);
    if (word[63] || word[62])
      fail($sformatf("slice %0d client %0d %s: synced %b running %b with no block received", slice, client, when,
                     word[63], word[62]));
    if (word[27:20] != 0 || word[61:48] != 0)
      fail($sformatf("slice %0d client %0d %s: pending %0d phase %h, both must be 0", slice, client, when,
                     word[27:20], word[61:48]));
    if (word[47:28] != 20'(1285 * rx_count))
      fail($sformatf("slice %0d client %0d %s: integrator %0d, %0d receive sub-slots give %0d", slice, client, when,
                     word[47:28], rx_count, 1285 * rx_count));
    if (!word[9] || !word[19]) begin
      fail($sformatf("slice %0d client %0d %s: loaded bits %b %b", slice, client, when, word[9], word[19]));
      return;
    end
    tx_ok = 0;
    rx_ok = 0;
    tx_ok = word[8:0] == TX_AWAIT || (word[8:0] < SUBSLOTS && tx_cal[slice].owner[word[8:0]] == client);
    if (loaded_now) begin
      for (int p = rx_pair + RX_LEAD_LOW; p <= rx_pair + RX_LEAD_HIGH; p++)
        if (int'(word[18:10]) == first_at(rx_cal[slice], client, 2 * ((p + PAIRS) % PAIRS)))
          rx_ok = 1;
    end else begin
      rx_ok = word[18:10] < SUBSLOTS && rx_cal[slice].owner[word[18:10]] == client;
    end
    if (!tx_ok)
      fail($sformatf("slice %0d client %0d %s: write position %0d is neither the marker nor a sub-slot of the client",
                     slice, client, when, word[8:0]));
    if (!rx_ok)
      fail($sformatf("slice %0d client %0d %s: read position %0d is not the first receive sub-slot of the walk",
                     slice, client, when, word[18:10]));
  endfunction

  // REINIT of an idle, drained client; blocks offered while the walk runs must be dropped and counted
  task automatic reinit_client(int slice, int client, int trigger_pair, int offered_blocks);
    client_stream st;
    source_kind_t kind;
    real rate;
    logic [31:0] value;
    logic [67:0] word;
    logic [31:0] unloaded;
    longint written;
    longint done;
    longint offered_before;
    int tx_pair;
    int rx_pair;
    st = streams[gid(slice, client)];
    kind = st.kind;
    rate = st.rate;
    reg_read(slice, 'h007, unloaded);
    while (tx_mon[slice].pair != trigger_pair)
      @(posedge core_clk);
    reg_write(slice, 'h003, client);
    written = now;
    tx_pair = tx_mon[slice].pair;
    rx_pair = rx_mon[slice].pair;
    reg_read(slice, 'h000, value);
    if (!value[1])
      fail($sformatf("slice %0d STATUS %h just after REINIT, re-initialization not busy", slice, value));

    // the client's blocks must be dropped until the walk has waited its round and read both calendars
    wait_core_cycles(1800);
    offered_before = st.offered;
    st.kind = SRC_PACED;
    st.rate = 0.0;
    st.allowance = 0.0;
    st.backlog = offered_blocks;
    while (now < written + ROUND / 2 + 800)
      @(posedge core_clk);
    if (st.backlog != 0 || st.offered - offered_before != offered_blocks)
      fail($sformatf("slice %0d client %0d: %0d blocks offered during its walk, %0d taken", slice, client,
                     offered_blocks, st.offered - offered_before));
    st.kind = SRC_OFF;
    reg_read(slice, 'h000, value);
    if (now > written + ROUND - 60)
      fail($sformatf("slice %0d STATUS read late, %0d cycles after REINIT", slice, now - written));
    else if (!value[1])
      fail($sformatf("slice %0d STATUS %h %0d cycles after REINIT, before the walk's round could end", slice, value,
                     now - written));

    // the reading takes about 1,200 cycles after the round
    while (now < written + ROUND + 900)
      @(posedge core_clk);
    do begin
      reg_read(slice, 'h000, value);
      if (now - written > 3 * ROUND) begin
        fail($sformatf("slice %0d REINIT of client %0d never finished", slice, client));
        break;
      end
      if (value[1])
        wait_core_cycles(40);
    end while (value[1]);
    done = now;
    mem_read(slice, 6, client, word);
    $display("slice %0d REINIT of client %0d done %0d cycles after the write", slice, client, done - written);
    check_reinit_word(slice, client, word[63:0], tx_pair, rx_pair, 1, "after REINIT");
    reg_read(slice, 'h007, value);
    unloaded_expected[slice] += offered_blocks;
    if (value - unloaded != offered_blocks)
      fail($sformatf("slice %0d TX_UNLOADED_DROPS rose by %0d over the walk, %0d blocks were sent", slice,
                     value - unloaded, offered_blocks));

    // no block has arrived since, so a sweep visit must not start the client's readout
    while (now < done + 1100)
      @(posedge core_clk);
    mem_read(slice, 6, client, word);
    check_reinit_word(slice, client, word[63:0], tx_pair, rx_pair, 0, "a sweep period later");
    st.rx_restart();
    st.tx_any = 0;
    st.rate = rate;
    st.allowance = 0.0;
    st.backlog = 0;
    st.kind = kind;
  endtask

  // REINIT of a client in neither calendar: the walk finds nothing and leaves the word at 0; a second REINIT
  // written while the walk runs is ignored and leaves a running client as it was
  task automatic reinit_absent(int slice, int client, int other);
    logic [31:0] value;
    logic [67:0] word;
    longint written;
    longint done;
    reg_write(slice, 'h003, client);
    written = now;
    reg_read(slice, 'h000, value);
    if (!value[1])
      fail($sformatf("slice %0d STATUS %h just after REINIT, re-initialization not busy", slice, value));
    reg_write(slice, 'h003, other);
    while (now < written + ROUND + 900)
      @(posedge core_clk);
    do begin
      reg_read(slice, 'h000, value);
      if (now - written > 3 * ROUND) begin
        fail($sformatf("slice %0d REINIT of client %0d never finished", slice, client));
        return;
      end
      if (value[1])
        wait_core_cycles(40);
    end while (value[1]);
    done = now;
    mem_read(slice, 6, client, word);
    if (word[63:0] != 0)
      fail($sformatf("slice %0d client %0d, in neither calendar, reads %h after REINIT, expected 0", slice, client,
                     word[63:0]));
    mem_read(slice, 6, other, word);
    if (!word[9] || !word[19] || !word[62] || !word[63])
      fail($sformatf("slice %0d client %0d reads %h after a REINIT written during another walk", slice, other,
                     word[63:0]));
    while (now < done + 1100)
      @(posedge core_clk);
    mem_read(slice, 6, client, word);
    if (word[63:0] != 0)
      fail($sformatf("slice %0d client %0d, in neither calendar, reads %h a sweep period after REINIT", slice, client,
                     word[63:0]));
  endtask

  // mtn_tx pair at which to write REINIT so that the scheduler stands near word start_word - 144 (pre-wrap,
  // 144 to 383) when the write completes, about WRITE_PAIRS pairs after the trigger; this spreads the runs'
  // REINITs over the phases of the scheduler against the client's sub-slots
  localparam int TRIGGER_LEAD = 8;
  localparam int WRITE_PAIRS = 5;
  localparam int TX_LEAD_LOW = -2;
  localparam int TX_LEAD_HIGH = 1;

  // The trigger is moved on from start_word until every start word the check accepts, and two more on each
  // side, lead to the same first sub-slot, so that a walk started a few words off is seen.
  function automatic int reinit_trigger(int slice, int client, int start_word);
    int trigger;
    trigger = start_word - 144 - TRIGGER_LEAD;
    for (int k = 0; k < PAIRS; k++) begin
      int written;
      int first;
      bit clean;
      written = trigger + k + WRITE_PAIRS + 144;
      first = first_at(tx_cal[slice], client, 2 * ((written + TX_LEAD_LOW - 2 + 2 * PAIRS) % PAIRS));
      clean = 1;
      for (int d = TX_LEAD_LOW - 2; d <= TX_LEAD_HIGH + 2; d++)
        if (first_at(tx_cal[slice], client, 2 * ((written + d + 2 * PAIRS) % PAIRS)) != first)
          clean = 0;
      if (clean)
        return (trigger + k + 2 * PAIRS) % PAIRS;
    end
    return (trigger + 2 * PAIRS) % PAIRS;
  endfunction

  // a start word past the client's last transmit sub-slot, so its first sub-slot lies across the wrap
  function automatic int wrap_start_word(int slice, int client);
    int last;
    last = 0;
    for (int t = 0; t < SUBSLOTS; t++)
      if (tx_cal[slice].owner[t] == client)
        last = t;
    return (last / 2 + 1 + PAIRS - 1) / 2 + PAIRS;
  endfunction

  // runs
  task automatic test_workload();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    real lowest;
    real duty;
    int rounds;
    longint stopped;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    far.transit = 300;
    counts = '{3, 5, 16, 40, 60, 80, 120, 148};
    for (int s = 0; s < num_slices; s++) begin
      ids = '{s, 9 + s, WALK_CLIENT, 37, 64 + s, 85, 100, 127 - s};
      standard_calendar(s, 8, ids, counts);
      target[s] = TX_RES_SATURATED + far.transit + RX_GOAL;
    end
    align_watch = 1;
    configure(target);
    check_alignment();
    align_watch = 0;
    strict_time = longint'(1) << 60;

    // a backlog of two queue depths fills every queue, then each client is offered 1% above its sub-slot rate
    // so that no queue runs dry while the transmit residence stays inside the calendar swing
    // the allowance may build up so that bus arbitration never costs a client its excess
    for (int s = 0; s < num_slices; s++) begin
      int list[$];
      tx_cal[s].clients(list);
      foreach (list[j]) begin
        client_stream st;
        st = add_stream(s, list[j], SRC_PACED, 1.01);
        st.backlog = 2 * st.subslots;
        st.allowance_cap = 16.0;
      end
    end
    allow_tx_drops = 1;
    two_pct = 50;
    traffic_on = 1;
    wait_core_cycles(3 * ROUND);
    foreach (active[i])
      if (streams[active[i]].backlog > 0)
        fail($sformatf("client %0d.%0d: backlog not taken within three rounds", streams[active[i]].slice,
                       streams[active[i]].client));
    calibrate_targets(target, 2 * ROUND);
    set_strict_after(ROUND);
    ready_high_cycles = 0;
    ready_offered_cycles = 0;
    measuring = 1;
    $display("FIGURE measure_start_ns %0.1f", $realtime);
    wait_core_cycles((rounds + 1) * ROUND);
    measuring = 0;
    $display("FIGURE measure_end_ns %0.1f", $realtime);
    lowest = 1.0e9;
    for (int s = 0; s < num_slices; s++) begin
      real tx_rate;
      real rx_rate;
      tx_rate = tx_mon[s].gbps(period_ns);
      rx_rate = rx_mon[s].gbps(period_ns);
      $display("slice %0d: mtn_tx %0.3f Gb/s over %0d rounds, mtn_rx %0.3f Gb/s over %0d rounds", s, tx_rate,
               tx_mon[s].window_rounds, rx_rate, rx_mon[s].window_rounds);
      if (tx_mon[s].window_rounds == 0 || rx_mon[s].window_rounds == 0)
        fail($sformatf("slice %0d: no whole round measured", s));
      if (tx_rate < lowest)
        lowest = tx_rate;
      if (rx_rate < lowest)
        lowest = rx_rate;
    end
    $display("cli_tx_ready duty %0.3f", real'(ready_high_cycles) / real'(ready_offered_cycles));
    $display("FIGURE slice_gbps %0.3f", lowest);
    if (lowest < 10.0)
      fail($sformatf("slice_gbps %0.3f below 10.0", lowest));

    // one client of every slice stops here, to be re-initialized once drained
    foreach (active[i])
      if (streams[active[i]].client == WALK_CLIENT)
        streams[active[i]].kind = SRC_OFF;
    stopped = now;

    // 16-beat bursts to slice 0 between beats to the others
    burst_mode = 1;
    burst_slice = 0;
    burst_count = 0;
    ready_high_cycles = 0;
    ready_offered_cycles = 0;
    wait_core_cycles(ROUND);
    duty = real'(ready_high_cycles) / real'(ready_offered_cycles);
    $display("cli_tx_ready duty %0.3f with 16-beat bursts to slice 0", duty);
    if (duty < 0.59)
      fail($sformatf("cli_tx_ready duty %0.3f under 16-beat bursts, below 0.59", duty));
    burst_mode = 0;

    // all single-block beats: the bus limit, reported only
    two_pct = 0;
    foreach (tx_mon[s]) begin
      tx_mon[s].window_blocks = 0;
      tx_mon[s].window_rounds = 0;
      tx_mon[s].window_cycles = 0;
    end
    fork
      begin
        wait_core_cycles(ROUND / 4);
        measuring = 1;
        wait_core_cycles(ROUND + ROUND / 2);
        measuring = 0;
        lowest = 1.0e9;
        for (int s = 0; s < num_slices; s++)
          if (tx_mon[s].gbps(period_ns) < lowest)
            lowest = tx_mon[s].gbps(period_ns);
        $display("single-block beats only: lowest slice %0.3f Gb/s on mtn_tx (bus limit, not judged)", lowest);
      end

      // re-initialization on every slice, each walk starting at another word (the fifth across the wrap)
      begin
        int starts[MAX_SLICES];
        starts = '{248, 152, 312, 184, -1, 216, 280, 344};
        while (now < stopped + ROUND + far.transit + 2000)
          @(posedge core_clk);
        for (int s = 0; s < num_slices; s++)
          if (streams[gid(s, WALK_CLIENT)].rx_seq.size() != 0 || far_blocks(s, WALK_CLIENT) != 0)
            fail($sformatf("client %0d.%0d not drained before its REINIT", s, WALK_CLIENT));
        for (int s = 0; s < num_slices; s++) begin
          automatic int k = s;
          automatic int start = starts[s] < 0 ? wrap_start_word(s, WALK_CLIENT) : starts[s];
          fork
            begin
              reinit_client(k, WALK_CLIENT, reinit_trigger(k, WALK_CLIENT, start), 6);
              restart_after_walk(k, WALK_CLIENT);
            end
          join_none
        end
        wait fork;
      end
    join

    // the delays read back are sampled through the last round of traffic, and a client in neither calendar is
    // re-initialized on every slice while the drain runs; the next stamp of every slice loses its sync header 10
    // on the way and must not be taken as a stamp
    two_pct = 50;
    for (int s = 0; s < num_slices; s++) begin
      forge_left[s] = 1;
      forge_header[s] = 1;
      forge_offset[s] = 0;
    end
    polling = 1;
    fork
      begin
        int slices[$];
        for (int s = 0; s < num_slices; s++)
          slices.push_back(s);
        poll_delays(slices);
      end
      begin
        run_traffic(ROUND);
        // a slice whose armed client had no block to stamp gets up to three more rounds
        for (int extra = 0; extra < 3 && (forge_pending() || relearn_pending(WALK_CLIENT)); extra++)
          run_traffic(ROUND);
        walks_running = num_slices;
        for (int s = 0; s < num_slices; s++) begin
          automatic int k = s;
          fork
            begin
              reinit_absent(k, 120, 37);
              walks_running--;
            end
          join_none
        end
        drain_and_check(1, 1);
        while (walks_running != 0)
          @(posedge core_clk);
        polling = 0;
      end
    join
    check_delivery_counts();
    judge_readbacks();
    for (int s = 0; s < num_slices; s++)
      if (forge_left[s] != 0)
        fail($sformatf("slice %0d sent no stamp for the check of its sync header", s));
    report_streams();
    check_relearn(WALK_CLIENT);
    fill_mark_slots();
  endtask

  function automatic bit forge_pending();
    for (int s = 0; s < num_slices; s++)
      if (forge_left[s] != 0)
        return 1;
    return 0;
  endfunction

  // The walk leaves the reference word alone, so the client's lane is cleared to 0 behind it. Its forget bit
  // must still make the next measurement set the lane to D - R + G, where a trim from 0 rises by 127 at most.
  // No other client of the word is in the calendar, so the write cannot meet a measurement's write-back.
  int relearn_from[MAX_SLICES];
  int relearn_stamps[MAX_SLICES];

  task automatic restart_after_walk(int slice, int client);
    client_stream st;
    apb_fast = 1;
    ref_write(slice, client, 0, 1);
    apb_fast = 0;
    relearn_from[slice] = marked_count(slice, client);
    relearn_stamps[slice] = stamps_arrived.exists(gid(slice, client)) ? stamps_arrived[gid(slice, client)] : 0;
    st = add_stream(slice, client, SRC_PACED, 1.01);
    st.allowance_cap = 16.0;
    st.strict_delivered = 0;

    // a full queue writes blocks up to a round ahead of the scheduler, so the armed client gets its stamp at once
    st.backlog = st.subslots;
  endtask

  // once a stamp of the client has crossed, its block is read out while the run drains
  function automatic bit relearn_pending(int client);
    for (int s = 0; s < num_slices; s++)
      if (!stamps_arrived.exists(gid(s, client)) || stamps_arrived[gid(s, client)] == relearn_stamps[s])
        return 1;
    return 0;
  endfunction

  // after the walk the lane lies among the D - R + G values of the client's marked blocks read out since
  task automatic check_relearn(int client);
    for (int s = 0; s < num_slices; s++) begin
      int lane;
      bit learned;
      int low;
      int high;
      if (marked_count(s, client) == relearn_from[s]) begin
        fail($sformatf("client %0d.%0d: no marked block read out after its walk", s, client));
        continue;
      end
      low = 65535;
      high = 0;
      for (int i = relearn_from[s]; i < marked_count(s, client); i++) begin
        int value;
        value = learned_value(marked_delays[s][client][i], int'(marked_residences[s][client][i]), residence_goal[s]);
        if (value < low)
          low = value;
        if (value > high)
          high = value;
      end
      ref_read(s, client, lane, learned);
      $display("client %0d.%0d: lane %0d (learned %b) after %0d measurements since its walk, D - R + G %0d to %0d", s,
               client, lane, learned, marked_count(s, client) - relearn_from[s], low, high);
      if (!learned || lane < low - RELEARN_SLACK || lane > high + RELEARN_SLACK)
        fail($sformatf("client %0d.%0d: lane %0d (learned %b) after its walk, measurements since give D - R + G %0d to %0d",
                       s, client, lane, learned, low, high));
    end
  endtask

  // Every slice's stamps name blocks a round away while cli_rx is held off, so each mark is held for 479 pairs
  // and sixteen are held after each stamp, two for each of the eight stamp sub-slots. None may be dropped.
  task automatic fill_mark_slots();
    logic [31:0] drops_before[MAX_SLICES];
    logic [31:0] drops_after;
    for (int s = 0; s < num_slices; s++) begin
      reg_read(s, 'h00C, drops_before[s]);
      held_marks[s].delete();
      fill_stamps[s].delete();
      held_peak[s] = 0;
      held_over[s] = 0;
    end
    foreach (active[i])
      streams[active[i]].backlog = streams[active[i]].subslots;
    cli_rx_ready_pct = 0;
    mark_fill = 1;
    traffic_on = 1;
    wait_core_cycles(far.transit + 2 * ROUND + ROUND / 4);
    for (int s = 0; s < num_slices; s++) begin
      reg_read(s, 'h00C, drops_after);
      $display("slice %0d: at most %0d of its rewritten stamps held at once, MARK_DROPS %0d -> %0d", s, held_peak[s],
               drops_before[s], drops_after);
      if (held_peak[s] < MARK_SLOTS)
        fail($sformatf("slice %0d held at most %0d stamps at once, the check needs %0d", s, held_peak[s], MARK_SLOTS));
      if (drops_after - drops_before[s] != held_over[s])
        fail($sformatf("slice %0d MARK_DROPS rose by %0d with at most %0d stamps to hold", s, drops_after - drops_before[s],
                       held_peak[s]));
    end
    mark_fill = 0;
    traffic_on = 0;
  endtask

  // an access presented while the APB domain is in reset waits and is served after the release
  task automatic apb_through_reset(input logic [15:0] addr, output logic [31:0] rdata, output bit slverr,
                                   output int edges);
    int ticket;
    ticket = apb_tickets++;
    while (apb_busy || apb_turn != ticket)
      @(posedge apb_pclk);
    apb_busy = 1;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= addr;
    apb_pwdata <= '0;
    @(posedge apb_pclk);
    apb_penable <= 1;
    edges = -1;
    rdata = '0;
    slverr = 1;
    while (edges < APB_TIMEOUT) begin
      @(posedge apb_pclk);
      if (!apb_presetn && apb_pready)
        fail("apb_pready high while apb_presetn is asserted");
      if (apb_presetn)
        edges++;
      if (apb_presetn && apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
    end
    if (edges >= APB_TIMEOUT)
      fail($sformatf("APB read of %h presented during the APB reset never completed", addr));
    apb_psel <= 0;
    apb_penable <= 0;
    apb_busy = 0;
    apb_turn++;
  endtask

  task automatic test_reset();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int phases[$];
    int group[$];
    int unused_rows[$];
    longint held;
    logic [31:0] data;
    logic [67:0] word;
    check_async_ready = 1;
    far.transit = 200;
    group = '{5, 4};
    counts = '{3, 12, 40, 90};
    ids = '{5, 33, 66, 120};
    foreach (group[g]) begin
      standard_calendar(group[g], 4, ids, counts);
      target[group[g]] = TX_RES_PACED + far.transit + RX_GOAL;
    end
    configure(target);
    foreach (group[g])
      foreach (ids[i])
        void'(add_stream(group[g], ids[i], SRC_PACED, 0.85));
    two_pct = 40;
    allow_tx_drops = 0;

    // words of clients that no calendar names, which the reset must clear and the walk never writes
    // Both loaded bits and the running bit stay 0, so that no requester acts on the planted word.
    unused_rows = '{1, 70, 127};
    foreach (unused_rows[i]) begin
      logic [63:0] planted;
      planted = {1'b1, 1'b0, 14'h1A5A, 20'h5A5A5, 8'hA5, 1'b0, 9'h155, 1'b0, 9'(unused_rows[i])};
      mem_write(5, 6, unused_rows[i], {4'd0, planted});
      mem_read(5, 6, unused_rows[i], word);
      if (word[63:0] != planted)
        fail($sformatf("slice 5 table word %0d reads %h after its write of %h", unused_rows[i], word[63:0], planted));
    end

    // core reset at three phases of the core clock, traffic held valid throughout
    phases = '{110, 455, 820};
    foreach (phases[i]) begin
      set_strict_after(2 * ROUND);
      run_traffic(ROUND / 2 + 500 * i);
      fork
        core_reset(phases[i] * core_high_ps / 470, 90 + 13 * i);
        begin
          logic [31:0] unused;
          bit slverr;
          wait_core_cycles(45);
          apb_access(0, slice_addr(5, 'h000), 0, unused, slverr);
          if (!slverr && in_core_reset)
            fail("slice register read during core reset gave no pslverr");
        end
      join
      wait_init();
      if (ready_return_time - core_release_time < MIN_INIT_CYCLES)
        fail($sformatf("cli_tx_ready back %0d cycles after release", ready_return_time - core_release_time));
      foreach (group[g])
        reg_write(group[g], 'h001, residence_goal[group[g]]);
      // table words after the first reset, read before any measurement has stepped a loop
      if (i == 0) begin
        logic [63:0] loaded_words[$];
        foreach (ids[c]) begin
          mem_read(5, 6, ids[c], word);
          loaded_words.push_back(word[63:0]);
        end
        reg_read(5, 'h00B, data);
        if (data != 0)
          fail($sformatf("slice 5 took %0d measurements before its table words were read, so the walk's integrators cannot be judged",
                         data));
        foreach (ids[c]) begin
          if (loaded_words[c][47:28] != 20'(1285 * rx_cal[5].count(ids[c])) || !loaded_words[c][19] || !loaded_words[c][9])
            fail($sformatf("slice 5 client %0d word %h after the core reset: integrator %0d, loaded bits %b %b, expected %0d and 1 1",
                           ids[c], loaded_words[c], loaded_words[c][47:28], loaded_words[c][19], loaded_words[c][9],
                           1285 * rx_cal[5].count(ids[c])));
        end
        foreach (unused_rows[r]) begin
          mem_read(5, 6, unused_rows[r], word);
          if (word[63:0] != 64'd0)
            fail($sformatf("slice 5 table word %0d reads %h after the core reset, expected 0", unused_rows[r], word[63:0]));
        end
        $display("slice 5 table words read after the core reset: clients %0d, %0d, %0d and %0d at their nominal integrators, %0d, %0d and %0d at 0",
                 ids[0], ids[1], ids[2], ids[3], unused_rows[0], unused_rows[1], unused_rows[2]);
      end
    end

    // core reset pulses between two edges with mtn_rx offered throughout; before the second both output
    // buses are held back, so that each has a beat out and more queued at the pulse
    offer_in_reset = 1;
    core_pulse(70, 300);
    wait_init();
    foreach (group[g])
      reg_write(group[g], 'h001, residence_goal[group[g]]);
    set_strict_after(2 * ROUND);
    run_traffic(ROUND);
    mtn_ready_pct = 0;
    cli_rx_ready_pct = 0;
    held = now;
    while (!(mtn_tx_valid && cli_rx_valid) && now - held < 2000)
      @(posedge core_clk);
    wait_core_cycles(30);
    mtn_ready_pct = 100;
    cli_rx_ready_pct = 100;
    if (!mtn_tx_valid || !cli_rx_valid)
      fail($sformatf("no beat held for the pulse (mtn_tx_valid %b cli_rx_valid %b)", mtn_tx_valid, cli_rx_valid));
    core_pulse(260, 540);
    wait_init();
    foreach (group[g])
      reg_write(group[g], 'h001, residence_goal[group[g]]);
    offer_in_reset = 0;
    set_strict_after(2 * ROUND);
    run_traffic(ROUND / 2);

    // APB reset alone at three phases, once in the middle of an access and once with an access presented
    // during the reset
    phases = '{1700, 5300, 9100};
    foreach (phases[i]) begin
      fork
        begin
          logic [31:0] value;
          bit slverr;
          int edges;
          if (i == 1)
            apb_access(0, slice_addr(5, 'h004), 0, value, slverr);
          if (i == 2) begin
            wait (!apb_presetn);
            apb_through_reset(slice_addr(4, 'h001), value, slverr, edges);
            $display("APB read presented during the APB reset completed %0d apb_pclk edges after the release", edges);
            if (slverr || value != residence_goal[4])
              fail($sformatf("TARGET_DELAY read presented during the APB reset returned %h (pslverr %b), expected %h",
                             value, slverr, residence_goal[4]));
            if (edges < 5)
              fail($sformatf("APB read presented during the APB reset completed %0d edges after the release, before the status could settle",
                             edges));
          end
        end
        begin
          @(posedge apb_pclk);
          if (i == 1)
            @(posedge apb_pclk);
          #(phases[i] * 1ps);
          apb_presetn = 0;
          wait_core_cycles(30 + 11 * i);
          @(posedge apb_pclk);
          #(((phases[i] * 3) % 9000) * 1ps);
          apb_presetn = 1;
        end
      join
      apb_write(16'h0004, 32'hC0DE_0000 + i);
      apb_read(16'h0004, data);
      if (data != 32'hC0DE_0000 + i)
        fail($sformatf("SCRATCH reads %h after APB reset, written %h", data, 32'hC0DE_0000 + i));
      foreach (group[g])
        reg_expect(group[g], 'h001, 32'hFFFF_FFFF, residence_goal[group[g]], "TARGET_DELAY after APB reset");
      run_traffic(ROUND / 3);
    end
    polling = 1;
    fork
      poll_delays(group);
      begin
        wait_core_cycles(ROUND);
        polling = 0;
      end
    join
    drain_and_check(1, 1);
    judge_readbacks();
    report_streams();
  endtask

  task automatic test_stamps();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int group[$];
    int silent[$];
    int seen[MAX_SLICES][int];
    int active_ids[$];
    int calibrated[MAX_SLICES];
    longint polled[MAX_SLICES];
    int forged_seen[MAX_SLICES];
    longint bracketed[MAX_SLICES];
    logic [63:0] bracket_word[MAX_SLICES];
    int bracket_state[MAX_SLICES];
    int bracket_count[MAX_SLICES];
    int steps_checked;
    int forges;
    int planted;
    int turn;
    logic [31:0] data;
    logic [31:0] delay;
    logic [31:0] again;
    logic [31:0] client;
    logic [67:0] word;
    longint stop;
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 10;
    far.transit = 500;
    group = '{1, 4};
    silent = '{44, 3};
    counts = '{4, 24, 60, 9, 382};
    foreach (group[g]) begin
      automatic int s = group[g];
      ids = '{11, 22, 33, silent[g], -1};
      tx_cal[s].clear();
      tx_cal[s].place_stamps(1, 240);
      tx_cal[s].fill(ids, counts);
      rx_cal[s].copy_from(tx_cal[s]);
      configured[s] = 1;
      target[s] = TX_RES_PACED + far.transit + RX_GOAL;
      calibrated[s] = 0;
    end
    configure(target);
    active_ids = '{11, 22, 33};
    foreach (group[g]) begin
      foreach (active_ids[i])
        void'(add_stream(group[g], active_ids[i], SRC_PACED, 0.8));
      void'(add_stream(group[g], silent[g], SRC_OFF, 0.0));
      polled[group[g]] = 0;
      forged_seen[group[g]] = 0;
      bracketed[group[g]] = 0;
      bracket_state[group[g]] = 0;
    end
    steps_checked = 0;
    forges = 0;
    two_pct = 30;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    traffic_on = 1;

    // poll the measurement readback, calibrate each target once; a slice whose client port has just shown a
    // marked block is read first, so that LAST_CLIENT is seen for every client. Two stamps of each slice are
    // moved back by large offsets that between them set and clear every high bit of the delay, and both
    // saturate the error upwards. For a third stamp, left as sent, its client's lane is raised to 65,535
    // (+plant_ref) and the target residence G to 65,535, so that D - R + G stays at or above the lane and the
    // error D - lane saturates downwards; G and the lane are set back once the measurement is checked.
    if (!$value$plusargs("plant_ref=%d", planted))
      planted = 65535;
    stop = now + rounds * ROUND;
    turn = 0;
    while ((now < stop || steps_checked < 3 * group.size()) && now < stop + 5 * ROUND && !failed) begin
      int s;
      bit ready;
      ready = now > stop - 6 * ROUND;
      foreach (group[g])
        if (calibrated[group[g]] == 0)
          ready = 0;
      // a client's first measurement only sets its reference, so only measured clients' stamps are moved
      if (ready && forges == 0) begin
        forges = 1;
        foreach (group[g]) begin
          forge_measured_only[group[g]] = 1;
          forge_left[group[g]] = 1;
          forge_offset[group[g]] = 32'h5A3C_0000;
        end
      end
      if (steps_checked == group.size() && forges == 1) begin
        forges = 2;
        foreach (group[g]) begin
          forge_left[group[g]] = 1;
          forge_offset[group[g]] = 32'hA5C3_0000;
        end
      end
      if (steps_checked == 2 * group.size() && forges == 2) begin
        forges = 3;
        foreach (group[g]) begin
          forge_left[group[g]] = 1;
          forge_offset[group[g]] = 0;
        end
      end

      s = group[turn];
      turn = (turn + 1) % group.size();
      foreach (group[g])
        if (last_measure_time[group[g]] > polled[group[g]]
            && (last_measure_time[s] <= polled[s] || polled[group[g]] < polled[s]))
          s = group[g];
      polled[s] = now;

      // the table word of the client of a moved stamp, read before and after its measurement
      foreach (group[g]) begin
        automatic int f = group[g];
        logic [67:0] word;
        // the word is read and the lane raised on the fast APB clock, because the block of a stamp can be
        // read out some 1,000 cycles after the stamp leaves
        if (forged_at[f] > bracketed[f] && bracket_state[f] == 0) begin
          int measured_before;
          measured_before = marked_count(f, forged_client[f]);
          bracket_count[f] = measured_before;
          apb_fast = 1;
          mem_read(f, 6, forged_client[f], word);
          bracket_word[f] = word[63:0];
          if (forges == 3) begin
            ref_write(f, forged_client[f], planted, 1);
            reg_write(f, 'h001, 32'h0000_FFFF);
          end
          apb_fast = 0;
          bracket_state[f] = 1;
          if (last_measure_time[f] > forged_at[f] && marked_count(f, forged_client[f]) != measured_before)
            fail($sformatf("slice %0d client %0d measured while its word was read after the moved stamp", f,
                           forged_client[f]));
        end else if (bracket_state[f] == 1 && last_measure_time[f] > forged_at[f]
                     && last_measure_client[f] == forged_client[f]
                     && (forges == 3 || last_measure_delay[f] >= 32'h0001_0000)) begin
          logic [31:0] measured;
          logic [31:0] residence;
          logic [31:0] goal;
          // a second measurement of the client before this check steps the word again, so the moved
          // stamp is tried again on the next stamp
          if (marked_count(f, forged_client[f]) != bracket_count[f] + 1) begin
            $display("slice %0d client %0d measured %0d times before the check, moved stamp tried again", f,
                     forged_client[f], marked_count(f, forged_client[f]) - bracket_count[f]);
            if (forges == 3)
              reg_write(f, 'h001, residence_goal[f]);
            forge_left[f] = 1;
            bracketed[f] = forged_at[f];
            bracket_state[f] = 0;
            continue;
          end
          mem_read(f, 6, forged_client[f], word);
          reg_read(f, 'h004, measured);
          reg_read(f, 'h00F, residence);
          reg_read(f, 'h001, goal);
          if (forges == 3) begin
            int lane;
            int value;
            bit learned;
            value = learned_value(longint'(measured), int'(residence[11:0]), int'(goal[15:0]));
            check_saturated_step(f, forged_client[f], bracket_word[f], word[63:0], measured, 65535);
            ref_read(f, forged_client[f], lane, learned);
            $display("slice %0d client %0d: lane raised to %0d, LAST_DELAY %0d, LAST_RESIDENCE %0d, lane after %0d",
                     f, forged_client[f], planted, measured, residence[11:0], lane);
            if (lane != trimmed(65535, 1, value) || !learned)
              fail($sformatf("slice %0d client %0d: lane %0d (learned %b) after a measurement of D - R + G %0d against 65535, %0d expected",
                             f, forged_client[f], lane, learned, value, trimmed(65535, 1, value)));
            reg_write(f, 'h001, residence_goal[f]);
            ref_write(f, forged_client[f],
                      learned_value(longint'(measured), int'(residence[11:0]), residence_goal[f]), 1);
          end else
            check_saturated_step(f, forged_client[f], bracket_word[f], word[63:0], measured, goal);
          steps_checked++;
          bracketed[f] = forged_at[f];
          bracket_state[f] = 0;
        end
      end
      begin
        reg_read(s, 'h004, delay);
        reg_read(s, 'h005, client);
        reg_read(s, 'h004, again);
        if (client[31])
          seen[s][int'(client[6:0])] = 1;
        if (client[31] && delay == again && delay >= 32'h0001_0000)
          forged_seen[s] |= delay[31] ? 2 : 1;

        // every value read back must be the delay of a marked block of that client read out at the client port
        if (client[31] && delay == again) begin
          bit found;
          found = 0;
          if (marked_delays[s].exists(int'(client[6:0])))
            foreach (marked_delays[s][int'(client[6:0])][i])
              if (longint'(delay) <= marked_delays[s][int'(client[6:0])][i]
                  && longint'(delay) >= marked_delays[s][int'(client[6:0])][i] - 120)
                found = 1;
          if (!found)
            fail($sformatf("slice %0d LAST_DELAY %0d of client %0d matches no marked block read out", s, delay,
                           client[6:0]));
        end
        if (calibrated[s] == 0 && now > 3 * ROUND + core_release_time && client[31] && delay == again
            && int'(client[6:0]) == last_measure_client[s] && now - last_measure_time[s] > 200) begin
          longint bench_delay;
          bench_delay = last_measure_delay[s];
          if (longint'(delay) > bench_delay || longint'(delay) < bench_delay - 120)
            fail($sformatf("slice %0d LAST_DELAY %0d, bench saw %0d at the client port", s, delay, bench_delay));
          calibrated[s] = int'(delay) - int'(last_measure_residence[s]) + RX_GOAL;
          $display("slice %0d calibration: LAST_DELAY %0d, receive residence %0d, transit %0d, target %0d -> %0d", s,
                   delay, last_measure_residence[s], far.transit, target[s], calibrated[s]);
          target[s] = calibrated[s];
        end
      end
    end
    foreach (group[g]) begin
      automatic int s = group[g];
      foreach (active_ids[i]) begin
        $display("slice %0d client %0d: %0d stamps sent, %0d blocks delivered, seen in LAST_CLIENT %0d", s,
                 active_ids[i], streams[gid(s, active_ids[i])].stamps_sent, streams[gid(s, active_ids[i])].delivered,
                 seen[s].exists(active_ids[i]));
        if (!seen[s].exists(active_ids[i]))
          fail($sformatf("slice %0d client %0d never showed in LAST_CLIENT", s, active_ids[i]));
        if (streams[gid(s, active_ids[i])].stamps_sent == 0)
          fail($sformatf("slice %0d client %0d never got a stamp", s, active_ids[i]));
      end
      if (calibrated[s] == 0)
        fail($sformatf("slice %0d: no measurement to calibrate from", s));
      if (forged_seen[s] != 3)
        fail($sformatf("slice %0d: the delays of the moved stamps were not both read back (%b)", s, forged_seen[s]));
      if (bracket_state[s] != 0)
        fail($sformatf("slice %0d: the measurement of a moved stamp was never seen", s));
    end

    // the silent clients are re-initialized while the others drain; having received nothing, none may start
    walks_running = group.size();
    foreach (group[g]) begin
      automatic int s = group[g];
      automatic int c = silent[g];
      fork
        begin
          reinit_client(s, c, reinit_trigger(s, c, 200 + 40 * s), 0);
          walks_running--;
        end
      join_none
    end
    $display("%0d saturated loop steps checked", steps_checked);
    if (steps_checked != 3 * group.size())
      fail($sformatf("%0d saturated loop steps checked, %0d expected", steps_checked, 3 * group.size()));
    drain_and_check(1, 1);
    while (walks_running != 0)
      @(posedge core_clk);
    foreach (group[g]) begin
      automatic int s = group[g];
      reg_read(s, 'h009, data);
      $display("slice %0d: stamps sent %0d, abandoned %0d", s, tx_mon[s].stamps, data);
      if (data == 0)
        fail($sformatf("slice %0d: the silent client's arming was never abandoned", s));
      reg_read(s, 'h00C, data);
      if (data != 0)
        fail($sformatf("slice %0d MARK_DROPS %0d with one stamp sub-slot", s, data));
      reg_read(s, 'h00B, data);
      $display("slice %0d: measurements %0d, expected %0d (%0d receive anomalies)", s, data, measurements_expected[s],
               measure_anomalies[s]);
      if (longint'(data) > measurements_expected[s] + measure_anomalies[s]
          || longint'(data) + measure_anomalies[s] < measurements_expected[s])
        fail($sformatf("slice %0d MEASUREMENTS %0d, bench delivered %0d marked blocks", s, data,
                       measurements_expected[s]));
      reg_read(s, 'h005, client);
      reg_read(s, 'h004, delay);
      if (!client[31] || int'(client[6:0]) != last_measure_client[s])
        fail($sformatf("slice %0d LAST_CLIENT %h, last marked block delivered was client %0d", s, client,
                       last_measure_client[s]));
      if (longint'(delay) > last_measure_delay[s] || longint'(delay) < last_measure_delay[s] - 120)
        fail($sformatf("slice %0d LAST_DELAY %0d, bench saw %0d at the client port", s, delay, last_measure_delay[s]));
      $display("slice %0d: final delay %0d against target %0d", s, delay, target[s]);
      if (delay < 32'h0001_0000 && (delay > target[s] + ROUND || delay + ROUND < target[s]))
        fail($sformatf("slice %0d: delay %0d stays a round away from target %0d", s, delay, target[s]));

      // the silent client is loaded but has received nothing, so the sweep never starts it
      mem_read(s, 6, silent[g], word);
      if (!word[19] || word[62] || word[63] || word[27:20] != 0)
        fail($sformatf("slice %0d silent client %0d reads %h: receive loaded, not running, not synced, nothing pending expected",
                       s, silent[g], word[63:0]));
    end
    report_streams();
  endtask

  // the far ends of slices 3 and 0 drift 200 ppm in opposite directions
  task automatic test_ppm();
    int target[MAX_SLICES];
    int group[$];
    int offsets[$];
    client_stream st;
    group = '{3, 0};
    offsets = '{200, -200};
    far.transit = 250;
    foreach (group[g]) begin
      automatic int s = group[g];
      tx_cal[s].clear();
      tx_cal[s].owner[100] = OWNER_STAMP;
      tx_cal[s].owner[260] = OWNER_STAMP;
      tx_cal[s].owner[420] = OWNER_STAMP;
      for (int c = 0; c < 12; c++)
        for (int j = 0; j < 3; j++)
          tx_cal[s].owner[c * 7 + 160 * j] = 10 + c;
      tx_cal[s].build_links();
      rx_cal[s].copy_from(tx_cal[s]);
      configured[s] = 1;
      far.ppm[s] = offsets[g];
      target[s] = TX_RES_PACED + far.transit + RX_GOAL;
    end
    configure(target);
    far.start = now;
    foreach (group[g]) begin
      for (int c = 0; c < 12; c++)
        void'(add_stream(group[g], 10 + c, SRC_PACED, 0.9));
      st = add_stream(group[g], 10, SRC_PACED, 1.0002);
      st = add_stream(group[g], 11, SRC_PACED, 0.9998);
    end
    two_pct = 20;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    traffic_on = 1;
    polling = 1;
    fork
      poll_delays(group);
      begin
        wait_core_cycles(5 * ROUND);
        polling = 0;
      end
    join
    drain_and_check(1, 1);
    judge_readbacks();
    report_streams();
  endtask

  // dry restarts, underrun, back-pressure and a calendar change on slices 2 and 0
  task automatic test_order();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    int group[$];
    client_stream moved[$];
    far.transit = 200;
    group = '{2, 0};
    counts = '{236, 60, 40, 20, 12, 3, 107};
    ids = '{2, 17, 44, 71, 24, 99, -1};
    foreach (group[g]) begin
      standard_calendar(group[g], 2, ids, counts);
      target[group[g]] = TX_RES_PACED + far.transit + RX_GOAL;
    end
    configure(target);
    foreach (group[g]) begin
      automatic int s = group[g];
      void'(add_stream(s, 2, SRC_DRY, 1.0));
      void'(add_stream(s, 17, SRC_PACED, 0.5));
      void'(add_stream(s, 44, SRC_DRY, 1.0));
      void'(add_stream(s, 71, SRC_PACED, 0.25));
      moved.push_back(add_stream(s, 24, SRC_PACED, 0.9));
      void'(add_stream(s, 99, SRC_PACED, 0.6));
    end
    two_pct = 40;
    allow_tx_drops = 0;
    set_strict_after(2 * ROUND);
    run_traffic(2 * ROUND);

    // back-pressure on both output ports
    mtn_ready_pct = 85;
    cli_rx_ready_pct = 70;
    run_traffic(2 * ROUND);
    mtn_ready_pct = 100;
    cli_rx_ready_pct = 100;

    // drain client 24, then move it to free sub-slots
    foreach (moved[g])
      moved[g].kind = SRC_OFF;
    wait_core_cycles(ROUND + far.transit + 2000);
    foreach (group[g]) begin
      automatic int s = group[g];
      int words[int];
      int placed;
      if (moved[g].rx_seq.size() != 0)
        fail($sformatf("slice %0d client 24 still has %0d blocks undelivered before its move", s,
                       moved[g].rx_seq.size()));
      for (int t = 0; t < SUBSLOTS; t++)
        if (tx_cal[s].owner[t] == 24) begin
          tx_cal[s].owner[t] = OWNER_FREE;
          words[t / 2] = 1;
        end
      placed = 0;
      for (int t = 5; t < SUBSLOTS && placed < 15; t += 32) begin
        int u;
        u = t;
        while (tx_cal[s].owner[u] != OWNER_FREE)
          u = (u + 1) % SUBSLOTS;
        tx_cal[s].owner[u] = 24;
        words[u / 2] = 1;
        placed++;
      end
      tx_cal[s].build_links();
      rx_cal[s].copy_from(tx_cal[s]);
      if (tx_cal[s].check() != "")
        fail($sformatf("bench calendar change breaks the rule: %s", tx_cal[s].check()));
      apb_fast = 1;
      foreach (words[w]) begin
        reg_write(s, 'h011, tx_cal[s].word(w));
        reg_write(s, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd4});
        mem_wait(s);
        reg_write(s, 'h010, {15'd0, 1'b1, 8'(w), 5'd0, 3'd5});
        mem_wait(s);
      end
      apb_fast = 0;
    end
    fork
      reinit_client(group[0], 24, reinit_trigger(group[0], 24, wrap_start_word(group[0], 24)), 6);
      reinit_client(group[1], 24, reinit_trigger(group[1], 24, wrap_start_word(group[1], 24)), 6);
    join
    foreach (moved[g]) begin
      moved[g].rx_restart();
      moved[g].tx_any = 0;
      moved[g].subslots = tx_cal[group[g]].count(24);
      moved[g].rate = 0.9 * moved[g].subslots / real'(ROUND);
      moved[g].kind = SRC_PACED;
    end
    set_strict_after(2 * ROUND);
    traffic_on = 1;
    polling = 1;
    fork
      poll_delays(group);
      begin
        wait_core_cycles(3 * ROUND);
        polling = 0;
      end
    join
    foreach (moved[g])
      if (moved[g].departed == 0)
        fail($sformatf("slice %0d client 24 sent nothing after its move", group[g]));
    drain_and_check(1, 1);
    judge_readbacks();
    report_streams();
  endtask

  // table words of clients without sub-slots or traffic keep what configuration wrote, every bit
  task automatic check_table_words();
    logic [63:0] patterns[3];
    patterns[0] = {2'b00, 14'h2A5C, 20'hA5C3E, 8'h5A, 1'b1, 9'h1A5, 1'b1, 9'h0C3};
    patterns[1] = {2'b10, ~patterns[0][61:0]};
    patterns[2] = {2'b11, 14'h0, 20'h0, 8'h0, 1'b0, 9'h15A, 1'b1, 9'h0A5};
    apb_fast = 1;
    for (int s = 0; s < num_slices; s++)
      foreach (patterns[i])
        mem_write(s, 6, 77 + 8 * s + i, {4'd0, patterns[i]});
    wait_core_cycles(1100);
    for (int s = 0; s < num_slices; s++)
      foreach (patterns[i]) begin
        logic [67:0] readback;
        mem_read(s, 6, 77 + 8 * s + i, readback);
        if (readback[63:0] != patterns[i])
          fail($sformatf("slice %0d table word %0d reads %h, written %h", s, 77 + 8 * s + i, readback[63:0],
                         patterns[i]));
      end
    apb_fast = 0;
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [67:0] pattern;
    logic [67:0] readback;
    int rows[$];
    int widths[7];
    int top_rows[7];
    logic [67:0] live_mask[7];
    bit slverr;
    widths = '{68, 68, 68, 68, 32, 32, 64};

    // the sweep, readout and scheduler keep updating positions, pending count and phase of a table word
    for (int m = 0; m < 7; m++)
      live_mask[m] = widths[m] == 68 ? '1 : (68'd1 << widths[m]) - 1;
    live_mask[6] = (((68'd1 << 20) - 1) << 28) | (68'd1 << 9);
    top_rows = '{256, 256, 256, 256, 256, 256, 128};

    // top registers
    apb_write(16'h0004, 32'hA5A5_5A5A);
    apb_read(16'h0004, data);
    if (data != 32'hA5A5_5A5A)
      fail($sformatf("SCRATCH reads %h", data));
    apb_write(16'h0004, 32'h5A5A_A5A5);
    apb_read(16'h0004, data);
    if (data != 32'h5A5A_A5A5)
      fail($sformatf("SCRATCH reads %h", data));
    apb_read(16'h0008, data);
    if (data[8:0] != 9'(1 << 8 | ((1 << num_slices) - 1)))
      fail($sformatf("STATUS reads %h", data));
    apb_read(16'h0010, data);
    if (data != 0)
      fail($sformatf("BAD_ID_DROPS reads %0d", data));
    if (num_slices < 8) begin
      bad_id_to_send = 5;
      wait_core_cycles(100);
      apb_read(16'h0010, data);
      if (data != bad_id_beats)
        fail($sformatf("BAD_ID_DROPS reads %0d after %0d beats to slice 7", data, bad_id_beats));
    end
    apb_expect_error(0, 16'h0014);
    apb_expect_error(1, 16'h0040);
    apb_expect_error(0, 16'h7FFC);
    if (num_slices < 8)
      apb_expect_error(0, slice_addr(num_slices, 'h000));

    // slice registers, in full on the two end slices
    for (int s = 0; s < num_slices; s++) begin
      reg_expect(s, 'h000, 32'h7, 32'h1, "STATUS");
      if (s != 0 && s != num_slices - 1)
        continue;
      reg_expect(s, 'h002, 32'hFFFF, 32'h0210, "LOOP_GAIN");
      reg_expect(s, 'h005, 32'h8000_0000, 0, "LAST_CLIENT");
      for (int r = 6; r <= 13; r++)
        reg_expect(s, r, 32'hFFFF_FFFF, 0, $sformatf("counter %0d", r));
      reg_write(s, 'h001, 32'h0000_1000 + s * 17);
      reg_write(s, 'h002, 32'h0000_0305 + s);
      reg_expect(s, 'h001, 32'hFFFF_FFFF, 32'h0000_1000 + s * 17, "TARGET_DELAY");
      reg_expect(s, 'h002, 32'hFFFF, 32'h0305 + s, "LOOP_GAIN");
    end
    check_table_words();
    begin
      logic [15:0] holes[$];
      holes = '{slice_addr(2, 'h00E), slice_addr(2, 'h020), slice_addr(7, 'h3FF)};
      foreach (holes[i]) begin
        apb_access(0, holes[i], 0, data, slverr);
        if (!slverr)
          $display("note: undefined slice offset %h answers without pslverr (data %h)", holes[i], data);
      end
    end

    // every memory of one slice; its receive entries may be read out while written, so its deliveries are ignored
    ignore_slice = 4;
    far.muted = 1;
    rows = '{0, 127, 170, 255};
    begin
      logic [67:0] expected[7][256];
      for (int pass = 0; pass < 2; pass++) begin
        for (int m = 0; m < 7; m++)
          foreach (rows[i])
            if (rows[i] < top_rows[m] && (pass == 0 || i == 0)) begin
              logic [67:0] mask;
              if (pass == 0)
                pattern = {4'(rows[i] + m), $urandom, $urandom};
              else
                pattern = ~expected[m][rows[i]];
              mask = widths[m] == 68 ? '1 : (68'd1 << widths[m]) - 1;
              expected[m][rows[i]] = pattern & mask;
              mem_write(4, m, rows[i], pattern);
            end
        for (int m = 0; m < 7; m++)
          foreach (rows[i])
            if (rows[i] < top_rows[m] && (pass == 0 || i == 0)) begin
              logic [67:0] mask;
              mask = live_mask[m];
              mem_read(4, m, rows[i], readback);
              if ((readback & mask) != (expected[m][rows[i]] & mask))
                fail($sformatf("slice 4 memory %0d row %0d reads %h, written %h", m, rows[i], readback & mask,
                               expected[m][rows[i]] & mask));
            end
      end

      // a core reset clears queues and keeps calendars
      core_reset(200, 10);
      wait_init();
      for (int m = 0; m < 6; m++) begin
        mem_read(4, m, 170, readback);
        if (m >= 4) begin
          if (readback[31:0] != expected[m][170][31:0])
            fail($sformatf("slice 4 calendar %0d row 170 lost its contents in core reset: %h", m, readback[31:0]));
        end else if (readback != 0)
          fail($sformatf("slice 4 memory %0d row 170 not cleared by core reset: %h", m, readback));
      end
    end
    for (int s = 0; s < num_slices; s++) begin
      pattern = {4'h0, 32'h0, 32'hFEED_0000 + s};
      mem_write(s, 4, 200, pattern);
      mem_read(s, 4, 200, readback);
      if (readback[31:0] != pattern[31:0])
        fail($sformatf("slice %0d transmit calendar row 200 reads %h", s, readback[31:0]));
    end

    // the receive banks and calendar of every slice, on rows outside the round
    for (int s = 0; s < num_slices; s++)
      for (int m = 2; m < 6; m++) begin
        int row;
        if (m == 4)
          continue;
        row = m == 5 ? 245 : 250;
        pattern = {4'(s + m), 32'hC0DE_0000 + 32'(s), 32'hFACE_0000 + 32'(m)};
        mem_write(s, m, row, pattern);
        mem_read(s, m, row, readback);
        if ((readback & live_mask[m]) != (pattern & live_mask[m]))
          fail($sformatf("slice %0d memory %0d row %0d reads %h, written %h", s, m, row,
                         readback & live_mask[m], pattern & live_mask[m]));
      end

    // core domain in reset
    check_async_ready = 1;
    fork
      core_reset(377, 160);
      begin
        wait_core_cycles(60);
        apb_expect_error(0, slice_addr(3, 'h001));
        apb_read(16'h0000, data);
        if (data != 32'h55A1_0001)
          fail("ID unreadable during core reset");
        apb_read(16'h0008, data);
        if (data[8:0] != 0)
          fail($sformatf("STATUS %h during core reset", data));
      end
    join
    wait_init();
    reg_expect(3, 'h000, 32'h7, 32'h1, "STATUS after core reset");
  endtask

  // Slice 0 with six clients from 80 to 112 and a block in every sub-slot. cli_rx_ready is held at 0 for more than
  // a sweep period, and the beats queued at the stall come out first. A client whose oldest waiting block is then
  // older than any residence it showed before the stall has blocks due, and the round robin must serve it before
  // any other client has had three claims.
  localparam int TURN_SLICE = 0;
  localparam int TURN_STALL = 1300;
  localparam int TURN_MARGIN = 100;
  localparam int TURN_QUEUED = 16;
  localparam int TURN_BLOCKS = 12;
  bit turn_watch;
  int turn_beats;
  bit turn_due[int];
  longint turn_longest[int];
  longint turn_first[int];
  int turn_blocks[int];
  int turn_most;

  function automatic void turn_beat(logic [9:0] id, bit two);
    int client;
    if (int'(id[9:7]) != TURN_SLICE)
      return;
    client = int'(id[6:0]);
    turn_beats++;
    if (turn_beats < TURN_QUEUED)
      return;
    if (turn_beats == TURN_QUEUED) begin
      foreach (turn_longest[c]) begin
        client_stream st;
        st = streams[gid(TURN_SLICE, c)];
        if (st.rx_arrival.size() != 0 && now - st.rx_arrival[0] > turn_longest[c] + TURN_MARGIN)
          turn_due[c] = 1;
      end
      return;
    end
    if (turn_due.exists(client) && !turn_first.exists(client)) begin
      turn_first[client] = now;
      foreach (turn_blocks[other]) begin
        if (turn_blocks[other] > turn_most)
          turn_most = turn_blocks[other];
        if (turn_blocks[other] > TURN_BLOCKS)
          fail($sformatf("rx_turns: client %0d.%0d first served after %0d blocks of client %0d.%0d since the stall, more than %0d",
                         TURN_SLICE, client, turn_blocks[other], TURN_SLICE, other, TURN_BLOCKS));
      end
    end
    if (!turn_blocks.exists(client))
      turn_blocks[client] = 0;
    turn_blocks[client] += two ? 2 : 1;
  endfunction

  task automatic test_rx_turns();
    int target[MAX_SLICES];
    int ids[$];
    int counts[$];
    longint disorder;
    far.transit = 300;
    ids = '{80, 81, 91, 96, 100, 112};
    counts = '{40, 120, 40, 100, 60, 60};
    standard_calendar(TURN_SLICE, 0, ids, counts);
    target[TURN_SLICE] = TX_RES_SATURATED + far.transit + RX_GOAL;
    configure(target);
    foreach (ids[i])
      void'(add_stream(TURN_SLICE, ids[i], SRC_SATURATED, 1.0));
    two_pct = 50;
    allow_tx_drops = 1;
    set_strict_after(ROUND);
    run_traffic(ROUND);

    // longest wait of each client's oldest block
    turn_longest.delete();
    foreach (ids[i])
      turn_longest[ids[i]] = 0;
    repeat (2 * ROUND) begin
      @(posedge core_clk);
      foreach (ids[i]) begin
        client_stream st;
        st = streams[gid(TURN_SLICE, ids[i])];
        if (st.rx_arrival.size() != 0 && now - st.rx_arrival[0] > turn_longest[ids[i]])
          turn_longest[ids[i]] = now - st.rx_arrival[0];
      end
    end

    // blocks past the readable life may be lost over the stall, but not reordered
    foreach (streams[k]) begin
      streams[k].rx_synced = 0;
      streams[k].strict_delivered = 0;
    end
    strict_time = now + 100 * ROUND;
    cli_rx_ready_pct = 0;
    wait_core_cycles(TURN_STALL);
    turn_beats = 0;
    turn_due.delete();
    turn_first.delete();
    turn_blocks.delete();
    turn_most = 0;
    turn_watch = 1;
    cli_rx_ready_pct = 100;
    wait_core_cycles(1500);
    turn_watch = 0;
    foreach (ids[i])
      if (turn_due.exists(ids[i]) && !turn_first.exists(ids[i]))
        fail($sformatf("rx_turns: client %0d.%0d not served within 1,500 cycles of the stall", TURN_SLICE, ids[i]));
    $display("rx_turns: %0d beats after the stall, %0d clients with blocks due, %0d judged, at most %0d blocks of another client before one's first",
             turn_beats, turn_due.num(), turn_first.num(), turn_most);
    disorder = 0;
    foreach (streams[k])
      disorder += streams[k].acquisition_disorder;
    if (disorder != 0)
      fail($sformatf("rx_turns: %0d blocks delivered after a newer block of their client", disorder));

    strict_time = now;
    run_traffic(ROUND);
    drain_and_check(1, 1);
    check_delivery_counts();
    report_streams();
  endtask

  // directed runs of the plan reviews; sign-off's bench is built without REVIEW_RUNS, which leaves their tasks
  // out of its compile
  `include "review_readout.svh"
  `include "review_control.svh"
  `include "review_reset.svh"
  `include "review_pace.svh"
  `include "review_stamp.svh"
  `include "review_start.svh"
  `include "review_prompt.svh"
  `include "review_reinit.svh"
  `include "review_table.svh"

  // sequence
  initial begin
    int target_cycles;
    now = 0;
    failed = 0;
    finished = 0;
    traffic_on = 0;
    measuring = 0;
    two_pct = 50;
    mtn_ready_pct = 100;
    cli_rx_ready_pct = 100;
    allow_tx_drops = 0;
    burst_mode = 0;
    burst_slice = 0;
    burst_count = 0;
    strict_time = 0;
    core_release_time = 0;
    core_assert_time = 0;
    reset_edges_judged = 0;
    ready_return_time = 0;
    in_core_reset = 1;
    awaiting_ready = 1;
    offer_in_reset = 0;
    far_keeps_sending = 0;
    ready_high_cycles = 0;
    ready_offered_cycles = 0;
    bad_id_beats = 0;
    ignore_slice = -1;
    acquire_key = -1;
    if (!$value$plusargs("trace=%d", trace_key))
      trace_key = -1;
    show_residence = $test$plusargs("residence");
    bad_id_to_send = 0;
    rr_pointer = 0;
    held_key = 0;
    held_blocks = 0;
    beats_delivered = 0;
    blocks_delivered = 0;
    apb_busy = 0;
    apb_tickets = 0;
    apb_turn = 0;
    apb_fast = 0;
    popped_valid = 0;
    calibrating = 0;
    check_async_ready = 0;
    align_watch = 0;
    polling = 0;
    pace_watch = 0;
    counting_slices = 0;
    restart_watch = 0;
    prompt_watch = 0;
    turn_watch = 0;
    num_slices = 8;
    far = new(100);
    for (int s = 0; s < MAX_SLICES; s++) begin
      configured[s] = 0;
      residence_goal[s] = RX_GOAL;
      tx_cal[s] = new();
      rx_cal[s] = new();
      tx_mon[s] = new(s, tx_cal[s]);
      rx_mon[s] = new(s, rx_cal[s]);
      offered_counted[s] = 0;
      departed_counted[s] = 0;
      stamps_received[s] = 0;
      measurements_expected[s] = 0;
      unloaded_expected[s] = 0;
      measure_anomalies[s] = 0;
      last_measure_client[s] = -1;
      last_measure_delay[s] = 0;
      last_measure_residence[s] = 0;
      last_measure_time[s] = 0;
      align_count[s] = 0;
      forge_left[s] = 0;
      forge_header[s] = 0;
      forge_offset[s] = 0;
      forged_client[s] = -1;
      forged_at[s] = 0;
    end
    core_rst_n = 0;
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tb_time = TB_START;
    cli_tx_valid = 0;
    cli_tx_data = '0;
    cli_tx_id = '0;
    cli_tx_two = 0;
    cli_rx_ready = 1;
    mtn_rx_valid = 0;
    mtn_rx_data = '0;
    mtn_rx_chan = '0;
    mtn_rx_sor = 0;
    mtn_tx_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("max_cycles=%d", target_cycles))
      target_cycles = 400000;
    max_cycles = target_cycles;
    $display("run %s, core clock %0.3f ns", test, period_ns);

    power_up();
    $display("powered up at cycle %0d", now);
    case (test)
      "workload": test_workload();
      "reset": test_reset();
      "stamps": test_stamps();
      "ppm": test_ppm();
      "order": test_order();
      "apb": test_apb();
      "stamp_keep": test_stamp_keep();
      "rx_turns": test_rx_turns();
`ifdef REVIEW_RUNS
      "tx_wait": test_tx_wait();
      "rx_pass": test_rx_pass();
      "reinit_traffic": test_reinit_traffic();
      "reassign": test_reassign();
      "backlog_build": test_backlog_build();
      "backlog_drain": test_backlog_drain();
      "ref_relearn": test_ref_relearn();
      "acquire_3": test_acquire(3);
      "acquire_16": test_acquire(16);
      "acquire_470": test_acquire(470);
      "acquire_join": test_acquire(3, 20);
      "large_client": test_large_client();
      "reset_far_end": test_reset_far_end();
      "tx_pace": test_tx_pace();
      "tx_pace_dry": test_tx_pace_dry();
      "tx_pace_feed": test_tx_pace_feed();
      "tx_full_order": test_tx_full_order();
      "stamp_phase": test_stamp_phase();
      "stamp_burst": test_stamp_burst();
      "stamp_big": test_stamp_big();
      "rx_start": test_rx_start();
      "rx_reinit_start": test_rx_reinit_start();
      "rx_order": test_rx_order();
      "rx_prompt_start": test_rx_prompt_start();
      "reinit_stall": test_reinit_stall();
      "table_wait": test_table_wait();
`endif
      default: fail($sformatf("unknown test %s", test));
    endcase
    finished = 1;
    $display("run %s ended at cycle %0d", test, now);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
