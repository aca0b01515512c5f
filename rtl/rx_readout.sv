module rx_readout (
  input  logic              clk,
  input  logic              rst,
  input  logic              init_done,
  input  logic [31:0]       tb_time,

  input  logic              pend_set_valid,
  input  logic [6:0]        pend_set_client,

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

  // measurement to clock recovery
  output logic              meas_valid,
  output logic [6:0]        meas_client,
  output logic [31:0]       meas_delay,

  output logic              rx_out_valid,
  output logic [131:0]      rx_out_data,
  output logic [6:0]        rx_out_client,
  output logic              rx_out_two,
  input  logic              rx_out_ready,

  output logic [31:0]       last_delay,
  output logic [6:0]        last_client,
  output logic              last_valid
);

  // pending bitmap
  logic [127:0] pending_map;
  logic         clear_valid;
  logic [6:0]   clear_client;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_map <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if (pend_set_valid && pend_set_client == 7'(c)) begin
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

  assign out_free    = !rx_out_valid || rx_out_ready;
  assign egress_room = ({1'b0, queue_count} + {2'b00, rx_out_valid}) < 3'd4;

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

  // claim sequence
  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    WORD,
    DECIDE,
    FETCH_FIRST,
    FETCH_SECOND,
    CLOSE
  } claim_state_t;

  claim_state_t state;
  logic [63:0]  claim_word;
  logic         take_two;
  logic [8:0]   fetch_subslot;
  logic         cal_arrive;
  logic         cal_have;
  logic [1:0][15:0] cal_entries;
  logic         owner_ok;
  logic [1:0]   bank_arrive;
  logic         bank_have;
  logic [67:0]  entry_word;
  logic [66:0]  first_entry;
  logic [8:0]   fetched_link;
  logic         fetched;
  logic [7:0]   pending_next;
  logic [8:0]   rpos_next;
  logic         loaded_next;
  logic         first_sends;
  logic         second_sends;

  assign cal_we     = 1'b0;
  assign cal_wdata  = '0;
  assign bank_we    = '0;
  assign bank_wdata = '0;

  assign fetched      = cal_have && bank_have;
  assign fetched_link = cal_entries[fetch_subslot[0]][8:0];
  assign owner_ok     = cal_entries[fetch_subslot[0]][15:9] == open_client;
  assign first_sends  = first_entry[66];
  assign second_sends = entry_word[67] && owner_ok;

  // a link outside the round, or a sub-slot of another client, loses the position
  // until the next re-init
  assign loaded_next  = fetched_link < 9'd480 && owner_ok;
  assign rpos_next    = fetched_link;
  assign pending_next = claim_word[27:20] - (take_two ? 8'd2 : 8'd1);

  always_comb begin
    push_valid  = 1'b0;
    push_two    = 1'b0;
    push_client = open_client;
    push_data   = '0;
    if (fetched && (state == FETCH_SECOND || (state == FETCH_FIRST && !take_two))) begin
      if (state == FETCH_FIRST) begin
        push_valid = entry_word[67] && owner_ok;
        push_data  = {66'd0, entry_word[65:0]};
      end else begin
        push_valid = first_sends || second_sends;
        push_two   = first_sends && second_sends;
        if (first_sends && second_sends) begin
          push_data = {entry_word[65:0], first_entry[65:0]};
        end else if (first_sends) begin
          push_data = {66'd0, first_entry[65:0]};
        end else begin
          push_data = {66'd0, entry_word[65:0]};
        end
      end
    end
  end

  logic [67:0] bank_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      last_pick      <= '0;
      open_req       <= 1'b0;
      open_client    <= '0;
      close_req      <= 1'b0;
      close_write    <= 1'b0;
      close_word     <= '0;
      claim_word     <= '0;
      take_two       <= 1'b0;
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
      first_entry    <= '0;
      clear_valid    <= 1'b0;
      clear_client   <= '0;
    end else begin
      clear_valid <= 1'b0;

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
          if (init_done && pick_valid && egress_room) begin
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

        WORD: begin
          if (word_valid) begin
            claim_word <= word;
            state      <= DECIDE;
          end
        end

        // nothing due, or no position: close and clear the bit
        DECIDE: begin
          if (!claim_word[19] || claim_word[27:20] == 8'd0) begin
            close_req   <= 1'b1;
            close_write <= claim_word[27:20] != 8'd0;
            close_word  <= {claim_word[63:28], 8'd0, claim_word[19:0]};
            state       <= CLOSE;
          end else begin
            take_two                        <= claim_word[27:21] != 7'd0;
            fetch_subslot                   <= claim_word[18:10];
            cal_req                         <= 1'b1;
            cal_addr                        <= claim_word[18:11];
            bank_req[claim_word[10]]        <= 1'b1;
            bank_addr[claim_word[10]]       <= claim_word[18:11];
            cal_have                        <= 1'b0;
            bank_have                       <= 1'b0;
            state                           <= FETCH_FIRST;
          end
        end

        FETCH_FIRST: begin
          if (fetched) begin
            first_entry <= {entry_word[67] && owner_ok, entry_word[65:0]};
            if (take_two && loaded_next) begin
              fetch_subslot             <= fetched_link;
              cal_req                   <= 1'b1;
              cal_addr                  <= fetched_link[8:1];
              bank_req[fetched_link[0]] <= 1'b1;
              bank_addr[fetched_link[0]] <= fetched_link[8:1];
              cal_have                  <= 1'b0;
              bank_have                 <= 1'b0;
              state                     <= FETCH_SECOND;
            end else begin
              close_req   <= 1'b1;
              close_write <= 1'b1;
              close_word  <= {claim_word[63:28],
                              loaded_next ? claim_word[27:20] - 8'd1 : 8'd0,
                              loaded_next, rpos_next, claim_word[9:0]};
              state       <= CLOSE;
            end
          end
        end

        FETCH_SECOND: begin
          if (fetched) begin
            close_req   <= 1'b1;
            close_write <= 1'b1;
            close_word  <= {claim_word[63:28], loaded_next ? pending_next : 8'd0,
                            loaded_next, rpos_next, claim_word[9:0]};
            state       <= CLOSE;
          end
        end

        CLOSE: begin
          if (close_gnt) begin
            close_req    <= 1'b0;
            close_write  <= 1'b0;
            clear_valid  <= close_word[27:20] == 8'd0;
            clear_client <= open_client;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign bank_entry = bank_arrive[1] ? bank_rdata[1] : bank_rdata[0];

  // marked entries, looked up the cycle after they are taken
  logic       lookup_pending;
  logic [8:0] lookup_subslot;
  logic [6:0] lookup_client;
  logic       stamp_valid;
  logic [31:0] stamp_time;
  logic [6:0] stamp_client;

  assign mark_lookup_valid   = lookup_pending;
  assign mark_lookup_subslot = lookup_subslot;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      lookup_subslot <= '0;
      lookup_client  <= '0;
      stamp_valid    <= 1'b0;
      stamp_time     <= '0;
      stamp_client   <= '0;
      meas_valid     <= 1'b0;
      meas_client    <= '0;
      meas_delay     <= '0;
      last_delay     <= '0;
      last_client    <= '0;
      last_valid     <= 1'b0;
    end else begin
      lookup_pending <= fetched && (state == FETCH_FIRST || state == FETCH_SECOND)
                     && entry_word[67] && entry_word[66] && owner_ok;
      lookup_subslot <= fetch_subslot;
      lookup_client  <= open_client;

      // a stamp of another client is taken from the slot but not measured
      stamp_valid  <= lookup_pending && mark_lookup_hit && mark_lookup_client == lookup_client;
      stamp_time   <= mark_lookup_stamp;
      stamp_client <= lookup_client;

      meas_valid  <= stamp_valid;
      meas_client <= stamp_client;
      meas_delay  <= tb_time - stamp_time;
      if (meas_valid) begin
        last_delay  <= meas_delay;
        last_client <= meas_client;
        last_valid  <= 1'b1;
      end
    end
  end

endmodule
