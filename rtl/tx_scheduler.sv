module tx_scheduler #(
  parameter int BEHIND    = 16,
  parameter int DRY_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,

  output logic                 cal_req,
  output logic                 cal_we,
  output logic [7:0]           cal_addr,
  output logic [31:0]          cal_wdata,
  input  logic                 cal_gnt,
  input  logic [31:0]          cal_rdata,

  output logic [1:0]           read_req,
  output logic [1:0]           read_we,
  output logic [1:0][7:0]      read_addr,
  output logic [1:0][67:0]     read_wdata,
  input  logic [1:0]           read_gnt,
  input  logic [1:0][67:0]     read_rdata,

  output logic                 open_req,
  output logic [6:0]           open_client,
  input  logic                 open_gnt,
  input  logic [63:0]          word,
  input  logic                 word_valid,
  output logic                 close_req,
  output logic                 close_write,
  output logic [63:0]          close_word,
  input  logic                 close_gnt,

  output logic [8:0]           read_ptr,
  output logic                 pair_started,
  input  logic [8:0]           full_slot,
  output logic                 full_hit,
  input  logic                 full_set,
  input  logic [8:0]           full_set_slot,
  output logic                 arm_valid,
  output logic [6:0]           arm_client,
  output logic                 arm_late,
  output logic                 arm_held,
  output logic                 stamp_slot_valid,
  output logic [8:0]           stamp_slot,
  input  logic                 capture_valid,
  input  logic [8:0]           capture_slot,
  input  logic [31:0]          capture_stamp,
  input  logic                 wrote_close,
  input  logic [6:0]           wrote_client,
  input  logic [1:0]           writer_held,
  input  logic [1:0][6:0]      writer_client,

  output logic                 tx_out_valid,
  output logic [131:0]         tx_out_data,
  output logic                 tx_out_sor,
  input  logic                 tx_out_ready,

  output logic                 stamp_sent,
  output logic                 stamp_abandoned
);

  // marker of a re-initialized client that waits for its first dry move
  localparam logic [8:0] TX_AWAIT = 9'd511;

  localparam logic [65:0] FILLER = '0;

  // pace generator
  logic [6:0]   pace;
  logic [7:0]   pace_sum;
  logic         pace_wrap;
  logic         tick;
  logic [2:0]   pending;
  logic         busy;
  logic         room;
  logic         issue;

  // pair in process
  logic [8:0]   pair_ptr;
  logic [1:0]   pair_full;
  logic         cal_pending;
  logic         have_cal;
  logic [31:0]  cal_word;
  logic [1:0]   read_pending;
  logic [1:0][67:0] entry_data;
  logic         compose;

  logic [479:0] full;

  // compose decode
  logic [1:0][6:0] pair_client;
  logic [1:0][8:0] pair_link;
  logic [1:0][8:0] pair_slot;
  logic [1:0]   is_client;
  logic [1:0]   is_stamp;
  logic [1:0]   send_block;
  logic [1:0]   send_stamp;
  logic [1:0]   dry;
  logic [1:0][65:0] out_block;
  logic [65:0]  stamp_block;

  // stamp state
  logic         armed;
  logic [6:0]   armed_client;
  logic [127:0] seen_now;
  logic [127:0] seen_last;
  logic [127:0] arm_done;
  logic         arm_remaining;
  logic         held;
  logic [8:0]   held_k;
  logic [8:0]   held_slot;
  logic [31:0]  held_stamp;
  logic [7:0]   age;
  logic         take_capture;
  logic         have_stamp;
  logic [8:0]   have_k;
  logic [8:0]   have_slot;
  logic [31:0]  have_time;
  logic         sent;
  logic         abandon;
  logic         arm_now;
  logic [6:0]   arm_pick;

  // stamp sub-slot positions
  logic [7:0][8:0] stamp_pos;
  logic [3:0]   stamp_seen;
  logic [3:0]   stamp_known;
  logic [3:0]   stamp_base;
  logic [8:0]   stamp_next;

  // written closes seen between a pair's full-bit sample and its compose
  logic [7:0]      window_valid;
  logic [7:0][6:0] window_client;
  logic [1:0]      pair_void;

  // dry moves
  localparam int DRY_BITS = $clog2(DRY_DEPTH);
  logic [DRY_DEPTH-1:0] dry_void;
  logic                 move_void;
  logic [DRY_DEPTH-1:0][24:0] dry_fifo;
  logic [DRY_BITS-1:0] dry_wr;
  logic [DRY_BITS-1:0] dry_rd;
  logic [DRY_BITS:0]   dry_count;
  logic [1:0]   dry_push;
  logic [DRY_BITS:0]   dry_push_count;
  logic         dry_pop;
  logic [24:0]  dry_push_first;
  logic [24:0]  dry_push_second;
  logic [1:0]   move_state;
  logic [8:0]   move_slot;
  logic [8:0]   move_link;
  logic [63:0]  move_word;
  logic         pop_void;
  logic         move_withdraw;
  logic [DRY_DEPTH-1:0] dry_live;
  logic [DRY_DEPTH-1:0] dry_stale;
  logic [6:0]   head_client;
  logic [9:0]   head_back;
  logic         head_shared;
  logic         requeue;
  logic [DRY_BITS-1:0] push_index;
  logic         link_full;
  logic         stale;

  // egress buffer
  logic [3:0][131:0] egress_data;
  logic [3:0]   egress_sor;
  logic [3:0]   egress_valid;
  logic [2:0]   egress_count;
  logic [1:0]   egress_slot;
  logic         egress_pop;
  logic         egress_taken;

  // constant port fields
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_we[b]    = 1'b0;
      read_wdata[b] = '0;
    end
    cal_we    = 1'b0;
    cal_wdata = '0;
  end

  // pace, five sub-slots every 34 cycles; a tick that cannot start a pair at once is owed
  assign pace_sum  = {1'b0, pace} + 8'd5;
  assign pace_wrap = pace_sum >= 8'd68;
  assign tick      = init_done && pace_wrap;

  assign issue = !busy && (pending != 3'd0) && room && !stale;

  // seven owed pairs cover every wait with mtn_tx_ready high; a longer stop of the
  // far end drops ticks and so delays the channel
  always_ff @(posedge clk) begin
    if (rst) begin
      pace    <= '0;
      pending <= '0;
    end else begin
      if (init_done) pace <= pace_wrap ? 7'(pace_sum - 8'd68) : pace_sum[6:0];
      if (tick && !issue && pending != 3'd7) pending <= pending + 3'd1;
      else if (issue && !tick) pending <= pending - 3'd1;
    end
  end

  // pair issue and read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr     <= '0;
      pair_started <= 1'b0;
      busy         <= 1'b0;
      cal_req      <= 1'b0;
      cal_pending  <= 1'b0;
      have_cal     <= 1'b0;
      read_req     <= 2'b00;
      read_pending <= 2'b00;
      full         <= '0;
      full_hit     <= 1'b0;
    end else begin
      cal_pending  <= cal_req & cal_gnt;
      if (cal_gnt) cal_req <= 1'b0;
      if (cal_pending) have_cal <= 1'b1;
      read_pending <= read_req & read_gnt;
      read_req     <= read_req & ~read_gnt;
      pair_started <= issue;

      if (full_set) full[full_set_slot] <= 1'b1;
      full_hit <= full[full_slot];

      if (issue) begin
        read_ptr <= (read_ptr == 9'd478) ? 9'd0 : read_ptr + 9'd2;
        busy     <= 1'b1;
        cal_req  <= 1'b1;
        have_cal <= 1'b0;
        read_req <= full[read_ptr +: 2];
        full[read_ptr +: 2] <= 2'b00;
      end
      if (compose) busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pair_ptr  <= read_ptr;
      pair_full <= full[read_ptr +: 2];
      cal_addr  <= read_ptr[8:1];
      for (int b = 0; b < 2; b++) read_addr[b] <= read_ptr[8:1];
    end
    if (cal_pending) cal_word <= cal_rdata;
    for (int b = 0; b < 2; b++) begin
      if (read_pending[b]) entry_data[b] <= read_rdata[b];
    end
  end

  // the writer closes at most once in four cycles, and a pair waits at most
  // about 20 cycles for its reads behind staging bursts, so eight entries serve
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
    end else if (issue) begin
      window_valid     <= {7'd0, wrote_close};
      window_client[0] <= wrote_client;
    end else if (busy && wrote_close) begin
      window_valid  <= {window_valid[6:0], 1'b1};
      window_client <= {window_client[6:0], wrote_client};
    end
  end

  assign compose = busy && have_cal && !cal_pending && (read_req == 2'b00) && (read_pending == 2'b00);

  // sub-slot decode
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pair_client[b] = cal_word[16*b+9 +: 7];
      pair_link[b]   = cal_word[16*b +: 9];
      pair_slot[b]   = {pair_ptr[8:1], 1'(b)};
      is_client[b]   = pair_link[b] < 9'd480;
      is_stamp[b]    = pair_link[b] == 9'd510;
      send_block[b]  = is_client[b] && pair_full[b];
      pair_void[b]   = wrote_close && (wrote_client == pair_client[b]);
      for (int w = 0; w < 8; w++) begin
        if (window_valid[w] && window_client[w] == pair_client[b]) pair_void[b] = 1'b1;
      end
      dry[b]         = compose && is_client[b] && !pair_full[b] && !pair_void[b];
      send_stamp[b]  = is_stamp[b] && have_stamp && (have_k == pair_slot[b]);
    end
  end

  // a capture arriving in the compose cycle still counts
  assign take_capture = capture_valid && armed && !held;
  assign have_stamp   = held || take_capture;
  assign have_k       = held ? held_k : stamp_slot;
  assign have_slot    = held ? held_slot : capture_slot;
  assign have_time    = held ? held_stamp : capture_stamp;
  assign stamp_block  = {8'h00, have_time, have_slot, armed_client, 8'hd5, 2'b10};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (send_block[b]) out_block[b] = entry_data[b][65:0];
      else if (send_stamp[b]) out_block[b] = stamp_block;
      else out_block[b] = FILLER;
    end
  end

  // arming and abandonment, counted in pairs
  assign sent    = compose && armed && |send_stamp;
  assign abandon = compose && armed && !sent && (age >= 8'd239);

  // every client of the calendar is armed once per pass, in calendar order
  always_comb begin
    arm_now  = 1'b0;
    arm_pick = pair_client[0];
    if (compose && !armed) begin
      if (is_client[0] && !arm_done[pair_client[0]]) begin
        arm_now  = 1'b1;
        arm_pick = pair_client[0];
      end else if (is_client[1] && !arm_done[pair_client[1]]) begin
        arm_now  = 1'b1;
        arm_pick = pair_client[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed           <= 1'b0;
      held            <= 1'b0;
      age             <= '0;
      stamp_sent      <= 1'b0;
      stamp_abandoned <= 1'b0;
    end else begin
      stamp_sent      <= sent;
      stamp_abandoned <= abandon;
      if (compose && age != 8'hff) age <= age + 8'd1;
      if (take_capture) begin
        held <= 1'b1;
        age  <= '0;
      end
      if (sent || abandon) begin
        armed <= 1'b0;
        held  <= 1'b0;
        age   <= '0;
      end
      if (arm_now) begin
        armed <= 1'b1;
        age   <= '0;
      end
    end
  end

  // clients met in this round and the last, and those armed in this pass; a pass ends
  // when every client met has been armed
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_now       <= '0;
      seen_last      <= '0;
      arm_done       <= '0;
      arm_remaining  <= 1'b0;
    end else begin
      if (compose) begin
        if (pair_ptr == 9'd0) begin
          seen_last <= seen_now;
          seen_now  <= '0;
        end
        for (int b = 0; b < 2; b++) begin
          if (is_client[b]) seen_now[pair_client[b]] <= 1'b1;
        end
      end
      arm_remaining <= |((seen_now | seen_last) & ~arm_done);
      if (!armed && !arm_remaining) arm_done <= '0;
      if (arm_now) arm_done[arm_pick] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_capture) begin
      held_k     <= stamp_slot;
      held_slot  <= capture_slot;
      held_stamp <= capture_stamp;
    end
    if (arm_now) armed_client <= arm_pick;
  end

  assign arm_valid  = armed && !held;
  assign arm_client = armed_client;
  assign arm_held   = held;

  // an arming 128 to 223 pairs old, so that a capture it leads to comes well before abandonment
  assign arm_late   = age[7] && !(age[6] && age[5]);

  // stamp sub-slots of the last round
  assign stamp_base = (pair_ptr == 9'd0) ? 4'd0 : stamp_seen;
  assign stamp_next = (stamp_seen < stamp_known) ? stamp_pos[stamp_seen[2:0]] : stamp_pos[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_seen       <= '0;
      stamp_known      <= '0;
      stamp_slot_valid <= 1'b0;
    end else begin
      if (compose) begin
        if (pair_ptr == 9'd0) stamp_known <= stamp_seen;
        stamp_seen <= stamp_base + {3'd0, is_stamp[0]} + {3'd0, is_stamp[1]};
        if (stamp_base + {3'd0, is_stamp[0]} + {3'd0, is_stamp[1]} > 4'd8) stamp_seen <= 4'd8;
      end
      stamp_slot_valid <= (stamp_known != 4'd0) || (stamp_seen != 4'd0);
    end
    if (compose) begin
      if (is_stamp[0] && stamp_base < 4'd8) stamp_pos[stamp_base[2:0]] <= pair_slot[0];
      if (is_stamp[1] && stamp_base + {3'd0, is_stamp[0]} < 4'd8)
        stamp_pos[3'(stamp_base[2:0] + {2'd0, is_stamp[0]})] <= pair_slot[1];
    end
    stamp_slot <= stamp_next;
  end

  // A pair issued with a move's link read full shows that the queue is not
  // empty, and the move would land behind the scheduler once that entry has
  // left, so the move is void (found by the cycle-level model).
  function automatic logic link_taken(input logic [8:0] link);
    link_taken = issue && (link[8:1] == read_ptr[8:1]) && full[{read_ptr[8:1], link[0]}];
  endfunction

  // dry move queue
  // two moves per pair at most, and a pair starts only with room for two
  assign dry_push        = dry;
  assign dry_push_first  = dry[0] ? {pair_client[0], pair_slot[0], pair_link[0]}
                                  : {pair_client[1], pair_slot[1], pair_link[1]};
  assign dry_push_second = {pair_client[1], pair_slot[1], pair_link[1]};
  assign dry_push_count  = (DRY_BITS+1)'(dry[0]) + (DRY_BITS+1)'(dry[1]);
  assign push_index      = dry_wr + DRY_BITS'(requeue);
  // the next move is taken in the cycle the current one's close is granted
  assign dry_pop         = ((move_state == 2'd0) || (move_state == 2'd3 && close_gnt)) && (dry_count != '0);

  // A void move leaves the queue without opening the word, and a move that turns void while its open
  // waits for the writer withdraws the open. Opening the word only to close it unwritten cost four
  // cycles per move, and with every move waiting for the writer the queue fell behind the pairs.
  assign pop_void        = dry_void[dry_rd] || (wrote_close && dry_fifo[dry_rd][24:18] == wrote_client)
                           || link_taken(dry_fifo[dry_rd][8:0]);
  assign move_withdraw   = move_state == 2'd1 && open_req && !open_gnt
                           && (move_void || (wrote_close && wrote_client == open_client) || link_taken(move_link));

  // A move whose word the writer owns goes back to the tail instead of waiting, because the
  // writer's close will most often void it, and the moves behind it need not wait. It stays in
  // order when no other move of its client is queued, and a move near the behind window waits
  // for the word as before.
  always_comb begin
    for (int i = 0; i < DRY_DEPTH; i++)
      dry_live[i] = (DRY_BITS+1)'(DRY_BITS'(i) - dry_rd) < dry_count;
    head_client = dry_fifo[dry_rd][24:18];
    head_back   = {1'b0, read_ptr} - {1'b0, dry_fifo[dry_rd][17:9]};
    if (head_back[9]) head_back = head_back + 10'd480;
    head_shared = 1'b0;
    for (int i = 0; i < DRY_DEPTH; i++)
      if (dry_live[i] && DRY_BITS'(i) != dry_rd && dry_fifo[i][24:18] == head_client) head_shared = 1'b1;
  end

  assign requeue = dry_pop && !pop_void && !head_shared && head_back[8:0] < 9'(BEHIND - 4)
                   && ((writer_held[0] && writer_client[0] == head_client)
                       || (writer_held[1] && writer_client[1] == head_client));

  always_ff @(posedge clk) begin
    if (rst) begin
      dry_wr    <= '0;
      dry_rd    <= '0;
      dry_count <= '0;
    end else begin
      dry_wr    <= dry_wr + DRY_BITS'(dry_push_count) + DRY_BITS'(requeue);
      if (dry_pop) dry_rd <= dry_rd + 1'b1;
      dry_count <= dry_count + dry_push_count - (DRY_BITS+1)'(dry_pop) + (DRY_BITS+1)'(requeue);
    end
    for (int i = 0; i < DRY_DEPTH; i++) begin
      if (wrote_close && dry_fifo[i][24:18] == wrote_client) dry_void[i] <= 1'b1;
      if (link_taken(dry_fifo[i][8:0])) dry_void[i] <= 1'b1;
    end

    // a requeued move goes ahead of the pair's new moves
    if (requeue) begin
      dry_fifo[dry_wr] <= dry_fifo[dry_rd];
      dry_void[dry_wr] <= 1'b0;
    end
    if (dry_push != 2'b00) begin
      dry_fifo[push_index] <= dry_push_first;
      dry_void[push_index] <= 1'b0;
    end
    if (dry_push == 2'b11) begin
      dry_fifo[DRY_BITS'(push_index + 1'b1)] <= dry_push_second;
      dry_void[DRY_BITS'(push_index + 1'b1)] <= 1'b0;
    end
  end

  // a sub-slot read empty must be acted on before it leaves the behind window; requeued moves
  // are not in sub-slot order, so every queued move that is not void is watched
  function automatic logic near_window(input logic [8:0] slot);
    logic [9:0] back;
    back = {1'b0, read_ptr} - {1'b0, slot};
    if (back[9]) back = back + 10'd480;
    near_window = back[8:0] >= 9'(BEHIND - 4) && back[8:0] <= 9'(BEHIND);
  endfunction

  always_comb begin
    for (int i = 0; i < DRY_DEPTH; i++)
      dry_stale[i] = dry_live[i] && !dry_void[i] && near_window(dry_fifo[i][17:9]);
  end

  always_ff @(posedge clk) begin
    if (rst) stale <= 1'b0;
    else stale <= ((move_state != 2'd0) && near_window(move_slot)) || (dry_stale != '0);
  end

  // a pair starts with room for its beat and its two dry moves, taken from the next cycle's counts to keep
  // the adders off the issue path
  always_ff @(posedge clk) begin
    if (rst) room <= 1'b0;
    else room <= (egress_count + {2'b00, compose} - {2'b00, egress_pop} != 3'd4)
              && (dry_count + dry_push_count - (DRY_BITS+1)'(dry_pop) + (DRY_BITS+1)'(requeue)
                  <= (DRY_BITS+1)'(DRY_DEPTH - 2));
  end

  // dry move read-modify-write
  always_ff @(posedge clk) begin
    if (rst) begin
      move_state  <= 2'd0;
      open_req    <= 1'b0;
      close_req   <= 1'b0;
      close_write <= 1'b0;
    end else begin
      case (move_state)
        2'd0: begin
          if (dry_pop && !pop_void && !requeue) begin
            open_req   <= 1'b1;
            move_state <= 2'd1;
          end
        end
        2'd1: begin
          if (open_gnt || move_withdraw) open_req <= 1'b0;
          if (move_withdraw) move_state <= 2'd0;
          if (word_valid) move_state <= 2'd2;
        end
        2'd2: begin
          close_req   <= 1'b1;
          close_write <= !move_void && move_word[9] && (move_word[8:0] == move_slot || move_word[8:0] == TX_AWAIT)
                         && !link_full;
          move_state  <= 2'd3;
        end
        default: begin
          if (close_gnt) begin
            close_req  <= 1'b0;
            open_req   <= dry_pop && !pop_void && !requeue;
            move_state <= (dry_pop && !pop_void && !requeue) ? 2'd1 : 2'd0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (dry_pop) {open_client, move_slot, move_link} <= dry_fifo[dry_rd];
    if (dry_pop) begin
      move_void <= pop_void;
    end else if (move_state == 2'd1 && open_req && wrote_close && wrote_client == open_client) begin
      move_void <= 1'b1;
    end else if (move_state == 2'd1 && link_taken(move_link)) begin
      move_void <= 1'b1;
    end
    if (move_state == 2'd1 && word_valid) move_word <= word;
    if (move_state == 2'd2) close_word <= {move_word[63:9], move_link};
    link_full <= full[move_link];
  end

  // egress buffer, head in entry 0
  // the grant is registered at the pin, so a taken beat leaves the buffer one
  // cycle later; the collector never grants one slice in two cycles running
  always_ff @(posedge clk) begin
    if (rst) egress_taken <= 1'b0;
    else     egress_taken <= egress_valid[0] && tx_out_ready;
  end

  assign egress_pop  = egress_taken;
  assign egress_slot = 2'(egress_count - {2'b00, egress_pop});

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_valid <= '0;
      egress_count <= '0;
    end else begin
      if (egress_pop) egress_valid <= {1'b0, egress_valid[3:1]};
      if (compose) egress_valid[egress_slot] <= 1'b1;
      egress_count <= egress_count + {2'b00, compose} - {2'b00, egress_pop};
    end
    if (egress_pop) begin
      for (int i = 0; i < 3; i++) begin
        egress_data[i] <= egress_data[i+1];
        egress_sor[i]  <= egress_sor[i+1];
      end
    end
    if (compose) begin
      egress_data[egress_slot] <= {out_block[1], out_block[0]};
      egress_sor[egress_slot]  <= (pair_ptr == 9'd0);
    end
  end

  assign tx_out_valid = egress_valid[0];
  assign tx_out_data  = egress_data[0];
  assign tx_out_sor   = egress_sor[0];

endmodule
