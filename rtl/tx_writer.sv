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

  output logic                 open_req,
  output logic [6:0]           open_client,
  input  logic                 open_gnt,
  input  logic [63:0]          word,
  input  logic                 word_valid,
  output logic                 close_req,
  output logic                 close_write,
  output logic [63:0]          close_word,
  input  logic                 close_gnt,

  input  logic [8:0]           read_ptr,
  output logic [8:0]           full_slot,
  input  logic                 full_hit,
  output logic                 full_set,
  output logic [8:0]           full_set_slot,
  input  logic                 arm_valid,
  input  logic [6:0]           arm_client,
  input  logic                 stamp_slot_valid,
  input  logic [8:0]           stamp_slot,
  output logic                 position_at_risk,
  output logic                 capture_valid,
  output logic [8:0]           capture_slot,
  output logic [31:0]          capture_stamp,
  output logic                 wrote_close,
  output logic [6:0]           wrote_client,

  output logic                 drop_full,
  output logic                 drop_unloaded
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    LOOKUP,
    LINK,
    ACT,
    CLOSE
  } state_t;

  state_t       state;
  logic         wrote;

  logic [6:0]   client;
  logic         two;
  logic [31:0]  stamp;
  logic [3:0]   slot;
  logic         index;
  logic [2:0]   skips;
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
  logic [8:0]   slot_distance_q;
  logic [8:0]   stamp_distance_q;
  logic         forbidden_q;
  logic [8:0]   start_distance;
  logic         owned;

  logic [65:0]  write_block;

  logic         start;
  logic         ring_idle;
  logic         entry_ok;
  logic         act_ready;
  logic         do_write;
  logic         do_skip;
  logic         do_drop_full;
  logic         do_drop_unloaded;
  logic         block_done;
  logic         last_block;
  logic [8:0]   next_pos;
  logic         capture_ok;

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
      ring_addr[b]   = {4'hf, slot};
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

  // a passed position must not leave the behind window while this word is open
  assign start_distance = distance(start_pos, read_ptr);
  assign owned = (state == LOOKUP) || (state == LINK) || (state == ACT);

  always_ff @(posedge clk) begin
    if (rst) position_at_risk <= 1'b0;
    else position_at_risk <= owned && loaded &&
      ((slot_distance >= 9'(480 - BEHIND) && slot_distance < 9'(484 - BEHIND)) ||
       (skips != 3'd0 && start_distance >= 9'(480 - BEHIND) && start_distance < 9'(484 - BEHIND)));
  end

  always_ff @(posedge clk) begin
    slot_distance_q  <= slot_distance;
    stamp_distance_q <= stamp_distance;
    forbidden_q      <= forbidden;
  end

  // staging read completion
  assign ring_idle = (ring_req == 2'b00) && (ring_pending == 2'b00);
  assign head_pop  = |(ring_req & ring_gnt) && ((ring_req & ~ring_gnt) == 2'b00);

  // block decision
  assign entry_ok   = (entry[15:9] == client) && (entry[8:0] < 9'd480);
  assign act_ready  = have_block[index] && (write_req == 2'b00);
  assign last_block = (index == two);

  always_comb begin
    do_write         = 1'b0;
    do_skip          = 1'b0;
    do_drop_full     = 1'b0;
    do_drop_unloaded = 1'b0;
    if (state == LOOKUP && !loaded) begin
      do_drop_unloaded = 1'b1;
    end else if (state == ACT && act_ready) begin
      if (full_hit) do_drop_full = 1'b1;
      else if (!entry_ok) do_drop_unloaded = 1'b1;
      else if (forbidden_q && skips == 3'd4) do_drop_full = 1'b1;
      else if (forbidden_q) do_skip = 1'b1;
      else do_write = 1'b1;
    end
  end

  assign block_done = do_write | do_drop_full | do_drop_unloaded;
  // a drop leaves the position where the block started
  assign next_pos   = (do_write | do_skip) ? entry[8:0]
                    : ((do_drop_full | do_drop_unloaded) && skips != 3'd0) ? start_pos : wpos;
  assign capture_ok = arm_valid && (arm_client == client) && stamp_slot_valid
                   && (stamp_distance_q >= 9'd2) && (slot_distance_q > stamp_distance_q);

  // a close after a written block voids the scheduler's earlier dry moves of this client
  assign wrote_close  = close_req && close_gnt && wrote;
  assign wrote_client = client;

  assign start = head_valid && ((state == IDLE) ||
                 (state == CLOSE && (closed || close_gnt) && ring_idle));

  // beat sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      open_req      <= 1'b0;
      ring_req      <= 2'b00;
      ring_pending  <= 2'b00;
      have_block    <= 2'b00;
      cal_req       <= 1'b0;
      write_req     <= 2'b00;
      close_req     <= 1'b0;
      close_write   <= 1'b0;
      closed        <= 1'b0;
      full_set      <= 1'b0;
      capture_valid <= 1'b0;
      drop_full     <= 1'b0;
      drop_unloaded <= 1'b0;
    end else begin
      full_set      <= do_write;
      capture_valid <= do_write & capture_ok;
      drop_full     <= do_drop_full;
      drop_unloaded <= do_drop_unloaded;

      ring_pending <= ring_req & ring_gnt;
      ring_req     <= ring_req & ~ring_gnt;
      have_block   <= have_block | ring_pending;
      write_req    <= write_req & ~write_gnt;
      if (open_gnt) open_req <= 1'b0;
      if (cal_gnt) cal_req <= 1'b0;

      if (do_write) write_req[wpos[0]] <= 1'b1;

      case (state)
        IDLE: ;

        OPEN: begin
          if (word_valid) begin
            cal_req <= word[9];
            state   <= LOOKUP;
          end
        end

        LOOKUP: begin
          if (cal_gnt) state <= LINK;
        end

        LINK: state <= ACT;

        ACT: begin
          if (do_skip) begin
            cal_req <= 1'b1;
            state   <= LOOKUP;
          end
        end

        CLOSE: begin
          if (close_gnt) begin
            close_req <= 1'b0;
            closed    <= 1'b1;
          end
          if ((closed || close_gnt) && ring_idle) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (block_done) begin
        if (!last_block) begin
          cal_req <= loaded;
          state   <= LOOKUP;
        end else begin
          close_req   <= 1'b1;
          close_write <= changed | do_write;
          closed      <= 1'b0;
          state       <= CLOSE;
        end
      end

      if (start) begin
        open_req   <= 1'b1;
        ring_req   <= {head_two, 1'b1};
        have_block <= 2'b00;
        state      <= OPEN;
      end
    end
  end

  // beat and word registers
  always_ff @(posedge clk) begin
    if (start) begin
      client  <= head_client;
      two     <= head_two;
      stamp   <= head_stamp;
      slot    <= head_slot;
      index   <= 1'b0;
      skips   <= '0;
      changed <= 1'b0;
      wrote   <= 1'b0;
    end
    if (do_write) wrote <= 1'b1;

    for (int b = 0; b < 2; b++) begin
      if (ring_pending[b]) block[b] <= ring_rdata[b][65:0];
    end

    if (state == OPEN && word_valid) begin
      word_held <= word[63:10];
      wpos      <= word[8:0];
      loaded    <= word[9];
    end

    if (state == LINK) entry <= wpos[0] ? cal_rdata[31:16] : cal_rdata[15:0];

    if (do_skip) skips <= skips + 3'd1;
    if (do_skip && skips == 3'd0) start_pos <= wpos;
    if (do_skip || block_done) wpos <= next_pos;
    if (do_write) changed <= 1'b1;
    if (block_done) begin
      index <= 1'b1;
      skips <= '0;
    end

    if (do_write) begin
      write_addr[wpos[0]] <= wpos[8:1];
      write_block         <= block[index];
      full_set_slot       <= wpos;
      capture_slot        <= wpos;
      capture_stamp       <= stamp;
    end

    if (do_skip || (block_done && !last_block)) cal_addr <= next_pos[8:1];
    if (state == OPEN && word_valid) cal_addr <= word[8:1];

    if (block_done && last_block) close_word <= {word_held[63:10], loaded, next_pos};
  end

  assign open_client = client;

endmodule
