// ============================================================================
// reset_state_tb.sv : slice outputs from an unknown start through reset
// ============================================================================

`timescale 1ns/1ps

module reset_state_tb;

  // The core period comes from the design description, through the make
  // files' define, so that it follows the grade
`ifndef CORE_PERIOD_NS
  initial $fatal(1, "CORE_PERIOD_NS is not defined");
  `define CORE_PERIOD_NS 1.0
`endif
  localparam real CLK_PERIOD_NS  = `CORE_PERIOD_NS;
  localparam real APB_PERIOD_NS  = 10.0;
  localparam real CORE_RESET_NS  = 43.4;
  localparam real APB_RESET_NS   = 23.4;
  localparam int  CORE_CYCLES    = 400;
  localparam int  RESULT_LATENCY = 14;
  localparam int  IGNORED_EDGES  = 4;
  localparam int  RESET_FLUSH    = 4;
  localparam int  HV_LATENCY     = 2;

  // LOCK clear, REVISION 2.1
  localparam logic [31:0] CONTROL_RESET = 32'h0201_0000;

  // Keys by the number of the rising edge after release that samples them.
  // The key port ignores the keys of edges 2 and 4.
  localparam int KEY_EDGES [8] = '{2, 4, 5, 6, 7, 12, 20, 21};

  logic         clk = 1'b0;
  logic         rst_n;
  logic         key_valid = 1'b0;
  logic [119:0] key_data  = '0;
  logic [15:0]  key_tag   = '0;
  logic [639:0] hv_in     = '0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;

  wire          res_valid;
  wire          res_hit;
  wire  [8:0]   res_rule;
  wire  [55:0]  res_action;
  wire  [15:0]  res_tag;
  wire          res_error;
  wire  [639:0] hv_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [8:0]   scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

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

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;

  // --------------------------------------------------------------------------
  // Output bookkeeping
  // --------------------------------------------------------------------------

  typedef enum int {
    ResValid, ResHit, ResRule, ResAction, ResTag, ResError, HvOut,
    ApbPrdata, ApbPready, ApbPslverr, OUTPUTS
  } output_e;

  string names [OUTPUTS] = '{"res_valid", "res_hit", "res_rule", "res_action", "res_tag",
                             "res_error", "hv_out", "apb_prdata", "apb_pready", "apb_pslverr"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int wrong   [OUTPUTS];
  realtime first_bad [OUTPUTS];

  // An unknown bit fails whatever is expected, and the value is compared
  // only where the datasheet defines it.
  task automatic check(output_e port, logic [639:0] value, logic [639:0] expected,
                       bit defined);
    checked[port]++;
    if ($isunknown(value)) begin
      if (unknown[port] + wrong[port] == 0) first_bad[port] = $realtime;
      unknown[port]++;
    end else if (defined && value !== expected) begin
      if (unknown[port] + wrong[port] == 0) first_bad[port] = $realtime;
      wrong[port]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  // Edge 1 is the first rising edge of clk that samples rst_n high. A value
  // sampled at edge n in cycle n - 1 shows at the outputs of cycle n - 1 +
  // LATENCY, which is after edge n + LATENCY - 1.
  int core_edges = 0;
  int core_edge_after_release = 0;

  always @(posedge clk) begin
    core_edges++;
    if (rst_n === 1'b1) core_edge_after_release++;
  end

  bit         result_due [int];
  logic [15:0] result_tag [int];
  logic [639:0] hv_sent [int];
  bit core_done = 1'b0;

  initial begin
    hv_sent[1] = hv_in;
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      automatic int next_edge;
      @(negedge clk);

      // Results, from the fourth edge after the reset is asserted
      if (core_edges >= RESET_FLUSH) begin
        automatic int edge_number = core_edge_after_release;
        automatic bit due = result_due.exists(edge_number);
        check(ResValid,  res_valid,  due,  1'b1);
        check(ResHit,    res_hit,    '0,   1'b1);
        check(ResRule,   res_rule,   '0,   1'b1);
        check(ResAction, res_action, '0,   1'b1);
        check(ResError,  res_error,  '0,   1'b1);
        check(ResTag,    res_tag,    due ? result_tag[edge_number] : 16'd0, 1'b1);
      end

      // Header vector, two cycles after it was sent
      if (hv_sent.exists(core_edges - HV_LATENCY + 1)) begin
        check(HvOut, hv_out, hv_sent[core_edges - HV_LATENCY + 1], 1'b1);
      end

      // Stimulus for the next edge. The banks stay disabled, so every key
      // accepted misses and returns the miss action, which reset clears.
      next_edge = (rst_n === 1'b1) ? core_edge_after_release + 1 : 0;
      key_valid = 1'b0;
      foreach (KEY_EDGES[key]) begin
        if (next_edge == KEY_EDGES[key]) key_valid = 1'b1;
      end
      key_data = {$urandom, $urandom, $urandom, $urandom};
      key_tag  = 16'($urandom);
      if (key_valid && next_edge > IGNORED_EDGES) begin
        result_due[next_edge + RESULT_LATENCY - 1] = 1'b1;
        result_tag[next_edge + RESULT_LATENCY - 1] = key_tag;
      end
      hv_in = {20{$urandom}};
      hv_sent[core_edges + 1] = hv_in;
    end
    core_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // APB domain
  // --------------------------------------------------------------------------

  int apb_edges_after_release = 0;

  always @(posedge apb_pclk) begin
    if (apb_presetn === 1'b1) apb_edges_after_release++;
  end

  // One read transfer, with its response checked in the access phase
  task automatic apb_read(logic [11:0] address, logic [31:0] expected, bit error);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    check(ApbPready,  apb_pready,  1'b1,     1'b1);
    check(ApbPslverr, apb_pslverr, error,    1'b1);
    check(ApbPrdata,  apb_prdata,  expected, 1'b1);
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Outside an access phase only known values are asked for
  task automatic check_apb_idle();
    check(ApbPready,  apb_pready,  '0, 1'b0);
    check(ApbPslverr, apb_pslverr, '0, 1'b0);
    check(ApbPrdata,  apb_prdata,  '0, 1'b0);
  endtask

  bit apb_done = 1'b0;

  initial begin
    wait (apb_presetn === 1'b1);
    while (apb_edges_after_release < 16) begin
      @(negedge apb_pclk);
      check_apb_idle();
    end

    // STATUS, CONTROL unlocked with the revision, a staging register, RDATA,
    // then three addresses that fail
    apb_read(12'h014, 32'd0, 1'b0);
    apb_read(12'h01C, CONTROL_RESET, 1'b0);
    apb_read(12'h000, 32'd0, 1'b0);
    apb_read(12'h018, 32'd0, 1'b0);
    apb_read(12'h020, 32'd0, 1'b1);
    apb_read(12'h006, 32'd0, 1'b1);
    apb_read(12'h01E, 32'd0, 1'b1);
    repeat (4) begin
      @(negedge apb_pclk);
      check_apb_idle();
    end
    apb_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Resets and verdict
  // --------------------------------------------------------------------------

  initial begin
    automatic int failures = 0;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    fork
      #(CORE_RESET_NS) rst_n = 1'b1;
      #(APB_RESET_NS) apb_presetn = 1'b1;
    join
    wait (core_done && apb_done);

    $display("output        checked  unknown    wrong  first fault");
    for (int port = 0; port < OUTPUTS; port++) begin
      automatic string first = (unknown[port] + wrong[port] == 0) ? "-"
                             : $sformatf("%0.3f ns", first_bad[port]);
      automatic string name = names[port];
      while (name.len() < 12) name = {name, " "};
      $display("%s %8d %8d %8d  %s", name, checked[port], unknown[port], wrong[port], first);
      if (checked[port] == 0 || unknown[port] + wrong[port] != 0) failures++;
    end
    $display("scan_out %b at the end (test outputs, not checked)", scan_out);

    if (failures == 0) begin
      $display("RESET PASS  %0d outputs known and as defined after reset", OUTPUTS);
    end else begin
      $error("RESET FAIL  %0d of %0d outputs", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
