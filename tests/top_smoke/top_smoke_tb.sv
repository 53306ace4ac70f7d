// ============================================================================
// top_smoke_tb.sv : smoke test of the slice top level
// ============================================================================

module top_smoke_tb;

  localparam realtime ClockHalf = 0.41667;
  localparam realtime ApbHalf   = 5.0;

  localparam logic [11:0] AddressStage   = 12'h000;
  localparam logic [11:0] AddressCommand = 12'h010;
  localparam logic [11:0] AddressStatus  = 12'h014;
  localparam logic [11:0] AddressRdata   = 12'h018;

  localparam int TableBpt     = 0;
  localparam int TableApt     = 1;
  localparam int TableDefault = 2;
  localparam int TableAction  = 3;
  localparam int TableMiss    = 4;
  localparam int TableEnable  = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [119:0] key_data = '0;
  logic [15:0]  key_tag = '0;
  logic         res_valid;
  logic         res_hit;
  logic [8:0]   res_rule;
  logic [55:0]  res_action;
  logic [15:0]  res_tag;
  logic         res_error;
  logic [639:0] hv_in = '0;
  logic [639:0] hv_out;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  int failures = 0;
  int checks = 0;
  int cycle = 0;
  int results = 0;
  bit check_results = 1'b1;
  bit key_stream = 1'b0;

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #(ClockHalf) clk = !clk;
  always #(ApbHalf) apb_pclk = !apb_pclk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic expect_equal(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $display("FAIL %s: seen %h, wanted %h", what, seen, wanted);
    end
  endtask

  function automatic logic [7:0] secded_check(input logic [55:0] data);
    logic [7:0] check;
    int         column;

    check  = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      int ones;
      ones = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ones += int'(value[bit_index]);
      end
      if (ones == 3) begin
        if (data[column]) begin
          check ^= 8'(value);
        end
        column++;
      end
    end
    return check;
  endfunction

  // --------------------------------------------------------------------------
  // Result and header-vector monitors
  // --------------------------------------------------------------------------

  typedef struct {
    int          due;
    logic [15:0] tag;
    logic        hit;
    logic [8:0]  rule;
    logic [55:0] action;
    logic        error;
  } result_t;

  result_t      expected [$];
  logic [639:0] hv_history [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs are sampled halfway through the cycle
  always @(negedge clk) begin
    if (rst_n && check_results) begin
      if (res_valid) begin
        if (expected.size() == 0) begin
          failures++;
          $display("FAIL unexpected result at cycle %0d", cycle);
        end else begin
          result_t entry;
          entry = expected.pop_front();
          results++;
          expect_equal("latency", 128'(cycle), 128'(entry.due));
          expect_equal("res_tag", 128'(res_tag), 128'(entry.tag));
          expect_equal("res_hit", 128'(res_hit), 128'(entry.hit));
          expect_equal("res_rule", 128'(res_rule), 128'(entry.rule));
          expect_equal("res_action", 128'(res_action), 128'(entry.action));
          expect_equal("res_error", 128'(res_error), 128'(entry.error));
        end
      end else begin
        expect_equal("idle result", 128'({res_hit, res_rule, res_action, res_tag, res_error}), '0);
      end
    end
    hv_history[1] = hv_history[0];
    hv_history[0] = hv_in;
    if (cycle > 4) begin
      expect_equal("hv_out", 128'(|(hv_out ^ hv_history[1])), '0);
    end
    hv_in = {20{$urandom()}};
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  task automatic lookup(input logic [119:0] key, input logic [15:0] tag, input logic hit,
                        input logic [8:0] rule, input logic [55:0] action, input logic error);
    result_t entry;
    @(negedge clk);
    key_valid = 1'b1;
    key_data  = key;
    key_tag   = tag;
    entry.due    = cycle + 14;
    entry.tag    = tag;
    entry.hit    = hit;
    entry.rule   = rule;
    entry.action = action;
    entry.error  = error;
    expected.push_back(entry);
    @(negedge clk);
    key_valid = 1'b0;
    key_data  = '0;
    key_tag   = '0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = strobe;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_wanted);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, 4'hF, read_data, error);
    expect_equal("write pslverr", 128'(error), 128'(error_wanted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, '0, 4'h0, read_data, error);
    expect_equal("read pslverr", 128'(error), '0);
  endtask

  task automatic command(input logic read, input int table_code, input int bank, input int subword,
                         input int row, input int word, input logic raw, input logic [127:0] data,
                         output logic [31:0] result);
    logic [31:0] status;
    if (!read) begin
      for (int index = 0; index < 4; index++) begin
        apb_write(AddressStage + 12'(4 * index), data[32 * index +: 32], 1'b0);
      end
    end
    apb_write(AddressCommand, {10'd0, raw, 2'(word), 9'(row), 4'(subword), 2'(bank), 3'(table_code), read}, 1'b0);
    do begin
      apb_read(AddressStatus, status);
    end while (status[0]);
    expect_equal("outcome", 128'(status[2:1]), 128'd1);
    result = '0;
    if (read) begin
      apb_read(AddressRdata, result);
    end
  endtask

  // Keys in every cycle leave no slot for a command
  always @(negedge clk) begin
    if (key_stream) begin
      key_valid = 1'b1;
      key_data  = 120'(cycle);
      key_tag   = 16'(cycle);
    end
  end

  task automatic expect_status(input string what, input logic [31:0] wanted);
    logic [31:0] status;
    apb_read(AddressStatus, status);
    expect_equal(what, 128'(status), 128'(wanted));
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  logic [119:0] key_hit;
  logic [119:0] key_miss;
  logic [31:0]  result;
  logic [55:0]  action_low;
  logic [55:0]  action_high;
  logic [55:0]  miss_value;
  logic [63:0]  planted;

  initial begin
    key_hit     = 120'h0123_4567_89AB_CDEF_0123_4567_89AB_CD;
    action_low  = 56'h11_2233_4455_6677;
    action_high = 56'hA5_A5A5_5A5A_0F0F;
    miss_value  = 56'hDE_ADBE_EF00_1234;

    #50;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    repeat (20) @(negedge clk);

    // Sub-word 0 of the hit key has its bit present, with one present bit below it
    for (int bank = 0; bank < 4; bank += 2) begin
      for (int subword = 0; subword < 12; subword++) begin
        logic [9:0]  value;
        logic [45:0] bpt_row;
        value = key_hit[10 * subword +: 10];
        if (subword == 0) begin
          bpt_row = {6'd0, 8'd10, 32'((1 << value[4:0]) | 1)};
          command(1'b0, TableDefault, bank, subword, 0, 0, 1'b0, '0, result);
        end else begin
          bpt_row = '0;
          command(1'b0, TableDefault, bank, subword, 0, 0, 1'b0, '1, result);
        end
        command(1'b0, TableBpt, bank, subword, int'(value[9:5]), 0, 1'b0, 128'(bpt_row), result);
      end
      command(1'b0, TableApt, bank, 0, 11, 0, 1'b0, (bank == 0) ? 128'h88 : 128'h2, result);
    end

    command(1'b0, TableAction, 0, 0, 3, 0, 1'b0, 128'(action_low), result);
    command(1'b0, TableAction, 0, 0, 257, 0, 1'b0, 128'(action_high), result);
    command(1'b0, TableMiss, 0, 0, 0, 0, 1'b0, 128'(miss_value), result);

    // Readback
    command(1'b1, TableApt, 0, 0, 11, 0, 1'b0, '0, result);
    expect_equal("APT readback", 128'(result), 128'h88);
    command(1'b1, TableAction, 0, 0, 3, 1, 1'b0, '0, result);
    expect_equal("action readback", 128'(result), 128'({secded_check(action_low), action_low[55:32]}));
    command(1'b1, TableMiss, 0, 0, 0, 1, 1'b0, '0, result);
    expect_equal("miss readback", 128'(result), 128'(miss_value[55:32]));

    // Banks disabled: miss
    key_miss = key_hit ^ 120'h1;
    lookup(key_hit, 16'h0001, 1'b0, 9'd0, miss_value, 1'b0);

    // Bank 2 alone, then bank 0 ahead of it
    command(1'b0, TableEnable, 2, 0, 0, 0, 1'b0, 128'd1, result);
    lookup(key_hit, 16'h0002, 1'b1, 9'd257, action_high, 1'b0);
    command(1'b0, TableEnable, 0, 0, 0, 0, 1'b0, 128'd1, result);
    lookup(key_hit, 16'h0003, 1'b1, 9'd3, action_low, 1'b0);
    lookup(key_miss, 16'h0004, 1'b0, 9'd0, miss_value, 1'b0);

    // Planted single and double errors
    planted = {secded_check(action_low), action_low} ^ 64'h0000_1000_0000_0000;
    command(1'b0, TableAction, 0, 0, 3, 0, 1'b1, 128'(planted), result);
    lookup(key_hit, 16'h0005, 1'b1, 9'd3, action_low, 1'b0);
    planted = {secded_check(action_low), action_low} ^ 64'h0000_0000_0000_0300;
    command(1'b0, TableAction, 0, 0, 3, 0, 1'b1, 128'(planted), result);
    lookup(key_hit, 16'h0006, 1'b1, 9'd3, planted[55:0], 1'b1);

    // Refused commands
    apb_write(AddressCommand, {28'd0, 3'd6, 1'b0}, 1'b1);
    apb_write(AddressStatus, '0, 1'b1);
    apb_read(AddressCommand, result);
    expect_equal("command read", 128'(result), '0);

    // Back-to-back keys
    for (int index = 0; index < 32; index++) begin
      @(negedge clk);
      begin
        result_t entry;
        key_valid = 1'b1;
        key_data  = (index % 2 == 0) ? key_hit : key_miss;
        key_tag   = 16'(index + 16'h100);
        entry.due    = cycle + 14;
        entry.tag    = key_tag;
        entry.hit    = index % 2 == 0;
        entry.rule   = (index % 2 == 0) ? 9'd3 : 9'd0;
        entry.action = (index % 2 == 0) ? planted[55:0] : miss_value;
        entry.error  = index % 2 == 0;
        expected.push_back(entry);
      end
    end
    @(negedge clk);
    key_valid = 1'b0;

    repeat (30) @(negedge clk);
    expect_equal("results outstanding", 128'(expected.size()), '0);

    expect_equal("results seen", 128'(results), 128'd38);

    // Core reset with a command waiting: dropped, outcome unknown
    check_results = 1'b0;
    key_stream    = 1'b1;
    apb_write(AddressStage, 32'h0000_5A5A, 1'b0);
    apb_write(AddressCommand, {28'd0, 3'(TableMiss), 1'b0}, 1'b0);
    expect_status("busy while keys fill every slot", 32'h3);
    apb_write(AddressCommand, {28'd0, 3'(TableMiss), 1'b0}, 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge apb_pclk);
    expect_status("core in reset", 32'hC);
    apb_write(AddressCommand, {28'd0, 3'(TableMiss), 1'b0}, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge apb_pclk);
    expect_status("core out of reset", 32'h4);

    // APB reset with a command waiting: dropped, not replayed
    apb_write(AddressCommand, {28'd0, 3'(TableMiss), 1'b0}, 1'b0);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(negedge apb_pclk);
    key_stream = 1'b0;
    @(negedge clk);
    key_valid = 1'b0;

    // A transfer in the first cycle after the APB reset ends
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    expect_status("status after APB reset", 32'h0);
    apb_read(AddressStage, result);
    expect_equal("staging after APB reset", 128'(result), '0);
    repeat (10) @(negedge apb_pclk);
    command(1'b1, TableMiss, 0, 0, 0, 0, 1'b0, '0, result);
    expect_equal("miss action after both resets", 128'(result), '0);

    // Keys at edges 1 to 4 after the core reset are ignored, from edge 5 accepted
    @(negedge clk);
    rst_n = 1'b0;
    repeat (60) @(negedge clk);
    expected.delete();
    check_results = 1'b1;
    results       = 0;
    rst_n         = 1'b1;
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      key_valid = 1'b1;
      key_data  = key_hit;
      key_tag   = 16'(edge_number);
      if (edge_number >= 5) begin
        result_t entry;
        entry.due    = cycle + 14;
        entry.tag    = key_tag;
        entry.hit    = 1'b0;
        entry.rule   = '0;
        entry.action = '0;
        entry.error  = 1'b0;
        expected.push_back(entry);
      end
      @(negedge clk);
    end
    key_valid = 1'b0;
    repeat (20) @(negedge clk);
    expect_equal("results after core reset", 128'(results), 128'd2);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
