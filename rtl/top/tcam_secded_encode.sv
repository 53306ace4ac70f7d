// ============================================================================
// tcam_secded_encode.sv : (64,56) SEC-DED check-bit encoder
// ============================================================================

module tcam_secded_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  logic [55:0] member [8];

  // Column j is the j-th byte value with exactly three bits set, counted in
  // ascending order. For set bits c > b > a that index is C(c,3) + C(b,2) + a.
  for (genvar c = 2; c < 8; c++) begin : g_high
    for (genvar b = 1; b < c; b++) begin : g_middle
      for (genvar a = 0; a < b; a++) begin : g_low
        localparam int Index = c * (c - 1) * (c - 2) / 6 + b * (b - 1) / 2 + a;

        for (genvar k = 0; k < 8; k++) begin : g_check
          assign member[k][Index] = (k == a) || (k == b) || (k == c);
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_parity
    assign check[k] = ^(data & member[k]);
  end

endmodule
