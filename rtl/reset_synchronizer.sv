module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) stage <= '0;
    else           stage <= {stage[0], 1'b1};
  end

  // scan drives the reset straight from the pin
  // The select is a kit cell of two AND terms, because synthesis may build a mux with a
  // redundant term that keeps the pin's path open with test_mode held low.
  logic mission_mode;

  assign mission_mode = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (mission_mode),
    .B2 (stage[1]),
    .Y  (rst_n_out)
  );

endmodule
