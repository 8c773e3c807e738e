// Anomaly score and east outputs

module adt_score (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         result_write,
  input  logic [1:0]   result_layer,
  input  logic [63:0]  result_data,
  input  logic         score_valid,
  input  logic         score_filled,
  input  logic [11:0]  score_crossing,
  input  logic [143:0] threshold,
  input  logic [127:0] prescale,
  input  logic [7:0]   prescale_clear,
  output logic         east_valid,
  output logic [7:0]   east_algo,
  output logic [17:0]  east_score,
  output logic [11:0]  east_crossing
);

  logic         latent_load;
  logic         latent_clk;
  logic         square_clk;
  logic         sum_clk;
  logic         compare_clk;
  logic         east_clk;
  logic [63:0]  latent;
  logic         latent_ready;
  logic         squares_ready;
  logic         score_ready;
  logic [119:0] squares;
  logic [17:0]  square_sum;
  logic [17:0]  score;
  logic [7:0]   passed;
  logic [7:0]   algo_bits;

  // Enable pipeline of the score stages
  assign latent_load = result_write && result_layer == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      latent_ready <= 1'b0;
      squares_ready <= 1'b0;
      score_ready <= 1'b0;
    end else begin
      latent_ready <= latent_load;
      squares_ready <= latent_ready;
      score_ready <= squares_ready;
    end
  end

  // Latent means
  adt_clock_gate u_gate_latent (
    .clk         (clk),
    .enable      (latent_load),
    .test_enable (scan_en),
    .gated_clk   (latent_clk)
  );

  always_ff @(posedge latent_clk) begin
    latent <= result_data;
  end

  // Squares
  adt_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (latent_ready),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  for (genvar mean = 0; mean < 8; mean++) begin : gen_square
    logic signed [7:0] value;
    logic [14:0]       square;

    // Keep 15 bits: the largest square, of -128, is 16384
    assign value = latent[8*mean +: 8];

    always_ff @(posedge square_clk) begin
      square <= 15'(value * value);
    end

    assign squares[15*mean +: 15] = square;
  end

  // Sum of the squares
  always_comb begin
    square_sum = 18'd0;
    for (int mean = 0; mean < 8; mean++) begin
      square_sum = square_sum + 18'(squares[15*mean +: 15]);
    end
  end

  adt_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (squares_ready),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    score <= square_sum;
  end

  // Threshold comparisons
  adt_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (score_ready),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int index = 0; index < 8; index++) begin
      passed[index] <= score > threshold[18*index +: 18];
    end
  end

  // Prescale counters, moved only by filled events that pass
  for (genvar index = 0; index < 8; index++) begin : gen_prescale
    logic [15:0] limit;
    logic [15:0] count;
    logic        count_enable;
    logic        at_limit;
    logic        gate_enable;
    logic        count_clk;

    assign limit = prescale[16*index +: 16];
    assign count_enable = score_valid && score_filled && passed[index] && limit != 16'd0;
    assign at_limit = count == limit - 16'd1;
    assign algo_bits[index] = count_enable && at_limit;
    assign gate_enable = rst || prescale_clear[index] || count_enable;

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || prescale_clear[index] || at_limit) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end
  end

  // East output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= score_valid;
    end
  end

  adt_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (rst | score_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    if (rst) begin
      east_algo <= 8'd0;
      east_score <= 18'd0;
      east_crossing <= 12'd0;
    end else begin
      east_algo <= algo_bits;
      east_score <= score_filled ? score : 18'd0;
      east_crossing <= score_crossing;
    end
  end

endmodule
