module rx_readout (
  input  logic              clk,
  input  logic              rst,
  input  logic              init_done,
  input  logic [31:0]       tb_time,

  input  logic              pend_set_valid,
  input  logic [6:0]        pend_set_client,

  // extractor's next pair, and the pair it writes
  input  logic [7:0]        extract_pair,
  input  logic              extract_write,
  input  logic [7:0]        extract_write_pair,

  // client blocks written, and the walk's final write of a client
  input  logic [1:0]        block_written,
  input  logic [1:0][6:0]   block_client,
  input  logic [7:0]        block_pair,
  input  logic              reinit_loaded,
  input  logic [6:0]        reinit_loaded_client,
  output logic [127:0]      started,

  // table requester 4
  output logic              open_req,
  output logic [6:0]        open_client,
  input  logic              open_gnt,
  input  logic [63:0]       word,
  input  logic              word_valid,
  output logic              close_req,
  output logic              close_write,
  output logic [63:0]       close_word,
  input  logic              close_gnt,

  // receive calendar port 1
  output logic              cal_req,
  output logic              cal_we,
  output logic [7:0]        cal_addr,
  output logic [31:0]       cal_wdata,
  input  logic              cal_gnt,
  input  logic [31:0]       cal_rdata,

  // receive bank port 1
  output logic [1:0]        bank_req,
  output logic [1:0]        bank_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][67:0]  bank_wdata,
  input  logic [1:0]        bank_gnt,
  input  logic [1:0][67:0]  bank_rdata,

  // mark lookup
  output logic              mark_lookup_valid,
  output logic [8:0]        mark_lookup_subslot,
  input  logic              mark_lookup_hit,
  input  logic [6:0]        mark_lookup_client,
  input  logic [31:0]       mark_lookup_stamp,
  input  logic [11:0]       mark_lookup_written,

  // measurement to clock recovery
  output logic              meas_valid,
  output logic [6:0]        meas_client,
  output logic [31:0]       meas_delay,
  output logic [11:0]       meas_residence,
  output logic [19:0]       meas_accrued,

  output logic              rx_out_valid,
  output logic [131:0]      rx_out_data,
  output logic [6:0]        rx_out_client,
  output logic              rx_out_two,
  input  logic              rx_out_ready,

  output logic [31:0]       last_delay,
  output logic [11:0]       last_residence,
  output logic [6:0]        last_client,
  output logic              last_valid
);

  // pending bitmap, set by the sweep or by a hold that falls due
  logic [127:0] pending_map;
  logic         clear_valid;
  logic [6:0]   clear_client;
  logic         set_valid;
  logic [6:0]   set_client;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_map <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if (set_valid && set_client == 7'(c)) begin
          pending_map[c] <= 1'b1;
        end else if (clear_valid && clear_client == 7'(c)) begin
          pending_map[c] <= 1'b0;
        end
      end
    end
  end

  // round robin pick, stage one per group of 16
  logic [6:0]      last_pick;
  logic [7:0]      group_above_any;
  logic [7:0][3:0] group_above_first;
  logic [7:0]      group_any;
  logic [7:0][3:0] group_first;
  logic [7:0]      next_above_any;
  logic [7:0][3:0] next_above_first;
  logic [7:0]      next_any;
  logic [7:0][3:0] next_first;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      next_above_any[g]   = 1'b0;
      next_above_first[g] = '0;
      next_any[g]         = 1'b0;
      next_first[g]       = '0;
      for (int j = 15; j >= 0; j--) begin
        if (pending_map[16*g + j]) begin
          next_any[g]   = 1'b1;
          next_first[g] = 4'(j);
          if (3'(g) > last_pick[6:4] || (3'(g) == last_pick[6:4] && 4'(j) > last_pick[3:0])) begin
            next_above_any[g]   = 1'b1;
            next_above_first[g] = 4'(j);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_above_any   <= '0;
      group_above_first <= '0;
      group_any         <= '0;
      group_first       <= '0;
    end else begin
      group_above_any   <= next_above_any;
      group_above_first <= next_above_first;
      group_any         <= next_any;
      group_first       <= next_first;
    end
  end

  // stage two, first group above the last pick, else first group
  logic       pick_valid;
  logic [6:0] pick_client;
  logic       choose_valid;
  logic [6:0] choose_client;

  always_comb begin
    choose_valid  = 1'b0;
    choose_client = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        choose_valid  = 1'b1;
        choose_client = {3'(g), group_first[g]};
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_above_any[g]) begin
        choose_client = {3'(g), group_above_first[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid  <= 1'b0;
      pick_client <= '0;
    end else begin
      pick_valid  <= choose_valid;
      pick_client <= choose_client;
    end
  end

  // egress buffer, output register and three more beats
  logic             push_valid;
  logic [131:0]     push_data;
  logic [6:0]       push_client;
  logic             push_two;
  logic [2:0][139:0] queue_beat;
  logic [1:0]       queue_count;
  logic             out_free;
  logic             egress_room;

  logic             out_taken;

  // the grant is registered at the pin, so a taken beat is replaced one cycle
  // later; the collector never grants one slice in two cycles running
  always_ff @(posedge clk) begin
    if (rst) out_taken <= 1'b0;
    else     out_taken <= rx_out_valid && rx_out_ready;
  end

  assign out_free    = !rx_out_valid || out_taken;
  // a claim sends at most two beats
  assign egress_room = ({1'b0, queue_count} + {2'b00, rx_out_valid}) < 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_out_valid  <= 1'b0;
      rx_out_data   <= '0;
      rx_out_client <= '0;
      rx_out_two    <= 1'b0;
      queue_beat    <= '0;
      queue_count   <= '0;
    end else begin
      if (out_free) begin
        if (queue_count != 2'd0) begin
          rx_out_valid                           <= 1'b1;
          {rx_out_two, rx_out_client, rx_out_data} <= queue_beat[0];
          queue_beat[0]                          <= queue_beat[1];
          queue_beat[1]                          <= queue_beat[2];
          if (push_valid) begin
            queue_beat[queue_count - 2'd1] <= {push_two, push_client, push_data};
          end else begin
            queue_count <= queue_count - 2'd1;
          end
        end else begin
          rx_out_valid <= push_valid;
          if (push_valid) begin
            {rx_out_two, rx_out_client, rx_out_data} <= {push_two, push_client, push_data};
          end
        end
      end else if (push_valid) begin
        queue_beat[queue_count] <= {push_two, push_client, push_data};
        queue_count             <= queue_count + 2'd1;
      end
    end
  end

  // A client's first block since a core reset or its walk's final write is queued, and the readout loads its
  // sub-slot as the read position ahead of any claim. A block that finds the queue full leaves the started bit
  // clear, so the client starts on a later block.
  localparam int STARTS = 4;

  logic [STARTS-1:0]      start_held;
  logic [STARTS-1:0][6:0] start_client;
  logic [STARTS-1:0][8:0] start_subslot;
  logic [1:0]             start_wanted;
  logic [1:0]             start_new;
  logic [1:0][STARTS-1:0] start_slot;
  logic [1:0][STARTS-1:0] start_free;
  logic                   start_ready;
  logic [1:0]             start_pick;
  logic                   placing;
  logic [1:0]             place_slot;
  logic                   place_match;
  logic                   place_done;

  function automatic logic [STARTS-1:0] lowest(input logic [STARTS-1:0] free);
    return free & ~(free - STARTS'(1));
  endfunction

  // the high half of a beat is not a first block when the low half is one of the same client
  assign start_wanted[0] = block_written[0] && !started[block_client[0]];
  assign start_wanted[1] = block_written[1] && !started[block_client[1]]
                        && !(block_written[0] && block_client[0] == block_client[1]);
  assign start_free[0]   = ~start_held;
  assign start_free[1]   = ~start_held & ~start_slot[0];
  assign start_slot[0]   = start_wanted[0] ? lowest(start_free[0]) : '0;
  assign start_slot[1]   = start_wanted[1] ? lowest(start_free[1]) : '0;
  assign start_new[0]    = start_slot[0] != '0;
  assign start_new[1]    = start_slot[1] != '0;

  always_comb begin
    start_ready = 1'b0;
    start_pick  = '0;
    for (int i = STARTS - 1; i >= 0; i--) begin
      if (start_held[i]) begin
        start_ready = 1'b1;
        start_pick  = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if ((start_new[0] && block_client[0] == 7'(c)) || (start_new[1] && block_client[1] == 7'(c))) begin
          started[c] <= 1'b1;
        end else if (reinit_loaded && reinit_loaded_client == 7'(c)) begin
          started[c] <= 1'b0;
        end
      end
    end
  end

  // a start queued before the walk's final write of its client is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      start_held    <= '0;
      start_client  <= '0;
      start_subslot <= '0;
    end else begin
      for (int i = 0; i < STARTS; i++) begin
        if (start_slot[0][i]) begin
          start_held[i]    <= 1'b1;
          start_client[i]  <= block_client[0];
          start_subslot[i] <= {block_pair, 1'b0};
        end else if (start_slot[1][i]) begin
          start_held[i]    <= 1'b1;
          start_client[i]  <= block_client[1];
          start_subslot[i] <= {block_pair, 1'b1};
        end else if ((place_done && place_match && place_slot == 2'(i))
                     || (reinit_loaded && reinit_loaded_client == start_client[i])) begin
          start_held[i] <= 1'b0;
        end
      end
    end
  end

  // claim sequence, up to CLAIM_ENTRIES entries of one client
  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    WORD,
    DECIDE,
    FETCH,
    CLOSE
  } claim_state_t;

  localparam int CLAIM_ENTRIES = 4;

  // the readout keeps off the pairs next to the extractor's write position, where a read could
  // take an entry before its write; a client starts on a block at least SYNC_PAIRS old
  localparam int YOUNG_PAIRS = 4;
  localparam int AHEAD_PAIRS = 8;
  localparam int SYNC_PAIRS  = 81;

  claim_state_t state;
  logic [63:0]  claim_word;
  logic [8:0]   fetch_subslot;
  logic         cal_arrive;
  logic         cal_have;
  logic [1:0][15:0] cal_entries;
  logic         owner_ok;
  logic [1:0]   bank_arrive;
  logic         bank_have;
  logic [67:0]  entry_word;
  logic         half_valid;
  logic [65:0]  half_block;
  logic [8:0]   fetched_link;
  logic         fetched;
  logic [7:0]   pair_now;
  logic         synced;
  logic         starting;
  logic [13:0]  start_phase;
  logic [7:0]   pending;
  logic [1:0]   fetches;
  logic         entry_valid;
  logic         entry_aged;
  logic         entry_wait;
  logic         entry_stale;
  logic         entry_hold;
  logic         entry_counts;
  logic         entry_sends;
  logic         synced_next;
  logic [7:0]   pending_next;
  logic [7:0]   pending_less;
  logic         take_next;
  logic         close_clear;
  logic         rpos_blocked;
  logic         link_blocked;
  logic         loaded_next;
  logic         spec_ready;
  logic [8:0]   spec_link;
  logic         spec_issue;
  logic         spec_out;
  logic         claim_next;
  logic         recent_valid;
  logic [1:0]   recent_age;
  logic [6:0]   recent_client;
  logic         discard;
  logic         link_behind;
  logic         crossed;

  // pairs written since an entry's pair, 0 for the pair written next
  function automatic logic [7:0] age(input logic [7:0] now_pair, input logic [7:0] pair);
    logic [8:0] back;
    back = {1'b0, now_pair} - {1'b0, pair};
    if (back[8]) back = back + 9'd240;
    return back[7:0];
  endfunction

  function automatic logic blocked(input logic [7:0] now_pair, input logic [7:0] pair);
    logic [7:0] back;
    back = age(now_pair, pair);
    return back <= 8'(YOUNG_PAIRS) || back >= 8'(240 - AHEAD_PAIRS);
  endfunction

  assign cal_we     = 1'b0;
  assign cal_wdata  = '0;
  assign bank_we    = '0;
  assign bank_wdata = '0;

  assign fetched      = cal_have && bank_have;
  assign fetched_link = cal_entries[fetch_subslot[0]][8:0];
  assign owner_ok     = cal_entries[fetch_subslot[0]][15:9] == open_client;
  assign entry_valid  = entry_word[67] && owner_ok;
  assign rpos_blocked = blocked(pair_now, claim_word[18:11]);
  assign link_blocked = blocked(pair_now, fetched_link[8:1]);
  assign entry_aged   = age(pair_now, fetch_subslot[8:1]) >= 8'(SYNC_PAIRS);
  assign link_behind  = age(pair_now, fetched_link[8:1]) > age(pair_now, fetch_subslot[8:1]);

  // a link outside the round, or a sub-slot of another client, loses the position
  // until the next re-init
  assign loaded_next  = fetched_link < 9'd480 && owner_ok;

  // until its first block is read, a client passes empty entries without using its pending count
  // and waits on a recent block, so that it starts on a block about one sweep period old
  assign entry_wait   = !synced && entry_valid && !entry_aged;
  assign entry_hold   = entry_wait || entry_stale;
  assign entry_counts = !entry_stale && (synced || (entry_valid && entry_aged));
  assign entry_sends  = entry_valid && entry_counts;
  assign synced_next  = synced || entry_counts;
  // the claim that starts a client leaves the phase just below a whole sub-slot, so that the next one falls due
  // at the next visit, and the blocks after the first are released as if the first had been released there
  assign start_phase  = (starting || (!synced && synced_next)) ? 14'h0fff : claim_word[61:48];
  // the start keeps at most one sweep period of pending count, so a small client does not read a round ahead
  assign pending_less = pending - 8'd1;
  assign pending_next = (synced || !entry_counts) ? pending - {7'd0, entry_counts}
                      : (pending_less > claim_word[47:40]) ? claim_word[47:40] : pending_less;
  // a link to an entry older than the one just taken has crossed the extractor, and every entry from there
  // round to this one holds an older round; the claim closes on that entry and discards it
  assign crossed      = loaded_next && !link_blocked && synced_next && link_behind;
  assign take_next    = loaded_next && !link_blocked && !crossed && fetches != 2'(CLAIM_ENTRIES - 1)
                     && (!synced_next || pending_next != 8'd0);

  // the next entry is requested as soon as the link arrives, and dropped if the claim ends
  assign spec_ready = (cal_have || cal_arrive) && (bank_have || bank_arrive != 2'b00) && !fetched;
  assign spec_link  = cal_arrive ? cal_rdata[16*fetch_subslot[0] +: 9] : cal_entries[fetch_subslot[0]][8:0];
  assign spec_issue = state == FETCH && spec_ready && !spec_out && spec_link < 9'd480
                   && fetches != 2'(CLAIM_ENTRIES - 1);

  // a beat is sent when it holds two blocks, and a half beat at the end of the claim
  always_comb begin
    push_valid  = 1'b0;
    push_two    = 1'b0;
    push_client = open_client;
    push_data   = {66'd0, half_block};
    if (fetched && state == FETCH) begin
      if (entry_sends && half_valid) begin
        push_valid = 1'b1;
        push_two   = 1'b1;
        push_data  = {entry_word[65:0], half_block};
      end else if (entry_hold || !take_next) begin
        push_valid = half_valid || (entry_sends && !entry_wait);
        push_data  = half_valid ? {66'd0, half_block} : {66'd0, entry_word[65:0]};
      end
    end
  end

  // next claim, right after a close; a client just cleared is left out until its bitmap bit has settled
  assign claim_next = init_done && pick_valid && egress_room
                   && !(recent_valid && recent_client == pick_client);

  // the start being placed is still queued, and not dropped by a walk meanwhile
  assign place_match = start_held[place_slot] && start_client[place_slot] == open_client;
  assign place_done  = state == WORD && word_valid && placing;

  // A claim that stops at a client's first block while it is younger than SYNC_PAIRS holds the client and the
  // pair at which that block is SYNC_PAIRS old, and sets the client's bitmap bit again at that pair rather than
  // leave it to the next sweep visit. A stop that finds the hold taken waits for the visit, and the walk's final
  // write of the client drops the hold.
  logic       hold_valid;
  logic       hold_due;
  logic [6:0] hold_client;
  logic [7:0] hold_pair;
  logic       young_stop;
  logic [8:0] due_pair;
  logic       hold_fire;

  assign due_pair   = {1'b0, fetch_subslot[8:1]} + 9'(SYNC_PAIRS);
  assign hold_fire  = hold_due && !pend_set_valid;
  assign set_valid  = pend_set_valid || hold_fire;
  assign set_client = pend_set_valid ? pend_set_client : hold_client;

  // the stop is taken in the cycle after the decision, while the claim still holds the sub-slot
  always_ff @(posedge clk) begin
    if (rst) begin
      young_stop  <= 1'b0;
      hold_valid  <= 1'b0;
      hold_due    <= 1'b0;
      hold_client <= '0;
      hold_pair   <= '0;
    end else begin
      young_stop <= fetched && state == FETCH && entry_wait;
      if (hold_fire || (hold_valid && reinit_loaded && reinit_loaded_client == hold_client)) begin
        hold_valid <= 1'b0;
        hold_due   <= 1'b0;
      end else if (hold_valid && hold_pair == pair_now) begin
        hold_due <= 1'b1;
      end else if (young_stop && !hold_valid) begin
        hold_valid  <= 1'b1;
        hold_client <= open_client;
        hold_pair   <= due_pair >= 9'd240 ? 8'(due_pair - 9'd240) : due_pair[7:0];
      end
    end
  end

  logic [67:0] bank_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_now <= '0;
    end else begin
      pair_now <= extract_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      last_pick      <= '0;
      open_req       <= 1'b0;
      open_client    <= '0;
      close_req      <= 1'b0;
      close_write    <= 1'b0;
      close_word     <= '0;
      close_clear    <= 1'b0;
      claim_word     <= '0;
      synced         <= 1'b0;
      starting       <= 1'b0;
      pending        <= '0;
      fetches        <= '0;
      spec_out       <= 1'b0;
      half_valid     <= 1'b0;
      half_block     <= '0;
      fetch_subslot  <= '0;
      cal_req        <= 1'b0;
      cal_addr       <= '0;
      bank_req       <= '0;
      bank_addr      <= '0;
      cal_arrive     <= 1'b0;
      bank_arrive    <= '0;
      cal_have       <= 1'b0;
      bank_have      <= 1'b0;
      cal_entries    <= '0;
      entry_word     <= '0;
      clear_valid    <= 1'b0;
      clear_client   <= '0;
      recent_valid   <= 1'b0;
      recent_age     <= '0;
      recent_client  <= '0;
      discard        <= 1'b0;
      placing        <= 1'b0;
      place_slot     <= '0;
    end else begin
      clear_valid <= 1'b0;
      discard     <= 1'b0;
      if (recent_age != 2'd0) begin
        recent_age <= recent_age - 2'd1;
      end else begin
        recent_valid <= 1'b0;
      end

      // queue and calendar reads
      cal_arrive  <= cal_req & cal_gnt;
      bank_arrive <= bank_req & bank_gnt;
      if (cal_gnt) begin
        cal_req <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_gnt[b]) begin
          bank_req[b] <= 1'b0;
        end
      end
      if (cal_arrive) begin
        cal_entries <= cal_rdata;
        cal_have <= 1'b1;
      end
      if (bank_arrive != 2'b00) begin
        entry_word <= bank_entry;
        bank_have  <= 1'b1;
      end
      if (open_gnt) begin
        open_req <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (init_done && start_ready) begin
            open_req    <= 1'b1;
            open_client <= start_client[start_pick];
            placing     <= 1'b1;
            place_slot  <= start_pick;
            state       <= OPEN;
          end else if (claim_next) begin
            open_req    <= 1'b1;
            open_client <= pick_client;
            last_pick   <= pick_client;
            state       <= OPEN;
          end
        end

        OPEN: begin
          if (open_gnt) begin
            state <= WORD;
          end
        end

        // the first entry is requested with the word and dropped if the claim ends at once
        WORD: begin
          // a start goes only into a loaded word whose readout has not started
          if (word_valid && placing) begin
            close_req   <= 1'b1;
            close_write <= place_match && word[19] && !word[63];
            close_word  <= {word[63:19], start_subslot[place_slot], word[9:0]};
            close_clear <= 1'b0;
            state       <= CLOSE;
          end else if (word_valid) begin
            claim_word          <= word;
            synced              <= word[63];
            starting            <= 1'b0;
            pending             <= word[27:20];
            fetch_subslot       <= word[18:10];
            cal_req             <= 1'b1;
            cal_addr            <= word[18:11];
            bank_req[word[10]]  <= 1'b1;
            bank_addr[word[10]] <= word[18:11];
            cal_have            <= 1'b0;
            bank_have           <= 1'b0;
            state               <= DECIDE;
          end
        end

        // nothing due or no position: close and clear the bit; an entry next to the write position:
        // close and try again later
        DECIDE: begin
          fetches    <= '0;
          spec_out   <= 1'b0;
          half_valid <= 1'b0;
          if (!claim_word[19] || pending == 8'd0) begin
            cal_req     <= 1'b0;
            bank_req    <= '0;
            close_req   <= 1'b1;
            close_write <= pending != 8'd0;
            close_word  <= {claim_word[63:28], 8'd0, claim_word[19:0]};
            close_clear <= 1'b1;
            state       <= CLOSE;
          end else if (rpos_blocked) begin
            cal_req     <= 1'b0;
            bank_req    <= '0;
            close_req   <= 1'b1;
            close_write <= 1'b0;
            close_word  <= claim_word;
            close_clear <= 1'b0;
            state       <= CLOSE;
          end else begin
            state <= FETCH;
          end
        end

        // a recent block of a client not yet started: keep the position and hold the client until the block is old
        // enough, or until the next sweep visit when no hold is free
        FETCH: begin
          if (spec_issue) begin
            spec_out                <= 1'b1;
            cal_req                 <= 1'b1;
            cal_addr                <= spec_link[8:1];
            bank_req[spec_link[0]]  <= 1'b1;
            bank_addr[spec_link[0]] <= spec_link[8:1];
          end
          if (fetched) begin
            spec_out <= 1'b0;
            if (entry_hold) begin
              cal_req     <= 1'b0;
              bank_req    <= '0;
              close_req   <= 1'b1;
              close_write <= 1'b1;
              close_word  <= {synced, claim_word[62], start_phase, claim_word[47:28], pending, 1'b1, fetch_subslot,
                              claim_word[9:0]};
              close_clear <= 1'b1;
              state       <= CLOSE;
            end else begin
              synced   <= synced_next;
              starting <= starting || (!synced && synced_next);
              pending  <= pending_next;
              fetches  <= fetches + 2'd1;
              if (entry_sends && !half_valid) begin
                half_valid <= 1'b1;
                half_block <= entry_word[65:0];
              end else if (entry_sends) begin
                half_valid <= 1'b0;
              end
              if (take_next) begin
                fetch_subslot <= fetched_link;
                cal_have      <= 1'b0;
                bank_have     <= 1'b0;
                if (!spec_out) begin
                  cal_req                    <= 1'b1;
                  cal_addr                   <= fetched_link[8:1];
                  bank_req[fetched_link[0]]  <= 1'b1;
                  bank_addr[fetched_link[0]] <= fetched_link[8:1];
                end
              end else begin
                cal_req       <= 1'b0;
                bank_req      <= '0;
                fetch_subslot <= fetched_link;
                discard       <= crossed;
                close_req     <= 1'b1;
                close_write   <= 1'b1;
                close_word    <= {synced_next, claim_word[62], start_phase, claim_word[47:28],
                                  loaded_next ? pending_next : 8'd0,
                                  loaded_next, fetched_link, claim_word[9:0]};
                close_clear   <= !loaded_next || pending_next == 8'd0;
                state         <= CLOSE;
              end
            end
          end
        end

        CLOSE: begin
          if (close_gnt) begin
            close_req    <= 1'b0;
            close_write  <= 1'b0;
            clear_valid  <= close_clear;
            clear_client <= open_client;
            if (close_clear) begin
              recent_valid  <= 1'b1;
              recent_age    <= 2'd3;
              recent_client <= open_client;
            end
            placing      <= 1'b0;
            state        <= IDLE;
            // the same client waits a cycle, so that the sweep and the measurement can take its word between claims
            if (claim_next && !start_ready && pick_client != open_client) begin
              open_req    <= 1'b1;
              open_client <= pick_client;
              last_pick   <= pick_client;
              state       <= OPEN;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign bank_entry = bank_arrive[1] ? bank_rdata[1] : bank_rdata[0];

  // entries written since the readout last took them; a claim that reaches an entry not written
  // since then stops there. A discarded entry is cleared the cycle after the claim's decision, from
  // the position it closes with, so that the readout waits there for the entry's next write.
  logic [479:0] unread;
  logic         entry_taken;

  assign entry_taken = fetched && state == FETCH && !entry_hold && synced_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      for (int s = 0; s < 480; s++) begin
        if (extract_write && extract_write_pair == 8'(s / 2)) begin
          unread[s] <= 1'b1;
        end else if ((entry_taken || discard) && fetch_subslot == 9'(s)) begin
          unread[s] <= 1'b0;
        end
      end
    end
  end

  // looked up a cycle ahead, since an entry arrives at least two cycles after its sub-slot is set
  logic unread_fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread_fetch <= 1'b0;
    end else begin
      unread_fetch <= unread[fetch_subslot];
    end
  end

  assign entry_stale = !unread_fetch;

  // marked entries, looked up the cycle after they are taken
  logic       lookup_pending;
  logic [8:0] lookup_subslot;
  logic [6:0] lookup_client;
  logic        stamp_valid;
  logic [31:0] stamp_time;
  logic [11:0] stamp_written;
  logic [6:0]  stamp_client;
  logic [19:0] lookup_accrued;
  logic [19:0] stamp_accrued;
  logic signed [20:0] accrued_now;

  // sub-slots due and not yet read behind the taken entry, with the phase, in 2^-12 sub-slot; at the
  // client's rate this is how long the entry had been due when the sweep released it
  assign accrued_now = signed'({1'b0, pending_next, 12'd0}) + 21'(signed'(claim_word[61:48]));

  assign mark_lookup_valid   = lookup_pending;
  assign mark_lookup_subslot = lookup_subslot;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      lookup_subslot <= '0;
      lookup_client  <= '0;
      stamp_valid    <= 1'b0;
      stamp_time     <= '0;
      stamp_written  <= '0;
      stamp_client   <= '0;
      meas_valid     <= 1'b0;
      meas_client    <= '0;
      meas_delay     <= '0;
      meas_residence <= '0;
      meas_accrued   <= '0;
      lookup_accrued <= '0;
      stamp_accrued  <= '0;
      last_delay     <= '0;
      last_residence <= '0;
      last_client    <= '0;
      last_valid     <= 1'b0;
    end else begin
      lookup_pending <= fetched && state == FETCH && entry_sends && entry_word[66];
      lookup_subslot <= fetch_subslot;
      lookup_client  <= open_client;
      lookup_accrued <= accrued_now < 21'sd0 ? 20'd0 : accrued_now[19:0];

      // a stamp of another client is taken from the slot but not measured
      stamp_valid   <= lookup_pending && mark_lookup_hit && mark_lookup_client == lookup_client;
      stamp_time    <= mark_lookup_stamp;
      stamp_written <= mark_lookup_written;
      stamp_client  <= lookup_client;
      stamp_accrued <= lookup_accrued;

      // the residence is below a round, so the low bits of the time wrap once at most
      meas_valid     <= stamp_valid;
      meas_client    <= stamp_client;
      meas_delay     <= tb_time - stamp_time;
      meas_residence <= tb_time[11:0] - stamp_written;
      meas_accrued   <= stamp_accrued;
      if (meas_valid) begin
        last_delay     <= meas_delay;
        last_residence <= meas_residence;
        last_client    <= meas_client;
        last_valid     <= 1'b1;
      end
    end
  end

endmodule
