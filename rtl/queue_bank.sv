module queue_bank #(
  parameter int PORTS = 5
) (
  input  logic                   clk,
  input  logic [PORTS-1:0]       req,
  input  logic [PORTS-1:0]       we,
  input  logic [PORTS-1:0][7:0]  addr,
  input  logic [PORTS-1:0][67:0] wdata,
  output logic [PORTS-1:0]       gnt,
  output logic [67:0]            rdata
);

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [67:0] mem_wdata;

  // fixed priority, lowest index first
  always_comb begin
    gnt = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (req[i] && gnt == '0) gnt[i] = 1'b1;
    end
  end

  always_comb begin
    mem_we    = 1'b0;
    mem_addr  = '0;
    mem_wdata = '0;
    for (int i = 0; i < PORTS; i++) begin
      mem_we    = mem_we    | (gnt[i] & we[i]);
      mem_addr  = mem_addr  | ({8{gnt[i]}} & addr[i]);
      mem_wdata = mem_wdata | ({68{gnt[i]}} & wdata[i]);
    end
  end

  assign mem_ce = |req;

  sram_256x34 u_low (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[33:0]),
    .rdata (rdata[33:0])
  );

  sram_256x34 u_high (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[67:34]),
    .rdata (rdata[67:34])
  );

endmodule
