module config_bridge #(
  parameter int NUM_SLICES = 8
) (
  // apb side
  input  logic                        apb_clk,
  input  logic                        apb_rst,
  input  logic                        apb_rst_n,
  input  logic                        start,
  input  logic                        withdraw,
  input  logic                        write,
  input  logic [13:0]                 addr,
  input  logic [31:0]                 wdata,
  output logic                        idle,
  output logic                        done,
  output logic [31:0]                 rdata,

  // core side
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        spine_rst,
  input  logic                        core_rst_n,
  input  logic                        core_ready,
  input  logic                        test_enable,
  input  logic [31:0]                 bad_id_drops,

  output logic [NUM_SLICES-1:0]       cfg_valid,
  output logic [NUM_SLICES-1:0]       cfg_write,
  output logic [NUM_SLICES-1:0][2:0]  cfg_slice,
  output logic [NUM_SLICES-1:0][9:0]  cfg_addr,
  output logic [NUM_SLICES-1:0][31:0] cfg_wdata,
  input  logic [NUM_SLICES-1:0]       cfg_done,
  input  logic [NUM_SLICES-1:0][31:0] cfg_rdata
);

  // A level request and acknowledge cross in both directions. When the core
  // is reset mid-access, the apb side sees the core ready status fall, ends
  // the transfer with an error and lowers its request; the core side comes
  // out of reset idle and serves nothing until it is ready again. When the
  // apb side is reset mid-access, its request stays low for at least four
  // apb cycles; the core side then drops its acknowledge, or finishes the
  // slice access without acknowledging it, and the next request waits until
  // the apb side has seen the acknowledge low.

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SLICE,
    CORE_ACK
  } core_state_t;

  apb_state_t  apb_state;
  core_state_t core_state;

  logic       request;
  logic       ack;
  logic       request_core;
  logic       ack_apb;
  logic [1:0] settle;

  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response;

  // apb side
  synchronizer u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_apb)
  );

  assign idle = apb_state == APB_IDLE && &settle && !ack_apb;
  assign done = apb_state == APB_REQUEST && ack_apb;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      settle    <= '0;
    end else begin
      if (!(&settle)) settle <= settle + 2'd1;
      unique case (apb_state)
        APB_IDLE: begin
          if (start && idle) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (ack_apb || withdraw) begin
            request   <= 1'b0;
            apb_state <= APB_RELEASE;
          end
        end
        default: begin
          if (!ack_apb) apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // request payload, held while the request is up and never reset
  logic request_gclk;

  clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (start && idle),
    .test_enable (test_enable),
    .gclk        (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    request_write <= write;
    request_addr  <= addr;
    request_wdata <= wdata;
  end

  assign rdata = response;

  // core side
  synchronizer u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  logic        accept;
  logic        slice_target;
  logic        cancel;
  logic        launch_valid;
  logic        return_done;
  logic [31:0] return_rdata;
  logic        load_response;
  logic [31:0] next_response;

  assign accept       = core_state == CORE_IDLE && request_core && core_ready;
  assign slice_target = request_addr[13];

  always_comb begin
    load_response = 1'b0;
    next_response = return_rdata;
    if (accept && !slice_target) begin
      load_response = 1'b1;
      next_response = (request_addr[12:0] == 13'd4 && !request_write) ? bad_id_drops : 32'd0;
    end else if (core_state == CORE_SLICE && return_done && !cancel && request_core) begin
      load_response = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state   <= CORE_IDLE;
      ack          <= 1'b0;
      cancel       <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= accept && slice_target;
      unique case (core_state)
        CORE_IDLE: begin
          cancel <= 1'b0;
          if (accept) begin
            if (slice_target) begin
              core_state <= CORE_SLICE;
            end else begin
              ack        <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_SLICE: begin
          if (!request_core) cancel <= 1'b1;
          if (return_done) begin
            if (load_response) begin
              ack        <= 1'b1;
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (!request_core) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // response, never reset so that a core reset cannot change it under a read
  logic response_gclk;

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (load_response),
    .test_enable (test_enable),
    .gclk        (response_gclk)
  );

  always_ff @(posedge response_gclk) response <= next_response;

  // configuration bus launch
  logic        launch_write;
  logic [2:0]  launch_slice;
  logic [9:0]  launch_addr;
  logic [31:0] launch_wdata;
  logic        launch_gclk;

  clock_gate u_launch_gate (
    .clk         (core_clk),
    .enable      ((accept && slice_target) || core_rst),
    .test_enable (test_enable),
    .gclk        (launch_gclk)
  );

  always_ff @(posedge launch_gclk) begin
    if (core_rst) begin
      launch_write <= 1'b0;
      launch_slice <= '0;
      launch_addr  <= '0;
      launch_wdata <= '0;
    end else begin
      launch_write <= request_write;
      launch_slice <= request_addr[12:10];
      launch_addr  <= request_addr[9:0];
      launch_wdata <= request_wdata;
    end
  end

  // spine stage
  logic        spine_valid;
  logic        spine_write;
  logic [2:0]  spine_slice;
  logic [9:0]  spine_addr;
  logic [31:0] spine_wdata;

  always_ff @(posedge core_clk) begin
    if (spine_rst) spine_valid <= 1'b0;
    else           spine_valid <= launch_valid;
    spine_write <= launch_write;
    spine_slice <= launch_slice;
    spine_addr  <= launch_addr;
    spine_wdata <= launch_wdata;
  end

  // column taps, out and back
  logic [NUM_SLICES-1:0]       tap_done;
  logic [NUM_SLICES-1:0][31:0] tap_rdata;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_tap
    logic match;
    logic out_gclk;
    logic back_gclk;

    assign match = spine_valid && spine_slice == 3'(k);

    always_ff @(posedge core_clk) begin
      if (spine_rst) begin
        cfg_valid[k] <= 1'b0;
        tap_done[k]  <= 1'b0;
      end else begin
        cfg_valid[k] <= match;
        tap_done[k]  <= cfg_done[k];
      end
    end

    clock_gate u_out_gate (
      .clk         (core_clk),
      .enable      (match || spine_rst),
      .test_enable (test_enable),
      .gclk        (out_gclk)
    );

    logic        write_q;
    logic [2:0]  slice_q;
    logic [9:0]  addr_q;
    logic [31:0] wdata_q;
    logic [31:0] rdata_q;

    always_ff @(posedge out_gclk) begin
      write_q <= spine_write;
      slice_q <= spine_slice;
      addr_q  <= spine_addr;
      wdata_q <= spine_wdata;
    end

    assign cfg_write[k] = write_q;
    assign cfg_slice[k] = slice_q;
    assign cfg_addr[k]  = addr_q;
    assign cfg_wdata[k] = wdata_q;

    // cleared after each answer so that the spine can merge columns by or
    clock_gate u_back_gate (
      .clk         (core_clk),
      .enable      (cfg_done[k] || tap_done[k] || spine_rst),
      .test_enable (test_enable),
      .gclk        (back_gclk)
    );

    always_ff @(posedge back_gclk) rdata_q <= cfg_done[k] ? cfg_rdata[k] : 32'd0;

    assign tap_rdata[k] = rdata_q;
  end

  logic [31:0] merged_rdata;

  always_comb begin
    merged_rdata = '0;
    for (int k = 0; k < NUM_SLICES; k++) merged_rdata = merged_rdata | tap_rdata[k];
  end

  always_ff @(posedge core_clk) begin
    if (spine_rst) return_done <= 1'b0;
    else           return_done <= |tap_done;
    return_rdata <= merged_rdata;
  end

endmodule
