module beat_collector #(
  parameter int NUM_SLICES = 8,
  parameter int WIDTH      = 133,
  parameter int DEPTH      = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  input  logic [NUM_SLICES-1:0]            slice_valid,
  input  logic [NUM_SLICES-1:0][WIDTH-1:0] slice_data,
  output logic [NUM_SLICES-1:0]            slice_ready,

  output logic                             out_valid,
  output logic [2:0]                       out_slice,
  output logic [WIDTH-1:0]                 out_data,
  input  logic                             out_ready
);

  localparam int PTR = $clog2(DEPTH);
  localparam int CNT = $clog2(DEPTH + 1);

  // grant issue at the port
  logic [CNT-1:0] reserved;
  logic [2:0]     slot;
  logic           issue;
  logic           issue_port;
  logic [2:0]     slot_port;
  logic [3:0]     issue_delay;
  logic           release_slot;
  logic           pop;
  logic           pop_late;

  logic             collect_valid;
  logic [2:0]       collect_slice;
  logic [WIDTH-1:0] collect_data;

  // a slot is reserved from issue until its beat leaves the fifo or
  // turns out empty, so the fifo never overflows. A pop returns its slot
  // one cycle late, which keeps out_ready off the counter's adder.
  assign issue        = reserved < CNT'(DEPTH);
  assign release_slot = issue_delay[3] && !collect_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved    <= '0;
      pop_late    <= 1'b0;
      slot        <= '0;
      issue_port  <= 1'b0;
      slot_port   <= '0;
      issue_delay <= '0;
    end else begin
      reserved    <= reserved + CNT'(issue) - CNT'(pop_late) - CNT'(release_slot);
      pop_late    <= pop;
      if (issue) slot <= (slot == 3'(NUM_SLICES - 1)) ? 3'd0 : slot + 3'd1;
      issue_port  <= issue;
      slot_port   <= slot;
      issue_delay <= {issue_delay[2:0], issue_port};
    end
  end

  // spine stage of the grant
  logic       issue_spine;
  logic [2:0] slot_spine;

  always_ff @(posedge clk) begin
    if (rst) issue_spine <= 1'b0;
    else     issue_spine <= issue_port;
    slot_spine <= slot_port;
  end

  // column stage: grant register and beat register beside each slice
  logic [NUM_SLICES-1:0]            column_valid;
  logic [NUM_SLICES-1:0][WIDTH-1:0] column_data;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_column
    logic take;
    logic gclk;

    assign take = slice_ready[k] && slice_valid[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        slice_ready[k]  <= 1'b0;
        column_valid[k] <= 1'b0;
      end else begin
        slice_ready[k]  <= issue_spine && slot_spine == 3'(k);
        column_valid[k] <= take;
      end
    end

    // cleared after each beat so that the spine can merge columns by or
    clock_gate u_gate (
      .clk         (clk),
      .enable      (take || column_valid[k] || rst),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge gclk) data <= take ? slice_data[k] : '0;

    assign column_data[k] = data;
  end

  // spine stage of the beat
  logic [WIDTH-1:0] merged_data;
  logic [2:0]       merged_slice;

  always_comb begin
    merged_data  = '0;
    merged_slice = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      merged_data  = merged_data | column_data[k];
      merged_slice = merged_slice | (column_valid[k] ? 3'(k) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) collect_valid <= 1'b0;
    else     collect_valid <= |column_valid;
    collect_slice <= merged_slice;
    collect_data  <= merged_data;
  end

  // output fifo at the port
  logic [DEPTH-1:0][WIDTH+2:0] fifo;
  logic [PTR:0]                write_ptr;
  logic [PTR:0]                read_ptr;
  logic                        fifo_empty;

  assign fifo_empty = write_ptr == read_ptr;
  assign pop        = !fifo_empty && (!out_valid || out_ready);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((collect_valid && write_ptr[PTR-1:0] == PTR'(i)) || rst),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    logic [WIDTH+2:0] entry;

    always_ff @(posedge gclk) entry <= {collect_slice, collect_data};

    assign fifo[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (collect_valid) write_ptr <= write_ptr + 1'b1;
      if (pop)           read_ptr  <= read_ptr + 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_slice <= '0;
      out_data  <= '0;
    end else if (pop) begin
      out_valid <= 1'b1;
      {out_slice, out_data} <= fifo[read_ptr[PTR-1:0]];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
