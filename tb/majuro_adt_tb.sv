// Majuro-ADT top-level testbench

`timescale 1ns/1ps

module majuro_adt_tb;

  // Frame, ring and reset constants
  localparam int FRAME_CYCLES = 28;
  localparam int LATENCY = 69;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam real CORE_RESET_NS = 80.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESULT_WAIT = 8;
  localparam int POLL_LIMIT = 30;

  // The core applies a CONTROL write a few clk cycles after the request rises.
  // Frame starts this many cycles after the update edge may see either run value.
  localparam int RUN_WINDOW = 48;

  localparam logic [1:0] COMMAND_NONE = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_RESERVED = 2'd3;

  localparam int STATUS_OK = 0;
  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_BAD_ADDRESS = 2;
  localparam int STATUS_BAD_COMMAND = 3;
  localparam int STATUS_BUSY = 4;
  localparam int STATUS_IN_RESET = 5;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_MODEL_SLOT = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_OFFSET = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFTS = 16'h0005;
  localparam logic [15:0] ADDRESS_CROSSING = 16'h0006;
  localparam logic [15:0] ADDRESS_NORM = 16'h0100;
  localparam logic [15:0] ADDRESS_BIAS = 16'h0200;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0300;
  localparam logic [15:0] ADDRESS_PRESCALE = 16'h0310;
  localparam logic [15:0] ADDRESS_WEIGHT = 16'h8000;
  localparam logic [63:0] ID_VALUE = 64'h4D414A55;

  localparam int BIT_DRAINED = 0;
  localparam int BIT_CAPTURING = 1;
  localparam int BIT_STARTED = 2;
  localparam int BIT_MISALIGNED = 8;
  localparam int BIT_MISSING = 9;
  localparam int BIT_ORBIT = 10;
  localparam int BIT_BEAT = 11;
  localparam int BIT_DROPPED = 12;
  localparam logic [31:0] STATUS_DEFINED = 32'h0000_1F07;
  localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;

  typedef enum int {
    KIND_INVALID, KIND_ID, KIND_CONTROL, KIND_MODEL_SLOT, KIND_STATUS, KIND_OFFSET,
    KIND_SHIFTS, KIND_CROSSING, KIND_NORM, KIND_BIAS, KIND_THRESHOLD, KIND_PRESCALE,
    KIND_WEIGHT
  } register_kind_t;

  typedef enum int {
    START_NONE, START_FIRST, START_ON_TIME, START_WRAP, START_LATE, START_EARLY
  } start_kind_t;

  typedef struct {
    longint       start;
    longint       out;
    int           crossing;
    bit           filled;
    bit           from_strobe;
    int           beat_count;
    logic [511:0] beats;
    bit           optional;
    int           transition;
    bit           transition_to;
    int           bunch;
    bit           window_done;
  } event_t;

  // Ports, with both resets low and test mode off at time 0
  localparam logic RESETS_AT_START = 1'b0;
  localparam logic SCAN_AT_START = 1'b0;
  `include "majuro_adt_ports.svh"

  // Run selection
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 0.891;
  real         clk_high_ns = 0.445;
  real         clk_low_ns = 0.446;
  real         ring_period_ns = 20.0;
  real         ring_period_fixed = 0.0;
  longint      cycle = 0;
  longint      ring_cycles = 0;
  int          error_count = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.891;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(3.217);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle = cycle + 1;

  // Reporting
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (error_count == 10) begin
      $display("BENCH FAIL: %0d errors in test %s, stopped", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %9.1f ns] %s", test_name, $realtime, message);
  endfunction

  // Loops below carry unroll_disable. Verilator inlines every task and function call,
  // and unrolled loops around those calls grow the build past 100 MB of C++.

  // Random numbers
  function automatic int unsigned random32();
    return $urandom();
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Register shadow

  logic [63:0] sram [8][256];
  bit          sram_known [8][256];
  int          norm_offset [48];
  int          norm_shift [48];
  int          bias [6][8];
  int          layer_shift [3];
  int unsigned threshold [8];
  int unsigned prescale [8];
  int unsigned prescale_count [8];
  int          model_slot;
  int          crossing_offset;
  bit          control_run;

  function automatic void clear_parameters();
    /*verilator unroll_disable*/
    for (int f = 0; f < 48; f++) begin
      norm_offset[f] = 0;
      norm_shift[f] = 0;
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < 6; b++)
      for (int j = 0; j < 8; j++) bias[b][j] = 0;
    for (int l = 0; l < 3; l++) layer_shift[l] = 0;
    for (int i = 0; i < 8; i++) begin
      threshold[i] = 0;
      prescale[i] = 0;
      prescale_count[i] = 0;
    end
    model_slot = 0;
    crossing_offset = 0;
    control_run = 1'b0;
  endfunction

  function automatic register_kind_t kind_of(logic [15:0] address);
    if (address == ADDRESS_ID) return KIND_ID;
    if (address == ADDRESS_CONTROL) return KIND_CONTROL;
    if (address == ADDRESS_MODEL_SLOT) return KIND_MODEL_SLOT;
    if (address == ADDRESS_STATUS) return KIND_STATUS;
    if (address == ADDRESS_OFFSET) return KIND_OFFSET;
    if (address == ADDRESS_SHIFTS) return KIND_SHIFTS;
    if (address == ADDRESS_CROSSING) return KIND_CROSSING;
    if (address >= ADDRESS_NORM && address < ADDRESS_NORM + 48) return KIND_NORM;
    if (address >= ADDRESS_BIAS && address < ADDRESS_BIAS + 48) return KIND_BIAS;
    if (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 8) return KIND_THRESHOLD;
    if (address >= ADDRESS_PRESCALE && address < ADDRESS_PRESCALE + 8) return KIND_PRESCALE;
    if (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 2048) return KIND_WEIGHT;
    return KIND_INVALID;
  endfunction

  function automatic bit needs_drained(register_kind_t kind);
    return kind inside {KIND_MODEL_SLOT, KIND_OFFSET, KIND_SHIFTS, KIND_NORM, KIND_BIAS,
                        KIND_THRESHOLD, KIND_PRESCALE, KIND_WEIGHT};
  endfunction

  function automatic bit is_writable(register_kind_t kind);
    return kind inside {KIND_CONTROL, KIND_STATUS, KIND_MODEL_SLOT, KIND_OFFSET, KIND_SHIFTS,
                        KIND_NORM, KIND_BIAS, KIND_THRESHOLD, KIND_PRESCALE, KIND_WEIGHT};
  endfunction

  function automatic logic [63:0] register_value(logic [15:0] address);
    int index;
    index = int'(address & 16'h00FF);
    case (kind_of(address))
      KIND_ID:         return ID_VALUE;
      KIND_CONTROL:    return 64'(control_run);
      KIND_MODEL_SLOT: return 64'(model_slot);
      KIND_OFFSET:     return 64'(crossing_offset);
      KIND_SHIFTS:     return 64'(layer_shift[0] | (layer_shift[1] << 8) | (layer_shift[2] << 16));
      KIND_NORM:       return 64'((norm_offset[index] & 32'h1FFF) | (norm_shift[index] << 16));
      KIND_BIAS:       return 64'(bias[index / 8][index % 8] & 32'hFFFF);
      KIND_THRESHOLD:  return 64'(threshold[index]);
      KIND_PRESCALE:   return 64'(prescale[index - 16]);
      KIND_WEIGHT:     return sram[int'(address[10:8])][int'(address[7:0])];
      default:         return 64'd0;
    endcase
  endfunction

  function automatic int shift_field(logic [4:0] value);
    return value > 23 ? 23 : int'(value);
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [63:0] data);
    int index;
    index = int'(address & 16'h00FF);
    case (kind_of(address))
      KIND_CONTROL:    control_run = data[0];
      KIND_MODEL_SLOT: model_slot = int'(data[2:0]);
      KIND_OFFSET:     crossing_offset = int'(data[11:0]);
      KIND_SHIFTS: begin
        layer_shift[0] = shift_field(data[4:0]);
        layer_shift[1] = shift_field(data[12:8]);
        layer_shift[2] = shift_field(data[20:16]);
      end
      KIND_NORM: begin
        norm_offset[index] = int'($signed(data[12:0]));
        norm_shift[index] = int'(data[19:16]);
      end
      KIND_BIAS:       bias[index / 8][index % 8] = int'($signed(data[15:0]));
      KIND_THRESHOLD:  threshold[index] = int'(data[17:0]);
      KIND_PRESCALE: begin
        prescale[index - 16] = int'(data[15:0]);
        prescale_count[index - 16] = 0;
      end
      KIND_WEIGHT: begin
        sram[int'(address[10:8])][int'(address[7:0])] = data;
        sram_known[int'(address[10:8])][int'(address[7:0])] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic reference

  function automatic int saturate8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int normalize(int x, int f);
    int difference;
    difference = x - norm_offset[f];
    difference = difference >>> norm_shift[f];
    return saturate8(difference);
  endfunction

  function automatic int requantize(int sum, int neuron_bias, int shift, bit relu);
    int value;
    value = sum + neuron_bias;
    if (shift > 0) value = (value + (1 << (shift - 1))) >>> shift;
    if (relu && value < 0) value = 0;
    return saturate8(value);
  endfunction

  function automatic int weight_of(int column, int word, int input_index);
    logic [63:0] bits;
    bits = sram[column][word];
    return int'($signed(bits[8 * input_index +: 8]));
  endfunction

  function automatic bit weights_loaded();
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      for (int w = 0; w < 26; w++)
        if (!sram_known[j][32 * model_slot + w]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int score_of(logic [511:0] beats, int beat_count);
    int features [48];
    int hidden1 [24];
    int hidden2 [16];
    int latent [8];
    int sum;
    int word;
    int score;
    logic [31:0] slot_bits;
    int fields [3];

    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 4; s++) begin
        slot_bits = (k < beat_count) ? beats[128 * k + 32 * s +: 32] : 32'd0;
        fields[0] = int'(slot_bits[11:0]);
        fields[1] = int'($signed(slot_bits[20:12]));
        fields[2] = int'(slot_bits[28:21]);
        /*verilator unroll_disable*/
        for (int t = 0; t < 3; t++)
          features[12 * k + 3 * s + t] = (slot_bits[11:0] != 0) ? normalize(fields[t], 12 * k + 3 * s + t) : 0;
      end

    if (!weights_loaded()) fail("testbench: a filled event uses weight words that were never written");

    /*verilator unroll_disable*/
    for (int g = 0; g < 3; g++)
      for (int j = 0; j < 8; j++) begin
        sum = 0;
        /*verilator unroll_disable*/
        for (int c = 0; c < 6; c++) begin
          word = 32 * model_slot + 6 * g + c;
          /*verilator unroll_disable*/
          for (int i = 0; i < 8; i++) sum += weight_of(j, word, i) * features[8 * c + i];
        end
        hidden1[8 * g + j] = requantize(sum, bias[g][j], layer_shift[0], 1'b1);
      end

    /*verilator unroll_disable*/
    for (int g = 0; g < 2; g++)
      for (int j = 0; j < 8; j++) begin
        sum = 0;
        /*verilator unroll_disable*/
        for (int c = 0; c < 3; c++) begin
          word = 32 * model_slot + 18 + 3 * g + c;
          /*verilator unroll_disable*/
          for (int i = 0; i < 8; i++) sum += weight_of(j, word, i) * hidden1[8 * c + i];
        end
        hidden2[8 * g + j] = requantize(sum, bias[3 + g][j], layer_shift[1], 1'b1);
      end

    score = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) begin
      sum = 0;
      /*verilator unroll_disable*/
      for (int c = 0; c < 2; c++) begin
        word = 32 * model_slot + 24 + c;
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++) sum += weight_of(j, word, i) * hidden2[8 * c + i];
      end
      latent[j] = requantize(sum, bias[5][j], layer_shift[2], 1'b0);
      score += latent[j] * latent[j];
    end
    return score;
  endfunction

  // ---------------------------------------------------------------------------
  // West stimulus plan, by absolute clk cycle

  logic [2:0]   strobe_plan [longint];
  logic [127:0] beat_plan [longint];
  int           bunch_plan [longint];
  int           current_bunch = -1;

  bit           keepalive_on = 1'b0;
  bit           keepalive_filled = 1'b1;
  bit           keepalive_markers = 1'b0;
  bit           keepalive_extremes = 1'b0;
  longint       keepalive_next = 0;
  int           keepalive_bunch = 0;

  function automatic void plan_strobe(longint at, bit filled, bit orbit);
    if (at <= cycle) fail($sformatf("testbench: strobe planned in the past at %0d", at));
    strobe_plan[at] = {orbit, filled, 1'b1};
  endfunction

  function automatic void plan_beat(longint at, logic [127:0] data);
    if (at <= cycle) fail($sformatf("testbench: beat planned in the past at %0d", at));
    if (beat_plan.exists(at)) fail($sformatf("testbench: two beats planned at %0d", at));
    beat_plan[at] = data;
  endfunction

  function automatic logic [31:0] object_bits(int pt, int eta, int phi);
    return {3'b000, 8'(phi), 9'(eta), 12'(pt)};
  endfunction

  function automatic logic [31:0] random_object(bit met);
    int pt;
    if (keepalive_extremes && chance(50)) begin
      pt = chance(50) ? 4095 : random_range(1, 4095);
      return object_bits(pt, met ? 0 : (chance(50) ? -256 : 255), chance(50) ? 0 : 255);
    end
    pt = 1 + ((random_range(0, 63) * random_range(0, 63)) >> 2);
    return object_bits(pt, met ? 0 : random_range(-200, 200), random_range(0, 255));
  endfunction

  // Objects of one filled crossing, drawn from the event mix
  function automatic logic [511:0] event_mix();
    int muon_counts [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 3};
    int egamma_counts [16] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4, 4};
    int jet_counts [16] = '{1, 2, 2, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 6, 6, 7};
    logic [511:0] beats;
    int muons, egammas, jets;
    beats = '0;
    muons = muon_counts[random_range(0, 15)];
    egammas = egamma_counts[random_range(0, 15)];
    jets = jet_counts[random_range(0, 15)];
    /*verilator unroll_disable*/
    for (int s = 0; s < muons; s++) beats[32 * s +: 32] = random_object(1'b0);
    for (int s = 0; s < egammas; s++) beats[128 + 32 * s +: 32] = random_object(1'b0);
    for (int s = 0; s < jets; s++) beats[256 + 32 * s +: 32] = random_object(1'b0);
    beats[480 +: 32] = random_object(1'b1);
    return beats;
  endfunction

  // Four beat offsets in order within frame cycles 0 to 7
  function automatic void legal_offsets(output int offsets [4]);
    int spare;
    int position;
    if (chance(60)) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) offsets[k] = k;
      return;
    end
    position = chance(70) ? 0 : random_range(0, 2);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      spare = 7 - position - (3 - k);
      offsets[k] = position;
      position = position + 1 + (spare > 0 ? random_range(0, spare > 2 ? 2 : spare) : 0);
    end
  endfunction

  function automatic void plan_crossing(longint base, bit filled, bit orbit, int bunch);
    logic [511:0] beats;
    int offsets [4];
    plan_strobe(base, filled, orbit);
    if (bunch >= 0) bunch_plan[base] = bunch;
    if (!filled) return;
    beats = event_mix();
    legal_offsets(offsets);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) plan_beat(base + offsets[k], beats[128 * k +: 128]);
  endfunction

  function automatic void keepalive_step();
    while (keepalive_on && keepalive_next <= cycle + 40) begin
      plan_crossing(keepalive_next, keepalive_filled, keepalive_markers && keepalive_bunch == 0,
                    keepalive_bunch);
      keepalive_bunch = (keepalive_bunch + 1) % ORBIT_CROSSINGS;
      keepalive_next += FRAME_CYCLES;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard: frame, crossing, capture and output rules at the ports

  bit [3:0]    core_sync = '0;
  bit          judge_east = 1'b0;
  bit          started;
  int          frame_cycle;
  bit          wrap_frame;
  int          crossing;
  bit          capture;
  bit          run_model;
  bit          frame_has_event;
  event_t      flight [$];
  logic [31:0] sticky_must;
  logic [31:0] sticky_may;

  bit          transition_active = 1'b0;
  longint      transition_start = 0;
  bit          transition_value = 1'b0;
  int          transition_id = 0;
  int          transition_seen [int];

  int          expect_kind = 0;
  logic [7:0]  expect_algo;
  logic [17:0] expect_score;
  logic [11:0] expect_crossing;
  event_t      expect_event;
  int unsigned saved_count [8];
  logic [7:0]  held_algo = '0;
  logic [17:0] held_score = '0;
  logic [11:0] held_crossing = '0;
  bit          resync_east = 1'b0;

  // Reset and test mode requests from the tests, applied at the next clk falling edge
  bit          core_reset_hold = 1'b1;
  int          core_reset_left = 0;
  longint      core_reset_from = -1;
  longint      core_reset_until = -1;
  bit          scan_mode_request = 1'b0;

  // Read windows of the ring commands
  bit          window_open = 1'b0;
  logic [31:0] window_seen_one;
  logic [31:0] window_seen_zero;
  logic [31:0] window_sticky_set;
  int          window_crossings [$];

  // Event outputs for figures and reports
  longint      output_count = 0;
  longint      filled_output_count = 0;
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  longint      score_first_cycle = -1;
  longint      score_last_cycle = -1;
  longint      score_intervals = 0;
  int          last_filled_score = -1;
  bit          bunch_check = 1'b0;
  longint      bunch_check_from = 0;

  function automatic int next_crossing(int value);
    if (value == ORBIT_CROSSINGS - 1) return 0;
    return (value + 1) % 4096;
  endfunction

  function automatic void set_sticky(int position, bit maybe);
    if (maybe) sticky_may[position] = 1'b1;
    else sticky_must[position] = 1'b1;
    if (window_open) window_sticky_set[position] = 1'b1;
  endfunction

  function automatic bit run_effective();
    return transition_active ? 1'b1 : run_model;
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] status;
    status = sticky_must & STICKY_MASK;
    status[BIT_STARTED] = started;
    status[BIT_CAPTURING] = capture;
    status[BIT_DRAINED] = !run_effective() && !capture && flight.size() == 0;
    return status;
  endfunction

  function automatic bit model_drained();
    return !run_effective() && !capture && flight.size() == 0;
  endfunction

  function automatic void window_track();
    logic [31:0] status;
    logic [31:0] uncertain;
    if (!window_open) return;
    status = model_status();
    uncertain = sticky_may & ~sticky_must & STICKY_MASK;
    window_seen_one |= status | uncertain;
    window_seen_zero |= ~status | uncertain;
    if (window_crossings.size() == 0 || window_crossings[$] != crossing)
      window_crossings.push_back(crossing);
  endfunction

  function automatic void window_begin();
    window_open = 1'b1;
    window_seen_one = '0;
    window_seen_zero = '0;
    window_sticky_set = '0;
    window_crossings.delete();
    window_track();
  endfunction

  function automatic void model_reset();
    started = 1'b0;
    frame_cycle = 0;
    wrap_frame = 1'b0;
    crossing = 0;
    capture = 1'b0;
    run_model = 1'b0;
    transition_active = 1'b0;
    frame_has_event = 1'b0;
    flight.delete();
    sticky_must = '0;
    sticky_may = '0;
    clear_parameters();
    held_algo = '0;
    held_score = '0;
    held_crossing = '0;
  endfunction

  function automatic void model_run_change(bit value, longint update_cycle);
    if (transition_active) begin
      run_model = transition_value;
      transition_active = 1'b0;
    end
    if (value == run_model) return;
    transition_active = 1'b1;
    transition_start = update_cycle;
    transition_value = value;
    transition_id++;
  endfunction

  function automatic void drop_events(longint limit);
    event_t kept [$];
    bit dropped;
    bit dropped_optional;
    dropped = 1'b0;
    dropped_optional = 1'b0;
    foreach (flight[index]) begin
      if (flight[index].out >= limit) begin
        if (flight[index].optional) dropped_optional = 1'b1;
        else dropped = 1'b1;
      end else kept.push_back(flight[index]);
    end
    flight = kept;
    if (dropped) set_sticky(BIT_DROPPED, 1'b0);
    else if (dropped_optional) set_sticky(BIT_DROPPED, 1'b1);
  endfunction

  function automatic void close_beat_window(bit cut);
    int last;
    if (!frame_has_event) return;
    last = flight.size() - 1;
    if (flight[last].window_done) return;
    flight[last].window_done = 1'b1;
    if (flight[last].beat_count < 4) begin
      // Missing beats are certain errors only for a filled crossing whose
      // window ran to its end; an empty or cut-short frame may go either way.
      if (flight[last].from_strobe && flight[last].filled && !cut && !flight[last].optional)
        set_sticky(BIT_BEAT, 1'b0);
      else
        set_sticky(BIT_BEAT, 1'b1);
    end
  endfunction

  function automatic void new_event(bit filled, bit from_strobe, bit optional);
    event_t item;
    item.start = cycle;
    item.out = cycle + LATENCY;
    item.crossing = crossing;
    item.filled = filled;
    item.from_strobe = from_strobe;
    item.beat_count = 0;
    item.beats = '0;
    item.optional = optional;
    item.transition = transition_id;
    item.transition_to = transition_value;
    item.bunch = current_bunch;
    item.window_done = 1'b0;
    flight.push_back(item);
    frame_has_event = 1'b1;
  endfunction

  function automatic void model_step();
    bit in_reset;
    bit frame_start;
    start_kind_t start_kind;
    int next_frame_cycle;
    int table_value;
    bit run_now;
    bit optional_now;
    int last;
    int score;
    logic [7:0] algo;
    event_t item;

    // Reset synchronizer: asynchronous clear, two more flops, bypassed in test mode
    in_reset = scan_mode ? !rst_n : !core_sync[3];
    core_sync = rst_n ? {core_sync[2:0], 1'b1} : {core_sync[2], 3'b000};

    // Judge the east port only from the fifth edge of the run: a netlist starts from
    // random flops, and with rst_n low from time 0 the synchronizer's clear acts at
    // the first edge, so the reset reaches the east registers at the fourth.
    if (in_reset) begin
      model_reset();
      if (cycle >= 5) judge_east = 1'b1;
      expect_kind = 3;
      window_track();
      return;
    end

    if (transition_active && cycle > transition_start + RUN_WINDOW) begin
      run_model = transition_value;
      transition_active = 1'b0;
    end

    // Frame counter
    frame_start = 1'b0;
    start_kind = START_NONE;
    if (!started) begin
      if (west_strobe) begin
        started = 1'b1;
        frame_cycle = 0;
        frame_start = 1'b1;
        start_kind = START_FIRST;
      end
    end else begin
      next_frame_cycle = (frame_cycle + 1) % FRAME_CYCLES;
      if (west_strobe) begin
        if (next_frame_cycle == 0) start_kind = START_ON_TIME;
        else if (wrap_frame && next_frame_cycle <= 13) start_kind = START_LATE;
        else start_kind = START_EARLY;
        frame_cycle = 0;
        frame_start = 1'b1;
      end else begin
        frame_cycle = next_frame_cycle;
        if (frame_cycle == 0) begin
          frame_start = 1'b1;
          start_kind = START_WRAP;
        end
      end
    end

    // Frame start: crossing number, status, drops and capture
    if (frame_start) begin
      close_beat_window(1'b1);
      frame_has_event = 1'b0;
      case (start_kind)
        START_FIRST: table_value = 0;
        START_LATE:  table_value = crossing;
        default:     table_value = next_crossing(crossing);
      endcase
      if (west_strobe && west_orbit) begin
        if (start_kind != START_FIRST && table_value != crossing_offset) set_sticky(BIT_ORBIT, 1'b0);
        crossing = crossing_offset;
      end else begin
        crossing = table_value;
      end
      if (start_kind == START_WRAP) set_sticky(BIT_MISSING, 1'b0);
      if (start_kind == START_LATE || start_kind == START_EARLY) begin
        set_sticky(BIT_MISALIGNED, 1'b0);
        drop_events(cycle + 3);
      end
      wrap_frame = (start_kind == START_WRAP);

      run_now = run_model;
      optional_now = 1'b0;
      if (transition_active && cycle > transition_start) begin
        run_now = 1'b1;
        optional_now = 1'b1;
      end
      if (run_now) begin
        if (west_strobe) begin
          capture = 1'b1;
          new_event(west_filled, 1'b1, optional_now);
        end else if (capture) begin
          new_event(1'b0, 1'b0, optional_now);
        end
      end else begin
        capture = 1'b0;
      end
    end

    // Beats
    if (west_valid && frame_has_event) begin
      last = flight.size() - 1;
      if (wrap_frame) set_sticky(BIT_BEAT, flight[last].optional);
      else if (frame_cycle <= 7) begin
        if (flight[last].beat_count < 4) begin
          flight[last].beats[128 * flight[last].beat_count +: 128] = west_data;
          flight[last].beat_count++;
        end else set_sticky(BIT_BEAT, flight[last].optional);
      end else set_sticky(BIT_BEAT, flight[last].optional);
    end
    if (frame_has_event && frame_cycle == 7) close_beat_window(1'b0);

    // East output of the next cycle
    expect_kind = 0;
    if (flight.size() > 0 && flight[0].out <= cycle) begin
      fail("testbench: an event passed its output cycle");
      void'(flight.pop_front());
    end
    if (flight.size() > 0 && flight[0].out == cycle + 1) begin
      item = flight.pop_front();
      saved_count = prescale_count;
      score = item.filled ? score_of(item.beats, item.beat_count) : 0;
      algo = '0;
      if (item.filled)
        for (int i = 0; i < 8; i++)
          if (prescale[i] != 0 && score > int'(threshold[i])) begin
            if (prescale_count[i] == prescale[i] - 1) begin
              algo[i] = 1'b1;
              prescale_count[i] = 0;
            end else prescale_count[i]++;
          end
      expect_kind = item.optional ? 2 : 1;
      expect_algo = algo;
      expect_score = 18'(score);
      expect_crossing = 12'(item.crossing);
      expect_event = item;
    end

    window_track();
  endfunction

  // ---------------------------------------------------------------------------
  // East checks, against the scoreboard and against the case's expected file

  bit          case_active = 1'b0;
  longint      case_stimulus_start = 0;
  longint      case_check_end = 0;
  int          case_expected_index = 0;
  int          case_expected_count = 0;
  logic [79:0] case_expected [0:4095];
  logic [7:0]  case_held_algo;
  logic [17:0] case_held_score;
  logic [11:0] case_held_crossing;
  int          case_nonzero_outputs = 0;
  bit          require_zero_scores = 1'b0;
  logic [37:0] case_outputs [longint];

  function automatic string east_text(logic valid, logic [7:0] algo, logic [17:0] score, logic [11:0] number);
    return $sformatf("valid %0d crossing %0d score %0d algo %02h", valid, number, score, algo);
  endfunction

  // Report a mismatch, then hold the values seen so that one fault gives one report
  function automatic void east_mismatch(string what, logic valid, logic [7:0] algo, logic [17:0] score,
                                        logic [11:0] number);
    fail($sformatf("%s: expected %s, got %s", what, east_text(valid, algo, score, number),
                   east_text(east_valid, east_algo, east_score, east_crossing)));
    resync_east = 1'b1;
  endfunction

  function automatic void record_output(event_t item);
    int latency;
    output_count++;
    if (!item.filled) return;
    filled_output_count++;
    last_filled_score = int'(east_score);
    latency = int'(cycle - item.start);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (case_active) begin
      if (score_first_cycle < 0) score_first_cycle = cycle;
      else score_intervals++;
      score_last_cycle = cycle;
    end
  endfunction

  function automatic void check_bunch(event_t item);
    int expected;
    if (!bunch_check || item.bunch < 0 || item.start < bunch_check_from) return;
    expected = (item.bunch + crossing_offset) % ORBIT_CROSSINGS;
    if (int'(east_crossing) != expected)
      fail($sformatf("crossing of bunch %0d: expected %0d (offset %0d), got %0d", item.bunch,
                     expected, crossing_offset, east_crossing));
  endfunction

  function automatic void check_east();
    logic [79:0] line;
    longint relative;
    resync_east = 1'b0;
    if (judge_east) begin
      case (expect_kind)
        3: begin
          if (east_valid !== 1'b0 || east_algo !== '0 || east_score !== '0 || east_crossing !== '0)
            east_mismatch("east port in reset", 1'b0, '0, '0, '0);
          held_algo = '0;
          held_score = '0;
          held_crossing = '0;
        end
        1: begin
          if (east_valid !== 1'b1 || east_algo !== expect_algo || east_score !== expect_score ||
              east_crossing !== expect_crossing)
            east_mismatch($sformatf("event of frame %0d", expect_event.start), 1'b1, expect_algo,
                          expect_score, expect_crossing);
          held_algo = expect_algo;
          held_score = expect_score;
          held_crossing = expect_crossing;
          record_output(expect_event);
          check_bunch(expect_event);
        end
        2: begin
          if (east_valid === 1'b1) begin
            if (east_algo !== expect_algo || east_score !== expect_score || east_crossing !== expect_crossing)
              east_mismatch($sformatf("event of frame %0d (run change)", expect_event.start), 1'b1,
                            expect_algo, expect_score, expect_crossing);
            if (transition_seen.exists(expect_event.transition) && transition_seen[expect_event.transition] == 2
                && !expect_event.transition_to)
              fail("an event was output after a later one of the same run change was not");
            transition_seen[expect_event.transition] = 1;
            held_algo = expect_algo;
            held_score = expect_score;
            held_crossing = expect_crossing;
            record_output(expect_event);
          end else begin
            if (east_algo !== held_algo || east_score !== held_score || east_crossing !== held_crossing)
              east_mismatch("held east data", 1'b0, held_algo, held_score, held_crossing);
            if (transition_seen.exists(expect_event.transition) && transition_seen[expect_event.transition] == 1
                && expect_event.transition_to)
              fail("an event was not output after an earlier one of the same run change was");
            transition_seen[expect_event.transition] = 2;
            prescale_count = saved_count;
          end
        end
        default: begin
          if (east_valid !== 1'b0 || east_algo !== held_algo || east_score !== held_score ||
              east_crossing !== held_crossing)
            east_mismatch("idle east port", 1'b0, held_algo, held_score, held_crossing);
        end
      endcase
      if (resync_east) begin
        held_algo = east_algo;
        held_score = east_score;
        held_crossing = east_crossing;
      end
    end

    if (case_active && cycle >= case_stimulus_start && cycle < case_check_end) begin
      relative = cycle - case_stimulus_start;
      if (east_valid === 1'b1) begin
        case_outputs[relative] = {east_crossing, east_score, east_algo};
        if (require_zero_scores && (east_score !== '0 || east_algo !== '0))
          fail($sformatf("idle case: event with score %0d and bits %02h", east_score, east_algo));
      end
      line = case_expected_index < case_expected_count ? case_expected[case_expected_index] : '1;
      if (case_expected_index < case_expected_count && longint'(line[79:48]) == relative) begin
        if (east_valid !== 1'b1 || east_algo !== line[7:0] || east_score !== line[25:8] ||
            east_crossing !== line[37:26])
          fail($sformatf("expected file line %0d at case cycle %0d: expected %s, got %s",
                         case_expected_index + 2, relative, east_text(1'b1, line[7:0], line[25:8], line[37:26]),
                         east_text(east_valid, east_algo, east_score, east_crossing)));
        case_held_algo = line[7:0];
        case_held_score = line[25:8];
        case_held_crossing = line[37:26];
        if (line[25:8] != 0 || line[7:0] != 0) case_nonzero_outputs++;
        case_expected_index++;
      end else if (east_valid !== 1'b0 || east_algo !== case_held_algo || east_score !== case_held_score ||
                   east_crossing !== case_held_crossing) begin
        fail($sformatf("expected file at case cycle %0d: expected no event and %s, got %s", relative,
                       east_text(1'b0, case_held_algo, case_held_score, case_held_crossing),
                       east_text(east_valid, east_algo, east_score, east_crossing)));
        case_held_algo = east_algo;
        case_held_score = east_score;
        case_held_crossing = east_crossing;
      end
    end
  endfunction

  // Figures of the power window
  longint power_from_cycle = -1;
  longint power_to_cycle = -1;
  real    power_from_ns = 0.0;
  real    power_to_ns = 0.0;

  // Core side, once per clk cycle
  always @(negedge clk) begin
    check_east();

    rst_n = !(core_reset_hold || core_reset_left > 0 || (cycle >= core_reset_from && cycle < core_reset_until));
    if (core_reset_left > 0) core_reset_left--;
    scan_mode = scan_mode_request;

    keepalive_step();
    if (strobe_plan.exists(cycle)) begin
      {west_orbit, west_filled, west_strobe} = strobe_plan[cycle];
      strobe_plan.delete(cycle);
    end else begin
      {west_orbit, west_filled, west_strobe} = 3'b000;
    end
    if (beat_plan.exists(cycle)) begin
      west_valid = 1'b1;
      west_data = beat_plan[cycle];
      beat_plan.delete(cycle);
    end else begin
      west_valid = 1'b0;
      west_data = '0;
    end
    if (bunch_plan.exists(cycle)) begin
      current_bunch = bunch_plan[cycle];
      bunch_plan.delete(cycle);
    end else current_bunch = -1;

    model_step();

    if (cycle == power_from_cycle) power_from_ns = $realtime;
    if (cycle == power_to_cycle) power_to_ns = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Ring side monitor

  // Check that the power window sees an idle ring at 20 ns
  realtime ring_rise_time = 0.0;
  always @(posedge ring_clk) begin
    if (power_from_ns > 0.0 && power_to_ns == 0.0 &&
        ($realtime - ring_rise_time < 19.999 || ring_shift || ring_update))
      fail($sformatf("testbench: ring_clk period %0.3f ns, shift %b, update %b in the power window",
                     $realtime - ring_rise_time, ring_shift, ring_update));
    ring_rise_time = $realtime;
  end

  bit [3:0] ring_sync = '0;
  bit ring_in_reset = 1'b1;
  bit ring_zero_expected = 1'b0;
  bit judge_ring = 1'b0;
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_in_reset = scan_mode ? !ring_rst_n : !ring_sync[3];
    ring_sync = ring_rst_n ? {ring_sync[2:0], 1'b1} : {ring_sync[2], 3'b000};

    if (judge_ring && ring_zero_expected && ring_out !== 1'b0)
      fail("ring_out is not 0 after a ring reset");
    // Judge ring_out from the fifth ring_clk edge of the run, as for the east port
    if (ring_in_reset) begin
      ring_zero_expected = 1'b1;
      if (ring_edges >= 5) judge_ring = 1'b1;
    end else if (ring_shift || ring_update) begin
      ring_zero_expected = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring driver

  bit          ring_reset_hold = 1'b1;
  int          ring_reset_left = 0;
  longint      last_update_cycle = 0;
  longint      reset_after_update = -1;
  int          edges_to_load = 0;
  longint      load_edge_cycle = -1;
  logic [95:0] staged = '0;
  bit          staged_valid = 1'b0;
  bit          retry_allowed = 1'b0;
  int          retries = 0;
  int          command_count = 0;

  function automatic logic [95:0] frame_of(logic [1:0] command, logic [15:0] address, logic [63:0] data);
    return {9'd0, 3'd0, 1'b0, 1'b0, command, address, data};
  endfunction

  function automatic string frame_text(logic [95:0] frame);
    return $sformatf("reserved %03h status %0d refused %0d done %0d command %0d address %04h data %016h",
                     frame[95:87], frame[86:84], frame[83], frame[82], frame[81:80], frame[79:64], frame[63:0]);
  endfunction

  // One ring_clk cycle: drive after the falling edge, sample ring_out before the rising edge
  task automatic ring_tick(input bit shift, input bit update, input bit data_in, output bit data_out);
    ring_rst_n = !(ring_reset_hold || ring_reset_left > 0);
    if (ring_reset_left > 0) ring_reset_left--;
    ring_shift = shift;
    ring_update = update;
    ring_in = data_in;
    data_out = ring_out;
    @(posedge ring_clk);
    ring_cycles++;
    if (edges_to_load > 0) begin
      edges_to_load--;
      if (edges_to_load == 0) load_edge_cycle = cycle;
    end
    if (update && !shift) begin
      last_update_cycle = cycle;
      // A core reset planned against this update: rst_n falls at the next clk falling edge
      // plus the planned number of cycles, and the edge of a result load 4 cycles on is noted
      if (reset_after_update >= 0) begin
        core_reset_from = cycle + reset_after_update;
        core_reset_until = core_reset_from + core_reset_cycles();
        reset_after_update = -1;
        edges_to_load = 4;
      end
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_idle(int count);
    bit unused;
    for (int i = 0; i < count; i++) ring_tick(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic ring_shift_frame(input logic [95:0] frame_in, output logic [95:0] frame_out);
    bit data_out;
    for (int i = 0; i < 96; i++) begin
      ring_tick(1'b1, 1'b0, frame_in[i], data_out);
      frame_out[i] = data_out;
    end
  endtask

  task automatic ring_update_pulse(output longint update_cycle);
    bit unused;
    ring_tick(1'b0, 1'b1, 1'b0, unused);
    update_cycle = last_update_cycle;
  endtask

  // Start of a command: the model learns a run change at the update edge
  function automatic void command_started(logic [95:0] frame, longint update_cycle);
    window_begin();
    if (frame[81:80] == COMMAND_WRITE && frame[79:64] == ADDRESS_CONTROL)
      model_run_change(frame[0], update_cycle);
  endfunction

  // Poll for the result of a command while shifting the next frame in
  task automatic ring_poll(input logic [95:0] frame, input logic [95:0] next, output logic [95:0] result);
    for (int tries = 0; tries <= POLL_LIMIT; tries++) begin
      ring_idle(RESULT_WAIT);
      ring_shift_frame(next, result);
      if (result[82]) break;
    end
    window_open = 1'b0;
    staged = next;
    staged_valid = 1'b1;
    if (!result[82]) fail($sformatf("no result for %s", frame_text(frame)));
  endtask

  // Shift a command in, apply it and poll for its result
  task automatic ring_do(input logic [95:0] frame, input logic [95:0] next, output logic [95:0] result);
    logic [95:0] unused;
    longint update_cycle;
    if (!(staged_valid && staged == frame)) ring_shift_frame(frame, unused);
    ring_update_pulse(update_cycle);
    command_started(frame, update_cycle);
    ring_poll(frame, next, result);
    command_count++;
  endtask

  // Expected outcome of a command, checked against the result frame
  function automatic void check_result(logic [95:0] frame, logic [95:0] result);
    register_kind_t kind;
    logic [15:0] address;
    logic [63:0] data;
    logic [63:0] expected_data;
    int expected_status;
    bit check_data;
    bit drained_seen;
    bit running_seen;
    bit either;
    int status;
    bit found;

    address = frame[79:64];
    data = frame[63:0];
    kind = kind_of(address);
    status = int'(result[86:84]);
    expected_data = data;
    check_data = 1'b1;
    either = 1'b0;
    drained_seen = window_seen_one[BIT_DRAINED];
    running_seen = window_seen_zero[BIT_DRAINED];

    if (result[82] !== 1'b1 || result[83] !== 1'b0 || result[95:87] !== '0 ||
        result[81:80] !== frame[81:80] || result[79:64] !== address) begin
      fail($sformatf("result frame of %s: got %s", frame_text(frame), frame_text(result)));
      return;
    end

    case (frame[81:80])
      COMMAND_RESERVED: begin
        expected_status = STATUS_BAD_COMMAND;
        check_data = 1'b0;
      end
      COMMAND_READ: begin
        if (kind == KIND_INVALID) begin
          expected_status = STATUS_BAD_ADDRESS;
          expected_data = '0;
        end else if (kind == KIND_WEIGHT) begin
          if (drained_seen && running_seen) either = 1'b1;
          expected_status = drained_seen ? STATUS_OK : STATUS_RUNNING;
          if (either) expected_status = status;
          expected_data = expected_status == STATUS_OK ? register_value(address) : '0;
          if (expected_status == STATUS_OK && !sram_known[int'(address[10:8])][int'(address[7:0])])
            check_data = 1'b0;
        end else if (kind == KIND_STATUS) begin
          expected_status = STATUS_OK;
          check_data = 1'b0;
          if ((result[63:0] & ~64'(window_seen_one)) != 0 ||
              (~result[63:0] & 64'(STATUS_DEFINED) & ~64'(window_seen_zero)) != 0)
            fail($sformatf("STATUS read %08h, model allows ones %08h and zeros %08h", result[31:0],
                           window_seen_one & STATUS_DEFINED, window_seen_zero & STATUS_DEFINED));
        end else if (kind == KIND_CROSSING) begin
          expected_status = STATUS_OK;
          check_data = 1'b0;
          found = 1'b0;
          foreach (window_crossings[index])
            if (64'(window_crossings[index]) == result[63:0]) found = 1'b1;
          if (!found)
            fail($sformatf("CROSSING read %0d, model had %p", result[63:0], window_crossings));
        end else begin
          expected_status = STATUS_OK;
          expected_data = register_value(address);
        end
      end
      COMMAND_WRITE: begin
        if (!is_writable(kind)) expected_status = STATUS_BAD_ADDRESS;
        else if (needs_drained(kind)) begin
          if (drained_seen && running_seen) either = 1'b1;
          expected_status = drained_seen ? STATUS_OK : STATUS_RUNNING;
          if (either && (status == STATUS_OK || status == STATUS_RUNNING)) expected_status = status;
        end else expected_status = STATUS_OK;
      end
      default: begin
        fail("testbench: command 0 sent through ring_command");
        return;
      end
    endcase

    if (status != expected_status)
      fail($sformatf("status of %s: expected %0d, got %0d", frame_text(frame), expected_status, status));
    else if (check_data && result[63:0] !== expected_data)
      fail($sformatf("data of %s: expected %016h, got %016h", frame_text(frame), expected_data, result[63:0]));

    // Follow an accepted write in the shadow
    if (frame[81:80] == COMMAND_WRITE && status == STATUS_OK) begin
      if (kind == KIND_STATUS) begin
        sticky_must &= ~(32'(data) & STICKY_MASK);
        sticky_may = (sticky_may & ~(32'(data) & STICKY_MASK)) | (window_sticky_set & 32'(data) & STICKY_MASK);
      end else if (kind == KIND_CONTROL) begin
        control_run = data[0];
      end else if (is_writable(kind)) begin
        apply_write(address, data);
      end
    end
  endfunction

  // One checked command; refused answers are retried where a reset makes them legal
  task automatic ring_command(input logic [95:0] frame, input logic [95:0] next, output logic [95:0] result);
    for (int attempt = 0; ; attempt++) begin
      ring_do(frame, next, result);
      if (result[82] && result[83]) begin
        if (retry_allowed && attempt < 40) begin
          retries++;
          if (frame[81:80] == COMMAND_WRITE && frame[79:64] == ADDRESS_CONTROL)
            fail("testbench: a CONTROL write was refused");
          staged_valid = 1'b0;
          ring_idle(4);
          continue;
        end
        fail($sformatf("refused answer to %s: %s", frame_text(frame), frame_text(result)));
        return;
      end
      break;
    end
    check_result(frame, result);
  endtask

  // Batch of commands with the next frame shifted in during each poll
  logic [95:0] batch [$];

  task automatic run_batch(bit require_ok);
    logic [95:0] result;
    for (int i = 0; i < batch.size(); i++) begin
      ring_command(batch[i], i + 1 < batch.size() ? batch[i + 1] : 96'd0, result);
      if (require_ok && result[86:84] != STATUS_OK)
        fail($sformatf("command %0d of the batch answered %0d: %s", i, result[86:84], frame_text(batch[i])));
    end
    batch.delete();
  endtask

  function automatic void batch_write(logic [15:0] address, logic [63:0] data);
    batch.push_back(frame_of(COMMAND_WRITE, address, data));
  endfunction

  function automatic void batch_read(logic [15:0] address);
    batch.push_back(frame_of(COMMAND_READ, address, '0));
  endfunction

  // Read an address back after a reset, retrying refused answers
  task automatic read_back(input logic [15:0] address, output logic [63:0] data);
    logic [95:0] frame;
    logic [95:0] result;
    frame = frame_of(COMMAND_READ, address, '0);
    for (int attempt = 0; attempt < 40; attempt++) begin
      staged_valid = 1'b0;
      ring_do(frame, '0, result);
      if (!result[83] && result[81:0] === {COMMAND_READ, address, result[63:0]}) break;
      ring_idle(4);
    end
    if (result[83] || result[86:84] != STATUS_OK) fail($sformatf("read back of %04h: %s", address, frame_text(result)));
    data = result[63:0];
  endtask

  // Ring server: the only process that drives the ring ports. The tests hand it each
  // operation through the short tasks below, because Verilator inlines a task at every
  // call and the ring tasks called from each test grow the build past 100 MB of C++.
  typedef enum int {
    OPERATION_IDLE, OPERATION_SHIFT, OPERATION_UPDATE, OPERATION_TICK,
    OPERATION_COMMAND, OPERATION_BATCH, OPERATION_POLL, OPERATION_READ_BACK
  } operation_t;

  operation_t  operation_code = OPERATION_IDLE;
  logic [95:0] operation_frame = '0;
  logic [95:0] operation_next = '0;
  logic [95:0] operation_result = '0;
  int          operation_count = 0;
  longint      operation_update_cycle = 0;
  int          operations_issued = 0;
  int          operations_done = 0;
  realtime     ring_parked_at = -1.0;

  initial begin : ring_server
    bit data_out;
    forever begin
      wait (operations_issued != operations_done);
      if ($realtime != ring_parked_at) @(negedge ring_clk);
      case (operation_code)
        OPERATION_IDLE:     ring_idle(operation_count);
        OPERATION_SHIFT:    ring_shift_frame(operation_frame, operation_result);
        OPERATION_UPDATE:   ring_update_pulse(operation_update_cycle);
        OPERATION_TICK: begin
          ring_tick(operation_count[2], operation_count[1], operation_count[0], data_out);
          operation_result = 96'(data_out);
        end
        OPERATION_COMMAND:  ring_command(operation_frame, operation_next, operation_result);
        OPERATION_BATCH:    run_batch(operation_count[0]);
        OPERATION_POLL:     ring_poll(operation_frame, operation_next, operation_result);
        OPERATION_READ_BACK: begin
          read_back(operation_frame[79:64], operation_result[63:0]);
        end
        default: ;
      endcase
      ring_parked_at = $realtime;
      operations_done++;
    end
  end

  task automatic ring_operation(operation_t code, logic [95:0] frame, logic [95:0] next, int count);
    operation_code = code;
    operation_frame = frame;
    operation_next = next;
    operation_count = count;
    operations_issued++;
    wait (operations_done == operations_issued);
  endtask

  task automatic idle_ring(int count);
    ring_operation(OPERATION_IDLE, '0, '0, count);
  endtask

  task automatic shift_ring(input logic [95:0] frame, output logic [95:0] frame_out);
    ring_operation(OPERATION_SHIFT, frame, '0, 0);
    frame_out = operation_result;
  endtask

  task automatic update_ring(output longint update_cycle);
    ring_operation(OPERATION_UPDATE, '0, '0, 0);
    update_cycle = operation_update_cycle;
  endtask

  task automatic tick_ring(input bit shift, input bit update, input bit data_in, output bit data_out);
    ring_operation(OPERATION_TICK, '0, '0, int'({shift, update, data_in}));
    data_out = operation_result[0];
  endtask

  task automatic command(input logic [95:0] frame, input logic [95:0] next, output logic [95:0] result);
    ring_operation(OPERATION_COMMAND, frame, next, 0);
    result = operation_result;
  endtask

  task automatic batch_run(bit require_ok);
    ring_operation(OPERATION_BATCH, '0, '0, int'(require_ok));
  endtask

  task automatic poll(input logic [95:0] frame, input logic [95:0] next, output logic [95:0] result);
    ring_operation(OPERATION_POLL, frame, next, 0);
    result = operation_result;
  endtask

  // Change the ring_clk period between operations, with no transfer open. The
  // new period starts with the next clock phase, so no phase is shorter than 1.1 ns.
  // A run given +ring_period_ns keeps that period throughout, as power analysis
  // needs every clock at its signed-off period for the whole run.
  task automatic set_ring_period(real ns);
    idle_ring(1);
    ring_period_ns = ring_period_fixed > 0.0 ? ring_period_fixed : ns;
    idle_ring(2);
  endtask

  task automatic read_back_value(input logic [15:0] address, output logic [63:0] data);
    ring_operation(OPERATION_READ_BACK, frame_of(COMMAND_READ, address, '0), '0, 0);
    data = operation_result[63:0];
  endtask

  task automatic write_register(logic [15:0] address, logic [63:0] data);
    logic [95:0] result;
    command(frame_of(COMMAND_WRITE, address, data), '0, result);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] data);
    logic [95:0] result;
    command(frame_of(COMMAND_READ, address, '0), '0, result);
    data = result[63:0];
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic wait_cycles(longint count);
    longint target;
    target = cycle + count;
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // The core reset's minimum: 80 ns, 8 clk cycles and 3 ring_clk cycles
  function automatic longint core_reset_cycles();
    longint cycles;
    cycles = longint'($ceil(CORE_RESET_NS / period_ns));
    if (cycles < 8) cycles = 8;
    if (longint'($ceil(3.0 * ring_period_ns / period_ns)) > cycles)
      cycles = longint'($ceil(3.0 * ring_period_ns / period_ns));
    return cycles;
  endfunction

  // Pulse rst_n low for its minimum time and wait until the core runs again
  task automatic core_reset_pulse();
    core_reset_left = int'(core_reset_cycles());
    @(negedge clk);
    while (!rst_n) @(negedge clk);
    wait_cycles(5);
  endtask

  task automatic ring_reset_pulse();
    ring_reset_left = RING_RESET_CYCLES;
    idle_ring(RING_RESET_CYCLES + 6);
    staged = '0;
    staged_valid = 1'b1;
  endtask

  // Both resets from power-up, then wait until the ring side sees the core running
  task automatic bench_start();
    logic [63:0] unused;
    core_reset_hold = 1'b1;
    ring_reset_hold = 1'b1;
    clear_parameters();
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      for (int w = 0; w < 256; w++) sram_known[j][w] = 1'b0;
    @(negedge ring_clk);
    idle_ring(10);
    wait_cycles(core_reset_cycles());
    core_reset_hold = 1'b0;
    ring_reset_hold = 1'b0;
    idle_ring(12);
    staged = '0;
    staged_valid = 1'b1;
    retry_allowed = 1'b1;
    read_register(ADDRESS_ID, unused);
    retry_allowed = 1'b0;
    note("out of reset");
  endtask

  // Next frame start of the running frame counter, at least margin cycles ahead
  function automatic longint next_frame_start(int margin);
    longint at;
    at = cycle + (FRAME_CYCLES - frame_cycle);
    while (at < cycle + margin) at += FRAME_CYCLES;
    return at;
  endfunction

  task automatic keepalive_start(longint at, bit filled);
    keepalive_filled = filled;
    keepalive_next = at;
    keepalive_on = 1'b1;
  endtask

  // Stop planning and return the base of the first crossing not planned
  task automatic keepalive_stop(output longint next);
    keepalive_on = 1'b0;
    next = keepalive_next;
  endtask

  task automatic wait_drained();
    /*verilator unroll_disable*/
    for (int i = 0; i < 10 && !model_drained(); i++) wait_cycles(FRAME_CYCLES);
    if (!model_drained()) fail("testbench: the model did not drain");
  endtask

  task automatic set_run(bit value);
    write_register(ADDRESS_CONTROL, 64'(value));
    if (!value) wait_drained();
  endtask

  task automatic check_status_bits(logic [31:0] must_set, logic [31:0] must_clear, string what);
    logic [63:0] value;
    read_register(ADDRESS_STATUS, value);
    if ((value[31:0] & must_set) != must_set || (value[31:0] & must_clear) != 0)
      fail($sformatf("%s: STATUS %08h, expected ones %08h and zeros %08h", what, value[31:0], must_set, must_clear));
  endtask

  task automatic clear_sticky();
    write_register(ADDRESS_STATUS, 64'(STICKY_MASK));
  endtask

  // Random configuration of one model slot
  task automatic configure_random(int slot, bit full);
    int shifts [3];
    batch_write(ADDRESS_MODEL_SLOT, 64'(slot));
    shifts[0] = random_range(6, 9);
    shifts[1] = random_range(5, 8);
    shifts[2] = random_range(4, 7);
    batch_write(ADDRESS_SHIFTS, 64'(shifts[0] | (shifts[1] << 8) | (shifts[2] << 16)));
    /*verilator unroll_disable*/
    for (int f = 0; f < 48; f++) begin
      if (!full && !chance(25)) continue;
      case (f % 3)
        0: batch_write(ADDRESS_NORM + 16'(f), 64'((random_range(-40, 40) & 32'h1FFF) | (random_range(0, 4) << 16)));
        1: batch_write(ADDRESS_NORM + 16'(f), 64'((random_range(-20, 20) & 32'h1FFF) | (random_range(0, 3) << 16)));
        default: batch_write(ADDRESS_NORM + 16'(f), 64'((random_range(96, 160) & 32'h1FFF) | (random_range(0, 2) << 16)));
      endcase
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < 6; b++)
      for (int j = 0; j < 8; j++)
        if (full || chance(25))
          batch_write(ADDRESS_BIAS + 16'(8 * b + j), 64'(random_range(-3000, 3000) & 32'hFFFF));
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      batch_write(ADDRESS_THRESHOLD + 16'(i), 64'(chance(10) ? random_range(0, 262143) : random_range(0, 6000)));
      case (random_range(0, 7))
        0: batch_write(ADDRESS_PRESCALE + 16'(i), 64'd0);
        1, 2: batch_write(ADDRESS_PRESCALE + 16'(i), 64'd1);
        3: batch_write(ADDRESS_PRESCALE + 16'(i), 64'd2);
        4: batch_write(ADDRESS_PRESCALE + 16'(i), 64'd3);
        5: batch_write(ADDRESS_PRESCALE + 16'(i), 64'd7);
        default: batch_write(ADDRESS_PRESCALE + 16'(i), 64'(random_range(1, 20)));
      endcase
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      for (int w = 0; w < 26; w++)
        batch_write(ADDRESS_WEIGHT + 16'(256 * j + 32 * slot + w), random_weights());
    batch_run(1'b1);
  endtask

  function automatic logic [63:0] random_weights();
    logic [63:0] word;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = chance(8) ? 8'(random_range(-128, 127)) : 8'(random_range(-48, 48));
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Cases from the reference model

  logic [95:0]  case_commands [0:1023];
  logic [127:0] case_stimulus [0:16383];
  int           case_command_count;
  longint       case_end;

  task automatic run_case(string name, bit report_power);
    string path;
    int line;
    logic [127:0] header;
    longint base;
    int offset;
    logic [95:0] result;

    // Load the three files
    path = {"tests/cases/", name};
    /*verilator unroll_disable*/
    for (int i = 0; i < 1024; i++) case_commands[i] = '1;
    for (int i = 0; i < 16384; i++) case_stimulus[i] = {4{32'hDEAD_BEEF}};
    for (int i = 0; i < 4096; i++) case_expected[i] = {80{1'b1}} - 80'd1;
    $readmemh({path, ".cmd.hex"}, case_commands);
    $readmemh({path, ".in.hex"}, case_stimulus);
    $readmemh({path, ".exp.hex"}, case_expected);
    if (case_commands[0] == '1 || case_stimulus[0] == {4{32'hDEAD_BEEF}} ||
        case_expected[0] == {80{1'b1}} - 80'd1) begin
      fail($sformatf("case %s is missing or empty", name));
      return;
    end
    case_command_count = 0;
    while (case_command_count < 1024 && case_commands[case_command_count] != '0) begin
      if (case_commands[case_command_count] == '1) begin
        fail($sformatf("case %s: command list has no terminating zero frame", name));
        return;
      end
      case_command_count++;
    end
    case_expected_count = 0;
    while (case_expected_count < 4096 && case_expected[case_expected_count] != {80{1'b1}}) begin
      if (case_expected[case_expected_count] == {80{1'b1}} - 80'd1) begin
        fail($sformatf("case %s: expected list has no terminating line", name));
        return;
      end
      if (case_expected_count > 0 &&
          case_expected[case_expected_count][79:48] <= case_expected[case_expected_count - 1][79:48])
        fail($sformatf("case %s: expected list out of order at line %0d", name, case_expected_count + 2));
      case_expected_count++;
    end
    note($sformatf("case %s: %0d commands, %0d expected outputs", name, case_command_count, case_expected_count));

    // Configuration
    /*verilator unroll_disable*/
    for (int i = 0; i < case_command_count; i++) begin
      command(case_commands[i], i + 1 < case_command_count ? case_commands[i + 1] : 96'd0, result);
      if (result[86:84] != STATUS_OK)
        fail($sformatf("case %s command %0d answered %0d", name, i, result[86:84]));
    end
    note($sformatf("case %s configured", name));

    // Move the ring to its specified 20 ns before the power window. The load above
    // runs at 2.2 ns only to save simulation time, because the ring's function does
    // not depend on the clock ratio and the ring run checks the handshake at 20 ns.
    if (report_power) begin
      set_ring_period(20.0);
      idle_ring(50);
      note("ring_clk at 20 ns");
    end

    // Stimulus
    case_stimulus_start = cycle + 40;
    line = 0;
    forever begin
      if (line >= 16384 || case_stimulus[line] == {4{32'hDEAD_BEEF}}) begin
        fail($sformatf("case %s: stimulus has no end record", name));
        return;
      end
      header = case_stimulus[line];
      base = case_stimulus_start + longint'(header[31:0]);
      if (header[127]) begin
        case_end = longint'(header[31:0]);
        break;
      end
      if (header[32]) strobe_plan[base] = {header[34], header[33], 1'b1};
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        offset = int'(header[64 + 8 * k +: 8]);
        if (offset != 255) begin
          if (beat_plan.exists(base + offset)) fail($sformatf("case %s: beats overlap at line %0d", name, line + 2));
          beat_plan[base + offset] = case_stimulus[line + 1 + k];
        end
      end
      line += 5;
    end

    // Check window: every output of the frames that started before the end
    case_check_end = case_stimulus_start + case_end;
    if (case_expected_count > 0 &&
        case_stimulus_start + longint'(case_expected[case_expected_count - 1][79:48]) >= case_check_end)
      case_check_end = case_stimulus_start + longint'(case_expected[case_expected_count - 1][79:48]) + 1;
    case_expected_index = 0;
    case_nonzero_outputs = 0;
    case_outputs.delete();
    case_held_algo = held_algo;
    case_held_score = held_score;
    case_held_crossing = held_crossing;
    score_first_cycle = -1;
    score_last_cycle = -1;
    score_intervals = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    if (report_power) begin
      power_from_cycle = case_stimulus_start + LATENCY;
      power_to_cycle = case_stimulus_start + case_end;
    end
    case_active = 1'b1;
    note($sformatf("case %s: stimulus of %0d cycles starts", name, case_end));
    wait_until(case_check_end + 2);
    case_active = 1'b0;
    if (case_expected_index != case_expected_count)
      fail($sformatf("case %s: %0d of %0d expected outputs seen", name, case_expected_index, case_expected_count));
    note($sformatf("case %s: %0d expected outputs checked, %0d with a score or bits", name,
                   case_expected_index, case_nonzero_outputs));
  endtask

  // Drop the case's traffic and return to a clean core
  task automatic reset_between_cases();
    core_reset_pulse();
    retry_allowed = 1'b1;
    write_register(ADDRESS_STATUS, 64'(STICKY_MASK));
    retry_allowed = 1'b0;
  endtask

  task automatic print_power_window();
    $display("FIGURE power_from_ns %0.3f", power_from_ns);
    $display("FIGURE power_to_ns %0.3f", power_to_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Runs on the model's cases

  task automatic test_workload();
    real cycles_per_score;
    bench_start();
    run_case("workload", 1'b1);
    cycles_per_score = 0.0;
    if (score_intervals > 0)
      cycles_per_score = real'(score_last_cycle - score_first_cycle) / real'(score_intervals);
    else fail("no scored crossings in the workload");
    note($sformatf("%0d scored crossings, latency %0d to %0d cycles", score_intervals + 1, latency_min, latency_max));
    $display("FIGURE cycles_per_score %0.2f", cycles_per_score);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    print_power_window();
  endtask

  // First and last crossing of every fill train
  task automatic report_trains();
    int line;
    logic [127:0] header;
    longint bases [$];
    bit fills [$];
    int first;
    int trains;
    longint at;
    line = 0;
    forever begin
      header = case_stimulus[line];
      if (header[127]) break;
      bases.push_back(longint'(header[31:0]));
      fills.push_back(header[32] && header[33]);
      line += 5;
    end
    trains = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < bases.size(); i++) begin
      if (!fills[i] || (i > 0 && fills[i - 1])) continue;
      first = i;
      while (i + 1 < bases.size() && fills[i + 1]) i++;
      trains++;
      /*verilator unroll_disable*/
      for (int side = 0; side < 2; side++) begin
        at = bases[side == 0 ? first : i] + LATENCY;
        if (!case_outputs.exists(at)) fail($sformatf("train %0d: no output at case cycle %0d", trains, at));
        else note($sformatf("train %0d %s crossing: case cycle %0d crossing %0d score %0d algo %02h", trains,
                            side == 0 ? "first" : "last", at, case_outputs[at][37:26], case_outputs[at][25:8],
                            case_outputs[at][7:0]));
      end
    end
    if (trains < 2) fail($sformatf("fill case has %0d trains", trains));
  endtask

  task automatic test_fill();
    bench_start();
    run_case("fill", 1'b1);
    report_trains();
    print_power_window();
  endtask

  task automatic test_idle();
    bench_start();
    require_zero_scores = 1'b1;
    run_case("idle", 1'b1);
    require_zero_scores = 1'b0;
    print_power_window();
  endtask

  // Check a score that the scoreboard and a hand calculation must agree on
  task automatic expect_held_score(int score, string what);
    if (last_filled_score != score) fail($sformatf("%s: last score %0d, expected %0d", what, last_filled_score, score));
    else note($sformatf("%s: score %0d", what, score));
  endtask

  task automatic run_crossings(int count);
    longint next;
    keepalive_start(next_frame_start(30), 1'b1);
    wait_cycles(longint'(count) * FRAME_CYCLES);
    keepalive_stop(next);
    wait_until(next + LATENCY + 2);
  endtask

  task automatic test_limits();
    int biases [8];
    int saved_slot;
    int saturation_thresholds [8] = '{0, 1, 131071, 131072, 262143, 65535, 131070, 100000};
    int saturation_prescales [8] = '{1, 2, 1, 1, 1, 65535, 3, 1};
    int rounding_biases [8] = '{-1, -3, 3, 1, -255, 255, -257, 257};
    bench_start();
    run_case("limits", 1'b0);
    saved_slot = model_slot;
    reset_between_cases();
    run_case("limits_shift", 1'b0);

    // Latent means at both saturation limits, with layer 3 weights of 0
    note("latent saturation");
    set_run(1'b0);
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      for (int c = 0; c < 2; c++) batch_write(ADDRESS_WEIGHT + 16'(256 * j + 32 * model_slot + 24 + c), 64'd0);
    batch_write(ADDRESS_SHIFTS, 64'(layer_shift[0] | (layer_shift[1] << 8)));
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) batch_write(ADDRESS_BIAS + 16'(40 + j), 64'h8000);
    for (int i = 0; i < 8; i++) begin
      batch_write(ADDRESS_THRESHOLD + 16'(i), 64'(saturation_thresholds[i]));
      batch_write(ADDRESS_PRESCALE + 16'(i), 64'(saturation_prescales[i]));
    end
    batch_run(1'b1);
    set_run(1'b1);
    keepalive_extremes = 1'b1;
    run_crossings(7);
    expect_held_score(131072, "all latent means -128");
    set_run(1'b0);
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) batch_write(ADDRESS_BIAS + 16'(40 + j), 64'h7FFF);
    batch_run(1'b1);
    set_run(1'b1);
    run_crossings(4);
    expect_held_score(129032, "all latent means 127");

    // Round half up on negative and positive halves, shift 1 on layer 3
    set_run(1'b0);
    batch_write(ADDRESS_SHIFTS, 64'(layer_shift[0] | (layer_shift[1] << 8) | (1 << 16)));
    /*verilator unroll_disable*/
    foreach (biases[i]) begin
      biases[i] = rounding_biases[i];
      batch_write(ADDRESS_BIAS + 16'(40 + i), 64'(biases[i] & 32'hFFFF));
    end
    batch_run(1'b1);
    set_run(1'b1);
    run_crossings(3);
    // Latent means 0, -1, 2, 1, -127, 127, -128, 127
    expect_held_score(0 + 1 + 4 + 1 + 16129 + 16129 + 16384 + 16129, "rounding of layer 3");

    // A PRESCALE write restarts its counter
    note("prescale restart");
    set_run(1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      batch_write(ADDRESS_THRESHOLD + 16'(i), 64'd0);
      batch_write(ADDRESS_PRESCALE + 16'(i), 64'(i + 2));
    end
    batch_run(1'b1);
    set_run(1'b1);
    run_crossings(5);
    set_run(1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i += 2) batch_write(ADDRESS_PRESCALE + 16'(i), 64'(i + 2));
    batch_run(1'b1);
    set_run(1'b1);
    run_crossings(9);

    // Back to the slot of the first case, whose weights are still in the SRAM
    note($sformatf("model slot %0d again", saved_slot));
    set_run(1'b0);
    write_register(ADDRESS_MODEL_SLOT, 64'(saved_slot));
    write_register(ADDRESS_SHIFTS, 64'h00_0708_06);
    set_run(1'b1);
    run_crossings(6);
    keepalive_extremes = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Frame, beat and orbit errors

  // Crossing with beats at the given offsets (255: not sent)
  function automatic void plan_beats(longint base, int offsets [5]);
    logic [511:0] beats;
    beats = event_mix();
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++)
      if (offsets[k] != 255) plan_beat(base + offsets[k], k < 4 ? beats[128 * k +: 128] : beats[127:0]);
  endfunction

  task automatic scenario(string name, logic [31:0] must_set, logic [31:0] must_clear);
    note($sformatf("scenario: %s", name));
    wait_cycles(5 * FRAME_CYCLES);
    check_status_bits(must_set, must_clear, name);
    clear_sticky();
  endtask

  // One crossing of the regular traffic replaced by the given strobe and beats
  task automatic beats_scenario(string name, bit strobe, bit filled, int offsets [5], logic [31:0] must_set,
                                logic [31:0] must_clear);
    longint base;
    bit beats;
    beats = 1'b0;
    foreach (offsets[k]) if (offsets[k] != 255) beats = 1'b1;
    keepalive_stop(base);
    if (strobe) plan_strobe(base, filled, 1'b0);
    if (beats) plan_beats(base, offsets);
    keepalive_start(base + FRAME_CYCLES, 1'b1);
    scenario(name, must_set, must_clear);
  endtask

  // Stop the traffic, reset the core and run it again with a crossing offset
  task automatic restart_orbit(int slot, int offset);
    longint next;
    keepalive_stop(next);
    core_reset_pulse();
    write_register(ADDRESS_MODEL_SLOT, 64'(slot));
    write_register(ADDRESS_OFFSET, 64'(offset));
    write_register(ADDRESS_CONTROL, 64'd1);
  endtask

  task automatic test_errors();
    longint base;
    longint next;
    int start_bunch;
    int slot;
    int late_cycles [3] = '{1, 5, 13};
    int early_cycles [5] = '{8, 11, 13, 20, 27};
    logic [31:0] errors_all;
    logic [31:0] beat_error;
    errors_all = STICKY_MASK;
    beat_error = 32'(1) << BIT_BEAT;

    bench_start();
    run_case("orbit", 1'b0);
    reset_between_cases();
    run_case("orbit_zero", 1'b0);

    // Regular traffic on the running frame counter
    keepalive_start(next_frame_start(30), 1'b1);
    wait_cycles(4 * FRAME_CYCLES);
    clear_sticky();
    check_status_bits(32'h0000_0006, errors_all | 32'h1, "regular traffic");

    // Legal gaps
    beats_scenario("beats with gaps", 1'b1, 1'b1, '{0, 2, 5, 7, 255}, 32'h0, errors_all);

    // Missing, late and extra beats
    beats_scenario("missing beat", 1'b1, 1'b1, '{0, 1, 3, 255, 255}, beat_error, errors_all & ~beat_error);
    beats_scenario("late beat", 1'b1, 1'b1, '{0, 1, 2, 9, 255}, beat_error, errors_all & ~beat_error);
    beats_scenario("extra beat", 1'b1, 1'b1, '{0, 1, 2, 3, 4}, beat_error, errors_all & ~beat_error);

    // Beats of an empty crossing are checked but not used
    beats_scenario("empty crossing with beats", 1'b1, 1'b0, '{0, 1, 2, 3, 255}, 32'h0, errors_all);

    // Missing strobe mid-train: crossing numbers go on, nothing is dropped
    beats_scenario("missing strobe", 1'b0, 1'b0, '{255, 255, 255, 255, 255}, 32'(1) << BIT_MISSING,
                   errors_all & ~(32'(1) << BIT_MISSING));
    beats_scenario("beats without a strobe", 1'b0, 1'b0, '{0, 1, 2, 3, 255}, (32'(1) << BIT_MISSING) | beat_error,
                   (32'(1) << BIT_MISALIGNED) | (32'(1) << BIT_DROPPED) | (32'(1) << BIT_ORBIT));

    // Late strobes after a missing one keep the crossing number
    /*verilator unroll_disable*/
    foreach (late_cycles[index]) begin
      keepalive_stop(base);
      next = base + FRAME_CYCLES + late_cycles[index];
      plan_crossing(next, 1'b1, 1'b0, -1);
      keepalive_start(next + FRAME_CYCLES, 1'b1);
      scenario($sformatf("late strobe at frame cycle %0d", late_cycles[index]),
               (32'(1) << BIT_MISSING) | (32'(1) << BIT_MISALIGNED) | (32'(1) << BIT_DROPPED),
               (32'(1) << BIT_ORBIT) | (32'(1) << BIT_BEAT));
    end

    // Frame cycle 14 after a wrap is early
    keepalive_stop(base);
    next = base + FRAME_CYCLES + 14;
    plan_crossing(next, 1'b1, 1'b0, -1);
    keepalive_start(next + FRAME_CYCLES, 1'b1);
    scenario("strobe at frame cycle 14 after a wrap",
             (32'(1) << BIT_MISSING) | (32'(1) << BIT_MISALIGNED) | (32'(1) << BIT_DROPPED),
             (32'(1) << BIT_ORBIT) | (32'(1) << BIT_BEAT));

    // Early and extra strobes in a strobed frame
    /*verilator unroll_disable*/
    foreach (early_cycles[index]) begin
      keepalive_stop(base);
      plan_crossing(base, 1'b1, 1'b0, -1);
      next = base + early_cycles[index];
      plan_crossing(next, 1'b1, 1'b0, -1);
      keepalive_start(next + FRAME_CYCLES, 1'b1);
      scenario($sformatf("early strobe at frame cycle %0d", early_cycles[index]),
               (32'(1) << BIT_MISALIGNED) | (32'(1) << BIT_DROPPED),
               (32'(1) << BIT_MISSING) | (32'(1) << BIT_ORBIT) | (32'(1) << BIT_BEAT));
    end

    // Offset 100, a start 100 crossings before the marker: no orbit error
    note("orbit: offset 100 from crossing 3464");
    slot = model_slot;
    restart_orbit(slot, 100);
    bunch_check = 1'b1;
    bunch_check_from = 0;
    keepalive_markers = 1'b1;
    keepalive_bunch = ORBIT_CROSSINGS - 100;
    keepalive_start(cycle + 30, 1'b1);
    wait_cycles(110 * FRAME_CYCLES);
    check_status_bits(32'h0, errors_all & ~(32'(1) << BIT_BEAT), "marker where expected, offset 100");

    // A marker one crossing late is a slip
    keepalive_stop(base);
    plan_crossing(base, 1'b1, 1'b1, keepalive_bunch);
    bunch_check = 1'b0;
    keepalive_bunch = (keepalive_bunch + 1) % ORBIT_CROSSINGS;
    keepalive_start(base + FRAME_CYCLES, 1'b1);
    scenario("marker one crossing late", 32'(1) << BIT_ORBIT, 32'(1) << BIT_MISALIGNED);

    // Start at an arbitrary crossing of the orbit: the marker aligns the numbers
    start_bunch = random_range(3300, 3450);
    note($sformatf("orbit: start at crossing %0d", start_bunch));
    restart_orbit(slot, 100);
    keepalive_bunch = start_bunch;
    keepalive_start(cycle + 30, 1'b1);
    bunch_check = 1'b1;
    bunch_check_from = cycle + 30 + longint'(ORBIT_CROSSINGS - start_bunch) * FRAME_CYCLES;
    wait_cycles(longint'(ORBIT_CROSSINGS - start_bunch + 8) * FRAME_CYCLES);
    check_status_bits(32'(1) << BIT_ORBIT, 32'(1) << BIT_MISALIGNED, "first marker after an arbitrary start");
    clear_sticky();

    // Offset 0: the counter starts at 3400, then the marker is expected at its wrap to 0
    note("orbit: offset 0 at the counter wrap");
    restart_orbit(slot, 3400);
    keepalive_markers = 1'b0;
    bunch_check = 1'b0;
    base = cycle + 30;
    plan_crossing(base, 1'b1, 1'b1, 3400);
    keepalive_bunch = 3401;
    keepalive_start(base + FRAME_CYCLES, 1'b1);
    set_run(1'b0);
    write_register(ADDRESS_OFFSET, 64'd0);
    set_run(1'b1);
    if (keepalive_bunch > ORBIT_CROSSINGS - 20) fail("testbench: the counter reached its wrap before the offset was set");
    keepalive_markers = 1'b1;
    bunch_check = 1'b1;
    bunch_check_from = cycle + 60;
    wait_cycles(longint'(ORBIT_CROSSINGS - keepalive_bunch + 8) * FRAME_CYCLES);
    check_status_bits(32'h0, errors_all, "marker at the wrap, offset 0");
    keepalive_stop(base);
    bunch_check = 1'b0;
    keepalive_markers = 1'b0;
    plan_crossing(base, 1'b1, 1'b1, -1);
    keepalive_start(base + FRAME_CYCLES, 1'b1);
    scenario("marker in the middle of the orbit", 32'(1) << BIT_ORBIT, 32'(1) << BIT_MISALIGNED);
    keepalive_stop(base);
    wait_until(base + LATENCY + 2);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring

  function automatic void register_addresses(ref logic [15:0] addresses [$]);
    addresses = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_MODEL_SLOT, ADDRESS_STATUS, ADDRESS_OFFSET,
                  ADDRESS_SHIFTS, ADDRESS_CROSSING};
    /*verilator unroll_disable*/
    for (int f = 0; f < 48; f++) addresses.push_back(ADDRESS_NORM + 16'(f));
    for (int b = 0; b < 48; b++) addresses.push_back(ADDRESS_BIAS + 16'(b));
    for (int i = 0; i < 8; i++) addresses.push_back(ADDRESS_THRESHOLD + 16'(i));
    for (int i = 0; i < 8; i++) addresses.push_back(ADDRESS_PRESCALE + 16'(i));
  endfunction

  task automatic read_registers(ref logic [15:0] addresses [$]);
    /*verilator unroll_disable*/
    foreach (addresses[i]) batch_read(addresses[i]);
    batch_run(1'b1);
  endtask

  // Hold rst_n low, check that an update is answered IN_RESET, then release rst_n
  task automatic expect_in_reset(logic [15:0] address, string what);
    logic [95:0] frame;
    logic [95:0] unused;
    logic [95:0] result;
    longint update_cycle;
    core_reset_hold = 1'b1;
    idle_ring(8);
    frame = frame_of(COMMAND_WRITE, address, 64'h1_2345);
    shift_ring(frame, unused);
    update_ring(update_cycle);
    idle_ring(4);
    shift_ring('0, result);
    staged = '0;
    if (result !== {frame[95:87], 3'(STATUS_IN_RESET), 1'b1, 1'b1, frame[81:0]})
      fail($sformatf("%s: %s", what, frame_text(result)));
    core_reset_hold = 1'b0;
  endtask

  task automatic expect_value(logic [15:0] address, logic [63:0] value, string what);
    logic [63:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: address %04h reads %016h, expected %016h", what, address, data, value));
  endtask

  task automatic test_ring();
    logic [15:0] addresses [$];
    logic [15:0] bad_addresses [$];
    logic [63:0] pattern [logic [15:0]];
    logic [15:0] words [$];
    logic [95:0] frame;
    logic [95:0] second;
    logic [95:0] result;
    logic [95:0] unused;
    logic [479:0] stream;
    logic [479:0] stream_out;
    logic [63:0] value;
    longint update_cycle;
    longint base;
    int classes [$];
    int outcome;
    int end_words [2] = '{0, 255};

    bench_start();
    register_addresses(addresses);

    // Reset values
    note("reset values of every register");
    read_registers(addresses);

    // Two complementary patterns, with bad addresses in between
    bad_addresses = '{16'h0007, 16'h0008, 16'h000F, 16'h0010, 16'h00FF, 16'h0130, 16'h01FF, 16'h0230,
                      16'h02FF, 16'h0308, 16'h030F, 16'h0318, 16'h031F, 16'h0400, 16'h1000, 16'h1101,
                      16'h4000, 16'h7FFF, 16'h8800, 16'hC000, 16'hFFFF};
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("register pattern %0d", pass));
      /*verilator unroll_disable*/
      foreach (addresses[i])
        if (needs_drained(kind_of(addresses[i]))) begin
          if (pass == 0) pattern[addresses[i]] = random64();
          batch_write(addresses[i], pass == 0 ? pattern[addresses[i]] : ~pattern[addresses[i]]);
        end
      batch_run(1'b1);
      if (pass == 1) begin
        /*verilator unroll_disable*/
        foreach (bad_addresses[i]) begin
          batch_write(bad_addresses[i], random64());
          batch_read(bad_addresses[i]);
        end
        batch_write(ADDRESS_ID, random64());
        batch_write(ADDRESS_CROSSING, random64());
        batch_run(1'b0);
      end
      read_registers(addresses);
    end

    // Field limits
    note("field limits");
    write_register(ADDRESS_SHIFTS, 64'hFFFF_FFFF_FF1F_181F);
    expect_value(ADDRESS_SHIFTS, 64'h0017_1717, "shift fields above 23");
    write_register(ADDRESS_SHIFTS, 64'h0000_0000_0016_0100);
    expect_value(ADDRESS_SHIFTS, 64'h0016_0100, "shift fields 0, 1 and 22");
    write_register(ADDRESS_NORM + 16'd47, 64'h000F_1000);
    write_register(ADDRESS_BIAS + 16'd47, 64'hFFFF_FFFF_FFFF_8000);
    write_register(ADDRESS_THRESHOLD + 16'd7, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(ADDRESS_PRESCALE + 16'd7, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(ADDRESS_OFFSET, 64'hFFFF_FFFF_FFFF_FDEB);
    write_register(ADDRESS_MODEL_SLOT, 64'hFFFF_FFFF_FFFF_FFFD);
    batch_read(ADDRESS_NORM + 16'd47);
    batch_read(ADDRESS_BIAS + 16'd47);
    batch_read(ADDRESS_THRESHOLD + 16'd7);
    batch_read(ADDRESS_PRESCALE + 16'd7);
    batch_read(ADDRESS_OFFSET);
    batch_read(ADDRESS_MODEL_SLOT);
    batch_run(1'b1);

    // Reserved command, and controller bits that the core must overwrite
    note("bad command and reserved bits");
    frame = frame_of(COMMAND_RESERVED, ADDRESS_THRESHOLD + 16'd2, random64());
    command(frame, '0, result);
    frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd5, 64'h2_5A5A);
    frame[95:82] = 14'h35FF;
    command(frame, '0, result);
    frame = frame_of(COMMAND_READ, ADDRESS_THRESHOLD + 16'd2, 64'hFFFF_0000_FFFF_0000);
    command(frame, '0, result);

    // Write 1 to clear with nothing set: live bits stay
    write_register(ADDRESS_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_value(ADDRESS_STATUS, 64'h0001, "STATUS after clearing on a clean core");

    // CONTROL, and every drained-only write refused while running
    note("writes while running");
    write_register(ADDRESS_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
    expect_value(ADDRESS_CONTROL, 64'd0, "CONTROL with run 0");
    set_run(1'b1);
    wait_cycles(RUN_WINDOW + 2);
    expect_value(ADDRESS_CONTROL, 64'd1, "CONTROL with run 1");
    expect_value(ADDRESS_STATUS, 64'd0, "STATUS while running without strobes");
    batch_write(ADDRESS_MODEL_SLOT, 64'd6);
    batch_write(ADDRESS_OFFSET, 64'd77);
    batch_write(ADDRESS_SHIFTS, 64'h0003_0303);
    batch_write(ADDRESS_NORM + 16'd5, 64'h0003_0042);
    batch_write(ADDRESS_BIAS + 16'd17, 64'h1234);
    batch_write(ADDRESS_THRESHOLD + 16'd3, 64'h0_4321);
    batch_write(ADDRESS_PRESCALE + 16'd6, 64'h0009);
    batch_write(ADDRESS_WEIGHT + 16'h0364, random64());
    batch_read(ADDRESS_WEIGHT + 16'h0364);
    batch_write(ADDRESS_STATUS, 64'h1F00);
    /*verilator unroll_disable*/
    foreach (addresses[i]) batch_read(addresses[i]);
    batch_run(1'b0);
    set_run(1'b0);
    wait_cycles(RUN_WINDOW + 2);
    expect_value(ADDRESS_STATUS, 64'h0001, "STATUS after run is cleared");

    // All 2,048 weight words take about 20 s of simulation at this RTL's speed, over the
    // time budget. Column j gets every word of model slot j, words 0 and 255 and every
    // word one address bit away from them, all written before any is read back, so a
    // stuck or shorted address bit returns another word's data. Words 0 and 255 are
    // then overwritten with their complement.
    note("weight words and address bit walk");
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      for (int w = 0; w < 256; w++)
        if (w / 32 == j || w == 0 || w == 255 || $countones(8'(w)) inside {1, 7})
          words.push_back(ADDRESS_WEIGHT + 16'(256 * j + w));
    foreach (words[i]) batch_write(words[i], random64());
    batch_run(1'b1);
    /*verilator unroll_disable*/
    foreach (words[i]) batch_read(words[i]);
    batch_run(1'b1);
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      foreach (end_words[w]) begin
        value = register_value(ADDRESS_WEIGHT + 16'(256 * j + end_words[w]));
        batch_write(ADDRESS_WEIGHT + 16'(256 * j + end_words[w]), ~value);
        batch_read(ADDRESS_WEIGHT + 16'(256 * j + end_words[w]));
      end
    batch_run(1'b1);

    // Run the handshake cases at the specified 20 ns, where the cycle counts of the
    // interface hold. The loads and readbacks above run at 2.2 ns to save time.
    set_ring_period(20.0);

    // The all-zero frame and any frame with command 0 do nothing
    note("frames with command 0");
    shift_ring('0, unused);
    update_ring(update_cycle);
    idle_ring(16);
    shift_ring('0, result);
    if (result !== '0) fail($sformatf("all-zero frame came back as %s", frame_text(result)));
    frame = frame_of(COMMAND_NONE, ADDRESS_THRESHOLD + 16'd1, 64'h3_FFFF);
    shift_ring(frame, unused);
    update_ring(update_cycle);
    idle_ring(16);
    shift_ring('0, result);
    if (result !== frame) fail($sformatf("command 0 frame came back as %s", frame_text(result)));
    staged = '0;
    staged_valid = 1'b1;
    expect_value(ADDRESS_THRESHOLD + 16'd1, register_value(ADDRESS_THRESHOLD + 16'd1), "after a command 0 frame");

    // ring_update is ignored while ring_shift is high
    note("update during shifting");
    frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd4, ~register_value(ADDRESS_THRESHOLD + 16'd4) & 64'h3_FFFF);
    /*verilator unroll_disable*/
    for (int i = 0; i < 96; i++) tick_ring(1'b1, 1'b1, frame[i], unused[i]);
    idle_ring(16);
    shift_ring('0, result);
    if (result !== frame) fail($sformatf("frame shifted with ring_update high came back as %s", frame_text(result)));
    staged = '0;
    expect_value(ADDRESS_THRESHOLD + 16'd4, register_value(ADDRESS_THRESHOLD + 16'd4), "after updates during shifting");

    // A second update at each cycle of a transfer: refused with the pending result up to
    // the load 4 cycles after the first update, busy for 4 cycles, then accepted. Only the
    // transfer runs at 20 ns, the frames are shifted at 2.2 ns.
    note("second update in every cycle of a transfer");
    /*verilator unroll_disable*/
    for (int delay = 1; delay <= 12; delay++) begin
      frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd6, random64() & 64'h3_FFFF);
      set_ring_period(2.2);
      shift_ring(frame, unused);
      set_ring_period(20.0);
      update_ring(update_cycle);
      idle_ring(delay - 1);
      update_ring(update_cycle);
      idle_ring(16);
      set_ring_period(2.2);
      shift_ring('0, result);
      staged = '0;
      apply_write(frame[79:64], frame[63:0]);
      outcome = -1;
      if (result[82] && result[81:0] === frame[81:0] && result[95:87] === '0) begin
        if (result[83] && result[86:84] == STATUS_OK) outcome = 0;
        else if (result[83] && result[86:84] == STATUS_BUSY) outcome = 1;
        else if (!result[83] && result[86:84] == STATUS_OK) outcome = 2;
      end
      if (outcome < 0) fail($sformatf("second update %0d cycles after the first: %s", delay, frame_text(result)));
      else if ((delay <= 4 && outcome != 0) || (delay inside {[5:8]} && outcome != 1) || (delay >= 9 && outcome != 2))
        fail($sformatf("second update %0d cycles after the first answered %0d", delay, outcome));
      classes.push_back(outcome);
      idle_ring(16);
    end
    note($sformatf("second update outcomes by delay 1 to 12 (0 refused, 1 busy, 2 accepted): %p", classes));
    set_ring_period(20.0);

    // Update in the edge of the result load: refused, and the earlier result comes with refused = 1
    note("update in the edge of a result load");
    frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd7, random64() & 64'h3_FFFF);
    second = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd0, ~register_value(ADDRESS_THRESHOLD) & 64'h3_FFFF);
    shift_ring(frame, unused);
    update_ring(update_cycle);
    shift_ring(second, unused);
    update_ring(update_cycle);
    poll(frame, '0, result);
    apply_write(frame[79:64], frame[63:0]);
    if (!(result[83] && result[82] && result[86:84] == STATUS_OK && result[81:0] === frame[81:0]))
      fail($sformatf("update in the result edge: expected the first result with refused = 1, got %s", frame_text(result)));
    idle_ring(16);
    expect_value(ADDRESS_THRESHOLD, register_value(ADDRESS_THRESHOLD), "command dropped in the result edge");

    // IN_RESET while the core is in reset
    note("update during a core reset");
    expect_in_reset(ADDRESS_THRESHOLD + 16'd1, "update during a core reset");
    idle_ring(10);
    retry_allowed = 1'b1;
    expect_value(ADDRESS_THRESHOLD + 16'd1, 64'd0, "write refused in reset");
    retry_allowed = 1'b0;

    // Shift through a long core reset: the pending result never lands in the stream
    note("shifting through a long core reset");
    frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd3, 64'h2_A5C3);
    shift_ring(frame, unused);
    update_ring(update_cycle);
    command_started(frame, update_cycle);
    core_reset_hold = 1'b1;
    stream = {random64(), random64(), random64(), random64(), random64(), random64(), random64(), random32()};
    /*verilator unroll_disable*/
    for (int i = 0; i < 480; i++) begin
      if (i == 60) core_reset_hold = 1'b0;
      tick_ring(1'b1, 1'b0, stream[i], stream_out[i]);
    end
    if (stream_out[95:0] !== frame) fail($sformatf("frame before the stream came out as %s", frame_text(stream_out[95:0])));
    if (stream_out[479:96] !== stream[383:0]) fail("ring_out did not pass the stream through unchanged");
    poll(frame, '0, result);
    check_result(frame, result);
    expect_value(ADDRESS_THRESHOLD + 16'd3, 64'h2_A5C3, "write carried out after the core reset");

    // Write 1 to clear, one sticky bit at a time, with regular strobes and run 0
    set_ring_period(2.2);
    note("write 1 to clear");
    base = cycle + 30;
    plan_strobe(base, 1'b0, 1'b0);
    plan_strobe(base + 6, 1'b0, 1'b0);
    keepalive_start(base + 6 + FRAME_CYCLES, 1'b0);
    wait_cycles(3 * FRAME_CYCLES);
    check_status_bits(32'(1) << BIT_MISALIGNED, STICKY_MASK & ~(32'(1) << BIT_MISALIGNED), "early strobe");
    write_register(ADDRESS_STATUS, STICKY_MASK & ~(32'(1) << BIT_MISALIGNED));
    check_status_bits(32'(1) << BIT_MISALIGNED, 32'h0, "clear of the other sticky bits");
    write_register(ADDRESS_STATUS, 32'(1) << BIT_MISALIGNED);
    check_status_bits(32'h5, STICKY_MASK, "clear of STROBE_MISALIGNED");
    keepalive_stop(base);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic test_resets();
    logic [15:0] addresses [$];
    logic [95:0] frame;
    logic [95:0] unused;
    logic [95:0] result;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [15:0] address;
    longint update_cycle;
    longint base;
    bit bit_out;
    int slot;
    int reset_delays [13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 15};
    string expected_text;
    string place_text;
    logic [95:0] read_result;
    logic [15:0] next_address;
    logic [63:0] next_value;

    bench_start();
    register_addresses(addresses);
    slot = random_range(0, 7);
    configure_random(slot, 1'b0);
    set_run(1'b1);
    keepalive_start(cycle + 30, 1'b1);
    wait_cycles(6 * FRAME_CYCLES);

    // Core reset in mid-traffic
    note("core reset in mid-traffic");
    wait_cycles(random_range(0, 27));
    core_reset_pulse();
    wait_cycles(3 * FRAME_CYCLES);
    retry_allowed = 1'b1;
    read_registers(addresses);
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) batch_read(ADDRESS_WEIGHT + 16'(256 * j + 32 * slot + 3 * j));
    batch_run(1'b1);
    retry_allowed = 1'b0;

    // Traffic again with a short configuration
    batch_write(ADDRESS_MODEL_SLOT, 64'(slot));
    batch_write(ADDRESS_SHIFTS, 64'h0005_0607);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      batch_write(ADDRESS_THRESHOLD + 16'(i), 64'(random_range(0, 4000)));
      batch_write(ADDRESS_PRESCALE + 16'(i), 64'(random_range(1, 3)));
    end
    batch_run(1'b1);
    set_run(1'b1);
    wait_cycles(4 * FRAME_CYCLES);

    // Ring reset in mid-traffic
    note("ring reset in mid-traffic");
    // Run the ring at 4.5 ns (five clk cycles) from here, because its reset of four
    // cycles must leave the core time to see the request fall and drop its acknowledge.
    set_ring_period(4.5);
    ring_reset_pulse();
    retry_allowed = 1'b1;
    batch_read(ADDRESS_STATUS);
    batch_read(ADDRESS_CROSSING);
    batch_read(ADDRESS_SHIFTS);
    batch_run(1'b1);
    retry_allowed = 1'b0;
    wait_cycles(4 * FRAME_CYCLES);

    // First strobe after a core reset: the fifth clk edge acts, the fourth does not
    note("first strobe after a core reset");
    keepalive_stop(base);
    /*verilator unroll_disable*/
    for (int index = 0; index < 2; index++) begin
      core_reset_left = int'(core_reset_cycles());
      @(posedge rst_n);
      plan_strobe(cycle + 3 + index, 1'b0, 1'b0);
      wait_cycles(40);
      retry_allowed = 1'b1;
      if (index == 0) check_status_bits(32'h1, 32'h4, "strobe at the fourth edge after rst_n rises");
      else check_status_bits(32'h5, 32'h0, "strobe at the fifth edge after rst_n rises");
      retry_allowed = 1'b0;
    end

    // First shift after a ring reset: the fourth edge is ignored, the fifth acts
    note("first shift after a ring reset");
    frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD, 64'h2_0002);
    ring_reset_left = RING_RESET_CYCLES;
    idle_ring(RING_RESET_CYCLES + 3);
    tick_ring(1'b1, 1'b0, 1'b1, bit_out);
    /*verilator unroll_disable*/
    for (int i = 1; i < 96; i++) tick_ring(1'b1, 1'b0, frame[i], bit_out);
    update_ring(update_cycle);
    command_started(frame, update_cycle);
    poll(frame, '0, result);
    check_result(frame, result);
    expect_value(ADDRESS_THRESHOLD, 64'h2_0002, "frame shifted from the fifth edge after a ring reset");

    // Both resets together from a busy state
    note("both resets together");
    keepalive_start(next_frame_start(30), 1'b1);
    wait_cycles(random_range(3 * FRAME_CYCLES, 5 * FRAME_CYCLES));
    frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd2, 64'h1_5555);
    shift_ring(frame, unused);
    update_ring(update_cycle);
    idle_ring(random_range(0, 8));
    core_reset_left = int'(core_reset_cycles());
    ring_reset_left = RING_RESET_CYCLES;
    idle_ring(12);
    staged = '0;
    staged_valid = 1'b1;
    retry_allowed = 1'b1;
    read_registers(addresses);
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) batch_read(ADDRESS_WEIGHT + 16'(256 * j + 32 * slot + 25 - j));
    batch_run(1'b1);
    retry_allowed = 1'b0;
    keepalive_stop(base);
    wait_until(base + LATENCY + 2);

    // A ring reset in each ring_clk cycle of a write transfer, and a core reset in each
    // ring_clk cycle of a weight write, then read back: the write is carried out in every
    // case, as a ring reset leaves the core running and a core reset keeps the SRAMs. The
    // transfer and the reset run at 20 ns and the frames are shifted at 2.2 ns.
    note("resets in each cycle of a transfer");
    /*verilator unroll_disable*/
    foreach (reset_delays[index]) begin
      /*verilator unroll_disable*/
      for (int target = 0; target < 2; target++)
        for (int which = 0; which < 2; which++) begin
          automatic int delay = reset_delays[index];
          if (target == 0 && which == 0) continue;
          address = target == 0 ? ADDRESS_THRESHOLD + 16'(delay % 8)
                                : ADDRESS_WEIGHT + 16'(256 * (delay % 8) + 32 * slot + delay);
          old_value = register_value(address);
          new_value = target == 0 ? (~old_value & 64'h3_FFFF) : ~old_value;
          frame = frame_of(COMMAND_WRITE, address, new_value);
          set_ring_period(2.2);
          shift_ring(frame, unused);
          set_ring_period(20.0);
          update_ring(update_cycle);
          idle_ring(delay);
          if (which == 0) begin
            core_reset_left = int'(core_reset_cycles());
            idle_ring(8);
          end else begin
            ring_reset_left = RING_RESET_CYCLES;
            idle_ring(RING_RESET_CYCLES + 2);
          end
          idle_ring(8);
          set_ring_period(2.2);
          read_back_value(address, value);
          if (value !== new_value)
            fail($sformatf("%s reset %0d cycles after the update: %04h reads %016h, expected %016h",
                           which == 0 ? "core" : "ring", delay, address, value, new_value));
          apply_write(address, value);
        end
    end

    // A core reset whose fall is swept across a THRESHOLD write, in steps of one clk cycle
    // at 20 ns and of 12 (10.7 ns) at 62 ns. The reset state rises at the second clk edge after rst_n falls. If it is
    // up before the edge where the result loads (4 ring_clk cycles after the update), the
    // request stays high, the core writes again after the reset and the register reads the
    // new value; if it comes after that edge, the reset clears the register for good. In
    // the clk cycle of the load edge either is right. Either way the result frame, shifted
    // out once both the reset and the transfer have ended, has done 1, refused 0, status OK
    // and the data as sent.
    note("core reset in each clk cycle of a transfer");
    // Each step shifts the write's result out while it shifts the read-back in, and the
    // read-back's result out while it shifts the next step's write in.
    address = ADDRESS_THRESHOLD;
    new_value = 64'(random_range(1, 18'h3_FFFF));
    frame = frame_of(COMMAND_WRITE, address, new_value);
    set_ring_period(2.2);
    shift_ring(frame, unused);
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      automatic real transfer_ns = pass == 0 ? 20.0 : 62.0;
      automatic longint step = pass == 0 ? 1 : 12;
      automatic longint span = longint'($ceil(5.0 * transfer_ns / period_ns));
      automatic int kept = 0;
      automatic int cleared = 0;
      /*verilator unroll_disable*/
      for (longint offset = 0; offset <= span; offset += step) begin
        automatic int expected;
        automatic logic [95:0] read_frame;
        automatic logic [95:0] next_frame;
        set_ring_period(transfer_ns);
        reset_after_update = offset;
        update_ring(update_cycle);
        idle_ring(4);
        wait_until(core_reset_until + 8);
        idle_ring(10);
        set_ring_period(2.2);
        read_frame = frame_of(COMMAND_READ, address, '0);
        poll(frame, read_frame, result);
        update_ring(update_cycle);
        next_address = ADDRESS_THRESHOLD + 16'((offset + step) % 8);
        next_value = 64'(random_range(1, 18'h3_FFFF));
        next_frame = pass == 1 && offset + step > span ? '0 : frame_of(COMMAND_WRITE, next_address, next_value);
        poll(read_frame, next_frame, read_result);
        value = read_result[63:0];
        if (read_result !== {9'd0, 3'(STATUS_OK), 1'b0, 1'b1, read_frame[81:64], value})
          fail($sformatf("read-back after a core reset: %s", frame_text(read_result)));
        if (result !== {9'd0, 3'(STATUS_OK), 1'b0, 1'b1, frame[81:0]})
          fail($sformatf("core reset falling %0d clk cycles after the update at %0.0f ns: result %s",
                         offset, transfer_ns, frame_text(result)));
        // 1: the new value, 0: cleared, -1: either
        expected = core_reset_from + 2 < load_edge_cycle ? 1 : core_reset_from + 2 > load_edge_cycle ? 0 : -1;
        expected_text = expected == 1 ? "the new value" : "0";
        if (expected == -1) expected_text = "the new value or 0";
        place_text = core_reset_from + 2 > load_edge_cycle ? "after" : "before";
        if (value === new_value) kept++;
        else if (value === 64'd0) cleared++;
        if ((expected == 1 && value !== new_value) || (expected == 0 && value !== 64'd0) ||
            (expected == -1 && value !== new_value && value !== 64'd0))
          fail($sformatf("core reset falling %0d clk cycles after the update at %0.0f ns, state up in clk cycle %0d, %s the load edge in cycle %0d: %04h reads %016h, expected %s",
                         offset, transfer_ns, core_reset_from + 2, place_text, load_edge_cycle, address, value,
                         expected_text));
        apply_write(address, value);
        address = next_address;
        new_value = next_value;
        frame = next_frame;
      end
      note($sformatf("core reset sweep at %0.0f ns: %0d falls kept the write, %0d cleared it", transfer_ns, kept, cleared));
    end

    // Test mode: with scan_mode = 1 each reset follows its port, so the core is in
    // reset at exactly the clk edges where rst_n is low
    note("core reset with scan_mode = 1");
    set_ring_period(4.5);
    batch_write(ADDRESS_MODEL_SLOT, 64'(slot));
    batch_write(ADDRESS_SHIFTS, 64'h0005_0607);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) batch_write(ADDRESS_PRESCALE + 16'(i), 64'd1);
    batch_run(1'b1);
    set_run(1'b1);
    keepalive_start(next_frame_start(30), 1'b1);
    wait_cycles(5 * FRAME_CYCLES);
    scan_mode_request = 1'b1;
    wait_cycles(6 * FRAME_CYCLES);
    if (east_crossing == '0) fail("testbench: no event before the reset in test mode");

    // Pulse rst_n in mid-traffic: the east port clears at the first low edge
    core_reset_from = cycle + 10;
    core_reset_until = core_reset_from + core_reset_cycles();
    wait_until(core_reset_until + 2 * FRAME_CYCLES);
    keepalive_stop(base);
    wait_until(base + FRAME_CYCLES);

    // A strobe at the last low edge is ignored, one at the first high edge starts the frames
    /*verilator unroll_disable*/
    for (int index = 0; index < 2; index++) begin
      core_reset_from = cycle + 10;
      core_reset_until = core_reset_from + core_reset_cycles();
      plan_strobe(core_reset_until - 1 + index, 1'b0, 1'b0);
      wait_until(core_reset_until + 40);
      if (index == 0) check_status_bits(32'h1, STATUS_DEFINED & ~32'h1, "strobe at the last edge with rst_n low");
      else check_status_bits(32'h5, 32'h0, "strobe at the first edge with rst_n high");
    end

    // A ring update while rst_n is held low is answered IN_RESET
    expect_in_reset(ADDRESS_THRESHOLD + 16'd5, "update with rst_n low in test mode");
    idle_ring(2);
    write_register(ADDRESS_THRESHOLD + 16'd5, 64'h1_2345);
    expect_value(ADDRESS_THRESHOLD + 16'd5, 64'h1_2345, "write after rst_n rises in test mode");

    // Pulse ring_rst_n with the shift register full of ones: ring_out clears at the
    // first low edge, and a frame shifted from the first high edge is carried out
    note("ring reset with scan_mode = 1");
    /*verilator unroll_disable*/
    for (int i = 0; i < 96; i++) tick_ring(1'b1, 1'b0, 1'b1, bit_out);
    ring_reset_left = RING_RESET_CYCLES;
    /*verilator unroll_disable*/
    for (int i = 0; i < RING_RESET_CYCLES; i++) begin
      tick_ring(1'b0, 1'b0, 1'b0, bit_out);
      if (bit_out !== (i == 0))
        fail($sformatf("ring_out is %b in ring_clk cycle %0d of a ring reset in test mode", bit_out, i));
    end
    frame = frame_of(COMMAND_WRITE, ADDRESS_THRESHOLD + 16'd6, 64'h2_A55A);
    /*verilator unroll_disable*/
    for (int i = 0; i < 96; i++) tick_ring(1'b1, 1'b0, frame[i], bit_out);
    update_ring(update_cycle);
    command_started(frame, update_cycle);
    poll(frame, '0, result);
    check_result(frame, result);
    expect_value(ADDRESS_THRESHOLD + 16'd6, 64'h2_A55A, "frame shifted from the first edge after a ring reset in test mode");

    // Back to functional mode through both resets
    note("both resets with scan_mode = 0");
    scan_mode_request = 1'b0;
    wait_cycles(2);
    core_reset_pulse();
    ring_reset_pulse();
    retry_allowed = 1'b1;
    check_status_bits(32'h1, STATUS_DEFINED & ~32'h1, "STATUS after leaving test mode");
    retry_allowed = 1'b0;
    note($sformatf("%0d refused answers retried", retries));
  endtask

  // ---------------------------------------------------------------------------
  // Run cleared at every frame cycle

  realtime clk_rise_time = 0;
  always @(posedge clk) clk_rise_time = $realtime;

  // Frame cycle of a clk cycle while frames keep the phase of the planned strobes
  function automatic int frame_cycle_of(longint at);
    return int'(((at - keepalive_next) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES);
  endfunction

  // clk cycle in which the next ring_clk rising edge falls, seen from a falling edge
  function automatic longint cycle_at_next_ring_edge();
    return cycle + longint'($floor(($realtime + ring_period_ns / 2.0 - clk_rise_time) / period_ns));
  endfunction

  task automatic test_stop();
    logic [95:0] frame;
    logic [95:0] sram_write;
    logic [95:0] unused;
    logic [95:0] result;
    longint update_cycle;
    longint base;
    int slot;
    int target;
    int running_answers;
    bit stopped;

    bench_start();
    slot = random_range(0, 7);
    configure_random(slot, 1'b0);
    set_run(1'b1);
    keepalive_start(cycle + 30, 1'b1);
    wait_cycles(4 * FRAME_CYCLES);

    /*verilator unroll_disable*/
    for (int iteration = 0; iteration < 32; iteration++) begin
      stopped = iteration >= 28;
      target = stopped ? 9 * (iteration - 28) : iteration;
      if (stopped) begin
        keepalive_stop(base);
        wait_cycles(3 * FRAME_CYCLES);
      end

      // Clear run with the update edge in frame cycle target
      frame = frame_of(COMMAND_WRITE, ADDRESS_CONTROL, 64'd0);
      sram_write = frame_of(COMMAND_WRITE, ADDRESS_WEIGHT + 16'(256 * random_range(0, 7) + 32 * slot + random_range(0, 25)),
                            random_weights());
      shift_ring(frame, unused);
      /*verilator unroll_disable*/
      for (int i = 0; i < 100 && frame_cycle_of(cycle_at_next_ring_edge()) != target; i++)
        idle_ring(1);
      update_ring(update_cycle);
      command_started(frame, update_cycle);
      if (frame_cycle_of(update_cycle) != target)
        fail($sformatf("testbench: update edge at frame cycle %0d, aimed at %0d", frame_cycle_of(update_cycle), target));
      poll(frame, sram_write, result);
      check_result(frame, result);

      // Weight write polled until the engine has drained
      running_answers = 0;
      /*verilator unroll_disable*/
      for (int tries = 0; tries < 20; tries++) begin
        command(sram_write, sram_write, result);
        if (result[86:84] == STATUS_OK) break;
        running_answers++;
      end
      if (result[86:84] != STATUS_OK) fail("weight write never accepted after run was cleared");
      if (model_drained() == 1'b0) fail("testbench: the model has not drained");
      if (iteration % 4 == 3) check_status_bits(32'h1, 32'h2, "drained after run was cleared");
      if (stopped) note($sformatf("run cleared at frame cycle %0d without strobes: %0d RUNNING answers", target, running_answers));
      else note($sformatf("run cleared at frame cycle %0d: %0d RUNNING answers", target, running_answers));

      // Traffic with the new weight
      if (stopped) keepalive_start(next_frame_start(30), 1'b1);
      set_run(1'b1);
      wait_cycles(4 * FRAME_CYCLES);
    end
    keepalive_stop(base);
    wait_until(base + LATENCY + 2);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic

  longint random_traffic_end = 0;

  task automatic plan_random_traffic(int count, int error_percent);
    longint base;
    longint strobe_at;
    int offsets [5];
    bit filled;
    base = started ? next_frame_start(40) : cycle + 40;
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      filled = chance(70);
      strobe_at = base;
      offsets = '{255, 255, 255, 255, 255};
      if (filled) begin
        int legal [4];
        legal_offsets(legal);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) offsets[k] = legal[k];
      end
      if (chance(error_percent)) begin
        case (random_range(0, 8))
          0: begin
            // Missing strobe, sometimes with beats
            if (chance(50)) offsets = '{255, 255, 255, 255, 255};
            plan_beats(base, offsets);
            base += FRAME_CYCLES;
            continue;
          end
          1: begin
            // Late strobe after a missing one
            strobe_at = base + FRAME_CYCLES + random_range(1, 13);
          end
          2: begin
            // Early strobe after a quiet frame
            plan_strobe(base, 1'b0, 1'b0);
            strobe_at = base + random_range(8, 27);
          end
          3: offsets[random_range(0, 3)] = 255;
          4: begin
            offsets = '{0, 1, 2, 3, 255};
            offsets[3] = random_range(8, 20);
          end
          5: offsets = '{0, 1, 2, 3, 4};
          6: if (!filled) offsets = '{0, 1, 2, 3, 255};
          7: begin
            plan_strobe(strobe_at, filled, 1'b1);
            /*verilator unroll_disable*/
            for (int k = 0; k < 5; k++) if (offsets[k] != 255 && chance(5)) offsets[k] = 255;
            plan_beats(strobe_at, offsets);
            base = strobe_at + FRAME_CYCLES;
            continue;
          end
          default: filled = !filled;
        endcase
      end
      plan_strobe(strobe_at, filled, 1'b0);
      plan_beats(strobe_at, offsets);
      base = strobe_at + FRAME_CYCLES;
    end
    random_traffic_end = base;
  endtask

  task automatic test_random();
    int error_percent;
    error_percent = seed == 1 ? 0 : 12 * (seed - 1);
    bench_start();
    configure_random(random_range(0, 7), 1'b1);
    set_run(1'b1);
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      note($sformatf("random traffic, phase %0d, %0d%% errors", phase, error_percent));
      keepalive_extremes = phase == 2;
      plan_random_traffic(60, error_percent);
      wait_until(random_traffic_end + 2 * FRAME_CYCLES);
      set_run(1'b0);
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++) begin
        case (random_range(0, 4))
          0: batch_write(ADDRESS_THRESHOLD + 16'(random_range(0, 7)), 64'(random_range(0, 8000)));
          1: batch_write(ADDRESS_PRESCALE + 16'(random_range(0, 7)), 64'(random_range(0, 5)));
          2: batch_write(ADDRESS_NORM + 16'(random_range(0, 47)), random64());
          3: batch_write(ADDRESS_BIAS + 16'(random_range(0, 47)), 64'(random_range(-4000, 4000)));
          default: batch_write(ADDRESS_SHIFTS, 64'(random_range(5, 9) | (random_range(4, 8) << 8) | (random_range(3, 7) << 16)));
        endcase
      end
      batch_read(ADDRESS_STATUS);
      batch_read(ADDRESS_CROSSING);
      batch_run(1'b1);
      clear_sticky();
      set_run(1'b1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main

  real watchdog_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Every run starts the ring at 2.2 ns to keep within the time budget, and moves it
    // to its specified 20 ns for the power window and the handshake cases. Successive
    // edges at 2.2 ns step through every frame cycle within 50 ring cycles.
    ring_period_ns = 2.2;
    if ($value$plusargs("ring_period_ns=%f", ring_period_fixed)) ring_period_ns = ring_period_fixed;
    model_reset();

    case (test_name)
      "workload": watchdog_ns = 0.5e6;
      "fill":     watchdog_ns = 0.5e6;
      "idle":     watchdog_ns = 0.5e6;
      "limits":   watchdog_ns = 4.0e6;
      "errors":   watchdog_ns = 6.0e6;
      "ring":     watchdog_ns = 12.0e6;
      "resets":   watchdog_ns = 6.0e6;
      "stop":     watchdog_ns = 4.0e6;
      "random":   watchdog_ns = 4.0e6;
      default:    watchdog_ns = 1.0e6;
    endcase
    if (ring_period_fixed > 2.2) watchdog_ns = watchdog_ns * ring_period_fixed / 2.2;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog, test %s still running at %0.0f ns (cycle %0d)", test_name, $realtime, cycle);
        $finish;
      end
    join_none

    note($sformatf("start, seed %0d, clk period %0.3f ns", seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "fill":     test_fill();
      "idle":     test_idle();
      "limits":   test_limits();
      "errors":   test_errors();
      "ring":     test_ring();
      "resets":   test_resets();
      "stop":     test_stop();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("done: %0d ring commands, %0d east events (%0d filled), %0d ring cycles", command_count,
                   output_count, filled_output_count, ring_cycles));
    if (error_count != 0) $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
