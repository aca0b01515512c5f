module apb_regfile #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  pclk,
  input  logic                  rst,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,
  input  logic                  test_enable,

  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [15:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  input  logic                  core_ready,
  input  logic [NUM_SLICES-1:0] init_done,

  output logic                  bridge_start,
  output logic                  bridge_withdraw,
  output logic                  bridge_write,
  output logic [13:0]           bridge_addr,
  output logic [31:0]           bridge_wdata,
  input  logic                  bridge_idle,
  input  logic                  bridge_done,
  input  logic [31:0]           bridge_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h55A1_0001;

  // core status into the apb domain, bit by bit
  logic                  core_ready_apb;
  logic [NUM_SLICES-1:0] init_done_apb;

  synchronizer #(.WIDTH(NUM_SLICES + 1)) u_status_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({core_ready, init_done}),
    .q     ({core_ready_apb, init_done_apb})
  );

  // a transfer starts at its first cycle with psel, once the status is valid
  logic [1:0] settle;
  logic       settled;
  logic       in_transfer;
  logic       begin_transfer;
  logic       complete;

  assign settled        = &settle;
  assign begin_transfer = psel && !in_transfer && settled;
  assign complete       = psel && penable && pready;

  always_ff @(posedge pclk) begin
    if (rst) settle <= '0;
    else if (!settled) settle <= settle + 2'd1;
  end

  // address decode
  logic [12:0] offset;
  logic        top_space;
  logic        is_id;
  logic        is_scratch;
  logic        is_status;
  logic        is_count;
  logic        is_drops;
  logic        is_slice;
  logic        local_hit;
  logic        remote_hit;
  logic        error;

  assign offset     = paddr[14:2];
  assign top_space  = !paddr[15];
  assign is_id      = top_space && offset == 13'd0;
  assign is_scratch = top_space && offset == 13'd1;
  assign is_status  = top_space && offset == 13'd2;
  assign is_count   = top_space && offset == 13'd3;
  assign is_drops   = top_space && offset == 13'd4;
  assign is_slice   = !top_space && int'(paddr[14:12]) < NUM_SLICES;
  assign local_hit  = is_id || is_scratch || is_status || is_count;
  assign remote_hit = is_drops || is_slice;
  assign error      = !(local_hit || remote_hit) || (remote_hit && !core_ready_apb);

  logic unused_paddr;
  assign unused_paddr = ^paddr[1:0];

  logic [31:0] scratch;
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (is_id)      local_rdata = DESIGN_ID;
    if (is_scratch) local_rdata = scratch;
    if (is_status)  local_rdata = 32'({core_ready_apb, 8'(init_done_apb)});
    if (is_count)   local_rdata = 32'(NUM_SLICES);
  end

  // core-domain accesses
  logic pending;
  logic started;
  logic answered;
  logic fail;
  logic finish;

  assign bridge_start = pending && !started && bridge_idle && core_ready_apb;
  assign bridge_withdraw = pending && started && !bridge_done && !core_ready_apb;
  assign bridge_write = pwrite;
  assign bridge_addr  = paddr[15:2];
  assign bridge_wdata = pwdata;

  assign answered = pending && started && bridge_done;
  assign fail     = pending && !core_ready_apb && !answered;
  assign finish   = answered || fail;

  always_ff @(posedge pclk) begin
    if (rst) begin
      in_transfer <= 1'b0;
      pending     <= 1'b0;
      started     <= 1'b0;
      pslverr     <= 1'b0;
    end else begin
      if (begin_transfer) begin
        in_transfer <= 1'b1;
        pending     <= remote_hit && !error;
        pslverr     <= error;
      end else if (finish) begin
        pending     <= 1'b0;
        pslverr     <= fail;
      end else if (complete) begin
        in_transfer <= 1'b0;
        pslverr     <= 1'b0;
      end
      if (bridge_start) started <= 1'b1;
      else if (finish)  started <= 1'b0;
    end
  end

  // pready falls with the reset pin
  always_ff @(posedge pclk or negedge pin_rst_n) begin
    if (!pin_rst_n)          pready <= 1'b0;
    else if (rst)            pready <= 1'b0;
    else if (begin_transfer) pready <= local_hit || error;
    else if (finish)         pready <= 1'b1;
    else if (complete)       pready <= 1'b0;
  end

  // read data
  logic rdata_load;
  logic rdata_gclk;

  assign rdata_load = begin_transfer || answered || rst;

  clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (rst || (begin_transfer && error)) prdata <= '0;
    else if (begin_transfer)              prdata <= local_rdata;
    else                                  prdata <= bridge_rdata;
  end

  // scratch register
  logic scratch_write;
  logic scratch_gclk;

  assign scratch_write = complete && pwrite && is_scratch;

  clock_gate u_scratch_gate (
    .clk         (pclk),
    .enable      (scratch_write || rst),
    .test_enable (test_enable),
    .gclk        (scratch_gclk)
  );

  always_ff @(posedge scratch_gclk) scratch <= rst ? 32'd0 : pwdata;

endmodule
