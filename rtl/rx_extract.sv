module rx_extract (
  input  logic              clk,
  input  logic              rst,
  input  logic [11:0]       write_time,

  input  logic              rx_in_valid,
  input  logic [131:0]      rx_in_data,
  input  logic              rx_in_sor,

  // receive calendar port 0
  output logic              cal_req,
  output logic              cal_we,
  output logic [7:0]        cal_addr,
  output logic [31:0]       cal_wdata,
  input  logic [31:0]       cal_rdata,

  // receive bank port 0, both banks
  output logic [1:0]        bank_req,
  output logic [1:0]        bank_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][67:0]  bank_wdata,

  output logic [7:0]        next_pair,

  // client blocks written, for the readout start
  output logic [1:0]        block_written,
  output logic [1:0][6:0]   block_client,
  output logic [7:0]        block_pair,

  // mark lookup from the readout
  input  logic              mark_lookup_valid,
  input  logic [8:0]        mark_lookup_subslot,
  output logic              mark_lookup_hit,
  output logic [6:0]        mark_lookup_client,
  output logic [31:0]       mark_lookup_stamp,
  output logic [11:0]       mark_lookup_written,

  output logic              stamp_received,
  output logic              mark_drop
);

  // a stamp waits up to a round for its block and then up to a round to be read, so two rounds of
  // eight stamp sub-slots can be held at once
  localparam int MARKS = 16;

  typedef enum logic [1:0] {
    MARK_FREE,
    MARK_WAIT,
    MARK_QUEUED
  } mark_state_t;

  // input register
  logic         in_valid;
  logic [131:0] in_data;
  logic         in_sor;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_sor   <= 1'b0;
    end else begin
      in_valid <= rx_in_valid;
      in_data  <= rx_in_data;
      in_sor   <= rx_in_sor;
    end
  end

  // pair count and calendar read; beats before the first sor after a reset are dropped, since their
  // pair is not known
  logic         aligned;
  logic         take;
  logic [7:0]   pair;
  logic [7:0]   pair_counter;
  logic         read_valid;
  logic [7:0]   read_pair;
  logic [131:0] read_data;
  logic         wait_valid;
  logic [7:0]   wait_pair;
  logic [131:0] wait_data;

  assign take      = in_valid && (in_sor || aligned);
  assign pair      = in_sor ? 8'd0 : pair_counter;
  assign next_pair = pair_counter;
  assign cal_req   = read_valid;
  assign cal_we    = 1'b0;
  assign cal_addr  = read_pair;
  assign cal_wdata = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned      <= 1'b0;
      pair_counter <= '0;
      read_valid   <= 1'b0;
      read_pair    <= '0;
      read_data    <= '0;
      wait_valid   <= 1'b0;
      wait_pair    <= '0;
      wait_data    <= '0;
    end else begin
      if (take) begin
        aligned      <= 1'b1;
        pair_counter <= (pair == 8'd239) ? 8'd0 : pair + 8'd1;
      end
      read_valid <= take;
      read_pair  <= pair;
      read_data  <= in_data;
      wait_valid <= read_valid;
      wait_pair  <= read_pair;
      wait_data  <= read_data;
    end
  end

  // calendar word and beat
  logic         beat_valid;
  logic [7:0]   beat_pair;
  logic [131:0] beat_data;
  logic [31:0]  beat_entries;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid   <= 1'b0;
      beat_pair    <= '0;
      beat_data    <= '0;
      beat_entries <= '0;
    end else begin
      beat_valid   <= wait_valid;
      beat_pair    <= wait_pair;
      beat_data    <= wait_data;
      beat_entries <= cal_rdata;
    end
  end

  // sub-slot kinds
  logic [1:0][8:0]  subslot;
  logic [1:0][65:0] block;
  logic [1:0][8:0]  link;
  logic [1:0]       is_client;
  logic [1:0]       is_stamp_slot;
  logic [1:0]       block_valid;
  logic [1:0]       stamp_block;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      subslot[h]       = {beat_pair, h[0]};
      block[h]         = beat_data[66*h +: 66];
      link[h]          = beat_entries[16*h +: 9];
      is_client[h]     = link[h] < 9'd480;
      is_stamp_slot[h] = link[h] == 9'd510;
      block_valid[h]   = block[h][1:0] != 2'b00;
      stamp_block[h]   = is_stamp_slot[h] && block[h][1:0] == 2'b10 && block[h][9:2] == 8'hd5;
    end
  end

  // stamp taken from this beat, the low half first
  logic        new_stamp;
  logic [8:0]  new_departure;
  logic [6:0]  new_client;
  logic [31:0] new_time;
  logic        new_in_range;
  logic        new_marks_high;
  logic        new_second;

  always_comb begin
    new_second     = 1'b0;
    new_stamp      = 1'b0;
    new_departure  = '0;
    new_client     = '0;
    new_time       = '0;
    if (stamp_block[0]) begin
      new_stamp     = 1'b1;
      new_departure = block[0][25:17];
      new_client    = block[0][16:10];
      new_time      = block[0][57:26];
      new_second    = stamp_block[1];
    end else if (stamp_block[1]) begin
      new_stamp     = 1'b1;
      new_departure = block[1][25:17];
      new_client    = block[1][16:10];
      new_time      = block[1][57:26];
    end
    new_in_range   = new_departure < 9'd480;
    // a stamp in the low half may name the high half of the same beat
    new_marks_high = stamp_block[0] && new_departure == subslot[1];
  end

  // mark slots
  mark_state_t [MARKS-1:0]       mark_state;
  logic        [MARKS-1:0][8:0]  mark_subslot;
  logic        [MARKS-1:0][6:0]  mark_client;
  logic        [MARKS-1:0][31:0] mark_stamp;
  logic        [MARKS-1:0][11:0] mark_written;
  logic        [MARKS-1:0]       written;
  logic        [MARKS-1:0]       wait_hit;
  logic        [1:0]             entry_mark;
  logic        [MARKS-1:0]       free_slot;
  logic        [MARKS-1:0]       allocate;
  logic                          allocate_found;
  logic        [MARKS-1:0]       lookup_match;
  logic                          allocate_wanted;

  always_comb begin
    entry_mark = '0;
    for (int m = 0; m < MARKS; m++) begin
      written[m]  = 1'b0;
      wait_hit[m] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (beat_valid && mark_subslot[m] == subslot[h]) begin
          written[m] = 1'b1;
          if (mark_state[m] == MARK_WAIT && is_client[h] && block_valid[h]) begin
            wait_hit[m]   = 1'b1;
            entry_mark[h] = 1'b1;
          end
        end
      end
    end
    if (new_marks_high && is_client[1] && block_valid[1]) begin
      entry_mark[1] = 1'b1;
    end
  end

  // a stamp whose block is a filler in the same beat is not kept
  assign allocate_wanted = beat_valid && new_stamp && new_in_range
                        && !(new_marks_high && !(is_client[1] && block_valid[1]));

  always_comb begin
    allocate       = '0;
    allocate_found = 1'b0;
    for (int m = 0; m < MARKS; m++) begin
      free_slot[m] = mark_state[m] == MARK_FREE;
      if (free_slot[m] && !allocate_found && allocate_wanted) begin
        allocate[m]    = 1'b1;
        allocate_found = 1'b1;
      end
    end
  end

  // lookup, lowest queued slot first
  always_comb begin
    mark_lookup_hit     = 1'b0;
    mark_lookup_client  = '0;
    mark_lookup_stamp   = '0;
    mark_lookup_written = '0;
    lookup_match        = '0;
    for (int m = MARKS - 1; m >= 0; m--) begin
      if (mark_state[m] == MARK_QUEUED && mark_subslot[m] == mark_lookup_subslot) begin
        lookup_match        = '0;
        lookup_match[m]     = 1'b1;
        mark_lookup_hit     = 1'b1;
        mark_lookup_client  = mark_client[m];
        mark_lookup_stamp   = mark_stamp[m];
        mark_lookup_written = mark_written[m];
      end
    end
  end

  // a write of a sub-slot frees a queued mark of an older round and settles a waiting one
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_state   <= {MARKS{MARK_FREE}};
      mark_subslot <= '0;
      mark_client  <= '0;
      mark_stamp   <= '0;
      mark_written <= '0;
    end else begin
      for (int m = 0; m < MARKS; m++) begin
        if (allocate[m]) begin
          mark_state[m]   <= new_marks_high ? MARK_QUEUED : MARK_WAIT;
          mark_subslot[m] <= new_departure;
          mark_client[m]  <= new_client;
          mark_stamp[m]   <= new_time;
          mark_written[m] <= write_time;
        end else if (wait_hit[m]) begin
          mark_state[m]   <= MARK_QUEUED;
          mark_written[m] <= write_time;
        end else if (written[m] || (mark_lookup_valid && lookup_match[m])) begin
          mark_state[m] <= MARK_FREE;
        end
      end
    end
  end

  // entry writes, both banks in one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_req       <= '0;
      bank_addr      <= '0;
      bank_wdata     <= '0;
      stamp_received <= 1'b0;
      mark_drop      <= 1'b0;
      block_written  <= '0;
      block_client   <= '0;
      block_pair     <= '0;
    end else begin
      bank_req       <= {2{beat_valid}};
      bank_addr      <= {2{beat_pair}};
      for (int h = 0; h < 2; h++) begin
        if (is_client[h]) begin
          bank_wdata[h] <= {block_valid[h], entry_mark[h], block[h]};
        end else begin
          bank_wdata[h] <= '0;
        end
      end
      for (int h = 0; h < 2; h++) begin
        block_written[h] <= beat_valid && is_client[h] && block_valid[h];
        block_client[h]  <= beat_entries[16*h+9 +: 7];
      end
      block_pair     <= beat_pair;
      stamp_received <= beat_valid && new_stamp;
      mark_drop      <= beat_valid && new_stamp && (new_second || !new_in_range
                                                    || (allocate_wanted && !allocate_found));
    end
  end

  assign bank_we = 2'b11;

endmodule
