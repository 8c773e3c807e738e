// Scan shift flush test

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH, INVERT and SRAM0 to SRAM7, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  WORDS = 256;
  localparam int  MARKER_AT = 8;

  // Ports, in scan shift from time 0
  localparam logic RESETS_AT_START = 1'b1;
  localparam logic SCAN_AT_START = 1'b1;
  `include "majuro_adt_ports.svh"

  // Both clocks at the shift period, on the same edges
  always #(PERIOD_NS / 2.0) clk = !clk;
  always @(clk) ring_clk = clk;

  // Pattern: 0011 repeated, with a marker byte that names the chain
  function automatic bit pattern(int chain, int step);
    logic [7:0] marker = {1'b1, 4'(chain), 3'b101};
    if (step >= MARKER_AT && step < MARKER_AT + 8) return marker[7 - (step - MARKER_AT)];
    return step % 4 >= 2;
  endfunction

  function automatic logic [63:0] word(int sram, int address);
    return {8'(sram), 8'(address), 16'hA5C3 ^ 16'(address * 37), ~8'(sram), ~8'(address), 16'(address * 40503)};
  endfunction

  // SRAM access, unrolled over the eight instances
  // The space after each SRAM path ends its escaped instance name.
  `define EACH_SRAM(action) `action(0) `action(1) `action(2) `action(3) \
                            `action(4) `action(5) `action(6) `action(7)
  `define PRELOAD(n) for (int a = 0; a < WORDS; a++) `SRAM``n .mem[a] = word(n, a);
  `define COMPARE(n) for (int a = 0; a < WORDS; a++) if (`SRAM``n .mem[a] !== word(n, a)) changed[n]++;
  `define WATCH(n) if (`SRAM``n .ce_in !== 1'b0 || `SRAM``n .we_in !== 1'b0) enabled[n]++;

  int  shifts;
  int  max_length;
  bit  seen [CHAINS][];
  int  changed [8];
  int  enabled [8];
  int  failures = 0;

  // Count SRAM enables, sampled while they are settled
  always @(negedge clk) begin
    `EACH_SRAM(WATCH)
  end

  function automatic string polarity(bit invert);
    return invert ? "inverting" : "not inverting";
  endfunction

  // Find the length and polarity that fit what a chain gave out
  function automatic string explain(int chain);
    for (int length = 1; length <= shifts - 64; length++)
      for (int invert = 0; invert < 2; invert++) begin
        bit fits = 1'b1;
        for (int step = length; step <= shifts && fits; step++)
          fits = seen[chain][step] == (pattern(chain, step - length) ^ invert[0]);
        if (fits) return $sformatf("the output fits a length of %0d, %s", length, polarity(invert[0]));
      end
    return "the output fits no length";
  endfunction

  initial begin
    max_length = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > max_length) max_length = LENGTH[chain];
    shifts = 2 * max_length + 32;
    foreach (seen[chain]) seen[chain] = new[shifts + 1];

    // Preload the weights
    `EACH_SRAM(PRELOAD)
    $display("scan_shift: %0d SRAMs preloaded, %0d chains of up to %0d flops, %0d shifts",
             8, CHAINS, max_length, shifts);

    // Shift, applying each input bit half a period before its edge
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
    for (int step = 1; step <= shifts; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
        scan_in[chain] = pattern(chain, step);
      end
      if (step % 256 == 0) $display("scan_shift: %0d shifts done", step);
    end

    // Check each chain from its first full shift on
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = 0;
      for (int step = LENGTH[chain]; step <= shifts; step++)
        if (seen[chain][step] != (pattern(chain, step - LENGTH[chain]) ^ INVERT[chain])) errors++;
      if (errors == 0)
        $display("scan_shift: chain %0d passes, %0d flops, %s, %0d bits checked", chain, LENGTH[chain],
                 polarity(INVERT[chain]), shifts - LENGTH[chain] + 1);
      else begin
        $display("scan_shift: chain %0d fails, %0d of %0d bits wrong for %0d flops %s; %s", chain, errors,
                 shifts - LENGTH[chain] + 1, LENGTH[chain], polarity(INVERT[chain]), explain(chain));
        failures++;
      end
    end

    // Compare the weights
    `EACH_SRAM(COMPARE)
    for (int sram = 0; sram < 8; sram++)
      if (changed[sram] != 0 || enabled[sram] != 0) begin
        $display("scan_shift: SRAM%0d has %0d changed words and was enabled on %0d edges", sram,
                 changed[sram], enabled[sram]);
        failures++;
      end
    if (changed.sum() == 0 && enabled.sum() == 0)
      $display("scan_shift: all %0d words of the 8 SRAMs unchanged, ce_in and we_in low on every edge", 8 * WORDS);

    if (failures == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
