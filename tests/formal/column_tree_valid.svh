// Checks for the column whose tree_valid resets to 1

  // Every input comes from a flop on clk
  clock_rules u_rules (
    .clk,
    .inputs (1024'({rst, scan_en, issue_valid, issue_layer, issue_group, issue_first, issue_last, issue_acc_sel,
                    chunk_zero, bcast_data, sram_rdata, bias, shift_l1, shift_l2, shift_l3}))
  );

  // Observers, cleared by a reset: cycles since it, and the accumulators that a
  // first chunk has reached at each stage
  logic [3:0] since_reset;
  logic [1:0] first_issued;
  logic [1:0] first_fetched;
  logic [1:0] first_multiplied;
  logic [1:0] first_summed;
  logic [1:0] first_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= '0;
      first_issued <= '0;
      first_fetched <= '0;
      first_multiplied <= '0;
      first_summed <= '0;
      first_loaded <= '0;
    end else begin
      if (since_reset != 4'hF) since_reset <= since_reset + 4'd1;
      if (issue_valid && issue_first) first_issued[issue_acc_sel] <= 1'b1;
      if (gold.fetch_valid && gold.fetch_first) first_fetched[gold.fetch_select] <= 1'b1;
      if (gold.multiply_valid && gold.multiply_first) first_multiplied[gold.multiply_select] <= 1'b1;
      if (gold.tree_valid && gold.tree_first) first_summed[gold.tree_select] <= 1'b1;
      if (gold.accumulate_valid && gold.accumulate_first) first_loaded[gold.accumulate_select] <= 1'b1;
    end
  end

`define SAME(name) assert (gold.name == mutant.name);

  always_comb begin
    // Functional mode
    assume (!scan_en);

    // The sequencer starts each accumulator with a first chunk after a reset
    // (proved by core_schedule)
    if (issue_valid && !issue_first && !rst) assume (first_issued[issue_acc_sel]);

    // Every result of the original comes out of the mutant alike
    if (gold_write) begin
      assert (mutant_write);
      assert (gold_data == mutant_data);
      assert (gold_layer == mutant_layer);
      assert (gold_group == mutant_group);
    end

    // The mutant writes one more result only in the fourth cycle after a reset
    if (mutant_write && !gold_write) assert (since_reset == 4'd3);
    cover (mutant_write && !gold_write);
    cover (gold_write && mutant_write);

    // Stages ahead of the adder tree
    `SAME(fetch_valid) `SAME(multiply_valid)
    `SAME(fetch_zero) `SAME(fetch_layer) `SAME(fetch_group) `SAME(fetch_first) `SAME(fetch_last) `SAME(fetch_select)
    `SAME(multiply_zero) `SAME(multiply_layer) `SAME(multiply_group) `SAME(multiply_first) `SAME(multiply_last)
    `SAME(multiply_select)
    `SAME(tree_zero) `SAME(tree_layer) `SAME(tree_group) `SAME(tree_first) `SAME(tree_last) `SAME(tree_select)

    // The adder tree stage differs only after a reset edge, where the mutant holds it valid
    if (!(since_reset == 4'd0 && gold.tree_valid == 1'b0)) `SAME(tree_valid)

    // Later stages agree wherever the original holds a valid chunk
    if (gold.accumulate_valid) begin
      assert (mutant.accumulate_valid);
      `SAME(chunk_sum) `SAME(accumulate_layer) `SAME(accumulate_group) `SAME(accumulate_first)
      `SAME(accumulate_last) `SAME(accumulate_select)
      if (gold.accumulate_last) begin
        `SAME(accumulate_bias) `SAME(accumulate_shift)
      end
    end
    if (mutant.accumulate_valid && !gold.accumulate_valid) assert (since_reset == 4'd1);
    if (gold.requant_finish) begin
      assert (mutant.requant_finish);
      `SAME(requant_offset) `SAME(requant_shift) `SAME(requant_layer) `SAME(requant_group) `SAME(requant_select)
      assert (first_loaded[gold.requant_select]);
    end
    if (mutant.requant_finish && !gold.requant_finish) assert (since_reset == 4'd2);
    if (gold.result_write) begin
      `SAME(rounded_sum) `SAME(result_shift) `SAME(result_layer) `SAME(result_group)
    end

    // An accumulator agrees once a first chunk has loaded it after the reset
    if (first_loaded[0]) `SAME(accumulator_a)
    if (first_loaded[1]) `SAME(accumulator_b)

    // First chunks reach each stage in issue order
    if (gold.fetch_valid && !gold.fetch_first) assert (first_fetched[gold.fetch_select] || first_issued[gold.fetch_select]);
    if (gold.multiply_valid && !gold.multiply_first) assert (first_multiplied[gold.multiply_select]);
    if (gold.tree_valid && !gold.tree_first) assert (first_summed[gold.tree_select]);
    if (gold.accumulate_valid && !gold.accumulate_first) assert (first_loaded[gold.accumulate_select]);
    assert ((first_fetched & ~first_issued) == 2'b00);
    assert ((first_multiplied & ~first_fetched) == 2'b00);
    assert ((first_summed & ~first_multiplied) == 2'b00);
    assert ((first_loaded & ~first_summed) == 2'b00);
  end

  // A first chunk that one stage has seen and the next not yet is in between
  for (genvar select = 0; select < 2; select++) begin : gen_select
    always_comb begin
      if (first_issued[select] && !first_fetched[select])
        assert (gold.fetch_valid && gold.fetch_first && gold.fetch_select == select);
      if (first_fetched[select] && !first_multiplied[select])
        assert (gold.multiply_valid && gold.multiply_first && gold.multiply_select == select);
      if (first_multiplied[select] && !first_summed[select])
        assert (gold.tree_valid && gold.tree_first && gold.tree_select == select);
      if (first_summed[select] && !first_loaded[select])
        assert (gold.accumulate_valid && gold.accumulate_first && gold.accumulate_select == select);
    end
  end

  // Operand and product rows
  for (genvar i = 0; i < 8; i++) begin : gen_row
    always_comb begin
      `SAME(gen_row[i].weight) `SAME(gen_row[i].activation) `SAME(gen_row[i].product)
    end
  end
