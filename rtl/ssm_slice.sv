module ssm_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [31:0]  tb_time,
  input  logic [2:0]   slice_id,

  input  logic         tx_in_valid,
  input  logic [131:0] tx_in_data,
  input  logic [6:0]   tx_in_client,
  input  logic         tx_in_two,
  output logic         tx_in_credit,

  output logic         tx_out_valid,
  output logic [131:0] tx_out_data,
  output logic         tx_out_sor,
  input  logic         tx_out_ready,

  input  logic         rx_in_valid,
  input  logic [131:0] rx_in_data,
  input  logic         rx_in_sor,

  output logic         rx_out_valid,
  output logic [131:0] rx_out_data,
  output logic [6:0]   rx_out_client,
  output logic         rx_out_two,
  input  logic         rx_out_ready,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_slice,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_init_done,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int GUARD  = 8;
  localparam int BEHIND = 16;

  // reset
  logic rst_n_sync;
  logic rst;

  reset_synchronizer u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // chains are stitched in the layout
  assign scan_out = 2'b00;

  logic [31:0] tb_time_q;
  logic [2:0]  slice_id_q;

  always_ff @(posedge core_clk) begin
    tb_time_q  <= tb_time;
    slice_id_q <= slice_id;
  end

  // initialization status
  logic init_walk_done;
  logic clear_done;
  logic init_done;
  logic reinit_busy;

  assign init_done = init_walk_done && clear_done;

  always_ff @(posedge core_clk) begin
    if (rst) cfg_init_done <= 1'b0;
    else     cfg_init_done <= init_done;
  end

  // transmit bank ports: staging write, queue write, scheduler read, staging read, configuration
  logic [1:0]       stage_req,   write_req,   read_req,   ring_req,   txcfg_req;
  logic [1:0]       stage_we,    write_we,    read_we,    ring_we,    txcfg_we;
  logic [1:0][7:0]  stage_addr,  write_addr,  read_addr,  ring_addr,  txcfg_addr;
  logic [1:0][67:0] stage_wdata, write_wdata, read_wdata, ring_wdata, txcfg_wdata;
  logic [1:0]       write_gnt,   read_gnt,    ring_gnt,   txcfg_gnt;
  logic [1:0][67:0] tx_bank_rdata;

  // receive bank ports: extractor write, readout read, reference words, configuration
  logic [1:0]       extract_req,   readout_req,   reference_req,   rxcfg_req;
  logic [1:0]       extract_we,    readout_we,    reference_we,    rxcfg_we;
  logic [1:0][7:0]  extract_addr,  readout_addr,  reference_addr,  rxcfg_addr;
  logic [1:0][67:0] extract_wdata, readout_wdata, reference_wdata, rxcfg_wdata;
  logic [1:0]       readout_gnt,   reference_gnt, rxcfg_gnt;
  logic [1:0][67:0] rx_bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [4:0] tx_gnt;
    logic [3:0] rx_gnt;

    queue_bank #(.PORTS(5)) u_tx_bank (
      .clk   (core_clk),
      .req   ({txcfg_req[b],   ring_req[b],   read_req[b],   write_req[b],   stage_req[b]}),
      .we    ({txcfg_we[b],    ring_we[b],    read_we[b],    write_we[b],    stage_we[b]}),
      .addr  ({txcfg_addr[b],  ring_addr[b],  read_addr[b],  write_addr[b],  stage_addr[b]}),
      .wdata ({txcfg_wdata[b], ring_wdata[b], read_wdata[b], write_wdata[b], stage_wdata[b]}),
      .gnt   (tx_gnt),
      .rdata (tx_bank_rdata[b])
    );

    assign write_gnt[b] = tx_gnt[1];
    assign read_gnt[b]  = tx_gnt[2];
    assign ring_gnt[b]  = tx_gnt[3];
    assign txcfg_gnt[b] = tx_gnt[4];

    queue_bank #(.PORTS(4)) u_rx_bank (
      .clk   (core_clk),
      .req   ({rxcfg_req[b],   reference_req[b],   readout_req[b],   extract_req[b]}),
      .we    ({rxcfg_we[b],    reference_we[b],    readout_we[b],    extract_we[b]}),
      .addr  ({rxcfg_addr[b],  reference_addr[b],  readout_addr[b],  extract_addr[b]}),
      .wdata ({rxcfg_wdata[b], reference_wdata[b], readout_wdata[b], extract_wdata[b]}),
      .gnt   (rx_gnt),
      .rdata (rx_bank_rdata[b])
    );

    assign readout_gnt[b]   = rx_gnt[1];
    assign reference_gnt[b] = rx_gnt[2];
    assign rxcfg_gnt[b]     = rx_gnt[3];
  end

  // transmit calendar ports: scheduler, writer, walk, configuration
  logic [3:0]       tx_cal_req, tx_cal_we, tx_cal_gnt;
  logic [3:0][7:0]  tx_cal_addr;
  logic [3:0][31:0] tx_cal_wdata;
  logic [31:0]      tx_cal_rdata;

  calendar_ram #(.PORTS(4)) u_tx_calendar (
    .clk   (core_clk),
    .req   (tx_cal_req),
    .we    (tx_cal_we),
    .addr  (tx_cal_addr),
    .wdata (tx_cal_wdata),
    .gnt   (tx_cal_gnt),
    .rdata (tx_cal_rdata)
  );

  // receive calendar ports: extractor, readout, walk, configuration
  logic [3:0]       rx_cal_req, rx_cal_we, rx_cal_gnt;
  logic [3:0][7:0]  rx_cal_addr;
  logic [3:0][31:0] rx_cal_wdata;
  logic [31:0]      rx_cal_rdata;

  calendar_ram #(.PORTS(4)) u_rx_calendar (
    .clk   (core_clk),
    .req   (rx_cal_req),
    .we    (rx_cal_we),
    .addr  (rx_cal_addr),
    .wdata (rx_cal_wdata),
    .gnt   (rx_cal_gnt),
    .rdata (rx_cal_rdata)
  );

  // table requesters: 1 sweep, 2 dry move, 3 measurement, 4 readout, 5 writer, 6 configuration,
  // 7 writer's next beat
  logic [7:1]       open_req, open_gnt, word_valid;
  logic [7:1][6:0]  open_client;
  logic [7:1]       close_req, close_write, close_gnt;
  logic [7:1][63:0] close_word;
  logic [63:0]      word;
  logic [1:0]       writer_wanted;
  logic [1:0]       writer_held;
  logic [1:0][6:0]  writer_client;

  logic [8:0]  read_ptr;
  logic        pair_started;
  logic [7:0]  rx_next_pair;
  logic        reinit_valid;
  logic [6:0]  reinit_client;
  logic        reinit_loaded;
  logic [6:0]  reinit_loaded_client;

  client_state #(.BEHIND(BEHIND)) u_client_state (
    .clk                  (core_clk),
    .rst                  (rst),
    .open_req             (open_req),
    .open_client          (open_client),
    .open_gnt             (open_gnt),
    .word                 (word),
    .word_valid           (word_valid),
    .close_req            (close_req),
    .close_write          (close_write),
    .close_word           (close_word),
    .close_gnt            (close_gnt),
    .writer_wanted        (writer_wanted),
    .writer_held          (writer_held),
    .writer_client        (writer_client),
    .tx_cal_req           (tx_cal_req[2]),
    .tx_cal_we            (tx_cal_we[2]),
    .tx_cal_addr          (tx_cal_addr[2]),
    .tx_cal_wdata         (tx_cal_wdata[2]),
    .tx_cal_gnt           (tx_cal_gnt[2]),
    .tx_cal_rdata         (tx_cal_rdata),
    .rx_cal_req           (rx_cal_req[2]),
    .rx_cal_we            (rx_cal_we[2]),
    .rx_cal_addr          (rx_cal_addr[2]),
    .rx_cal_wdata         (rx_cal_wdata[2]),
    .rx_cal_gnt           (rx_cal_gnt[2]),
    .rx_cal_rdata         (rx_cal_rdata),
    .reinit_valid         (reinit_valid),
    .reinit_client        (reinit_client),
    .rx_next_pair         (rx_next_pair),
    .pair_started         (pair_started),
    .reinit_busy          (reinit_busy),
    .reinit_loaded        (reinit_loaded),
    .reinit_loaded_client (reinit_loaded_client),
    .init_done            (init_walk_done)
  );

  // transmit
  logic        head_valid;
  logic [3:0]  head_slot;
  logic [6:0]  head_client;
  logic        head_two;
  logic [31:0] head_stamp;
  logic        head_pop;
  logic        ring_overflow;

  tx_ingress u_tx_ingress (
    .clk           (core_clk),
    .rst           (rst),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .tx_in_client  (tx_in_client),
    .tx_in_two     (tx_in_two),
    .tb_time       (tb_time),
    .tx_in_credit  (tx_in_credit),
    .stage_req     (stage_req),
    .stage_we      (stage_we),
    .stage_addr    (stage_addr),
    .stage_wdata   (stage_wdata),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_client   (head_client),
    .head_two      (head_two),
    .head_stamp    (head_stamp),
    .head_pop      (head_pop),
    .ring_overflow (ring_overflow)
  );

  logic [8:0]  full_slot;
  logic        full_hit;
  logic        full_set;
  logic [8:0]  full_set_slot;
  logic        arm_valid;
  logic [6:0]  arm_client;
  logic        arm_late;
  logic        arm_held;
  logic        stamp_slot_valid;
  logic [8:0]  stamp_slot;
  logic        capture_valid;
  logic [8:0]  capture_slot;
  logic [31:0] capture_stamp;
  logic        wrote_close;
  logic [6:0]  wrote_client;
  logic        drop_full;
  logic        drop_unloaded;

  tx_writer #(.GUARD(GUARD), .BEHIND(BEHIND)) u_tx_writer (
    .clk              (core_clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_client      (head_client),
    .head_two         (head_two),
    .head_stamp       (head_stamp),
    .head_pop         (head_pop),
    .ring_req         (ring_req),
    .ring_we          (ring_we),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .ring_gnt         (ring_gnt),
    .ring_rdata       (tx_bank_rdata),
    .write_req        (write_req),
    .write_we         (write_we),
    .write_addr       (write_addr),
    .write_wdata      (write_wdata),
    .write_gnt        (write_gnt),
    .cal_req          (tx_cal_req[1]),
    .cal_we           (tx_cal_we[1]),
    .cal_addr         (tx_cal_addr[1]),
    .cal_wdata        (tx_cal_wdata[1]),
    .cal_gnt          (tx_cal_gnt[1]),
    .cal_rdata        (tx_cal_rdata),
    .open_req         ({open_req[7], open_req[5]}),
    .open_client      ({open_client[7], open_client[5]}),
    .open_gnt         ({open_gnt[7], open_gnt[5]}),
    .word             (word),
    .word_valid       ({word_valid[7], word_valid[5]}),
    .close_req        ({close_req[7], close_req[5]}),
    .close_write      ({close_write[7], close_write[5]}),
    .close_word       ({close_word[7], close_word[5]}),
    .close_gnt        ({close_gnt[7], close_gnt[5]}),
    .wanted           (writer_wanted),
    .read_ptr         (read_ptr),
    .full_slot        (full_slot),
    .full_hit         (full_hit),
    .full_set         (full_set),
    .full_set_slot    (full_set_slot),
    .arm_valid        (arm_valid),
    .arm_client       (arm_client),
    .arm_late         (arm_late),
    .arm_held         (arm_held),
    .stamp_slot_valid (stamp_slot_valid),
    .stamp_slot       (stamp_slot),
    .capture_valid    (capture_valid),
    .capture_slot     (capture_slot),
    .capture_stamp    (capture_stamp),
    .wrote_close      (wrote_close),
    .wrote_client     (wrote_client),
    .drop_full        (drop_full),
    .drop_unloaded    (drop_unloaded)
  );

  logic stamp_sent;
  logic stamp_abandoned;

  tx_scheduler #(.BEHIND(BEHIND)) u_tx_scheduler (
    .clk              (core_clk),
    .rst              (rst),
    .init_done        (init_done),
    .cal_req          (tx_cal_req[0]),
    .cal_we           (tx_cal_we[0]),
    .cal_addr         (tx_cal_addr[0]),
    .cal_wdata        (tx_cal_wdata[0]),
    .cal_gnt          (tx_cal_gnt[0]),
    .cal_rdata        (tx_cal_rdata),
    .read_req         (read_req),
    .read_we          (read_we),
    .read_addr        (read_addr),
    .read_wdata       (read_wdata),
    .read_gnt         (read_gnt),
    .read_rdata       (tx_bank_rdata),
    .open_req         (open_req[2]),
    .open_client      (open_client[2]),
    .open_gnt         (open_gnt[2]),
    .word             (word),
    .word_valid       (word_valid[2]),
    .close_req        (close_req[2]),
    .close_write      (close_write[2]),
    .close_word       (close_word[2]),
    .close_gnt        (close_gnt[2]),
    .read_ptr         (read_ptr),
    .pair_started     (pair_started),
    .full_slot        (full_slot),
    .full_hit         (full_hit),
    .full_set         (full_set),
    .full_set_slot    (full_set_slot),
    .arm_valid        (arm_valid),
    .arm_client       (arm_client),
    .arm_late         (arm_late),
    .arm_held         (arm_held),
    .stamp_slot_valid (stamp_slot_valid),
    .stamp_slot       (stamp_slot),
    .capture_valid    (capture_valid),
    .capture_slot     (capture_slot),
    .capture_stamp    (capture_stamp),
    .wrote_close      (wrote_close),
    .wrote_client     (wrote_client),
    .writer_held      (writer_held),
    .writer_client    (writer_client),
    .tx_out_valid     (tx_out_valid),
    .tx_out_data      (tx_out_data),
    .tx_out_sor       (tx_out_sor),
    .tx_out_ready     (tx_out_ready),
    .stamp_sent       (stamp_sent),
    .stamp_abandoned  (stamp_abandoned)
  );

  // receive
  logic        mark_lookup_valid;
  logic [8:0]  mark_lookup_subslot;
  logic        mark_lookup_hit;
  logic [6:0]  mark_lookup_client;
  logic [31:0] mark_lookup_stamp;
  logic [11:0] mark_lookup_written;
  logic        stamp_received;
  logic        mark_drop;
  logic [1:0]      block_written;
  logic [1:0][6:0] block_client;
  logic [7:0]      block_pair;
  logic [127:0]    started;

  rx_extract u_rx_extract (
    .clk                 (core_clk),
    .rst                 (rst),
    .write_time          (tb_time_q[11:0]),
    .rx_in_valid         (rx_in_valid),
    .rx_in_data          (rx_in_data),
    .rx_in_sor           (rx_in_sor),
    .cal_req             (rx_cal_req[0]),
    .cal_we              (rx_cal_we[0]),
    .cal_addr            (rx_cal_addr[0]),
    .cal_wdata           (rx_cal_wdata[0]),
    .cal_rdata           (rx_cal_rdata),
    .bank_req            (extract_req),
    .bank_we             (extract_we),
    .bank_addr           (extract_addr),
    .bank_wdata          (extract_wdata),
    .next_pair           (rx_next_pair),
    .block_written       (block_written),
    .block_client        (block_client),
    .block_pair          (block_pair),
    .mark_lookup_valid   (mark_lookup_valid),
    .mark_lookup_subslot (mark_lookup_subslot),
    .mark_lookup_hit     (mark_lookup_hit),
    .mark_lookup_client  (mark_lookup_client),
    .mark_lookup_stamp   (mark_lookup_stamp),
    .mark_lookup_written (mark_lookup_written),
    .stamp_received      (stamp_received),
    .mark_drop           (mark_drop)
  );

  logic        pend_set_valid;
  logic [6:0]  pend_set_client;
  logic        meas_valid;
  logic [6:0]  meas_client;
  logic [31:0] meas_delay;
  logic [11:0] meas_residence;
  logic [19:0] meas_accrued;
  logic [31:0] last_delay;
  logic [11:0] last_residence;
  logic [6:0]  last_client;
  logic        last_valid;

  rx_readout u_rx_readout (
    .clk                 (core_clk),
    .rst                 (rst),
    .init_done           (init_done),
    .tb_time             (tb_time_q),
    .pend_set_valid      (pend_set_valid),
    .pend_set_client     (pend_set_client),
    .extract_pair        (rx_next_pair),
    .extract_write       (extract_req[0]),
    .extract_write_pair  (extract_addr[0]),
    .block_written       (block_written),
    .block_client        (block_client),
    .block_pair          (block_pair),
    .reinit_loaded       (reinit_loaded),
    .reinit_loaded_client (reinit_loaded_client),
    .started             (started),
    .open_req            (open_req[4]),
    .open_client         (open_client[4]),
    .open_gnt            (open_gnt[4]),
    .word                (word),
    .word_valid          (word_valid[4]),
    .close_req           (close_req[4]),
    .close_write         (close_write[4]),
    .close_word          (close_word[4]),
    .close_gnt           (close_gnt[4]),
    .cal_req             (rx_cal_req[1]),
    .cal_we              (rx_cal_we[1]),
    .cal_addr            (rx_cal_addr[1]),
    .cal_wdata           (rx_cal_wdata[1]),
    .cal_gnt             (rx_cal_gnt[1]),
    .cal_rdata           (rx_cal_rdata),
    .bank_req            (readout_req),
    .bank_we             (readout_we),
    .bank_addr           (readout_addr),
    .bank_wdata          (readout_wdata),
    .bank_gnt            (readout_gnt),
    .bank_rdata          (rx_bank_rdata),
    .mark_lookup_valid   (mark_lookup_valid),
    .mark_lookup_subslot (mark_lookup_subslot),
    .mark_lookup_hit     (mark_lookup_hit),
    .mark_lookup_client  (mark_lookup_client),
    .mark_lookup_stamp   (mark_lookup_stamp),
    .mark_lookup_written (mark_lookup_written),
    .meas_valid          (meas_valid),
    .meas_client         (meas_client),
    .meas_delay          (meas_delay),
    .meas_residence      (meas_residence),
    .meas_accrued        (meas_accrued),
    .rx_out_valid        (rx_out_valid),
    .rx_out_data         (rx_out_data),
    .rx_out_client       (rx_out_client),
    .rx_out_two          (rx_out_two),
    .rx_out_ready        (rx_out_ready),
    .last_delay          (last_delay),
    .last_residence      (last_residence),
    .last_client         (last_client),
    .last_valid          (last_valid)
  );

  // clock recovery
  logic [15:0] target_residence;
  logic [7:0]  kp;
  logic [7:0]  ki;
  logic        measurement_done;
  logic        measurement_drop;

  clock_recovery u_clock_recovery (
    .clk                  (core_clk),
    .rst                  (rst),
    .init_done            (init_done),
    .target_residence     (target_residence),
    .kp                   (kp),
    .ki                   (ki),
    .meas_valid           (meas_valid),
    .meas_client          (meas_client),
    .meas_delay           (meas_delay),
    .meas_residence       (meas_residence),
    .meas_accrued         (meas_accrued),
    .started              (started),
    .reinit_loaded        (reinit_loaded),
    .reinit_loaded_client (reinit_loaded_client),
    .reference_req        (reference_req),
    .reference_we         (reference_we),
    .reference_addr       (reference_addr),
    .reference_wdata      (reference_wdata),
    .reference_gnt        (reference_gnt),
    .reference_rdata      (rx_bank_rdata),
    .word                 (word),
    .sweep_open_req       (open_req[1]),
    .sweep_open_client    (open_client[1]),
    .sweep_open_gnt       (open_gnt[1]),
    .sweep_word_valid     (word_valid[1]),
    .sweep_close_req      (close_req[1]),
    .sweep_close_write    (close_write[1]),
    .sweep_close_word     (close_word[1]),
    .sweep_close_gnt      (close_gnt[1]),
    .meas_open_req        (open_req[3]),
    .meas_open_client     (open_client[3]),
    .meas_open_gnt        (open_gnt[3]),
    .meas_word_valid      (word_valid[3]),
    .meas_close_req       (close_req[3]),
    .meas_close_write     (close_write[3]),
    .meas_close_word      (close_word[3]),
    .meas_close_gnt       (close_gnt[3]),
    .pend_set_valid       (pend_set_valid),
    .pend_set_client      (pend_set_client),
    .measurement_done     (measurement_done),
    .measurement_drop     (measurement_drop)
  );

  // configuration
  slice_config u_slice_config (
    .clk              (core_clk),
    .rst              (rst),
    .slice_id         (slice_id_q),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_slice        (cfg_slice),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .init_done        (init_walk_done),
    .reinit_busy      (reinit_busy),
    .clear_done       (clear_done),
    .target_residence (target_residence),
    .kp               (kp),
    .ki               (ki),
    .reinit_valid     (reinit_valid),
    .reinit_client    (reinit_client),
    .last_delay       (last_delay),
    .last_residence   (last_residence),
    .last_client      (last_client),
    .last_valid       (last_valid),
    .tx_full_drop     (drop_full),
    .tx_unloaded_drop (drop_unloaded),
    .stamp_sent       (stamp_sent),
    .stamp_abandoned  (stamp_abandoned),
    .stamp_received   (stamp_received),
    .measurement_done (measurement_done),
    .mark_drop        (mark_drop),
    .ring_overflow    (ring_overflow),
    .measurement_drop (measurement_drop),
    .tx_bank_req      (txcfg_req),
    .tx_bank_we       (txcfg_we),
    .tx_bank_addr     (txcfg_addr),
    .tx_bank_wdata    (txcfg_wdata),
    .tx_bank_gnt      (txcfg_gnt),
    .tx_bank_rdata    (tx_bank_rdata),
    .rx_bank_req      (rxcfg_req),
    .rx_bank_we       (rxcfg_we),
    .rx_bank_addr     (rxcfg_addr),
    .rx_bank_wdata    (rxcfg_wdata),
    .rx_bank_gnt      (rxcfg_gnt),
    .rx_bank_rdata    (rx_bank_rdata),
    .tx_cal_req       (tx_cal_req[3]),
    .tx_cal_we        (tx_cal_we[3]),
    .tx_cal_addr      (tx_cal_addr[3]),
    .tx_cal_wdata     (tx_cal_wdata[3]),
    .tx_cal_gnt       (tx_cal_gnt[3]),
    .tx_cal_rdata     (tx_cal_rdata),
    .rx_cal_req       (rx_cal_req[3]),
    .rx_cal_we        (rx_cal_we[3]),
    .rx_cal_addr      (rx_cal_addr[3]),
    .rx_cal_wdata     (rx_cal_wdata[3]),
    .rx_cal_gnt       (rx_cal_gnt[3]),
    .rx_cal_rdata     (rx_cal_rdata),
    .open_req         (open_req[6]),
    .open_client      (open_client[6]),
    .open_gnt         (open_gnt[6]),
    .word             (word),
    .word_valid       (word_valid[6]),
    .close_req        (close_req[6]),
    .close_write      (close_write[6]),
    .close_word       (close_word[6]),
    .close_gnt        (close_gnt[6])
  );

endmodule
