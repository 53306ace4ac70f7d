// ============================================================================
// tcam_error_log.sv : action-row error log, table 6
// ============================================================================

module tcam_error_log (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        hit_e13,
  input  logic [8:0]  rule_e13,
  input  logic [7:0]  syndrome_e13,
  input  logic        op_e13,
  input  logic        op_log,
  input  logic        op_read,
  input  logic        op_word_high,
  input  logic        command_raw,
  output logic [31:0] log_word0,
  output logic [31:0] log_word1
);

  logic        uncorrectable;
  logic        error;
  logic        error_corrected;
  logic        error_uncorrectable;
  logic        first;
  logic        log_command;
  logic        clear_word0;
  logic        clear_word1;
  logic        log_enable;
  logic        log_clk;
  logic        corrected_seen;
  logic        uncorrectable_seen;
  logic [8:0]  first_rule;
  logic        first_uncorrectable;
  logic [7:0]  first_syndrome;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  // --------------------------------------------------------------------------
  // Error class
  // --------------------------------------------------------------------------

  // The class is the decoder's own, so that the log agrees with res_error
  tcam_secded_decode u_class (
    .stored        (56'd0),
    .syndrome      (syndrome_e13),
    .data          (),
    .uncorrectable (uncorrectable)
  );

  assign error               = hit_e13 & (|syndrome_e13);
  assign error_corrected     = error & !uncorrectable;
  assign error_uncorrectable = error & uncorrectable;
  assign first               = error & !corrected_seen & !uncorrectable_seen;

  // --------------------------------------------------------------------------
  // Log commands
  // --------------------------------------------------------------------------

  // A write clears the whole log, and a read with RAW clears the word that
  // it returns. Both act at the stage-14 edge of their own slot, the edge
  // that also loads the read word, so a read sees every earlier lookup.
  assign log_command = op_e13 & op_log;
  assign clear_word0 = log_command & (!op_read | (command_raw & !op_word_high));
  assign clear_word1 = log_command & (!op_read | (command_raw & op_word_high));

  // --------------------------------------------------------------------------
  // Log registers
  // --------------------------------------------------------------------------

  // The gate opens in reset so that the log clears
  assign log_enable = error | log_command | !core_rst_n;

  tcam_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_enable),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!core_rst_n | clear_word0) begin
      corrected_seen      <= 1'b0;
      uncorrectable_seen  <= 1'b0;
      first_rule          <= '0;
      first_uncorrectable <= 1'b0;
      first_syndrome      <= '0;
    end else begin
      corrected_seen      <= corrected_seen | error_corrected;
      uncorrectable_seen  <= uncorrectable_seen | error_uncorrectable;
      if (first) begin
        first_rule          <= rule_e13;
        first_uncorrectable <= uncorrectable;
        first_syndrome      <= syndrome_e13;
      end
    end
  end

  // Counts saturate at all ones
  always_ff @(posedge log_clk) begin
    if (!core_rst_n | clear_word1) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (error_corrected & !(&corrected_count)) begin
        corrected_count     <= corrected_count + 16'd1;
      end
      if (error_uncorrectable & !(&uncorrectable_count)) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read words
  // --------------------------------------------------------------------------

  assign log_word0 = {12'd0, first_syndrome, first_uncorrectable, first_rule, uncorrectable_seen, corrected_seen};
  assign log_word1 = {uncorrectable_count, corrected_count};

endmodule
