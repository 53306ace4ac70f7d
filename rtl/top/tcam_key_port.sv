// ============================================================================
// tcam_key_port.sv : key port register at the west edge
// ============================================================================

module tcam_key_port (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic [119:0] key_data,
  input  logic [15:0]  key_tag,
  output logic         valid_e1,
  output logic [119:0] key_e1,
  output logic [15:0]  tag_e1
);

  logic key_clk;

  // Valid
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_e1 <= 1'b0;
    end else begin
      valid_e1 <= key_valid;
    end
  end

  // Key and tag, loaded only with a key
  tcam_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_e1 <= key_data;
    tag_e1 <= key_tag;
  end

endmodule
