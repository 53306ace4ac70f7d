// ============================================================================
// tcam_bank_encoder.sv : priority encoder, bank enable and hit
// ============================================================================

module tcam_bank_encoder #(
  parameter int RULES = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [RULES-1:0]         match,
  input  logic                     stage9_lookup,
  input  logic                     stage9_write,
  input  logic                     stage9_enable,
  input  logic                     write_bit,
  output logic                     enable_q,
  output logic                     rsp_hit,
  output logic [$clog2(RULES)-1:0] rsp_rule
);

  localparam int INDEX_BITS = $clog2(RULES);
  localparam int LEAVES     = 1 << INDEX_BITS;

  logic [LEAVES-1:0]     leaf;
  logic                  node_valid [LEAVES];
  logic [INDEX_BITS-1:0] node_index [LEAVES];
  logic                  lookup_enabled;

  assign leaf = LEAVES'(match);

  // Lowest set bit by a tree of pairs. Each level halves the nodes in place,
  // and a node takes its lower child's index whenever that child holds a set
  // bit, so an empty vector gives rule 0.
  always_comb begin
    for (int n = 0; n < LEAVES; n++) begin
      node_valid[n] = leaf[n];
      node_index[n] = '0;
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int n = 0; n < (LEAVES >> (level + 1)); n++) begin
        node_index[n] = node_valid[2*n] ? node_index[2*n] : node_index[2*n+1] | (INDEX_BITS'(node_valid[2*n+1]) << level);
        node_valid[n] = node_valid[2*n] | node_valid[2*n+1];
      end
    end
  end

  // Hit and rule
  assign lookup_enabled = stage9_lookup & enable_q;

  always_ff @(posedge clk) begin
    rsp_hit  <= lookup_enabled & node_valid[0];
    rsp_rule <= lookup_enabled ? node_index[0] : '0;
  end

  // Bank enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else if (stage9_write & stage9_enable) begin
      enable_q <= write_bit;
    end
  end

endmodule
