// ============================================================================
// tcam_bank_channel.sv : facing pair of sub-words and pair AND
// ============================================================================

module tcam_bank_channel #(
  parameter int RULES = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [127:0]     write_data,

  input  logic             stage3_lookup,
  input  logic             stage3_write,
  input  logic             stage3_read,
  input  logic             stage3_bpt,
  input  logic [1:0]       stage3_selected,
  input  logic [4:0]       stage3_row,
  input  logic [9:0]       stage3_hi,

  input  logic             stage4_lookup,
  input  logic             stage4_read,
  input  logic             stage4_bpt,
  input  logic [1:0]       stage4_selected,
  input  logic [1:0]       stage4_word,
  input  logic [9:0]       stage4_lo,

  input  logic             stage5_lookup,

  input  logic             stage6_lookup,
  input  logic             stage6_write,
  input  logic             stage6_read,
  input  logic             stage6_apt,
  input  logic [1:0]       stage6_selected,
  input  logic [7:0]       stage6_row,

  input  logic             stage7_lookup,
  input  logic             stage7_write,
  input  logic             stage7_read,
  input  logic             stage7_apt,
  input  logic             stage7_default,
  input  logic [1:0]       stage7_selected,
  input  logic [1:0]       stage7_word,

  output logic [RULES-1:0] pair_vector_q,
  output logic [31:0]      readback_q
);

  logic [RULES-1:0] vector         [2];
  logic [31:0]      subword_bpt    [2];
  logic [31:0]      subword_vector [2];
  logic             pair_clk;
  logic             readback_load;
  logic             readback_clk;

  // Sub-words 2c and 2c+1
  for (genvar s = 0; s < 2; s++) begin : gen_subword
    tcam_bank_subword #(
      .RULES (RULES)
    ) u_subword (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .write_data      (write_data),
      .stage3_lookup   (stage3_lookup),
      .stage3_write    (stage3_write),
      .stage3_read     (stage3_read),
      .stage3_bpt      (stage3_bpt),
      .stage3_selected (stage3_selected[s]),
      .stage3_row      (stage3_row),
      .stage3_hi       (stage3_hi[5*s +: 5]),
      .stage4_lookup   (stage4_lookup),
      .stage4_read     (stage4_read),
      .stage4_bpt      (stage4_bpt),
      .stage4_selected (stage4_selected[s]),
      .stage4_word     (stage4_word),
      .stage4_lo       (stage4_lo[5*s +: 5]),
      .stage5_lookup   (stage5_lookup),
      .stage6_lookup   (stage6_lookup),
      .stage6_write    (stage6_write),
      .stage6_read     (stage6_read),
      .stage6_apt      (stage6_apt),
      .stage6_selected (stage6_selected[s]),
      .stage6_row      (stage6_row),
      .stage7_write    (stage7_write),
      .stage7_read     (stage7_read),
      .stage7_apt      (stage7_apt),
      .stage7_default  (stage7_default),
      .stage7_selected (stage7_selected[s]),
      .stage7_word     (stage7_word),
      .bpt_readback    (subword_bpt[s]),
      .vector          (vector[s]),
      .vector_readback (subword_vector[s])
    );
  end

  // Readback word of the pair, registered here so that the word select and
  // the return to the strip fall in separate cycles. Every channel loads, and
  // those that do not hold the row load zero.
  assign readback_load = (stage4_read & stage4_bpt) | (stage7_read & (stage7_apt | stage7_default));

  tcam_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_q <= subword_bpt[0] | subword_bpt[1] | subword_vector[0] | subword_vector[1];
  end

  // Pair AND
  tcam_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage7_lookup),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_vector_q <= vector[0] & vector[1];
  end

endmodule
