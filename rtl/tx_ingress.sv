module tx_ingress (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 tx_in_valid,
  input  logic [131:0]         tx_in_data,
  input  logic [6:0]           tx_in_client,
  input  logic                 tx_in_two,
  input  logic [31:0]          tb_time,
  output logic                 tx_in_credit,

  output logic [1:0]           stage_req,
  output logic [1:0]           stage_we,
  output logic [1:0][7:0]      stage_addr,
  output logic [1:0][67:0]     stage_wdata,

  output logic                 head_valid,
  output logic [3:0]           head_slot,
  output logic [6:0]           head_client,
  output logic                 head_two,
  output logic [31:0]          head_stamp,
  input  logic                 head_pop,

  output logic                 ring_overflow
);

  logic         in_valid;
  logic [131:0] in_data;
  logic [6:0]   in_client;
  logic         in_two;
  logic [31:0]  in_time;

  logic         stamp_valid;
  logic [131:0] stamp_data;
  logic [6:0]   stamp_client;
  logic         stamp_two;
  logic [31:0]  stamp_time;

  logic [15:0][39:0] info;
  logic [3:0]   wr_ptr;
  logic [3:0]   rd_ptr;
  logic [4:0]   count;
  logic         push;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tx_in_valid;
    end
    in_data   <= tx_in_data;
    in_client <= tx_in_client;
    in_two    <= tx_in_two;
    in_time   <= tb_time;
  end

  // stamp register
  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= in_valid;
    end
    stamp_data   <= in_data;
    stamp_client <= in_client;
    stamp_two    <= in_two;
    stamp_time   <= in_time;
  end

  // staging ring write
  assign push = stamp_valid & ~count[4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stage_we[b]    = 1'b1;
      stage_addr[b]  = {4'hf, wr_ptr};
      stage_wdata[b] = {2'b00, stamp_data[66*b +: 66]};
    end
    stage_req = {push & stamp_two, push};
  end

  // ring pointers and beat info
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr        <= '0;
      rd_ptr        <= '0;
      count         <= '0;
      tx_in_credit  <= 1'b0;
      ring_overflow <= 1'b0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 4'd1;
      if (head_pop) rd_ptr <= rd_ptr + 4'd1;
      count         <= count + {4'd0, push} - {4'd0, head_pop};
      tx_in_credit  <= head_pop;
      ring_overflow <= stamp_valid & count[4];
    end
    if (push) info[wr_ptr] <= {stamp_client, stamp_two, stamp_time};
  end

  // head of ring
  assign head_valid = count != 5'd0;
  assign head_slot  = rd_ptr;
  assign {head_client, head_two, head_stamp} = info[rd_ptr];

endmodule
