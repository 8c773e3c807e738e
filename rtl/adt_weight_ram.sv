// Weight SRAM wrapper

module adt_weight_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        array_ce,
  input  logic [7:0]  array_addr,
  input  logic        cfg_ce,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic [63:0] rdata
);

  logic       access;
  logic       sram_clk;
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;

  assign access = array_ce | cfg_ce;

  // Clock the SRAM only in its access cycles, strong gate for the pin load
  adt_clock_gate #(
    .DRIVE (4)
  ) u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // Keep the SRAM idle during scan shift, because the gate then passes every edge
  assign sram_ce = access & ~scan_en;
  assign sram_we = cfg_ce & cfg_we & ~scan_en;

  // Give the configuration port priority
  assign sram_addr = cfg_ce ? cfg_addr : array_addr;

  fakeram_256x64 u_sram (
    .clk     (sram_clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (cfg_wdata),
    .rd_out  (rdata)
  );

endmodule
