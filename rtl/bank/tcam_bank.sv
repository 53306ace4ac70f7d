// ============================================================================
// tcam_bank.sv : rule bank partition
// ============================================================================

module tcam_bank #(
  parameter int RULES = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [1:0]               req_op,
  input  logic [127:0]             req_data,
  input  logic [1:0]               req_table,
  input  logic [3:0]               req_subword,
  input  logic [7:0]               req_row,
  input  logic [1:0]               req_word,

  output logic                     rsp_hit,
  output logic [$clog2(RULES)-1:0] rsp_rule,
  output logic [31:0]              rsp_rdata,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  logic                   stage3_lookup;
  logic                   stage3_write;
  logic                   stage3_read;
  logic                   stage3_bpt;
  logic                   stage3_apt;
  logic                   stage3_default;
  logic                   stage3_enable;
  logic [11:0]            stage3_selected;
  logic [7:0]             stage3_row;
  logic [1:0]             stage3_word;
  logic [119:0]           stage3_key;
  logic [59:0]            stage3_hi;
  logic [59:0]            stage3_lo;
  logic [127:0]           write_data_q;

  logic                   stage4_lookup;
  logic                   stage4_read;
  logic                   stage4_bpt;
  logic [11:0]            stage4_selected;
  logic [1:0]             stage4_word;
  logic [59:0]            stage4_lo;
  logic                   stage5_lookup;
  logic                   stage6_lookup;
  logic                   stage6_write;
  logic                   stage6_read;
  logic                   stage6_apt;
  logic [11:0]            stage6_selected;
  logic [7:0]             stage6_row;
  logic                   stage7_lookup;
  logic                   stage7_write;
  logic                   stage7_read;
  logic                   stage7_apt;
  logic                   stage7_default;
  logic [11:0]            stage7_selected;
  logic [1:0]             stage7_word;
  logic                   stage8_lookup;
  logic                   stage9_lookup;
  logic                   stage9_write;
  logic                   stage9_read;
  logic                   stage9_enable;

  logic [5:0][RULES-1:0]  pair_vector;
  logic [5:0][31:0]       channel_readback;
  logic [RULES-1:0]       match_q;
  logic                   enable_q;

  logic                   bank_rst_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // The reset is registered at the port, so that it reaches the channels'
  // clock-gate enables in a cycle of its own. The slice drives its first
  // request in the cycle after the port releases, when this register has
  // released too, so the extra stage costs nothing.
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // Ingress
  tcam_bank_ingress u_ingress (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .req_op          (req_op),
    .req_data        (req_data),
    .req_table       (req_table),
    .req_subword     (req_subword),
    .req_row         (req_row),
    .req_word        (req_word),
    .stage3_lookup   (stage3_lookup),
    .stage3_write    (stage3_write),
    .stage3_read     (stage3_read),
    .stage3_bpt      (stage3_bpt),
    .stage3_apt      (stage3_apt),
    .stage3_default  (stage3_default),
    .stage3_enable   (stage3_enable),
    .stage3_selected (stage3_selected),
    .stage3_row      (stage3_row),
    .stage3_word     (stage3_word),
    .stage3_key      (stage3_key),
    .write_data_q    (write_data_q)
  );

  // Key split: sub-word s is key bits 10s+9 to 10s
  for (genvar s = 0; s < 12; s++) begin : gen_key
    assign stage3_hi[5*s +: 5] = stage3_key[10*s+5 +: 5];
    assign stage3_lo[5*s +: 5] = stage3_key[10*s +: 5];
  end

  // Operation pipeline
  tcam_bank_control u_control (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .stage3_lookup   (stage3_lookup),
    .stage3_write    (stage3_write),
    .stage3_read     (stage3_read),
    .stage3_bpt      (stage3_bpt),
    .stage3_apt      (stage3_apt),
    .stage3_default  (stage3_default),
    .stage3_enable   (stage3_enable),
    .stage3_selected (stage3_selected),
    .stage3_row      (stage3_row),
    .stage3_word     (stage3_word),
    .stage3_lo       (stage3_lo),
    .stage4_lookup   (stage4_lookup),
    .stage4_read     (stage4_read),
    .stage4_bpt      (stage4_bpt),
    .stage4_selected (stage4_selected),
    .stage4_word     (stage4_word),
    .stage4_lo       (stage4_lo),
    .stage5_lookup   (stage5_lookup),
    .stage6_lookup   (stage6_lookup),
    .stage6_write    (stage6_write),
    .stage6_read     (stage6_read),
    .stage6_apt      (stage6_apt),
    .stage6_selected (stage6_selected),
    .stage6_row      (stage6_row),
    .stage7_lookup   (stage7_lookup),
    .stage7_write    (stage7_write),
    .stage7_read     (stage7_read),
    .stage7_apt      (stage7_apt),
    .stage7_default  (stage7_default),
    .stage7_selected (stage7_selected),
    .stage7_word     (stage7_word),
    .stage8_lookup   (stage8_lookup),
    .stage9_lookup   (stage9_lookup),
    .stage9_write    (stage9_write),
    .stage9_read     (stage9_read),
    .stage9_enable   (stage9_enable)
  );

  // Channels, each a facing pair of APTs
  for (genvar c = 0; c < 6; c++) begin : gen_channel
    tcam_bank_channel #(
      .RULES (RULES)
    ) u_channel (
      .clk             (clk),
      .rst_n           (bank_rst_n),
      .scan_en         (scan_en),
      .write_data      (write_data_q),
      .stage3_lookup   (stage3_lookup),
      .stage3_write    (stage3_write),
      .stage3_read     (stage3_read),
      .stage3_bpt      (stage3_bpt),
      .stage3_selected (stage3_selected[2*c +: 2]),
      .stage3_row      (stage3_row[4:0]),
      .stage3_hi       (stage3_hi[10*c +: 10]),
      .stage4_lookup   (stage4_lookup),
      .stage4_read     (stage4_read),
      .stage4_bpt      (stage4_bpt),
      .stage4_selected (stage4_selected[2*c +: 2]),
      .stage4_word     (stage4_word),
      .stage4_lo       (stage4_lo[10*c +: 10]),
      .stage5_lookup   (stage5_lookup),
      .stage6_lookup   (stage6_lookup),
      .stage6_write    (stage6_write),
      .stage6_read     (stage6_read),
      .stage6_apt      (stage6_apt),
      .stage6_selected (stage6_selected[2*c +: 2]),
      .stage6_row      (stage6_row),
      .stage7_lookup   (stage7_lookup),
      .stage7_write    (stage7_write),
      .stage7_read     (stage7_read),
      .stage7_apt      (stage7_apt),
      .stage7_default  (stage7_default),
      .stage7_selected (stage7_selected[2*c +: 2]),
      .stage7_word     (stage7_word),
      .pair_vector_q   (pair_vector[c]),
      .readback_q      (channel_readback[c])
    );
  end

  // AND across channels
  tcam_bank_match #(
    .RULES (RULES)
  ) u_match (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage8_lookup (stage8_lookup),
    .pair_vector   (pair_vector),
    .match_q       (match_q)
  );

  // Encoder and hit
  tcam_bank_encoder #(
    .RULES (RULES)
  ) u_encoder (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .match         (match_q),
    .stage9_lookup (stage9_lookup),
    .stage9_write  (stage9_write),
    .stage9_enable (stage9_enable),
    .write_bit     (write_data_q[0]),
    .enable_q      (enable_q),
    .rsp_hit       (rsp_hit),
    .rsp_rule      (rsp_rule)
  );

  // Readback
  tcam_bank_readback u_readback (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .stage4_read     (stage4_read),
    .stage4_bpt      (stage4_bpt),
    .stage7_read     (stage7_read),
    .stage7_apt      (stage7_apt),
    .stage7_default  (stage7_default),
    .stage9_read     (stage9_read),
    .stage9_enable   (stage9_enable),
    .enable_q        (enable_q),
    .channel_readback (channel_readback),
    .rsp_rdata       (rsp_rdata)
  );

endmodule
