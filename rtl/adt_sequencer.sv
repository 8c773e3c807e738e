// Frame sequencer and issue schedule

module adt_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        strobe,
  input  logic        filled,
  input  logic        orbit,
  input  logic        run,
  input  logic [2:0]  model_slot,
  input  logic [11:0] crossing_offset,
  output logic        issue_valid,
  output logic [1:0]  issue_layer,
  output logic [1:0]  issue_group,
  output logic [2:0]  issue_chunk,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_acc_sel,
  output logic [7:0]  issue_addr,
  output logic [4:0]  frame_cycle,
  output logic        event_open,
  output logic        event_filled,
  output logic        wrap_frame,
  output logic        score_valid,
  output logic        score_filled,
  output logic [11:0] score_crossing,
  output logic [11:0] crossing,
  output logic        started,
  output logic        drained,
  output logic        strobe_misaligned,
  output logic        strobe_missing,
  output logic        orbit_error,
  output logic        events_dropped
);

  localparam logic [4:0]  LastCycle = 5'd27;
  localparam logic [4:0]  ScoreCycle = 5'd10;
  localparam logic [11:0] LastCrossing = 12'd3563;

  // Event tags by age. Tag 0 runs layer 1 in this frame, tag 1 layer 2, and
  // tag 2 layer 3 and the score.
  logic [2:0]        tag_valid;
  logic [2:0]        tag_filled;
  logic [2:1][11:0]  tag_crossing;

  logic        frame_clk;
  logic        issue_clk;
  logic [4:0]  frame_now;
  logic        frame_wrap;
  logic        frame_start;
  logic        misaligned;
  logic        late;
  logic        new_event;
  logic [11:0] table_number;
  logic [11:0] new_crossing;
  logic        score_turn;
  logic [4:0]  issue_slot;
  logic [4:0]  layer_step;
  logic        next_valid;
  logic [1:0]  next_layer;
  logic [1:0]  next_group;
  logic [2:0]  next_chunk;
  logic        next_last;
  logic [4:0]  next_word;

  // The frame_cycle register is two port cycles behind (the beat in the check
  // stage), and frame_now is the frame cycle of the capture register. Every
  // frame decision is therefore taken one cycle after the port.
  assign frame_wrap = started && frame_cycle == LastCycle;
  assign frame_start = strobe || frame_wrap;
  assign misaligned = strobe && started && frame_cycle != LastCycle;
  assign late = misaligned && wrap_frame && frame_cycle <= 5'd12;
  assign frame_now = frame_start ? 5'd0 : frame_cycle + 5'd1;

  // Frame counter, stopped until the first strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (strobe) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    frame_cycle <= frame_now;
  end

  // Crossing number of the new frame
  always_comb begin
    if (!started) begin
      table_number = 12'd0;
    end else if (late) begin
      table_number = crossing;
    end else if (crossing == LastCrossing) begin
      table_number = 12'd0;
    end else begin
      table_number = crossing + 12'd1;
    end
  end

  assign new_crossing = (strobe && orbit) ? crossing_offset : table_number;

  // Capture follows run at every frame start
  assign new_event = run && (strobe || tag_valid[0]);

  // Frame bank, loaded at each frame start
  adt_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_start | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    crossing <= rst ? 12'd0 : new_crossing;
    wrap_frame <= !strobe;
    tag_filled <= {tag_filled[1:0], strobe && filled};
    tag_crossing[1] <= crossing;
    tag_crossing[2] <= tag_crossing[1];
  end

  // Age the tags at each frame start, dropping the older ones at a realigning strobe
  assign score_turn = frame_now == ScoreCycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'b000;
    end else if (misaligned) begin
      tag_valid <= {2'b00, new_event};
    end else if (frame_start) begin
      tag_valid <= {tag_valid[1:0], new_event};
    end else if (score_turn) begin
      tag_valid[2] <= 1'b0;
    end
  end

  // Hand the oldest event to the east registers
  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= score_turn && tag_valid[2];
    end
  end

  assign score_filled = tag_filled[2];
  assign score_crossing = tag_crossing[2];

  // Decode the slot of the issue registers loaded at the end of this cycle
  assign issue_slot = frame_now >= 5'd26 ? frame_now - 5'd26 : frame_now + 5'd2;

  always_comb begin
    next_valid = 1'b0;
    next_layer = 2'd0;
    next_group = 2'd0;
    next_chunk = 3'd0;
    next_last = 1'b0;
    next_word = 5'd0;
    layer_step = 5'd0;
    if (issue_slot == 5'd1 || issue_slot == 5'd2) begin
      // Layer 3 of the event that this frame start makes the oldest
      next_valid = tag_valid[1] && tag_filled[1] && !misaligned;
      next_layer = 2'd3;
      next_chunk = issue_slot[2:0] - 3'd1;
      next_last = issue_slot == 5'd2;
      next_word = 5'd23 + issue_slot;
    end else if (issue_slot >= 5'd5 && issue_slot <= 5'd10) begin
      // Layer 2, chunk-major over the two groups
      layer_step = issue_slot - 5'd5;
      next_valid = tag_valid[1] && tag_filled[1];
      next_layer = 2'd2;
      next_group = {1'b0, layer_step[0]};
      next_chunk = {1'b0, layer_step[2:1]};
      next_last = layer_step[2:1] == 2'd2;
      next_word = 5'd18 + (layer_step[0] ? 5'd3 : 5'd0) + {3'd0, layer_step[2:1]};
    end else if (issue_slot >= 5'd11 || issue_slot == 5'd0) begin
      // Layer 1, group-major, ending in slot 0 of the next frame
      layer_step = issue_slot == 5'd0 ? 5'd17 : issue_slot - 5'd11;
      next_valid = tag_valid[0] && tag_filled[0];
      next_layer = 2'd1;
      if (layer_step >= 5'd12) begin
        next_group = 2'd2;
        next_chunk = 3'(layer_step - 5'd12);
      end else if (layer_step >= 5'd6) begin
        next_group = 2'd1;
        next_chunk = 3'(layer_step - 5'd6);
      end else begin
        next_group = 2'd0;
        next_chunk = layer_step[2:0];
      end
      next_last = next_chunk == 3'd5;
      next_word = layer_step;
    end
  end

  // Issue registers
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= next_valid;
    end
  end

  adt_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_layer <= next_layer;
    issue_group <= next_group;
    issue_chunk <= next_chunk;
    issue_first <= next_chunk == 3'd0;
    issue_last <= next_last;
    issue_acc_sel <= next_layer == 2'd2 && next_group[0];
    issue_addr <= {model_slot, next_word};
  end

  // Frame state of the check stage
  assign event_open = tag_valid[0];
  assign event_filled = tag_filled[0];

  // Live and sticky status
  assign drained = !run && tag_valid == 3'b000 && !score_valid;
  assign strobe_misaligned = misaligned;
  assign strobe_missing = frame_wrap && !strobe;

  // The first strobe after a reset has no number to compare with
  assign orbit_error = strobe && orbit && started && crossing_offset != table_number;

  assign events_dropped = misaligned && tag_valid != 3'b000;

endmodule
