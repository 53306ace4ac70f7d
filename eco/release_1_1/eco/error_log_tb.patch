diff --git a/design.json b/design.json
index 14c41c1..deef91e 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=both_reset",
-      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
+      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=error_log"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index a1e9a32..e84c158 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -17,7 +17,7 @@ verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
   models/*.sv tests/models/*.sv $design tb/tcam_model_pkg.sv tb/tcam_stimulus_pkg.sv tb/tcam_tb.sv > "$out/build.log" 2>&1 \
   || { grep -m 5 "%Error" "$out/build.log"; exit 1; }
 
-runs="${RUNS:-+test=workload,+test=tables,+test=subwords,+test=ordering,+test=priority,+test=ecc,+test=apb,+test=core_reset,+test=apb_reset,+test=both_reset,+test=reset_random +verilator+rand+reset+2 +verilator+seed+7}"
+runs="${RUNS:-+test=workload,+test=tables,+test=subwords,+test=ordering,+test=priority,+test=ecc,+test=apb,+test=core_reset,+test=apb_reset,+test=both_reset,+test=reset_random +verilator+rand+reset+2 +verilator+seed+7,+test=error_log}"
 
 # One run per entry, with the core period added last as sign-off does
 failed=0
diff --git a/tb/tcam_model_pkg.sv b/tb/tcam_model_pkg.sv
index 9a634b6..44f745b 100644
--- a/tb/tcam_model_pkg.sv
+++ b/tb/tcam_model_pkg.sv
@@ -30,11 +30,18 @@ package tcam_model_pkg;
   localparam logic [2:0] TABLE_ACTION  = 3'd3;
   localparam logic [2:0] TABLE_MISS    = 3'd4;
   localparam logic [2:0] TABLE_ENABLE  = 3'd5;
+  localparam logic [2:0] TABLE_LOG     = 3'd6;
 
   localparam logic [1:0] OUTCOME_NONE    = 2'd0;
   localparam logic [1:0] OUTCOME_DONE    = 2'd1;
   localparam logic [1:0] OUTCOME_UNKNOWN = 2'd2;
 
+  localparam int ERROR_NONE          = 0;
+  localparam int ERROR_CORRECTED     = 1;
+  localparam int ERROR_UNCORRECTABLE = 2;
+
+  localparam int COUNT_LIMIT = 65535;
+
   // ==========================================================================
   // Command word and lookup result
   // ==========================================================================
@@ -50,7 +57,7 @@ package tcam_model_pkg;
     logic       read;
   } command_t;
 
-  // known covers hit and rule, action_known covers action and error
+  // known covers hit and rule, action_known the action, error and syndrome
   typedef struct packed {
     logic        known;
     logic        action_known;
@@ -58,6 +65,7 @@ package tcam_model_pkg;
     logic [8:0]  rule;
     logic [55:0] action;
     logic        error;
+    logic [7:0]  syndrome;
   } result_t;
 
   // ==========================================================================
@@ -95,6 +103,19 @@ package tcam_model_pkg;
     return {check_bits(data), data};
   endfunction
 
+  function automatic logic [7:0] syndrome_of(logic [63:0] row);
+    return row[63:56] ^ check_bits(row[55:0]);
+  endfunction
+
+  function automatic int syndrome_class(logic [7:0] syndrome);
+    if (syndrome == 8'h00) return ERROR_NONE;
+    if ($countones(syndrome) == 1) return ERROR_CORRECTED;
+    for (int j = 0; j < 56; j++) begin
+      if (syndrome == CODE_COLUMNS[j]) return ERROR_CORRECTED;
+    end
+    return ERROR_UNCORRECTABLE;
+  endfunction
+
   function automatic void decode_action(input logic [63:0] row, output logic [55:0] data, output logic error);
     logic [7:0] syndrome;
     syndrome = row[63:56] ^ check_bits(row[55:0]);
@@ -128,6 +149,7 @@ package tcam_model_pkg;
       TABLE_ACTION:  return command.read && command.word > 1;
       TABLE_MISS:    return command.read && command.word > 1;
       TABLE_ENABLE:  return command.read && command.word > 0;
+      TABLE_LOG:     return command.read && command.word > 1;
       default:       return 1'b1;
     endcase
   endfunction
@@ -139,6 +161,7 @@ package tcam_model_pkg;
       TABLE_DEFAULT: return 4;
       TABLE_ACTION:  return 2;
       TABLE_MISS:    return 2;
+      TABLE_LOG:     return 2;
       default:       return 1;
     endcase
   endfunction
@@ -178,6 +201,23 @@ package tcam_model_pkg;
     command_t     pending_command;
     logic [127:0] pending_data;
 
+    // Error log
+    bit           log_corrected;
+    bit           log_uncorrectable;
+    logic [8:0]   log_first_rule;
+    bit           log_first_uncorrectable;
+    logic [7:0]   log_first_syndrome;
+    int           log_corrected_count;
+    int           log_uncorrectable_count;
+    bit           log_known [2];
+
+    // Log command accepted and not yet in its slot. A placed command has
+    // its slot given by the bench. Any other is judged when it completes,
+    // and an erroring lookup offered meanwhile leaves its outcome unknown.
+    bit           log_held;
+    bit           log_placed;
+    bit           log_disturbed;
+
     function new();
       for (int b = 0; b < BANKS; b++) begin
         for (int i = 0; i < SUBWORDS; i++) begin
@@ -202,6 +242,9 @@ package tcam_model_pkg;
       pending = 1'b0;
       pending_command = '0;
       pending_data = '0;
+      log_held = 1'b0;
+      log_placed = 1'b0;
+      log_disturbed = 1'b0;
       core_reset();
       apb_reset();
     endfunction
@@ -220,9 +263,20 @@ package tcam_model_pkg;
       end
       miss_action = '0;
       if (pending && !is_sram(pending_command.table_id)) pending = 1'b0;
+      clear_log(1'b1, 1'b1);
+      if (log_held) begin
+        held_word_known = 1'b0;
+        log_held = 1'b0;
+      end
     endfunction
 
     function void apb_reset();
+      // A log command caught here may still act in the core
+      if (log_held) begin
+        if (!held_command.read) log_known = '{1'b0, 1'b0};
+        else if (held_command.raw) log_known[held_command.word[0]] = 1'b0;
+        log_held = 1'b0;
+      end
       for (int k = 0; k < 4; k++) stage[k] = '0;
       busy = 1'b0;
       outcome = OUTCOME_NONE;
@@ -285,7 +339,11 @@ package tcam_model_pkg;
       busy = 1'b1;
       held_command = command;
       held_data = staged_row();
-      if (command.read) begin
+      if (command.table_id == TABLE_LOG) begin
+        log_held = 1'b1;
+        log_placed = !dual;
+        log_disturbed = 1'b0;
+      end else if (command.read) begin
         held_word = read_word(command, held_word_known);
       end else if (dual) begin
         pending = 1'b1;
@@ -295,12 +353,14 @@ package tcam_model_pkg;
     endfunction
 
     function void apply_held();
-      write_row(held_command, held_data);
+      if (held_command.table_id == TABLE_LOG) log_command(held_command);
+      else write_row(held_command, held_data);
     endfunction
 
     function void complete();
       busy = 1'b0;
       outcome = OUTCOME_DONE;
+      if (log_held) log_command(held_command);
       if (held_command.read) begin
         rdata = held_word;
         rdata_known = held_word_known;
@@ -514,6 +574,7 @@ package tcam_model_pkg;
           row = action_row(int'(result.rule), with_pending, row_known);
           result.action_known = row_known;
           decode_action(row, result.action, result.error);
+          result.syndrome = syndrome_of(row);
           return result;
         end
       end
@@ -524,6 +585,82 @@ package tcam_model_pkg;
       return result;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Error log
+    // ------------------------------------------------------------------------
+
+    function void clear_log(bit word0, bit word1);
+      if (word0) begin
+        log_corrected = 1'b0;
+        log_uncorrectable = 1'b0;
+        log_first_rule = '0;
+        log_first_uncorrectable = 1'b0;
+        log_first_syndrome = '0;
+        log_known[0] = 1'b1;
+      end
+      if (word1) begin
+        log_corrected_count = 0;
+        log_uncorrectable_count = 0;
+        log_known[1] = 1'b1;
+      end
+    endfunction
+
+    function logic [31:0] log_word(int word);
+      if (word == 0) begin
+        return {12'd0, log_first_syndrome, log_first_uncorrectable, log_first_rule, log_uncorrectable, log_corrected};
+      end
+      return {16'(log_uncorrectable_count), 16'(log_corrected_count)};
+    endfunction
+
+    function bit touches_log(result_t result);
+      return result.hit && (!result.action_known || result.syndrome != 8'h00);
+    endfunction
+
+    // Lookups are logged in the order of their slots
+    function void log_lookup(result_t seen_old, result_t seen_new);
+      int kind;
+      if (!touches_log(seen_old) && !touches_log(seen_new)) return;
+      if (log_held && !log_placed) log_disturbed = 1'b1;
+      if (!seen_old.action_known || !seen_new.action_known || seen_old.hit != seen_new.hit ||
+          seen_old.rule != seen_new.rule || seen_old.syndrome != seen_new.syndrome) begin
+        log_known = '{1'b0, 1'b0};
+        return;
+      end
+      kind = syndrome_class(seen_old.syndrome);
+      if (!log_corrected && !log_uncorrectable) begin
+        log_first_rule = seen_old.rule;
+        log_first_uncorrectable = kind == ERROR_UNCORRECTABLE;
+        log_first_syndrome = seen_old.syndrome;
+      end
+      if (kind == ERROR_CORRECTED) begin
+        log_corrected = 1'b1;
+        if (log_corrected_count < COUNT_LIMIT) log_corrected_count++;
+      end else begin
+        log_uncorrectable = 1'b1;
+        if (log_uncorrectable_count < COUNT_LIMIT) log_uncorrectable_count++;
+      end
+    endfunction
+
+    // Read, read-and-clear or clear
+    function void log_command(command_t command);
+      int word;
+      word = int'(command.word[0]);
+      held_word = '0;
+      held_word_known = 1'b1;
+      if (command.read) begin
+        held_word = log_word(word);
+        held_word_known = log_known[word] && !log_disturbed;
+        if (command.raw) begin
+          clear_log(word == 0, word == 1);
+          if (log_disturbed) log_known[word] = 1'b0;
+        end
+      end else begin
+        clear_log(1'b1, 1'b1);
+        if (log_disturbed) log_known = '{1'b0, 1'b0};
+      end
+      log_held = 1'b0;
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/tcam_stimulus_pkg.sv b/tb/tcam_stimulus_pkg.sv
index 4620134..788d625 100644
--- a/tb/tcam_stimulus_pkg.sv
+++ b/tb/tcam_stimulus_pkg.sv
@@ -89,6 +89,7 @@ package tcam_stimulus_pkg;
       if (table_id inside {TABLE_BPT, TABLE_APT, TABLE_ACTION}) command.row = 9'(row);
       if (read) command.word = 2'(word);
       if (table_id == TABLE_ACTION && !read) command.raw = raw;
+      if (table_id == TABLE_LOG && read) command.raw = raw;
       return command;
     endfunction
 
@@ -99,6 +100,17 @@ package tcam_stimulus_pkg;
       return {64'b0, encode_action(data[55:0]) ^ flips};
     endfunction
 
+    // Bits to invert in a stored row for an error of the given class
+    function logic [63:0] error_flips(int kind);
+      logic [63:0] flips;
+      if (kind == ERROR_CORRECTED) return 64'd1 << $urandom_range(63);
+      do begin
+        flips = '0;
+        repeat ($urandom_range(5, 2)) flips[$urandom_range(63)] = 1'b1;
+      end while (syndrome_class(syndrome_of(flips)) != ERROR_UNCORRECTABLE);
+      return flips;
+    endfunction
+
     function void add_write(logic [2:0] table_id, int bank, int subword, int row, logic [127:0] data, bit raw);
       table_write_t entry;
       entry.table_id = table_id;
diff --git a/tb/tcam_tb.sv b/tb/tcam_tb.sv
index 9ad803e..b2842bc 100644
--- a/tb/tcam_tb.sv
+++ b/tb/tcam_tb.sv
@@ -151,6 +151,7 @@ module tcam_tb;
   longint settled_old    = 0;
   longint settled_new    = 0;
   longint switches_seen  = 0;
+  longint errors_offered [3] = '{0, 0, 0};
 
   // ==========================================================================
   // Core side: resets, keys, results and the header vector
@@ -332,6 +333,10 @@ module tcam_tb;
     if (!entry.expect_old.known || !entry.expect_new.known) begin
       fail($sformatf("bench offered key %h, whose result depends on unwritten rows", key));
     end
+    model.log_lookup(entry.expect_old, entry.expect_new);
+    if (!entry.dual && entry.expect_old.hit && entry.expect_old.action_known) begin
+      errors_offered[syndrome_class(entry.expect_old.syndrome)]++;
+    end
     entry.serial = command_serial;
     entry.free_before = free_slots;
     entry.droppable = 1'b0;
@@ -1490,11 +1495,12 @@ module tcam_tb;
     repeat (20) stimulus.push_key(key_miss);
     wait_script();
 
-    // Tables 6 and 7 and used fields out of range
-    for (int t = 6; t < 8; t++) begin
-      refused_command(stimulus.make_command(1'b0, 3'(t), 0, 0, 0, 0, 1'b0));
-      refused_command(stimulus.make_command(1'b1, 3'(t), 0, 0, 0, 0, 1'b0));
-    end
+    // Table 7, table 6 with WORD 2 and 3, and used fields out of range
+    refused_command(stimulus.make_command(1'b0, 3'd7, 0, 0, 0, 0, 1'b0));
+    refused_command(stimulus.make_command(1'b1, 3'd7, 0, 0, 0, 0, 1'b0));
+    table_write(TABLE_LOG, 0, 0, 0, stimulus.random_vector());
+    table_check(TABLE_LOG, 0, 0, 0);
+    for (int w = 2; w < 4; w++) refused_command(stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, w, w == 3));
     for (int s = 12; s < 16; s++) begin
       refused_command(stimulus.make_command(1'b0, TABLE_BPT, 0, s, 0, 0, 1'b0));
       refused_command(stimulus.make_command(1'b1, TABLE_APT, 1, s, 0, 0, 1'b0));
@@ -1897,6 +1903,356 @@ module tcam_tb;
     $display("FIGURE lookup_rate %0.4f", real'(burst_results) / real'(burst_last - burst_first + 1));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Error log
+  // --------------------------------------------------------------------------
+
+  // Key 0 reaches a clean action row and keys 1 to 5 rows planted with
+  // errors. Keys 4 and 5 miss in bank 0 and hit in bank 3.
+  localparam int LOG_KEYS = 6;
+
+  int           log_rows [LOG_KEYS];
+  logic [119:0] log_keys [LOG_KEYS];
+  logic [119:0] clean_keys [$];
+  longint       log_commands = 0;
+
+  task automatic plant_error(input int key, input logic [63:0] flips);
+    table_write(TABLE_ACTION, 0, 0, log_rows[key], stimulus.corrupted_action(flips), 1'b1);
+  endtask
+
+  // Corrected on keys 1, 3 and 5, uncorrectable on 2 and 4
+  task automatic plant_classes();
+    plant_error(1, 64'd1 << $urandom_range(55));
+    plant_error(2, stimulus.error_flips(ERROR_UNCORRECTABLE));
+    plant_error(3, 64'd1 << (56 + $urandom_range(7)));
+    plant_error(4, stimulus.error_flips(ERROR_UNCORRECTABLE));
+    plant_error(5, 64'd1 << $urandom_range(55));
+  endtask
+
+  task automatic log_result(input command_t command, output logic [31:0] data, input bit exact = 1'b1);
+    data = '0;
+    command_wait();
+    log_commands++;
+    if (!command.read) return;
+    if (exact && !model.rdata_known) fail("the model lost track of the error log word read");
+    register_read(ADDR_RDATA, data);
+  endtask
+
+  // Unused fields random
+  task automatic log_read(input int word, input bit raw, output logic [31:0] data, input bit exact = 1'b1);
+    command_t command;
+    bit       accepted;
+    data = '0;
+    command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, word, raw);
+    command_issue(command, 1'b1, accepted);
+    if (!accepted) begin
+      fail($sformatf("log read %h was refused", command));
+      return;
+    end
+    log_result(command, data, exact);
+  endtask
+
+  task automatic log_clear();
+    table_write(TABLE_LOG, 0, 0, 0, stimulus.random_vector());
+    log_commands++;
+  endtask
+
+  task automatic log_check();
+    logic [31:0] word;
+    log_read(0, 1'b0, word);
+    log_read(1, 1'b0, word);
+  endtask
+
+  // Keys from the pool fill every slot until the command waits in the core.
+  // The caller then scripts the slots around the free slot that it takes.
+  task automatic log_place(input command_t command);
+    bit accepted;
+    set_traffic(TRAFFIC_PERIODIC, 0);
+    wait_cycles(2);
+    command_issue(command, 1'b0, accepted);
+    if (!accepted) fail($sformatf("placed log command %h was refused", command));
+    wait_cycles(48);
+  endtask
+
+  task automatic log_counts_expected(input logic [31:0] expected_word);
+    logic [31:0] word;
+    log_read(1, 1'b0, word);
+    if (word !== expected_word) fail($sformatf("log word 1 reads %h, expected %h", word, expected_word));
+  endtask
+
+  // Each bank alone, default vectors only
+  task automatic log_bank_lookups();
+    for (int b = 0; b < BANKS; b++) begin
+      for (int other = 0; other < BANKS; other++) begin
+        if (model.enable[other] !== (other == b)) table_write(TABLE_ENABLE, other, 0, 0, {127'b0, other == b});
+      end
+      repeat (16) stimulus.push_key(stimulus.basic_key());
+      wait_script();
+    end
+    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
+    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
+  endtask
+
+  // Basic layout in every bank, banks 0 and 3 enabled
+  task automatic setup_log_banks();
+    stimulus.plan_basic(8);
+    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
+    for (int b = 0; b < BANKS; b++) load_basic_bank(b);
+    log_rows = '{0, 37, 100, 127, 3 * RULES + 2, 3 * RULES + 90};
+    for (int k = 0; k < 8; k++) begin
+      table_write(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, k), k < 4 ? stimulus.vector_from(log_rows[k]) : '0);
+      table_write(TABLE_APT, 3, 0, stimulus.basic_row(3, 0, k), k == 4 ? stimulus.vector_from(2) : k == 5 ? stimulus.vector_from(90) : '0);
+    end
+    table_write(TABLE_APT, 0, 1, stimulus.basic_row(0, 1, 1), '0);
+    table_write(TABLE_APT, 3, 1, stimulus.basic_row(3, 1, 1), '0);
+    for (int n = 0; n < LOG_KEYS; n++) log_keys[n] = stimulus.with_present(stimulus.basic_key(), 0, n);
+    key_miss = stimulus.with_present(stimulus.basic_key(), 1, 1);
+    for (int b = 0; b < BANKS; b++) table_write(TABLE_ACTION, 0, 0, b * RULES, stimulus.random_vector());
+    plant_classes();
+    clean_keys = '{log_keys[0], key_miss, stimulus.basic_key(), stimulus.basic_key()};
+    stimulus.pool = clean_keys;
+    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
+    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
+  endtask
+
+  // A table 6 write that reached a bank as a default-vector write would
+  // clear rules 0 to 63 of that vector, which the reads of every vector and
+  // the lookups of every bank then show.
+  task automatic log_fields();
+    command_t    command;
+    logic [31:0] word;
+    bit          accepted;
+    for (int b = 0; b < BANKS; b++) begin
+      for (int s = 0; s < 16; s++) begin
+        stage_data(stimulus.vector_from(64 + $urandom_range(63)), 4);
+        command = stimulus.make_command(1'b0, TABLE_LOG, 0, 0, 0, 0, 1'b0);
+        command.bank = 2'(b);
+        command.subword = 4'(s);
+        command.word = 2'(s % 4);
+        command_issue(command, 1'b1, accepted);
+        if (!accepted) fail($sformatf("log clear %h was refused", command));
+        log_result(command, word);
+        stimulus.push_key(log_keys[1 + (b + s) % 5]);
+        wait_script();
+        command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, s % 2, 1'b0);
+        command.bank = 2'(b);
+        command.subword = 4'(s);
+        command_issue(command, 1'b1, accepted);
+        if (!accepted) fail($sformatf("log read %h was refused", command));
+        log_result(command, word);
+      end
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      for (int i = 0; i < SUBWORDS; i++) table_check(TABLE_DEFAULT, b, i, 0);
+    end
+    log_check();
+    log_bank_lookups();
+  endtask
+
+  // Every single-bit error and some wider ones, each read back as the
+  // first error. Misses, idle slots and action reads of the planted row
+  // come between them and must not be logged.
+  task automatic log_classes();
+    logic [31:0] word;
+    for (int j = 0; j < 88; j++) begin
+      int key;
+      key = 1 + j % 5;
+      plant_error(key, j < 64 ? 64'd1 << j : stimulus.error_flips(ERROR_UNCORRECTABLE));
+      if (j % 4 == 0) table_check(TABLE_ACTION, 0, 0, log_rows[key]);
+      stimulus.push_key(key_miss);
+      stimulus.push_key(log_keys[key]);
+      if (j % 2 == 0) stimulus.push_key(log_keys[1 + (j + 1) % 5]);
+      stimulus.push_key(key_miss);
+      wait_script();
+      if (j % 3 == 0) wait_cycles(LATENCY + 8);
+      log_read(0, 1'b1, word);
+      if (j % 8 == 7) log_read(1, 1'b0, word);
+    end
+    log_check();
+    plant_classes();
+  endtask
+
+  // Erroring lookups in slot s and in the slot after the command, which
+  // takes slot s + spacing
+  task automatic log_spacing_case(input int spacing, input int variant);
+    command_t    command;
+    logic [31:0] word;
+    int          first_key;
+    int          next_key;
+    first_key = 1 + (spacing + variant) % 5;
+    next_key = 1 + (spacing + variant + 2) % 5;
+    log_clear();
+    if (variant < 4) command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, variant % 2, variant >= 2);
+    else command = stimulus.make_command(1'b0, TABLE_LOG, 0, 0, 0, 0, 1'b0);
+    stimulus.pool = clean_keys;
+    log_place(command);
+    stimulus.push_key(log_keys[first_key]);
+    repeat (spacing - 1) stimulus.push_key(stimulus.pool_key());
+    stimulus.push_free(1'b1);
+    stimulus.push_key(log_keys[next_key]);
+    stimulus.push_pool(4);
+    wait_script();
+    set_traffic(TRAFFIC_OFF, 0);
+    log_result(command, word);
+    log_check();
+  endtask
+
+  // Read-and-clear with an erroring lookup in every slot but the command's.
+  // The counts read must add up to the errors offered.
+  task automatic log_read_clear_placed();
+    logic [31:0] word;
+    longint      corrected_sum;
+    longint      uncorrectable_sum;
+    command_t    command;
+    plant_classes();
+    log_clear();
+    errors_offered = '{0, 0, 0};
+    corrected_sum = 0;
+    uncorrectable_sum = 0;
+    stimulus.pool = '{log_keys[1], log_keys[2], log_keys[3], log_keys[4], log_keys[5]};
+    for (int n = 0; n < 24; n++) begin
+      command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, n % 3 == 2 ? 0 : 1, 1'b1);
+      log_place(command);
+      stimulus.push_pool(n % 4);
+      stimulus.push_free(1'b1);
+      stimulus.push_pool(n % 5);
+      wait_script();
+      log_result(command, word);
+      if (command.word == 2'd1) begin
+        corrected_sum += word[15:0];
+        uncorrectable_sum += word[31:16];
+      end
+    end
+    set_traffic(TRAFFIC_OFF, 0);
+    wait_cycles(LATENCY + 4);
+    log_read(1, 1'b1, word);
+    corrected_sum += word[15:0];
+    uncorrectable_sum += word[31:16];
+    if (corrected_sum != errors_offered[ERROR_CORRECTED] || uncorrectable_sum != errors_offered[ERROR_UNCORRECTABLE]) begin
+      fail($sformatf("read-and-clear counted %0d corrected and %0d uncorrectable errors of %0d and %0d offered",
+                     corrected_sum, uncorrectable_sum, errors_offered[ERROR_CORRECTED], errors_offered[ERROR_UNCORRECTABLE]));
+    end
+    $display("run %s: placed read-and-clear counted %0d corrected and %0d uncorrectable errors", test_name,
+             corrected_sum, uncorrectable_sum);
+    log_check();
+  endtask
+
+  // Under random traffic the slot of each command is not known, so only
+  // the sums are judged.
+  task automatic log_read_clear_random();
+    logic [31:0] word;
+    longint      corrected_sum;
+    longint      uncorrectable_sum;
+    log_clear();
+    errors_offered = '{0, 0, 0};
+    corrected_sum = 0;
+    uncorrectable_sum = 0;
+    stimulus.pool = '{log_keys[1], log_keys[2], log_keys[3], log_keys[4], log_keys[5], log_keys[0], key_miss};
+    set_traffic(TRAFFIC_RANDOM, 85);
+    for (int n = 0; n < 20; n++) begin
+      log_read(n % 4 == 3 ? 0 : 1, 1'b1, word, 1'b0);
+      if (n % 4 != 3) begin
+        corrected_sum += word[15:0];
+        uncorrectable_sum += word[31:16];
+      end
+    end
+    set_traffic(TRAFFIC_OFF, 0);
+    wait_cycles(LATENCY + 4);
+    log_read(1, 1'b1, word, 1'b0);
+    corrected_sum += word[15:0];
+    uncorrectable_sum += word[31:16];
+    if (corrected_sum != errors_offered[ERROR_CORRECTED] || uncorrectable_sum != errors_offered[ERROR_UNCORRECTABLE]) begin
+      fail($sformatf("read-and-clear counted %0d corrected and %0d uncorrectable errors of %0d and %0d offered",
+                     corrected_sum, uncorrectable_sum, errors_offered[ERROR_CORRECTED], errors_offered[ERROR_UNCORRECTABLE]));
+    end
+    $display("run %s: random read-and-clear counted %0d corrected and %0d uncorrectable errors", test_name,
+             corrected_sum, uncorrectable_sum);
+    log_read(0, 1'b1, word, 1'b0);
+    log_check();
+  endtask
+
+  // Counts to their limit and past it, then both resets with a full log
+  task automatic log_saturation();
+    logic [31:0] word;
+    plant_classes();
+    log_clear();
+    set_traffic(TRAFFIC_OFF, 0);
+    for (int n = 0; n < COUNT_LIMIT - 1; n++) begin
+      stimulus.push_key(log_keys[n % 2 == 0 ? 1 : 3]);
+      stimulus.push_key(log_keys[n % 2 == 0 ? 2 : 4]);
+    end
+    wait_script();
+    log_counts_expected(32'hFFFE_FFFE);
+    stimulus.push_key(log_keys[5]);
+    wait_script();
+    log_counts_expected(32'hFFFE_FFFF);
+    repeat (3) stimulus.push_key(log_keys[1]);
+    wait_script();
+    log_counts_expected(32'hFFFE_FFFF);
+    stimulus.push_key(log_keys[4]);
+    wait_script();
+    log_counts_expected(32'hFFFF_FFFF);
+    repeat (3) begin
+      stimulus.push_key(log_keys[2]);
+      stimulus.push_key(log_keys[3]);
+    end
+    wait_script();
+    log_counts_expected(32'hFFFF_FFFF);
+    log_read(0, 1'b0, word);
+    if (word[1:0] !== 2'b11) fail($sformatf("log word 0 reads %h after errors of both classes", word));
+
+    // First error after a clear of word 0
+    log_read(0, 1'b1, word);
+    stimulus.push_key(log_keys[4]);
+    stimulus.push_key(log_keys[5]);
+    wait_script();
+    log_check();
+    log_counts_expected(32'hFFFF_FFFF);
+
+    // APB reset and refused commands
+    apb_reset_pulse(apb_reset_cycles, 0);
+    log_check();
+    refused_command(stimulus.make_command(1'b0, 3'd7, 0, 0, 0, 0, 1'b0));
+    refused_command(stimulus.make_command(1'b1, 3'd7, 0, 0, 0, 1, 1'b1));
+    for (int w = 2; w < 4; w++) refused_command(stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, w, 1'b1));
+    log_counts_expected(32'hFFFF_FFFF);
+    log_read(0, 1'b0, word);
+    if (word[1:0] !== 2'b11) fail($sformatf("log word 0 reads %h after refused commands", word));
+
+    // Core reset
+    core_reset_pulse(core_reset_cycles);
+    recover_core();
+    log_check();
+    log_counts_expected(32'h0000_0000);
+    for (int i = 0; i < SUBWORDS; i++) begin
+      table_write(TABLE_DEFAULT, 0, i, 0, '1);
+      table_write(TABLE_DEFAULT, 3, i, 0, '1);
+    end
+    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
+    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
+    stimulus.push_key(log_keys[2]);
+    stimulus.push_key(log_keys[0]);
+    wait_script();
+    log_check();
+  endtask
+
+  task automatic test_error_log();
+    logic [31:0] word;
+
+    set_traffic(TRAFFIC_OFF, 0);
+    log_check();
+    setup_log_banks();
+    log_fields();
+    log_classes();
+    for (int spacing = 1; spacing <= 16; spacing++) begin
+      for (int variant = 0; variant < 5; variant++) log_spacing_case(spacing, variant);
+    end
+    log_read_clear_placed();
+    log_read_clear_random();
+    log_saturation();
+    $display("run %s: %0d log commands", test_name, log_commands);
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -1946,6 +2302,9 @@ module tcam_tb;
     // period is no multiple of the core clock's; the reset runs keep 10 ns
     if (test_name inside {"tables", "subwords", "priority", "ecc", "ordering"}) apb_period_ns = 3.1;
     void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
+
+    // The error log's run counts past 65,535 errors of each class
+    if (test_name == "error_log") watchdog_us = 600.0;
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
     void'($value$plusargs("sweep_step=%d", sweep_step));
     void'($value$plusargs("rules_per_bank=%d", rules_per_bank));
@@ -1992,6 +2351,7 @@ module tcam_tb;
       "apb_reset":    test_apb_reset();
       "both_reset":   test_both_reset();
       "reset_random": test_reset_random();
+      "error_log":    test_error_log();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
