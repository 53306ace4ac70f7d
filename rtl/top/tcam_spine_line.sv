// ============================================================================
// tcam_spine_line.sv : valid, table-operation and tag delay line
// ============================================================================

module tcam_spine_line (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         valid_e1,
  input  logic [15:0]  tag_e1,
  input  logic         launch,
  output logic         valid_e13,
  output logic         op_e10,
  output logic         op_e11,
  output logic         op_e13,
  output logic [15:0]  tag_e13
);

  logic [13:2] valid_line;
  logic [13:2] op_line;
  logic [15:0] tag_line [13:2];

  // Stage k of each line is the slot at edge k
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_line <= '0;
      op_line    <= '0;
    end else begin
      valid_line <= {valid_line[12:2], valid_e1};
      op_line    <= {op_line[12:2], launch};
    end
  end

  always_ff @(posedge clk) begin
    tag_line[2] <= tag_e1;
    for (int stage = 3; stage <= 13; stage++) begin
      tag_line[stage] <= tag_line[stage - 1];
    end
  end

  assign valid_e13 = valid_line[13];
  assign op_e10    = op_line[10];
  assign op_e11    = op_line[11];
  assign op_e13    = op_line[13];
  assign tag_e13   = tag_line[13];

endmodule
