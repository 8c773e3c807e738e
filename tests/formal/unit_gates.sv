// Unit clock gates against the gates and valid bits below them

module unit_gates (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [1:0]   issue_layer,
  input  logic [1:0]   issue_group,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_acc_sel,
  input  logic [7:0]   issue_addr,
  input  logic [7:0]   chunk_zero,
  input  logic [63:0]  bcast_data,
  input  logic [95:0]  bias,
  input  logic [4:0]   shift_l1,
  input  logic [4:0]   shift_l2,
  input  logic [4:0]   shift_l3,
  input  logic         cfg_ce,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  input  logic         request,
  input  logic [81:0]  hold_word,
  input  logic         drained,
  input  logic         capturing,
  input  logic         started,
  input  logic [11:0]  crossing,
  input  logic         strobe_misaligned,
  input  logic         strobe_missing,
  input  logic         orbit_error,
  input  logic         beat_error,
  input  logic         events_dropped,
  input  logic [511:0] sram_rdata
);

  logic [63:0] column_rdata;
  logic        column_enable;

  // One column with its SRAM, wired as in the top
  adt_weight_ram ram (
    .clk, .scan_en, .array_ce (issue_valid), .array_addr (issue_addr), .cfg_ce, .cfg_we, .cfg_addr,
    .cfg_wdata, .rdata (column_rdata)
  );

  adt_column column (
    .clk, .rst, .scan_en, .issue_valid, .issue_layer, .issue_group, .issue_first, .issue_last, .issue_acc_sel,
    .chunk_zero, .bcast_data, .sram_rdata (column_rdata), .bias, .shift_l1, .shift_l2, .shift_l3,
    .sram_access (cfg_ce), .result_data (), .result_write (), .result_layer (), .result_group (),
    .clock_enable (column_enable)
  );

  adt_config configuration (
    .clk, .rst, .scan_en, .request, .hold_word, .drained, .capturing, .started, .crossing, .strobe_misaligned,
    .strobe_missing, .orbit_error, .beat_error, .events_dropped, .sram_rdata,
    .ack (), .result_data (), .result_status (), .run (), .model_slot (), .crossing_offset (), .shift_l1 (),
    .shift_l2 (), .shift_l3 (), .norm_offset (), .norm_shift (), .bias (), .threshold (), .prescale (),
    .prescale_clear (), .cfg_ce (), .cfg_we (), .cfg_addr (), .cfg_wdata ()
  );

  // Every leaf gate of the column and its SRAM
  always_comb begin
    assert (!column.u_gate_fetch.enable || column_enable);
    assert (!column.u_gate_multiply.enable || column_enable);
    assert (!column.u_gate_tree.enable || column_enable);
    assert (!column.u_gate_sum.enable || column_enable);
    assert (!column.u_gate_bias.enable || column_enable);
    assert (!column.u_gate_accumulator_a.enable || column_enable);
    assert (!column.u_gate_accumulator_b.enable || column_enable);
    assert (!column.u_gate_requant.enable || column_enable);
    assert (!column.u_gate_result.enable || column_enable);
    assert (!ram.u_gate.enable || column_enable);
  end

  for (genvar row = 0; row < 8; row++) begin : gen_row
    always_comb begin
      assert (!column.gen_row[row].u_gate_operand.enable || column_enable);
      assert (!column.gen_row[row].u_gate_product.enable || column_enable);
    end
  end

  // Every valid bit that would change
  always_comb begin
    assert (column.fetch_valid == (!rst && issue_valid) || column_enable);
    assert (column.multiply_valid == (!rst && column.fetch_valid) || column_enable);
    assert (column.tree_valid == (!rst && column.multiply_valid) || column_enable);
    assert (column.accumulate_valid == (!rst && column.tree_valid) || column_enable);
    assert (column.requant_finish == (!rst && column.accumulate_valid && column.accumulate_last)
            || column_enable);
    assert (column.result_write == (!rst && column.requant_finish) || column_enable);
  end

  // Every leaf gate of the configuration
  always_comb begin
    assert (!configuration.u_gate_command.enable || configuration.u_gate_config.enable);
    assert (!configuration.u_gate_slot.enable || configuration.u_gate_config.enable);
    assert (!configuration.u_gate_offset.enable || configuration.u_gate_config.enable);
    assert (!configuration.u_gate_shifts.enable || configuration.u_gate_config.enable);
    assert (!configuration.u_gate_strobe.enable || configuration.u_gate_config.enable);
    assert (!configuration.u_gate_decode.enable || configuration.u_gate_config.enable);
    assert (!configuration.u_gate_result.enable || configuration.u_gate_config.enable);
  end

  for (genvar entry = 0; entry < 48; entry++) begin : gen_entry
    always_comb begin
      assert (!configuration.gen_norm[entry].u_gate.enable || configuration.u_gate_config.enable);
      assert (!configuration.gen_bias[entry].u_gate.enable || configuration.u_gate_config.enable);
    end
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_algo
    always_comb begin
      assert (!configuration.gen_algo[bit_index].u_gate_threshold.enable || configuration.u_gate_config.enable);
      assert (!configuration.gen_algo[bit_index].u_gate_prescale.enable || configuration.u_gate_config.enable);
    end
  end

  // Each unit gate can close and open
  always_comb begin
    cover (!column_enable);
    cover (column_enable && !rst && !issue_valid && !cfg_ce);
    cover (!configuration.u_gate_config.enable);
    cover (configuration.u_gate_command.enable);
  end

endmodule
