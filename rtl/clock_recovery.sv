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
  input  logic [19:0] meas_accrued,

  // clients whose first block has started their readout, and re-init
  input  logic [127:0]    started,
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

  // a negative total keeps its phase and adds nothing. a client whose readout has not started gets at least
  // one pending sub-slot, so that the readout looks for its first block at every visit, because a client of
  // three sub-slots accrues less than one per visit and its first block could otherwise pass its life
  always_comb begin
    sweep_whole       = sweep_total[21] ? 9'd0 : sweep_total[20:12];
    sweep_pending_sum = {1'b0, sweep_word[27:20]} + sweep_whole;
    sweep_pending     = (sweep_pending_sum > 9'd255) ? 8'd255 : sweep_pending_sum[7:0];
    if (!sweep_word[63] && sweep_pending == 8'd0) begin
      sweep_pending = 8'd1;
    end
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

        // the visit that makes a client running adds nothing, so that the blocks after its first are released from
        // the next visit on, and leaves one pending sub-slot for the readout to find the first block
        SWEEP_UPDATE: begin
          sweep_close_req <= 1'b1;
          if (sweep_running) begin
            sweep_close_write <= 1'b1;
            sweep_close_word  <= {sweep_word[63:62], sweep_phase, sweep_word[47:28],
                                  sweep_pending, sweep_word[19:0]};
          end else begin
            sweep_close_write <= sweep_word[19] && sweep_started;
            sweep_close_word  <= {sweep_word[63], sweep_word[19] && sweep_started, sweep_word[61:28], 8'd1,
                                  sweep_word[19:0]};
          end
          sweep_state <= SWEEP_CLOSE;
        end

        SWEEP_CLOSE: begin
          if (sweep_close_gnt) begin
            sweep_close_req   <= 1'b0;
            sweep_close_write <= 1'b0;
            pend_set_valid    <= sweep_close_write && sweep_close_word[27:20] != 8'd0;
            pend_set_client   <= sweep_open_client;
            sweep_open_client <= sweep_open_client + 7'd1;
            sweep_state       <= SWEEP_IDLE;
          end
        end

        default: sweep_state <= SWEEP_IDLE;
      endcase
    end
  end

  // time since the sweep's last visit of a measured client, from the sweep's position, and its mean over the
  // slice's measurements in 2^-4 cycles
  logic [9:0]  service_now;
  logic [13:0] service_mean;

  assign service_now = {sweep_open_client - meas_client - 7'd1, sweep_timer};

  // measurement queue of two, a measurement that finds it full is dropped and counted
  logic [1:0][80:0] queue_entry;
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
          queue_entry[queue_count - 2'd1] <= {service_now, meas_accrued, meas_client, meas_residence, meas_delay};
        end else begin
          queue_entry[queue_count[0]] <= {service_now, meas_accrued, meas_client, meas_residence, meas_delay};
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

  // each client is measured about once per pass of the far end's arming, so the pass time stands for its
  // interval; a pass ends at a measurement of a client already measured in it. the last pass time resets to
  // its largest value, so that no interval is taken too short before a pass has been timed
  logic [127:0] pass_seen;
  logic [20:0]  pass_timer;
  logic [20:0]  pass_length;
  logic         pass_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_seen   <= '0;
      pass_timer  <= '0;
      pass_length <= '1;
    end else begin
      if (pass_taken && pass_seen[meas_open_client]) begin
        pass_length <= pass_timer;
        pass_timer  <= '0;
        for (int c = 0; c < 128; c++) begin
          pass_seen[c] <= meas_open_client == 7'(c);
        end
      end else begin
        if (pass_timer != '1) begin
          pass_timer <= pass_timer + 21'd1;
        end
        if (pass_taken) begin
          pass_seen[meas_open_client] <= 1'b1;
        end
      end
    end
  end

  // dither for the integral step (x^31 + x^28 + 1), moved on by 31 bits per measurement because a step
  // takes up to 31 of them and shifted copies would round successive steps alike
  logic [30:0] dither;
  logic [30:0] dither_next;
  logic        dither_step;

  always_comb begin
    dither_next = dither;
    for (int i = 0; i < 31; i++) begin
      dither_next = {dither_next[29:0], dither_next[30] ^ dither_next[27]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dither <= 31'h2aaa_aaaa;
    end else if (dither_step) begin
      dither <= dither_next;
    end
  end

  // measurement pipeline
  typedef enum logic [4:0] {
    MEAS_IDLE,
    MEAS_REFERENCE,
    MEAS_LANE,
    MEAS_DIFF,
    MEAS_SATURATE,
    MEAS_LOWER,
    MEAS_WAIT,
    MEAS_LEAD,
    MEAS_LATE_PRODUCT,
    MEAS_LATE_SUM,
    MEAS_CORRECT,
    MEAS_CLAMP,
    MEAS_PRODUCT,
    MEAS_PRODUCT_SUM,
    MEAS_SCALE,
    MEAS_RECIPROCAL,
    MEAS_ROUND,
    MEAS_SHIFT,
    MEAS_LIMIT,
    MEAS_UPDATE,
    MEAS_CLOSE
  } meas_state_t;

  // a rise of the reference is limited to TRIM_LIMIT >> TRIM_SHIFT per measurement
  localparam int TRIM_SHIFT = 4;
  localparam int TRIM_LIMIT = 2047;

  // error limit in cycles, and the shifts that make kp/64 and ki/128 the loop's fractions
  localparam int ERROR_LIMIT = 1023;
  localparam int PROPORTIONAL_SHIFT = 18;
  localparam int INTEGRAL_SHIFT = 13;

  // the mean time from a sub-slot falling due to the sweep visit that releases it, half a sweep period
  localparam int RELEASE_MEAN = 512;

  // the interval is taken as at least a sweep period, 2^PASS_FLOOR cycles, because the readout acts on a
  // client only at its visits
  localparam int PASS_FLOOR = 10;

  // one integral step moves the rate by at most 1/128 of itself, and by at most 2^(STEP_REACH - P) of it for a
  // pass time with its leading one at P, which is 32 to 64 cycles of residence over the interval
  localparam int STEP_REACH = 5;
  localparam int RATE_SHIFT = 7;

  meas_state_t        meas_state;
  logic [31:0]        meas_held_delay;
  logic [11:0]        meas_held_residence;
  logic [19:0]        meas_held_accrued;
  logic [9:0]         meas_held_service;
  logic [7:0]         reciprocal;
  logic [4:0]         late_shift;
  logic [27:0]        late_shifted;
  logic [11:0]        lateness;
  logic               late_saturated;
  logic signed [10:0] service_gap;
  logic signed [14:0] service_diff;
  logic [63:0]        meas_word;
  logic               meas_have_word;
  logic signed [32:0] meas_diff;
  logic signed [15:0] meas_error;
  logic signed [11:0] meas_limited;
  logic [20:0]        meas_pass;
  logic               integral_pass;
  logic signed [20:0] multiplicand;
  logic [7:0]         multiplier;
  logic signed [25:0] partial_low;
  logic signed [25:0] partial_high;
  logic signed [29:0] product;
  logic signed [20:0] loop_product;
  logic [4:0]         rate_lead;
  logic [1:0]         rate_mantissa;
  logic [4:0]         pass_lead;
  logic [1:0]         pass_mantissa;
  logic signed [23:0] scaled;
  logic signed [27:0] timed;
  logic [4:0]         step_shift;
  logic [30:0]        round_offset;
  logic signed [32:0] rounded;
  logic signed [17:0] corrected;
  logic signed [23:0] step_p;
  logic signed [27:0] step_i;
  logic signed [27:0] rate_limit;
  logic [4:0]         limit_shift;
  logic signed [25:0] phase_total;
  logic signed [13:0] phase_whole;
  logic signed [25:0] phase_short;
  logic [8:0]         pending_sum;
  logic signed [9:0]  pending_left;
  logic [13:0]        phase_next;
  logic [7:0]         pending_next;
  logic signed [27:0] rate_sum;
  logic [19:0]        rate_next;
  logic [4:0]         lead_position;
  logic [3:0]         lead_mantissa;
  logic [7:0]         reciprocal_next;
  logic [4:0]         pass_position;
  logic [1:0]         pass_bits;
  logic signed [6:0]  integral_shift;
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
  assign pass_taken   = meas_state == MEAS_LANE;
  assign dither_step  = meas_state == MEAS_LIMIT;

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

  // leading one of the integrator and the four bits below it
  always_comb begin
    lead_position = '0;
    lead_mantissa = '0;
    for (int i = 0; i < 20; i++) begin
      if (meas_word[28 + i]) begin
        lead_position = 5'(i);
        for (int j = 0; j < 4; j++) begin
          lead_mantissa[3 - j] = i > j ? meas_word[28 + i - 1 - j] : 1'b0;
        end
      end
    end
  end

  // 4096/(16.5 + m), the reciprocal of the integrator's mantissa to 3%
  always_comb begin
    case (lead_mantissa)
      4'd0:    reciprocal_next = 8'd248;
      4'd1:    reciprocal_next = 8'd234;
      4'd2:    reciprocal_next = 8'd221;
      4'd3:    reciprocal_next = 8'd210;
      4'd4:    reciprocal_next = 8'd200;
      4'd5:    reciprocal_next = 8'd191;
      4'd6:    reciprocal_next = 8'd182;
      4'd7:    reciprocal_next = 8'd174;
      4'd8:    reciprocal_next = 8'd167;
      4'd9:    reciprocal_next = 8'd161;
      4'd10:   reciprocal_next = 8'd155;
      4'd11:   reciprocal_next = 8'd149;
      4'd12:   reciprocal_next = 8'd144;
      4'd13:   reciprocal_next = 8'd139;
      4'd14:   reciprocal_next = 8'd134;
      default: reciprocal_next = 8'd130;
    endcase
  end

  // one pair of nibble products serves the release wait and both loop terms in turn
  always_comb begin
    if (meas_state == MEAS_LATE_PRODUCT) begin
      multiplicand = signed'({1'b0, meas_held_accrued});
      multiplier   = reciprocal;
    end else begin
      multiplicand = 21'(meas_limited);
      multiplier   = integral_pass ? ki : kp;
    end
  end

  assign late_shifted = product[27:0] >> late_shift;
  assign loop_product = product[20:0];
  assign service_diff = signed'({1'b0, meas_held_service, 4'd0}) - signed'({1'b0, service_mean});
  assign corrected    = 18'(meas_error) + 18'(RELEASE_MEAN) + 18'(service_gap)
                      - (late_saturated ? 18'sd4095 : signed'({6'd0, lateness}));

  // the same for the pass time, taken as at least a sweep period
  always_comb begin
    pass_position = 5'(PASS_FLOOR);
    pass_bits     = 2'b00;
    for (int i = PASS_FLOOR; i < 21; i++) begin
      if (meas_pass[i]) begin
        pass_position = 5'(i);
        pass_bits     = {meas_pass[i - 1], meas_pass[i - 2]};
      end
    end
  end

  assign integral_shift = 7'(INTEGRAL_SHIFT) + signed'({2'b00, pass_lead}) - signed'({2'b00, rate_lead});
  assign limit_shift    = pass_lead > 5'(STEP_REACH + RATE_SHIFT) ? pass_lead - 5'(STEP_REACH) : 5'(RATE_SHIFT);

  // a whole sub-slot of the phase step goes to pending, and a negative one is taken from pending first
  always_comb begin
    phase_whole  = phase_total[25:12];
    pending_sum  = {1'b0, meas_word[27:20]} + {1'b0, phase_whole[7:0]};
    pending_left = signed'({2'b00, meas_word[27:20]}) + 10'(phase_whole);
    phase_short  = phase_total + signed'({6'd0, meas_word[27:20], 12'd0});
    if (phase_whole >= 14'sd0) begin
      pending_next = (phase_whole > 14'sd255 || pending_sum > 9'd255) ? 8'd255 : pending_sum[7:0];
      phase_next   = {2'b00, phase_total[11:0]};
    end else if (pending_left >= 10'sd0) begin
      pending_next = pending_left[7:0];
      phase_next   = {2'b00, phase_total[11:0]};
    end else begin
      pending_next = 8'd0;
      phase_next   = phase_short < -26'sd8192 ? 14'h2000 : phase_short[13:0];
    end
  end

  always_comb begin
    rate_sum = 28'(signed'({1'b0, meas_word[47:28]})) + step_i;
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
      meas_held_accrued    <= '0;
      meas_held_service    <= '0;
      meas_word            <= '0;
      meas_have_word       <= 1'b0;
      meas_diff            <= '0;
      meas_error           <= '0;
      meas_limited         <= '0;
      meas_pass            <= '0;
      integral_pass        <= 1'b0;
      partial_low          <= '0;
      partial_high         <= '0;
      product              <= '0;
      rate_lead            <= '0;
      rate_mantissa        <= '0;
      pass_lead            <= '0;
      pass_mantissa        <= '0;
      scaled               <= '0;
      timed                <= '0;
      step_shift           <= '0;
      round_offset         <= '0;
      rounded              <= '0;
      reciprocal           <= '0;
      late_shift           <= '0;
      lateness             <= '0;
      late_saturated       <= 1'b0;
      service_gap          <= '0;
      service_mean         <= 14'd6144;
      step_p               <= '0;
      step_i               <= '0;
      rate_limit           <= '0;
      phase_total          <= '0;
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
            meas_held_accrued                 <= queue_entry[0][70:51];
            meas_held_service                 <= queue_entry[0][80:71];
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

        // a client re-initialized since its last measurement learns again; the client that ends a pass
        // takes the timer, its own interval, and the others the longer of the timer and the last pass
        MEAS_LANE: begin
          reference  <= reference_word[17 * meas_open_client[1:0] +: 16];
          learned    <= reference_word[17 * meas_open_client[1:0] + 16] && !forget[meas_open_client];
          if (pass_seen[meas_open_client] || pass_timer > pass_length) begin
            meas_pass <= pass_timer;
          end else begin
            meas_pass <= pass_length;
          end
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

        // a reference above the learned value takes that value before the error is formed, because a
        // lagging reference would read a drained backlog as a late readout; a client that learns steps on
        // R - G, so that a rarely measured client is not left a whole interval longer where it started
        MEAS_LOWER: begin
          reference_high <= learn_value < reference;
          if (learn_value < reference || !learned) begin
            meas_error <= residence_error;
          end
          meas_state <= MEAS_WAIT;
        end

        MEAS_WAIT: begin
          if (meas_have_word) begin
            meas_state <= MEAS_LEAD;
          end
        end

        MEAS_LEAD: begin
          rate_lead     <= lead_position;
          rate_mantissa <= lead_mantissa[3:2];
          reciprocal    <= reciprocal_next;
          late_shift    <= lead_position >= 5'd2 ? lead_position - 5'd2 : 5'd0;
          pass_lead     <= pass_position;
          pass_mantissa <= pass_bits;
          meas_state    <= MEAS_LATE_PRODUCT;
        end

        // time since the measured entry fell due, accrued sub-slots over the rate
        MEAS_LATE_PRODUCT: begin
          partial_low  <= multiplicand * signed'({1'b0, multiplier[3:0]});
          partial_high <= multiplicand * signed'({1'b0, multiplier[7:4]});
          meas_state   <= MEAS_LATE_SUM;
        end

        MEAS_LATE_SUM: begin
          product    <= 30'(partial_low) + (30'(partial_high) <<< 4);
          meas_state <= MEAS_CORRECT;
        end

        // the read's time since the client's last visit, against the slice's mean of it
        MEAS_CORRECT: begin
          late_saturated <= late_shifted > 28'd4095;
          lateness       <= late_shifted[11:0];
          service_gap    <= signed'({1'b0, service_mean[13:4]}) - signed'({1'b0, meas_held_service});
          service_mean   <= service_mean + 14'(service_diff >>> 4);
          meas_state     <= MEAS_CLAMP;
        end

        // the release wait and the service time are taken out of the error and their means put back, so the
        // loop sees the entry's due time; the error is limited in cycles before any scaling, so a reference
        // that the queues cannot meet moves the readout by at most kp/64 of the limit per measurement
        MEAS_CLAMP: begin
          if (corrected > 18'(ERROR_LIMIT)) begin
            meas_limited <= 12'(ERROR_LIMIT);
          end else if (corrected < -18'(ERROR_LIMIT)) begin
            meas_limited <= -12'(ERROR_LIMIT);
          end else begin
            meas_limited <= corrected[11:0];
          end
          integral_pass <= 1'b0;
          meas_state    <= MEAS_PRODUCT;
        end

        // each product is formed from two nibble products and their sum,
        // because one 16 x 9 product misses the period at the slow corner
        MEAS_PRODUCT: begin
          partial_low  <= multiplicand * signed'({1'b0, multiplier[3:0]});
          partial_high <= multiplicand * signed'({1'b0, multiplier[7:4]});
          trim_gap     <= signed'({1'b0, learn_value}) - signed'({1'b0, reference});
          meas_state   <= MEAS_PRODUCT_SUM;
        end

        MEAS_PRODUCT_SUM: begin
          product <= 30'(partial_low) + (30'(partial_high) <<< 4);
          if (trim_gap > 17'(TRIM_LIMIT)) begin
            trim_step <= 17'(TRIM_LIMIT >> TRIM_SHIFT);
          end else begin
            trim_step <= trim_gap >>> TRIM_SHIFT;
          end
          meas_state <= MEAS_SCALE;
        end

        // rate taken as (4 + m) x 2^(L-2) from the leading one L and the two bits m below it
        MEAS_SCALE: begin
          scaled  <= (24'(loop_product) <<< 2) + (rate_mantissa[1] ? 24'(loop_product) <<< 1 : 24'sd0)
                   + (rate_mantissa[0] ? 24'(loop_product) : 24'sd0);
          trimmed <= learned && !reference_high ? reference + trim_step[15:0] : learn_value;
          if (!integral_pass) begin
            step_shift <= 5'(PROPORTIONAL_SHIFT + 4) - rate_lead;
          end else if (integral_shift < 7'sd1) begin
            step_shift <= 5'd1;
          end else if (integral_shift > 7'sd31) begin
            step_shift <= 5'd31;
          end else begin
            step_shift <= integral_shift[4:0];
          end
          meas_state <= MEAS_RECIPROCAL;
        end

        // 1/T as 16, 13, 11 or 9 sixteenths of 2^-P by the two bits below the pass time's leading one P, and
        // 16 sixteenths for the proportional term; the integral step is often a small fraction of the
        // integrator's unit, so a random offset below the unit rounds it without bias
        MEAS_RECIPROCAL: begin
          case (integral_pass ? pass_mantissa : 2'd0)
            2'd0: timed <= 28'(scaled) <<< 4;
            2'd1: timed <= (28'(scaled) <<< 3) + (28'(scaled) <<< 2) + 28'(scaled);
            2'd2: timed <= (28'(scaled) <<< 3) + (28'(scaled) <<< 1) + 28'(scaled);
            default: timed <= (28'(scaled) <<< 3) + 28'(scaled);
          endcase
          if (integral_pass) begin
            round_offset <= dither & ~(31'h7fff_ffff << step_shift);
          end else begin
            round_offset <= 31'd1 << (step_shift - 5'd1);
          end
          meas_state <= MEAS_ROUND;
        end

        MEAS_ROUND: begin
          rounded    <= 33'(timed) + signed'({2'b00, round_offset});
          meas_state <= MEAS_SHIFT;
        end

        MEAS_SHIFT: begin
          if (!integral_pass) begin
            step_p        <= 24'(rounded >>> step_shift);
            integral_pass <= 1'b1;
            meas_state    <= MEAS_PRODUCT;
          end else begin
            step_i     <= 28'(rounded >>> step_shift);
            rate_limit <= 28'(meas_word[47:28] >> limit_shift);
            meas_state <= MEAS_LIMIT;
          end
        end

        // the limits keep one step from moving the readout past a round within a few measurements; a client's
        // first measurement makes no integral step, because its interval is not yet known
        MEAS_LIMIT: begin
          if (!learned) begin
            step_i <= '0;
          end else if (step_i > rate_limit) begin
            step_i <= rate_limit;
          end else if (step_i < -rate_limit) begin
            step_i <= -rate_limit;
          end
          phase_total <= 26'(signed'(meas_word[61:48])) + 26'(step_p);
          meas_state  <= MEAS_UPDATE;
        end

        MEAS_UPDATE: begin
          meas_close_req                     <= 1'b1;
          meas_close_write                   <= 1'b1;
          meas_close_word                    <= {meas_word[63:62], phase_next, rate_next, pending_next,
                                                 meas_word[19:0]};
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
