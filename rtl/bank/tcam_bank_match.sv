// ============================================================================
// tcam_bank_match.sv : AND of the six channel vectors
// ============================================================================

module tcam_bank_match #(
  parameter int RULES = 128
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  stage8_lookup,
  input  logic [5:0][RULES-1:0] pair_vector,
  output logic [RULES-1:0]      match_q
);

  logic [RULES-1:0] product [6];
  logic             match_clk;

  // The product runs from channel to channel towards the encoder, so that
  // no cut of the logic strip carries more than one vector.
  assign product[0] = pair_vector[0];

  for (genvar c = 1; c < 6; c++) begin : gen_chain
    assign product[c] = product[c-1] & pair_vector[c];
  end

  // Match register
  tcam_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (stage8_lookup),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_q <= product[5];
  end

endmodule
