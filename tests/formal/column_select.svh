// Checks for the column with its accumulator select inverted at the fetch stage

`define SAME(name) assert (gold.name == mutant.name);
`define LATCH(gate) gate.gen_x1.u_icg.enable_latch

  always_comb begin
    // Functional mode. With scan_en high every gate opens, and the requantizer
    // then also takes an accumulator whose select was never loaded.
    assume (!scan_en);

    // Outputs in every step
    assert (gold_data == mutant_data);
    assert (gold_write == mutant_write);
    assert (gold_layer == mutant_layer);
    assert (gold_group == mutant_group);

    // Registers and gate latches that the mutation leaves alone
    `SAME(fetch_valid) `SAME(multiply_valid) `SAME(tree_valid) `SAME(accumulate_valid)
    `SAME(requant_finish) `SAME(result_write)
    `SAME(fetch_zero) `SAME(fetch_layer) `SAME(fetch_group) `SAME(fetch_first) `SAME(fetch_last) `SAME(fetch_select)
    `SAME(multiply_zero) `SAME(multiply_layer) `SAME(multiply_group) `SAME(multiply_first) `SAME(multiply_last)
    `SAME(tree_zero) `SAME(tree_layer) `SAME(tree_group) `SAME(tree_first) `SAME(tree_last)
    `SAME(chunk_sum) `SAME(accumulate_layer) `SAME(accumulate_group) `SAME(accumulate_first) `SAME(accumulate_last)
    `SAME(accumulate_bias) `SAME(accumulate_shift)
    `SAME(requant_offset) `SAME(requant_shift) `SAME(requant_layer) `SAME(requant_group)
    `SAME(rounded_sum) `SAME(result_shift) `SAME(result_layer) `SAME(result_group)
    `SAME(`LATCH(u_gate_fetch)) `SAME(`LATCH(u_gate_multiply)) `SAME(`LATCH(u_gate_tree))
    `SAME(`LATCH(u_gate_sum)) `SAME(`LATCH(u_gate_bias)) `SAME(`LATCH(u_gate_requant)) `SAME(`LATCH(u_gate_result))

    // Accumulators A and B trade places, with their gates
    assert (gold.accumulator_a == mutant.accumulator_b);
    assert (gold.accumulator_b == mutant.accumulator_a);
    assert (gold.`LATCH(u_gate_accumulator_a) == mutant.`LATCH(u_gate_accumulator_b));
    assert (gold.`LATCH(u_gate_accumulator_b) == mutant.`LATCH(u_gate_accumulator_a));

    // Each valid stage carries the inverted select
    if (gold.multiply_valid) assert (gold.multiply_select != mutant.multiply_select);
    if (gold.tree_valid) assert (gold.tree_select != mutant.tree_select);
    if (gold.accumulate_valid) assert (gold.accumulate_select != mutant.accumulate_select);
    if (gold.requant_finish) assert (gold.requant_select != mutant.requant_select);

    // A result of accumulator B comes out
    cover (gold.requant_finish && gold.requant_select);
    cover (gold_write && gold_group == 2'd1);
  end

  // Operand and product rows
  for (genvar i = 0; i < 8; i++) begin : gen_row
    always_comb begin
      `SAME(gen_row[i].weight) `SAME(gen_row[i].activation) `SAME(gen_row[i].product)
      `SAME(`LATCH(gen_row[i].u_gate_operand)) `SAME(`LATCH(gen_row[i].u_gate_product))
    end
  end
