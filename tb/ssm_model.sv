package ssm_model;

  localparam int SUBSLOTS = 480;
  localparam int PAIRS = 240;
  localparam int CLIENTS = 128;
  localparam int ROUND = 3264;
  localparam int MAX_SLICES = 8;
  localparam int LINK_STAMP = 510;
  localparam int LINK_FREE = 511;
  localparam int OWNER_FREE = -1;
  localparam int OWNER_STAMP = -2;
  localparam logic [7:0] STAMP_TYPE = 8'hD5;

  // client block format
  function automatic logic [21:0] block_hash(logic [9:0] id, logic [31:0] seq);
    logic [31:0] mix;
    mix = (seq * 32'h9E37_79B1) ^ ({22'd0, id} * 32'h85EB_CA6B) ^ 32'h5BD1_E995;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    return mix[31:10] ^ {12'd0, mix[9:0]};
  endfunction

  function automatic logic [65:0] client_block(int slice, int client, int unsigned seq);
    logic [9:0] id;
    logic [1:0] header;
    id = {slice[2:0], client[6:0]};
    header = seq[0] ? 2'b10 : 2'b01;
    return {block_hash(id, seq), seq, id, header};
  endfunction

  // returns 1 for an intact client block
  function automatic bit decode_block(logic [65:0] block, output int slice, output int client,
                                      output int unsigned seq);
    logic [9:0] id;
    id = block[11:2];
    slice = int'(id[9:7]);
    client = int'(id[6:0]);
    seq = block[43:12];
    if (block[1:0] == 2'b00 || block[1:0] == 2'b11)
      return 0;
    if (block[1:0] != (seq[0] ? 2'b10 : 2'b01))
      return 0;
    return block[65:44] == block_hash(id, seq);
  endfunction

  function automatic bit is_filler(logic [65:0] block);
    return block == 66'd0;
  endfunction

  // calendar of one direction of one slice
  class ssm_calendar;
    int owner[SUBSLOTS];
    int link[SUBSLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (owner[s]) begin
        owner[s] = OWNER_FREE;
        link[s] = LINK_FREE;
      end
    endfunction

    function void copy_from(ssm_calendar other);
      foreach (owner[s]) begin
        owner[s] = other.owner[s];
        link[s] = other.link[s];
      end
    endfunction

    function void place_stamps(int count, int offset);
      for (int i = 0; i < count; i++)
        owner[(offset + (i * SUBSLOTS) / count) % SUBSLOTS] = OWNER_STAMP;
    endfunction

    // spread each client evenly, smallest first; a negative client leaves its share unassigned
    function void fill(int clients[$], int counts[$]);
      int order[$];
      int held[SUBSLOTS];
      foreach (held[s])
        held[s] = owner[s] != OWNER_FREE;
      foreach (clients[i])
        order.push_back(i);
      order.sort() with (counts[item]);
      foreach (order[k]) begin
        int i;
        int n;
        int offset;
        i = order[k];
        n = counts[i];
        offset = -1;
        for (int o = 0; o < SUBSLOTS / n && offset < 0; o++) begin
          bit clear;
          clear = 1;
          for (int j = 0; j < n; j++)
            if (held[(o + (j * SUBSLOTS) / n) % SUBSLOTS])
              clear = 0;
          if (clear)
            offset = o;
        end
        for (int j = 0; j < n; j++) begin
          int ideal;
          int spot;
          ideal = ((offset < 0 ? 0 : offset) + (j * SUBSLOTS) / n) % SUBSLOTS;
          spot = -1;
          for (int d = 0; d < SUBSLOTS && spot < 0; d++) begin
            if (!held[(ideal + d) % SUBSLOTS])
              spot = (ideal + d) % SUBSLOTS;
            else if (!held[(ideal + SUBSLOTS - d) % SUBSLOTS])
              spot = (ideal + SUBSLOTS - d) % SUBSLOTS;
          end
          if (spot < 0)
            break;
          held[spot] = 1;
          owner[spot] = clients[i] < 0 ? OWNER_FREE : clients[i];
        end
      end
      build_links();
    endfunction

    function void build_links();
      for (int s = 0; s < SUBSLOTS; s++) begin
        if (owner[s] == OWNER_STAMP)
          link[s] = LINK_STAMP;
        else if (owner[s] < 0)
          link[s] = LINK_FREE;
        else begin
          link[s] = s;
          for (int d = 1; d <= SUBSLOTS; d++)
            if (owner[(s + d) % SUBSLOTS] == owner[s]) begin
              link[s] = (s + d) % SUBSLOTS;
              break;
            end
        end
      end
    endfunction

    function int count(int client);
      int n = 0;
      foreach (owner[s])
        if (owner[s] == client)
          n++;
      return n;
    endfunction

    function int stamps();
      int n = 0;
      foreach (owner[s])
        if (owner[s] == OWNER_STAMP)
          n++;
      return n;
    endfunction

    // calendar rule
    function string check();
      int first[int];
      int last[int];
      if (stamps() > 8)
        return $sformatf("%0d stamp sub-slots", stamps());
      for (int s = 0; s < SUBSLOTS; s++) begin
        int c;
        c = owner[s];
        if (c < 0)
          continue;
        if (!first.exists(c))
          first[c] = s;
        else if (s - last[c] > 160)
          return $sformatf("client %0d gap %0d at %0d", c, s - last[c], s);
        last[c] = s;
      end
      foreach (first[c]) begin
        if (count(c) < 3)
          return $sformatf("client %0d has %0d sub-slots", c, count(c));
        if (first[c] + SUBSLOTS - last[c] > 160)
          return $sformatf("client %0d wrap gap %0d", c, first[c] + SUBSLOTS - last[c]);
      end
      return "";
    endfunction

    function logic [15:0] entry(int s);
      if (owner[s] == OWNER_STAMP)
        return {7'd0, 9'd510};
      if (owner[s] < 0)
        return {7'd0, 9'd511};
      return {owner[s][6:0], link[s][8:0]};
    endfunction

    function logic [31:0] word(int w);
      return {entry(2 * w + 1), entry(2 * w)};
    endfunction

    function void clients(ref int list[$]);
      bit seen[int];
      list.delete();
      foreach (owner[s])
        if (owner[s] >= 0 && !seen.exists(owner[s])) begin
          seen[owner[s]] = 1;
          list.push_back(owner[s]);
        end
    endfunction
  endclass

  typedef enum int {SRC_OFF, SRC_SATURATED, SRC_PACED, SRC_DRY} source_kind_t;

  // one client end to end
  class client_stream;
    int slice;
    int client;
    source_kind_t kind;
    int subslots;
    real allowance;
    real rate;
    int backlog;
    real allowance_cap;
    int burst_left;
    longint quiet_until;
    int dry_gap_min;
    int dry_gap_max;

    int unsigned next_seq;
    longint take_time[int unsigned];
    longint offered;
    longint offered_counted;

    bit tx_any;
    int unsigned tx_last;
    longint tx_last_take;
    longint departed;
    longint departed_counted;

    int unsigned rx_seq[$];
    longint rx_arrival[$];
    bit rx_marked[$];
    longint rx_stamp[$];
    bit rx_synced;
    bit rx_any;
    int unsigned rx_last;
    longint delivered;
    longint strict_delivered;
    longint acquisition_skips;
    longint acquisition_disorder;
    longint stamps_sent;
    longint last_delivery;
    longint stamped_residence[int unsigned];
    longint sync_backlog;

    function new(int slice, int client);
      this.slice = slice;
      this.client = client;
      kind = SRC_OFF;
      allowance = 0.0;
      rate = 0.0;
      backlog = 0;
      allowance_cap = 2.0;
      burst_left = 0;
      quiet_until = 0;
      dry_gap_min = 100;
      dry_gap_max = 400;
      next_seq = 0;
      offered = 0;
      offered_counted = 0;
      tx_any = 0;
      tx_last = 0;
      tx_last_take = 0;
      departed = 0;
      departed_counted = 0;
      rx_synced = 0;
      rx_any = 0;
      rx_last = 0;
      delivered = 0;
      strict_delivered = 0;
      acquisition_skips = 0;
      acquisition_disorder = 0;
      stamps_sent = 0;
      last_delivery = 0;
      sync_backlog = 0;
    endfunction

    // pacing
    function void tick(longint now);
      if (kind == SRC_PACED) begin
        allowance += rate;
        if (allowance > allowance_cap)
          allowance = allowance_cap;
      end else if (kind == SRC_DRY) begin
        if (burst_left == 0 && now >= quiet_until) begin
          burst_left = 1 + $urandom_range(3);
          allowance = burst_left;
        end
      end
    endfunction

    function int available();
      case (kind)
        SRC_SATURATED: return 2;
        SRC_PACED: return allowance + backlog >= 2.0 ? 2 : allowance + backlog >= 1.0 ? 1 : 0;
        SRC_DRY: return burst_left >= 2 ? 2 : burst_left;
        default: return 0;
      endcase
    endfunction

    function void consume(int blocks, longint now);
      if (kind == SRC_PACED) begin
        if (backlog >= blocks)
          backlog -= blocks;
        else begin
          allowance -= blocks - backlog;
          backlog = 0;
        end
      end
      else if (kind == SRC_DRY) begin
        burst_left -= blocks;
        if (burst_left <= 0) begin
          burst_left = 0;
          quiet_until = now + dry_gap_min + $urandom_range(dry_gap_max - dry_gap_min);
        end
      end
    endfunction

    // receive restarts after a core reset or a re-init
    function void rx_restart();
      rx_seq.delete();
      rx_arrival.delete();
      rx_marked.delete();
      rx_stamp.delete();
      rx_synced = 0;
      rx_any = 0;
    endfunction

    function void prune_take(int unsigned upto);
      int unsigned keys[$];
      foreach (take_time[k])
        if (k <= upto)
          keys.push_back(k);
        else
          break;
      foreach (keys[i])
        take_time.delete(keys[i]);
    endfunction
  endclass

  // far end of the MTN path: a delay line per channel with an optional rate offset
  class far_end;
    int transit;
    int ppm[MAX_SLICES];
    longint start;
    logic [131:0] data_q[MAX_SLICES][$];
    bit sor_q[MAX_SLICES][$];
    longint release_q[MAX_SLICES][$];
    bit open[MAX_SLICES];
    bit muted;

    function new(int transit);
      this.transit = transit;
      start = 0;
      muted = 0;
      foreach (ppm[c]) begin
        ppm[c] = 0;
        open[c] = 0;
      end
    endfunction

    function void flush();
      foreach (open[c]) begin
        data_q[c].delete();
        sor_q[c].delete();
        release_q[c].delete();
        open[c] = 0;
      end
    endfunction

    // each channel keeps its queued beats up to the end of a round and drops the rest
    function void end_round();
      foreach (open[c]) begin
        int keep;
        keep = 0;
        foreach (sor_q[c][i])
          if (sor_q[c][i])
            keep = i;
        while (data_q[c].size() > keep) begin
          void'(data_q[c].pop_back());
          void'(sor_q[c].pop_back());
          void'(release_q[c].pop_back());
        end
      end
    endfunction

    function void push(int chan, logic [131:0] data, bit sor, longint now);
      longint drift;
      drift = ((now - start) * ppm[chan]) / 1000000;
      if (muted || (!open[chan] && !sor))
        return;
      open[chan] = 1;
      data_q[chan].push_back(data);
      sor_q[chan].push_back(sor);
      release_q[chan].push_back(now + transit - drift);
    endfunction

    // one beat per cycle, earliest release first
    function bit pop(longint now, output int chan, output logic [131:0] data, output bit sor);
      int best;
      best = -1;
      foreach (open[c])
        if (release_q[c].size() > 0 && release_q[c][0] <= now)
          if (best < 0 || release_q[c][0] < release_q[best][0])
            best = c;
      chan = best;
      data = '0;
      sor = 0;
      if (best < 0)
        return 0;
      data = data_q[best].pop_front();
      sor = sor_q[best].pop_front();
      void'(release_q[best].pop_front());
      return 1;
    endfunction
  endclass

  typedef struct {
    int client;
    int subslot;
    longint stamp;
    longint seen;
  } stamp_note_t;

  // one direction of one channel at an MTN port
  class channel_monitor;
    int slice;
    ssm_calendar cal;
    bit started;
    int pair;
    longint rounds;
    longint round_start;
    longint window_blocks;
    longint window_rounds;
    longint window_cycles;
    bit window_open;
    longint payload_this_round;
    longint stamps;
    stamp_note_t pending[$];
    longint last_sor_time;

    function new(int slice, ssm_calendar cal);
      this.slice = slice;
      this.cal = cal;
      restart();
      window_blocks = 0;
      window_rounds = 0;
      window_cycles = 0;
      window_open = 0;
      stamps = 0;
    endfunction

    function void restart();
      started = 0;
      pair = 0;
      rounds = 0;
      round_start = 0;
      payload_this_round = 0;
      pending.delete();
      last_sor_time = 0;
    endfunction

    // pair sequence, round accounting; returns an error text
    // a receive monitor waits for the start of round; a transmit one requires it
    function string beat_start(bit sor, longint now, bit measuring, bit lenient);
      if (!started) begin
        if (!sor)
          return lenient ? "skip" : "first beat after start is not the start of round";
        started = 1;
        pair = 0;
      end else begin
        pair = (pair + 1) % PAIRS;
        if (sor != (pair == 0))
          return $sformatf("start of round flag %0d at pair %0d", sor, pair);
      end
      if (sor) begin
        if (rounds > 0 && window_open && measuring) begin
          window_blocks += payload_this_round;
          window_rounds++;
          window_cycles += now - last_sor_time;
        end
        window_open = measuring;
        payload_this_round = 0;
        last_sor_time = now;
        rounds++;
      end
      return "";
    endfunction

    function real gbps(real period_ns);
      if (window_rounds == 0 || window_cycles == 0)
        return 0.0;
      return (window_blocks * 66.0) / (window_cycles * period_ns);
    endfunction
  endclass

endpackage
