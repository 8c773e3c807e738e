// Parameter ring node

module adt_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic        request,
  output logic [81:0] hold_word,
  input  logic        ack,
  input  logic [63:0] result_data,
  input  logic [2:0]  result_status,
  input  logic        core_reset
);

  localparam logic [2:0] StatusBusy = 3'd4;
  localparam logic [2:0] StatusInReset = 3'd5;

  logic [95:0] frame;
  logic        refused;
  logic        ack_seen;
  logic        ack_held;
  logic        core_reset_seen;
  logic        closing;
  logic        closing_last;
  logic        close;
  logic        update;
  logic        load_result;
  logic        accept;
  logic        answer_busy;
  logic        answer_reset;
  logic        frame_clk;
  logic        hold_clk;

  // Core state seen on the ring clock
  adt_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  adt_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  // Load the result after two samples of the acknowledge without a core reset
  always_ff @(posedge ring_clk) begin
    ack_held <= ack_seen;
  end

  // The reset state seen at a load edge is two edges old. The request stays
  // high until the samples taken at the edge before the load and at the load
  // edge itself are seen (closing, then closing_last). A core reset in either
  // reopens the transfer: the request stays high, the core carries the command
  // out again once it leaves reset, and its result loads again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      closing <= 1'b0;
      closing_last <= 1'b0;
    end else begin
      closing <= load_result;
      closing_last <= closing && !core_reset_seen;
    end
  end

  assign close = closing_last && !core_reset_seen;

  // Decode the update and the handshake
  assign update = ring_update && !ring_shift && frame[81:80] != 2'd0;
  assign load_result = request && !closing && !closing_last && ack_seen && ack_held && !core_reset_seen
                       && !ring_shift;
  assign accept = update && !request && !ack_seen && !core_reset_seen;
  assign answer_busy = update && ((!request && ack_seen) || closing || closing_last);
  assign answer_reset = update && !request && !ack_seen && core_reset_seen;

  // Shift register
  adt_clock_gate u_gate_frame (
    .clk         (ring_clk),
    .enable      (ring_rst | ring_shift | load_result | answer_busy | answer_reset),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (ring_rst) begin
      frame <= 96'd0;
    end else if (ring_shift) begin
      frame <= {ring_in, frame[95:1]};
    end else if (load_result) begin
      frame <= {9'd0, result_status, refused || update, 1'b1, hold_word[81:64], result_data};
    end else begin
      // Answer a refused update at once, leaving the other bits as shifted in
      frame[86:82] <= {answer_busy ? StatusBusy : StatusInReset, 2'b11};
    end
  end

  assign ring_out = frame[0];

  // Holding register, stable while the transfer is open
  adt_clock_gate u_gate_hold (
    .clk         (ring_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= frame[81:0];
  end

  // Request, dropped two edges after the result load
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (close) begin
      request <= 1'b0;
    end
  end

  // Refused flag, reported with the pending result
  always_ff @(posedge ring_clk) begin
    if (ring_rst || load_result) begin
      refused <= 1'b0;
    end else if (update && request && !closing && !closing_last) begin
      refused <= 1'b1;
    end
  end

endmodule
