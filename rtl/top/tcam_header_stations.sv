// ============================================================================
// tcam_header_stations.sv : header-vector stations, north and south
// ============================================================================

module tcam_header_stations (
  input  logic         clk,
  input  logic [639:0] hv_in,
  output logic [639:0] hv_out
);

  logic [639:0] north;

  always_ff @(posedge clk) begin
    north  <= hv_in;
    hv_out <= north;
  end

endmodule
