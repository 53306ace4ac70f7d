// ============================================================================
// tcam_bank_control.sv : operation pipeline from BPT read to encode
// ============================================================================

module tcam_bank_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stage3_lookup,
  input  logic        stage3_write,
  input  logic        stage3_read,
  input  logic        stage3_bpt,
  input  logic        stage3_apt,
  input  logic        stage3_default,
  input  logic        stage3_enable,
  input  logic [11:0] stage3_selected,
  input  logic [7:0]  stage3_row,
  input  logic [1:0]  stage3_word,
  input  logic [59:0] stage3_lo,

  output logic        stage4_lookup,
  output logic        stage4_read,
  output logic        stage4_bpt,
  output logic [11:0] stage4_selected,
  output logic [1:0]  stage4_word,
  output logic [59:0] stage4_lo,

  output logic        stage5_lookup,

  output logic        stage6_lookup,
  output logic        stage6_write,
  output logic        stage6_read,
  output logic        stage6_apt,
  output logic [11:0] stage6_selected,
  output logic [7:0]  stage6_row,

  output logic        stage7_lookup,
  output logic        stage7_write,
  output logic        stage7_read,
  output logic        stage7_apt,
  output logic        stage7_default,
  output logic [11:0] stage7_selected,
  output logic [1:0]  stage7_word,

  output logic        stage8_lookup,

  output logic        stage9_lookup,
  output logic        stage9_write,
  output logic        stage9_read,
  output logic        stage9_enable
);

  logic        stage4_write;
  logic        stage4_apt;
  logic        stage4_default;
  logic        stage4_enable;
  logic [7:0]  stage4_row;
  logic        stage5_write;
  logic        stage5_read;
  logic        stage5_apt;
  logic        stage5_default;
  logic        stage5_enable;
  logic [11:0] stage5_selected;
  logic [7:0]  stage5_row;
  logic [1:0]  stage5_word;
  logic        stage6_default;
  logic        stage6_enable;
  logic [1:0]  stage6_word;
  logic        stage7_enable;
  logic        stage8_write;
  logic        stage8_read;
  logic        stage8_enable;
  logic        lo_clk;

  // Operation, never gated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_lookup <= 1'b0;
      stage4_write  <= 1'b0;
      stage4_read   <= 1'b0;
      stage5_lookup <= 1'b0;
      stage5_write  <= 1'b0;
      stage5_read   <= 1'b0;
      stage6_lookup <= 1'b0;
      stage6_write  <= 1'b0;
      stage6_read   <= 1'b0;
      stage7_lookup <= 1'b0;
      stage7_write  <= 1'b0;
      stage7_read   <= 1'b0;
      stage8_lookup <= 1'b0;
      stage8_write  <= 1'b0;
      stage8_read   <= 1'b0;
      stage9_lookup <= 1'b0;
      stage9_write  <= 1'b0;
      stage9_read   <= 1'b0;
    end else begin
      stage4_lookup <= stage3_lookup;
      stage4_write  <= stage3_write;
      stage4_read   <= stage3_read;
      stage5_lookup <= stage4_lookup;
      stage5_write  <= stage4_write;
      stage5_read   <= stage4_read;
      stage6_lookup <= stage5_lookup;
      stage6_write  <= stage5_write;
      stage6_read   <= stage5_read;
      stage7_lookup <= stage6_lookup;
      stage7_write  <= stage6_write;
      stage7_read   <= stage6_read;
      stage8_lookup <= stage7_lookup;
      stage8_write  <= stage7_write;
      stage8_read   <= stage7_read;
      stage9_lookup <= stage8_lookup;
      stage9_write  <= stage8_write;
      stage9_read   <= stage8_read;
    end
  end

  // Table operation fields, kept up to the last stage that uses each
  always_ff @(posedge clk) begin
    stage4_bpt      <= stage3_bpt;
    stage4_apt      <= stage3_apt;
    stage4_default  <= stage3_default;
    stage4_enable   <= stage3_enable;
    stage4_selected <= stage3_selected;
    stage4_row      <= stage3_row;
    stage4_word     <= stage3_word;

    stage5_apt      <= stage4_apt;
    stage5_default  <= stage4_default;
    stage5_enable   <= stage4_enable;
    stage5_selected <= stage4_selected;
    stage5_row      <= stage4_row;
    stage5_word     <= stage4_word;

    stage6_apt      <= stage5_apt;
    stage6_default  <= stage5_default;
    stage6_enable   <= stage5_enable;
    stage6_selected <= stage5_selected;
    stage6_row      <= stage5_row;
    stage6_word     <= stage5_word;

    stage7_apt      <= stage6_apt;
    stage7_default  <= stage6_default;
    stage7_enable   <= stage6_enable;
    stage7_selected <= stage6_selected;
    stage7_word     <= stage6_word;

    stage8_enable   <= stage7_enable;

    stage9_enable   <= stage8_enable;
  end

  // Low key bits beside the BPT read
  tcam_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (stage3_lookup),
    .test_enable (scan_en),
    .gated_clk   (lo_clk)
  );

  always_ff @(posedge lo_clk) begin
    stage4_lo <= stage3_lo;
  end

endmodule
