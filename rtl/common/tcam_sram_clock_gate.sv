// ============================================================================
// tcam_sram_clock_gate.sv : clock gate ahead of one SRAM clock pin
// ============================================================================

module tcam_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Sized for the 60 ps clock slew into the SRAM's 25 fF clock pin
  ICGx5_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
