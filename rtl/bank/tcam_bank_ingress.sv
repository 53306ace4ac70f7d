// ============================================================================
// tcam_bank_ingress.sv : request port registers and write-data hold
// ============================================================================

module tcam_bank_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   req_op,
  input  logic [127:0] req_data,
  input  logic [1:0]   req_table,
  input  logic [3:0]   req_subword,
  input  logic [7:0]   req_row,
  input  logic [1:0]   req_word,

  output logic         stage3_lookup,
  output logic         stage3_write,
  output logic         stage3_read,
  output logic         stage3_bpt,
  output logic         stage3_apt,
  output logic         stage3_default,
  output logic         stage3_enable,
  output logic [11:0]  stage3_selected,
  output logic [7:0]   stage3_row,
  output logic [1:0]   stage3_word,
  output logic [119:0] stage3_key,
  output logic [127:0] write_data_q
);

  logic lookup;
  logic write;
  logic read;
  logic key_clk;
  logic hold_clk;
  logic hold_load;

  // Operation codes: 1 lookup, 2 write, 3 read
  assign lookup = req_op == 2'd1;
  assign write  = req_op == 2'd2;
  assign read   = req_op == 2'd3;

  // Operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_lookup <= 1'b0;
      stage3_write  <= 1'b0;
      stage3_read   <= 1'b0;
    end else begin
      stage3_lookup <= lookup;
      stage3_write  <= write;
      stage3_read   <= read;
    end
  end

  // Table, sub-word, row and word
  always_ff @(posedge clk) begin
    stage3_bpt     <= req_table == 2'd0;
    stage3_apt     <= req_table == 2'd1;
    stage3_default <= req_table == 2'd2;
    stage3_enable  <= req_table == 2'd3;
    for (int s = 0; s < 12; s++) begin
      stage3_selected[s] <= req_subword == 4'(s);
    end
    stage3_row  <= req_row;
    stage3_word <= req_word;
  end

  // Key
  tcam_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    stage3_key <= req_data[119:0];
  end

  // Write-data hold
  assign hold_load = write | !rst_n;

  tcam_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Only one table operation is in flight, so the row stays here until the
  // last stage that writes a table has taken it. The register clears in
  // reset so that the default vectors can load zeros from it.
  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= req_data;
    end
  end

endmodule
