diff -ruN a/tb/gate/reset_state_tb.sv b/tb/gate/reset_state_tb.sv
--- a/tb/gate/reset_state_tb.sv	2026-12-26 02:37:19.324408921 +0000
+++ b/tb/gate/reset_state_tb.sv	2026-12-26 02:48:24.539286458 +0000
@@ -16,6 +16,9 @@
   localparam int  RESET_FLUSH    = 4;
   localparam int  HV_LATENCY     = 2;
 
+  // LOCK clear, REVISION 2.1
+  localparam logic [31:0] CONTROL_RESET = 32'h0201_0000;
+
   // Keys by the number of the rising edge after release that samples them.
   // The key port ignores the keys of edges 2 and 4.
   localparam int KEY_EDGES [8] = '{2, 4, 5, 6, 7, 12, 20, 21};
@@ -221,12 +224,15 @@
       check_apb_idle();
     end
 
-    // STATUS, a staging register, RDATA, then two addresses that fail
+    // STATUS, CONTROL unlocked with the revision, a staging register, RDATA,
+    // then three addresses that fail
     apb_read(12'h014, 32'd0, 1'b0);
+    apb_read(12'h01C, CONTROL_RESET, 1'b0);
     apb_read(12'h000, 32'd0, 1'b0);
     apb_read(12'h018, 32'd0, 1'b0);
     apb_read(12'h020, 32'd0, 1'b1);
     apb_read(12'h006, 32'd0, 1'b1);
+    apb_read(12'h01E, 32'd0, 1'b1);
     repeat (4) begin
       @(negedge apb_pclk);
       check_apb_idle();
diff -ruN a/tb/tcam_model_pkg.sv b/tb/tcam_model_pkg.sv
--- a/tb/tcam_model_pkg.sv	2026-12-26 02:37:19.324476218 +0000
+++ b/tb/tcam_model_pkg.sv	2026-12-26 03:11:35.369470103 +0000
@@ -16,13 +16,16 @@
   localparam int ACTION_ROWS = 512;
   localparam int LATENCY     = 14;
 
-  localparam logic [11:0] ADDR_STAGE0 = 12'h000;
-  localparam logic [11:0] ADDR_STAGE1 = 12'h004;
-  localparam logic [11:0] ADDR_STAGE2 = 12'h008;
-  localparam logic [11:0] ADDR_STAGE3 = 12'h00C;
-  localparam logic [11:0] ADDR_CMD    = 12'h010;
-  localparam logic [11:0] ADDR_STATUS = 12'h014;
-  localparam logic [11:0] ADDR_RDATA  = 12'h018;
+  localparam logic [11:0] ADDR_STAGE0  = 12'h000;
+  localparam logic [11:0] ADDR_STAGE1  = 12'h004;
+  localparam logic [11:0] ADDR_STAGE2  = 12'h008;
+  localparam logic [11:0] ADDR_STAGE3  = 12'h00C;
+  localparam logic [11:0] ADDR_CMD     = 12'h010;
+  localparam logic [11:0] ADDR_STATUS  = 12'h014;
+  localparam logic [11:0] ADDR_RDATA   = 12'h018;
+  localparam logic [11:0] ADDR_CONTROL = 12'h01C;
+
+  localparam logic [15:0] REVISION = 16'h0201;
 
   localparam logic [2:0] TABLE_BPT     = 3'd0;
   localparam logic [2:0] TABLE_APT     = 3'd1;
@@ -137,7 +140,7 @@
 
   function automatic bit address_mapped(logic [11:0] address);
     return address inside {ADDR_STAGE0, ADDR_STAGE1, ADDR_STAGE2, ADDR_STAGE3,
-                           ADDR_CMD, ADDR_STATUS, ADDR_RDATA};
+                           ADDR_CMD, ADDR_STATUS, ADDR_RDATA, ADDR_CONTROL};
   endfunction
 
   // Fields out of range, checked only where the table uses them
@@ -189,6 +192,7 @@
     logic [1:0]   outcome;
     logic [31:0]  rdata;
     bit           rdata_known;
+    bit           lock;
 
     // Command register
     command_t     held_command;
@@ -255,8 +259,10 @@
 
     // A register write caught by a core reset is lost either way, because
     // the reset clears its target. An SRAM write stays pending until the
-    // bench reads the row back.
+    // bench reads the row back. LOCK clears when the completer sees the
+    // reset, which the bench allows for in a window after the fall.
     function void core_reset();
+      lock = 1'b0;
       for (int b = 0; b < BANKS; b++) begin
         enable[b] = 1'b0;
         for (int i = 0; i < SUBWORDS; i++) default_vector[b][i] = '0;
@@ -278,6 +284,7 @@
         log_held = 1'b0;
       end
       for (int k = 0; k < 4; k++) stage[k] = '0;
+      lock = 1'b0;
       busy = 1'b0;
       outcome = OUTCOME_NONE;
       rdata = '0;
@@ -292,12 +299,14 @@
     // Registers
     // ------------------------------------------------------------------------
 
-    // Refusals that follow from the transfer alone; BUSY and CORE_RESET
+    // Refusals that follow from the transfer and LOCK; BUSY and CORE_RESET
     // are added by the bench
     function bit write_refused(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
+      command_t command;
+      command = command_t'(data);
       if (!address_mapped(address)) return 1'b1;
       if (address == ADDR_STATUS || address == ADDR_RDATA) return 1'b1;
-      if (address == ADDR_CMD) return strobes != 4'hF || command_invalid(command_t'(data));
+      if (address == ADDR_CMD) return strobes != 4'hF || command_invalid(command) || (lock && !command.read);
       return 1'b0;
     endfunction
 
@@ -315,16 +324,23 @@
       end
     endfunction
 
-    // STATUS without CORE_RESET, which the bench judges from the reset pin
+    // Only bit 0 of lane 0 counts, and only to set LOCK
+    function void write_control(logic [31:0] data, logic [3:0] strobes);
+      if (strobes[0] && data[0]) lock = 1'b1;
+    endfunction
+
+    // STATUS without CORE_RESET and the log bits, which the bench judges
+    // against the reset pin and the time of the log's last change
     function logic [31:0] read_register(logic [11:0] address);
       case (address)
-        ADDR_STAGE0: return stage[0];
-        ADDR_STAGE1: return stage[1];
-        ADDR_STAGE2: return stage[2];
-        ADDR_STAGE3: return stage[3];
-        ADDR_STATUS: return {29'b0, outcome, busy};
-        ADDR_RDATA:  return rdata;
-        default:     return '0;
+        ADDR_STAGE0:  return stage[0];
+        ADDR_STAGE1:  return stage[1];
+        ADDR_STAGE2:  return stage[2];
+        ADDR_STAGE3:  return stage[3];
+        ADDR_STATUS:  return {29'b0, outcome, busy};
+        ADDR_RDATA:   return rdata;
+        ADDR_CONTROL: return {REVISION, 15'b0, lock};
+        default:      return '0;
       endcase
     endfunction
 
diff -ruN a/tb/tcam_tb.sv b/tb/tcam_tb.sv
--- a/tb/tcam_tb.sv	2026-12-26 02:37:19.324527764 +0000
+++ b/tb/tcam_tb.sv	2026-12-26 02:58:12.054216406 +0000
@@ -208,6 +208,16 @@
   bit           old_seen           = 1'b0;
   longint       old_free           = 0;
 
+  // Until these times a STATUS read may show the log bits old or new, and a
+  // CONTROL read LOCK set or clear, while the synchronizers pass a change
+  localparam int STATUS_SYNC_CYCLES = 3;
+  localparam int LOCK_CLEAR_CYCLES  = 6;
+
+  realtime      apb_first_edge     = 0.0;
+  realtime      status_settle      = 0.0;
+  realtime      lock_either_until  = 0.0;
+  realtime      log_touch_time     = 0.0;
+
   always @(negedge clk) begin
     cycle++;
     observe_results();
@@ -235,7 +245,9 @@
       core_reset_request = 0;
       core_fall_time = $realtime;
       drop_in_flight();
+      if (model.lock) lock_either_until = $realtime + LOCK_CLEAR_CYCLES * apb_period_ns;
       model.core_reset();
+      status_unsettle(RESET_REACH + 2);
     end
 
     if (apb_presetn !== 1'b1) begin
@@ -304,7 +316,10 @@
     end
 
     // The write that was held back takes this free slot
-    if (slot.commit) model.apply_held();
+    if (slot.commit) begin
+      model.apply_held();
+      status_unsettle(LATENCY);
+    end
 
     tag = 16'(key_serial * 40503) + tag_offset;
     key_valid = slot.valid;
@@ -334,6 +349,10 @@
       fail($sformatf("bench offered key %h, whose result depends on unwritten rows", key));
     end
     model.log_lookup(entry.expect_old, entry.expect_new);
+    if (model.touches_log(entry.expect_old) || model.touches_log(entry.expect_new)) begin
+      status_unsettle(LATENCY);
+      log_touch_time = $realtime;
+    end
     if (!entry.dual && entry.expect_old.hit && entry.expect_old.action_known) begin
       errors_offered[syndrome_class(entry.expect_old.syndrome)]++;
     end
@@ -508,7 +527,8 @@
   // APB requester
   // ==========================================================================
 
-  bit apb_active = 1'b0;
+  bit      apb_active      = 1'b0;
+  realtime apb_sample_time = 0.0;
 
   always @(negedge apb_pclk) begin
     if (!apb_active) begin
@@ -540,6 +560,7 @@
     apb_pstrb   = write ? strobes : 4'h0;
     apb_pprot   = 3'($urandom());
     @(posedge apb_pclk);
+    apb_sample_time = $realtime;
     @(negedge apb_pclk);
     apb_penable = 1'b1;
     waits = 0;
@@ -550,6 +571,9 @@
       error = apb_pslverr;
       @(posedge apb_pclk);
       if (ready === 1'b1) break;
+
+      // A held access phase takes the response again at every edge
+      apb_sample_time = $realtime;
       waits++;
       if (waits > 16) begin
         fail($sformatf("apb_pready stays low in a transfer to %h", address));
@@ -581,6 +605,35 @@
     return 2;
   endfunction
 
+  // Rising edges of apb_pclk fall at apb_first_edge plus whole periods
+  function automatic realtime apb_edge_after(input realtime at, input int count);
+    real passed;
+    passed = $ceil((at - apb_first_edge) / apb_period_ns);
+    if (passed < 0.0) passed = 0.0;
+    return apb_first_edge + (passed + count - 1) * apb_period_ns;
+  endfunction
+
+  // A change of the log shows in the STATUS read sampled at the third
+  // apb_pclk edge after it. The latest time the core can make the change is
+  // given in core cycles from now.
+  function automatic void status_unsettle(input int core_cycles);
+    realtime settle_at;
+    settle_at = apb_edge_after($realtime + core_cycles * clk_period_ns, STATUS_SYNC_CYCLES);
+    if (settle_at > status_settle) status_settle = settle_at;
+  endfunction
+
+  // Skipped while the model has lost word 0 or a log command may act at
+  // any slot
+  function automatic void check_log_status(input logic [31:0] status);
+    logic [1:0] expected;
+    if (apb_sample_time < status_settle - 0.01) return;
+    if (!model.log_known[0] || (model.log_held && !model.log_placed)) return;
+    expected = {model.log_uncorrectable, model.log_corrected};
+    if (status[5:4] !== expected) begin
+      fail($sformatf("STATUS LOG_UNCORRECTABLE, LOG_CORRECTED are %b, expected %b", status[5:4], expected));
+    end
+  endfunction
+
   task automatic register_write_body(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobes = 4'hF, input bit dual = 1'b1,
                                 input bit start_now = 1'b0, input int min_waits = 0, input int max_waits = 0);
@@ -609,10 +662,16 @@
     if (last_refused) return;
 
     case (address)
-      ADDR_STAGE0: model.write_stage(0, data, strobes);
-      ADDR_STAGE1: model.write_stage(1, data, strobes);
-      ADDR_STAGE2: model.write_stage(2, data, strobes);
-      ADDR_STAGE3: model.write_stage(3, data, strobes);
+      ADDR_STAGE0:  model.write_stage(0, data, strobes);
+      ADDR_STAGE1:  model.write_stage(1, data, strobes);
+      ADDR_STAGE2:  model.write_stage(2, data, strobes);
+      ADDR_STAGE3:  model.write_stage(3, data, strobes);
+      ADDR_CONTROL: begin
+        if (rst_n !== 1'b1 || $realtime - core_rise_time < 8.0 * apb_period_ns + 8.0 * clk_period_ns) begin
+          fail("bench wrote CONTROL while the completer may see a core reset");
+        end
+        model.write_control(data, strobes);
+      end
       ADDR_CMD: begin
         command = command_t'(data);
         if (!command.read && model.pending) fail("bench issued a write before the last caught write was settled");
@@ -638,6 +697,7 @@
     if (!check || address == ADDR_STATUS) return;
     if (address == ADDR_RDATA && !model.rdata_known) return;
     expected_data = model.read_register(address);
+    if (address == ADDR_CONTROL && apb_sample_time < lock_either_until) expected_data[0] = data[0];
     if (data !== expected_data) fail($sformatf("read of %h returned %h, expected %h", address, data, expected_data));
   endtask
 
@@ -650,10 +710,11 @@
     seen_before = core_reset_seen();
     register_read_body(ADDR_STATUS, status, 1'b1, start_now, min_waits, max_waits);
     seen_after = core_reset_seen();
-    if (status[31:4] !== '0) fail($sformatf("STATUS reads %h, bits 31:4 set", status));
+    if (status[31:6] !== '0) fail($sformatf("STATUS reads %h, bits 31:6 set", status));
     if (seen_before == seen_after && seen_before != 2 && status[3] !== 1'(seen_before)) begin
       fail($sformatf("STATUS CORE_RESET is %b, expected %0d", status[3], seen_before));
     end
+    check_log_status(status);
     if (!model.busy) begin
       if (status[0] !== 1'b0) fail("STATUS shows BUSY with no command in flight");
       if (status[2:1] !== model.outcome) fail($sformatf("STATUS OUTCOME is %0d, expected %0d", status[2:1], model.outcome));
@@ -682,6 +743,7 @@
       if (status[0] === 1'b0) begin
         if (status[2:1] !== OUTCOME_DONE) fail($sformatf("command ended with OUTCOME %0d", status[2:1]));
         model.complete();
+        if (model.held_command.table_id == TABLE_LOG) status_unsettle(0);
         commands_done++;
         return;
       end
@@ -952,6 +1014,7 @@
         case (status[2:1])
           OUTCOME_DONE: begin
             model.complete();
+            if (model.held_command.table_id == TABLE_LOG) status_unsettle(0);
             commands_done++;
             caught_done++;
           end
@@ -1456,6 +1519,7 @@
     status_read(word);
     register_read(ADDR_RDATA, word);
     register_read(ADDR_CMD, word);
+    register_read(ADDR_CONTROL, word);
 
     set_traffic(TRAFFIC_RANDOM, 80);
     setup_small_bank0();
@@ -1468,14 +1532,16 @@
       register_read(ADDR_STAGE0 + 12'(4 * k), word);
     end
 
-    // Addresses outside the map, read and write
-    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h030, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC,
-                 12'h001, 12'h006, 12'h00B, 12'h011, 12'h016, 12'h01A};
-    repeat (4) unmapped.push_back({10'($urandom_range(1023, 7)), 2'b00});
+    // Addresses outside the map, read and write. Those at index 7 outside
+    // CONTROL are written with bit 0 set, which must not set LOCK.
+    unmapped = '{12'h020, 12'h024, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC,
+                 12'h001, 12'h006, 12'h00B, 12'h011, 12'h016, 12'h01A, 12'h01D, 12'h01E, 12'h01F};
+    repeat (4) unmapped.push_back({10'($urandom_range(1023, 8)), 2'b00});
     foreach (unmapped[n]) begin
-      register_write(unmapped[n], $urandom());
+      register_write(unmapped[n], $urandom() | 32'd1);
       register_read(unmapped[n], word);
     end
+    register_read(ADDR_CONTROL, word);
 
     // Read-only registers
     register_write(ADDR_STATUS, $urandom());
@@ -2253,6 +2319,212 @@
     $display("run %s: %0d log commands", test_name, log_commands);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Table lock and the log's status bits
+  // --------------------------------------------------------------------------
+
+  realtime status_delay_min = 1.0e9;
+  realtime status_delay_max = -1.0;
+
+  task automatic reload_log_banks();
+    for (int i = 0; i < SUBWORDS; i++) begin
+      table_write(TABLE_DEFAULT, 0, i, 0, '1);
+      table_write(TABLE_DEFAULT, 3, i, 0, '1);
+    end
+    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
+    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
+    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
+  endtask
+
+  task automatic push_log_keys();
+    for (int n = 0; n < LOG_KEYS; n++) stimulus.push_key(log_keys[n]);
+    stimulus.push_key(key_miss);
+    wait_script();
+  endtask
+
+  // After a clear, one erroring key and STATUS polled back to back. The
+  // polls check the bit from three apb_pclk cycles after the log changes,
+  // and the phase moves the change against the polls.
+  task automatic status_follow(input int key, input int phase);
+    logic [31:0] word;
+    int          flag;
+    bit          shown;
+    realtime     delay;
+    flag = key % 2 == 1 ? 4 : 5;
+    log_clear();
+    wait_cycles(phase);
+    stimulus.push_key(log_keys[key]);
+    shown = 1'b0;
+    for (int poll = 0; poll < 8 && !shown; poll++) begin
+      status_read(word);
+      if (word[flag] === 1'b1) begin
+        shown = 1'b1;
+        delay = apb_sample_time - (log_touch_time + LATENCY * clk_period_ns);
+        if (delay < status_delay_min) status_delay_min = delay;
+        if (delay > status_delay_max) status_delay_max = delay;
+      end
+    end
+    if (!shown) fail($sformatf("STATUS bit %0d never showed the error of log key %0d", flag, key));
+  endtask
+
+  // A write that would change a lookup of the log keys, refused
+  task automatic locked_write(input logic [2:0] table_id, input int bank, input int subword, input int row,
+                              input logic [127:0] data, input bit raw = 1'b0);
+    stage_data(data, row_words(table_id));
+    refused_command(stimulus.make_command(1'b0, table_id, bank, subword, row, 0, raw));
+  endtask
+
+  task automatic test_lock();
+    logic [31:0]  word;
+    logic [127:0] data;
+    logic [11:0]  aliases [6];
+    int           follow_keys [6];
+    command_t     command;
+    bit           accepted;
+
+    // Unlocked from reset, with the revision
+    set_traffic(TRAFFIC_OFF, 0);
+    register_read(ADDR_CONTROL, word);
+    if (word[31:16] !== REVISION) fail($sformatf("CONTROL REVISION is %h, expected %h", word[31:16], REVISION));
+    setup_log_banks();
+    log_clear();
+
+    // Writes that leave LOCK clear: bit 0 at 0, or lane 0 not strobed, or an
+    // address at index 7 outside CONTROL. None reaches the staging registers.
+    for (int strobes = 0; strobes < 16; strobes++) begin
+      register_write(ADDR_CONTROL, strobes[0] ? $urandom() & ~32'd1 : $urandom() | 32'd1, 4'(strobes));
+      register_read(ADDR_CONTROL, word);
+    end
+    aliases = '{12'h01D, 12'h01E, 12'h01F, 12'h03C, 12'h7FC, 12'hFFC};
+    follow_keys = '{1, 2, 3, 4, 5, 2};
+    foreach (aliases[n]) register_write(aliases[n], $urandom() | 32'd1);
+    register_read(ADDR_CONTROL, word);
+    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
+    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
+
+    // Status bits after errors of each class, at every phase of the polls
+    for (int phase = 0; phase < 24; phase++) status_follow(follow_keys[phase % 6], phase);
+    $display("run %s: STATUS showed the log from %0.1f ns to %0.1f ns after the result", test_name,
+             status_delay_min, status_delay_max);
+    log_clear();
+    stimulus.push_key(log_keys[1]);
+    stimulus.push_key(log_keys[2]);
+    wait_script();
+
+    // A command accepted before LOCK is set completes, at line rate
+    data = stimulus.random_vector();
+    stage_data(data, 2);
+    set_traffic(TRAFFIC_PERIODIC, 0);
+    wait_cycles(4);
+    command_issue(stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0), 1'b1, accepted);
+    if (!accepted) fail("the command ahead of LOCK was refused");
+    register_write(ADDR_CONTROL, 32'd1, 4'b0001);
+    status_read(word);
+    if (word[0] !== 1'b1) fail("STATUS BUSY is 0 while the command ahead of LOCK waits for a slot");
+    set_traffic(TRAFFIC_PERIODIC, 120);
+    command_wait();
+    set_traffic(TRAFFIC_OFF, 0);
+    wait_cycles(LATENCY + 4);
+    register_read(ADDR_CONTROL, word);
+    table_check(TABLE_MISS, 0, 0, 0);
+    push_log_keys();
+
+    // Every table's write refused while locked, the log clear included.
+    // Read-back and lookups find every table as it was.
+    data = stimulus.basic_bpt(0, 0);
+    data[31:0] = '0;
+    locked_write(TABLE_BPT, 0, 0, stimulus.basic_hi[0], data);
+    locked_write(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 1), stimulus.vector_from(3));
+    locked_write(TABLE_DEFAULT, 0, 1, 0, '0);
+    locked_write(TABLE_ACTION, 0, 0, log_rows[0], stimulus.random_vector());
+    locked_write(TABLE_ACTION, 0, 0, log_rows[1], stimulus.corrupted_action(64'd0), 1'b1);
+    locked_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
+    locked_write(TABLE_ENABLE, 0, 0, 0, 128'd0);
+    locked_write(TABLE_ENABLE, 1, 0, 0, 128'd1);
+    locked_write(TABLE_LOG, 0, 0, 0, stimulus.random_vector());
+    command = stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0);
+    register_write(ADDR_CMD, command, 4'b0111);
+    refused_command(stimulus.make_command(1'b0, 3'd7, 0, 0, 0, 0, 1'b0));
+    table_check(TABLE_BPT, 0, 0, stimulus.basic_hi[0]);
+    table_check(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 1));
+    table_check(TABLE_DEFAULT, 0, 1, 0);
+    table_check(TABLE_ACTION, 0, 0, log_rows[0]);
+    table_check(TABLE_ACTION, 0, 0, log_rows[1]);
+    table_check(TABLE_MISS, 0, 0, 0);
+    for (int b = 0; b < 2; b++) table_check(TABLE_ENABLE, b, 0, 0);
+    log_check();
+    push_log_keys();
+    status_read(word);
+    if (word[5:4] !== 2'b11) fail($sformatf("STATUS log bits are %b after a refused log clear", word[5:4]));
+
+    // Read-and-clear in a placed slot, then of word 1
+    command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, 0, 1'b1);
+    stimulus.pool = clean_keys;
+    log_place(command);
+    stimulus.push_free(1'b1);
+    stimulus.push_pool(4);
+    wait_script();
+    set_traffic(TRAFFIC_OFF, 0);
+    log_result(command, word);
+    if (word[1:0] !== 2'b11) fail($sformatf("log word 0 read and cleared while locked reads %h", word));
+    repeat (4) status_read(word);
+    log_read(1, 1'b1, word);
+    log_check();
+
+    // Staging writes pass, and CONTROL writes of any kind leave LOCK set and
+    // the staging registers as they are
+    for (int k = 0; k < 4; k++) begin
+      register_write(ADDR_STAGE0 + 12'(4 * k), $urandom(), 4'($urandom()));
+      register_read(ADDR_STAGE0 + 12'(4 * k), word);
+    end
+    register_write(ADDR_CONTROL, 32'd0);
+    register_read(ADDR_CONTROL, word);
+    for (int strobes = 0; strobes < 16; strobes++) register_write(ADDR_CONTROL, $urandom(), 4'(strobes));
+    register_read(ADDR_CONTROL, word);
+    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
+    stimulus.push_key(log_keys[3]);
+    stimulus.push_key(log_keys[4]);
+    wait_script();
+    repeat (4) status_read(word);
+
+    // An APB reset clears LOCK and keeps the log
+    apb_reset_pulse(apb_reset_cycles, 0);
+    register_read(ADDR_CONTROL, word);
+    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
+    log_check();
+    register_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0001);
+    register_read(ADDR_CONTROL, word);
+    locked_write(TABLE_ENABLE, 0, 0, 0, 128'd0);
+
+    // A long core reset clears LOCK and the log, and the tables load and
+    // lock again
+    core_reset_request = 20 * int'(apb_period_ns / clk_period_ns);
+    while (rst_n === 1'b1) @(negedge clk);
+    for (int poll = 0; poll < 6; poll++) status_read(word);
+    register_read(ADDR_CONTROL, word);
+    if (word[0] !== 1'b0) fail("LOCK still set with the core in reset");
+    refused_command(stimulus.make_command(1'b0, TABLE_ENABLE, 0, 0, 0, 0, 1'b0));
+    while (rst_n !== 1'b1) @(negedge clk);
+    recover_core();
+    register_read(ADDR_CONTROL, word);
+    log_check();
+    reload_log_banks();
+    register_write(ADDR_CONTROL, 32'd1);
+    push_log_keys();
+    repeat (2) status_read(word);
+    locked_write(TABLE_DEFAULT, 3, 5, 0, '0);
+
+    // And one at the minimum length
+    core_reset_pulse(core_reset_cycles);
+    recover_core();
+    register_read(ADDR_CONTROL, word);
+    reload_log_banks();
+    register_write(ADDR_CONTROL, 32'd1);
+    push_log_keys();
+    locked_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
+    repeat (2) status_read(word);
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -2331,6 +2603,11 @@
     end
     for (int n = 0; n < 8; n++) hv_history[n] = '0;
     tag_offset = 16'($urandom());
+
+    // The status synchronizers have no reset, and show the log's flags once
+    // the core reset has cleared them and they have been sampled
+    apb_first_edge = $realtime + apb_phase_ns + apb_period_ns / 2.0;
+    status_unsettle(RESET_REACH + 2);
     configured = 1'b1;
 
     @(posedge apb_presetn);
@@ -2346,7 +2623,11 @@
       "ordering":     test_ordering();
       "priority":     test_priority();
       "ecc":          test_ecc();
-      "apb":          test_apb();
+      "apb": begin
+        test_apb();
+        test_lock();
+      end
+      "lock":         test_lock();
       "core_reset":   test_core_reset();
       "apb_reset":    test_apb_reset();
       "both_reset":   test_both_reset();
