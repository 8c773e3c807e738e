// SRAM stand-in for the proofs

// Reads return 0, since no proof that uses it looks at the weights
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = 64'd0;

endmodule
