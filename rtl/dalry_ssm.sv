module dalry_ssm #(
  parameter int NUM_SLICES = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [31:0]  tb_time,

  input  logic         cli_tx_valid,
  input  logic [131:0] cli_tx_data,
  input  logic [9:0]   cli_tx_id,
  input  logic         cli_tx_two,
  output logic         cli_tx_ready,

  output logic         cli_rx_valid,
  output logic [131:0] cli_rx_data,
  output logic [9:0]   cli_rx_id,
  output logic         cli_rx_two,
  input  logic         cli_rx_ready,

  input  logic         mtn_rx_valid,
  input  logic [131:0] mtn_rx_data,
  input  logic [2:0]   mtn_rx_chan,
  input  logic         mtn_rx_sor,
  output logic         mtn_rx_ready,

  output logic         mtn_tx_valid,
  output logic [131:0] mtn_tx_data,
  output logic [2:0]   mtn_tx_chan,
  output logic         mtn_tx_sor,
  input  logic         mtn_tx_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic                  core_rst_n_sync;
  logic                  core_rst;
  logic                  spine_rst;
  logic                  apb_rst_n_sync;
  logic                  apb_rst;
  logic [NUM_SLICES-1:0] slice_rst_n;
  logic [NUM_SLICES-1:0] init_done;
  logic                  core_ready;
  logic [NUM_SLICES-1:0] cfg_init_done;

  reset_control #(.NUM_SLICES(NUM_SLICES)) u_reset_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .test_mode       (test_mode),
    .slice_init_done (cfg_init_done),
    .core_rst_n_sync (core_rst_n_sync),
    .core_rst        (core_rst),
    .spine_rst       (spine_rst),
    .apb_rst_n_sync  (apb_rst_n_sync),
    .apb_rst         (apb_rst),
    .slice_rst_n     (slice_rst_n),
    .init_done       (init_done),
    .core_ready      (core_ready)
  );

  // timebase
  logic [NUM_SLICES-1:0][31:0] slice_time;

  timebase #(.NUM_SLICES(NUM_SLICES)) u_timebase (
    .clk        (core_clk),
    .tb_time    (tb_time),
    .slice_time (slice_time)
  );

  // client transmit path
  logic                             client_valid;
  logic [2:0]                       client_slice;
  logic [139:0]                     client_beat;
  logic [NUM_SLICES-1:0]            credit_return;
  logic [31:0]                      bad_id_drops;
  logic [NUM_SLICES-1:0]            tx_in_valid;
  logic [NUM_SLICES-1:0][139:0]     tx_in_beat;
  logic [NUM_SLICES-1:0]            tx_in_credit;

  client_port #(.NUM_SLICES(NUM_SLICES)) u_client_port (
    .clk           (core_clk),
    .rst           (core_rst),
    .pin_rst_n     (core_rst_n),
    .core_ready    (core_ready),
    .tx_valid      (cli_tx_valid),
    .tx_data       (cli_tx_data),
    .tx_id         (cli_tx_id),
    .tx_two        (cli_tx_two),
    .tx_ready      (cli_tx_ready),
    .beat_valid    (client_valid),
    .beat_slice    (client_slice),
    .beat_data     (client_beat),
    .credit_return (credit_return),
    .bad_id_drops  (bad_id_drops)
  );

  beat_distributor #(.NUM_SLICES(NUM_SLICES), .WIDTH(140)) u_client_distributor (
    .clk         (core_clk),
    .rst         (spine_rst),
    .test_enable (scan_en),
    .in_valid    (client_valid),
    .in_slice    (client_slice),
    .in_data     (client_beat),
    .out_valid   (tx_in_valid),
    .out_data    (tx_in_beat),
    .return_in   (tx_in_credit),
    .return_out  (credit_return)
  );

  // mtn receive path
  logic                         mtn_valid;
  logic [2:0]                   mtn_slice;
  logic [132:0]                 mtn_beat;
  logic [NUM_SLICES-1:0]        rx_in_valid;
  logic [NUM_SLICES-1:0][132:0] rx_in_beat;
  logic [NUM_SLICES-1:0]        unused_return;

  mtn_port #(.NUM_SLICES(NUM_SLICES)) u_mtn_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .pin_rst_n  (core_rst_n),
    .core_ready (core_ready),
    .rx_valid   (mtn_rx_valid),
    .rx_data    (mtn_rx_data),
    .rx_chan    (mtn_rx_chan),
    .rx_sor     (mtn_rx_sor),
    .rx_ready   (mtn_rx_ready),
    .beat_valid (mtn_valid),
    .beat_slice (mtn_slice),
    .beat_data  (mtn_beat)
  );

  beat_distributor #(.NUM_SLICES(NUM_SLICES), .WIDTH(133)) u_mtn_distributor (
    .clk         (core_clk),
    .rst         (spine_rst),
    .test_enable (scan_en),
    .in_valid    (mtn_valid),
    .in_slice    (mtn_slice),
    .in_data     (mtn_beat),
    .out_valid   (rx_in_valid),
    .out_data    (rx_in_beat),
    .return_in   ('0),
    .return_out  (unused_return)
  );

  // mtn transmit path
  logic [NUM_SLICES-1:0]        tx_out_valid;
  logic [NUM_SLICES-1:0][132:0] tx_out_beat;
  logic [NUM_SLICES-1:0]        tx_out_ready;

  beat_collector #(.NUM_SLICES(NUM_SLICES), .WIDTH(133)) u_mtn_collector (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .slice_valid (tx_out_valid),
    .slice_data  (tx_out_beat),
    .slice_ready (tx_out_ready),
    .out_valid   (mtn_tx_valid),
    .out_slice   (mtn_tx_chan),
    .out_data    ({mtn_tx_sor, mtn_tx_data}),
    .out_ready   (mtn_tx_ready)
  );

  // client receive path
  logic [NUM_SLICES-1:0]        rx_out_valid;
  logic [NUM_SLICES-1:0][139:0] rx_out_beat;
  logic [NUM_SLICES-1:0]        rx_out_ready;

  beat_collector #(.NUM_SLICES(NUM_SLICES), .WIDTH(140)) u_client_collector (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .slice_valid (rx_out_valid),
    .slice_data  (rx_out_beat),
    .slice_ready (rx_out_ready),
    .out_valid   (cli_rx_valid),
    .out_slice   (cli_rx_id[9:7]),
    .out_data    ({cli_rx_two, cli_rx_id[6:0], cli_rx_data}),
    .out_ready   (cli_rx_ready)
  );

  // register access
  logic                        bridge_start;
  logic                        bridge_withdraw;
  logic                        bridge_write;
  logic [13:0]                 bridge_addr;
  logic [31:0]                 bridge_wdata;
  logic                        bridge_idle;
  logic                        bridge_done;
  logic [31:0]                 bridge_rdata;
  logic [NUM_SLICES-1:0]       cfg_valid;
  logic [NUM_SLICES-1:0]       cfg_write;
  logic [NUM_SLICES-1:0][2:0]  cfg_slice;
  logic [NUM_SLICES-1:0][9:0]  cfg_addr;
  logic [NUM_SLICES-1:0][31:0] cfg_wdata;
  logic [NUM_SLICES-1:0]       cfg_done;
  logic [NUM_SLICES-1:0][31:0] cfg_rdata;

  apb_regfile #(.NUM_SLICES(NUM_SLICES)) u_apb_regfile (
    .pclk            (apb_pclk),
    .rst             (apb_rst),
    .rst_n           (apb_rst_n_sync),
    .pin_rst_n       (apb_presetn),
    .test_enable     (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .core_ready      (core_ready),
    .init_done       (init_done),
    .bridge_start    (bridge_start),
    .bridge_withdraw (bridge_withdraw),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_idle     (bridge_idle),
    .bridge_done     (bridge_done),
    .bridge_rdata    (bridge_rdata)
  );

  config_bridge #(.NUM_SLICES(NUM_SLICES)) u_config_bridge (
    .apb_clk      (apb_pclk),
    .apb_rst      (apb_rst),
    .apb_rst_n    (apb_rst_n_sync),
    .start        (bridge_start),
    .withdraw     (bridge_withdraw),
    .write        (bridge_write),
    .addr         (bridge_addr),
    .wdata        (bridge_wdata),
    .idle         (bridge_idle),
    .done         (bridge_done),
    .rdata        (bridge_rdata),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .spine_rst    (spine_rst),
    .core_rst_n   (core_rst_n_sync),
    .core_ready   (core_ready),
    .test_enable  (scan_en),
    .bad_id_drops (bad_id_drops),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_slice    (cfg_slice),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata)
  );

  // slices; scan chains are stitched in the layout
  ssm_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[0]),
    .tb_time       (slice_time[0]),
    .slice_id      (3'd0),
    .tx_in_valid   (tx_in_valid[0]),
    .tx_in_data    (tx_in_beat[0][131:0]),
    .tx_in_client  (tx_in_beat[0][138:132]),
    .tx_in_two     (tx_in_beat[0][139]),
    .tx_in_credit  (tx_in_credit[0]),
    .tx_out_valid  (tx_out_valid[0]),
    .tx_out_data   (tx_out_beat[0][131:0]),
    .tx_out_sor    (tx_out_beat[0][132]),
    .tx_out_ready  (tx_out_ready[0]),
    .rx_in_valid   (rx_in_valid[0]),
    .rx_in_data    (rx_in_beat[0][131:0]),
    .rx_in_sor     (rx_in_beat[0][132]),
    .rx_out_valid  (rx_out_valid[0]),
    .rx_out_data   (rx_out_beat[0][131:0]),
    .rx_out_client (rx_out_beat[0][138:132]),
    .rx_out_two    (rx_out_beat[0][139]),
    .rx_out_ready  (rx_out_ready[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_slice     (cfg_slice[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_done      (cfg_done[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_init_done (cfg_init_done[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  ssm_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[1]),
    .tb_time       (slice_time[1]),
    .slice_id      (3'd1),
    .tx_in_valid   (tx_in_valid[1]),
    .tx_in_data    (tx_in_beat[1][131:0]),
    .tx_in_client  (tx_in_beat[1][138:132]),
    .tx_in_two     (tx_in_beat[1][139]),
    .tx_in_credit  (tx_in_credit[1]),
    .tx_out_valid  (tx_out_valid[1]),
    .tx_out_data   (tx_out_beat[1][131:0]),
    .tx_out_sor    (tx_out_beat[1][132]),
    .tx_out_ready  (tx_out_ready[1]),
    .rx_in_valid   (rx_in_valid[1]),
    .rx_in_data    (rx_in_beat[1][131:0]),
    .rx_in_sor     (rx_in_beat[1][132]),
    .rx_out_valid  (rx_out_valid[1]),
    .rx_out_data   (rx_out_beat[1][131:0]),
    .rx_out_client (rx_out_beat[1][138:132]),
    .rx_out_two    (rx_out_beat[1][139]),
    .rx_out_ready  (rx_out_ready[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_slice     (cfg_slice[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_done      (cfg_done[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_init_done (cfg_init_done[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  ssm_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[2]),
    .tb_time       (slice_time[2]),
    .slice_id      (3'd2),
    .tx_in_valid   (tx_in_valid[2]),
    .tx_in_data    (tx_in_beat[2][131:0]),
    .tx_in_client  (tx_in_beat[2][138:132]),
    .tx_in_two     (tx_in_beat[2][139]),
    .tx_in_credit  (tx_in_credit[2]),
    .tx_out_valid  (tx_out_valid[2]),
    .tx_out_data   (tx_out_beat[2][131:0]),
    .tx_out_sor    (tx_out_beat[2][132]),
    .tx_out_ready  (tx_out_ready[2]),
    .rx_in_valid   (rx_in_valid[2]),
    .rx_in_data    (rx_in_beat[2][131:0]),
    .rx_in_sor     (rx_in_beat[2][132]),
    .rx_out_valid  (rx_out_valid[2]),
    .rx_out_data   (rx_out_beat[2][131:0]),
    .rx_out_client (rx_out_beat[2][138:132]),
    .rx_out_two    (rx_out_beat[2][139]),
    .rx_out_ready  (rx_out_ready[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_slice     (cfg_slice[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_done      (cfg_done[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_init_done (cfg_init_done[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  ssm_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[3]),
    .tb_time       (slice_time[3]),
    .slice_id      (3'd3),
    .tx_in_valid   (tx_in_valid[3]),
    .tx_in_data    (tx_in_beat[3][131:0]),
    .tx_in_client  (tx_in_beat[3][138:132]),
    .tx_in_two     (tx_in_beat[3][139]),
    .tx_in_credit  (tx_in_credit[3]),
    .tx_out_valid  (tx_out_valid[3]),
    .tx_out_data   (tx_out_beat[3][131:0]),
    .tx_out_sor    (tx_out_beat[3][132]),
    .tx_out_ready  (tx_out_ready[3]),
    .rx_in_valid   (rx_in_valid[3]),
    .rx_in_data    (rx_in_beat[3][131:0]),
    .rx_in_sor     (rx_in_beat[3][132]),
    .rx_out_valid  (rx_out_valid[3]),
    .rx_out_data   (rx_out_beat[3][131:0]),
    .rx_out_client (rx_out_beat[3][138:132]),
    .rx_out_two    (rx_out_beat[3][139]),
    .rx_out_ready  (rx_out_ready[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_slice     (cfg_slice[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_done      (cfg_done[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_init_done (cfg_init_done[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  ssm_slice u_slice4 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[4]),
    .tb_time       (slice_time[4]),
    .slice_id      (3'd4),
    .tx_in_valid   (tx_in_valid[4]),
    .tx_in_data    (tx_in_beat[4][131:0]),
    .tx_in_client  (tx_in_beat[4][138:132]),
    .tx_in_two     (tx_in_beat[4][139]),
    .tx_in_credit  (tx_in_credit[4]),
    .tx_out_valid  (tx_out_valid[4]),
    .tx_out_data   (tx_out_beat[4][131:0]),
    .tx_out_sor    (tx_out_beat[4][132]),
    .tx_out_ready  (tx_out_ready[4]),
    .rx_in_valid   (rx_in_valid[4]),
    .rx_in_data    (rx_in_beat[4][131:0]),
    .rx_in_sor     (rx_in_beat[4][132]),
    .rx_out_valid  (rx_out_valid[4]),
    .rx_out_data   (rx_out_beat[4][131:0]),
    .rx_out_client (rx_out_beat[4][138:132]),
    .rx_out_two    (rx_out_beat[4][139]),
    .rx_out_ready  (rx_out_ready[4]),
    .cfg_valid     (cfg_valid[4]),
    .cfg_write     (cfg_write[4]),
    .cfg_slice     (cfg_slice[4]),
    .cfg_addr      (cfg_addr[4]),
    .cfg_wdata     (cfg_wdata[4]),
    .cfg_done      (cfg_done[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .cfg_init_done (cfg_init_done[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  ssm_slice u_slice5 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[5]),
    .tb_time       (slice_time[5]),
    .slice_id      (3'd5),
    .tx_in_valid   (tx_in_valid[5]),
    .tx_in_data    (tx_in_beat[5][131:0]),
    .tx_in_client  (tx_in_beat[5][138:132]),
    .tx_in_two     (tx_in_beat[5][139]),
    .tx_in_credit  (tx_in_credit[5]),
    .tx_out_valid  (tx_out_valid[5]),
    .tx_out_data   (tx_out_beat[5][131:0]),
    .tx_out_sor    (tx_out_beat[5][132]),
    .tx_out_ready  (tx_out_ready[5]),
    .rx_in_valid   (rx_in_valid[5]),
    .rx_in_data    (rx_in_beat[5][131:0]),
    .rx_in_sor     (rx_in_beat[5][132]),
    .rx_out_valid  (rx_out_valid[5]),
    .rx_out_data   (rx_out_beat[5][131:0]),
    .rx_out_client (rx_out_beat[5][138:132]),
    .rx_out_two    (rx_out_beat[5][139]),
    .rx_out_ready  (rx_out_ready[5]),
    .cfg_valid     (cfg_valid[5]),
    .cfg_write     (cfg_write[5]),
    .cfg_slice     (cfg_slice[5]),
    .cfg_addr      (cfg_addr[5]),
    .cfg_wdata     (cfg_wdata[5]),
    .cfg_done      (cfg_done[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .cfg_init_done (cfg_init_done[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  if (NUM_SLICES > 6) begin : g_slice6
    ssm_slice u_slice6 (
      .core_clk      (core_clk),
      .core_rst_n    (slice_rst_n[6]),
      .tb_time       (slice_time[6]),
      .slice_id      (3'd6),
      .tx_in_valid   (tx_in_valid[6]),
      .tx_in_data    (tx_in_beat[6][131:0]),
      .tx_in_client  (tx_in_beat[6][138:132]),
      .tx_in_two     (tx_in_beat[6][139]),
      .tx_in_credit  (tx_in_credit[6]),
      .tx_out_valid  (tx_out_valid[6]),
      .tx_out_data   (tx_out_beat[6][131:0]),
      .tx_out_sor    (tx_out_beat[6][132]),
      .tx_out_ready  (tx_out_ready[6]),
      .rx_in_valid   (rx_in_valid[6]),
      .rx_in_data    (rx_in_beat[6][131:0]),
      .rx_in_sor     (rx_in_beat[6][132]),
      .rx_out_valid  (rx_out_valid[6]),
      .rx_out_data   (rx_out_beat[6][131:0]),
      .rx_out_client (rx_out_beat[6][138:132]),
      .rx_out_two    (rx_out_beat[6][139]),
      .rx_out_ready  (rx_out_ready[6]),
      .cfg_valid     (cfg_valid[6]),
      .cfg_write     (cfg_write[6]),
      .cfg_slice     (cfg_slice[6]),
      .cfg_addr      (cfg_addr[6]),
      .cfg_wdata     (cfg_wdata[6]),
      .cfg_done      (cfg_done[6]),
      .cfg_rdata     (cfg_rdata[6]),
      .cfg_init_done (cfg_init_done[6]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[13:12]),
      .scan_out      (scan_out[13:12])
    );
  end else begin : g_no_slice6
    assign scan_out[13:12] = 2'b00;
  end

  if (NUM_SLICES > 7) begin : g_slice7
    ssm_slice u_slice7 (
      .core_clk      (core_clk),
      .core_rst_n    (slice_rst_n[7]),
      .tb_time       (slice_time[7]),
      .slice_id      (3'd7),
      .tx_in_valid   (tx_in_valid[7]),
      .tx_in_data    (tx_in_beat[7][131:0]),
      .tx_in_client  (tx_in_beat[7][138:132]),
      .tx_in_two     (tx_in_beat[7][139]),
      .tx_in_credit  (tx_in_credit[7]),
      .tx_out_valid  (tx_out_valid[7]),
      .tx_out_data   (tx_out_beat[7][131:0]),
      .tx_out_sor    (tx_out_beat[7][132]),
      .tx_out_ready  (tx_out_ready[7]),
      .rx_in_valid   (rx_in_valid[7]),
      .rx_in_data    (rx_in_beat[7][131:0]),
      .rx_in_sor     (rx_in_beat[7][132]),
      .rx_out_valid  (rx_out_valid[7]),
      .rx_out_data   (rx_out_beat[7][131:0]),
      .rx_out_client (rx_out_beat[7][138:132]),
      .rx_out_two    (rx_out_beat[7][139]),
      .rx_out_ready  (rx_out_ready[7]),
      .cfg_valid     (cfg_valid[7]),
      .cfg_write     (cfg_write[7]),
      .cfg_slice     (cfg_slice[7]),
      .cfg_addr      (cfg_addr[7]),
      .cfg_wdata     (cfg_wdata[7]),
      .cfg_done      (cfg_done[7]),
      .cfg_rdata     (cfg_rdata[7]),
      .cfg_init_done (cfg_init_done[7]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[15:14]),
      .scan_out      (scan_out[15:14])
    );
  end else begin : g_no_slice7
    assign scan_out[15:14] = 2'b00;
  end

endmodule
