// Activation buffers and broadcast

module adt_activation (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [1:0]   issue_layer,
  input  logic [2:0]   issue_chunk,
  input  logic [383:0] features,
  input  logic         result_write,
  input  logic [1:0]   result_layer,
  input  logic [1:0]   result_group,
  input  logic [63:0]  result_data,
  output logic [7:0]   chunk_zero,
  output logic [63:0]  bcast_data
);

  logic [63:0] feature_chunk [6];
  logic [63:0] hidden1 [3];
  logic [63:0] hidden2 [2];
  logic [63:0] chunk_data;
  logic [1:0]  hidden1_chunk;
  logic        hidden2_chunk;
  logic        broadcast_clk;

  // Split the feature buffer into chunks
  for (genvar c = 0; c < 6; c++) begin : gen_feature
    assign feature_chunk[c] = features[64*c +: 64];
  end

  // Select the chunk of the issue
  assign hidden1_chunk = issue_chunk[1:0];
  assign hidden2_chunk = issue_chunk[0];

  always_comb begin
    if (issue_layer == 2'd1) begin
      chunk_data = feature_chunk[issue_chunk];
    end else if (issue_layer == 2'd2) begin
      chunk_data = hidden1[hidden1_chunk];
    end else begin
      chunk_data = hidden2[hidden2_chunk];
    end
  end

  // Flag zero bytes for the row gates of every column
  for (genvar i = 0; i < 8; i++) begin : gen_zero
    assign chunk_zero[i] = chunk_data[8*i +: 8] == 8'd0;
  end

  // Broadcast register
  adt_clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bcast_data <= chunk_data;
  end

  // H1 banks, one for each layer-1 group
  for (genvar g = 0; g < 3; g++) begin : gen_hidden1
    logic        bank_enable;
    logic        bank_clk;
    logic [63:0] bank;

    assign bank_enable = result_write & (result_layer == 2'd1) & (result_group == g);

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= result_data;
    end

    assign hidden1[g] = bank;
  end

  // H2 banks, one for each layer-2 group
  for (genvar g = 0; g < 2; g++) begin : gen_hidden2
    logic        bank_enable;
    logic        bank_clk;
    logic [63:0] bank;

    assign bank_enable = result_write & (result_layer == 2'd2) & (result_group == g);

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= result_data;
    end

    assign hidden2[g] = bank;
  end

endmodule
