// ============================================================================
// tcam_reset_control.sv : reset synchronizers, reset pipeline and copies
// ============================================================================

module tcam_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       scan_mode,
  output logic [3:0] bank_rst_n,
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       core_rst_apb_n,
  output logic       core_rst_seen_n,
  output logic       apb_rst_core_n
);

  logic core_sync_n;
  logic core_stage_n;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  tcam_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_sync_n)
  );

  // The last stage has one copy beside each bank and one for the top, so
  // that every bank's reset port is driven from its own register.
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    bank_rst_n   <= {4{core_stage_n}};
    core_rst_n   <= core_stage_n;
  end

  // --------------------------------------------------------------------------
  // APB reset
  // --------------------------------------------------------------------------

  tcam_reset_sync u_apb_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Copies into the other domain
  // --------------------------------------------------------------------------

  // Neither copy is reset. Each one keeps tracking the other domain's reset
  // while its own domain is in reset.
  tcam_sync2 u_core_to_apb (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_apb_n)
  );

  tcam_sync2 u_apb_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_rst_core_n)
  );

  // The APB copy of the core reset, returned to the core. The core clears
  // its acknowledge toggle only once the APB side has seen the reset, so the
  // APB side never takes that clear for an acknowledge.
  tcam_sync2 u_core_return (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_apb_n),
    .q     (core_rst_seen_n)
  );

endmodule
