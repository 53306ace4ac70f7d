// ============================================================================
// tcam_slice.sv : Haleakala-TCAM classifier slice, top level
// ============================================================================

module tcam_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [119:0] key_data,
  input  logic [15:0]  key_tag,
  output logic         res_valid,
  output logic         res_hit,
  output logic [8:0]   res_rule,
  output logic [55:0]  res_action,
  output logic [15:0]  res_tag,
  output logic         res_error,
  input  logic [639:0] hv_in,
  output logic [639:0] hv_out,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic [3:0]       bank_rst_n;
  logic             core_rst_n;
  logic             apb_rst_n;
  logic             core_rst_apb_n;
  logic             apb_rst_core_n;
  logic             core_rst_seen_n;

  // Key port and spine
  logic             valid_e1;
  logic [119:0]     key_e1;
  logic [15:0]      tag_e1;
  logic             valid_e13;
  logic             op_e10;
  logic             op_e11;
  logic             op_e13;
  logic [15:0]      tag_e13;

  // Banks
  logic [3:0][1:0]  req_op;
  logic [127:0]     req_data;
  logic [1:0]       req_table;
  logic [3:0]       req_subword;
  logic [7:0]       req_row;
  logic [1:0]       req_word;
  logic [3:0]       rsp_hit;
  logic [3:0][6:0]  rsp_rule;
  logic [3:0][31:0] rsp_rdata;
  logic [4:0][7:0]  chain;

  // Table command
  logic             request_toggle;
  logic             ack_toggle;
  logic             launch;
  logic             command_read;
  logic [2:0]       command_table;
  logic [1:0]       command_bank;
  logic [3:0]       command_subword;
  logic [8:0]       command_row;
  logic [1:0]       command_word;
  logic             command_raw;
  logic [127:0]     command_data;
  logic             op_read;
  logic             op_action;
  logic             op_miss;
  logic             op_log;
  logic             op_row_high;
  logic [31:0]      readback;

  // Merge, action table and result
  logic             hit_e11;
  logic [8:0]       rule_e11;
  logic [31:0]      bank_rdata;
  logic             hit_e13;
  logic [8:0]       rule_e13;
  logic [63:0]      row_e13;
  logic [7:0]       syndrome_e13;
  logic [55:0]      miss_action;
  logic [31:0]      log_word0;
  logic [31:0]      log_word1;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  tcam_reset_control u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .scan_mode       (scan_mode),
    .bank_rst_n      (bank_rst_n),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_rst_apb_n  (core_rst_apb_n),
    .core_rst_seen_n (core_rst_seen_n),
    .apb_rst_core_n  (apb_rst_core_n)
  );

  // --------------------------------------------------------------------------
  // Key port and broadcast station
  // --------------------------------------------------------------------------

  tcam_key_port u_key_port (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_tag    (key_tag),
    .valid_e1   (valid_e1),
    .key_e1     (key_e1),
    .tag_e1     (tag_e1)
  );

  tcam_broadcast u_broadcast (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .valid_e1        (valid_e1),
    .key_e1          (key_e1),
    .launch          (launch),
    .command_read    (command_read),
    .command_table   (command_table),
    .command_bank    (command_bank),
    .command_subword (command_subword),
    .command_row     (command_row),
    .command_word    (command_word),
    .command_data    (command_data),
    .req_op          (req_op),
    .req_data        (req_data),
    .req_table       (req_table),
    .req_subword     (req_subword),
    .req_row         (req_row),
    .req_word        (req_word),
    .op_read         (op_read),
    .op_action       (op_action),
    .op_miss         (op_miss),
    .op_log          (op_log),
    .op_row_high     (op_row_high)
  );

  tcam_spine_line u_spine_line (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .valid_e1   (valid_e1),
    .tag_e1     (tag_e1),
    .launch     (launch),
    .valid_e13  (valid_e13),
    .op_e10     (op_e10),
    .op_e11     (op_e11),
    .op_e13     (op_e13),
    .tag_e13    (tag_e13)
  );

  // --------------------------------------------------------------------------
  // Rule banks
  // --------------------------------------------------------------------------

  // The layout stitches the top's own core flops in front of bank 0 and
  // after bank 3, and the APB chain on scan_in[8].
  assign chain[0]    = scan_in[7:0];
  assign scan_out    = {1'b0, chain[4]};

  tcam_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .req_op      (req_op[0]),
    .req_data    (req_data),
    .req_table   (req_table),
    .req_subword (req_subword),
    .req_row     (req_row),
    .req_word    (req_word),
    .rsp_hit     (rsp_hit[0]),
    .rsp_rule    (rsp_rule[0]),
    .rsp_rdata   (rsp_rdata[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (chain[0]),
    .scan_out    (chain[1])
  );

  tcam_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .req_op      (req_op[1]),
    .req_data    (req_data),
    .req_table   (req_table),
    .req_subword (req_subword),
    .req_row     (req_row),
    .req_word    (req_word),
    .rsp_hit     (rsp_hit[1]),
    .rsp_rule    (rsp_rule[1]),
    .rsp_rdata   (rsp_rdata[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (chain[1]),
    .scan_out    (chain[2])
  );

  tcam_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .req_op      (req_op[2]),
    .req_data    (req_data),
    .req_table   (req_table),
    .req_subword (req_subword),
    .req_row     (req_row),
    .req_word    (req_word),
    .rsp_hit     (rsp_hit[2]),
    .rsp_rule    (rsp_rule[2]),
    .rsp_rdata   (rsp_rdata[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (chain[2]),
    .scan_out    (chain[3])
  );

  tcam_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .req_op      (req_op[3]),
    .req_data    (req_data),
    .req_table   (req_table),
    .req_subword (req_subword),
    .req_row     (req_row),
    .req_word    (req_word),
    .rsp_hit     (rsp_hit[3]),
    .rsp_rule    (rsp_rule[3]),
    .rsp_rdata   (rsp_rdata[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (chain[3]),
    .scan_out    (chain[4])
  );

  // --------------------------------------------------------------------------
  // Merge, action table and result
  // --------------------------------------------------------------------------

  tcam_merge u_merge (
    .clk        (clk),
    .rsp_hit    (rsp_hit),
    .rsp_rule   (rsp_rule),
    .rsp_rdata  (rsp_rdata),
    .hit_e11    (hit_e11),
    .rule_e11   (rule_e11),
    .bank_rdata (bank_rdata)
  );

  tcam_action_table u_action_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .hit_e11      (hit_e11),
    .rule_e11     (rule_e11),
    .table_access (op_e11 & op_action),
    .op_read      (op_read),
    .op_row       ({op_row_high, req_row}),
    .write_row    (command_data[63:0]),
    .hit_e13      (hit_e13),
    .rule_e13     (rule_e13),
    .row_e13      (row_e13),
    .syndrome_e13 (syndrome_e13)
  );

  tcam_result u_result (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .valid_e13    (valid_e13),
    .tag_e13      (tag_e13),
    .hit_e13      (hit_e13),
    .rule_e13     (rule_e13),
    .action_e13   (row_e13[55:0]),
    .syndrome_e13 (syndrome_e13),
    .miss_write   (op_e13 & op_miss & !op_read),
    .miss_data    (command_data[55:0]),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_rule     (res_rule),
    .res_action   (res_action),
    .res_tag      (res_tag),
    .res_error    (res_error),
    .miss_action  (miss_action)
  );

  tcam_error_log u_error_log (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .hit_e13      (hit_e13),
    .rule_e13     (rule_e13),
    .syndrome_e13 (syndrome_e13),
    .op_e13       (op_e13),
    .op_log       (op_log),
    .op_read      (op_read),
    .op_word_high (req_word[0]),
    .command_raw  (command_raw),
    .log_word0    (log_word0),
    .log_word1    (log_word1)
  );

  // --------------------------------------------------------------------------
  // Table commands
  // --------------------------------------------------------------------------

  tcam_apb_regs u_apb_regs (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .core_rst_apb_n    (core_rst_apb_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .log_corrected     (log_word0[0]),
    .log_uncorrectable (log_word0[1]),
    .ack_toggle        (ack_toggle),
    .readback          (readback),
    .request_toggle    (request_toggle),
    .command_read      (command_read),
    .command_table     (command_table),
    .command_bank      (command_bank),
    .command_subword   (command_subword),
    .command_row       (command_row),
    .command_word      (command_word),
    .command_raw       (command_raw),
    .command_data      (command_data)
  );

  tcam_command_core u_command_core (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_core_n  (apb_rst_core_n),
    .core_rst_seen_n (core_rst_seen_n),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .valid_e1        (valid_e1),
    .op_e10          (op_e10),
    .op_e13          (op_e13),
    .op_read         (op_read),
    .op_action       (op_action),
    .op_miss         (op_miss),
    .op_log          (op_log),
    .op_word_high    (req_word[0]),
    .bank_rdata      (bank_rdata),
    .row_e13         (row_e13),
    .miss_action     (miss_action),
    .log_word0       (log_word0),
    .log_word1       (log_word1),
    .launch          (launch),
    .ack_toggle      (ack_toggle),
    .readback        (readback)
  );

  // --------------------------------------------------------------------------
  // Header-vector stations
  // --------------------------------------------------------------------------

  tcam_header_stations u_header_stations (
    .clk    (clk),
    .hv_in  (hv_in),
    .hv_out (hv_out)
  );

endmodule
