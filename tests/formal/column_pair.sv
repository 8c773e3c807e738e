// Original and mutated column side by side

`define STRINGIFY(text) `"text`"

module column_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [1:0]  issue_layer,
  input  logic [1:0]  issue_group,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_acc_sel,
  input  logic [7:0]  chunk_zero,
  input  logic [63:0] bcast_data,
  input  logic [63:0] sram_rdata,
  input  logic [95:0] bias,
  input  logic [4:0]  shift_l1,
  input  logic [4:0]  shift_l2,
  input  logic [4:0]  shift_l3
);

  logic [7:0] gold_data;
  logic [7:0] mutant_data;
  logic       gold_write;
  logic       mutant_write;
  logic [1:0] gold_layer;
  logic [1:0] mutant_layer;
  logic [1:0] gold_group;
  logic [1:0] mutant_group;

  adt_column gold (
    .clk, .rst, .scan_en, .issue_valid, .issue_layer, .issue_group, .issue_first, .issue_last, .issue_acc_sel,
    .chunk_zero, .bcast_data, .sram_rdata, .bias, .shift_l1, .shift_l2, .shift_l3,
    .result_data  (gold_data),
    .result_write (gold_write),
    .result_layer (gold_layer),
    .result_group (gold_group)
  );

  adt_column_mutant mutant (
    .clk, .rst, .scan_en, .issue_valid, .issue_layer, .issue_group, .issue_first, .issue_last, .issue_acc_sel,
    .chunk_zero, .bcast_data, .sram_rdata, .bias, .shift_l1, .shift_l2, .shift_l3,
    .result_data  (mutant_data),
    .result_write (mutant_write),
    .result_layer (mutant_layer),
    .result_group (mutant_group)
  );

  // Checks of the proof that reads the pair
  `include `STRINGIFY(`CHECKS)

endmodule
