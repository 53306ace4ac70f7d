// ============================================================================
// tcam_tb.sv : self-checking testbench of the classifier slice
// ============================================================================

module tcam_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tcam_model_pkg::*;
  import tcam_stimulus_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         key_valid   = 1'b0;
  logic [119:0] key_data    = '0;
  logic [15:0]  key_tag     = '0;
  logic         res_valid;
  logic         res_hit;
  logic [8:0]   res_rule;
  logic [55:0]  res_action;
  logic [15:0]  res_tag;
  logic         res_error;
  logic [639:0] hv_in       = '0;
  logic [639:0] hv_out;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [8:0]   scan_in     = '0;
  logic [8:0]   scan_out;

  tcam_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_data    (key_data),
    .key_tag     (key_tag),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_rule    (res_rule),
    .res_action  (res_action),
    .res_tag     (res_tag),
    .res_error   (res_error),
    .hv_in       (hv_in),
    .hv_out      (hv_out),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run configuration
  // ==========================================================================

  string test_name         = "workload";
  real   clk_period_ns     = 0.83333;
  real   apb_period_ns     = 10.0;
  real   apb_phase_ns      = 0.0;
  real   watchdog_us       = 150.0;
  int    core_reset_cycles = 0;
  int    apb_reset_cycles  = 0;
  int    sweep_step        = 1;
  int    rules_per_bank    = 4;
  bit    configured        = 1'b0;

  tcam_model    model    = new();
  tcam_stimulus stimulus = new();

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed from an absolute count, so that the period does not
  // drift with the picosecond rounding of each half cycle.
  initial begin : core_clock
    realtime edge_at;
    wait (configured);
    edge_at = $realtime;
    forever begin
      edge_at = edge_at + clk_period_ns / 2.0;
      #(edge_at - $realtime);
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    realtime edge_at;
    wait (configured);
    edge_at = $realtime + apb_phase_ns;
    forever begin
      edge_at = edge_at + apb_period_ns / 2.0;
      #(edge_at - $realtime);
      apb_pclk = ~apb_pclk;
    end
  end

  // ==========================================================================
  // Errors and figures
  // ==========================================================================

  longint cycle       = 0;
  int     error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $error("%s", message);
    if (error_count >= 8) $finish;
  endfunction

  int     latency_min    = 1000;
  int     latency_max    = -1;
  int     hv_latency_min = 1000;
  int     hv_latency_max = -1;
  longint keys_offered   = 0;
  longint results_seen   = 0;
  longint commands_done  = 0;
  longint hits_in_bank [BANKS] = '{0, 0, 0, 0};
  longint misses_seen    = 0;
  longint errors_seen    = 0;
  longint caught_done    = 0;
  longint caught_unknown = 0;
  longint settled_old    = 0;
  longint settled_new    = 0;
  longint switches_seen  = 0;
  longint errors_offered [3] = '{0, 0, 0};

  // ==========================================================================
  // Core side: resets, keys, results and the header vector
  // ==========================================================================

  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_RANDOM   = 1;
  localparam int TRAFFIC_PERIODIC = 2;

  // Results may still leave the pipeline in the first cycles after rst_n
  // falls, before the reset pipeline reaches the result registers.
  localparam int RESET_REACH = 3;

  typedef struct {
    longint      cycle;
    logic [15:0] tag;
    result_t     expect_old;
    result_t     expect_new;
    bit          dual;
    int          serial;
    longint      free_before;
    bit          droppable;
    bit          burst;
  } expectation_t;

  longint       core_release_cycle = 0;
  int           core_reset_left    = 0;
  int           apb_reset_left     = 0;
  int           core_reset_request = 0;
  int           apb_reset_request  = 0;
  realtime      core_fall_time     = 0.0;
  realtime      core_rise_time     = 0.0;
  realtime      apb_rise_time      = 0.0;
  realtime      clk_rise_time      = 0.0;
  bit           core_reset_shown   = 1'b0;
  int           request_count      = 0;
  int           traffic_mode       = TRAFFIC_OFF;
  int           key_percent        = 50;
  int           free_period        = 0;
  longint       key_serial         = 0;
  logic [15:0]  tag_offset         = '0;
  longint       free_slots         = 0;
  int           command_serial     = 0;
  expectation_t expected [$];
  logic [639:0] hv_history [8];

  // Burst of consecutive keys
  int           burst_left         = 0;
  longint       burst_keys         = 0;
  longint       burst_results      = 0;
  longint       burst_first        = -1;
  longint       burst_last         = -1;

  // Old and new contents while a write looks for its slot
  int           switch_serial      = -1;
  bit           switch_seen        = 1'b0;
  bit           old_seen           = 1'b0;
  longint       old_free           = 0;

  // Until these times a STATUS read may show the log bits old or new, and a
  // CONTROL read LOCK set or clear, while the synchronizers pass a change.
  // The model clears LOCK as rst_n falls, and the completer only once
  // CORE_RESET reaches it.
  localparam int STATUS_SYNC_CYCLES = 3;
  localparam int LOCK_CLEAR_CYCLES  = 6;

  realtime      apb_first_edge     = 0.0;
  realtime      status_settle      = 0.0;
  realtime      lock_either_until  = 0.0;
  realtime      log_touch_time     = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(negedge clk) begin
    cycle++;
    observe_results();
    observe_header();
    drive_resets();
    drive_key();
    drive_header();
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  function automatic void drive_resets();
    if (rst_n !== 1'b1) begin
      if (core_reset_left > 0) core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        core_release_cycle = cycle;
        core_rise_time = $realtime;
      end
    end else if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_fall_time = $realtime;
      core_reset_shown = 1'b0;
      request_count = 0;
      drop_in_flight();
      if (model.lock) lock_either_until = $realtime + LOCK_CLEAR_CYCLES * apb_period_ns;
      model.core_reset();
      status_unsettle(RESET_REACH + 2);
    end

    if (apb_presetn !== 1'b1) begin
      if (apb_reset_left > 0) begin
        apb_reset_left--;
        if (apb_reset_left == 0) apb_reset_release();
      end
    end else if (apb_reset_request > 0) begin
      apb_reset_assert(apb_reset_request);
      apb_reset_request = 0;
    end
  endfunction

  // A length of 0 holds apb_presetn low until the caller releases it
  function automatic void apb_reset_assert(input int cycles);
    apb_presetn = 1'b0;
    apb_reset_left = cycles;
    request_count = 0;
    model.apb_reset();
  endfunction

  function automatic void apb_reset_release();
    apb_presetn = 1'b1;
    apb_reset_left = 0;
    apb_rise_time = $realtime;
  endfunction

  // Keys whose results are due after the reset reaches the result registers
  // must never return
  function automatic void drop_in_flight();
    expectation_t kept [$];
    foreach (expected[n]) begin
      if (expected[n].cycle + LATENCY <= cycle + RESET_REACH) begin
        expected[n].droppable = 1'b1;
        kept.push_back(expected[n]);
      end
    end
    expected = kept;
  endfunction

  // --------------------------------------------------------------------------
  // Keys
  // --------------------------------------------------------------------------

  function automatic slot_t traffic_slot();
    slot_t slot;
    slot.commit = 1'b0;
    slot.key = stimulus.pool_key();
    case (traffic_mode)
      TRAFFIC_RANDOM:   slot.valid = $urandom_range(99) < key_percent;
      TRAFFIC_PERIODIC: slot.valid = free_period == 0 || (cycle % free_period) != 0;
      default:          slot.valid = 1'b0;
    endcase
    return slot;
  endfunction

  function automatic void drive_key();
    slot_t       slot;
    bit          accepting;
    bit          burst;
    logic [15:0] tag;
    accepting = rst_n === 1'b1 && cycle >= core_release_cycle + 4;
    burst = 1'b0;
    if (stimulus.script.size() > 0) begin
      slot = stimulus.script.pop_front();
    end else begin
      slot = traffic_slot();

      // Keys at the first edges after a core reset: ignored up to edge 4,
      // accepted from edge 5
      if (traffic_mode != TRAFFIC_OFF && rst_n === 1'b1 && cycle < core_release_cycle + 6) slot.valid = 1'b1;
      if (burst_left > 0 && accepting) begin
        slot.valid = 1'b1;
        burst = 1'b1;
        burst_left--;
      end
    end

    // The write that was held back takes this free slot
    if (slot.commit) begin
      model.apply_held();
      status_unsettle(LATENCY);
    end

    tag = 16'(key_serial * 40503) + tag_offset;
    key_valid = slot.valid;
    key_data = slot.valid ? slot.key : stimulus.random_key();
    key_tag = slot.valid ? tag : 16'($urandom());
    if (!slot.valid) begin
      if (accepting) free_slots++;
      return;
    end
    key_serial++;
    keys_offered++;
    if (accepting) expect_key(slot.key, tag, burst);
  endfunction

  function automatic void expect_key(logic [119:0] key, logic [15:0] tag, bit burst);
    expectation_t entry;
    entry.cycle = cycle;
    entry.tag = tag;
    entry.expect_old = model.lookup(key, 1'b0);
    entry.expect_new = entry.expect_old;
    entry.dual = 1'b0;
    if (model.pending) begin
      entry.expect_new = model.lookup(key, 1'b1);
      entry.dual = entry.expect_new != entry.expect_old;
    end
    if (!entry.expect_old.known || !entry.expect_new.known) begin
      fail($sformatf("bench offered key %h, whose result depends on unwritten rows", key));
    end
    model.log_lookup(entry.expect_old, entry.expect_new);
    if (model.touches_log(entry.expect_old) || model.touches_log(entry.expect_new)) begin
      status_unsettle(LATENCY);
      log_touch_time = $realtime;
    end
    if (!entry.dual && entry.expect_old.hit && entry.expect_old.action_known) begin
      errors_offered[syndrome_class(entry.expect_old.syndrome)]++;
    end
    entry.serial = command_serial;
    entry.free_before = free_slots;
    entry.droppable = 1'b0;
    entry.burst = burst;
    if (burst) burst_keys++;
    expected.push_back(entry);
  endfunction

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  function automatic string describe(result_t result);
    if (!result.action_known) return $sformatf("hit %0d rule %0d", result.hit, result.rule);
    return $sformatf("hit %0d rule %0d action %h error %0d", result.hit, result.rule, result.action, result.error);
  endfunction

  function automatic string describe_seen();
    return $sformatf("hit %0d rule %0d action %h error %0d", res_hit, res_rule, res_action, res_error);
  endfunction

  function automatic bit result_matches(result_t result);
    if (res_hit !== result.hit || res_rule !== result.rule) return 1'b0;
    if (result.action_known && (res_action !== result.action || res_error !== result.error)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void observe_results();
    expectation_t entry;
    int           index;
    int           latency;
    if (cycle < 8) return;

    // Keys that never returned
    while (expected.size() > 0 && expected[0].cycle + LATENCY + 6 < cycle) begin
      if (!expected[0].droppable) begin
        fail($sformatf("no result for the key of cycle %0d (tag %h)", expected[0].cycle, expected[0].tag));
      end
      void'(expected.pop_front());
    end

    if (res_valid !== 1'b1) begin
      if (res_valid !== 1'b0) fail("res_valid is unknown");
      if ({res_hit, res_rule, res_action, res_tag, res_error} !== '0) begin
        fail($sformatf("result ports not zero while res_valid is 0: %s tag %h", describe_seen(), res_tag));
      end
      return;
    end

    index = -1;
    foreach (expected[n]) begin
      if (expected[n].tag === res_tag) begin
        index = n;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("result with tag %h matches no accepted key", res_tag));
      return;
    end
    entry = expected[index];
    for (int n = 0; n < index; n++) begin
      if (!expected[n].droppable) begin
        fail($sformatf("no result for the key of cycle %0d (tag %h)", expected[n].cycle, expected[n].tag));
      end
    end
    repeat (index + 1) void'(expected.pop_front());

    latency = int'(cycle - entry.cycle);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) fail($sformatf("result of the key of cycle %0d after %0d cycles", entry.cycle, latency));
    results_seen++;
    if (res_hit === 1'b1) hits_in_bank[res_rule[8:7]]++;
    else misses_seen++;
    if (res_error === 1'b1) errors_seen++;
    if (entry.burst) begin
      burst_results++;
      if (burst_first < 0) burst_first = cycle;
      burst_last = cycle;
    end
    judge(entry);
  endfunction

  // A pending write may show up between two lookups only across a free slot,
  // and once a lookup has seen the new row no later lookup sees the old one.
  function automatic void judge(expectation_t entry);
    bit old_match;
    bit new_match;
    if (!entry.dual) begin
      if (!result_matches(entry.expect_old)) begin
        fail($sformatf("key of cycle %0d: expected %s, seen %s", entry.cycle, describe(entry.expect_old), describe_seen()));
      end
      return;
    end
    if (entry.serial != switch_serial) begin
      switch_serial = entry.serial;
      switch_seen = 1'b0;
      old_seen = 1'b0;
    end
    old_match = result_matches(entry.expect_old);
    new_match = result_matches(entry.expect_new);
    if (!old_match && !new_match) begin
      fail($sformatf("key of cycle %0d: expected %s (old row) or %s (new row), seen %s", entry.cycle,
                     describe(entry.expect_old), describe(entry.expect_new), describe_seen()));
    end else if (!new_match) begin
      if (switch_seen) fail($sformatf("key of cycle %0d saw the old row after an earlier key saw the new one", entry.cycle));
      old_seen = 1'b1;
      old_free = entry.free_before;
    end else if (!old_match && !switch_seen) begin
      if (old_seen && entry.free_before == old_free) begin
        fail($sformatf("key of cycle %0d saw the new row, with no free slot after a key that saw the old one", entry.cycle));
      end
      switch_seen = 1'b1;
      switches_seen++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Header vector
  // --------------------------------------------------------------------------

  function automatic void observe_header();
    int found;
    if (cycle < 5) return;
    found = -1;
    for (int delay = 1; delay <= 5; delay++) begin
      if (hv_out === hv_history[(cycle - delay) % 8]) begin
        found = delay;
        break;
      end
    end
    if (found < 0) begin
      fail("hv_out matches none of the last five header vectors");
      return;
    end
    if (found < hv_latency_min) hv_latency_min = found;
    if (found > hv_latency_max) hv_latency_max = found;
    if (found != 2) fail($sformatf("header vector took %0d cycles", found));
  endfunction

  function automatic void drive_header();
    logic [639:0] value;
    value = stimulus.random_header();
    hv_in = value;
    hv_history[cycle % 8] = value;
    scan_in = 9'($urandom());
  endfunction

  // --------------------------------------------------------------------------
  // Script and traffic tasks
  // --------------------------------------------------------------------------

  task automatic wait_script();
    while (stimulus.script.size() != 0) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_traffic(input int mode, input int value);
    traffic_mode = mode;
    if (mode == TRAFFIC_RANDOM) key_percent = value;
    if (mode == TRAFFIC_PERIODIC) free_period = value;
  endtask

  // ==========================================================================
  // APB requester
  // ==========================================================================

  bit      apb_active      = 1'b0;
  realtime apb_sample_time = 0.0;

  always @(negedge apb_pclk) begin
    if (!apb_active) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'($urandom());
      apb_paddr   = 12'($urandom());
      apb_pwdata  = $urandom();
      apb_pstrb   = 4'($urandom());
      apb_pprot   = 3'($urandom());
    end
  end

  // Outputs come from registers, so they are read a quarter period before
  // the edge that ends the access phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, input bit start_now,
                              input int min_waits, input int max_waits,
                              output logic [31:0] read_data, output logic error);
    logic ready;
    int   waits;
    apb_active = 1'b1;
    if (!start_now) @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom();
    apb_pstrb   = write ? strobes : 4'h0;
    apb_pprot   = 3'($urandom());
    @(posedge apb_pclk);
    apb_sample_time = $realtime;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(apb_period_ns / 4.0);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_pclk);
      if (ready === 1'b1) break;

      // A held access phase takes the response again at every edge
      apb_sample_time = $realtime;
      waits++;
      if (waits > 16) begin
        fail($sformatf("apb_pready stays low in a transfer to %h", address));
        break;
      end
      @(negedge apb_pclk);
    end
    if (waits < min_waits || waits > max_waits) begin
      fail($sformatf("transfer to %h took %0d wait states, expected %0d to %0d", address, waits, min_waits, max_waits));
    end
    if (error !== 1'b0 && error !== 1'b1) fail("apb_pslverr is unknown");
    apb_active = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  bit last_refused = 1'b0;

  // CORE_RESET as the completer must show it: 1, 0, or 2 where either is
  // allowed because a synchronizer is still passing an edge
  function automatic int core_reset_seen();
    realtime now;
    now = $realtime;
    if (now - apb_rise_time < 6.0 * apb_period_ns) return 2;
    if (rst_n !== 1'b1) return (now - core_fall_time >= 6.0 * apb_period_ns || core_reset_shown) ? 1 : 2;
    if (now - core_rise_time >= 8.0 * apb_period_ns + 8.0 * clk_period_ns) return 0;
    return 2;
  endfunction

  // Rising edges of apb_pclk fall at apb_first_edge plus whole periods
  function automatic realtime apb_edge_after(input realtime at, input int count);
    real passed;
    passed = $ceil((at - apb_first_edge) / apb_period_ns);
    if (passed < 0.0) passed = 0.0;
    return apb_first_edge + (passed + count - 1) * apb_period_ns;
  endfunction

  // A change of the log shows in the STATUS read sampled at the third
  // apb_pclk edge after it. The latest time the core can make the change is
  // given in core cycles from now.
  function automatic void status_unsettle(input int core_cycles);
    realtime settle_at;
    settle_at = apb_edge_after($realtime + core_cycles * clk_period_ns, STATUS_SYNC_CYCLES);
    if (settle_at > status_settle) status_settle = settle_at;
  endfunction

  // Skipped while the model has lost word 0 or a log command may act at
  // any slot
  function automatic void check_log_status(input logic [31:0] status);
    logic [1:0] expected;
    if (apb_sample_time < status_settle - 0.01) return;
    if (!model.log_known[0] || (model.log_held && !model.log_placed)) return;
    expected = {model.log_uncorrectable, model.log_corrected};
    if (status[5:4] !== expected) begin
      fail($sformatf("STATUS LOG_UNCORRECTABLE, LOG_CORRECTED are %b, expected %b", status[5:4], expected));
    end
  endfunction

  task automatic register_write_body(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF, input bit dual = 1'b1,
                                input bit start_now = 1'b0, input int min_waits = 0, input int max_waits = 0);
    logic [31:0] read_data;
    logic        error;
    bit          expect_error;
    bit          either;
    int          seen_before;
    int          seen_after;
    command_t    command;
    expect_error = model.write_refused(address, data, strobes, 1'b0);
    either = 1'b0;
    seen_before = core_reset_seen();
    if (address == ADDR_CMD && !expect_error && model.busy) expect_error = 1'b1;
    apb_transfer(1'b1, address, data, strobes, start_now, min_waits, max_waits, read_data, error);
    seen_after = core_reset_seen();
    if (!expect_error && model.write_refused(address, data, strobes, 1'b1)) begin
      if (seen_before == 1 && seen_after == 1) expect_error = 1'b1;
      else if (seen_before != 0 || seen_after != 0) either = 1'b1;
    end
    if (read_data !== '0) fail($sformatf("apb_prdata is %h in a write to %h", read_data, address));
    if (!either && error !== expect_error) begin
      fail($sformatf("write of %h to %h strobes %b: apb_pslverr %b, expected %b", data, address, strobes, error, expect_error));
    end
    last_refused = error === 1'b1;
    if (last_refused) return;

    case (address)
      ADDR_STAGE0:  model.write_stage(0, data, strobes);
      ADDR_STAGE1:  model.write_stage(1, data, strobes);
      ADDR_STAGE2:  model.write_stage(2, data, strobes);
      ADDR_STAGE3:  model.write_stage(3, data, strobes);
      ADDR_CONTROL: begin
        // Taken before the completer saw a falling rst_n, a set LOCK shows
        // until the reset clears it
        if (rst_n !== 1'b1) begin
          if (lock_either_until < core_fall_time + LOCK_CLEAR_CYCLES * apb_period_ns) begin
            lock_either_until = core_fall_time + LOCK_CLEAR_CYCLES * apb_period_ns;
          end
        end else begin
          model.write_control(data, strobes);
        end
      end
      ADDR_CMD: begin
        command = command_t'(data);
        if (!command.read && model.pending) fail("bench issued a write before the last caught write was settled");
        model.accept(command, dual);
        command_serial++;
        request_count++;
      end
      default: ;
    endcase
  endtask

  task automatic register_read_body(input logic [11:0] address, output logic [31:0] data, input bit check = 1'b1,
                               input bit start_now = 1'b0, input int min_waits = 0, input int max_waits = 0);
    logic        error;
    logic [31:0] expected_data;
    bit          expect_error;
    expect_error = model.read_refused(address);
    apb_transfer(1'b0, address, '0, 4'h0, start_now, min_waits, max_waits, data, error);
    if (error !== expect_error) fail($sformatf("read of %h: apb_pslverr %b, expected %b", address, error, expect_error));
    if (error === 1'b1) begin
      if (data !== '0) fail($sformatf("apb_prdata is %h in a refused read of %h", data, address));
      return;
    end
    if (!check || address == ADDR_STATUS) return;
    if (address == ADDR_RDATA && !model.rdata_known) return;
    expected_data = model.read_register(address);
    if (address == ADDR_CONTROL && apb_sample_time < lock_either_until) expected_data[0] = data[0];
    if (data !== expected_data) fail($sformatf("read of %h returned %h, expected %h", address, data, expected_data));
  endtask

  // OUTCOME is judged only while no command is in flight, because BUSY may
  // clear at any poll
  task automatic status_read_body(output logic [31:0] status, input bit start_now = 1'b0,
                             input int min_waits = 0, input int max_waits = 0);
    int seen_before;
    int seen_after;
    seen_before = core_reset_seen();
    register_read_body(ADDR_STATUS, status, 1'b1, start_now, min_waits, max_waits);
    seen_after = core_reset_seen();
    if (status[31:6] !== '0) fail($sformatf("STATUS reads %h, bits 31:6 set", status));
    if (seen_before == seen_after && seen_before != 2 && status[3] !== 1'(seen_before)) begin
      fail($sformatf("STATUS CORE_RESET is %b, expected %0d", status[3], seen_before));
    end

    // Once shown, CORE_RESET stays at 1 until rst_n rises. A fall soon after
    // the last release may still show that release's tail.
    if (status[3] === 1'b1 && rst_n !== 1'b1 && apb_sample_time > core_fall_time &&
        core_fall_time - core_rise_time >= 8.0 * apb_period_ns + 8.0 * clk_period_ns) begin
      core_reset_shown = 1'b1;
    end
    check_log_status(status);
    if (!model.busy) begin
      if (status[0] !== 1'b0) fail("STATUS shows BUSY with no command in flight");
      if (status[2:1] !== model.outcome) fail($sformatf("STATUS OUTCOME is %0d, expected %0d", status[2:1], model.outcome));
    end
  endtask

  // --------------------------------------------------------------------------
  // Table commands
  // --------------------------------------------------------------------------

  task automatic stage_data_body(input logic [127:0] data, input int words);
    for (int k = 0; k < words; k++) begin
      if (model.stage[k] !== data[32*k +: 32]) register_write_body(ADDR_STAGE0 + 12'(4 * k), data[32*k +: 32]);
    end
  endtask

  task automatic command_issue_body(input command_t command, input bit dual, output bit accepted);
    register_write_body(ADDR_CMD, command, 4'hF, dual);
    accepted = !last_refused;
  endtask

  task automatic command_wait_body();
    logic [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      status_read_body(status);
      if (status[0] === 1'b0) begin
        if (status[2:1] !== OUTCOME_DONE) fail($sformatf("command ended with OUTCOME %0d", status[2:1]));
        model.complete();
        if (model.held_command.table_id == TABLE_LOG) status_unsettle(0);
        commands_done++;
        return;
      end
    end
    fail("a command stayed busy");
  endtask

  task automatic table_write_body(input logic [2:0] table_id, input int bank, input int subword, input int row,
                             input logic [127:0] data, input bit raw = 1'b0);
    bit accepted;
    stage_data_body(data, row_words(table_id));
    command_issue_body(stimulus.make_command(1'b0, table_id, bank, subword, row, 0, raw), 1'b1, accepted);
    if (!accepted) begin
      fail("a table write was refused");
      return;
    end
    command_wait_body();
  endtask

  task automatic table_read_body(input logic [2:0] table_id, input int bank, input int subword, input int row,
                            input int word, output logic [31:0] data, input bit check = 1'b1);
    bit accepted;
    data = '0;
    command_issue_body(stimulus.make_command(1'b1, table_id, bank, subword, row, word, 1'b0), 1'b1, accepted);
    if (!accepted) begin
      fail("a table read was refused");
      return;
    end
    command_wait_body();
    if (!check) model.rdata_known = 1'b0;
    register_read_body(ADDR_RDATA, data);
    if (!check) begin
      model.rdata = data;
      model.rdata_known = 1'b1;
    end
  endtask

  task automatic table_check_body(input logic [2:0] table_id, input int bank, input int subword, input int row);
    logic [31:0] word;
    for (int w = 0; w < row_words(table_id); w++) table_read_body(table_id, bank, subword, row, w, word);
  endtask

  task automatic read_row_body(input command_t target, output logic [127:0] row);
    logic [31:0] word;
    row = '0;
    for (int w = 0; w < row_words(target.table_id); w++) begin
      table_read_body(target.table_id, target.bank, target.subword, target.row, w, word, 1'b0);
      row[32*w +: 32] = word;
    end
  endtask

  // A write caught by a reset is found whole, old or new
  task automatic settle_pending_body();
    logic [127:0] seen;
    logic [127:0] old_row;
    logic [127:0] new_row;
    bit           known;
    if (!model.pending) return;
    old_row = model.row_of(model.pending_command, known);
    new_row = model.pending_row();
    read_row_body(model.pending_command, seen);
    if (seen === new_row) begin
      model.settle(1'b1);
      settled_new++;
    end else if (known && seen === old_row) begin
      model.settle(1'b0);
      settled_old++;
    end
    else fail($sformatf("row of a caught write reads %h, neither old %h nor new %h", seen, old_row, new_row));
  endtask

  // --------------------------------------------------------------------------
  // Operation server
  // --------------------------------------------------------------------------

  // The tests post each APB operation to this one process and wait for it.
  // The simulator copies a task into every place that calls it, so calling
  // the operations directly from hundreds of places would multiply them.
  localparam int OP_REGISTER_WRITE = 1;
  localparam int OP_REGISTER_READ  = 2;
  localparam int OP_STATUS_READ    = 3;
  localparam int OP_STAGE_DATA     = 4;
  localparam int OP_COMMAND_ISSUE  = 5;
  localparam int OP_COMMAND_WAIT   = 6;
  localparam int OP_TABLE_WRITE    = 7;
  localparam int OP_TABLE_READ     = 8;
  localparam int OP_SETTLE         = 9;
  localparam int OP_RECOVER        = 10;
  localparam int OP_TABLE_CHECK    = 11;

  bit           op_busy      = 1'b0;
  int           op_code      = 0;
  logic [11:0]  op_address   = '0;
  logic [31:0]  op_word      = '0;
  logic [3:0]   op_strobes   = '0;
  bit           op_dual      = 1'b0;
  bit           op_start_now = 1'b0;
  bit           op_check     = 1'b0;
  bit           op_raw       = 1'b0;
  bit           op_accepted  = 1'b0;
  int           op_min_waits = 0;
  int           op_max_waits = 0;
  logic [2:0]   op_table     = '0;
  int           op_bank      = 0;
  int           op_subword   = 0;
  int           op_row       = 0;
  int           op_index     = 0;
  logic [127:0] op_data      = '0;
  command_t     op_command   = '0;

  initial begin : operation_server
    forever begin
      wait (op_busy);
      case (op_code)
        OP_REGISTER_WRITE: register_write_body(op_address, op_word, op_strobes, op_dual, op_start_now, op_min_waits, op_max_waits);
        OP_REGISTER_READ:  register_read_body(op_address, op_word, op_check, op_start_now, op_min_waits, op_max_waits);
        OP_STATUS_READ:    status_read_body(op_word, op_start_now, op_min_waits, op_max_waits);
        OP_STAGE_DATA:     stage_data_body(op_data, op_index);
        OP_COMMAND_ISSUE:  command_issue_body(op_command, op_dual, op_accepted);
        OP_COMMAND_WAIT:   command_wait_body();
        OP_TABLE_WRITE:    table_write_body(op_table, op_bank, op_subword, op_row, op_data, op_raw);
        OP_TABLE_READ:     table_read_body(op_table, op_bank, op_subword, op_row, op_index, op_word, op_check);
        OP_SETTLE:         settle_pending_body();
        OP_RECOVER:        recover_core_body();
        OP_TABLE_CHECK:    table_check_body(op_table, op_bank, op_subword, op_row);
        default:           fail($sformatf("unknown operation %0d", op_code));
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic run_op(input int code);
    op_code = code;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF, input bit dual = 1'b1,
                                input bit start_now = 1'b0, input int min_waits = 0, input int max_waits = 0);
    op_address = address;
    op_word = data;
    op_strobes = strobes;
    op_dual = dual;
    op_start_now = start_now;
    op_min_waits = min_waits;
    op_max_waits = max_waits;
    run_op(OP_REGISTER_WRITE);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input bit check = 1'b1,
                               input bit start_now = 1'b0, input int min_waits = 0, input int max_waits = 0);
    op_address = address;
    op_check = check;
    op_start_now = start_now;
    op_min_waits = min_waits;
    op_max_waits = max_waits;
    run_op(OP_REGISTER_READ);
    data = op_word;
  endtask

  task automatic status_read(output logic [31:0] status, input bit start_now = 1'b0,
                             input int min_waits = 0, input int max_waits = 0);
    op_start_now = start_now;
    op_min_waits = min_waits;
    op_max_waits = max_waits;
    run_op(OP_STATUS_READ);
    status = op_word;
  endtask

  task automatic stage_data(input logic [127:0] data, input int words);
    op_data = data;
    op_index = words;
    run_op(OP_STAGE_DATA);
  endtask

  task automatic command_issue(input command_t command, input bit dual, output bit accepted);
    op_command = command;
    op_dual = dual;
    run_op(OP_COMMAND_ISSUE);
    accepted = op_accepted;
  endtask

  task automatic command_wait();
    run_op(OP_COMMAND_WAIT);
  endtask

  task automatic table_write(input logic [2:0] table_id, input int bank, input int subword, input int row,
                             input logic [127:0] data, input bit raw = 1'b0);
    op_table = table_id;
    op_bank = bank;
    op_subword = subword;
    op_row = row;
    op_data = data;
    op_raw = raw;
    run_op(OP_TABLE_WRITE);
  endtask

  task automatic table_read(input logic [2:0] table_id, input int bank, input int subword, input int row,
                            input int word, output logic [31:0] data, input bit check = 1'b1);
    op_table = table_id;
    op_bank = bank;
    op_subword = subword;
    op_row = row;
    op_index = word;
    op_check = check;
    run_op(OP_TABLE_READ);
    data = op_word;
  endtask

  task automatic table_check(input logic [2:0] table_id, input int bank, input int subword, input int row);
    op_table = table_id;
    op_bank = bank;
    op_subword = subword;
    op_row = row;
    run_op(OP_TABLE_CHECK);
  endtask

  task automatic settle_pending();
    run_op(OP_SETTLE);
  endtask

  task automatic recover_core();
    run_op(OP_RECOVER);
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  task automatic core_reset_pulse(input int cycles);
    core_reset_request = cycles;
    while (rst_n === 1'b1) @(negedge clk);
    while (rst_n !== 1'b1) @(negedge clk);
  endtask

  // The first transfer starts in the cycle in which apb_presetn rises and
  // is held until the reset synchronizer releases
  task automatic apb_reset_pulse(input int cycles, input int first_access);
    apb_reset_request = cycles;
    @(negedge apb_presetn);
    apb_access_after_release(first_access);
  endtask

  task automatic apb_access_after_release(input int first_access);
    logic [31:0] value;
    logic [31:0] data;
    @(posedge apb_presetn);
    if (first_access % 2 == 0) begin
      status_read(value, 1'b1, 1, 3);
    end else begin
      data = $urandom();
      register_write(ADDR_STAGE1, data, 4'hF, 1'b1, 1'b1, 1, 3);
      register_read(ADDR_STAGE1, value);
    end
  endtask

  // Poll until the core is out of reset and the command caught by it, if
  // any, has been reported
  task automatic recover_core_body();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      status_read_body(status);
      polls++;
      if (model.busy && status[0] === 1'b0) begin
        case (status[2:1])
          OUTCOME_DONE: begin
            model.complete();
            if (model.held_command.table_id == TABLE_LOG) status_unsettle(0);
            commands_done++;
            caught_done++;
          end
          OUTCOME_UNKNOWN: begin
            model.abandon(OUTCOME_UNKNOWN);
            caught_unknown++;
          end
          default: begin
            fail($sformatf("command caught by a core reset ended with OUTCOME %0d", status[2:1]));
            model.abandon(status[2:1]);
          end
        endcase
      end
      if (!model.busy && status[3] === 1'b0 && core_reset_seen() != 1) break;
      if (polls > 60) begin
        fail("STATUS still shows the core reset or a busy command");
        break;
      end
    end
  endtask

  // Staging, command and what a reset must clear or keep, by kind
  localparam int SWEEP_KINDS = 7;

  function automatic command_t sweep_command(int kind, output logic [127:0] data);
    data = stimulus.random_vector();
    case (kind)
      0: begin
        data = stimulus.basic_bpt(0, 0);
        data[0] = 1'($urandom());
        return stimulus.make_command(1'b0, TABLE_BPT, 0, 0, stimulus.basic_hi[0], 0, 1'b0);
      end
      1: return stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0);
      2: return stimulus.make_command(1'b0, TABLE_ACTION, 0, 0, 3, 0, 1'b0);
      3: return stimulus.make_command(1'b1, TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 1), $urandom_range(3), 1'b0);
      4: begin
        data[0] = 1'b1;
        return stimulus.make_command(1'b0, TABLE_ENABLE, 0, 0, 0, 0, 1'b0);
      end
      5: return stimulus.make_command(1'b0, TABLE_DEFAULT, 0, 4, 0, 0, 1'b0);
      default: return stimulus.make_command(1'b0, TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0), 0, 1'b0);
    endcase
  endfunction

  // Register targets are read back, SRAM rows are settled
  task automatic check_sweep_target(input command_t command);
    logic [31:0] word;
    settle_pending();
    if (command.read) return;
    if (command.table_id == TABLE_ENABLE) begin
      table_read(TABLE_ENABLE, command.bank, 0, 0, 0, word);
    end else if (command.table_id == TABLE_DEFAULT) begin
      table_read(TABLE_DEFAULT, command.bank, command.subword, 0, $urandom_range(3), word);
    end else if (command.table_id == TABLE_MISS) begin
      table_read(TABLE_MISS, 0, 0, 0, $urandom_range(1), word);
    end
  endtask

  // ==========================================================================
  // Common set-ups
  // ==========================================================================

  task automatic apply_writes();
    table_write_t entry;
    while (stimulus.writes.size() > 0) begin
      entry = stimulus.writes.pop_front();
      table_write(entry.table_id, entry.bank, entry.subword, entry.row, entry.data, entry.raw);
    end
  endtask

  task automatic apply_reads();
    table_write_t entry;
    logic [31:0]  word;
    while (stimulus.reads.size() > 0) begin
      entry = stimulus.reads.pop_front();
      table_read(entry.table_id, entry.bank, entry.subword, entry.row, int'(entry.data[1:0]), word);
    end
  endtask

  task automatic load_basic_bank(input int bank, input logic [127:0] default_vector = '1);
    stimulus.basic_bank_writes(bank, default_vector);
    apply_writes();
  endtask

  // Bank 0 with hits through APT rows, a missing row, actions and a miss
  // action; keys: rule 0 by defaults, rule 5, a miss, rule 40
  logic [119:0] key_default;
  logic [119:0] key_rule5;
  logic [119:0] key_miss;
  logic [119:0] key_rule40;

  task automatic setup_small_bank0();
    int small_actions [6];
    small_actions = '{0, 3, 5, 9, 17, 40};
    stimulus.plan_basic(8);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    load_basic_bank(0);
    table_write(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0), stimulus.vector_from(5));
    table_write(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 1), stimulus.vector_from(9));
    table_write(TABLE_APT, 0, 1, stimulus.basic_row(0, 1, 1), '0);
    table_write(TABLE_APT, 0, 2, stimulus.basic_row(0, 2, 2), stimulus.vector_from(40));
    foreach (small_actions[n]) table_write(TABLE_ACTION, 0, 0, small_actions[n], stimulus.random_vector());
    key_default = stimulus.basic_key();
    key_rule5 = stimulus.with_present(stimulus.basic_key(), 0, 0);
    key_miss = stimulus.with_present(stimulus.basic_key(), 1, 1);
    key_rule40 = stimulus.with_present(stimulus.basic_key(), 2, 2);
    stimulus.pool = '{key_default, key_rule5, key_miss, key_rule40};
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Every table written and read back
  // --------------------------------------------------------------------------

  task automatic test_tables();
    int bpt_rows [SUBWORDS];
    int apt_rows [SUBWORDS];
    int action_rows [$];
    logic [31:0] word;

    set_traffic(TRAFFIC_RANDOM, 60);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    table_check(TABLE_MISS, 0, 0, 0);

    // Bank 0, every sub-word and word
    for (int i = 0; i < SUBWORDS; i++) begin
      bpt_rows[i] = i == 0 ? 0 : i == 1 ? 31 : $urandom_range(BPT_ROWS - 1);
      apt_rows[i] = i == 0 ? 255 : i == 1 ? 0 : $urandom_range(APT_ROWS - 1);
      table_write(TABLE_DEFAULT, 0, i, 0, stimulus.random_vector());
      table_write(TABLE_BPT, 0, i, bpt_rows[i], stimulus.random_vector());
      table_write(TABLE_APT, 0, i, apt_rows[i], stimulus.random_vector());
      table_check(TABLE_BPT, 0, i, bpt_rows[i]);
      table_check(TABLE_APT, 0, i, apt_rows[i]);
      table_check(TABLE_DEFAULT, 0, i, 0);
    end

    // Other banks on the rows of bank 0, which must keep its own
    for (int b = 1; b < BANKS; b++) begin
      // Three orders of the tables, so that a write reaching the wrong
      // table of its sub-word is not overwritten before it is read
      for (int i = 0; i < SUBWORDS; i++) begin
        for (int n = 0; n < 3; n++) begin
          case ((i + n) % 3)
            0:       stimulus.add_write(TABLE_BPT, b, i, bpt_rows[i], stimulus.random_vector(), 1'b0);
            1:       stimulus.add_write(TABLE_APT, b, i, apt_rows[i], stimulus.random_vector(), 1'b0);
            default: stimulus.add_write(TABLE_DEFAULT, b, i, 0, stimulus.random_vector(), 1'b0);
          endcase
        end
        for (int w = 0; w < 4; w++) begin
          if (w < 2) stimulus.add_read(TABLE_BPT, b, i, bpt_rows[i], w);
          stimulus.add_read(TABLE_APT, b, i, apt_rows[i], w);
          stimulus.add_read(TABLE_DEFAULT, b, i, 0, w);
        end
      end
    end
    for (int i = 0; i < SUBWORDS; i++) begin
      stimulus.add_read(TABLE_BPT, 0, i, bpt_rows[i], i % 2);
      stimulus.add_read(TABLE_APT, 0, i, apt_rows[i], i % 4);
      stimulus.add_read(TABLE_DEFAULT, 0, i, 0, (i + 1) % 4);
    end
    apply_writes();
    apply_reads();

    // Action rows in both SRAMs, with computed and with given check bits
    action_rows = '{0, 255, 256, 511};
    repeat (6) action_rows.push_back($urandom_range(ACTION_ROWS - 1));
    foreach (action_rows[n]) begin
      table_write(TABLE_ACTION, 0, 0, action_rows[n], stimulus.random_vector());
      table_check(TABLE_ACTION, 0, 0, action_rows[n]);
    end
    foreach (action_rows[n]) begin
      table_write(TABLE_ACTION, 0, 0, action_rows[n], stimulus.random_vector(), 1'b1);
      table_check(TABLE_ACTION, 0, 0, action_rows[n]);
    end

    // Rows that differ from one row in a single address bit, in both
    // SRAMs, all written before any is read
    for (int half = 0; half < 2; half++) begin
      int base;
      base = half * 256 + $urandom_range(255);
      for (int a = -1; a < 8; a++) begin
        int row;
        row = a < 0 ? base : base ^ (1 << a);
        stimulus.add_write(TABLE_ACTION, 0, 0, row, stimulus.random_vector(), 1'b1);
        stimulus.add_read(TABLE_ACTION, 0, 0, row, 0);
        stimulus.add_read(TABLE_ACTION, 0, 0, row, 1);
      end
    end
    apply_writes();
    apply_reads();

    // Rows rewritten from all ones to all zeros
    table_write(TABLE_BPT, 2, 7, 13, '1);
    table_check(TABLE_BPT, 2, 7, 13);
    table_write(TABLE_BPT, 2, 7, 13, '0);
    table_check(TABLE_BPT, 2, 7, 13);
    table_write(TABLE_APT, 1, 3, 77, '1);
    table_check(TABLE_APT, 1, 3, 77);
    table_write(TABLE_APT, 1, 3, 77, '0);
    table_check(TABLE_APT, 1, 3, 77);
    table_write(TABLE_DEFAULT, 3, 11, 0, '1);
    table_check(TABLE_DEFAULT, 3, 11, 0);
    table_write(TABLE_DEFAULT, 3, 11, 0, '0);
    table_check(TABLE_DEFAULT, 3, 11, 0);
    table_write(TABLE_ACTION, 0, 0, 300, '1, 1'b1);
    table_check(TABLE_ACTION, 0, 0, 300);
    table_write(TABLE_ACTION, 0, 0, 300, '0, 1'b1);
    table_check(TABLE_ACTION, 0, 0, 300);
    table_write(TABLE_MISS, 0, 0, 0, '1);
    table_check(TABLE_MISS, 0, 0, 0);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    table_check(TABLE_MISS, 0, 0, 0);

    // Bank enables, each reaching only its bank; no keys while a bank
    // with random tables is enabled
    set_traffic(TRAFFIC_OFF, 0);
    wait_cycles(LATENCY + 4);
    for (int b = 0; b < BANKS; b++) begin
      logic [127:0] data;
      data = stimulus.random_vector();
      data[0] = 1'b1;
      table_write(TABLE_ENABLE, b, 0, 0, data);
      for (int other = 0; other < BANKS; other++) table_read(TABLE_ENABLE, other, 0, 0, 0, word);
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [127:0] data;
      data = stimulus.random_vector();
      data[0] = 1'b0;
      table_write(TABLE_ENABLE, b, 0, 0, data);
      for (int other = b; other < BANKS; other++) table_read(TABLE_ENABLE, other, 0, 0, 0, word);
    end
    set_traffic(TRAFFIC_RANDOM, 60);

    // Staging and RDATA as last left
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    register_read(ADDR_RDATA, word);
    register_read(ADDR_RDATA, word);
  endtask

  // --------------------------------------------------------------------------
  // Rank, addresses and rows of every sub-word instance
  // --------------------------------------------------------------------------

  // Each bank alone, with every rank from 0 to 31 and every address bit of
  // both tables set and clear in each of its sub-words, and every bit of
  // the vector read as 0 and as 1
  task automatic test_subwords();
    set_traffic(TRAFFIC_OFF, 0);
    stimulus.plan_instances();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SUBWORDS; i++) table_check(TABLE_DEFAULT, b, i, 0);
      stimulus.instance_bank_writes(b);
      apply_writes();
      stimulus.instance_bank_reads(b);
      apply_reads();
      table_write(TABLE_ENABLE, b, 0, 0, 128'd1);
      stimulus.push_instance_keys();
      wait_script();
      table_write(TABLE_ENABLE, b, 0, 0, 128'd0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Lowest-rule encoder, bank priority and bank enables
  // --------------------------------------------------------------------------

  task automatic test_priority();
    logic [119:0] keys [$];
    logic [3:0]   enable_phases [9];

    set_traffic(TRAFFIC_RANDOM, 70);
    stimulus.plan_basic(11);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());

    // Bank 0: a row for every rule position, random bits above it
    stimulus.basic_bank_writes(0, '1);
    for (int r = 0; r < RULES; r++) begin
      stimulus.add_write(TABLE_APT, 0, r % SUBWORDS, stimulus.basic_row(0, r % SUBWORDS, r / SUBWORDS), stimulus.vector_from(r), 1'b0);
    end
    for (int i = RULES % SUBWORDS; i < SUBWORDS; i++) stimulus.add_write(TABLE_APT, 0, i, stimulus.basic_row(0, i, RULES / SUBWORDS), '0, 1'b0);
    for (int r = 0; r < RULES; r += 8) stimulus.add_write(TABLE_ACTION, 0, 0, r, stimulus.random_vector(), 1'b0);
    apply_writes();

    // Before and after enabling bank 0
    for (int r = 0; r < RULES; r++) stimulus.push_key(stimulus.position_key(r));
    wait_script();
    for (int r = 0; r < RULES; r++) keys.push_back(stimulus.position_key(r));
    repeat (40) keys.push_back(stimulus.and_key());
    stimulus.pool = keys;
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
    for (int r = 0; r < RULES; r++) stimulus.push_key(stimulus.position_key(r));
    repeat (150) stimulus.push_key(stimulus.and_key());
    wait_script();

    // Every rule position in every bank, one bank enabled at a time
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd0);
    stimulus.pool.delete();
    stimulus.plan_basic(16);
    for (int b = 0; b < BANKS; b++) stimulus.position_bank_writes(b);
    apply_writes();
    for (int b = 0; b < BANKS; b++) begin
      stimulus.pool.delete();
      for (int r = 0; r < RULES; r++) stimulus.pool.push_back(stimulus.position_pair_key(b, r));
      table_write(TABLE_ENABLE, b, 0, 0, 128'd1);
      for (int r = 0; r < RULES; r++) stimulus.push_key(stimulus.position_pair_key(b, r));
      wait_script();
      table_write(TABLE_ENABLE, b, 0, 0, 128'd0);
    end

    // Random tables in every bank; enables in turn let each bank decide,
    // alone and behind the banks ahead of it
    stimulus.pool.delete();
    stimulus.plan_dense();
    for (int b = 0; b < BANKS; b++) stimulus.dense_bank_writes(b);
    apply_writes();
    stimulus.dense_pool();
    enable_phases = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b1110, 4'b1100, 4'b1010, 4'b0000};
    foreach (enable_phases[n]) begin
      for (int b = 0; b < BANKS; b++) begin
        if (model.enable[b] !== enable_phases[n][b]) table_write(TABLE_ENABLE, b, 0, 0, {127'b0, enable_phases[n][b]});
      end
      stimulus.push_dense($countones(enable_phases[n]) == 1 ? 1500 : 800, enable_phases[n]);
      wait_script();
    end
  endtask

  // --------------------------------------------------------------------------
  // Table writes against lookups in neighbouring slots
  // --------------------------------------------------------------------------

  // Keys fill every cycle until the command waits in the core, then one free
  // slot with the probe key just before and just after it
  task automatic ordering_case(input logic [2:0] table_id, input int bank, input int subword, input int row,
                               input logic [127:0] data, input logic [119:0] probe);
    bit accepted;
    stage_data(data, row_words(table_id));
    set_traffic(TRAFFIC_PERIODIC, 0);
    wait_cycles(2);
    command_issue(stimulus.make_command(1'b0, table_id, bank, subword, row, 0, 1'b0), 1'b0, accepted);
    if (!accepted) fail("an ordering command was refused");
    wait_cycles(48);
    stimulus.push_key(probe);
    stimulus.push_key(probe);
    stimulus.push_free(1'b1);
    stimulus.push_key(probe);
    stimulus.push_key(probe);
    stimulus.push_pool(12);
    wait_script();
    set_traffic(TRAFFIC_RANDOM, 80);
    command_wait();
  endtask

  task automatic test_ordering();
    logic [127:0] row;

    set_traffic(TRAFFIC_RANDOM, 80);
    setup_small_bank0();
    table_write(TABLE_ACTION, 0, 0, 90, stimulus.random_vector());

    // APT, action, BPT, default vector, miss action, enable
    ordering_case(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0), stimulus.vector_from(17), key_rule5);
    ordering_case(TABLE_ACTION, 0, 0, 17, stimulus.random_vector(), key_rule5);
    row = stimulus.basic_bpt(0, 0);
    row[0] = 1'b0;
    ordering_case(TABLE_BPT, 0, 0, stimulus.basic_hi[0], row, key_rule5);
    ordering_case(TABLE_DEFAULT, 0, 3, 0, stimulus.vector_from(3), key_default);
    ordering_case(TABLE_ACTION, 0, 0, 3, stimulus.random_vector(), key_default);
    ordering_case(TABLE_MISS, 0, 0, 0, stimulus.random_vector(), key_miss);
    ordering_case(TABLE_ENABLE, 0, 0, 0, 128'd0, key_default);
    ordering_case(TABLE_MISS, 0, 0, 0, stimulus.random_vector(), key_default);
    ordering_case(TABLE_ENABLE, 0, 0, 0, 128'd1, key_default);
    ordering_case(TABLE_BPT, 0, 0, stimulus.basic_hi[0], stimulus.basic_bpt(0, 0), key_rule5);
    ordering_case(TABLE_APT, 0, 2, stimulus.basic_row(0, 2, 2), stimulus.vector_from(90), key_rule40);
    ordering_case(TABLE_DEFAULT, 0, 3, 0, '1, key_rule5);

    // Later commands read the new rows
    table_check(TABLE_APT, 0, 2, stimulus.basic_row(0, 2, 2));
    table_check(TABLE_BPT, 0, 0, stimulus.basic_hi[0]);
    table_check(TABLE_ACTION, 0, 0, 17);
  endtask

  // --------------------------------------------------------------------------
  // SEC-DED on the action rows
  // --------------------------------------------------------------------------

  task automatic ecc_case(input int row, input logic [119:0] key, input logic [63:0] flips);
    table_write(TABLE_ACTION, 0, 0, row, stimulus.corrupted_action(flips), 1'b1);
    stimulus.push_key(key);
    stimulus.push_key(key);
    wait_script();
  endtask

  task automatic test_ecc();
    int           rows [6];
    logic [119:0] keys [6];
    logic [63:0]  flips;
    logic [31:0]  word;

    set_traffic(TRAFFIC_RANDOM, 60);
    stimulus.plan_basic(8);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());

    // Bank 0 reaches stimulus.rules 0, 37, 100 and 127 through sub-word 0, bank 3
    // stimulus.rules 2 and 90 through values that miss in bank 0
    rows = '{0, 37, 100, 127, 3 * RULES + 2, 3 * RULES + 90};
    load_basic_bank(0);
    load_basic_bank(3);
    for (int k = 0; k < 8; k++) begin
      table_write(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, k), k < 4 ? stimulus.vector_from(rows[k]) : '0);
      table_write(TABLE_APT, 3, 0, stimulus.basic_row(3, 0, k), k == 4 ? stimulus.vector_from(2) : k == 5 ? stimulus.vector_from(90) : '0);
    end
    table_write(TABLE_APT, 0, 1, stimulus.basic_row(0, 1, 1), '0);
    table_write(TABLE_APT, 3, 1, stimulus.basic_row(3, 1, 1), '0);
    for (int n = 0; n < 6; n++) keys[n] = stimulus.with_present(stimulus.basic_key(), 0, n);
    key_miss = stimulus.with_present(stimulus.basic_key(), 1, 1);

    // Misses with action row 0 unwritten, then corrupted
    stimulus.pool = '{key_miss};
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
    repeat (8) stimulus.push_key(key_miss);
    wait_script();
    table_write(TABLE_ACTION, 0, 0, 0, stimulus.corrupted_action(64'h0000_0000_0000_0011), 1'b1);
    repeat (8) stimulus.push_key(key_miss);
    wait_script();
    stimulus.pool.push_back(keys[0]);
    repeat (4) stimulus.push_key(keys[0]);
    wait_script();
    for (int n = 1; n < 6; n++) table_write(TABLE_ACTION, 0, 0, rows[n], stimulus.random_vector());
    stimulus.pool = '{key_miss, keys[0], keys[1], keys[2], keys[3], keys[4], keys[5]};

    // Every single-bit error
    for (int j = 0; j < 64; j++) ecc_case(rows[j % 6], keys[j % 6], 64'd1 << j);

    // Double errors: each data bit with each check bit outside its column,
    // every pair of check bits, then random pairs
    for (int j = 0; j < 56; j++) begin
      for (int k = 0; k < 8; k++) begin
        if (!CODE_COLUMNS[j][k]) ecc_case(rows[(j + k) % 6], keys[(j + k) % 6], (64'd1 << j) | (64'd1 << (56 + k)));
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int m = k + 1; m < 8; m++) ecc_case(rows[(k + m) % 6], keys[(k + m) % 6], (64'd1 << (56 + k)) | (64'd1 << (56 + m)));
    end
    for (int n = 0; n < 24; n++) begin
      int first;
      int second;
      first = $urandom_range(63);
      second = (first + $urandom_range(63, 1)) % 64;
      ecc_case(rows[n % 6], keys[n % 6], (64'd1 << first) | (64'd1 << second));
    end

    // Wider patterns, decoded as the code does
    for (int n = 0; n < 8; n++) begin
      flips = '0;
      repeat ($urandom_range(5, 3)) flips[$urandom_range(63)] = 1'b1;
      ecc_case(rows[n % 6], keys[n % 6], flips);
    end

    // Stored rows read back uncorrected, then clean rows
    for (int n = 0; n < 6; n++) begin
      table_check(TABLE_ACTION, 0, 0, rows[n]);
      table_write(TABLE_ACTION, 0, 0, rows[n], stimulus.random_vector());
      stimulus.push_key(keys[n]);
    end
    repeat (8) stimulus.push_key(key_miss);
    wait_script();
  endtask

  // --------------------------------------------------------------------------
  // APB transfers and errors
  // --------------------------------------------------------------------------

  task automatic refused_command(input command_t command);
    logic [31:0] status;
    bit accepted;
    command_issue(command, 1'b1, accepted);
    if (accepted) begin
      fail($sformatf("command %h was accepted", command));
      command_wait();
    end
    status_read(status);
  endtask

  task automatic test_apb();
    logic [31:0]  word;
    logic [31:0]  data;
    logic [127:0] vector;
    logic [127:0] late;
    logic [11:0]  unmapped [$];
    int           bpt_bad_rows [4];
    int           apt_bad_rows [3];
    command_t     command;
    bit           accepted;

    // Reset values
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    status_read(word);
    register_read(ADDR_RDATA, word);
    register_read(ADDR_CMD, word);
    register_read(ADDR_CONTROL, word);

    set_traffic(TRAFFIC_RANDOM, 80);
    setup_small_bank0();

    // Byte strobes on the staging registers
    for (int strobes = 0; strobes < 16; strobes++) begin
      int k;
      k = strobes % 4;
      register_write(ADDR_STAGE0 + 12'(4 * k), $urandom(), 4'(strobes));
      register_read(ADDR_STAGE0 + 12'(4 * k), word);
    end

    // Addresses outside the map, read and write. Those at index 7 outside
    // CONTROL are written with bit 0 set, which must not set LOCK.
    unmapped = '{12'h020, 12'h024, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC,
                 12'h001, 12'h006, 12'h00B, 12'h011, 12'h016, 12'h01A, 12'h01D, 12'h01E, 12'h01F};
    repeat (4) unmapped.push_back({10'($urandom_range(1023, 8)), 2'b00});
    foreach (unmapped[n]) begin
      register_write(unmapped[n], $urandom() | 32'd1);
      register_read(unmapped[n], word);
    end
    register_read(ADDR_CONTROL, word);

    // Read-only registers
    register_write(ADDR_STATUS, $urandom());
    register_write(ADDR_RDATA, $urandom());
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    status_read(word);
    register_read(ADDR_RDATA, word);

    // CMD without all strobes; a miss-action write that lookups would show
    vector = stimulus.random_vector();
    stage_data(vector, 2);
    for (int strobes = 0; strobes < 15; strobes++) begin
      register_write(ADDR_CMD, stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0), 4'(strobes));
      register_read(ADDR_CMD, word);
    end
    status_read(word);
    repeat (20) stimulus.push_key(key_miss);
    wait_script();

    // Table 7, table 6 with WORD 2 and 3, and used fields out of range
    refused_command(stimulus.make_command(1'b0, 3'd7, 0, 0, 0, 0, 1'b0));
    refused_command(stimulus.make_command(1'b1, 3'd7, 0, 0, 0, 0, 1'b0));
    table_write(TABLE_LOG, 0, 0, 0, stimulus.random_vector());
    table_check(TABLE_LOG, 0, 0, 0);
    for (int w = 2; w < 4; w++) refused_command(stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, w, w == 3));
    for (int s = 12; s < 16; s++) begin
      refused_command(stimulus.make_command(1'b0, TABLE_BPT, 0, s, 0, 0, 1'b0));
      refused_command(stimulus.make_command(1'b1, TABLE_APT, 1, s, 0, 0, 1'b0));
      refused_command(stimulus.make_command(1'b0, TABLE_DEFAULT, 2, s, 0, 0, 1'b0));
    end
    bpt_bad_rows = '{32, 33, 100, 511};
    apt_bad_rows = '{256, 300, 511};
    foreach (bpt_bad_rows[n]) refused_command(stimulus.make_command(1'b0, TABLE_BPT, 0, 0, bpt_bad_rows[n], 0, 1'b0));
    foreach (apt_bad_rows[n]) refused_command(stimulus.make_command(1'b0, TABLE_APT, 0, 0, apt_bad_rows[n], 0, 1'b0));
    for (int w = 2; w < 4; w++) begin
      refused_command(stimulus.make_command(1'b1, TABLE_BPT, 0, 0, 0, w, 1'b0));
      refused_command(stimulus.make_command(1'b1, TABLE_ACTION, 0, 0, 0, w, 1'b0));
      refused_command(stimulus.make_command(1'b1, TABLE_MISS, 0, 0, 0, w, 1'b0));
    end
    for (int w = 1; w < 4; w++) refused_command(stimulus.make_command(1'b1, TABLE_ENABLE, 0, 0, 0, w, 1'b0));
    repeat (20) stimulus.push_key(key_miss);
    wait_script();

    // WORD is not checked on writes
    command = stimulus.make_command(1'b0, TABLE_ENABLE, 0, 0, 0, 0, 1'b0);
    command.word = 2'd3;
    stage_data(128'd1, 1);
    command_issue(command, 1'b1, accepted);
    if (!accepted) fail("a bank-enable write with WORD 3 was refused");
    command_wait();
    command = stimulus.make_command(1'b0, TABLE_BPT, 0, 5, stimulus.basic_hi[5], 0, 1'b0);
    command.word = 2'd2;
    stage_data(stimulus.basic_bpt(0, 5), 2);
    command_issue(command, 1'b1, accepted);
    if (!accepted) fail("a BPT write with WORD 2 was refused");
    command_wait();

    // A command waits at line rate while software rewrites the staging
    // registers; CMD is refused meanwhile and reads return 0
    vector = stimulus.vector_from(21);
    late = stimulus.random_vector();
    table_write(TABLE_ACTION, 0, 0, 21, stimulus.random_vector());
    stage_data(vector, 4);
    set_traffic(TRAFFIC_PERIODIC, 0);
    wait_cycles(4);
    command_issue(stimulus.make_command(1'b0, TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0), 0, 1'b0), 1'b1, accepted);
    if (!accepted) fail("the line-rate command was refused");
    register_write(ADDR_STAGE2, late[95:64]);
    register_write(ADDR_STAGE0, late[31:0], 4'b0101);
    register_write(ADDR_CMD, stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0));
    register_write(ADDR_STAGE3, late[127:96]);
    register_write(ADDR_STAGE1, late[63:32], 4'b1110);
    register_read(ADDR_CMD, word);
    register_write(ADDR_STAGE0, late[31:0]);
    register_write(ADDR_CMD, stimulus.make_command(1'b1, TABLE_APT, 0, 0, 0, 0, 1'b0));
    status_read(word);
    if (word[0] !== 1'b1) fail("STATUS BUSY is 0 while a command waits for a free slot");
    set_traffic(TRAFFIC_PERIODIC, 120);
    command_wait();
    table_check(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0));
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    repeat (8) stimulus.push_key(key_rule5);
    wait_script();
    set_traffic(TRAFFIC_RANDOM, 80);

    // CMD refused while the core is in reset, accepted after
    core_reset_request = 16 * int'(apb_period_ns / clk_period_ns);
    while (rst_n === 1'b1) @(negedge clk);
    wait_cycles(int'(7.0 * apb_period_ns / clk_period_ns));
    status_read(word);
    refused_command(stimulus.make_command(1'b0, TABLE_ENABLE, 0, 0, 0, 0, 1'b0));
    data = $urandom();
    register_write(ADDR_STAGE3, data);
    register_read(ADDR_STAGE3, word);
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    table_check(TABLE_ENABLE, 0, 0, 0);
    table_check(TABLE_MISS, 0, 0, 0);
    repeat (8) stimulus.push_key(key_rule5);
    wait_script();
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  task automatic reload_after_core_reset();
    for (int i = 0; i < SUBWORDS; i++) table_write(TABLE_DEFAULT, 0, i, 0, '1);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
  endtask

  task automatic core_sweep_step(input int offset, input int kind);
    command_t     command;
    logic [127:0] data;
    bit           accepted;
    command = sweep_command(kind, data);
    if (!command.read) stage_data(data, row_words(command.table_id));
    accepted = 1'b0;
    if (offset >= 0) begin
      command_issue(command, 1'b1, accepted);
      if (!accepted) fail("a sweep command was refused");
      wait_cycles(offset);
      core_reset_pulse(core_reset_cycles);
    end else begin
      core_reset_request = core_reset_cycles;
      while (rst_n === 1'b1) @(negedge clk);
      wait_cycles(-offset);
      command_issue(command, 1'b1, accepted);
      while (rst_n !== 1'b1) @(negedge clk);
    end
    recover_core();
    if (accepted) check_sweep_target(command);
  endtask

  task automatic test_core_reset();
    logic [31:0] word;
    logic [31:0] stage_values [4];

    set_traffic(TRAFFIC_RANDOM, 85);
    setup_small_bank0();

    // Mid-traffic at the minimum length, no command in flight
    table_read(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0), 2, word);
    for (int k = 0; k < 4; k++) register_write(ADDR_STAGE0 + 12'(4 * k), $urandom());
    core_reset_pulse(core_reset_cycles);
    recover_core();
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    register_read(ADDR_RDATA, word);
    table_check(TABLE_ENABLE, 0, 0, 0);
    table_check(TABLE_MISS, 0, 0, 0);
    table_check(TABLE_DEFAULT, 0, 5, 0);
    table_check(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0));
    table_check(TABLE_ACTION, 0, 0, 5);
    table_check(TABLE_BPT, 0, 0, stimulus.basic_hi[0]);
    reload_after_core_reset();
    repeat (6) stimulus.push_key(key_rule5);
    wait_script();

    // A long reset: CORE_RESET shows, CMD is refused, staging still works
    core_reset_request = 20 * int'(apb_period_ns / clk_period_ns);
    while (rst_n === 1'b1) @(negedge clk);
    for (int poll = 0; poll < 6; poll++) status_read(word);
    refused_command(stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0));
    register_write(ADDR_STAGE2, $urandom());
    register_read(ADDR_STAGE2, word);
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    reload_after_core_reset();

    // Reset asserted at every cycle of a command's life
    for (int offset = -40; offset < -2; offset += 6) core_sweep_step(offset, (offset + 40) % SWEEP_KINDS);
    for (int offset = -2; offset <= 64; offset += sweep_step) core_sweep_step(offset, (offset + 2) % SWEEP_KINDS);

    // SRAM contents kept through all of them
    reload_after_core_reset();
    table_check(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0));
    stimulus.pool = '{key_default, key_rule5, key_miss, key_rule40};
    stimulus.push_pool(40);
    wait_script();

    lock_in_core_reset();
  endtask

  // CONTROL writes are refused while CORE_RESET is 1 and LOCK stays clear
  // for the whole reset, then a write after it locks the tables
  task automatic lock_in_core_reset();
    logic [31:0] word;
    int          polls;

    set_traffic(TRAFFIC_OFF, 0);
    core_reset_request = core_reset_cycles + int'($ceil(12.0 * apb_period_ns / clk_period_ns));
    while (rst_n === 1'b1) @(negedge clk);
    polls = 0;
    do begin
      status_read(word);
      polls++;
    end while (word[3] !== 1'b1 && polls < 8);
    if (word[3] !== 1'b1) fail("STATUS never showed CORE_RESET");
    register_write(ADDR_CONTROL, 32'd1);
    register_read(ADDR_CONTROL, word);
    register_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0001);
    register_read(ADDR_CONTROL, word);
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    register_read(ADDR_CONTROL, word);

    register_write(ADDR_CONTROL, 32'd1);
    register_read(ADDR_CONTROL, word);
    locked_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
  endtask

  // --------------------------------------------------------------------------
  // APB reset
  // --------------------------------------------------------------------------

  task automatic apb_sweep_step(input int offset, input int kind);
    command_t     command;
    logic [127:0] data;
    logic [31:0]  word;
    bit           accepted;
    command = sweep_command(kind, data);
    if (kind == 4) data[0] = offset % 2;
    if (!command.read) stage_data(data, row_words(command.table_id));
    command_issue(command, 1'b1, accepted);
    if (!accepted) fail("a sweep command was refused");
    wait_cycles(offset);
    apb_reset_pulse(apb_reset_cycles, offset);

    // Nothing is reported after the reset, nor replayed
    wait_cycles(60);
    status_read(word);
    register_read(ADDR_RDATA, word);
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    check_sweep_target(command);
  endtask

  task automatic test_apb_reset();
    logic [31:0] word;

    set_traffic(TRAFFIC_RANDOM, 85);
    setup_small_bank0();

    // Mid-traffic at the minimum length, no command in flight
    table_read(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 0), 1, word);
    for (int k = 0; k < 4; k++) register_write(ADDR_STAGE0 + 12'(4 * k), $urandom());
    apb_reset_pulse(apb_reset_cycles, 0);
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    register_read(ADDR_RDATA, word);
    apb_reset_pulse(apb_reset_cycles, 1);
    status_read(word);
    table_check(TABLE_ENABLE, 0, 0, 0);
    table_check(TABLE_MISS, 0, 0, 0);
    table_check(TABLE_DEFAULT, 0, 7, 0);

    // A completed command, then an APB reset while no slot is free, at both
    // parities of the toggles: a core that missed the reset would take the
    // next command's toggle for the old one and never run it
    for (int n = 0; n < 2; n++) begin
      logic [127:0] data;
      bit           accepted;
      repeat (n + 1) table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
      set_traffic(TRAFFIC_PERIODIC, 0);
      apb_reset_pulse(apb_reset_cycles, n);
      data = stimulus.random_vector();
      stage_data(data, 2);
      command_issue(stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0), 1'b1, accepted);
      if (!accepted) fail("the first command after an APB reset was refused");
      wait_cycles(40);
      set_traffic(TRAFFIC_RANDOM, 85);
      command_wait();
      table_check(TABLE_MISS, 0, 0, 0);
    end

    // Reset asserted at every cycle of a command's life
    for (int offset = 0; offset <= 64; offset += sweep_step) apb_sweep_step(offset, offset % SWEEP_KINDS);
    stimulus.push_pool(40);
    wait_script();

    // No replay of the last command, a log clear or a read-and-clear
    replay_setup();
    replay_case(1'b0);
    replay_case(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // No replay after an APB reset
  // --------------------------------------------------------------------------

  // The reset falls this long before an apb_pclk edge, with no clk edge
  // between them. The core then takes the cleared request toggle at the same
  // edge as the reset, which a toggle cleared at once makes look like a new
  // request.
  localparam real REPLAY_LEAD_NS = 0.2;

  // First apb_pclk rising edge from the given time whose last clk rising
  // edge lies more than the lead before it. Both clocks keep their periods
  // from the start, so the clk edges are counted from the last one seen.
  function automatic realtime edge_with_lead(input realtime from, input real lead);
    realtime edge_at;
    real     gap;
    edge_at = apb_edge_after(from, 1);
    for (int n = 0; n < 100000; n++) begin
      gap = edge_at - clk_rise_time;
      gap = gap - $floor(gap / clk_period_ns) * clk_period_ns;
      if (gap > lead + 0.005) return edge_at;
      edge_at = edge_at + apb_period_ns;
    end
    fail($sformatf("no apb_pclk edge has a clk edge more than %0.3f ns before it", lead));
    return apb_edge_after(from, 1);
  endfunction

  // Bank 0 only, key 0 reaching rule 0 through the default vectors, and
  // action row 0 with one data bit flipped, so each hit is logged corrected
  task automatic replay_setup();
    set_traffic(TRAFFIC_OFF, 0);
    wait_cycles(LATENCY + 8);
    core_reset_request = core_reset_cycles;
    apb_reset_pulse(apb_reset_cycles, 0);
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    for (int i = 0; i < SUBWORDS; i++) begin
      table_write(TABLE_BPT, 0, i, 0, '0);
      table_write(TABLE_DEFAULT, 0, i, 0, '1);
    end
    table_write(TABLE_ACTION, 0, 0, 0, stimulus.corrupted_action(64'd1 << $urandom_range(55)), 1'b1);
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
  endtask

  // The last command is accepted with the request toggle going to 1 and
  // completes, five errors are logged after it, and then an APB reset alone
  // falls at the phase above. The log must keep the five errors.
  task automatic replay_case(input bit raw_read);
    logic [31:0] word;
    logic [31:0] expected_word;
    realtime     edge_at;
    realtime     fall_at;

    // An odd count of accepted commands since the reset
    if (raw_read) log_clear();
    if (request_count % 2 == 1) table_read(TABLE_ENABLE, 0, 0, 0, 0, word);
    if (raw_read) log_read(1, 1'b1, word);
    else log_clear();
    if (request_count % 2 != 1) fail("bench left the request toggle at 0");

    repeat (5) stimulus.push_key('0);
    wait_script();
    wait_cycles(LATENCY + 8);
    expected_word = model.log_word(1);
    if (expected_word !== 32'd5) fail($sformatf("bench expected log word 1 at %h, not 5 corrected errors", expected_word));

    edge_at = edge_with_lead($realtime + apb_period_ns, REPLAY_LEAD_NS);
    #(edge_at - REPLAY_LEAD_NS - $realtime);
    fall_at = $realtime;
    apb_reset_assert(0);
    @(posedge apb_pclk);
    if ($realtime - edge_at > 0.002 || edge_at - $realtime > 0.002 || clk_rise_time >= fall_at) begin
      fail($sformatf("bench missed the reset phase: fall %0.3f ns, apb_pclk edge %0.3f ns, clk edge %0.3f ns",
                     fall_at, $realtime, clk_rise_time));
    end
    $display("run %s: APB reset %0.3f ns before the apb_pclk edge at %0.3f ns, the last clk edge %0.3f ns before it",
             test_name, $realtime - fall_at, $realtime, $realtime - clk_rise_time);
    #(fall_at + 40.0 - $realtime);
    apb_reset_release();

    // STATUS shows the log flags kept; word 1 read without clearing it
    status_read(word, 1'b1, 1, 3);
    status_read(word);
    table_read(TABLE_LOG, 0, 0, 0, 1, word, 1'b0);
    if (word !== expected_word) begin
      fail($sformatf("log word 1 reads %h after an APB reset that followed a %0s, expected %h", word,
                     raw_read ? "read-and-clear of word 1" : "log clear", expected_word));
    end
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------

  task automatic both_sweep_step(input int offset, input int skew, input int kind);
    command_t     command;
    logic [127:0] data;
    logic [31:0]  word;
    bit           accepted;
    command = sweep_command(kind, data);
    if (!command.read) stage_data(data, row_words(command.table_id));
    command_issue(command, 1'b1, accepted);
    if (!accepted) fail("a sweep command was refused");
    wait_cycles(offset);
    if (skew > 0) begin
      core_reset_request = core_reset_cycles;
      wait_cycles(skew);
      apb_reset_request = apb_reset_cycles;
    end else if (skew == 0) begin
      core_reset_request = core_reset_cycles;
      apb_reset_request = apb_reset_cycles;
    end else begin
      apb_reset_request = apb_reset_cycles;
      wait_cycles(-skew);
      core_reset_request = core_reset_cycles;
    end
    if (apb_presetn === 1'b1) @(negedge apb_presetn);
    apb_access_after_release(offset);
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    register_read(ADDR_RDATA, word);
    check_sweep_target(command);
  endtask

  task automatic test_both_reset();
    logic [31:0] word;

    set_traffic(TRAFFIC_RANDOM, 85);
    setup_small_bank0();

    // Together, mid-traffic, at the minimum lengths
    table_read(TABLE_BPT, 0, 3, stimulus.basic_hi[3], 1, word);
    core_reset_request = core_reset_cycles;
    apb_reset_pulse(apb_reset_cycles, 0);
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    register_read(ADDR_RDATA, word);
    table_check(TABLE_ENABLE, 0, 0, 0);
    table_check(TABLE_MISS, 0, 0, 0);
    table_check(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 1));

    // Over a command's life, with either reset first
    for (int offset = 0; offset <= 60; offset += 3 * sweep_step) begin
      both_sweep_step(offset, ((offset / 3) % 5 - 2) * 10, offset % SWEEP_KINDS);
    end
    reload_after_core_reset();
    table_check(TABLE_ACTION, 0, 0, 3);
    stimulus.push_pool(40);
    wait_script();
  endtask

  // --------------------------------------------------------------------------
  // Reset from a random start state
  // --------------------------------------------------------------------------

  task automatic check_cleared();
    logic [31:0] word;
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    register_read(ADDR_RDATA, word);
    register_read(ADDR_CMD, word);
    for (int b = 0; b < BANKS; b++) table_check(TABLE_ENABLE, b, 0, 0);
    table_check(TABLE_MISS, 0, 0, 0);
  endtask

  task automatic test_reset_random();
    logic [31:0] word;

    // The power-on reset had the minimum lengths; the first transfer starts
    // as apb_presetn rises
    status_read(word, 1'b1, 1, 3);
    set_traffic(TRAFFIC_RANDOM, 60);
    check_cleared();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SUBWORDS; i++) table_read(TABLE_DEFAULT, b, i, 0, (b + i) % 4, word);
    end
    status_read(word);

    // Loaded and running, then both resets again
    stimulus.plan_basic(8);
    load_basic_bank(1);
    table_write(TABLE_APT, 1, 0, stimulus.basic_row(1, 0, 0), stimulus.vector_from(77));
    table_write(TABLE_ACTION, 0, 0, RULES + 77, stimulus.random_vector());
    table_write(TABLE_ACTION, 0, 0, RULES, stimulus.random_vector());
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    stimulus.pool = '{stimulus.basic_key(), stimulus.with_present(stimulus.basic_key(), 0, 0)};
    table_write(TABLE_ENABLE, 1, 0, 0, 128'd1);
    stimulus.push_pool(20);
    wait_script();
    core_reset_request = core_reset_cycles;
    apb_reset_pulse(apb_reset_cycles, 1);
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    check_cleared();
    table_check(TABLE_DEFAULT, 1, 0, 0);
    table_check(TABLE_APT, 1, 0, stimulus.basic_row(1, 0, 0));
    status_read(word);
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic workload_rewrite();
    rule_t rule;
    rule = stimulus.rules[$urandom_range(stimulus.rules.size() - 1)];
    case ($urandom_range(3))
      0: table_write(TABLE_ACTION, 0, 0, rule.bank * RULES + rule.index, stimulus.random_vector());
      1: table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
      2: begin
        int i;
        int bit_index;
        logic [127:0] vector;
        i = $urandom_range(SUBWORDS - 1);
        bit_index = $urandom_range(RULES - 1);
        vector = model.default_vector[rule.bank][i];
        vector[bit_index] = ~vector[bit_index];
        table_write(TABLE_DEFAULT, rule.bank, i, 0, vector);
      end
      default: begin
        logic [31:0] word;
        int i;
        i = $urandom_range(SUBWORDS - 1);
        table_read(TABLE_BPT, rule.bank, i, stimulus.rule_hi[i][0], $urandom_range(1), word);
      end
    endcase
  endtask

  task automatic test_workload();
    bit accepted;

    // Line rate from the start; banks are loaded and enabled in turn
    stimulus.plan_rules(rules_per_bank);
    stimulus.rule_pool(0);
    set_traffic(TRAFFIC_PERIODIC, 120);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    for (int b = 0; b < BANKS; b++) begin
      stimulus.rule_bank_writes(b);
      apply_writes();
      stimulus.rule_pool(b + 1);
      table_write(TABLE_ENABLE, b, 0, 0, 128'd1);
    end

    // Table rewrites in the free slots
    repeat (12) workload_rewrite();

    // Burst of consecutive keys, with a command waiting through it
    burst_left = 4200;
    wait_cycles(8);
    stage_data(stimulus.random_vector(), 2);
    command_issue(stimulus.make_command(1'b0, TABLE_ACTION, 0, 0, stimulus.rules[0].bank * RULES + stimulus.rules[0].index, 0, 1'b0), 1'b1, accepted);
    while (burst_left > 0) @(negedge clk);
    command_wait();
    repeat (4) workload_rewrite();
    wait_cycles(LATENCY + 8);

    if (burst_results != burst_keys || burst_keys < 4096) begin
      fail($sformatf("burst of %0d keys returned %0d results", burst_keys, burst_results));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (hits_in_bank[b] == 0) fail($sformatf("the workload had no hit in bank %0d", b));
    end
    if (misses_seen == 0) fail("the workload had no miss");
    $display("FIGURE lookup_rate %0.4f", real'(burst_results) / real'(burst_last - burst_first + 1));
  endtask

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------

  // Key 0 reaches a clean action row and keys 1 to 5 rows planted with
  // errors. Keys 4 and 5 miss in bank 0 and hit in bank 3.
  localparam int LOG_KEYS = 6;

  int           log_rows [LOG_KEYS];
  logic [119:0] log_keys [LOG_KEYS];
  logic [119:0] clean_keys [$];
  longint       log_commands = 0;

  task automatic plant_error(input int key, input logic [63:0] flips);
    table_write(TABLE_ACTION, 0, 0, log_rows[key], stimulus.corrupted_action(flips), 1'b1);
  endtask

  // Corrected on keys 1, 3 and 5, uncorrectable on 2 and 4
  task automatic plant_classes();
    plant_error(1, 64'd1 << $urandom_range(55));
    plant_error(2, stimulus.error_flips(ERROR_UNCORRECTABLE));
    plant_error(3, 64'd1 << (56 + $urandom_range(7)));
    plant_error(4, stimulus.error_flips(ERROR_UNCORRECTABLE));
    plant_error(5, 64'd1 << $urandom_range(55));
  endtask

  task automatic log_result(input command_t command, output logic [31:0] data, input bit exact = 1'b1);
    data = '0;
    command_wait();
    log_commands++;
    if (!command.read) return;
    if (exact && !model.rdata_known) fail("the model lost track of the error log word read");
    register_read(ADDR_RDATA, data);
  endtask

  // Unused fields random
  task automatic log_read(input int word, input bit raw, output logic [31:0] data, input bit exact = 1'b1);
    command_t command;
    bit       accepted;
    data = '0;
    command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, word, raw);
    command_issue(command, 1'b1, accepted);
    if (!accepted) begin
      fail($sformatf("log read %h was refused", command));
      return;
    end
    log_result(command, data, exact);
  endtask

  task automatic log_clear();
    table_write(TABLE_LOG, 0, 0, 0, stimulus.random_vector());
    log_commands++;
  endtask

  task automatic log_check();
    logic [31:0] word;
    log_read(0, 1'b0, word);
    log_read(1, 1'b0, word);
  endtask

  // Keys from the pool fill every slot until the command waits in the core.
  // The caller then scripts the slots around the free slot that it takes.
  task automatic log_place(input command_t command);
    bit accepted;
    set_traffic(TRAFFIC_PERIODIC, 0);
    wait_cycles(2);
    command_issue(command, 1'b0, accepted);
    if (!accepted) fail($sformatf("placed log command %h was refused", command));
    wait_cycles(48);
  endtask

  task automatic log_counts_expected(input logic [31:0] expected_word);
    logic [31:0] word;
    log_read(1, 1'b0, word);
    if (word !== expected_word) fail($sformatf("log word 1 reads %h, expected %h", word, expected_word));
  endtask

  // Each bank alone, default vectors only
  task automatic log_bank_lookups();
    for (int b = 0; b < BANKS; b++) begin
      for (int other = 0; other < BANKS; other++) begin
        if (model.enable[other] !== (other == b)) table_write(TABLE_ENABLE, other, 0, 0, {127'b0, other == b});
      end
      repeat (16) stimulus.push_key(stimulus.basic_key());
      wait_script();
    end
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
  endtask

  // Basic layout in every bank, banks 0 and 3 enabled
  task automatic setup_log_banks();
    stimulus.plan_basic(8);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    for (int b = 0; b < BANKS; b++) load_basic_bank(b);
    log_rows = '{0, 37, 100, 127, 3 * RULES + 2, 3 * RULES + 90};
    for (int k = 0; k < 8; k++) begin
      table_write(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, k), k < 4 ? stimulus.vector_from(log_rows[k]) : '0);
      table_write(TABLE_APT, 3, 0, stimulus.basic_row(3, 0, k), k == 4 ? stimulus.vector_from(2) : k == 5 ? stimulus.vector_from(90) : '0);
    end
    table_write(TABLE_APT, 0, 1, stimulus.basic_row(0, 1, 1), '0);
    table_write(TABLE_APT, 3, 1, stimulus.basic_row(3, 1, 1), '0);
    for (int n = 0; n < LOG_KEYS; n++) log_keys[n] = stimulus.with_present(stimulus.basic_key(), 0, n);
    key_miss = stimulus.with_present(stimulus.basic_key(), 1, 1);
    for (int b = 0; b < BANKS; b++) table_write(TABLE_ACTION, 0, 0, b * RULES, stimulus.random_vector());
    plant_classes();
    clean_keys = '{log_keys[0], key_miss, stimulus.basic_key(), stimulus.basic_key()};
    stimulus.pool = clean_keys;
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
  endtask

  // A table 6 write that reached a bank as a default-vector write would
  // clear rules 0 to 63 of that vector, which the reads of every vector and
  // the lookups of every bank then show.
  task automatic log_fields();
    command_t    command;
    logic [31:0] word;
    bit          accepted;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 16; s++) begin
        stage_data(stimulus.vector_from(64 + $urandom_range(63)), 4);
        command = stimulus.make_command(1'b0, TABLE_LOG, 0, 0, 0, 0, 1'b0);
        command.bank = 2'(b);
        command.subword = 4'(s);
        command.word = 2'(s % 4);
        command_issue(command, 1'b1, accepted);
        if (!accepted) fail($sformatf("log clear %h was refused", command));
        log_result(command, word);
        stimulus.push_key(log_keys[1 + (b + s) % 5]);
        wait_script();
        command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, s % 2, 1'b0);
        command.bank = 2'(b);
        command.subword = 4'(s);
        command_issue(command, 1'b1, accepted);
        if (!accepted) fail($sformatf("log read %h was refused", command));
        log_result(command, word);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SUBWORDS; i++) table_check(TABLE_DEFAULT, b, i, 0);
    end
    log_check();
    log_bank_lookups();
  endtask

  // Every single-bit error and some wider ones, each read back as the
  // first error. Misses, idle slots and action reads of the planted row
  // come between them and must not be logged.
  task automatic log_classes();
    logic [31:0] word;
    for (int j = 0; j < 88; j++) begin
      int key;
      key = 1 + j % 5;
      plant_error(key, j < 64 ? 64'd1 << j : stimulus.error_flips(ERROR_UNCORRECTABLE));
      if (j % 4 == 0) table_check(TABLE_ACTION, 0, 0, log_rows[key]);
      stimulus.push_key(key_miss);
      stimulus.push_key(log_keys[key]);
      if (j % 2 == 0) stimulus.push_key(log_keys[1 + (j + 1) % 5]);
      stimulus.push_key(key_miss);
      wait_script();
      if (j % 3 == 0) wait_cycles(LATENCY + 8);
      log_read(0, 1'b1, word);
      if (j % 8 == 7) log_read(1, 1'b0, word);
    end
    log_check();
    plant_classes();
  endtask

  // Erroring lookups in slot s and in the slot after the command, which
  // takes slot s + spacing
  task automatic log_spacing_case(input int spacing, input int variant);
    command_t    command;
    logic [31:0] word;
    int          first_key;
    int          next_key;
    first_key = 1 + (spacing + variant) % 5;
    next_key = 1 + (spacing + variant + 2) % 5;
    log_clear();
    if (variant < 4) command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, variant % 2, variant >= 2);
    else command = stimulus.make_command(1'b0, TABLE_LOG, 0, 0, 0, 0, 1'b0);
    stimulus.pool = clean_keys;
    log_place(command);
    stimulus.push_key(log_keys[first_key]);
    repeat (spacing - 1) stimulus.push_key(stimulus.pool_key());
    stimulus.push_free(1'b1);
    stimulus.push_key(log_keys[next_key]);
    stimulus.push_pool(4);
    wait_script();
    set_traffic(TRAFFIC_OFF, 0);
    log_result(command, word);
    log_check();
  endtask

  // Read-and-clear with an erroring lookup in every slot but the command's.
  // The counts read must add up to the errors offered.
  task automatic log_read_clear_placed();
    logic [31:0] word;
    longint      corrected_sum;
    longint      uncorrectable_sum;
    command_t    command;
    plant_classes();
    log_clear();
    errors_offered = '{0, 0, 0};
    corrected_sum = 0;
    uncorrectable_sum = 0;
    stimulus.pool = '{log_keys[1], log_keys[2], log_keys[3], log_keys[4], log_keys[5]};
    for (int n = 0; n < 24; n++) begin
      command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, n % 3 == 2 ? 0 : 1, 1'b1);
      log_place(command);
      stimulus.push_pool(n % 4);
      stimulus.push_free(1'b1);
      stimulus.push_pool(n % 5);
      wait_script();
      log_result(command, word);
      if (command.word == 2'd1) begin
        corrected_sum += word[15:0];
        uncorrectable_sum += word[31:16];
      end
    end
    set_traffic(TRAFFIC_OFF, 0);
    wait_cycles(LATENCY + 4);
    log_read(1, 1'b1, word);
    corrected_sum += word[15:0];
    uncorrectable_sum += word[31:16];
    if (corrected_sum != errors_offered[ERROR_CORRECTED] || uncorrectable_sum != errors_offered[ERROR_UNCORRECTABLE]) begin
      fail($sformatf("read-and-clear counted %0d corrected and %0d uncorrectable errors of %0d and %0d offered",
                     corrected_sum, uncorrectable_sum, errors_offered[ERROR_CORRECTED], errors_offered[ERROR_UNCORRECTABLE]));
    end
    $display("run %s: placed read-and-clear counted %0d corrected and %0d uncorrectable errors", test_name,
             corrected_sum, uncorrectable_sum);
    log_check();
  endtask

  // Under random traffic the slot of each command is not known, so only
  // the sums are judged.
  task automatic log_read_clear_random();
    logic [31:0] word;
    longint      corrected_sum;
    longint      uncorrectable_sum;
    log_clear();
    errors_offered = '{0, 0, 0};
    corrected_sum = 0;
    uncorrectable_sum = 0;
    stimulus.pool = '{log_keys[1], log_keys[2], log_keys[3], log_keys[4], log_keys[5], log_keys[0], key_miss};
    set_traffic(TRAFFIC_RANDOM, 85);
    for (int n = 0; n < 20; n++) begin
      log_read(n % 4 == 3 ? 0 : 1, 1'b1, word, 1'b0);
      if (n % 4 != 3) begin
        corrected_sum += word[15:0];
        uncorrectable_sum += word[31:16];
      end
    end
    set_traffic(TRAFFIC_OFF, 0);
    wait_cycles(LATENCY + 4);
    log_read(1, 1'b1, word, 1'b0);
    corrected_sum += word[15:0];
    uncorrectable_sum += word[31:16];
    if (corrected_sum != errors_offered[ERROR_CORRECTED] || uncorrectable_sum != errors_offered[ERROR_UNCORRECTABLE]) begin
      fail($sformatf("read-and-clear counted %0d corrected and %0d uncorrectable errors of %0d and %0d offered",
                     corrected_sum, uncorrectable_sum, errors_offered[ERROR_CORRECTED], errors_offered[ERROR_UNCORRECTABLE]));
    end
    $display("run %s: random read-and-clear counted %0d corrected and %0d uncorrectable errors", test_name,
             corrected_sum, uncorrectable_sum);
    log_read(0, 1'b1, word, 1'b0);
    log_check();
  endtask

  // Counts to their limit and past it, then both resets with a full log
  task automatic log_saturation();
    logic [31:0] word;
    plant_classes();
    log_clear();
    set_traffic(TRAFFIC_OFF, 0);
    for (int n = 0; n < COUNT_LIMIT - 1; n++) begin
      stimulus.push_key(log_keys[n % 2 == 0 ? 1 : 3]);
      stimulus.push_key(log_keys[n % 2 == 0 ? 2 : 4]);
    end
    wait_script();
    log_counts_expected(32'hFFFE_FFFE);
    stimulus.push_key(log_keys[5]);
    wait_script();
    log_counts_expected(32'hFFFE_FFFF);
    repeat (3) stimulus.push_key(log_keys[1]);
    wait_script();
    log_counts_expected(32'hFFFE_FFFF);
    stimulus.push_key(log_keys[4]);
    wait_script();
    log_counts_expected(32'hFFFF_FFFF);
    repeat (3) begin
      stimulus.push_key(log_keys[2]);
      stimulus.push_key(log_keys[3]);
    end
    wait_script();
    log_counts_expected(32'hFFFF_FFFF);
    log_read(0, 1'b0, word);
    if (word[1:0] !== 2'b11) fail($sformatf("log word 0 reads %h after errors of both classes", word));

    // First error after a clear of word 0
    log_read(0, 1'b1, word);
    stimulus.push_key(log_keys[4]);
    stimulus.push_key(log_keys[5]);
    wait_script();
    log_check();
    log_counts_expected(32'hFFFF_FFFF);

    // APB reset and refused commands
    apb_reset_pulse(apb_reset_cycles, 0);
    log_check();
    refused_command(stimulus.make_command(1'b0, 3'd7, 0, 0, 0, 0, 1'b0));
    refused_command(stimulus.make_command(1'b1, 3'd7, 0, 0, 0, 1, 1'b1));
    for (int w = 2; w < 4; w++) refused_command(stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, w, 1'b1));
    log_counts_expected(32'hFFFF_FFFF);
    log_read(0, 1'b0, word);
    if (word[1:0] !== 2'b11) fail($sformatf("log word 0 reads %h after refused commands", word));

    // Core reset
    core_reset_pulse(core_reset_cycles);
    recover_core();
    log_check();
    log_counts_expected(32'h0000_0000);
    for (int i = 0; i < SUBWORDS; i++) begin
      table_write(TABLE_DEFAULT, 0, i, 0, '1);
      table_write(TABLE_DEFAULT, 3, i, 0, '1);
    end
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
    stimulus.push_key(log_keys[2]);
    stimulus.push_key(log_keys[0]);
    wait_script();
    log_check();
  endtask

  task automatic test_error_log();
    logic [31:0] word;

    set_traffic(TRAFFIC_OFF, 0);
    log_check();
    setup_log_banks();
    log_fields();
    log_classes();
    for (int spacing = 1; spacing <= 16; spacing++) begin
      for (int variant = 0; variant < 5; variant++) log_spacing_case(spacing, variant);
    end
    log_read_clear_placed();
    log_read_clear_random();
    log_saturation();
    $display("run %s: %0d log commands", test_name, log_commands);
  endtask

  // --------------------------------------------------------------------------
  // Table lock and the log's status bits
  // --------------------------------------------------------------------------

  realtime status_delay_min = 1.0e9;
  realtime status_delay_max = -1.0;

  task automatic reload_log_banks();
    for (int i = 0; i < SUBWORDS; i++) begin
      table_write(TABLE_DEFAULT, 0, i, 0, '1);
      table_write(TABLE_DEFAULT, 3, i, 0, '1);
    end
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    table_write(TABLE_ENABLE, 0, 0, 0, 128'd1);
    table_write(TABLE_ENABLE, 3, 0, 0, 128'd1);
  endtask

  task automatic push_log_keys();
    for (int n = 0; n < LOG_KEYS; n++) stimulus.push_key(log_keys[n]);
    stimulus.push_key(key_miss);
    wait_script();
  endtask

  // After a clear, one erroring key and STATUS polled back to back. The
  // polls check the bit from three apb_pclk cycles after the log changes,
  // and the phase moves the change against the polls.
  task automatic status_follow(input int key, input int phase);
    logic [31:0] word;
    int          flag;
    bit          shown;
    realtime     delay;
    flag = key % 2 == 1 ? 4 : 5;
    log_clear();
    wait_cycles(phase);
    stimulus.push_key(log_keys[key]);
    shown = 1'b0;
    for (int poll = 0; poll < 8 && !shown; poll++) begin
      status_read(word);
      if (word[flag] === 1'b1) begin
        shown = 1'b1;
        delay = apb_sample_time - (log_touch_time + LATENCY * clk_period_ns);
        if (delay < status_delay_min) status_delay_min = delay;
        if (delay > status_delay_max) status_delay_max = delay;
      end
    end
    if (!shown) fail($sformatf("STATUS bit %0d never showed the error of log key %0d", flag, key));
  endtask

  // A write that would change a lookup of the log keys, refused
  task automatic locked_write(input logic [2:0] table_id, input int bank, input int subword, input int row,
                              input logic [127:0] data, input bit raw = 1'b0);
    stage_data(data, row_words(table_id));
    refused_command(stimulus.make_command(1'b0, table_id, bank, subword, row, 0, raw));
  endtask

  // A CONTROL write after an APB reset at the minimum length, whose setup
  // phase starts as apb_presetn rises (edges 0) or at the given apb_pclk
  // edge after it. The first two are sampled while the completer's reset
  // synchronizer still holds its state.
  task automatic lock_after_release(input int edges);
    logic [31:0] word;
    apb_reset_request = apb_reset_cycles;
    @(posedge apb_presetn);
    repeat (edges) @(posedge apb_pclk);
    register_write(ADDR_CONTROL, 32'd1, 4'hF, 1'b1, edges == 0, 0, 1);
    if (last_refused) fail($sformatf("CONTROL write at edge %0d after an APB reset was refused", edges));
    register_read(ADDR_CONTROL, word);
  endtask

  task automatic test_lock();
    logic [31:0]  word;
    logic [127:0] data;
    logic [11:0]  aliases [6];
    int           follow_keys [6];
    command_t     command;
    bit           accepted;

    // Unlocked from reset, with the revision
    set_traffic(TRAFFIC_OFF, 0);
    register_read(ADDR_CONTROL, word);
    if (word[31:16] !== REVISION) fail($sformatf("CONTROL REVISION is %h, expected %h", word[31:16], REVISION));
    setup_log_banks();
    log_clear();

    // Writes that leave LOCK clear: bit 0 at 0, or lane 0 not strobed, or an
    // address at index 7 outside CONTROL. None reaches the staging registers.
    for (int strobes = 0; strobes < 16; strobes++) begin
      register_write(ADDR_CONTROL, strobes[0] ? $urandom() & ~32'd1 : $urandom() | 32'd1, 4'(strobes));
      register_read(ADDR_CONTROL, word);
    end
    aliases = '{12'h01D, 12'h01E, 12'h01F, 12'h03C, 12'h7FC, 12'hFFC};
    follow_keys = '{1, 2, 3, 4, 5, 2};
    foreach (aliases[n]) register_write(aliases[n], $urandom() | 32'd1);
    register_read(ADDR_CONTROL, word);
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());

    // Status bits after errors of each class, at every phase of the polls
    for (int phase = 0; phase < 24; phase++) status_follow(follow_keys[phase % 6], phase);
    $display("run %s: STATUS showed the log from %0.1f ns to %0.1f ns after the result", test_name,
             status_delay_min, status_delay_max);
    log_clear();
    stimulus.push_key(log_keys[1]);
    stimulus.push_key(log_keys[2]);
    wait_script();

    // A command accepted before LOCK is set completes, at line rate
    data = stimulus.random_vector();
    stage_data(data, 2);
    set_traffic(TRAFFIC_PERIODIC, 0);
    wait_cycles(4);
    command_issue(stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0), 1'b1, accepted);
    if (!accepted) fail("the command ahead of LOCK was refused");
    register_write(ADDR_CONTROL, 32'd1, 4'b0001);
    status_read(word);
    if (word[0] !== 1'b1) fail("STATUS BUSY is 0 while the command ahead of LOCK waits for a slot");
    set_traffic(TRAFFIC_PERIODIC, 120);
    command_wait();
    set_traffic(TRAFFIC_OFF, 0);
    wait_cycles(LATENCY + 4);
    register_read(ADDR_CONTROL, word);
    table_check(TABLE_MISS, 0, 0, 0);
    push_log_keys();

    // Every table's write refused while locked, the log clear included.
    // Read-back and lookups find every table as it was.
    data = stimulus.basic_bpt(0, 0);
    data[31:0] = '0;
    locked_write(TABLE_BPT, 0, 0, stimulus.basic_hi[0], data);
    locked_write(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 1), stimulus.vector_from(3));
    locked_write(TABLE_DEFAULT, 0, 1, 0, '0);
    locked_write(TABLE_ACTION, 0, 0, log_rows[0], stimulus.random_vector());
    locked_write(TABLE_ACTION, 0, 0, log_rows[1], stimulus.corrupted_action(64'd0), 1'b1);
    locked_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    locked_write(TABLE_ENABLE, 0, 0, 0, 128'd0);
    locked_write(TABLE_ENABLE, 1, 0, 0, 128'd1);
    locked_write(TABLE_LOG, 0, 0, 0, stimulus.random_vector());
    command = stimulus.make_command(1'b0, TABLE_MISS, 0, 0, 0, 0, 1'b0);
    register_write(ADDR_CMD, command, 4'b0111);
    refused_command(stimulus.make_command(1'b0, 3'd7, 0, 0, 0, 0, 1'b0));
    table_check(TABLE_BPT, 0, 0, stimulus.basic_hi[0]);
    table_check(TABLE_APT, 0, 0, stimulus.basic_row(0, 0, 1));
    table_check(TABLE_DEFAULT, 0, 1, 0);
    table_check(TABLE_ACTION, 0, 0, log_rows[0]);
    table_check(TABLE_ACTION, 0, 0, log_rows[1]);
    table_check(TABLE_MISS, 0, 0, 0);
    for (int b = 0; b < 2; b++) table_check(TABLE_ENABLE, b, 0, 0);
    log_check();
    push_log_keys();
    status_read(word);
    if (word[5:4] !== 2'b11) fail($sformatf("STATUS log bits are %b after a refused log clear", word[5:4]));

    // Read-and-clear in a placed slot, then of word 1
    command = stimulus.make_command(1'b1, TABLE_LOG, 0, 0, 0, 0, 1'b1);
    stimulus.pool = clean_keys;
    log_place(command);
    stimulus.push_free(1'b1);
    stimulus.push_pool(4);
    wait_script();
    set_traffic(TRAFFIC_OFF, 0);
    log_result(command, word);
    if (word[1:0] !== 2'b11) fail($sformatf("log word 0 read and cleared while locked reads %h", word));
    repeat (4) status_read(word);
    log_read(1, 1'b1, word);
    log_check();

    // Staging writes pass, and CONTROL writes of any kind leave LOCK set and
    // the staging registers as they are
    for (int k = 0; k < 4; k++) begin
      register_write(ADDR_STAGE0 + 12'(4 * k), $urandom(), 4'($urandom()));
      register_read(ADDR_STAGE0 + 12'(4 * k), word);
    end
    register_write(ADDR_CONTROL, 32'd0);
    register_read(ADDR_CONTROL, word);
    for (int strobes = 0; strobes < 16; strobes++) register_write(ADDR_CONTROL, $urandom(), 4'(strobes));
    register_read(ADDR_CONTROL, word);
    for (int k = 0; k < 4; k++) register_read(ADDR_STAGE0 + 12'(4 * k), word);
    stimulus.push_key(log_keys[3]);
    stimulus.push_key(log_keys[4]);
    wait_script();
    repeat (4) status_read(word);

    // An APB reset clears LOCK and keeps the log
    apb_reset_pulse(apb_reset_cycles, 0);
    register_read(ADDR_CONTROL, word);
    table_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    log_check();

    // LOCK set by a write at the first cycles after an APB reset, cleared
    // by the next reset
    for (int edges = 0; edges < 3; edges++) lock_after_release(edges);
    apb_reset_pulse(apb_reset_cycles, 0);
    register_read(ADDR_CONTROL, word);
    register_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0001);
    register_read(ADDR_CONTROL, word);
    locked_write(TABLE_ENABLE, 0, 0, 0, 128'd0);

    // A long core reset clears LOCK and the log, and the tables load and
    // lock again
    core_reset_request = 20 * int'(apb_period_ns / clk_period_ns);
    while (rst_n === 1'b1) @(negedge clk);
    for (int poll = 0; poll < 6; poll++) status_read(word);
    register_read(ADDR_CONTROL, word);
    if (word[0] !== 1'b0) fail("LOCK still set with the core in reset");
    refused_command(stimulus.make_command(1'b0, TABLE_ENABLE, 0, 0, 0, 0, 1'b0));
    while (rst_n !== 1'b1) @(negedge clk);
    recover_core();
    register_read(ADDR_CONTROL, word);
    log_check();
    reload_log_banks();
    register_write(ADDR_CONTROL, 32'd1);
    push_log_keys();
    repeat (2) status_read(word);
    locked_write(TABLE_DEFAULT, 3, 5, 0, '0);

    // And one at the minimum length
    core_reset_pulse(core_reset_cycles);
    recover_core();
    register_read(ADDR_CONTROL, word);
    reload_log_banks();
    register_write(ADDR_CONTROL, 32'd1);
    push_log_keys();
    locked_write(TABLE_MISS, 0, 0, 0, stimulus.random_vector());
    repeat (2) status_read(word);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    set_traffic(TRAFFIC_OFF, 0);
    wait_script();
    wait_cycles(LATENCY + 10);
    foreach (expected[n]) begin
      if (!expected[n].droppable) fail($sformatf("no result for the key of cycle %0d", expected[n].cycle));
    end
    if (results_seen > 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    if (hv_latency_max >= 0) begin
      $display("FIGURE hv_latency_min_cycles %0d", hv_latency_min);
      $display("FIGURE hv_latency_max_cycles %0d", hv_latency_max);
    end
    $display("run %s: %0d cycles, %0d keys, %0d results, hits by bank %0d %0d %0d %0d, %0d misses, %0d errors flagged, %0d commands",
             test_name, cycle, keys_offered, results_seen, hits_in_bank[0], hits_in_bank[1], hits_in_bank[2],
             hits_in_bank[3], misses_seen, errors_seen, commands_done);
    if (caught_done + caught_unknown + settled_old + settled_new > 0) begin
      $display("run %s: caught commands %0d done, %0d unknown; caught rows %0d old, %0d new; %0d rows seen changing between lookups",
               test_name, caught_done, caught_unknown, settled_old, settled_new, switches_seen);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin : watchdog
    wait (configured);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : main
    real minimum_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));

    // Runs that only load and read tables use a faster APB clock, whose
    // period is no multiple of the core clock's; the reset runs keep 10 ns
    if (test_name inside {"tables", "subwords", "priority", "ecc", "ordering"}) apb_period_ns = 3.1;
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));

    // The error log's run counts past 65,535 errors of each class
    if (test_name == "error_log") watchdog_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("rules_per_bank=%d", rules_per_bank));

    // The APB clock is placed a quarter of a core cycle from the core edges,
    // so that the two clocks never share a time step at the nominal periods.
    apb_phase_ns = clk_period_ns / 4.0;
    if (!$value$plusargs("apb_phase_ns=%f", apb_phase_ns)) apb_phase_ns = clk_period_ns / 4.0;

    // Minimum reset lengths in core cycles
    minimum_ns = 4.0 * apb_period_ns + 4.0 * clk_period_ns;
    core_reset_cycles = int'($ceil(minimum_ns / clk_period_ns - 0.001));
    minimum_ns = 2.0 * apb_period_ns + 4.0 * clk_period_ns;
    apb_reset_cycles = int'($ceil(minimum_ns / clk_period_ns - 0.001));

    // Power-on reset of both domains; the random-start run keeps it at the
    // minimum lengths
    if (test_name == "reset_random") begin
      core_reset_left = core_reset_cycles;
      apb_reset_left = apb_reset_cycles;
    end else begin
      core_reset_left = core_reset_cycles + 12;
      apb_reset_left = core_reset_cycles + 12;
    end
    for (int n = 0; n < 8; n++) hv_history[n] = '0;
    tag_offset = 16'($urandom());

    // The status synchronizers have no reset, and show the log's flags once
    // the core reset has cleared them and they have been sampled
    apb_first_edge = $realtime + apb_phase_ns + apb_period_ns / 2.0;
    status_unsettle(RESET_REACH + 2);
    configured = 1'b1;

    @(posedge apb_presetn);
    if (test_name != "reset_random") begin
      while (rst_n !== 1'b1) @(negedge clk);
      repeat (8) @(negedge apb_pclk);
    end

    case (test_name)
      "workload":     test_workload();
      "tables":       test_tables();
      "subwords":     test_subwords();
      "ordering":     test_ordering();
      "priority":     test_priority();
      "ecc":          test_ecc();
      "apb": begin
        test_apb();
        test_lock();
      end
      "lock":         test_lock();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "both_reset":   test_both_reset();
      "reset_random": test_reset_random();
      "error_log":    test_error_log();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
