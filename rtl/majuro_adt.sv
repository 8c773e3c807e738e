// Majuro-ADT trigger engine

module majuro_adt #(
  parameter int COLUMNS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         west_strobe,
  input  logic         west_filled,
  input  logic         west_orbit,
  input  logic         west_valid,
  input  logic [127:0] west_data,
  output logic         east_valid,
  output logic [7:0]   east_algo,
  output logic [17:0]  east_score,
  output logic [11:0]  east_crossing,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The schedule, the address map and the SRAM count are fixed for eight columns
  if (COLUMNS != 8) begin : gen_columns_check
    $error("majuro_adt supports COLUMNS = 8 only");
  end

  // Resets
  logic rst;
  logic ring_rst;

  // West capture and normalizer
  logic         strobe;
  logic         filled;
  logic         orbit;
  logic         beat_valid;
  logic [115:0] beat_data;
  logic [1:0]   beat_index;
  logic [1:0]   check_bank;
  logic [3:0]   feature_write;
  logic [3:0]   feature_clear;
  logic         beat_error;
  logic [383:0] features;

  // Sequencer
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

  // Array
  logic [7:0]           chunk_zero;
  logic [63:0]          bcast_data;
  logic [8*COLUMNS-1:0] result_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS-1:0]      column_write;
  logic [COLUMNS-1:0][1:0] column_layer;
  logic [COLUMNS-1:0][1:0] column_group;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 result_write;
  logic [1:0]           result_layer;
  logic [1:0]           result_group;

  // Ring and configuration
  logic                  request;
  logic [81:0]           hold_word;
  logic                  ack;
  logic [63:0]           command_result;
  logic [2:0]            command_status;
  logic                  run;
  logic [2:0]            model_slot;
  logic [11:0]           crossing_offset;
  logic [4:0]            shift_l1;
  logic [4:0]            shift_l2;
  logic [4:0]            shift_l3;
  logic [623:0]          norm_offset;
  logic [191:0]          norm_shift;
  logic [96*COLUMNS-1:0] bias;
  logic [143:0]          threshold;
  logic [127:0]          prescale;
  logic [7:0]            prescale_clear;
  logic [COLUMNS-1:0]    cfg_ce;
  logic                  cfg_we;
  logic [7:0]            cfg_addr;
  logic [63:0]           cfg_wdata;
  logic [64*COLUMNS-1:0] sram_rdata;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Reset synchronizers
  adt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  adt_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // West edge
  adt_west_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .west_strobe   (west_strobe),
    .west_filled   (west_filled),
    .west_orbit    (west_orbit),
    .west_valid    (west_valid),
    .west_data     (west_data),
    .frame_cycle   (frame_cycle),
    .event_open    (event_open),
    .event_filled  (event_filled),
    .wrap_frame    (wrap_frame),
    .strobe        (strobe),
    .filled        (filled),
    .orbit         (orbit),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .check_bank    (check_bank),
    .feature_write (feature_write),
    .feature_clear (feature_clear),
    .beat_error    (beat_error)
  );

  adt_normalizer u_normalizer (
    .clk           (clk),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .check_bank    (check_bank),
    .feature_write (feature_write),
    .feature_clear (feature_clear),
    .norm_offset   (norm_offset),
    .norm_shift    (norm_shift),
    .features      (features)
  );

  // Frame control and issue schedule
  adt_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .strobe            (strobe),
    .filled            (filled),
    .orbit             (orbit),
    .run               (run),
    .model_slot        (model_slot),
    .crossing_offset   (crossing_offset),
    .issue_valid       (issue_valid),
    .issue_layer       (issue_layer),
    .issue_group       (issue_group),
    .issue_chunk       (issue_chunk),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_acc_sel     (issue_acc_sel),
    .issue_addr        (issue_addr),
    .frame_cycle       (frame_cycle),
    .event_open        (event_open),
    .event_filled      (event_filled),
    .wrap_frame        (wrap_frame),
    .score_valid       (score_valid),
    .score_filled      (score_filled),
    .score_crossing    (score_crossing),
    .crossing          (crossing),
    .started           (started),
    .drained           (drained),
    .strobe_misaligned (strobe_misaligned),
    .strobe_missing    (strobe_missing),
    .orbit_error       (orbit_error),
    .events_dropped    (events_dropped)
  );

  // Activation buffers and broadcast register
  adt_activation u_activation (
    .clk          (clk),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_layer  (issue_layer),
    .issue_chunk  (issue_chunk),
    .features     (features),
    .result_write (result_write),
    .result_layer (result_layer),
    .result_group (result_group),
    .result_data  (result_data),
    .chunk_zero   (chunk_zero),
    .bcast_data   (bcast_data)
  );

  // Columns, each with its weight SRAM
  for (genvar j = 0; j < COLUMNS; j++) begin : gen_column
    logic [63:0] column_rdata;
    logic        column_enable;
    logic        column_clk;

    // Stop the column's tree while it holds no issue and no SRAM access
    adt_clock_gate #(
      .DRIVE (2)
    ) u_gate_column (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    adt_weight_ram u_weight_ram (
      .clk        (column_clk),
      .scan_en    (scan_en),
      .array_ce   (issue_valid),
      .array_addr (issue_addr),
      .cfg_ce     (cfg_ce[j]),
      .cfg_we     (cfg_we),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .rdata      (column_rdata)
    );

    adt_column u_column (
      .clk           (column_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_layer   (issue_layer),
      .issue_group   (issue_group),
      .issue_first   (issue_first),
      .issue_last    (issue_last),
      .issue_acc_sel (issue_acc_sel),
      .chunk_zero    (chunk_zero),
      .bcast_data    (bcast_data),
      .sram_rdata    (column_rdata),
      .bias          (bias[96*j +: 96]),
      .shift_l1      (shift_l1),
      .shift_l2      (shift_l2),
      .shift_l3      (shift_l3),
      .sram_access   (cfg_ce[j]),
      .result_data   (result_data[8*j +: 8]),
      .result_write  (column_write[j]),
      .result_layer  (column_layer[j]),
      .result_group  (column_group[j]),
      .clock_enable  (column_enable)
    );

    assign sram_rdata[64*j +: 64] = column_rdata;
  end

  // Every column carries the same result control, and column 0 drives the buffers
  assign result_write = column_write[0];
  assign result_layer = column_layer[0];
  assign result_group = column_group[0];

  // Score and east edge
  adt_score u_score (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .result_write   (result_write),
    .result_layer   (result_layer),
    .result_data    (result_data),
    .score_valid    (score_valid),
    .score_filled   (score_filled),
    .score_crossing (score_crossing),
    .threshold      (threshold),
    .prescale       (prescale),
    .prescale_clear (prescale_clear),
    .east_valid     (east_valid),
    .east_algo      (east_algo),
    .east_score     (east_score),
    .east_crossing  (east_crossing)
  );

  // Ring node on ring_clk
  adt_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .scan_en       (scan_en),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .request       (request),
    .hold_word     (hold_word),
    .ack           (ack),
    .result_data   (command_result),
    .result_status (command_status),
    .core_reset    (rst)
  );

  // Configuration on clk
  adt_config u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request           (request),
    .hold_word         (hold_word),
    .ack               (ack),
    .result_data       (command_result),
    .result_status     (command_status),
    .drained           (drained),
    .capturing         (event_open),
    .started           (started),
    .crossing          (crossing),
    .strobe_misaligned (strobe_misaligned),
    .strobe_missing    (strobe_missing),
    .orbit_error       (orbit_error),
    .beat_error        (beat_error),
    .events_dropped    (events_dropped),
    .run               (run),
    .model_slot        (model_slot),
    .crossing_offset   (crossing_offset),
    .shift_l1          (shift_l1),
    .shift_l2          (shift_l2),
    .shift_l3          (shift_l3),
    .norm_offset       (norm_offset),
    .norm_shift        (norm_shift),
    .bias              (bias),
    .threshold         (threshold),
    .prescale          (prescale),
    .prescale_clear    (prescale_clear),
    .cfg_ce            (cfg_ce),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .sram_rdata        (sram_rdata)
  );

endmodule
