// ============================================================================
// tcam_merge.sv : bank priority merge at the spine centre
// ============================================================================

module tcam_merge (
  input  logic            clk,
  input  logic [3:0]      rsp_hit,
  input  logic [3:0][6:0] rsp_rule,
  input  logic [3:0][31:0] rsp_rdata,
  output logic            hit_e11,
  output logic [8:0]      rule_e11,
  output logic [31:0]     bank_rdata
);

  logic [3:0] select;
  logic [6:0] rule_low;

  // Lowest-numbered bank that hit
  assign select[0] = rsp_hit[0];
  assign select[1] = rsp_hit[1] & !rsp_hit[0];
  assign select[2] = rsp_hit[2] & !(|rsp_hit[1:0]);
  assign select[3] = rsp_hit[3] & !(|rsp_hit[2:0]);

  assign rule_low = ({7{select[0]}} & rsp_rule[0])
                  | ({7{select[1]}} & rsp_rule[1])
                  | ({7{select[2]}} & rsp_rule[2])
                  | ({7{select[3]}} & rsp_rule[3]);

  // Later stages rely on the rule reading zero on a miss
  always_ff @(posedge clk) begin
    hit_e11  <= |rsp_hit;
    rule_e11 <= {select[3] | select[2], select[3] | select[1], rule_low};
  end

  // Only the addressed bank drives read data, the others hold it at zero
  assign bank_rdata = rsp_rdata[0] | rsp_rdata[1] | rsp_rdata[2] | rsp_rdata[3];

endmodule
