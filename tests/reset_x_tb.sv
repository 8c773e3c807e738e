// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 80.0;
  localparam int  MAX_REPORTS = 10;

  // Ports, with both resets high until the test pulls them low
  localparam logic RESETS_AT_START = 1'b1;
  localparam logic SCAN_AT_START = 1'b0;
  `include "majuro_adt_ports.svh"

  // Clocks: 0.891 ns core, 20 ns ring with an unrelated phase
  always begin
    #0.445 clk = 1'b1;
    #0.446 clk = 1'b0;
  end

  initial begin
    #3.3;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // Count rising edges after each reset falls
  // A reset acts from the third rising edge of its clock, so the checks start there.
  int core_edges = 0;
  int ring_edges = 0;
  bit core_fell = 1'b0;
  bit ring_fell = 1'b0;

  always @(posedge clk) if (core_fell) core_edges <= core_edges + 1;
  always @(posedge ring_clk) if (ring_fell) ring_edges <= ring_edges + 1;

  // Check every core cycle on the falling edge
  int samples = 0;
  int ring_samples = 0;
  int failures = 0;

  task automatic check(input string name, input logic [31:0] value);
    if (^value === 1'bx) begin
      failures++;
      if (failures <= MAX_REPORTS)
        $display("  %0.3f ns: %s is unknown (%h)", $realtime, name, value);
    end else if (value != 0) begin
      failures++;
      if (failures <= MAX_REPORTS)
        $display("  %0.3f ns: %s is %0h, expected 0", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      samples++;
      check("east_valid", {31'd0, east_valid});
      check("east_algo", {24'd0, east_algo});
      check("east_score", {14'd0, east_score});
      check("east_crossing", {20'd0, east_crossing});
      check("scan_out", {16'd0, scan_out});
    end
    if (ring_edges >= 3) begin
      ring_samples++;
      check("ring_out", {31'd0, ring_out});
    end
  end

  // Assert both resets for the minimum time, release, then watch
  real run_ns;

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns)) run_ns = 4000.0;
    $display("reset_x: both clocks running, registers unknown");
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fell = 1'b1;
    ring_fell = 1'b1;
    $display("reset_x: rst_n and ring_rst_n low at %0.3f ns for %0.1f ns", $realtime, RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_x: released at %0.3f ns (%0d clk, %0d ring_clk edges in reset)",
             $realtime, core_edges, ring_edges);
    #(run_ns);
    $display("reset_x: %0d clk and %0d ring_out samples to %0.3f ns, %0d failures",
             samples, ring_samples, $realtime, failures);
    if (samples == 0 || ring_samples == 0 || failures != 0) begin
      $display("reset_x: FAIL");
      $fatal(1);
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
