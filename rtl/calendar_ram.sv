module calendar_ram #(
  parameter int PORTS = 4
) (
  input  logic                   clk,
  input  logic [PORTS-1:0]       req,
  input  logic [PORTS-1:0]       we,
  input  logic [PORTS-1:0][7:0]  addr,
  input  logic [PORTS-1:0][31:0] wdata,
  output logic [PORTS-1:0]       gnt,
  output logic [31:0]            rdata
);

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;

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
      mem_wdata = mem_wdata | ({32{gnt[i]}} & wdata[i]);
    end
  end

  assign mem_ce = |req;

  sram_256x32 u_ram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (rdata)
  );

endmodule
