// Majuro-ADT ports and instance

// The including testbench sets RESETS_AT_START, the level of rst_n and
// ring_rst_n at time 0, and SCAN_AT_START, that of scan_en and scan_mode.

  // Inputs
  logic         clk = 1'b0;
  logic         rst_n = RESETS_AT_START;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = RESETS_AT_START;
  logic         west_strobe = 1'b0;
  logic         west_filled = 1'b0;
  logic         west_orbit = 1'b0;
  logic         west_valid = 1'b0;
  logic [127:0] west_data = '0;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = SCAN_AT_START;
  logic         scan_mode = SCAN_AT_START;
  logic [15:0]  scan_in = '0;

  // Outputs
  wire          east_valid;
  wire [7:0]    east_algo;
  wire [17:0]   east_score;
  wire [11:0]   east_crossing;
  wire          ring_out;
  wire [15:0]   scan_out;

  majuro_adt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .west_strobe   (west_strobe),
    .west_filled   (west_filled),
    .west_orbit    (west_orbit),
    .west_valid    (west_valid),
    .west_data     (west_data),
    .east_valid    (east_valid),
    .east_algo     (east_algo),
    .east_score    (east_score),
    .east_crossing (east_crossing),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
