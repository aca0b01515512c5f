module beat_distributor #(
  parameter int NUM_SLICES = 8,
  parameter int WIDTH      = 140
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  input  logic                             in_valid,
  input  logic [2:0]                       in_slice,
  input  logic [WIDTH-1:0]                 in_data,

  output logic [NUM_SLICES-1:0]            out_valid,
  output logic [NUM_SLICES-1:0][WIDTH-1:0] out_data,

  input  logic [NUM_SLICES-1:0]            return_in,
  output logic [NUM_SLICES-1:0]            return_out
);

  logic             spine_valid;
  logic [2:0]       spine_slice;
  logic [WIDTH-1:0] spine_data;

  // spine stage
  always_ff @(posedge clk) begin
    if (rst) spine_valid <= 1'b0;
    else     spine_valid <= in_valid;
    spine_slice <= in_slice;
    spine_data  <= in_data;
  end

  logic [NUM_SLICES-1:0] return_tap;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_tap
    logic match;
    logic gclk;

    assign match = spine_valid && spine_slice == 3'(k);

    // column tap, loaded only for its own slice
    always_ff @(posedge clk) begin
      if (rst) out_valid[k] <= 1'b0;
      else     out_valid[k] <= match;
    end

    // the idle bus carries zeros, so loading it in reset clears the tap
    clock_gate u_gate (
      .clk         (clk),
      .enable      (match || rst),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge gclk) data <= spine_data;

    assign out_data[k] = data;

    // return pulses from the slice
    always_ff @(posedge clk) begin
      if (rst) return_tap[k] <= 1'b0;
      else     return_tap[k] <= return_in[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) return_out <= '0;
    else     return_out <= return_tap;
  end

endmodule
