// Hand-off test top

module handoff_top (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          west_strobe,
  input          west_filled,
  input          west_orbit,
  input          west_valid,
  input  [127:0] west_data,
  output         east_valid,
  output [7:0]   east_algo,
  output [17:0]  east_score,
  output [11:0]  east_crossing,
  input          ring_in,
  input          ring_shift,
  input          ring_update,
  output         ring_out,
  input          scan_en,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  majuro_adt u_macro (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .west_strobe(west_strobe),
    .west_filled(west_filled),
    .west_orbit(west_orbit),
    .west_valid(west_valid),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_algo(east_algo),
    .east_score(east_score),
    .east_crossing(east_crossing),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
