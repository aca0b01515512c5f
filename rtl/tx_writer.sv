module tx_writer #(
  parameter int GUARD  = 8,
  parameter int BEHIND = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 head_valid,
  input  logic [3:0]           head_slot,
  input  logic [6:0]           head_client,
  input  logic                 head_two,
  input  logic [31:0]          head_stamp,
  output logic                 head_pop,

  output logic [1:0]           ring_req,
  output logic [1:0]           ring_we,
  output logic [1:0][7:0]      ring_addr,
  output logic [1:0][67:0]     ring_wdata,
  input  logic [1:0]           ring_gnt,
  input  logic [1:0][67:0]     ring_rdata,

  output logic [1:0]           write_req,
  output logic [1:0]           write_we,
  output logic [1:0][7:0]      write_addr,
  output logic [1:0][67:0]     write_wdata,
  input  logic [1:0]           write_gnt,

  output logic                 cal_req,
  output logic                 cal_we,
  output logic [7:0]           cal_addr,
  output logic [31:0]          cal_wdata,
  input  logic                 cal_gnt,
  input  logic [31:0]          cal_rdata,

  // two table requesters, so that the next beat's word is opened while a beat is written
  output logic [1:0]           open_req,
  output logic [1:0][6:0]      open_client,
  input  logic [1:0]           open_gnt,
  input  logic [63:0]          word,
  input  logic [1:0]           word_valid,
  output logic [1:0]           close_req,
  output logic [1:0]           close_write,
  output logic [1:0][63:0]     close_word,
  input  logic [1:0]           close_gnt,
  input  logic [1:0]           wanted,

  input  logic [8:0]           read_ptr,
  output logic [8:0]           full_slot,
  input  logic                 full_hit,
  output logic                 full_set,
  output logic [8:0]           full_set_slot,
  input  logic                 arm_valid,
  input  logic [6:0]           arm_client,
  input  logic                 arm_late,
  input  logic                 arm_held,
  input  logic                 stamp_slot_valid,
  input  logic [8:0]           stamp_slot,
  output logic                 capture_valid,
  output logic [8:0]           capture_slot,
  output logic [31:0]          capture_stamp,
  output logic                 wrote_close,
  output logic [6:0]           wrote_client,

  output logic                 drop_full,
  output logic                 drop_unloaded
);

  localparam logic [8:0] TX_AWAIT = 9'd511;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    LINK,
    ACT,
    HOLD,
    CLOSE
  } state_t;

  state_t       state;
  logic         wrote;

  logic [6:0]   client;
  logic         two;
  logic [31:0]  stamp;
  logic [3:0]   n_slot;
  logic         index;
  // a client can hold every sub-slot of the zone, so the skip limit covers all of them
  localparam int SKIP_LIMIT = GUARD + BEHIND;

  logic [4:0]   skips;
  logic         changed;
  logic         closed;

  logic [1:0]   ring_pending;
  logic [1:0]   have_block;
  logic [1:0][65:0] block;

  logic [63:10] word_held;
  logic [8:0]   wpos;
  logic [8:0]   start_pos;
  logic         loaded;
  logic [15:0]  entry;

  logic [8:0]   slot_distance;
  logic [8:0]   stamp_distance;
  logic         forbidden;
  logic         forbidden_next;
  logic         forbidden_q;
  logic         forbidden_next_q;
  logic         passed;
  logic         passed_next;
  logic         passed_q;
  logic         passed_next_q;
  logic [8:0]   read_ptr_q;
  logic         read_moved;
  logic         zone_now;
  logic         passed_now;
  logic         before_stamp;
  logic         beyond_stamp_q;
  logic         stamp_skip_q;
  logic         stamp_full_q;
  logic         stamp_skipped;

  logic [65:0]  write_block;

  logic         start;
  logic         entry_ok;
  logic         act_ready;
  logic         do_write;
  logic         do_skip;
  logic         do_return;
  logic         do_drop_full;
  logic         do_drop_unloaded;
  logic         block_done;
  logic         last_block;
  logic [8:0]   next_pos;
  logic         capture_ok;
  logic         spec;
  logic         spec_issue;

  // next beat: staging read and table open ahead of the write
  logic         sel;
  logic         n_valid;
  logic         n_sel;
  logic [6:0]   n_client;
  logic         n_two;
  logic [31:0]  n_stamp;
  logic         n_opened;
  logic [63:0]  n_word;
  logic [1:0]   n_have;
  logic [1:0][65:0] n_block;
  logic         n_ready;
  logic         n_load;
  logic         engine_free;
  logic         close_now;
  logic [8:0]   n_distance;
  logic         n_loaded;
  logic         n_risk;
  logic         n_release;
  logic         hold_next;
  logic         carry;

  function automatic logic [8:0] distance(input logic [8:0] to, input logic [8:0] from);
    logic [9:0] diff;
    diff = {1'b0, to} - {1'b0, from};
    if (diff[9]) diff = diff + 10'd480;
    return diff[8:0];
  endfunction

  // constant port fields
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ring_we[b]     = 1'b0;
      ring_addr[b]   = {4'hf, n_slot};
      ring_wdata[b]  = '0;
      write_we[b]    = 1'b1;
      write_wdata[b] = {2'b10, write_block};
    end
    cal_we    = 1'b0;
    cal_wdata = '0;
  end

  assign full_slot = wpos;

  // forbidden zone against the read pointer
  assign slot_distance  = distance(wpos, read_ptr);
  assign stamp_distance = distance(stamp_slot, read_ptr);
  assign forbidden      = (slot_distance < 9'(GUARD)) || (slot_distance >= 9'(480 - BEHIND));

  // A chain of skips spans pair starts, so its first entry can leave the behind window before a later entry
  // is decided. A later entry that has left the window too leaves after the first one, so the block goes back
  // to the first one instead. Half a round tells such an entry from one ahead of read_ptr.
  assign passed         = (slot_distance >= 9'd240) && (slot_distance < 9'(480 - BEHIND));

  // the same, one pair start later
  assign forbidden_next = (slot_distance < 9'(GUARD + 2)) || (slot_distance >= 9'(482 - BEHIND));
  assign passed_next    = (slot_distance >= 9'd242) && (slot_distance < 9'(482 - BEHIND));

  // the zone of the decision is that of the current read_ptr, which moves by at most one pair a cycle
  assign read_moved = read_ptr != read_ptr_q;
  assign zone_now   = read_moved ? forbidden_next_q : forbidden_q;
  assign passed_now = read_moved ? passed_next_q : passed_q;

  assign n_distance = distance(n_word[8:0], read_ptr);

  // a re-initialized client waits for its first dry move, which replaces the marker with a position
  assign n_loaded = n_word[9] && n_word[8:0] != TX_AWAIT;

  // a waiting next word whose position is about to leave the behind window is given back, so that
  // a dry move can take it, and opened again; this keeps the scheduler from stalling on it
  assign n_risk = n_valid && n_opened && !n_release && n_loaded
               && n_distance >= 9'(480 - BEHIND) && n_distance < 9'(484 - BEHIND);

  // the armed client's position at or before the next stamp sub-slot
  assign before_stamp = stamp_slot_valid && (arm_client == client) && (stamp_distance >= 9'd2)
                     && (stamp_distance < 9'd128) && (slot_distance <= stamp_distance);

  // A client sending just in time keeps its phase against the stamp sub-slots and may never be captured, so a
  // lone block of a late arming skips once to be captured beyond the stamp sub-slot, or goes back. The skipped
  // sub-slot must then take no later block of the client while the capture is held, as that block would leave first.
  always_ff @(posedge clk) begin
    read_ptr_q       <= read_ptr;
    forbidden_q      <= forbidden;
    forbidden_next_q <= forbidden_next;
    passed_q         <= passed;
    passed_next_q    <= passed_next;
    beyond_stamp_q   <= (stamp_distance >= 9'd2) && (slot_distance > stamp_distance);
    stamp_skip_q     <= arm_valid && arm_late && before_stamp && last_block
                     && !(n_valid && n_client == client);
    stamp_full_q     <= arm_held && before_stamp;
  end

  // staging read completion
  assign head_pop  = |(ring_req & ring_gnt) && ((ring_req & ~ring_gnt) == 2'b00);

  // block decision
  assign entry_ok   = (entry[15:9] == client) && (entry[8:0] < 9'd480);
  assign act_ready  = have_block[index] && (write_req == 2'b00);
  assign last_block = (index == two);

  always_comb begin
    do_write         = 1'b0;
    do_skip          = 1'b0;
    do_return        = 1'b0;
    do_drop_full     = 1'b0;
    do_drop_unloaded = 1'b0;
    if (state == LOOKUP && !loaded) begin
      do_drop_unloaded = 1'b1;
    end else if (state == ACT && act_ready) begin
      if (stamp_skipped && (full_hit || !entry_ok || !beyond_stamp_q)) do_return = 1'b1;
      else if (full_hit) do_drop_full = 1'b1;
      else if (!entry_ok) do_drop_unloaded = 1'b1;
      else if (skips != 5'd0 && !stamp_skipped && passed_now && wpos != start_pos) do_return = 1'b1;
      else if (zone_now && skips == 5'(SKIP_LIMIT)) do_drop_full = 1'b1;
      else if (zone_now) do_skip = 1'b1;
      else if (stamp_full_q) do_drop_full = 1'b1;
      else if (stamp_skip_q && skips == 5'd0) do_skip = 1'b1;
      else do_write = 1'b1;
    end
  end

  assign block_done = do_write | do_drop_full | do_drop_unloaded;
  // a drop leaves the position where the block started
  assign next_pos   = (do_write | do_skip) ? entry[8:0]
                    : (((do_drop_full | do_drop_unloaded) && skips != 5'd0) || do_return) ? start_pos : wpos;
  assign capture_ok = arm_valid && (arm_client == client) && stamp_slot_valid && beyond_stamp_q;

  // a close after a written block voids the scheduler's earlier dry moves of this client
  assign close_now    = state == CLOSE && close_req[sel] && close_gnt[sel];
  assign wrote_close  = close_now && wrote;
  assign wrote_client = client;

  // the next position's calendar word is read while the block is decided, when the decision cannot stall
  assign spec_issue = (state == LINK) && (have_block[index] || ring_pending[index])
                   && ((write_req & ~write_gnt) == 2'b00);

  // the next beat is taken from the ring into the stage as soon as the stage is empty
  assign start       = head_valid && !n_valid;
  assign n_ready     = n_valid && n_opened && (n_have == {n_two, 1'b1});
  assign engine_free = (state == IDLE) || (state == CLOSE && (closed || close_now));
  assign n_load      = engine_free && n_ready;

  // A written last block keeps the word for a staged beat of the same client whose staging reads
  // have been granted, so that its first block is decided as soon after that write as a second
  // block would be. A dry move, the walk or configuration waiting for the word ends the run.
  assign hold_next = last_block && do_write && n_valid && !n_opened && n_client == client && !wanted[sel]
                  && (n_have | ring_pending) == {n_two, 1'b1};
  assign carry     = state == HOLD && !wanted[sel] && n_have == {n_two, 1'b1};

  // beat sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      open_req      <= 2'b00;
      ring_req      <= 2'b00;
      ring_pending  <= 2'b00;
      have_block    <= 2'b00;
      cal_req       <= 1'b0;
      write_req     <= 2'b00;
      close_req     <= 2'b00;
      close_write   <= 2'b00;
      closed        <= 1'b0;
      sel           <= 1'b0;
      n_valid       <= 1'b0;
      n_sel         <= 1'b0;
      n_opened      <= 1'b0;
      n_release     <= 1'b0;
      n_have        <= 2'b00;
      full_set      <= 1'b0;
      capture_valid <= 1'b0;
      drop_full     <= 1'b0;
      drop_unloaded <= 1'b0;
      spec          <= 1'b0;
    end else begin
      full_set      <= do_write;
      capture_valid <= do_write & capture_ok;
      drop_full     <= do_drop_full;
      drop_unloaded <= do_drop_unloaded;

      ring_pending <= ring_req & ring_gnt;
      ring_req     <= ring_req & ~ring_gnt;
      n_have       <= n_have | ring_pending;
      write_req    <= write_req & ~write_gnt;
      open_req     <= open_req & ~open_gnt;
      if (cal_gnt) cal_req <= 1'b0;
      if (word_valid[n_sel] && n_valid) n_opened <= 1'b1;

      if (do_write) write_req[wpos[0]] <= 1'b1;

      case (state)
        IDLE: ;

        LOOKUP: begin
          if (cal_gnt) state <= LINK;
        end

        LINK: begin
          spec  <= spec_issue;
          state <= ACT;
          if (spec_issue) cal_req <= 1'b1;
        end

        ACT: begin
          spec <= 1'b0;
          if (do_skip) begin
            cal_req <= !(spec && cal_gnt);
            state   <= (spec && cal_gnt) ? LINK : LOOKUP;
          end
          if (do_return) begin
            cal_req <= 1'b1;
            state   <= LOOKUP;
          end
        end

        HOLD: begin
          if (wanted[sel]) begin
            close_req[sel]   <= 1'b1;
            close_write[sel] <= 1'b1;
            closed           <= 1'b0;
            state            <= CLOSE;
          end else if (carry) begin
            n_valid         <= 1'b0;
            open_req[n_sel] <= 1'b0;
            cal_req         <= 1'b1;
            state           <= LOOKUP;
          end
        end

        CLOSE: begin
          if (close_now) begin
            close_req[sel] <= 1'b0;
            closed         <= 1'b1;
          end
          if (closed || close_now) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (block_done) begin
        if (!last_block) begin
          cal_req <= loaded && !(spec && do_write && cal_gnt);
          state   <= (spec && do_write && cal_gnt) ? LINK : LOOKUP;
        end else if (hold_next) begin
          cal_req <= 1'b0;
          state   <= HOLD;
        end else begin
          cal_req          <= 1'b0;
          close_req[sel]   <= 1'b1;
          close_write[sel] <= changed | do_write;
          closed           <= 1'b0;
          state            <= CLOSE;
        end
      end

      // the next beat opens on the requester the current beat does not hold
      if (start) begin
        n_valid   <= 1'b1;
        n_sel     <= (state == IDLE || (state == CLOSE && (closed || close_now))) ? 1'b0 : !sel;
        n_opened  <= 1'b0;
        n_have    <= 2'b00;
        ring_req  <= {head_two, 1'b1};
        open_req[(state == IDLE || (state == CLOSE && (closed || close_now))) ? 1'b0 : !sel] <= 1'b1;
      end

      if (n_risk && !n_load) begin
        close_req[n_sel]   <= 1'b1;
        close_write[n_sel] <= 1'b0;
        n_opened           <= 1'b0;
        n_release          <= 1'b1;
      end
      if (n_release && close_gnt[n_sel]) begin
        close_req[n_sel] <= 1'b0;
        open_req[n_sel]  <= 1'b1;
        n_release        <= 1'b0;
      end

      // hand the opened beat to the write sequence
      if (n_load) begin
        n_valid    <= 1'b0;
        n_opened   <= 1'b0;
        sel        <= n_sel;
        have_block <= 2'b11;
        cal_req    <= n_loaded;
        state      <= LOOKUP;
      end
    end
  end

  // beat and word registers
  always_ff @(posedge clk) begin
    if (start) begin
      n_client <= head_client;
      n_two    <= head_two;
      n_stamp  <= head_stamp;
      n_slot   <= head_slot;
    end
    for (int b = 0; b < 2; b++) begin
      if (ring_pending[b]) n_block[b] <= ring_rdata[b][65:0];
    end
    if (word_valid[n_sel] && n_valid && !n_opened) n_word <= word;

    if (n_load) begin
      client    <= n_client;
      two       <= n_two;
      stamp     <= n_stamp;
      block     <= n_block;
      word_held <= n_word[63:10];
      wpos      <= n_word[8:0];
      loaded    <= n_loaded;
      index     <= 1'b0;
      skips     <= '0;
      changed   <= 1'b0;
      wrote     <= 1'b0;
    end
    if (do_write) wrote <= 1'b1;

    if (state == LINK) entry <= wpos[0] ? cal_rdata[31:16] : cal_rdata[15:0];

    if (do_skip) skips <= skips + 5'd1;
    if (do_skip && skips == 5'd0) start_pos <= wpos;
    if (do_skip || do_return || block_done) wpos <= next_pos;
    if (do_skip && !zone_now) stamp_skipped <= 1'b1;
    if (n_load || do_return || block_done) stamp_skipped <= 1'b0;
    if (do_write) changed <= 1'b1;
    if (block_done) begin
      index <= 1'b1;
      skips <= '0;
    end
    if (carry) begin
      two   <= n_two;
      stamp <= n_stamp;
      block <= n_block;
      index <= 1'b0;
    end

    if (do_write) begin
      write_addr[wpos[0]] <= wpos[8:1];
      write_block         <= block[index];
      full_set_slot       <= wpos;
      capture_slot        <= wpos;
      capture_stamp       <= stamp;
    end

    if (spec_issue) cal_addr <= wpos[0] ? cal_rdata[24:17] : cal_rdata[8:1];
    if (do_skip || do_return || (block_done && !last_block)) cal_addr <= next_pos[8:1];
    if (n_load) cal_addr <= n_word[8:1];
    if (carry) cal_addr <= wpos[8:1];

    if (block_done && last_block) close_word[sel] <= {word_held[63:10], loaded, next_pos};
  end

  assign open_client = {n_client, n_client};

endmodule
