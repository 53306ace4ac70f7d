// ============================================================================
// tcam_action_table.sv : action SRAMs and the action register
// ============================================================================

module tcam_action_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        hit_e11,
  input  logic [8:0]  rule_e11,
  input  logic        table_access,
  input  logic        op_read,
  input  logic [8:0]  op_row,
  input  logic [63:0] write_row,
  output logic        hit_e13,
  output logic [8:0]  rule_e13,
  output logic [63:0] row_e13,
  output logic [7:0]  syndrome_e13
);

  logic        access;
  logic        write;
  logic        high;
  logic [7:0]  address;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic        hit_e12;
  logic [8:0]  rule_e12;
  logic        read_e12;
  logic        high_e12;
  logic        row_clk;
  logic [63:0] read_row;
  logic [7:0]  recomputed;

  // --------------------------------------------------------------------------
  // Action read or table access
  // --------------------------------------------------------------------------

  // A lookup reads only on a hit, and a table operation never shares its slot
  // with a lookup.
  assign access  = hit_e11 | table_access;
  assign write   = table_access & !op_read;
  assign high    = table_access ? op_row[8] : rule_e11[8];
  assign address = table_access ? op_row[7:0] : rule_e11[7:0];

  tcam_sram_action u_action_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (access & !high),
    .write      (write),
    .address    (address),
    .write_data (write_row),
    .read_data  (read_low)
  );

  tcam_sram_action u_action_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (access & high),
    .write      (write),
    .address    (address),
    .write_data (write_row),
    .read_data  (read_high)
  );

  always_ff @(posedge clk) begin
    hit_e12  <= hit_e11;
    rule_e12 <= rule_e11;
    read_e12 <= access & !write;
    high_e12 <= high;
  end

  // --------------------------------------------------------------------------
  // Action register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    hit_e13  <= hit_e12;
    rule_e13 <= rule_e12;
  end

  assign read_row = high_e12 ? read_high : read_low;

  // The syndrome is taken here, beside the SRAM, so that the result stage
  // only corrects.
  tcam_secded_encode u_encode (
    .data  (read_row[55:0]),
    .check (recomputed)
  );

  tcam_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_e12),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_e13      <= read_row;
    syndrome_e13 <= read_row[63:56] ^ recomputed;
  end

endmodule
