diff --git a/design.json b/design.json
index 8d4db29..14c41c1 100644
--- a/design.json
+++ b/design.json
@@ -24,6 +24,7 @@
     "rtl/top/tcam_merge.sv",
     "rtl/top/tcam_action_table.sv",
     "rtl/top/tcam_result.sv",
+    "rtl/top/tcam_error_log.sv",
     "rtl/top/tcam_apb_regs.sv",
     "rtl/top/tcam_command_core.sv",
     "rtl/top/tcam_header_stations.sv",
diff --git a/rtl/top/tcam_apb_regs.sv b/rtl/top/tcam_apb_regs.sv
index 9ce0ccb..187bfdf 100644
--- a/rtl/top/tcam_apb_regs.sv
+++ b/rtl/top/tcam_apb_regs.sv
@@ -25,6 +25,7 @@ module tcam_apb_regs (
   output logic [3:0]   command_subword,
   output logic [8:0]   command_row,
   output logic [1:0]   command_word,
+  output logic         command_raw,
   output logic [127:0] command_data
 );
 
@@ -46,6 +47,7 @@ module tcam_apb_regs (
   localparam logic [2:0] TableAction  = 3'd3;
   localparam logic [2:0] TableMiss    = 3'd4;
   localparam logic [2:0] TableEnable  = 3'd5;
+  localparam logic [2:0] TableLog     = 3'd6;
 
   logic [2:0]   index;
   logic         in_map;
@@ -104,6 +106,7 @@ module tcam_apb_regs (
       TableAction:  field_fault = new_read & new_word[1];
       TableMiss:    field_fault = new_read & new_word[1];
       TableEnable:  field_fault = new_read & (new_word != 2'd0);
+      TableLog:     field_fault = new_read & new_word[1];
       default:      field_fault = 1'b1;
     endcase
   end
@@ -214,6 +217,7 @@ module tcam_apb_regs (
     command_subword <= new_subword;
     command_row     <= new_row;
     command_word    <= new_word;
+    command_raw     <= new_raw;
     command_data    <= {staging[127:64], check, staging[55:0]};
   end
 
diff --git a/rtl/top/tcam_broadcast.sv b/rtl/top/tcam_broadcast.sv
index 359fe3d..d0861d3 100644
--- a/rtl/top/tcam_broadcast.sv
+++ b/rtl/top/tcam_broadcast.sv
@@ -25,11 +25,13 @@ module tcam_broadcast (
   output logic           op_read,
   output logic           op_action,
   output logic           op_miss,
+  output logic           op_log,
   output logic           op_row_high
 );
 
   localparam logic [2:0] TableAction = 3'd3;
   localparam logic [2:0] TableMiss   = 3'd4;
+  localparam logic [2:0] TableLog    = 3'd6;
 
   logic           bank_table;
   logic [3:0]     bank_request;
@@ -42,7 +44,8 @@ module tcam_broadcast (
   // Operation per bank
   // --------------------------------------------------------------------------
 
-  assign bank_table = (command_table != TableAction) & (command_table != TableMiss);
+  // The action, miss-action and error-log tables stay at the top
+  assign bank_table = (command_table != TableAction) & (command_table != TableMiss) & (command_table != TableLog);
 
   // A table operation reaches only its own bank, and a key reaches all four.
   // The command fields count only in a launch slot, which never holds a key.
@@ -96,6 +99,7 @@ module tcam_broadcast (
     op_read     <= command_read;
     op_action   <= command_table == TableAction;
     op_miss     <= command_table == TableMiss;
+    op_log      <= command_table == TableLog;
     op_row_high <= command_row[8];
   end
 
diff --git a/rtl/top/tcam_command_core.sv b/rtl/top/tcam_command_core.sv
index ec9b767..f328836 100644
--- a/rtl/top/tcam_command_core.sv
+++ b/rtl/top/tcam_command_core.sv
@@ -14,10 +14,13 @@ module tcam_command_core (
   input  logic         op_read,
   input  logic         op_action,
   input  logic         op_miss,
+  input  logic         op_log,
   input  logic         op_word_high,
   input  logic [31:0]  bank_rdata,
   input  logic [63:0]  row_e13,
   input  logic [55:0]  miss_action,
+  input  logic [31:0]  log_word0,
+  input  logic [31:0]  log_word1,
   output logic         launch,
   output logic         ack_toggle,
   output logic [31:0]  readback
@@ -32,6 +35,7 @@ module tcam_command_core (
   logic        readback_clk;
   logic [31:0] action_word;
   logic [31:0] miss_word;
+  logic [31:0] log_word;
   logic [31:0] top_word;
   logic [31:0] readback_next;
 
@@ -70,14 +74,15 @@ module tcam_command_core (
   // Readback
   // --------------------------------------------------------------------------
 
-  // Bank tables answer at the merge, the action and miss-action tables at the
-  // result stage
-  assign top_table     = op_action | op_miss;
+  // Bank tables answer at the merge, the action, miss-action and error-log
+  // tables at the result stage
+  assign top_table     = op_action | op_miss | op_log;
   assign readback_load = op_read & ((op_e10 & !top_table) | (op_e13 & top_table));
 
   assign action_word   = op_word_high ? row_e13[63:32] : row_e13[31:0];
   assign miss_word     = op_word_high ? {8'd0, miss_action[55:32]} : miss_action[31:0];
-  assign top_word      = op_action ? action_word : miss_word;
+  assign log_word      = op_word_high ? log_word1 : log_word0;
+  assign top_word      = op_action ? action_word : (op_miss ? miss_word : log_word);
   assign readback_next = top_table ? top_word : bank_rdata;
 
   tcam_clock_gate u_readback_gate (
diff --git a/rtl/top/tcam_error_log.sv b/rtl/top/tcam_error_log.sv
new file mode 100644
index 0000000..9db05b0
--- /dev/null
+++ b/rtl/top/tcam_error_log.sv
@@ -0,0 +1,121 @@
+// ============================================================================
+// tcam_error_log.sv : action-row error log, table 6
+// ============================================================================
+
+module tcam_error_log (
+  input  logic        clk,
+  input  logic        core_rst_n,
+  input  logic        scan_en,
+  input  logic        hit_e13,
+  input  logic [8:0]  rule_e13,
+  input  logic [7:0]  syndrome_e13,
+  input  logic        op_e13,
+  input  logic        op_log,
+  input  logic        op_read,
+  input  logic        op_word_high,
+  input  logic        command_raw,
+  output logic [31:0] log_word0,
+  output logic [31:0] log_word1
+);
+
+  logic        uncorrectable;
+  logic        error;
+  logic        error_corrected;
+  logic        error_uncorrectable;
+  logic        first;
+  logic        log_command;
+  logic        clear_word0;
+  logic        clear_word1;
+  logic        log_enable;
+  logic        log_clk;
+  logic        corrected_seen;
+  logic        uncorrectable_seen;
+  logic [8:0]  first_rule;
+  logic        first_uncorrectable;
+  logic [7:0]  first_syndrome;
+  logic [15:0] corrected_count;
+  logic [15:0] uncorrectable_count;
+
+  // --------------------------------------------------------------------------
+  // Error class
+  // --------------------------------------------------------------------------
+
+  // The class is the decoder's own, so that the log agrees with res_error
+  tcam_secded_decode u_class (
+    .stored        (56'd0),
+    .syndrome      (syndrome_e13),
+    .data          (),
+    .uncorrectable (uncorrectable)
+  );
+
+  assign error               = hit_e13 & (|syndrome_e13);
+  assign error_corrected     = error & !uncorrectable;
+  assign error_uncorrectable = error & uncorrectable;
+  assign first               = error & !corrected_seen & !uncorrectable_seen;
+
+  // --------------------------------------------------------------------------
+  // Log commands
+  // --------------------------------------------------------------------------
+
+  // A write clears the whole log, and a read with RAW clears the word that
+  // it returns. Both act at the stage-14 edge of their own slot, the edge
+  // that also loads the read word, so a read sees every earlier lookup.
+  assign log_command = op_e13 & op_log;
+  assign clear_word0 = log_command & (!op_read | (command_raw & !op_word_high));
+  assign clear_word1 = log_command & (!op_read | (command_raw & op_word_high));
+
+  // --------------------------------------------------------------------------
+  // Log registers
+  // --------------------------------------------------------------------------
+
+  // The gate opens in reset so that the log clears
+  assign log_enable = error | log_command | !core_rst_n;
+
+  tcam_clock_gate u_log_gate (
+    .clk         (clk),
+    .enable      (log_enable),
+    .test_enable (scan_en),
+    .gated_clk   (log_clk)
+  );
+
+  always_ff @(posedge log_clk) begin
+    if (!core_rst_n | clear_word0) begin
+      corrected_seen      <= 1'b0;
+      uncorrectable_seen  <= 1'b0;
+      first_rule          <= '0;
+      first_uncorrectable <= 1'b0;
+      first_syndrome      <= '0;
+    end else begin
+      corrected_seen      <= corrected_seen | error_corrected;
+      uncorrectable_seen  <= uncorrectable_seen | error_uncorrectable;
+      if (first) begin
+        first_rule          <= rule_e13;
+        first_uncorrectable <= uncorrectable;
+        first_syndrome      <= syndrome_e13;
+      end
+    end
+  end
+
+  // Counts saturate at all ones
+  always_ff @(posedge log_clk) begin
+    if (!core_rst_n | clear_word1) begin
+      corrected_count     <= '0;
+      uncorrectable_count <= '0;
+    end else begin
+      if (error_corrected & !(&corrected_count)) begin
+        corrected_count     <= corrected_count + 16'd1;
+      end
+      if (error_uncorrectable & !(&uncorrectable_count)) begin
+        uncorrectable_count <= uncorrectable_count + 16'd1;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Read words
+  // --------------------------------------------------------------------------
+
+  assign log_word0 = {12'd0, first_syndrome, first_uncorrectable, first_rule, uncorrectable_seen, corrected_seen};
+  assign log_word1 = {uncorrectable_count, corrected_count};
+
+endmodule
diff --git a/rtl/top/tcam_slice.sv b/rtl/top/tcam_slice.sv
index 4d177e7..b6c7f11 100644
--- a/rtl/top/tcam_slice.sv
+++ b/rtl/top/tcam_slice.sv
@@ -73,10 +73,12 @@ module tcam_slice (
   logic [3:0]       command_subword;
   logic [8:0]       command_row;
   logic [1:0]       command_word;
+  logic             command_raw;
   logic [127:0]     command_data;
   logic             op_read;
   logic             op_action;
   logic             op_miss;
+  logic             op_log;
   logic             op_row_high;
   logic [31:0]      readback;
 
@@ -89,6 +91,8 @@ module tcam_slice (
   logic [63:0]      row_e13;
   logic [7:0]       syndrome_e13;
   logic [55:0]      miss_action;
+  logic [31:0]      log_word0;
+  logic [31:0]      log_word1;
 
   // --------------------------------------------------------------------------
   // Resets
@@ -146,6 +150,7 @@ module tcam_slice (
     .op_read         (op_read),
     .op_action       (op_action),
     .op_miss         (op_miss),
+    .op_log          (op_log),
     .op_row_high     (op_row_high)
   );
 
@@ -293,6 +298,22 @@ module tcam_slice (
     .miss_action  (miss_action)
   );
 
+  tcam_error_log u_error_log (
+    .clk          (clk),
+    .core_rst_n   (core_rst_n),
+    .scan_en      (scan_en),
+    .hit_e13      (hit_e13),
+    .rule_e13     (rule_e13),
+    .syndrome_e13 (syndrome_e13),
+    .op_e13       (op_e13),
+    .op_log       (op_log),
+    .op_read      (op_read),
+    .op_word_high (req_word[0]),
+    .command_raw  (command_raw),
+    .log_word0    (log_word0),
+    .log_word1    (log_word1)
+  );
+
   // --------------------------------------------------------------------------
   // Table commands
   // --------------------------------------------------------------------------
@@ -320,6 +341,7 @@ module tcam_slice (
     .command_subword (command_subword),
     .command_row     (command_row),
     .command_word    (command_word),
+    .command_raw     (command_raw),
     .command_data    (command_data)
   );
 
@@ -335,10 +357,13 @@ module tcam_slice (
     .op_read        (op_read),
     .op_action      (op_action),
     .op_miss        (op_miss),
+    .op_log         (op_log),
     .op_word_high   (req_word[0]),
     .bank_rdata     (bank_rdata),
     .row_e13        (row_e13),
     .miss_action    (miss_action),
+    .log_word0      (log_word0),
+    .log_word1      (log_word1),
     .launch         (launch),
     .ack_toggle     (ack_toggle),
     .readback       (readback)
