// ============================================================================
// tcam_bank_readback.sv : read word hold and rsp_rdata register
// ============================================================================

module tcam_bank_readback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stage4_read,
  input  logic             stage4_bpt,
  input  logic             stage7_read,
  input  logic             stage7_apt,
  input  logic             stage7_default,
  input  logic             stage9_read,
  input  logic             stage9_enable,
  input  logic             enable_q,
  input  logic [5:0][31:0] channel_readback,
  output logic [31:0]      rsp_rdata
);

  logic        capture;
  logic        capture_q;
  logic [31:0] word;
  logic        readback_clk;
  logic [31:0] readback_q;

  // The channels load their words one cycle ahead of the hold register
  assign capture = (stage4_read & stage4_bpt) | (stage7_read & (stage7_apt | stage7_default));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= capture;
    end
  end

  // Every channel holds zero unless it holds the row being read
  always_comb begin
    word = '0;
    for (int c = 0; c < 6; c++) begin
      word = word | channel_readback[c];
    end
  end

  // Readback hold
  tcam_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_q <= word;
  end

  // Read data port
  always_ff @(posedge clk) begin
    if (stage9_read & stage9_enable) begin
      rsp_rdata <= {31'd0, enable_q};
    end else if (stage9_read) begin
      rsp_rdata <= readback_q;
    end else begin
      rsp_rdata <= '0;
    end
  end

endmodule
