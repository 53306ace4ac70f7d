// ============================================================================
// tcam_command_core.sv : core side of the table-command handshake
// ============================================================================

module tcam_command_core (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_core_n,
  input  logic         core_rst_seen_n,
  input  logic         scan_en,
  input  logic         request_toggle,
  input  logic         valid_e1,
  input  logic         op_e10,
  input  logic         op_e13,
  input  logic         op_read,
  input  logic         op_action,
  input  logic         op_miss,
  input  logic         op_log,
  input  logic         op_word_high,
  input  logic [31:0]  bank_rdata,
  input  logic [63:0]  row_e13,
  input  logic [55:0]  miss_action,
  input  logic [31:0]  log_word0,
  input  logic [31:0]  log_word1,
  output logic         launch,
  output logic         ack_toggle,
  output logic [31:0]  readback
);

  logic        handshake_rst_n;
  logic        ack_rst_n;
  logic        request_sync;
  logic        launched;
  logic        pending;
  logic        top_table;
  logic        readback_load;
  logic        readback_clk;
  logic [31:0] action_word;
  logic [31:0] miss_word;
  logic [31:0] log_word;
  logic [31:0] top_word;
  logic [31:0] readback_next;

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------

  // The side stays in reset until the APB side has seen a core reset too,
  // and the acknowledge toggle is cleared only from then on.
  assign handshake_rst_n = core_rst_n & apb_rst_core_n & core_rst_seen_n;
  assign ack_rst_n       = apb_rst_core_n & core_rst_seen_n;

  tcam_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Launch into a slot without a key
  assign pending = (request_sync ^ ack_toggle) & !launched & handshake_rst_n;
  assign launch  = pending & !valid_e1;

  // An operation that was launched before an APB reset still reaches its
  // table, but its completion finds launched clear and returns no acknowledge.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      launched <= 1'b0;
    end else if (launch) begin
      launched <= 1'b1;
    end else if (op_e13 & launched) begin
      launched <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ack_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (op_e13 & launched & handshake_rst_n) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Readback
  // --------------------------------------------------------------------------

  // Bank tables answer at the merge, the action, miss-action and error-log
  // tables at the result stage
  assign top_table     = op_action | op_miss | op_log;
  assign readback_load = op_read & ((op_e10 & !top_table) | (op_e13 & top_table));

  assign action_word   = op_word_high ? row_e13[63:32] : row_e13[31:0];
  assign miss_word     = op_word_high ? {8'd0, miss_action[55:32]} : miss_action[31:0];
  assign log_word      = op_word_high ? log_word1 : log_word0;
  assign top_word      = op_action ? action_word : (op_miss ? miss_word : log_word);
  assign readback_next = top_table ? top_word : bank_rdata;

  tcam_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback <= readback_next;
  end

endmodule
