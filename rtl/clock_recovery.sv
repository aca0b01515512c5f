module clock_recovery (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,

  input  logic [15:0] target_residence,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,

  // measurements from the readout
  input  logic        meas_valid,
  input  logic [6:0]  meas_client,
  input  logic [31:0] meas_delay,
  input  logic [11:0] meas_residence,

  // client blocks written by the extractor, and re-init
  input  logic [1:0]      block_written,
  input  logic [1:0][6:0] block_client,
  input  logic            reinit_valid,
  input  logic [6:0]      reinit_client,
  input  logic            reinit_loaded,
  input  logic [6:0]      reinit_loaded_client,

  // receive bank port 2, reference words in rows 240 to 255
  output logic [1:0]        reference_req,
  output logic [1:0]        reference_we,
  output logic [1:0][7:0]   reference_addr,
  output logic [1:0][67:0]  reference_wdata,
  input  logic [1:0]        reference_gnt,
  input  logic [1:0][67:0]  reference_rdata,

  input  logic [63:0] word,

  // table requester 1
  output logic        sweep_open_req,
  output logic [6:0]  sweep_open_client,
  input  logic        sweep_open_gnt,
  input  logic        sweep_word_valid,
  output logic        sweep_close_req,
  output logic        sweep_close_write,
  output logic [63:0] sweep_close_word,
  input  logic        sweep_close_gnt,

  // table requester 3
  output logic        meas_open_req,
  output logic [6:0]  meas_open_client,
  input  logic        meas_open_gnt,
  input  logic        meas_word_valid,
  output logic        meas_close_req,
  output logic        meas_close_write,
  output logic [63:0] meas_close_word,
  input  logic        meas_close_gnt,

  // pending bitmap set
  output logic        pend_set_valid,
  output logic [6:0]  pend_set_client,

  output logic        measurement_done,
  output logic        measurement_drop
);

  // right shift applied after the rate normalisation
  localparam int NORM_SHIFT = 17;

  // sweep pace, one client every 8 cycles
  logic [2:0] sweep_timer;
  logic [3:0] sweep_owed;
  logic       sweep_tick;
  logic       sweep_start;

  assign sweep_tick = init_done && sweep_timer == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_timer <= '0;
      sweep_owed  <= '0;
    end else begin
      if (init_done) begin
        sweep_timer <= sweep_timer + 3'd1;
      end
      // a visit held by a lock is made up later, so the period stays 1024 on average
      if (sweep_tick && !sweep_start && sweep_owed != 4'd15) begin
        sweep_owed <= sweep_owed + 4'd1;
      end else if (!sweep_tick && sweep_start) begin
        sweep_owed <= sweep_owed - 4'd1;
      end
    end
  end

  // clients whose first block was written since their initialization
  logic [127:0] started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if ((block_written[0] && block_client[0] == 7'(c)) || (block_written[1] && block_client[1] == 7'(c))) begin
          started[c] <= 1'b1;
        end else if (reinit_valid && reinit_client == 7'(c)) begin
          started[c] <= 1'b0;
        end
      end
    end
  end

  // sweep visit
  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_OPEN,
    SWEEP_WORD,
    SWEEP_SUM,
    SWEEP_UPDATE,
    SWEEP_CLOSE
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [63:0]  sweep_word;
  logic [21:0]  sweep_total;
  logic [8:0]   sweep_whole;
  logic [8:0]   sweep_pending_sum;
  logic [7:0]   sweep_pending;
  logic [13:0]  sweep_phase;
  logic         sweep_started;
  logic         sweep_running;

  assign sweep_running = sweep_word[62] && sweep_word[19];
  assign sweep_start = sweep_state == SWEEP_IDLE && (sweep_owed != 4'd0 || sweep_tick);

  // a negative total keeps its phase and adds nothing
  always_comb begin
    sweep_whole       = sweep_total[21] ? 9'd0 : sweep_total[20:12];
    sweep_pending_sum = {1'b0, sweep_word[27:20]} + sweep_whole;
    sweep_pending     = (sweep_pending_sum > 9'd255) ? 8'd255 : sweep_pending_sum[7:0];
    sweep_phase       = sweep_total[21] ? sweep_total[13:0] : {2'b00, sweep_total[11:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state       <= SWEEP_IDLE;
      sweep_open_req    <= 1'b0;
      sweep_open_client <= '0;
      sweep_close_req   <= 1'b0;
      sweep_close_write <= 1'b0;
      sweep_close_word  <= '0;
      sweep_word        <= '0;
      sweep_total       <= '0;
      sweep_started     <= 1'b0;
      pend_set_valid    <= 1'b0;
      pend_set_client   <= '0;
    end else begin
      pend_set_valid <= 1'b0;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_open_req <= 1'b1;
            sweep_state    <= SWEEP_OPEN;
          end
        end

        SWEEP_OPEN: begin
          sweep_started <= started[sweep_open_client];
          if (sweep_open_gnt) begin
            sweep_open_req <= 1'b0;
            sweep_state    <= SWEEP_WORD;
          end
        end

        SWEEP_WORD: begin
          if (sweep_word_valid) begin
            sweep_word  <= word;
            sweep_state <= SWEEP_SUM;
          end
        end

        // a client with nothing to update is closed at once, so that visits held by locks are made up
        SWEEP_SUM: begin
          sweep_total <= {{8{sweep_word[61]}}, sweep_word[61:48]} + {2'b00, sweep_word[47:28]};
          sweep_state <= SWEEP_UPDATE;
          if (!sweep_running && !(sweep_word[19] && sweep_started)) begin
            sweep_close_req   <= 1'b1;
            sweep_close_write <= 1'b0;
            sweep_close_word  <= sweep_word;
            sweep_state       <= SWEEP_CLOSE;
          end
        end

        // no pending before the first block, then one visit more before the readout starts,
        // so that it starts one to two sweep periods behind the extractor
        SWEEP_UPDATE: begin
          sweep_close_req <= 1'b1;
          if (sweep_running) begin
            sweep_close_write <= 1'b1;
            sweep_close_word  <= {sweep_word[63:62], sweep_phase, sweep_word[47:28],
                                  sweep_pending, sweep_word[19:0]};
          end else begin
            sweep_close_write <= sweep_word[19] && sweep_started;
            sweep_close_word  <= {sweep_word[63], sweep_word[19] && sweep_started, sweep_word[61:0]};
          end
          sweep_state <= SWEEP_CLOSE;
        end

        SWEEP_CLOSE: begin
          if (sweep_close_gnt) begin
            sweep_close_req   <= 1'b0;
            sweep_close_write <= 1'b0;
            pend_set_valid    <= sweep_running && sweep_close_word[27:20] != 8'd0;
            pend_set_client   <= sweep_open_client;
            sweep_open_client <= sweep_open_client + 7'd1;
            sweep_state       <= SWEEP_IDLE;
          end
        end

        default: sweep_state <= SWEEP_IDLE;
      endcase
    end
  end

  // measurement queue of two, a measurement that finds it full is dropped and counted
  logic [1:0][50:0] queue_entry;
  logic [1:0]       queue_count;
  logic             queue_pop;
  logic             queue_push;

  assign queue_push = meas_valid && (queue_count != 2'd2 || queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_entry      <= '0;
      queue_count      <= '0;
      measurement_drop <= 1'b0;
    end else begin
      measurement_drop <= meas_valid && !queue_push;
      if (queue_pop) begin
        queue_entry[0] <= queue_entry[1];
      end
      if (queue_push) begin
        if (queue_pop) begin
          queue_entry[queue_count - 2'd1] <= {meas_client, meas_residence, meas_delay};
        end else begin
          queue_entry[queue_count[0]] <= {meas_client, meas_residence, meas_delay};
        end
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // clients whose walk has loaded a new position since their last measurement, set at the walk's
  // final write because a measurement of a block read before the command can arrive after it
  logic [127:0] forget;
  logic         forget_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      forget <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if (reinit_loaded && reinit_loaded_client == 7'(c)) begin
          forget[c] <= 1'b1;
        end else if (forget_taken && meas_open_client == 7'(c)) begin
          forget[c] <= 1'b0;
        end
      end
    end
  end

  // measurement pipeline
  typedef enum logic [3:0] {
    MEAS_IDLE,
    MEAS_REFERENCE,
    MEAS_LANE,
    MEAS_DIFF,
    MEAS_SATURATE,
    MEAS_LOWER,
    MEAS_PROPORTIONAL,
    MEAS_PROPORTIONAL_SUM,
    MEAS_INTEGRAL,
    MEAS_INTEGRAL_SUM,
    MEAS_WAIT,
    MEAS_LEAD,
    MEAS_SHIFT,
    MEAS_LIMIT,
    MEAS_UPDATE,
    MEAS_CLOSE
  } meas_state_t;

  // a rise of the reference is limited to TRIM_LIMIT >> TRIM_SHIFT per measurement
  localparam int TRIM_SHIFT = 4;
  localparam int TRIM_LIMIT = 2047;

  meas_state_t        meas_state;
  logic [31:0]        meas_held_delay;
  logic [11:0]        meas_held_residence;
  logic [63:0]        meas_word;
  logic               meas_have_word;
  logic signed [32:0] meas_diff;
  logic signed [15:0] meas_error;
  logic signed [24:0] product_p;
  logic signed [24:0] product_i;
  logic signed [20:0] partial_low;
  logic signed [20:0] partial_high;
  logic [4:0]         rate_lead;
  logic signed [26:0] step_p;
  logic signed [26:0] step_i;
  logic signed [26:0] rate_limit;
  logic signed [43:0] scaled_p;
  logic signed [43:0] scaled_i;
  logic signed [27:0] phase_sum;
  logic signed [27:0] rate_sum;
  logic [13:0]        phase_next;
  logic [19:0]        rate_next;
  logic [4:0]         lead_position;
  logic               reference_arrive;
  logic [67:0]        reference_word;
  logic [67:0]        reference_update;
  logic [15:0]        reference;
  logic               learned;
  logic signed [33:0] learn_sum;
  logic [15:0]        learn_value;
  logic signed [17:0] residence_diff;
  logic signed [15:0] residence_error;
  logic               reference_high;
  logic signed [16:0] trim_gap;
  logic signed [16:0] trim_step;
  logic [15:0]        trimmed;
  logic               reference_done;
  logic [7:0]         reference_row;
  logic [67:0]        reference_write_word;

  assign queue_pop = meas_state == MEAS_IDLE && queue_count != 2'd0;

  assign forget_taken = meas_state == MEAS_LANE;

  assign reference_done  = (reference_req & ~reference_gnt) == 2'b00;
  assign reference_addr  = {2{reference_row}};
  assign reference_wdata = {2{reference_write_word}};

  // one compare per lane rather than a part-select at a variable base, which a netlist reading of the
  // design written back as Verilog was seen to simulate wrongly above lane 0
  always_comb begin
    reference_update = reference_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (meas_open_client[1:0] == 2'(lane)) begin
        reference_update[17 * lane +: 17] = {1'b1, trimmed};
      end
    end
  end

  always_comb begin
    lead_position = '0;
    for (int i = 0; i < 20; i++) begin
      if (meas_word[28 + i]) begin
        lead_position = 5'(i);
      end
    end
  end

  // loop gain scales with the rate taken from the integrator's leading one
  assign scaled_p = 44'(product_p) <<< rate_lead;
  assign scaled_i = 44'(product_i) <<< rate_lead;

  always_comb begin
    phase_sum = 28'(signed'(meas_word[61:48])) + 28'(step_p);
    rate_sum  = 28'(signed'({1'b0, meas_word[47:28]})) + 28'(step_i);
    if (phase_sum > 28'sd8191) begin
      phase_next = 14'h1fff;
    end else if (phase_sum < -28'sd8192) begin
      phase_next = 14'h2000;
    end else begin
      phase_next = phase_sum[13:0];
    end
    if (rate_sum < 28'sd0) begin
      rate_next = '0;
    end else if (rate_sum > 28'sd1048575) begin
      rate_next = 20'hfffff;
    end else begin
      rate_next = rate_sum[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meas_state           <= MEAS_IDLE;
      meas_open_req        <= 1'b0;
      meas_open_client     <= '0;
      meas_close_req       <= 1'b0;
      meas_close_write     <= 1'b0;
      meas_close_word      <= '0;
      meas_held_delay      <= '0;
      meas_held_residence  <= '0;
      meas_word            <= '0;
      meas_have_word       <= 1'b0;
      meas_diff            <= '0;
      meas_error           <= '0;
      product_p            <= '0;
      product_i            <= '0;
      partial_low          <= '0;
      partial_high         <= '0;
      rate_lead            <= '0;
      step_p               <= '0;
      step_i               <= '0;
      rate_limit           <= '0;
      measurement_done     <= 1'b0;
      reference_req        <= '0;
      reference_we         <= '0;
      reference_row        <= '0;
      reference_write_word <= '0;
      reference_arrive     <= 1'b0;
      reference_word       <= '0;
      reference            <= '0;
      learned              <= 1'b0;
      learn_sum            <= '0;
      learn_value          <= '0;
      residence_diff       <= '0;
      residence_error      <= '0;
      reference_high       <= 1'b0;
      trim_gap             <= '0;
      trim_step            <= '0;
      trimmed              <= '0;
    end else begin
      measurement_done <= 1'b0;
      if (meas_open_gnt) begin
        meas_open_req <= 1'b0;
      end
      if (meas_word_valid) begin
        meas_word      <= word;
        meas_have_word <= 1'b1;
      end
      reference_req    <= reference_req & ~reference_gnt;
      reference_arrive <= (reference_req & reference_gnt & ~reference_we) != 2'b00;

      case (meas_state)
        // the client's word and its reference word, bank c[2], row 240 + c[6:3]
        MEAS_IDLE: begin
          if (queue_count != 2'd0) begin
            meas_open_req                     <= 1'b1;
            meas_open_client                  <= queue_entry[0][50:44];
            meas_held_residence               <= queue_entry[0][43:32];
            meas_held_delay                   <= queue_entry[0][31:0];
            meas_have_word                    <= 1'b0;
            reference_req[queue_entry[0][46]] <= 1'b1;
            reference_we                      <= '0;
            reference_row                     <= {4'hf, queue_entry[0][50:47]};
            meas_state                        <= MEAS_REFERENCE;
          end
        end

        MEAS_REFERENCE: begin
          if (reference_arrive) begin
            reference_word <= reference_rdata[meas_open_client[2]];
            meas_state     <= MEAS_LANE;
          end
        end

        // a client re-initialized since its last measurement learns again
        MEAS_LANE: begin
          reference  <= reference_word[17 * meas_open_client[1:0] +: 16];
          learned    <= reference_word[17 * meas_open_client[1:0] + 16] && !forget[meas_open_client];
          meas_state <= MEAS_DIFF;
        end

        MEAS_DIFF: begin
          meas_diff      <= signed'({1'b0, meas_held_delay}) - signed'({17'd0, reference});
          learn_sum      <= signed'({2'b00, meas_held_delay}) - signed'({22'd0, meas_held_residence})
                          + signed'({18'd0, target_residence});
          residence_diff <= signed'({6'd0, meas_held_residence}) - signed'({2'b00, target_residence});
          meas_state     <= MEAS_SATURATE;
        end

        MEAS_SATURATE: begin
          if (meas_diff > 33'sd32767) begin
            meas_error <= 16'sh7fff;
          end else if (meas_diff < -33'sd32768) begin
            meas_error <= -16'sh8000;
          end else begin
            meas_error <= meas_diff[15:0];
          end
          if (learn_sum < 34'sd0) begin
            learn_value <= '0;
          end else if (learn_sum > 34'sd65535) begin
            learn_value <= 16'hffff;
          end else begin
            learn_value <= learn_sum[15:0];
          end
          if (residence_diff < -18'sd32768) begin
            residence_error <= -16'sh8000;
          end else begin
            residence_error <= residence_diff[15:0];
          end
          meas_state <= MEAS_LOWER;
        end

        // a reference above the learned value takes that value before the error is formed, because
        // a lagging reference would read a drained backlog as a late readout
        MEAS_LOWER: begin
          reference_high <= learn_value < reference;
          if (learn_value < reference) begin
            meas_error <= residence_error;
          end
          meas_state <= MEAS_PROPORTIONAL;
        end

        // each product is formed from two nibble products and their sum,
        // because one 16 x 9 product misses the period at the slow corner
        MEAS_PROPORTIONAL: begin
          partial_low  <= meas_error * signed'({1'b0, kp[3:0]});
          partial_high <= meas_error * signed'({1'b0, kp[7:4]});
          trim_gap     <= signed'({1'b0, learn_value}) - signed'({1'b0, reference});
          meas_state   <= MEAS_PROPORTIONAL_SUM;
        end

        MEAS_PROPORTIONAL_SUM: begin
          product_p <= 25'(partial_low) + (25'(partial_high) <<< 4);
          if (trim_gap > 17'(TRIM_LIMIT)) begin
            trim_step <= 17'(TRIM_LIMIT >> TRIM_SHIFT);
          end else begin
            trim_step <= trim_gap >>> TRIM_SHIFT;
          end
          meas_state <= MEAS_INTEGRAL;
        end

        MEAS_INTEGRAL: begin
          partial_low  <= meas_error * signed'({1'b0, ki[3:0]});
          partial_high <= meas_error * signed'({1'b0, ki[7:4]});
          trimmed      <= learned && !reference_high ? reference + trim_step[15:0] : learn_value;
          meas_state   <= MEAS_INTEGRAL_SUM;
        end

        MEAS_INTEGRAL_SUM: begin
          product_i  <= 25'(partial_low) + (25'(partial_high) <<< 4);
          meas_state <= MEAS_WAIT;
        end

        MEAS_WAIT: begin
          if (meas_have_word) begin
            meas_state <= MEAS_LEAD;
          end
        end

        MEAS_LEAD: begin
          rate_lead  <= lead_position;
          meas_state <= MEAS_SHIFT;
        end

        MEAS_SHIFT: begin
          step_p     <= 27'(scaled_p >>> NORM_SHIFT);
          step_i     <= 27'(scaled_i >>> NORM_SHIFT);
          rate_limit <= 27'(meas_word[47:35]);
          meas_state <= MEAS_LIMIT;
        end

        // one measurement moves the rate by at most 1/128 and the phase by at most a quarter
        // sub-slot, because a reference that the queues cannot meet would otherwise push the
        // receive residence past a round within a few measurements
        MEAS_LIMIT: begin
          if (step_i > rate_limit) begin
            step_i <= rate_limit;
          end else if (step_i < -rate_limit) begin
            step_i <= -rate_limit;
          end
          if (step_p > 27'sd1024) begin
            step_p <= 27'sd1024;
          end else if (step_p < -27'sd1024) begin
            step_p <= -27'sd1024;
          end
          meas_state <= MEAS_UPDATE;
        end

        // a first measurement only sets the reference
        MEAS_UPDATE: begin
          meas_close_req                     <= 1'b1;
          meas_close_write                   <= learned;
          meas_close_word                    <= {meas_word[63:62], phase_next, rate_next, meas_word[27:0]};
          reference_req[meas_open_client[2]] <= 1'b1;
          reference_we                       <= 2'b11;
          reference_write_word               <= reference_update;
          meas_state                         <= MEAS_CLOSE;
        end

        MEAS_CLOSE: begin
          if (meas_close_gnt) begin
            meas_close_req   <= 1'b0;
            meas_close_write <= 1'b0;
          end
          if ((!meas_close_req || meas_close_gnt) && reference_done) begin
            measurement_done <= 1'b1;
            meas_state       <= MEAS_IDLE;
          end
        end

        default: meas_state <= MEAS_IDLE;
      endcase
    end
  end

endmodule
