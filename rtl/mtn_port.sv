module mtn_port #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         pin_rst_n,
  input  logic         core_ready,

  input  logic         rx_valid,
  input  logic [131:0] rx_data,
  input  logic [2:0]   rx_chan,
  input  logic         rx_sor,
  output logic         rx_ready,

  output logic         beat_valid,
  output logic [2:0]   beat_slice,
  output logic [132:0] beat_data
);

  logic take;

  assign take = rx_valid && rx_ready;

  // input register; a beat for a missing channel is dropped here, and
  // zeros are loaded while ready is low so that the taps clear in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_slice <= '0;
      beat_data  <= '0;
    end else begin
      beat_valid <= take && int'(rx_chan) < NUM_SLICES;
      beat_slice <= rx_ready ? rx_chan : 3'd0;
      beat_data  <= rx_ready ? {rx_sor, rx_data} : '0;
    end
  end

  // local copy of the ready status, which comes from the far end of the spine
  logic ready_stage;

  always_ff @(posedge clk) begin
    if (rst) ready_stage <= 1'b0;
    else     ready_stage <= core_ready;
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) rx_ready <= 1'b0;
    else            rx_ready <= ready_stage && !rst;
  end

endmodule
