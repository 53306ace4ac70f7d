diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 02:24:22.366633142 +0000
+++ b/design.json	2026-12-26 02:24:22.449885678 +0000
@@ -3,6 +3,7 @@
   "files": [
     "rtl/common/tcam_clock_gate.sv",
     "rtl/common/tcam_sync2.sv",
+    "rtl/common/tcam_status_sync.sv",
     "rtl/common/tcam_reset_sync.sv",
     "rtl/common/tcam_sram_bpt.sv",
     "rtl/common/tcam_sram_apt.sv",
diff -ruN a/rtl/common/tcam_status_sync.sv b/rtl/common/tcam_status_sync.sv
--- a/rtl/common/tcam_status_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/common/tcam_status_sync.sv	2026-12-26 02:24:15.185167489 +0000
@@ -0,0 +1,23 @@
+// ============================================================================
+// tcam_status_sync.sv : two-flop status synchronizer without reset
+// ============================================================================
+
+module tcam_status_sync (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  logic meta_n;
+  logic sync;
+
+  // The stages have the polarity and the missing reset of the spare flop
+  // pair that carries them: the first takes the source's inverted output.
+  always_ff @(posedge clk) begin
+    meta_n <= !d;
+    sync   <= !meta_n;
+  end
+
+  assign q = sync;
+
+endmodule
diff -ruN a/rtl/top/tcam_apb_regs.sv b/rtl/top/tcam_apb_regs.sv
--- a/rtl/top/tcam_apb_regs.sv	2026-12-26 02:24:15.085882743 +0000
+++ b/rtl/top/tcam_apb_regs.sv	2026-12-26 02:24:15.178617474 +0000
@@ -16,6 +16,8 @@
   output logic [31:0]  apb_prdata,
   output logic         apb_pready,
   output logic         apb_pslverr,
+  input  logic         log_corrected,
+  input  logic         log_uncorrectable,
   input  logic         ack_toggle,
   input  logic [31:0]  readback,
   output logic         request_toggle,
@@ -36,6 +38,9 @@
   localparam logic [2:0] IndexCommand = 3'd4;
   localparam logic [2:0] IndexStatus  = 3'd5;
   localparam logic [2:0] IndexRdata   = 3'd6;
+  localparam logic [2:0] IndexControl = 3'd7;
+
+  localparam logic [15:0] Revision = 16'h0201;
 
   localparam logic [1:0] OutcomeNone    = 2'd0;
   localparam logic [1:0] OutcomeDone    = 2'd1;
@@ -81,9 +86,15 @@
   logic         rdata_enable;
   logic         rdata_clk;
   logic [31:0]  rdata;
+  logic         lock;
+  logic         lock_set;
+  logic         lock_refuse;
+  logic         log_corrected_sync;
+  logic         log_uncorrectable_sync;
+  logic [31:0]  control;
 
   assign index  = apb_paddr[4:2];
-  assign in_map = (apb_paddr[11:5] == '0) & (apb_paddr[1:0] == '0) & (index != 3'd7);
+  assign in_map = (apb_paddr[11:5] == '0) & (apb_paddr[1:0] == '0);
 
   // --------------------------------------------------------------------------
   // Command checks
@@ -111,7 +122,9 @@
     endcase
   end
 
-  assign command_fault = (apb_pstrb != 4'hF) | busy | !core_rst_apb_n | field_fault;
+  // A locked table refuses every write command, the log clear included
+  assign lock_refuse   = lock & !new_read;
+  assign command_fault = (apb_pstrb != 4'hF) | busy | !core_rst_apb_n | field_fault | lock_refuse;
 
   // --------------------------------------------------------------------------
   // Response
@@ -120,17 +133,19 @@
   assign write_fault = (index == IndexCommand) ? command_fault : (index == IndexStatus) | (index == IndexRdata);
   assign error       = !in_map | (apb_pwrite & write_fault);
 
-  assign status = {28'd0, !core_rst_apb_n, outcome, busy};
+  assign status  = {26'd0, log_uncorrectable_sync, log_corrected_sync, !core_rst_apb_n, outcome, busy};
+  assign control = {Revision, 15'd0, lock};
 
   always_comb begin
     case (index)
-      3'd0:        read_word = staging[31:0];
-      3'd1:        read_word = staging[63:32];
-      3'd2:        read_word = staging[95:64];
-      3'd3:        read_word = staging[127:96];
-      IndexStatus: read_word = status;
-      IndexRdata:  read_word = rdata;
-      default:     read_word = '0;
+      3'd0:         read_word = staging[31:0];
+      3'd1:         read_word = staging[63:32];
+      3'd2:         read_word = staging[95:64];
+      3'd3:         read_word = staging[127:96];
+      IndexStatus:  read_word = status;
+      IndexRdata:   read_word = rdata;
+      IndexControl: read_word = control;
+      default:      read_word = '0;
     endcase
   end
 
@@ -259,6 +274,38 @@
   end
 
   // --------------------------------------------------------------------------
+  // Table lock
+  // --------------------------------------------------------------------------
+
+  // Set in the setup phase of a CONTROL write, and cleared by either reset
+  // so that software can load the tables again after a core reset.
+  assign lock_set = respond & apb_pwrite & in_map & (index == IndexControl) & apb_pstrb[0] & apb_pwdata[0];
+
+  always_ff @(posedge apb_pclk) begin
+    if (!handshake_rst_n) begin
+      lock <= 1'b0;
+    end else if (lock_set) begin
+      lock <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Error log summary
+  // --------------------------------------------------------------------------
+
+  tcam_status_sync u_corrected_sync (
+    .clk (apb_pclk),
+    .d   (log_corrected),
+    .q   (log_corrected_sync)
+  );
+
+  tcam_status_sync u_uncorrectable_sync (
+    .clk (apb_pclk),
+    .d   (log_uncorrectable),
+    .q   (log_uncorrectable_sync)
+  );
+
+  // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
 
diff -ruN a/rtl/top/tcam_slice.sv b/rtl/top/tcam_slice.sv
--- a/rtl/top/tcam_slice.sv	2026-12-26 02:24:15.085922899 +0000
+++ b/rtl/top/tcam_slice.sv	2026-12-26 02:24:22.358770475 +0000
@@ -319,30 +319,32 @@
   // --------------------------------------------------------------------------
 
   tcam_apb_regs u_apb_regs (
-    .apb_pclk        (apb_pclk),
-    .apb_rst_n       (apb_rst_n),
-    .core_rst_apb_n  (core_rst_apb_n),
-    .scan_en         (scan_en),
-    .apb_psel        (apb_psel),
-    .apb_penable     (apb_penable),
-    .apb_pwrite      (apb_pwrite),
-    .apb_paddr       (apb_paddr),
-    .apb_pwdata      (apb_pwdata),
-    .apb_pstrb       (apb_pstrb),
-    .apb_prdata      (apb_prdata),
-    .apb_pready      (apb_pready),
-    .apb_pslverr     (apb_pslverr),
-    .ack_toggle      (ack_toggle),
-    .readback        (readback),
-    .request_toggle  (request_toggle),
-    .command_read    (command_read),
-    .command_table   (command_table),
-    .command_bank    (command_bank),
-    .command_subword (command_subword),
-    .command_row     (command_row),
-    .command_word    (command_word),
-    .command_raw     (command_raw),
-    .command_data    (command_data)
+    .apb_pclk          (apb_pclk),
+    .apb_rst_n         (apb_rst_n),
+    .core_rst_apb_n    (core_rst_apb_n),
+    .scan_en           (scan_en),
+    .apb_psel          (apb_psel),
+    .apb_penable       (apb_penable),
+    .apb_pwrite        (apb_pwrite),
+    .apb_paddr         (apb_paddr),
+    .apb_pwdata        (apb_pwdata),
+    .apb_pstrb         (apb_pstrb),
+    .apb_prdata        (apb_prdata),
+    .apb_pready        (apb_pready),
+    .apb_pslverr       (apb_pslverr),
+    .log_corrected     (log_word0[0]),
+    .log_uncorrectable (log_word0[1]),
+    .ack_toggle        (ack_toggle),
+    .readback          (readback),
+    .request_toggle    (request_toggle),
+    .command_read      (command_read),
+    .command_table     (command_table),
+    .command_bank      (command_bank),
+    .command_subword   (command_subword),
+    .command_row       (command_row),
+    .command_word      (command_word),
+    .command_raw       (command_raw),
+    .command_data      (command_data)
   );
 
   tcam_command_core u_command_core (
