module client_port #(
  parameter int NUM_SLICES = 8,
  parameter int CREDITS    = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pin_rst_n,
  input  logic                  core_ready,

  input  logic                  tx_valid,
  input  logic [131:0]          tx_data,
  input  logic [9:0]            tx_id,
  input  logic                  tx_two,
  output logic                  tx_ready,

  output logic                  beat_valid,
  output logic [2:0]            beat_slice,
  output logic [139:0]          beat_data,

  input  logic [NUM_SLICES-1:0] credit_return,
  output logic [31:0]           bad_id_drops
);

  localparam int CW = $clog2(CREDITS + 1);

  logic       take;
  logic [2:0] take_slice;
  logic       known_slice;

  assign take        = tx_valid && tx_ready;
  assign take_slice  = tx_id[9:7];
  assign known_slice = int'(take_slice) < NUM_SLICES;

  // input register; zeros while ready is low, so the taps clear in reset
  logic bad_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      bad_id     <= 1'b0;
      beat_slice <= '0;
      beat_data  <= '0;
    end else begin
      beat_valid <= take && known_slice;
      bad_id     <= take && !known_slice;
      beat_slice <= tx_ready ? take_slice : 3'd0;
      beat_data  <= tx_ready ? {tx_two, tx_id[6:0], tx_data} : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)                             bad_id_drops <= '0;
    else if (bad_id && !(&bad_id_drops)) bad_id_drops <= bad_id_drops + 32'd1;
  end

  // credits
  logic [NUM_SLICES-1:0] credit_in;
  logic [NUM_SLICES-1:0] slice_ok;

  always_ff @(posedge clk) begin
    if (rst) credit_in <= '0;
    else     credit_in <= credit_return;
  end

  // credits follow the registered take, so ready needs two credits: one for
  // the take not yet counted and one for the next
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_credit
    logic [CW-1:0] count;
    logic [CW-1:0] count_next;
    logic          taken;

    assign taken      = beat_valid && beat_slice == 3'(k);
    assign count_next = count + CW'(credit_in[k]) - CW'(taken);

    always_ff @(posedge clk) begin
      if (rst) count <= CW'(CREDITS);
      else     count <= count_next;
    end

    assign slice_ok[k] = count_next >= CW'(2);
  end

  // ready falls with the reset pin, not at the next edge
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) tx_ready <= 1'b0;
    else            tx_ready <= core_ready && !rst && &slice_ok;
  end

endmodule
