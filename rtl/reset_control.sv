module reset_control #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  test_mode,

  input  logic [NUM_SLICES-1:0] slice_init_done,

  output logic                  core_rst_n_sync,
  output logic                  core_rst,
  output logic                  spine_rst,
  output logic                  apb_rst_n_sync,
  output logic                  apb_rst,
  output logic [NUM_SLICES-1:0] slice_rst_n,
  output logic [NUM_SLICES-1:0] init_done,
  output logic                  core_ready
);

  // domain resets
  reset_synchronizer u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_synchronizer u_apb_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign apb_rst  = !apb_rst_n_sync;

  // spine copy of the core reset
  always_ff @(posedge core_clk) spine_rst <= core_rst;

  // slice reset tree, one stage beside each column
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_tree
    reset_synchronizer u_slice_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n_sync),
      .test_mode (test_mode),
      .rst_n_out (slice_rst_n[k])
    );
  end

  // initialization status, column tap then spine
  logic [NUM_SLICES-1:0] init_tap;

  always_ff @(posedge core_clk) begin
    if (spine_rst) begin
      init_tap  <= '0;
      init_done <= '0;
    end else begin
      init_tap  <= slice_init_done;
      init_done <= init_tap;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) core_ready <= 1'b0;
    else          core_ready <= &init_done;
  end

endmodule
