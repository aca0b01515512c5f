module slice_config (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        slice_id,

  // configuration bus
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [2:0]        cfg_slice,
  input  logic [9:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,

  // status
  input  logic              init_done,
  input  logic              reinit_busy,
  output logic              clear_done,

  // settings
  output logic [15:0]       target_residence,
  output logic [7:0]        kp,
  output logic [7:0]        ki,
  output logic              reinit_valid,
  output logic [6:0]        reinit_client,

  input  logic [31:0]       last_delay,
  input  logic [11:0]       last_residence,
  input  logic [6:0]        last_client,
  input  logic              last_valid,

  // counter pulses
  input  logic              tx_full_drop,
  input  logic              tx_unloaded_drop,
  input  logic              stamp_sent,
  input  logic              stamp_abandoned,
  input  logic              stamp_received,
  input  logic              measurement_done,
  input  logic              mark_drop,
  input  logic              ring_overflow,
  input  logic              measurement_drop,

  // transmit bank port 4, both banks
  output logic [1:0]        tx_bank_req,
  output logic [1:0]        tx_bank_we,
  output logic [1:0][7:0]   tx_bank_addr,
  output logic [1:0][67:0]  tx_bank_wdata,
  input  logic [1:0]        tx_bank_gnt,
  input  logic [1:0][67:0]  tx_bank_rdata,

  // receive bank port 2, both banks
  output logic [1:0]        rx_bank_req,
  output logic [1:0]        rx_bank_we,
  output logic [1:0][7:0]   rx_bank_addr,
  output logic [1:0][67:0]  rx_bank_wdata,
  input  logic [1:0]        rx_bank_gnt,
  input  logic [1:0][67:0]  rx_bank_rdata,

  // calendar port 3
  output logic              tx_cal_req,
  output logic              tx_cal_we,
  output logic [7:0]        tx_cal_addr,
  output logic [31:0]       tx_cal_wdata,
  input  logic              tx_cal_gnt,
  input  logic [31:0]       tx_cal_rdata,
  output logic              rx_cal_req,
  output logic              rx_cal_we,
  output logic [7:0]        rx_cal_addr,
  output logic [31:0]       rx_cal_wdata,
  input  logic              rx_cal_gnt,
  input  logic [31:0]       rx_cal_rdata,

  // table requester 6
  output logic              open_req,
  output logic [6:0]        open_client,
  input  logic              open_gnt,
  input  logic [63:0]       word,
  input  logic              word_valid,
  output logic              close_req,
  output logic              close_write,
  output logic [63:0]       close_word,
  input  logic              close_gnt
);

  localparam logic [9:0] STATUS_ADDR            = 10'h000;
  localparam logic [9:0] TARGET_RESIDENCE_ADDR  = 10'h001;
  localparam logic [9:0] LOOP_GAIN_ADDR         = 10'h002;
  localparam logic [9:0] REINIT_ADDR            = 10'h003;
  localparam logic [9:0] LAST_DELAY_ADDR        = 10'h004;
  localparam logic [9:0] LAST_CLIENT_ADDR       = 10'h005;
  localparam logic [9:0] COUNTER_BASE_ADDR      = 10'h006;
  localparam logic [9:0] LAST_RESIDENCE_ADDR    = 10'h00F;
  localparam logic [9:0] MEM_CTRL_ADDR          = 10'h010;
  localparam logic [9:0] MEM_DATA0_ADDR         = 10'h011;
  localparam logic [9:0] MEM_DATA1_ADDR         = 10'h012;
  localparam logic [9:0] MEM_DATA2_ADDR         = 10'h013;
  localparam int         COUNTERS               = 9;

  // receive residence the loops hold, in the lower part of the readable life because a late
  // readout loses blocks while an early one only waits at the extractor
  localparam logic [15:0] TARGET_RESIDENCE_RESET = 16'd1400;

  // bus input register
  logic        bus_valid;
  logic        bus_write;
  logic [2:0]  bus_slice;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_hit;
  logic        bus_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_slice <= '0;
      bus_addr  <= '0;
      bus_wdata <= '0;
    end else begin
      bus_valid <= cfg_valid;
      bus_write <= cfg_write;
      bus_slice <= cfg_slice;
      bus_addr  <= cfg_addr;
      bus_wdata <= cfg_wdata;
    end
  end

  assign bus_hit  = bus_valid && bus_slice == slice_id;
  assign bus_read = bus_hit && !bus_write;

  function automatic logic write_to(input logic [9:0] address);
    write_to = bus_hit && bus_write && bus_addr == address;
  endfunction

  // counters, saturating
  logic [COUNTERS-1:0]       count_pulse;
  logic [COUNTERS-1:0][31:0] counter;

  assign count_pulse = {measurement_drop, ring_overflow, mark_drop, measurement_done,
                        stamp_received, stamp_abandoned, stamp_sent, tx_unloaded_drop,
                        tx_full_drop};

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_pulse[i] && counter[i] != 32'hffff_ffff) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      target_residence <= TARGET_RESIDENCE_RESET;
      kp               <= 8'd16;
      ki               <= 8'd2;
      reinit_valid     <= 1'b0;
      reinit_client    <= '0;
    end else begin
      reinit_valid <= write_to(REINIT_ADDR);
      if (write_to(REINIT_ADDR)) begin
        reinit_client <= bus_wdata[6:0];
      end
      if (write_to(TARGET_RESIDENCE_ADDR)) begin
        target_residence <= bus_wdata[15:0];
      end
      if (write_to(LOOP_GAIN_ADDR)) begin
        kp <= bus_wdata[7:0];
        ki <= bus_wdata[15:8];
      end
    end
  end

  // queue clear and indirect access share the bank and calendar ports
  typedef enum logic [2:0] {
    CLEARING,
    READY,
    ACCESS,
    ARRIVE,
    TABLE_WORD,
    TABLE_CLOSE
  } mem_state_t;

  mem_state_t  mem_state;
  logic [2:0]  mem_select;
  logic [7:0]  mem_row;
  logic        mem_write;
  logic        mem_busy;
  logic [31:0] mem_data0;
  logic [31:0] mem_data1;
  logic [3:0]  mem_data2;
  logic [7:0]  port_addr;
  logic        port_we;
  logic [67:0] port_wdata;
  logic [3:0]  clear_left;
  logic        mem_start;

  assign mem_busy  = mem_state != READY;
  assign mem_start = write_to(MEM_CTRL_ADDR) && mem_state == READY;

  assign clear_left = {rx_bank_req & ~rx_bank_gnt, tx_bank_req & ~tx_bank_gnt};

  assign tx_bank_we    = {2{port_we}};
  assign tx_bank_addr  = {2{port_addr}};
  assign tx_bank_wdata = {2{port_wdata}};
  assign rx_bank_we    = {2{port_we}};
  assign rx_bank_addr  = {2{port_addr}};
  assign rx_bank_wdata = {2{port_wdata}};
  assign tx_cal_we     = port_we;
  assign tx_cal_addr   = port_addr;
  assign tx_cal_wdata  = port_wdata[31:0];
  assign rx_cal_we     = port_we;
  assign rx_cal_addr   = port_addr;
  assign rx_cal_wdata  = port_wdata[31:0];
  assign open_client   = port_addr[6:0];
  assign close_word    = port_wdata[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_state   <= CLEARING;
      mem_select  <= '0;
      mem_row     <= '0;
      mem_write   <= 1'b0;
      mem_data0   <= '0;
      mem_data1   <= '0;
      mem_data2   <= '0;
      port_addr   <= '0;
      port_we     <= 1'b1;
      port_wdata  <= '0;
      tx_bank_req <= 2'b11;
      rx_bank_req <= 2'b11;
      tx_cal_req  <= 1'b0;
      rx_cal_req  <= 1'b0;
      open_req    <= 1'b0;
      close_req   <= 1'b0;
      close_write <= 1'b0;
      clear_done  <= 1'b0;
    end else begin
      if (!mem_busy) begin
        if (write_to(MEM_DATA0_ADDR)) begin
          mem_data0 <= bus_wdata;
        end
        if (write_to(MEM_DATA1_ADDR)) begin
          mem_data1 <= bus_wdata;
        end
        if (write_to(MEM_DATA2_ADDR)) begin
          mem_data2 <= bus_wdata[3:0];
        end
      end

      case (mem_state)
        // all four banks write zero to one row per cycle while each is granted
        CLEARING: begin
          tx_bank_req <= tx_bank_req & ~tx_bank_gnt;
          rx_bank_req <= rx_bank_req & ~rx_bank_gnt;
          if (clear_left == 4'b0000) begin
            if (port_addr == 8'd255) begin
              port_we    <= 1'b0;
              clear_done <= 1'b1;
              mem_state  <= READY;
            end else begin
              port_addr   <= port_addr + 8'd1;
              tx_bank_req <= 2'b11;
              rx_bank_req <= 2'b11;
            end
          end
        end

        READY: begin
          if (mem_start) begin
            mem_select <= bus_wdata[2:0];
            mem_row    <= bus_wdata[15:8];
            mem_write  <= bus_wdata[16];
            port_addr  <= bus_wdata[15:8];
            port_we    <= bus_wdata[16];
            port_wdata <= {mem_data2, mem_data1, mem_data0};
            mem_state  <= ACCESS;
            case (bus_wdata[2:0])
              3'd0:    tx_bank_req <= 2'b01;
              3'd1:    tx_bank_req <= 2'b10;
              3'd2:    rx_bank_req <= 2'b01;
              3'd3:    rx_bank_req <= 2'b10;
              3'd4:    tx_cal_req  <= 1'b1;
              3'd5:    rx_cal_req  <= 1'b1;
              3'd6:    open_req    <= 1'b1;
              default: mem_state   <= READY;
            endcase
          end
        end

        ACCESS: begin
          tx_bank_req <= tx_bank_req & ~tx_bank_gnt;
          rx_bank_req <= rx_bank_req & ~rx_bank_gnt;
          if (tx_cal_gnt) begin
            tx_cal_req <= 1'b0;
          end
          if (rx_cal_gnt) begin
            rx_cal_req <= 1'b0;
          end
          if (open_gnt) begin
            open_req  <= 1'b0;
            mem_state <= TABLE_WORD;
          end else if ((tx_bank_gnt & tx_bank_req) != 2'b00 || (rx_bank_gnt & rx_bank_req) != 2'b00
                       || (tx_cal_gnt && tx_cal_req) || (rx_cal_gnt && rx_cal_req)) begin
            mem_state <= mem_write ? READY : ARRIVE;
          end
        end

        ARRIVE: begin
          mem_state <= READY;
          case (mem_select)
            3'd0:    {mem_data2, mem_data1, mem_data0} <= tx_bank_rdata[0];
            3'd1:    {mem_data2, mem_data1, mem_data0} <= tx_bank_rdata[1];
            3'd2:    {mem_data2, mem_data1, mem_data0} <= rx_bank_rdata[0];
            3'd3:    {mem_data2, mem_data1, mem_data0} <= rx_bank_rdata[1];
            3'd4:    {mem_data2, mem_data1, mem_data0} <= {36'd0, tx_cal_rdata};
            default: {mem_data2, mem_data1, mem_data0} <= {36'd0, rx_cal_rdata};
          endcase
        end

        TABLE_WORD: begin
          if (word_valid) begin
            if (!mem_write) begin
              {mem_data2, mem_data1, mem_data0} <= {4'd0, word};
            end
            close_req   <= 1'b1;
            close_write <= mem_write;
            mem_state   <= TABLE_CLOSE;
          end
        end

        TABLE_CLOSE: begin
          if (close_gnt) begin
            close_req   <= 1'b0;
            close_write <= 1'b0;
            mem_state   <= READY;
          end
        end

        default: mem_state <= READY;
      endcase
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (bus_addr)
      STATUS_ADDR:           read_value = {29'd0, mem_busy, reinit_busy, init_done && clear_done};
      TARGET_RESIDENCE_ADDR: read_value = {16'd0, target_residence};
      LOOP_GAIN_ADDR:        read_value = {16'd0, ki, kp};
      LAST_DELAY_ADDR:       read_value = last_delay;
      LAST_CLIENT_ADDR:      read_value = {last_valid, 24'd0, last_client};
      LAST_RESIDENCE_ADDR:   read_value = {20'd0, last_residence};
      MEM_CTRL_ADDR:         read_value = {mem_busy, 14'd0, mem_write, mem_row, 5'd0, mem_select};
      MEM_DATA0_ADDR:        read_value = mem_data0;
      MEM_DATA1_ADDR:        read_value = mem_data1;
      MEM_DATA2_ADDR:        read_value = {28'd0, mem_data2};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (bus_addr == COUNTER_BASE_ADDR + 10'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done  <= bus_hit;
      cfg_rdata <= bus_read ? read_value : '0;
    end
  end

endmodule
