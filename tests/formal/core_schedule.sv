// Issue schedule of the original core: accumulators and buffers are
// written before they are read

module core_schedule (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         strobe,
  input  logic         filled,
  input  logic         orbit,
  input  logic         run,
  input  logic [2:0]   model_slot,
  input  logic [11:0]  crossing_offset,
  input  logic [7:0]   chunk_zero,
  input  logic [63:0]  bcast_data,
  input  logic [63:0]  sram_rdata,
  input  logic [95:0]  bias,
  input  logic [4:0]   shift_l1,
  input  logic [4:0]   shift_l2,
  input  logic [4:0]   shift_l3,
  input  logic [63:0]  result_data,
  input  logic [143:0] threshold,
  input  logic [127:0] prescale,
  input  logic [7:0]   prescale_clear
);

  logic        issue_valid;
  logic [1:0]  issue_layer;
  logic [1:0]  issue_group;
  logic [2:0]  issue_chunk;
  logic        issue_first;
  logic        issue_last;
  logic        issue_acc_sel;
  logic [7:0]  issue_addr;
  logic [4:0]  frame_cycle;
  logic        event_open;
  logic        event_filled;
  logic        wrap_frame;
  logic        score_valid;
  logic        score_filled;
  logic [11:0] score_crossing;
  logic [11:0] crossing;
  logic        started;
  logic        drained;
  logic        strobe_misaligned;
  logic        strobe_missing;
  logic        orbit_error;
  logic        events_dropped;
  logic [7:0]  column_data;
  logic        column_write;
  logic [1:0]  column_layer;
  logic [1:0]  column_group;
  logic        east_valid;
  logic [7:0]  east_algo;
  logic [17:0] east_score;
  logic [11:0] east_crossing;

  adt_sequencer u_sequencer (
    .clk, .rst, .scan_en, .strobe, .filled, .orbit, .run, .model_slot, .crossing_offset,
    .issue_valid, .issue_layer, .issue_group, .issue_chunk, .issue_first, .issue_last, .issue_acc_sel, .issue_addr,
    .frame_cycle, .event_open, .event_filled, .wrap_frame, .score_valid, .score_filled, .score_crossing, .crossing,
    .started, .drained, .strobe_misaligned, .strobe_missing, .orbit_error, .events_dropped
  );

  // Column 0, whose result strobe writes the buffers
  adt_column u_column (
    .clk, .rst, .scan_en, .issue_valid, .issue_layer, .issue_group, .issue_first, .issue_last, .issue_acc_sel,
    .chunk_zero, .bcast_data, .sram_rdata, .bias, .shift_l1, .shift_l2, .shift_l3,
    .result_data (column_data), .result_write (column_write), .result_layer (column_layer),
    .result_group (column_group)
  );

  adt_score u_score (
    .clk, .rst, .scan_en, .result_write (column_write), .result_layer (column_layer), .result_data,
    .score_valid, .score_filled, .score_crossing, .threshold, .prescale, .prescale_clear,
    .east_valid, .east_algo, .east_score, .east_crossing
  );

  // Inputs from flops on clk
  clock_rules u_rules (
    .clk,
    .inputs (1024'({rst, scan_en, strobe, filled, orbit, run, model_slot, crossing_offset}))
  );

  // Observers, cleared by a reset
  logic [3:0] since_reset;
  logic [1:0] first_issued;
  logic       suspect_accumulate;
  logic       suspect_requant;
  logic       suspect_result;
  logic [2:0] clean_hidden1;
  logic [1:0] clean_hidden2;
  logic       clean_latent;
  logic       clean_squares;
  logic       clean_score;
  logic       clean_passed;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= '0;
      first_issued <= '0;
      suspect_accumulate <= 1'b0;
      suspect_requant <= 1'b0;
      suspect_result <= 1'b0;
      clean_hidden1 <= '0;
      clean_hidden2 <= '0;
      clean_latent <= 1'b0;
      clean_squares <= 1'b0;
      clean_score <= 1'b0;
      clean_passed <= 1'b0;
    end else begin
      if (since_reset != 4'hF) since_reset <= since_reset + 4'd1;
      if (issue_valid && issue_first) first_issued[issue_acc_sel] <= 1'b1;

      // A result whose adder tree stage fell in a drained cycle, when a
      // parameter write may change its bias register
      suspect_accumulate <= drained && u_column.tree_valid && u_column.tree_last;
      suspect_requant <= suspect_accumulate;
      suspect_result <= suspect_requant;

      if (column_write && column_layer == 2'd1) clean_hidden1[column_group] <= !suspect_result;
      if (column_write && column_layer == 2'd2) clean_hidden2[column_group[0]] <= !suspect_result;
      if (u_score.latent_load) clean_latent <= !suspect_result;
      if (u_score.latent_ready) clean_squares <= clean_latent;
      if (u_score.squares_ready) clean_score <= clean_squares;
      if (u_score.score_ready) clean_passed <= clean_score;
    end
  end

  always_comb begin
    // Functional mode
    assume (!scan_en);

    // Each later chunk follows a first chunk of its accumulator
    if (issue_valid && !issue_first && !rst) assert (first_issued[issue_acc_sel]);

    // No result in the first cycles after a reset
    if (column_write) assert (since_reset >= 4'd8);

    // Buffers read by an issue hold a clean result written since the reset
    if (issue_valid && !rst && issue_layer == 2'd2) begin
      assert (issue_chunk < 3'd3);
      assert (clean_hidden1[issue_chunk[1:0]]);
    end
    if (issue_valid && !rst && issue_layer == 2'd3) assert (clean_hidden2[issue_chunk[0]]);

    // A filled event's score and comparisons come from clean latent means
    if (score_valid && score_filled && !rst) assert (clean_score && clean_passed);

    // Reads, writes and a result that a bias write may change, all reachable
    cover (issue_valid && !rst && issue_layer == 2'd2 && issue_chunk == 3'd2);
    cover (issue_valid && !rst && issue_layer == 2'd3 && issue_chunk == 3'd1);
    cover (u_score.latent_load);
    cover (score_valid && score_filled && !rst);
    cover (column_write && suspect_result);
  end

endmodule
