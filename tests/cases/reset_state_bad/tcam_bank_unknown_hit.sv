// ============================================================================
// tcam_bank_unknown_hit.sv : bank model whose hit stays unknown
// ============================================================================

module tcam_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   req_op,
  input  logic [127:0] req_data,
  input  logic [1:0]   req_table,
  input  logic [3:0]   req_subword,
  input  logic [7:0]   req_row,
  input  logic [1:0]   req_word,
  output logic         rsp_hit,
  output logic [6:0]   rsp_rule,
  output logic [31:0]  rsp_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The hit register is never reset, as if its reset had been lost
  logic hit_q;

  always_ff @(posedge clk) begin
    hit_q <= hit_q;
  end

  assign rsp_hit   = hit_q;
  assign rsp_rule  = '0;
  assign rsp_rdata = '0;
  assign scan_out  = '0;

endmodule
