// Configuration registers and command handling

module adt_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic [81:0]  hold_word,
  output logic         ack,
  output logic [63:0]  result_data,
  output logic [2:0]   result_status,
  input  logic         drained,
  input  logic         capturing,
  input  logic         started,
  input  logic [11:0]  crossing,
  input  logic         strobe_misaligned,
  input  logic         strobe_missing,
  input  logic         orbit_error,
  input  logic         beat_error,
  input  logic         events_dropped,
  output logic         run,
  output logic [2:0]   model_slot,
  output logic [11:0]  crossing_offset,
  output logic [4:0]   shift_l1,
  output logic [4:0]   shift_l2,
  output logic [4:0]   shift_l3,
  output logic [623:0] norm_offset,
  output logic [191:0] norm_shift,
  output logic [767:0] bias,
  output logic [143:0] threshold,
  output logic [127:0] prescale,
  output logic [7:0]   prescale_clear,
  output logic [7:0]   cfg_ce,
  output logic         cfg_we,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [511:0] sram_rdata
);

  localparam logic [1:0]  CommandWrite = 2'd1;
  localparam logic [1:0]  CommandRead = 2'd2;
  localparam logic [2:0]  StatusOk = 3'd0;
  localparam logic [2:0]  StatusRunning = 3'd1;
  localparam logic [2:0]  StatusBadAddress = 3'd2;
  localparam logic [2:0]  StatusBadCommand = 3'd3;
  localparam logic [31:0] IdValue = 32'h4D41_4A55;

  logic        request_seen;
  logic        start;
  logic        step_decode;
  logic        step_access;
  logic        step_settle;
  logic        step_readback;
  logic        config_clk;
  logic        command_clk;
  logic        decode_clk;
  logic        strobe_clk;
  logic        result_clk;
  logic        slot_clk;
  logic        offset_clk;
  logic        shifts_clk;
  logic [1:0]  command;
  logic [15:0] address;
  logic [63:0] write_data;
  logic [5:0]  index;
  logic        is_write;
  logic        is_read;
  logic        at_named;
  logic        at_control;
  logic        at_slot;
  logic        at_status;
  logic        at_offset;
  logic        at_shifts;
  logic        at_norm;
  logic        at_bias;
  logic        at_threshold;
  logic        at_prescale;
  logic        at_table;
  logic        at_weight;
  logic        read_only;
  logic        guarded;
  logic [2:0]  status;
  logic        write_ok;
  logic        weight_ok;
  logic [4:0]  sticky;
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic [19:0] table_value;
  logic [19:0] table_read;
  logic [63:0] named_value;
  logic [63:0] access_value;
  logic        readback;

  // Request from the ring clock
  adt_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Command steps: decode, access, settle, readback, then acknowledge
  assign start = request_seen && !ack && !step_decode && !step_access && !step_settle && !step_readback;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_decode <= 1'b0;
      step_access <= 1'b0;
      step_settle <= 1'b0;
      step_readback <= 1'b0;
    end else begin
      step_decode <= start;
      step_access <= step_decode;
      step_settle <= step_access;
      step_readback <= step_settle;
    end
  end

  // Hold the acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= step_readback || (ack && request_seen);
    end
  end

  // Stop the banks' tree between commands
  adt_clock_gate #(
    .DRIVE (2)
  ) u_gate_config (
    .clk         (clk),
    .enable      (rst | request_seen | step_decode | step_access | step_settle | step_readback),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Take the held word, which stays stable while the request is high
  adt_clock_gate u_gate_command (
    .clk         (config_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= hold_word[81:80];
    address <= hold_word[79:64];
    write_data <= hold_word[63:0];
  end

  // Decode the address
  assign is_write = command == CommandWrite;
  assign is_read = command == CommandRead;
  assign index = address[5:0];
  assign at_named = address[15:3] == 13'd0 && address[2:0] != 3'd7;
  assign at_control = address == 16'h0001;
  assign at_slot = address == 16'h0002;
  assign at_status = address == 16'h0003;
  assign at_offset = address == 16'h0004;
  assign at_shifts = address == 16'h0005;
  assign read_only = address == 16'h0000 || address == 16'h0006;
  assign at_norm = address[15:8] == 8'h01 && address[7:0] < 8'd48;
  assign at_bias = address[15:8] == 8'h02 && address[7:0] < 8'd48;
  assign at_threshold = address[15:3] == 13'h0060;
  assign at_prescale = address[15:3] == 13'h0062;
  assign at_table = at_norm || at_bias || at_threshold || at_prescale;
  assign at_weight = address[15:11] == 5'b10000;

  // Writes that need the engine drained, and weight reads
  assign guarded = at_weight || (is_write && (at_slot || at_offset || at_shifts || at_table));

  always_comb begin
    if (!is_write && !is_read) begin
      status = StatusBadCommand;
    end else if (!(at_named || at_table || at_weight) || (is_write && read_only)) begin
      status = StatusBadAddress;
    end else if (guarded && !drained) begin
      status = StatusRunning;
    end else begin
      status = StatusOk;
    end
  end

  assign write_ok = step_decode && is_write && status == StatusOk;
  assign weight_ok = at_weight && status == StatusOk;

  // Run bit, written at any time
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (write_ok && at_control) begin
      run <= write_data[0];
    end
  end

  // Model slot
  adt_clock_gate u_gate_slot (
    .clk         (config_clk),
    .enable      (rst | (write_ok & at_slot)),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    model_slot <= rst ? 3'd0 : write_data[2:0];
  end

  // Crossing offset
  adt_clock_gate u_gate_offset (
    .clk         (config_clk),
    .enable      (rst | (write_ok & at_offset)),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    crossing_offset <= rst ? 12'd0 : write_data[11:0];
  end

  // Requantization shifts, stored as 23 when above
  adt_clock_gate u_gate_shifts (
    .clk         (config_clk),
    .enable      (rst | (write_ok & at_shifts)),
    .test_enable (scan_en),
    .gated_clk   (shifts_clk)
  );

  always_ff @(posedge shifts_clk) begin
    if (rst) begin
      shift_l1 <= 5'd0;
      shift_l2 <= 5'd0;
      shift_l3 <= 5'd0;
    end else begin
      shift_l1 <= write_data[4:0] > 5'd23 ? 5'd23 : write_data[4:0];
      shift_l2 <= write_data[12:8] > 5'd23 ? 5'd23 : write_data[12:8];
      shift_l3 <= write_data[20:16] > 5'd23 ? 5'd23 : write_data[20:16];
    end
  end

  // Normalizer offsets and shifts, one register per feature
  for (genvar feature = 0; feature < 48; feature++) begin : gen_norm
    logic        norm_enable;
    logic        norm_clk;
    logic [12:0] offset;
    logic [3:0]  shift;

    assign norm_enable = rst || (write_ok && at_norm && index == feature);

    adt_clock_gate u_gate (
      .clk         (config_clk),
      .enable      (norm_enable),
      .test_enable (scan_en),
      .gated_clk   (norm_clk)
    );

    always_ff @(posedge norm_clk) begin
      if (rst) begin
        offset <= 13'd0;
        shift <= 4'd0;
      end else begin
        offset <= write_data[12:0];
        shift <= write_data[19:16];
      end
    end

    assign norm_offset[13*feature +: 13] = offset;
    assign norm_shift[4*feature +: 4] = shift;
  end

  // Biases, entry 8b + j for bias b of column j
  for (genvar entry = 0; entry < 48; entry++) begin : gen_bias
    logic        bias_enable;
    logic        bias_clk;
    logic [15:0] value;

    assign bias_enable = rst || (write_ok && at_bias && index == entry);

    adt_clock_gate u_gate (
      .clk         (config_clk),
      .enable      (bias_enable),
      .test_enable (scan_en),
      .gated_clk   (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      value <= rst ? 16'd0 : write_data[15:0];
    end

    assign bias[96*(entry%8)+16*(entry/8) +: 16] = value;
  end

  // Thresholds and prescales
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_algo
    logic        threshold_enable;
    logic        prescale_enable;
    logic        threshold_clk;
    logic        prescale_clk;
    logic [17:0] threshold_value;
    logic [15:0] prescale_value;

    assign threshold_enable = rst || (write_ok && at_threshold && address[2:0] == bit_index);
    assign prescale_enable = rst || (write_ok && at_prescale && address[2:0] == bit_index);

    adt_clock_gate u_gate_threshold (
      .clk         (config_clk),
      .enable      (threshold_enable),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      threshold_value <= rst ? 18'd0 : write_data[17:0];
    end

    adt_clock_gate u_gate_prescale (
      .clk         (config_clk),
      .enable      (prescale_enable),
      .test_enable (scan_en),
      .gated_clk   (prescale_clk)
    );

    always_ff @(posedge prescale_clk) begin
      prescale_value <= rst ? 16'd0 : write_data[15:0];
    end

    assign threshold[18*bit_index +: 18] = threshold_value;
    assign prescale[16*bit_index +: 16] = prescale_value;
  end

  // Sticky status, write 1 to clear. A new error in the same cycle wins.
  assign sticky_set = {events_dropped, beat_error, orbit_error, strobe_missing, strobe_misaligned};
  assign sticky_clear = (write_ok && at_status) ? write_data[12:8] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // SRAM access and prescale clears, one cycle after the decode
  adt_clock_gate u_gate_strobe (
    .clk         (config_clk),
    .enable      (rst | step_decode | step_access),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    if (rst || step_access) begin
      cfg_ce <= 8'd0;
      prescale_clear <= 8'd0;
    end else begin
      cfg_ce <= weight_ok ? 8'd1 << address[10:8] : 8'd0;
      prescale_clear <= (write_ok && at_prescale) ? 8'd1 << address[2:0] : 8'd0;
    end
  end

  assign cfg_we = is_write;
  assign cfg_addr = address[7:0];
  assign cfg_wdata = write_data;

  // Read the parameter tables in the decode step
  always_comb begin
    if (at_norm) begin
      table_value = {norm_shift[4*index +: 4], 3'd0, norm_offset[13*index +: 13]};
    end else if (at_bias) begin
      table_value = {4'd0, bias[96*index[2:0]+16*index[5:3] +: 16]};
    end else if (at_threshold) begin
      table_value = {2'd0, threshold[18*index[2:0] +: 18]};
    end else begin
      table_value = {4'd0, prescale[16*index[2:0] +: 16]};
    end
  end

  adt_clock_gate u_gate_decode (
    .clk         (config_clk),
    .enable      (step_decode),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    table_read <= table_value;
    result_status <= status;
  end

  // Named registers, read in the access step
  always_comb begin
    case (address[2:0])
      3'd0: named_value = {32'd0, IdValue};
      3'd1: named_value = {63'd0, run};
      3'd2: named_value = {61'd0, model_slot};
      3'd3: named_value = {51'd0, sticky, 5'd0, started, capturing, drained};
      3'd4: named_value = {52'd0, crossing_offset};
      3'd5: named_value = {43'd0, shift_l3, 3'd0, shift_l2, 3'd0, shift_l1};
      default: named_value = {52'd0, crossing};
    endcase
  end

  // A write returns its data, a refused read returns 0
  always_comb begin
    if (!is_read) begin
      access_value = write_data;
    end else if (result_status != StatusOk || at_weight) begin
      access_value = 64'd0;
    end else if (at_named) begin
      access_value = named_value;
    end else begin
      access_value = {44'd0, table_read};
    end
  end

  // Result register. The SRAM clock stops after the access, so rd_out holds
  // through the settle and readback steps and can be taken over two cycles.
  assign readback = step_readback && is_read && at_weight && result_status == StatusOk;

  adt_clock_gate u_gate_result (
    .clk         (config_clk),
    .enable      (step_access | readback),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (step_access) begin
      result_data <= access_value;
    end else begin
      result_data <= sram_rdata[64*address[10:8] +: 64];
    end
  end

endmodule
