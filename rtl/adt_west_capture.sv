// West capture and beat checks

module adt_west_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         west_strobe,
  input  logic         west_filled,
  input  logic         west_orbit,
  input  logic         west_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] west_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   frame_cycle,
  input  logic         event_open,
  input  logic         event_filled,
  input  logic         wrap_frame,
  output logic         strobe,
  output logic         filled,
  output logic         orbit,
  output logic         beat_valid,
  output logic [115:0] beat_data,
  output logic [1:0]   beat_index,
  output logic [1:0]   check_bank,
  output logic [3:0]   feature_write,
  output logic [3:0]   feature_clear,
  output logic         beat_error
);

  logic       data_clk;
  logic       check_clk;
  logic [2:0] beat_count;
  logic       beat_extra;
  logic       check_valid;
  logic       check_extra;
  logic       in_window;
  logic       strobe_event;
  logic       accept;
  logic       window_close;
  logic       stray_beat;

  // Port flags
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      strobe <= west_strobe;
      beat_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    filled <= west_filled;
    orbit <= west_orbit;
  end

  // Beat data, without the unused bits 31:29 of each slot
  adt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      beat_data[29*slot +: 29] <= west_data[32*slot +: 29];
    end
  end

  // Count the valid beats since the last strobe, up to four
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 3'd0;
    end else if (strobe) begin
      beat_count <= {2'b00, beat_valid};
    end else if (beat_valid && !beat_count[2]) begin
      beat_count <= beat_count + 3'd1;
    end
  end

  // Number the beat in the capture register
  assign beat_index = strobe ? 2'd0 : beat_count[1:0];
  assign beat_extra = !strobe && beat_count[2];

  // Check stage, one cycle behind the capture register
  adt_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_bank <= beat_index;
    check_extra <= beat_extra;
  end

  always_ff @(posedge clk) begin
    check_valid <= beat_valid;
  end

  // Judge the beat against the window of its frame
  assign in_window = frame_cycle <= 5'd7;
  assign strobe_event = event_open && !wrap_frame;
  assign accept = check_valid && strobe_event && in_window && !check_extra;
  assign window_close = strobe_event && event_filled && frame_cycle == 5'd7;
  assign stray_beat = check_valid && event_open && (!in_window || wrap_frame || check_extra);

  // Write the accepted beats of a filled event, then zero the banks that got none
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    assign feature_write[bank] = accept && event_filled && check_bank == bank;
    assign feature_clear[bank] = window_close && beat_count <= bank;
  end

  // Late, extra and stray beats, and beats missing at the end of the window
  assign beat_error = stray_beat || (window_close && !beat_count[2]);

endmodule
