// ============================================================================
// tcam_result.sv : SEC-DED correction and result port registers
// ============================================================================

module tcam_result (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        valid_e13,
  input  logic [15:0] tag_e13,
  input  logic        hit_e13,
  input  logic [8:0]  rule_e13,
  input  logic [55:0] action_e13,
  input  logic [7:0]  syndrome_e13,
  input  logic        miss_write,
  input  logic [55:0] miss_data,
  output logic        res_valid,
  output logic        res_hit,
  output logic [8:0]  res_rule,
  output logic [55:0] res_action,
  output logic [15:0] res_tag,
  output logic        res_error,
  output logic [55:0] miss_action
);

  logic [55:0] corrected;
  logic        uncorrectable;
  logic [55:0] action_next;
  logic        miss_enable;
  logic        miss_clk;

  tcam_secded_decode u_decode (
    .stored        (action_e13),
    .syndrome      (syndrome_e13),
    .data          (corrected),
    .uncorrectable (uncorrectable)
  );

  // --------------------------------------------------------------------------
  // Result ports
  // --------------------------------------------------------------------------

  // The result registers are never gated and load zero in a slot without a
  // result.
  assign action_next = hit_e13 ? corrected : (miss_action & {56{valid_e13}});

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_valid  <= 1'b0;
      res_hit    <= 1'b0;
      res_rule   <= '0;
      res_action <= '0;
      res_tag    <= '0;
      res_error  <= 1'b0;
    end else begin
      res_valid  <= valid_e13;
      res_hit    <= hit_e13;
      res_rule   <= rule_e13;
      res_action <= action_next;
      res_tag    <= tag_e13 & {16{valid_e13}};
      res_error  <= hit_e13 & uncorrectable;
    end
  end

  // --------------------------------------------------------------------------
  // Miss action
  // --------------------------------------------------------------------------

  // The gate opens in reset so that the register clears
  assign miss_enable = miss_write | !core_rst_n;

  tcam_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_enable),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    if (!core_rst_n) begin
      miss_action <= '0;
    end else begin
      miss_action <= miss_data;
    end
  end

endmodule
