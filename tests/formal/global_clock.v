// Clock rules and checks of the proofs

// Read with read_verilog -formal, which has $global_clock. One solver step
// is half a clk period.

// clk toggles at every step, and the inputs named here change only in a
// step where clk rises, as the outputs of flops on clk do
module clock_rules (
  input          clk,
  input [1023:0] inputs
);

  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (started) begin
      assume (clk != $past(clk));
      if (!clk) assume (inputs == $past(inputs));
    end
  end

endmodule

// What the next rising edge samples from the mutant equals what the edge
// after it samples from the original: the mutant leads by one cycle. An edge
// that samples rst high may instead see what the original gives at that edge,
// as everything that takes the value there is being reset.
module cycle_lead (
  input        clk,
  input        rst,
  input [63:0] gold,
  input [63:0] mutant
);

  reg        sampled = 1'b0;
  reg        reset_before;
  reg [63:0] gold_before;
  reg [63:0] mutant_before;

  always @($global_clock) begin
    if (!clk) begin
      sampled <= 1'b1;
      reset_before <= rst;
      gold_before <= gold;
      mutant_before <= mutant;
      if (sampled) assert (gold == mutant_before || (reset_before && gold_before == mutant_before));
    end
  end

endmodule
