// ============================================================================
// tcam_secded_decode.sv : (64,56) SEC-DED correction from the syndrome
// ============================================================================

module tcam_secded_decode (
  input  logic [55:0] stored,
  input  logic [7:0]  syndrome,
  output logic [55:0] data,
  output logic        uncorrectable
);

  logic [55:0] flip;
  logic [7:0]  check_fault;

  // Data bit, column as in the encoder
  for (genvar c = 2; c < 8; c++) begin : g_high
    for (genvar b = 1; b < c; b++) begin : g_middle
      for (genvar a = 0; a < b; a++) begin : g_low
        localparam int Index = c * (c - 1) * (c - 2) / 6 + b * (b - 1) / 2 + a;

        assign flip[Index] = syndrome == 8'((1 << c) | (1 << b) | (1 << a));
      end
    end
  end

  // Check bit
  for (genvar k = 0; k < 8; k++) begin : g_check
    assign check_fault[k] = syndrome == 8'(1 << k);
  end

  assign data          = stored ^ flip;
  assign uncorrectable = (|syndrome) & !(|flip) & !(|check_fault);

endmodule
