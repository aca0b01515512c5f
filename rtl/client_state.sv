module client_state #(
  parameter int BEHIND = 16
) (
  input  logic             clk,
  input  logic             rst,

  // table requesters 1 to 7
  input  logic [7:1]       open_req,
  input  logic [7:1][6:0]  open_client,
  output logic [7:1]       open_gnt,
  output logic [63:0]      word,
  output logic [7:1]       word_valid,
  input  logic [7:1]       close_req,
  input  logic [7:1]       close_write,
  input  logic [7:1][63:0] close_word,
  output logic [7:1]       close_gnt,
  output logic [1:0]       writer_wanted,
  output logic [1:0]       writer_held,
  output logic [1:0][6:0]  writer_client,

  // calendar port 2, read only
  output logic             tx_cal_req,
  output logic             tx_cal_we,
  output logic [7:0]       tx_cal_addr,
  output logic [31:0]      tx_cal_wdata,
  input  logic             tx_cal_gnt,
  input  logic [31:0]      tx_cal_rdata,
  output logic             rx_cal_req,
  output logic             rx_cal_we,
  output logic [7:0]       rx_cal_addr,
  output logic [31:0]      rx_cal_wdata,
  input  logic             rx_cal_gnt,
  input  logic [31:0]      rx_cal_rdata,

  // re-init of one client
  input  logic             reinit_valid,
  input  logic [6:0]       reinit_client,
  input  logic [7:0]       rx_next_pair,
  input  logic             pair_started,
  output logic             reinit_busy,
  output logic             reinit_loaded,
  output logic [6:0]       reinit_loaded_client,
  output logic             init_done
);

  localparam logic [19:0] NOMINAL_STEP = 20'd1285;

  typedef enum logic [3:0] {
    CLEAR,
    FETCH,
    ENTRY,
    ENTRY_OPEN,
    ENTRY_WORD,
    ENTRY_MODIFY,
    ENTRY_CLOSE,
    IDLE,
    REINIT_OPEN,
    REINIT_CLEAR,
    REINIT_WAIT,
    REINIT_SCAN,
    REINIT_FINAL_OPEN,
    REINIT_FINAL_CLOSE,
    REINIT_AWAIT,
    REINIT_SETTLE
  } walk_state_t;

  walk_state_t      state;

  // requester 0 registers
  logic             walk_open_req;
  logic [6:0]       walk_open_client;
  logic             walk_close_req;
  logic [63:0]      walk_close_word;
  logic [6:0]       clear_row;

  // arbiter view of all requesters
  logic [7:0]       all_open_req;
  logic [7:0][6:0]  all_open_client;
  logic [7:0]       all_close_req;
  logic [7:0]       all_close_write;
  logic [7:0][63:0] all_close_word;

  assign all_open_req    = {open_req, walk_open_req};
  assign all_open_client = {open_client, walk_open_client};
  assign all_close_req   = {close_req, walk_close_req};
  assign all_close_write = {close_write, 1'b1};
  assign all_close_word  = {close_word, walk_close_word};

  // ownership
  logic [7:0]       owned;
  logic [7:0][6:0]  owned_client;
  logic [7:0]       open_delivered;

  logic             clear_active;
  logic [7:0]       locked;
  logic [7:0]       open_allowed;
  logic [7:0]       write_grant;
  logic [7:0]       open_grant;
  logic [7:0]       close_grant;
  logic             write_found;
  logic             open_found;

  assign clear_active = (state == CLEAR);

  // A transmit requester (dry move, writer) and a receive requester (sweep, measurement, readout)
  // may own one client's word at once, because they change disjoint fields, bits 9:0 and 63:10.
  localparam logic [7:0] TX_SIDE = 8'b1010_0100;
  localparam logic [7:0] RX_SIDE = 8'b0001_1010;
  localparam int TX_REQ [3] = '{2, 5, 7};
  localparam int RX_REQ [3] = '{1, 3, 4};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      locked[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (owned[j] && owned_client[j] == all_open_client[i]
            && !(TX_SIDE[i] && RX_SIDE[j]) && !(RX_SIDE[i] && TX_SIDE[j])) begin
          locked[i] = 1'b1;
        end
      end
    end
  end

  // While the walk or configuration waits for a client's word, no other requester may open it. Otherwise a
  // readout claim and a writer open that overlap can keep the word owned for as long as the claims go on.
  logic [7:0]       yielding;

  always_comb begin
    yielding = '0;
    for (int i = 1; i < 8; i++) begin
      if (i != 6 && all_open_req[0] && all_open_client[0] == all_open_client[i]) begin
        yielding[i] = 1'b1;
      end
      if (i != 6 && all_open_req[6] && all_open_client[6] == all_open_client[i]) begin
        yielding[i] = 1'b1;
      end
    end
  end

  always_comb begin
    open_allowed = all_open_req & ~locked & ~yielding & {{7{init_done}}, 1'b1};
    write_grant  = '0;
    open_grant   = '0;
    write_found  = 1'b0;
    open_found   = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (all_close_req[i] && all_close_write[i] && !write_found && !clear_active) begin
        write_grant[i] = 1'b1;
        write_found    = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (open_allowed[i] && !open_found && !write_found && !clear_active) begin
        open_grant[i] = 1'b1;
        open_found    = 1'b1;
      end
    end
    close_grant = write_grant | (all_close_req & ~all_close_write);
  end

  // opens of the dry move, the walk or configuration that wait for a word the writer (5, 7) owns
  always_ff @(posedge clk) begin
    if (rst) begin
      writer_wanted <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        writer_wanted[w] <= 1'b0;
        for (int i = 0; i < 8; i++) begin
          if ((i == 0 || i == 2 || i == 6) && all_open_req[i] && owned[w == 0 ? 5 : 7]
              && owned_client[w == 0 ? 5 : 7] == all_open_client[i]) begin
            writer_wanted[w] <= 1'b1;
          end
        end
      end
    end
  end

  // words the writer (5, 7) owns
  assign writer_held   = {owned[7], owned[5]};
  assign writer_client = {owned_client[7], owned_client[5]};

  assign open_gnt   = open_grant[7:1];
  assign close_gnt  = close_grant[7:1];
  assign word_valid = open_delivered[7:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      owned          <= '0;
      owned_client   <= '0;
      open_delivered <= '0;
    end else begin
      open_delivered <= open_grant;
      for (int i = 0; i < 8; i++) begin
        if (open_grant[i]) begin
          owned[i]        <= 1'b1;
          owned_client[i] <= all_open_client[i];
        end else if (close_grant[i]) begin
          owned[i] <= 1'b0;
        end
      end
    end
  end

  // The table has no write mask, so a close writes the whole word. The fields of the other side
  // that were written while a requester owned the word are kept for it and replace its own copy.
  logic [2:0]        rx_kept_valid;
  logic [2:0][63:10] rx_kept;
  logic [2:0]        tx_kept_valid;
  logic [2:0][9:0]   tx_kept;

  // table port
  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;

  always_comb begin
    table_ce    = clear_active | write_found | open_found;
    table_we    = clear_active | write_found;
    table_addr  = clear_active ? clear_row : '0;
    table_wdata = '0;
    for (int i = 0; i < 8; i++) begin
      table_addr  = table_addr
                  | ({7{write_grant[i]}} & owned_client[i])
                  | ({7{open_grant[i]}} & all_open_client[i]);
    end
    for (int i = 0; i < 8; i++) begin
      if (!(TX_SIDE[i] || RX_SIDE[i])) begin
        table_wdata = table_wdata | ({64{write_grant[i]}} & all_close_word[i]);
      end
    end
    for (int k = 0; k < 3; k++) begin
      table_wdata[63:10] = table_wdata[63:10] | ({54{write_grant[TX_REQ[k]]}}
                         & (rx_kept_valid[k] ? rx_kept[k] : all_close_word[TX_REQ[k]][63:10]));
      table_wdata[9:0]   = table_wdata[9:0] | ({10{write_grant[TX_REQ[k]]}} & all_close_word[TX_REQ[k]][9:0]);
      table_wdata[63:10] = table_wdata[63:10] | ({54{write_grant[RX_REQ[k]]}} & all_close_word[RX_REQ[k]][63:10]);
      table_wdata[9:0]   = table_wdata[9:0] | ({10{write_grant[RX_REQ[k]]}}
                         & (tx_kept_valid[k] ? tx_kept[k] : all_close_word[RX_REQ[k]][9:0]));
    end
  end

  // fields of the other side written since the open
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_kept_valid <= '0;
      tx_kept_valid <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (open_grant[TX_REQ[k]]) begin
          rx_kept_valid[k] <= 1'b0;
        end
        if (open_grant[RX_REQ[k]]) begin
          tx_kept_valid[k] <= 1'b0;
        end
        for (int m = 0; m < 3; m++) begin
          if (write_grant[RX_REQ[m]] && owned[TX_REQ[k]] && owned_client[TX_REQ[k]] == owned_client[RX_REQ[m]]) begin
            rx_kept_valid[k] <= 1'b1;
          end
          if (write_grant[TX_REQ[m]] && owned[RX_REQ[k]] && owned_client[RX_REQ[k]] == owned_client[TX_REQ[m]]) begin
            tx_kept_valid[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      for (int m = 0; m < 3; m++) begin
        if (write_grant[RX_REQ[m]] && owned[TX_REQ[k]] && owned_client[TX_REQ[k]] == owned_client[RX_REQ[m]]) begin
          rx_kept[k] <= table_wdata[63:10];
        end
        if (write_grant[TX_REQ[m]] && owned[RX_REQ[k]] && owned_client[RX_REQ[k]] == owned_client[TX_REQ[m]]) begin
          tx_kept[k] <= table_wdata[9:0];
        end
      end
    end
  end

  sram_128x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (word)
  );

  // calendar fetch
  logic [7:0]  walk_index;
  logic [7:0]  tx_word_index;
  logic [7:0]  rx_word_index;
  logic        tx_cal_arrive;
  logic        rx_cal_arrive;
  logic        tx_cal_have;
  logic        rx_cal_have;
  logic [31:0] tx_cal_word;
  logic [31:0] rx_cal_word;
  logic        fetch_start;

  assign tx_cal_we    = 1'b0;
  assign tx_cal_wdata = '0;
  assign tx_cal_addr  = tx_word_index;
  assign rx_cal_we    = 1'b0;
  assign rx_cal_wdata = '0;
  assign rx_cal_addr  = rx_word_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_cal_req    <= 1'b0;
      rx_cal_req    <= 1'b0;
      tx_cal_arrive <= 1'b0;
      rx_cal_arrive <= 1'b0;
      tx_cal_have   <= 1'b0;
      rx_cal_have   <= 1'b0;
      tx_cal_word   <= '0;
      rx_cal_word   <= '0;
    end else begin
      tx_cal_arrive <= tx_cal_req & tx_cal_gnt;
      rx_cal_arrive <= rx_cal_req & rx_cal_gnt;
      if (fetch_start) begin
        tx_cal_req  <= 1'b1;
        rx_cal_req  <= 1'b1;
        tx_cal_have <= 1'b0;
        rx_cal_have <= 1'b0;
      end else begin
        if (tx_cal_gnt) begin
          tx_cal_req <= 1'b0;
        end
        if (rx_cal_gnt) begin
          rx_cal_req <= 1'b0;
        end
        if (tx_cal_arrive) begin
          tx_cal_word <= tx_cal_rdata;
          tx_cal_have <= 1'b1;
        end
        if (rx_cal_arrive) begin
          rx_cal_word <= rx_cal_rdata;
          rx_cal_have <= 1'b1;
        end
      end
    end
  end

  // entry of the full walk
  logic [1:0]  entry_index;
  logic [15:0] entry;
  logic [8:0]  entry_subslot;
  logic        entry_assigned;
  logic [63:0] walk_word;
  logic [63:0] modified_word;

  always_comb begin
    case (entry_index)
      2'd0:    entry = tx_cal_word[15:0];
      2'd1:    entry = tx_cal_word[31:16];
      2'd2:    entry = rx_cal_word[15:0];
      default: entry = rx_cal_word[31:16];
    endcase
    entry_subslot  = {walk_index, entry_index[0]};
    entry_assigned = entry[8:0] < 9'd480;
  end

  // first transmit occurrence loads tx_wpos, first receive occurrence rx_rpos,
  // and every receive occurrence adds the nominal step
  always_comb begin
    modified_word = walk_word;
    if (!entry_index[1]) begin
      if (!walk_word[9]) begin
        modified_word[8:0] = entry_subslot;
        modified_word[9]   = 1'b1;
      end
    end else begin
      if (!walk_word[19]) begin
        modified_word[18:10] = entry_subslot;
        modified_word[19]    = 1'b1;
      end
      modified_word[47:28] = walk_word[47:28] + NOMINAL_STEP;
    end
  end

  // re-init scan of one word pair
  logic [6:0]  reinit_target;
  logic        reinit_tx_found;
  logic        reinit_rx_found;
  logic [8:0]  reinit_rx_pos;
  logic [19:0] reinit_rate;
  logic [11:0] reinit_wait;
  logic        tx_match_low;
  logic        tx_match_high;
  logic        rx_match_low;
  logic        rx_match_high;

  assign tx_match_low  = tx_cal_word[15:9]  == reinit_target && tx_cal_word[8:0]   < 9'd480;
  assign tx_match_high = tx_cal_word[31:25] == reinit_target && tx_cal_word[24:16] < 9'd480;
  assign rx_match_low  = rx_cal_word[15:9]  == reinit_target && rx_cal_word[8:0]   < 9'd480;
  assign rx_match_high = rx_cal_word[31:25] == reinit_target && rx_cal_word[24:16] < 9'd480;

  // A re-initialized client gets no write position from the walk. The walk leaves the marker
  // TX_AWAIT, and the client's next dry move, made when the scheduler finds one of its sub-slots
  // empty, loads the link of that sub-slot. A position found by the walk could lie past the client's
  // next sub-slot, which a burst would then fill first.
  localparam logic [8:0] TX_AWAIT = 9'd511;

  logic position_loaded;

  always_comb begin
    position_loaded = 1'b0;
    for (int i = 1; i < 8; i++) begin
      if (write_grant[i] && !RX_SIDE[i] && owned_client[i] == reinit_target && all_close_word[i][9]
          && all_close_word[i][8:0] != TX_AWAIT) begin
        position_loaded = 1'b1;
      end
    end
  end

  assign reinit_loaded_client = reinit_target;

  function automatic logic [7:0] next_word(input logic [7:0] index);
    next_word = (index == 8'd239) ? 8'd0 : index + 8'd1;
  endfunction

  // walk sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= CLEAR;
      clear_row        <= '0;
      init_done        <= 1'b0;
      reinit_busy      <= 1'b0;
      walk_open_req    <= 1'b0;
      walk_open_client <= '0;
      walk_close_req   <= 1'b0;
      walk_close_word  <= '0;
      walk_word        <= '0;
      walk_index       <= '0;
      tx_word_index    <= '0;
      rx_word_index    <= '0;
      entry_index      <= '0;
      fetch_start      <= 1'b0;
      reinit_target    <= '0;
      reinit_tx_found  <= 1'b0;
      reinit_rx_found  <= 1'b0;
      reinit_rx_pos    <= '0;
      reinit_rate      <= '0;
      reinit_wait      <= '0;
      reinit_loaded    <= 1'b0;
    end else begin
      fetch_start   <= 1'b0;
      reinit_loaded <= 1'b0;
      if (open_grant[0]) begin
        walk_open_req <= 1'b0;
      end
      if (close_grant[0]) begin
        walk_close_req <= 1'b0;
      end

      case (state)
        CLEAR: begin
          clear_row <= clear_row + 7'd1;
          if (clear_row == 7'd127) begin
            walk_index    <= '0;
            tx_word_index <= '0;
            rx_word_index <= '0;
            fetch_start   <= 1'b1;
            state         <= FETCH;
          end
        end

        FETCH: begin
          entry_index <= '0;
          if (tx_cal_have && rx_cal_have && !fetch_start) begin
            state <= reinit_busy ? REINIT_SCAN : ENTRY;
          end
        end

        ENTRY: begin
          if (entry_assigned) begin
            walk_open_req    <= 1'b1;
            walk_open_client <= entry[15:9];
            state            <= ENTRY_OPEN;
          end else begin
            state <= ENTRY_CLOSE;
          end
        end

        ENTRY_OPEN: begin
          if (open_grant[0]) begin
            state <= ENTRY_WORD;
          end
        end

        ENTRY_WORD: begin
          if (open_delivered[0]) begin
            walk_word <= word;
            state     <= ENTRY_MODIFY;
          end
        end

        ENTRY_MODIFY: begin
          walk_close_req  <= 1'b1;
          walk_close_word <= modified_word;
          state           <= ENTRY_CLOSE;
        end

        ENTRY_CLOSE: begin
          if (!walk_close_req || close_grant[0]) begin
            entry_index <= entry_index + 2'd1;
            state       <= ENTRY;
            if (entry_index == 2'd3) begin
              if (walk_index == 8'd239) begin
                init_done <= 1'b1;
                state     <= IDLE;
              end else begin
                walk_index    <= walk_index + 8'd1;
                tx_word_index <= walk_index + 8'd1;
                rx_word_index <= walk_index + 8'd1;
                fetch_start   <= 1'b1;
                state         <= FETCH;
              end
            end
          end
        end

        IDLE: begin
          // a command while a re-init runs is ignored
          if (reinit_valid) begin
            reinit_busy      <= 1'b1;
            reinit_target    <= reinit_client;
            walk_open_req    <= 1'b1;
            walk_open_client <= reinit_client;
            state            <= REINIT_OPEN;
          end
        end

        // clear loaded bits and state first, so the client drops until its walk ends
        REINIT_OPEN: begin
          if (open_grant[0]) begin
            walk_close_req  <= 1'b1;
            walk_close_word <= '0;
            state           <= REINIT_CLEAR;
          end
        end

        // queued blocks of the client leave within a round, before its walk
        REINIT_CLEAR: begin
          if (close_grant[0]) begin
            reinit_wait <= 12'd3264;
            state       <= REINIT_WAIT;
          end
        end

        REINIT_WAIT: begin
          if (reinit_wait != 12'd0) begin
            reinit_wait <= reinit_wait - 12'd1;
          end else begin
            walk_index      <= '0;
            tx_word_index   <= rx_next_pair;
            rx_word_index   <= rx_next_pair;
            reinit_tx_found <= 1'b0;
            reinit_rx_found <= 1'b0;
            reinit_rx_pos   <= '0;
            reinit_rate     <= '0;
            fetch_start     <= 1'b1;
            state           <= FETCH;
          end
        end

        REINIT_SCAN: begin
          if (!reinit_tx_found && (tx_match_low || tx_match_high)) begin
            reinit_tx_found <= 1'b1;
          end
          if (!reinit_rx_found && (rx_match_low || rx_match_high)) begin
            reinit_rx_found <= 1'b1;
            reinit_rx_pos   <= {rx_word_index, !rx_match_low};
          end
          case ({rx_match_high, rx_match_low})
            2'b11:   reinit_rate <= reinit_rate + (NOMINAL_STEP << 1);
            2'b01,
            2'b10:   reinit_rate <= reinit_rate + NOMINAL_STEP;
            default: reinit_rate <= reinit_rate;
          endcase
          if (walk_index == 8'd239) begin
            walk_open_req    <= 1'b1;
            walk_open_client <= reinit_target;
            state            <= REINIT_FINAL_OPEN;
          end else begin
            walk_index    <= walk_index + 8'd1;
            tx_word_index <= next_word(tx_word_index);
            rx_word_index <= next_word(rx_word_index);
            fetch_start   <= 1'b1;
            state         <= FETCH;
          end
        end

        REINIT_FINAL_OPEN: begin
          if (open_grant[0]) begin
            walk_close_req  <= 1'b1;
            walk_close_word <= {2'b00, 14'd0, reinit_rate, 8'd0,
                                reinit_rx_found, reinit_rx_pos,
                                reinit_tx_found, reinit_tx_found ? TX_AWAIT : 9'd0};
            state           <= REINIT_FINAL_CLOSE;
          end
        end

        REINIT_FINAL_CLOSE: begin
          reinit_loaded <= close_grant[0];
          if (close_grant[0] && reinit_tx_found) begin
            state <= REINIT_AWAIT;
          end else if (close_grant[0]) begin
            reinit_busy <= 1'b0;
            state       <= IDLE;
          end
        end

        // Busy until a dry move has replaced the marker with a position, and then for BEHIND/2 more
        // pair starts. The sub-slot the move passed lies at least one behind read_ptr at the load, so
        // it has then left the behind window, however long mtn_tx_ready held the scheduler, and a
        // burst of the whole queue depth finds every entry writable.
        REINIT_AWAIT: begin
          if (position_loaded) begin
            reinit_wait <= 12'(BEHIND / 2);
            state       <= REINIT_SETTLE;
          end
        end

        REINIT_SETTLE: begin
          if (reinit_wait != 12'd0) begin
            if (pair_started) reinit_wait <= reinit_wait - 12'd1;
          end else begin
            reinit_busy <= 1'b0;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
