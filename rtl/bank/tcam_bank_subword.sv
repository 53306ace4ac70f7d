// ============================================================================
// tcam_bank_subword.sv : one sub-word's tables, rank and vector
// ============================================================================

module tcam_bank_subword #(
  parameter int RULES = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [127:0]     write_data,

  // BPT read
  input  logic             stage3_lookup,
  input  logic             stage3_write,
  input  logic             stage3_read,
  input  logic             stage3_bpt,
  input  logic             stage3_selected,
  input  logic [4:0]       stage3_row,
  input  logic [4:0]       stage3_hi,

  // BPT register
  input  logic             stage4_lookup,
  input  logic             stage4_read,
  input  logic             stage4_bpt,
  input  logic             stage4_selected,
  input  logic [1:0]       stage4_word,
  input  logic [4:0]       stage4_lo,

  // Rank
  input  logic             stage5_lookup,

  // APT read
  input  logic             stage6_lookup,
  input  logic             stage6_write,
  input  logic             stage6_read,
  input  logic             stage6_apt,
  input  logic             stage6_selected,
  input  logic [7:0]       stage6_row,

  // Default select
  input  logic             stage7_write,
  input  logic             stage7_read,
  input  logic             stage7_apt,
  input  logic             stage7_default,
  input  logic             stage7_selected,
  input  logic [1:0]       stage7_word,

  output logic [31:0]      bpt_readback,
  output logic [RULES-1:0] vector,
  output logic [31:0]      vector_readback
);

  logic             bpt_access;
  logic             bpt_enable;
  logic             bpt_write;
  logic [4:0]       bpt_address;
  logic [45:0]      bpt_data;
  logic [31:0]      bpt_word;
  logic             map_clk;
  logic [31:0]      bpt_map_q;
  logic [7:0]       bpt_base_q;
  logic [4:0]       bpt_lo_q;
  logic [30:0]      below;
  logic [4:0]       rank;
  logic             rank_clk;
  logic [4:0]       rank_q;
  logic             present_q;
  logic [7:0]       rank_base_q;
  logic             lookup_present;
  logic             apt_access;
  logic             apt_enable;
  logic             apt_write;
  logic [7:0]       apt_address;
  logic [127:0]     apt_data;
  logic             select_apt_q;
  logic             default_load;
  logic             default_clk;
  logic [RULES-1:0] default_vector_q;
  logic [127:0]     vector_row;

  // BPT access
  assign bpt_access  = stage3_selected & stage3_bpt & (stage3_write | stage3_read);
  assign bpt_enable  = stage3_lookup | bpt_access;
  assign bpt_write   = bpt_access & stage3_write;
  assign bpt_address = stage3_lookup ? stage3_hi : stage3_row;

  tcam_sram_bpt u_bpt (
    .clk        (clk),
    .enable     (bpt_enable),
    .write      (bpt_write),
    .address    (bpt_address),
    .write_data (write_data[45:0]),
    .read_data  (bpt_data)
  );

  // BPT readback
  assign bpt_word = stage4_word[0] ? {18'd0, bpt_data[45:32]} : bpt_data[31:0];

  assign bpt_readback = (stage4_selected & stage4_bpt & stage4_read) ? bpt_word : '0;

  // BPT register
  tcam_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (stage4_lookup),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    bpt_map_q  <= bpt_data[31:0];
    bpt_base_q <= bpt_data[39:32];
    bpt_lo_q   <= stage4_lo;
  end

  // Rank: present bits below lo
  always_comb begin
    for (int b = 0; b < 31; b++) begin
      below[b] = bpt_map_q[b] & (5'(b) < bpt_lo_q);
    end
  end

  always_comb begin
    rank = '0;
    for (int b = 0; b < 31; b++) begin
      rank = rank + 5'(below[b]);
    end
  end

  tcam_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (stage5_lookup),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_q      <= rank;
    present_q   <= bpt_map_q[bpt_lo_q];
    rank_base_q <= bpt_base_q;
  end

  // APT access
  assign lookup_present = stage6_lookup & present_q;
  assign apt_access     = stage6_selected & stage6_apt & (stage6_write | stage6_read);
  assign apt_enable     = lookup_present | apt_access;
  assign apt_write      = apt_access & stage6_write;
  assign apt_address    = stage6_lookup ? rank_base_q + 8'(rank_q) : stage6_row;

  tcam_sram_apt u_apt (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (apt_enable),
    .write      (apt_write),
    .address    (apt_address),
    .write_data (write_data),
    .read_data  (apt_data)
  );

  // APT or default for the next stage
  always_ff @(posedge clk) begin
    select_apt_q <= lookup_present | (apt_access & stage6_read);
  end

  // The default vector clears by loading the write-data hold register, which
  // is zero from the first reset cycle on, so its gate is held open through
  // reset. The bank reset lasts far longer than the two cycles this takes.
  assign default_load = (stage7_selected & stage7_default & stage7_write) | !rst_n;

  tcam_clock_gate u_default_gate (
    .clk         (clk),
    .enable      (default_load),
    .test_enable (scan_en),
    .gated_clk   (default_clk)
  );

  always_ff @(posedge default_clk) begin
    default_vector_q <= write_data[RULES-1:0];
  end

  // Default select
  assign vector = select_apt_q ? apt_data[RULES-1:0] : default_vector_q;

  // APT and default readback
  assign vector_row      = 128'(vector);
  assign vector_readback = (stage7_selected & stage7_read & (stage7_apt | stage7_default)) ? vector_row[32*stage7_word +: 32] : '0;

endmodule
