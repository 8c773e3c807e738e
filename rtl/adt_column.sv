// Multiplier array column

module adt_column (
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
  input  logic [4:0]  shift_l3,
  input  logic        sram_access,
  output logic [7:0]  result_data,
  output logic        result_write,
  output logic [1:0]  result_layer,
  output logic [1:0]  result_group,
  output logic        clock_enable
);

  // Enable pipeline
  logic        fetch_valid;
  logic        multiply_valid;
  logic        tree_valid;
  logic        accumulate_valid;
  logic        requant_finish;

  logic [7:0]  fetch_zero;
  logic [1:0]  fetch_layer;
  logic [1:0]  fetch_group;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_select;

  logic [7:0]  multiply_zero;
  logic [1:0]  multiply_layer;
  logic [1:0]  multiply_group;
  logic        multiply_first;
  logic        multiply_last;
  logic        multiply_select;

  logic [7:0]  tree_zero;
  logic [1:0]  tree_layer;
  logic [1:0]  tree_group;
  logic        tree_first;
  logic        tree_last;
  logic        tree_select;

  logic [1:0]  accumulate_layer;
  logic [1:0]  accumulate_group;
  logic        accumulate_first;
  logic        accumulate_last;
  logic        accumulate_select;
  logic [15:0] accumulate_bias;
  logic [4:0]  accumulate_shift;

  logic [1:0]  requant_layer;
  logic [1:0]  requant_group;
  logic        requant_select;
  logic [23:0] requant_offset;
  logic [4:0]  requant_shift;

  logic [4:0]  result_shift;

  // Datapath
  logic signed [15:0] masked_product [8];
  logic signed [18:0] tree_sum;
  logic signed [18:0] chunk_sum;
  logic signed [23:0] accumulator_a;
  logic signed [23:0] accumulator_b;
  logic [15:0]        bias_word [6];
  logic [15:0]        selected_bias;
  logic [4:0]         selected_shift;
  logic [23:0]        layer_offset;
  logic signed [23:0] requant_accumulator;
  logic signed [23:0] rounded_sum;
  logic [7:0]         shifted_low;
  logic [23:0]        range_mask;
  logic               negative;
  logic               in_range;

  // Clock gates of the stage banks
  logic fetch_clk;
  logic multiply_clk;
  logic tree_clk;
  logic sum_clk;
  logic accumulator_a_clk;
  logic accumulator_b_clk;
  logic requant_clk;
  logic result_clk;
  logic accumulator_a_enable;
  logic accumulator_b_enable;
  logic bias_clk;
  logic bias_enable;
  logic requant_enable;

  // Move the valid bits down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      multiply_valid <= 1'b0;
      tree_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      requant_finish <= 1'b0;
      result_write <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      multiply_valid <= fetch_valid;
      tree_valid <= multiply_valid;
      accumulate_valid <= tree_valid;
      requant_finish <= requant_enable;
      result_write <= requant_finish;
    end
  end

  // Open the column's unit clock gate for a reset, an SRAM access or an issue in any stage
  assign clock_enable = rst | issue_valid | sram_access | fetch_valid | multiply_valid | tree_valid
                      | accumulate_valid | requant_finish | result_write;

  // Take the issue and its zero flags
  adt_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_zero <= chunk_zero;
    fetch_layer <= issue_layer;
    fetch_group <= issue_group;
    fetch_first <= issue_first;
    fetch_last <= issue_last;
    fetch_select <= issue_acc_sel;
  end

  // Carry the control to the multipliers
  adt_clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_zero <= fetch_zero;
    multiply_layer <= fetch_layer;
    multiply_group <= fetch_group;
    multiply_first <= fetch_first;
    multiply_last <= fetch_last;
    multiply_select <= fetch_select;
  end

  // Carry the control to the adder tree
  adt_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_zero <= multiply_zero;
    tree_layer <= multiply_layer;
    tree_group <= multiply_group;
    tree_first <= multiply_first;
    tree_last <= multiply_last;
    tree_select <= multiply_select;
  end

  // Rows of operands and products, held while the activation byte is zero
  for (genvar i = 0; i < 8; i++) begin : gen_row
    logic               operand_enable;
    logic               operand_clk;
    logic               product_enable;
    logic               product_clk;
    logic signed [7:0]  weight;
    logic signed [7:0]  activation;
    logic signed [15:0] product;

    assign operand_enable = fetch_valid & ~fetch_zero[i];
    assign product_enable = multiply_valid & ~multiply_zero[i];

    adt_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (operand_enable),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      weight <= sram_rdata[8*i +: 8];
      activation <= bcast_data[8*i +: 8];
    end

    adt_clock_gate u_gate_product (
      .clk         (clk),
      .enable      (product_enable),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product <= weight * activation;
    end

    // Drop the held product of a zero byte
    assign masked_product[i] = tree_zero[i] ? 16'sd0 : product;
  end

  // Add the chunk
  assign tree_sum = 19'(masked_product[0]) + 19'(masked_product[1])
                  + 19'(masked_product[2]) + 19'(masked_product[3])
                  + 19'(masked_product[4]) + 19'(masked_product[5])
                  + 19'(masked_product[6]) + 19'(masked_product[7]);

  adt_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    chunk_sum <= tree_sum;
    accumulate_layer <= tree_layer;
    accumulate_group <= tree_group;
    accumulate_first <= tree_first;
    accumulate_last <= tree_last;
    accumulate_select <= tree_select;
  end

  // Split the biases: 0 to 2 for layer 1, 3 and 4 for layer 2, 5 for layer 3
  for (genvar b = 0; b < 6; b++) begin : gen_bias
    assign bias_word[b] = bias[16*b +: 16];
  end

  // Pick the bias and shift of the neuron that the issue finishes
  always_comb begin
    if (tree_layer == 2'd1) begin
      selected_bias = bias_word[3'(tree_group)];
      selected_shift = shift_l1;
    end else if (tree_layer == 2'd2) begin
      selected_bias = bias_word[3'd3 + 3'(tree_group)];
      selected_shift = shift_l2;
    end else begin
      selected_bias = bias_word[5];
      selected_shift = shift_l3;
    end
  end

  assign bias_enable = tree_valid & tree_last;

  adt_clock_gate u_gate_bias (
    .clk         (clk),
    .enable      (bias_enable),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    accumulate_bias <= selected_bias;
    accumulate_shift <= selected_shift;
  end

  // Accumulators, A for layers 1 and 3 and group 0 of layer 2, B for group 1
  assign accumulator_a_enable = accumulate_valid & ~accumulate_select;
  assign accumulator_b_enable = accumulate_valid & accumulate_select;

  adt_clock_gate u_gate_accumulator_a (
    .clk         (clk),
    .enable      (accumulator_a_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_a_clk)
  );

  always_ff @(posedge accumulator_a_clk) begin
    if (accumulate_first) begin
      accumulator_a <= 24'(chunk_sum);
    end else begin
      accumulator_a <= accumulator_a + 24'(chunk_sum);
    end
  end

  adt_clock_gate u_gate_accumulator_b (
    .clk         (clk),
    .enable      (accumulator_b_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_b_clk)
  );

  always_ff @(posedge accumulator_b_clk) begin
    if (accumulate_first) begin
      accumulator_b <= 24'(chunk_sum);
    end else begin
      accumulator_b <= accumulator_b + 24'(chunk_sum);
    end
  end

  // Add bias and rounding term ahead of requantizer stage 1, which is then a single add.
  // Half of the shift step rounds half up, and a shift of 0 adds nothing.
  assign layer_offset = 24'($signed(accumulate_bias)) + ((24'd1 << accumulate_shift) >> 1);

  assign requant_enable = accumulate_valid & accumulate_last;

  adt_clock_gate u_gate_requant (
    .clk         (clk),
    .enable      (requant_enable),
    .test_enable (scan_en),
    .gated_clk   (requant_clk)
  );

  always_ff @(posedge requant_clk) begin
    requant_offset <= layer_offset;
    requant_shift <= accumulate_shift;
    requant_layer <= accumulate_layer;
    requant_group <= accumulate_group;
    requant_select <= accumulate_select;
  end

  // Requantizer stage 1
  assign requant_accumulator = requant_select ? accumulator_b : accumulator_a;

  adt_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (requant_finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rounded_sum <= requant_accumulator + requant_offset;
    result_shift <= requant_shift;
    result_layer <= requant_layer;
    result_group <= requant_group;
  end

  // Requantizer stage 2: shift, ReLU on layers 1 and 2, saturation
  assign shifted_low = 8'(rounded_sum >>> result_shift);
  assign negative = rounded_sum[23];

  // Find overflow on the unshifted sum, in parallel with the shifter
  assign range_mask = 24'hffffff << (6'(result_shift) + 6'd7);
  assign in_range = ((rounded_sum ^ {24{negative}}) & range_mask) == 24'd0;

  always_comb begin
    if (negative && result_layer != 2'd3) begin
      result_data = 8'd0;
    end else if (in_range) begin
      result_data = shifted_low;
    end else begin
      result_data = {negative, {7{~negative}}};
    end
  end

endmodule
