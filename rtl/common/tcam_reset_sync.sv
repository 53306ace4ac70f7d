// ============================================================================
// tcam_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module tcam_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In scan mode the reset follows its pin, so that test controls it. The
  // OR form equals a multiplexer here, because held is low whenever rst_n
  // is, and it gives the raw pin no timing arc with scan_mode at 0.
  assign rst_sync_n = held | (scan_mode & rst_n);

endmodule
