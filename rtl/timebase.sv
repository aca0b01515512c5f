module timebase #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic [31:0]                 tb_time,
  output logic [NUM_SLICES-1:0][31:0] slice_time
);

  logic [31:0] port_time;
  logic [31:0] spine_time;

  // same depth as the beat path: port, spine, column tap
  always_ff @(posedge clk) begin
    port_time  <= tb_time;
    spine_time <= port_time;
  end

  // one tap per column, never shared
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_tap
    always_ff @(posedge clk) slice_time[k] <= spine_time;
  end

endmodule
