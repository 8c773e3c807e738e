// Object normalizer and feature buffer

module adt_normalizer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [115:0] beat_data,
  input  logic [1:0]   beat_index,
  input  logic [1:0]   check_bank,
  input  logic [3:0]   feature_write,
  input  logic [3:0]   feature_clear,
  input  logic [623:0] norm_offset,
  input  logic [191:0] norm_shift,
  output logic [383:0] features
);

  logic        stage_clk;
  logic [95:0] normalized;

  // Clamp to the INT8 range
  function automatic logic [7:0] saturate(input logic signed [13:0] value);
    logic [7:0] result;
    if (value > 14'sd127) begin
      result = 8'h7f;
    end else if (value < -14'sd128) begin
      result = 8'h80;
    end else begin
      result = value[7:0];
    end
    return result;
  endfunction

  // Stage 1 takes every valid beat
  adt_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Twelve lanes: slot s, field t (pT, eta, phi) of the beat
  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    logic [28:0] object;
    logic        absent;

    assign object = beat_data[29*slot +: 29];

    always_ff @(posedge stage_clk) begin
      absent <= object[11:0] == 12'd0;
    end

    for (genvar field = 0; field < 3; field++) begin : gen_field
      localparam int Lane = 3 * slot + field;

      logic signed [13:0] value;
      logic [12:0]        offset;
      logic signed [13:0] difference;
      logic [3:0]         shift;
      logic signed [13:0] shifted;

      // Widen the field to a signed 14-bit value
      if (field == 0) begin : gen_pt
        assign value = {2'b00, object[11:0]};
      end else if (field == 1) begin : gen_eta
        assign value = {{5{object[20]}}, object[20:12]};
      end else begin : gen_phi
        assign value = {6'd0, object[28:21]};
      end

      // Stage 1: subtract the offset of this beat's feature
      assign offset = norm_offset[13*(12*beat_index+Lane) +: 13];

      always_ff @(posedge stage_clk) begin
        difference <= value - {offset[12], offset};
      end

      // Stage 2: shift and saturate, zero for an absent object
      assign shift = norm_shift[4*(12*check_bank+Lane) +: 4];
      assign shifted = difference >>> shift;
      assign normalized[8*Lane +: 8] = absent ? 8'd0 : saturate(shifted);
    end
  end

  // Feature buffer, one bank per beat
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic        bank_enable;
    logic        bank_clk;
    logic [95:0] stored;

    assign bank_enable = feature_write[bank] || feature_clear[bank];

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored <= feature_clear[bank] ? 96'd0 : normalized;
    end

    assign features[96*bank +: 96] = stored;
  end

endmodule
