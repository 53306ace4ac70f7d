// ============================================================================
// reset_state_bank_tb.sv : bank outputs from an unknown start through reset
// ============================================================================

`timescale 1ns/1ps

module reset_state_bank_tb;

  // The slice holds the bank's reset low for as long as rst_n, whose least
  // low time of 43.4 ns is 52 cycles.
  // The core period comes from the design description, through the make
  // files' define, so that it follows the grade
`ifndef CORE_PERIOD_NS
  initial $fatal(1, "CORE_PERIOD_NS is not defined");
  `define CORE_PERIOD_NS 1.0
`endif
  localparam real CLK_PERIOD_NS = `CORE_PERIOD_NS;
  localparam int  RESET_CYCLES  = 52;
  localparam int  CYCLES        = 200;

  typedef enum logic [1:0] {OpIdle, OpLookup, OpWrite, OpRead} op_e;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [1:0]   req_op      = OpIdle;
  logic [127:0] req_data    = '0;
  logic [1:0]   req_table   = '0;
  logic [3:0]   req_subword = '0;
  logic [7:0]   req_row     = '0;
  logic [1:0]   req_word    = '0;
  wire          rsp_hit;
  wire  [6:0]   rsp_rule;
  wire  [31:0]  rsp_rdata;
  wire  [7:0]   scan_out;

  tcam_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_op      (req_op),
    .req_data    (req_data),
    .req_table   (req_table),
    .req_subword (req_subword),
    .req_row     (req_row),
    .req_word    (req_word),
    .rsp_hit     (rsp_hit),
    .rsp_rule    (rsp_rule),
    .rsp_rdata   (rsp_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  // The bank stays disabled and only registers that reset clears are read
  // (bank enable, default vectors), so every response port is 0 in every
  // cycle after release.
  int checked = 0;
  int unknown [3];
  int wrong   [3];
  string names [3] = '{"rsp_hit", "rsp_rule", "rsp_rdata"};

  task automatic check(int port, logic [31:0] value);
    if ($isunknown(value)) unknown[port]++;
    else if (value !== '0) wrong[port]++;
  endtask

  initial begin
    automatic int failures = 0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      checked++;
      check(0, rsp_hit);
      check(1, rsp_rule);
      check(2, rsp_rdata);

      req_data    = {$urandom, $urandom, $urandom, $urandom};
      req_subword = 4'($urandom_range(11));
      req_row     = 8'($urandom);
      req_word    = 2'($urandom);
      case (cycle % 8)
        1, 2, 5: req_op = OpLookup;
        3: begin
          req_op    = OpRead;
          req_table = 2'd3;
          req_word  = 2'd0;
        end
        6: begin
          req_op    = OpRead;
          req_table = 2'd2;
        end
        default: req_op = OpIdle;
      endcase
    end

    $display("output        checked  unknown    wrong");
    for (int port = 0; port < 3; port++) begin
      automatic string name = names[port];
      while (name.len() < 12) name = {name, " "};
      $display("%s %8d %8d %8d", name, checked, unknown[port], wrong[port]);
      if (unknown[port] + wrong[port] != 0) failures++;
    end
    $display("scan_out %b at the end (test outputs, not checked)", scan_out);
    if (checked > 0 && failures == 0) begin
      $display("RESET PASS  bank responses known and 0 after reset");
    end else begin
      $error("RESET FAIL  %0d of 3 bank outputs", failures);
    end
    $finish;
  end

endmodule
