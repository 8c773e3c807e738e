// Reset synchronizer

module adt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  // Clear at once, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Two plain flops, so that the reset also asserts on a clock edge
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  // Follow the port in test mode
  assign rst = scan_mode ? ~rst_n : ~hold_stage[1];

endmodule
