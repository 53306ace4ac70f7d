// ============================================================================
// tcam_broadcast.sv : broadcast station, one operation per slot
// ============================================================================

module tcam_broadcast (
  input  logic           clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic           valid_e1,
  input  logic [119:0]   key_e1,
  input  logic           launch,
  input  logic           command_read,
  input  logic [2:0]     command_table,
  input  logic [1:0]     command_bank,
  input  logic [3:0]     command_subword,
  input  logic [8:0]     command_row,
  input  logic [1:0]     command_word,
  input  logic [127:0]   command_data,
  output logic [3:0][1:0] req_op,
  output logic [127:0]   req_data,
  output logic [1:0]     req_table,
  output logic [3:0]     req_subword,
  output logic [7:0]     req_row,
  output logic [1:0]     req_word,
  output logic           op_read,
  output logic           op_action,
  output logic           op_miss,
  output logic           op_log,
  output logic           op_row_high
);

  localparam logic [2:0] TableAction = 3'd3;
  localparam logic [2:0] TableMiss   = 3'd4;
  localparam logic [2:0] TableLog    = 3'd6;

  logic           bank_table;
  logic [3:0]     bank_request;
  logic           data_enable;
  logic           data_clk;
  logic [127:0]   data_next;
  logic           command_clk;

  // --------------------------------------------------------------------------
  // Operation per bank
  // --------------------------------------------------------------------------

  // The action, miss-action and error-log tables stay at the top
  assign bank_table = (command_table != TableAction) & (command_table != TableMiss) & (command_table != TableLog);

  // A table operation reaches only its own bank, and a key reaches all four.
  // The command fields count only in a launch slot, which never holds a key.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_request[bank] = launch & bank_table & (command_bank == 2'(bank));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        req_op[bank] <= 2'd0;
      end else begin
        req_op[bank] <= {bank_request[bank], valid_e1 | (bank_request[bank] & command_read)};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key or row data
  // --------------------------------------------------------------------------

  assign data_enable = valid_e1 | launch;
  assign data_next   = ({8'd0, key_e1} & {128{valid_e1}}) | (command_data & {128{launch}});

  tcam_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_data <= data_next;
  end

  // --------------------------------------------------------------------------
  // Command fields, held from launch to completion
  // --------------------------------------------------------------------------

  tcam_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Command table 5 (bank enable) maps onto the bank's table code 3
  always_ff @(posedge command_clk) begin
    req_table   <= {command_table[2] | command_table[1], command_table[0]};
    req_subword <= command_subword;
    req_row     <= command_row[7:0];
    req_word    <= command_word;
    op_read     <= command_read;
    op_action   <= command_table == TableAction;
    op_miss     <= command_table == TableMiss;
    op_log      <= command_table == TableLog;
    op_row_high <= command_row[8];
  end

endmodule
