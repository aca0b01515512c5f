module x_reset_tb;

  localparam int CORE_HIGH_PS = 470;
  localparam int CORE_LOW_PS = 471;
  localparam int APB_HALF_PS = 5000;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 24;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] UNASSIGNED_WORD = {2{7'd0, 9'd511}};

  // ports
  logic core_clk;
  logic core_rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] tb_time;
  logic cli_tx_valid;
  logic [131:0] cli_tx_data;
  logic [9:0] cli_tx_id;
  logic cli_tx_two;
  logic cli_tx_ready;
  logic cli_rx_valid;
  logic [131:0] cli_rx_data;
  logic [9:0] cli_rx_id;
  logic cli_rx_two;
  logic cli_rx_ready;
  logic mtn_rx_valid;
  logic [131:0] mtn_rx_data;
  logic [2:0] mtn_rx_chan;
  logic mtn_rx_sor;
  logic mtn_rx_ready;
  logic mtn_tx_valid;
  logic [131:0] mtn_tx_data;
  logic [2:0] mtn_tx_chan;
  logic mtn_tx_sor;
  logic mtn_tx_ready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dalry_ssm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tb_time(tb_time),
    .cli_tx_valid(cli_tx_valid),
    .cli_tx_data(cli_tx_data),
    .cli_tx_id(cli_tx_id),
    .cli_tx_two(cli_tx_two),
    .cli_tx_ready(cli_tx_ready),
    .cli_rx_valid(cli_rx_valid),
    .cli_rx_data(cli_rx_data),
    .cli_rx_id(cli_rx_id),
    .cli_rx_two(cli_rx_two),
    .cli_rx_ready(cli_rx_ready),
    .mtn_rx_valid(mtn_rx_valid),
    .mtn_rx_data(mtn_rx_data),
    .mtn_rx_chan(mtn_rx_chan),
    .mtn_rx_sor(mtn_rx_sor),
    .mtn_rx_ready(mtn_rx_ready),
    .mtn_tx_valid(mtn_tx_valid),
    .mtn_tx_data(mtn_tx_data),
    .mtn_tx_chan(mtn_tx_chan),
    .mtn_tx_sor(mtn_tx_sor),
    .mtn_tx_ready(mtn_tx_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    #(200 * 1ps);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_PS * 1ps);
      core_clk = 1'b0;
      #(CORE_LOW_PS * 1ps);
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(3300 * 1ps);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_PS * 1ps);
      apb_pclk = 1'b0;
      #(APB_HALF_PS * 1ps);
    end
  end

  // idle inputs
  initial begin
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cli_tx_valid = 1'b0;
    cli_tx_data = '0;
    cli_tx_id = '0;
    cli_tx_two = 1'b0;
    cli_rx_ready = 1'b1;
    mtn_rx_valid = 1'b0;
    mtn_rx_data = '0;
    mtn_rx_chan = '0;
    mtn_rx_sor = 1'b0;
    mtn_tx_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) tb_time <= '0;
    else             tb_time <= tb_time + 32'd1;
  end

  // control outputs, sampled in the middle of the core cycle
  longint cycle;
  longint checked;
  longint unknown;
  longint ready_cycle;
  longint mtn_beats;
  longint client_beats;
  bit checking;

  task automatic expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;

    mask = (32'd1 << width) - 32'd1;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("x_reset: %s is unknown (%h) at cycle %0d", name, value & mask, cycle);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      expect_known("cli_tx_ready", cli_tx_ready, 1);
      expect_known("cli_rx_valid", cli_rx_valid, 1);
      expect_known("mtn_rx_ready", mtn_rx_ready, 1);
      expect_known("mtn_tx_valid", mtn_tx_valid, 1);
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
      if (cli_rx_valid === 1'b1) begin
        client_beats++;
        expect_known("cli_rx_id", cli_rx_id, 10);
        expect_known("cli_rx_two", cli_rx_two, 1);
      end
      if (mtn_tx_valid === 1'b1) begin
        mtn_beats++;
        expect_known("mtn_tx_chan", mtn_tx_chan, 3);
        expect_known("mtn_tx_sor", mtn_tx_sor, 1);
      end
      if (ready_cycle < 0 && cli_tx_ready === 1'b1) ready_cycle = cycle;
    end
  end

  // Calendars are not reset, so they power up unknown. A run with +calendars=unassigned loads
  // them as a programmed but empty channel, so the schedulers send fillers through whole rounds.
  task automatic load_calendars(logic [31:0] word);
    for (int w = 0; w < 256; w++) begin
      dut.u_slice0.u_tx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice0.u_rx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice1.u_tx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice1.u_rx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice2.u_tx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice2.u_rx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice3.u_tx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice3.u_rx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice4.u_tx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice4.u_rx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice5.u_tx_calendar.u_ram.u_macro.mem[w] = word;
      dut.u_slice5.u_rx_calendar.u_ram.u_macro.mem[w] = word;
    end
  endtask

  // resets held, checked from before their release
  initial begin
    longint run_cycles;
    string calendars;

    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 8000;
    if (!$value$plusargs("calendars=%s", calendars)) calendars = "unprogrammed";
    if (calendars == "unassigned") load_calendars(UNASSIGNED_WORD);
    else if (calendars != "unprogrammed") $fatal(1, "x_reset: unknown calendars=%s", calendars);
    $display("x_reset: calendars %s", calendars);
    cycle = 0;
    checked = 0;
    unknown = 0;
    ready_cycle = -1;
    mtn_beats = 0;
    client_beats = 0;
    checking = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    repeat (run_cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    @(negedge core_clk);

    if (ready_cycle >= 0)
      $display("x_reset: cli_tx_ready first high %0d cycles after the core reset", ready_cycle);
    else
      $display("x_reset: cli_tx_ready never high in %0d cycles", run_cycles);
    $display("x_reset: %0d cycles with mtn_tx_valid, %0d with cli_rx_valid", mtn_beats, client_beats);
    if (unknown == 0 && checked > run_cycles) begin
      $display("X RESET PASS: %0d cycles checked, no control output unknown", checked);
    end else begin
      $error("X RESET FAIL: %0d unknown values in %0d cycles checked", unknown, checked);
    end
    $finish;
  end

endmodule
