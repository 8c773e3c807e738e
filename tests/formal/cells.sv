// Clock gate cells for the proofs

// Same function as the kit's ICGx1_ASAP7_75t_R. The latch takes ENA or SE
// while CLK is low, and GCLK follows CLK while the latch holds 1.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Stronger gates of the same function
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK, .ENA, .SE, .CLK);

endmodule

module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK, .ENA, .SE, .CLK);

endmodule
