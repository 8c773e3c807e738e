// Bias register 30 with its clock gate on the falling edge

module bias_clock (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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

  localparam int ENTRY = 30;
  localparam int BIAS_AT = 96 * (ENTRY % 8) + 16 * (ENTRY / 8);

  typedef struct packed {
    logic         ack;
    logic [63:0]  result_data;
    logic [2:0]   result_status;
    logic         run;
    logic [2:0]   model_slot;
    logic [11:0]  crossing_offset;
    logic [4:0]   shift_l1;
    logic [4:0]   shift_l2;
    logic [4:0]   shift_l3;
    logic [623:0] norm_offset;
    logic [191:0] norm_shift;
    logic [767:0] bias;
    logic [143:0] threshold;
    logic [127:0] prescale;
    logic [7:0]   prescale_clear;
    logic [7:0]   cfg_ce;
    logic         cfg_we;
    logic [7:0]   cfg_addr;
    logic [63:0]  cfg_wdata;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  adt_config gold (
    .clk, .rst, .scan_en, .request, .hold_word, .drained, .capturing, .started, .crossing, .strobe_misaligned,
    .strobe_missing, .orbit_error, .beat_error, .events_dropped, .sram_rdata,
    .ack (gold_out.ack), .result_data (gold_out.result_data), .result_status (gold_out.result_status),
    .run (gold_out.run), .model_slot (gold_out.model_slot), .crossing_offset (gold_out.crossing_offset),
    .shift_l1 (gold_out.shift_l1), .shift_l2 (gold_out.shift_l2), .shift_l3 (gold_out.shift_l3),
    .norm_offset (gold_out.norm_offset), .norm_shift (gold_out.norm_shift), .bias (gold_out.bias),
    .threshold (gold_out.threshold), .prescale (gold_out.prescale), .prescale_clear (gold_out.prescale_clear),
    .cfg_ce (gold_out.cfg_ce), .cfg_we (gold_out.cfg_we), .cfg_addr (gold_out.cfg_addr),
    .cfg_wdata (gold_out.cfg_wdata)
  );

  adt_config_mutant mutant (
    .clk, .rst, .scan_en, .request, .hold_word, .drained, .capturing, .started, .crossing, .strobe_misaligned,
    .strobe_missing, .orbit_error, .beat_error, .events_dropped, .sram_rdata,
    .ack (mutant_out.ack), .result_data (mutant_out.result_data), .result_status (mutant_out.result_status),
    .run (mutant_out.run), .model_slot (mutant_out.model_slot), .crossing_offset (mutant_out.crossing_offset),
    .shift_l1 (mutant_out.shift_l1), .shift_l2 (mutant_out.shift_l2), .shift_l3 (mutant_out.shift_l3),
    .norm_offset (mutant_out.norm_offset), .norm_shift (mutant_out.norm_shift), .bias (mutant_out.bias),
    .threshold (mutant_out.threshold), .prescale (mutant_out.prescale), .prescale_clear (mutant_out.prescale_clear),
    .cfg_ce (mutant_out.cfg_ce), .cfg_we (mutant_out.cfg_we), .cfg_addr (mutant_out.cfg_addr),
    .cfg_wdata (mutant_out.cfg_wdata)
  );

  // Inputs from flops on clk, all but the request and the held word from ring_clk
  clock_rules u_rules (
    .clk,
    .inputs (1024'({rst, scan_en, drained, capturing, started, crossing, strobe_misaligned, strobe_missing,
                    orbit_error, beat_error, events_dropped, sram_rdata}))
  );

  // Bias 30 as the next rising edge samples it
  cycle_lead u_lead (
    .clk,
    .rst,
    .gold   (64'(gold_out.bias[BIAS_AT +: 16])),
    .mutant (64'(mutant_out.bias[BIAS_AT +: 16]))
  );

`define SAME(name) assert (gold.name == mutant.name);
`define LATCH(gate) gate.gen_x1.u_icg.enable_latch
`define UNIT_LATCH u_gate_config.gen_x2.u_icg.u_gate.enable_latch

  logic [1:0]  reset_history;
  logic [15:0] bias_next;
  outputs_t    gold_masked;
  outputs_t    mutant_masked;

  // Core reset in the last two cycles
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
  end

  always_comb begin
    // Functional mode
    assume (!scan_en);

    // The core reset lasts at least 8 cycles. Assume only 2, which the mutant
    // needs when the reset finds the unit gate shut.
    if (reset_history == 2'b01) assume (rst);

    // Outputs in every step, bias 30 aside
    gold_masked = gold_out;
    mutant_masked = mutant_out;
    gold_masked.bias[BIAS_AT +: 16] = '0;
    mutant_masked.bias[BIAS_AT +: 16] = '0;
    assert (gold_masked == mutant_masked);

    // Command state and registers that the mutation leaves alone
    `SAME(u_request_sync.first_stage) `SAME(u_request_sync.sync_out)
    `SAME(step_decode) `SAME(step_access) `SAME(step_settle) `SAME(step_readback) `SAME(ack)
    `SAME(command) `SAME(address) `SAME(write_data)
    `SAME(run) `SAME(model_slot) `SAME(crossing_offset) `SAME(shift_l1) `SAME(shift_l2) `SAME(shift_l3)
    `SAME(sticky) `SAME(cfg_ce) `SAME(prescale_clear) `SAME(result_status) `SAME(result_data)
    `SAME(`LATCH(u_gate_command)) `SAME(`LATCH(u_gate_slot)) `SAME(`LATCH(u_gate_offset))
    `SAME(`LATCH(u_gate_shifts)) `SAME(`LATCH(u_gate_strobe)) `SAME(`LATCH(u_gate_decode))
    `SAME(`LATCH(u_gate_result)) `SAME(`UNIT_LATCH)

    // Write and read of bias 30, reset with the unit gate shut
    cover (gold.write_ok && gold.at_bias && gold.index == 6'(ENTRY) && !rst);
    cover (gold.step_access && gold.is_read && gold.at_bias && gold.index == 6'(ENTRY));
    cover (clk && rst && !reset_history[0] && !gold.`UNIT_LATCH && gold.gen_bias[ENTRY].value != '0);

    // Only a read uses the table value
    if (gold.step_access && gold.is_read) `SAME(table_read)

    // Bias 30 loads on the falling edge after a high phase with the unit gate
    // open, with the enable of that phase. While clk is low the mutant already
    // holds what the original takes at the next rising edge. A reset that finds
    // the unit gate shut is the exception: the mutant keeps its value for that
    // cycle and takes the reset value on the next falling edge.
    bias_next = gold.gen_bias[ENTRY].bias_enable ? (gold.rst ? 16'd0 : gold.write_data[15:0])
                                                 : gold.gen_bias[ENTRY].value;
    if (clk) begin
      assert (!gold.step_decode || gold.`UNIT_LATCH);
      assert (mutant.gen_bias[ENTRY].value == gold.gen_bias[ENTRY].value
              || (rst && reset_history[0] && gold.`UNIT_LATCH && gold.gen_bias[ENTRY].value == '0));
    end else begin
      assert (mutant.gen_bias[ENTRY].value == bias_next
              || (rst && !reset_history[0] && mutant.gen_bias[ENTRY].value == gold.gen_bias[ENTRY].value));
    end

    // Both at the reset value from the second reset cycle
    if (!clk && rst && reset_history[0]) begin
      assert (gold_out.bias[BIAS_AT +: 16] == '0);
      assert (mutant_out.bias[BIAS_AT +: 16] == '0);
    end
  end

  for (genvar feature = 0; feature < 48; feature++) begin : gen_norm
    always_comb begin
      `SAME(gen_norm[feature].offset) `SAME(gen_norm[feature].shift) `SAME(`LATCH(gen_norm[feature].u_gate))
    end
  end

  for (genvar entry = 0; entry < 48; entry++) begin : gen_bias
    if (entry != ENTRY) begin : gen_same
      always_comb begin
        `SAME(gen_bias[entry].value) `SAME(`LATCH(gen_bias[entry].u_gate))
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_algo
    always_comb begin
      `SAME(gen_algo[bit_index].threshold_value) `SAME(gen_algo[bit_index].prescale_value)
      `SAME(`LATCH(gen_algo[bit_index].u_gate_threshold)) `SAME(`LATCH(gen_algo[bit_index].u_gate_prescale))
    end
  end

endmodule
