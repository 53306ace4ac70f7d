// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS and CHAIN_LENGTH of the level under test
  `include "scan_chains.svh"

  localparam real PERIOD_NS   = 10.0;
  localparam int  RANDOM_BITS = 256;
  localparam int  RUN_BITS    = 64;
  localparam int  PATTERN     = RANDOM_BITS + 2 * RUN_BITS;
  localparam int  MARGIN      = 32;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN + MARGIN;

`ifdef SCAN_SLICE
  localparam int PORTS = 9;
`else
  localparam int PORTS = 8;
`endif

  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

`ifdef SCAN_SLICE
  tcam_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .key_valid   (1'b0),
    .key_data    (120'd0),
    .key_tag     (16'd0),
    .res_valid   (),
    .res_hit     (),
    .res_rule    (),
    .res_action  (),
    .res_tag     (),
    .res_error   (),
    .hv_in       (640'd0),
    .hv_out      (),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  tcam_bank dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .req_op      (2'd0),
    .req_data    (128'd0),
    .req_table   (2'd0),
    .req_subword (4'd0),
    .req_row     (8'd0),
    .req_word    (2'd0),
    .rsp_hit     (),
    .rsp_rule    (),
    .rsp_rdata   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // FLOPS, FLOP_CHAIN, FLOP_PLACE, FLOP_NAME and flop_qn, the output of
  // every flop of the chain file in the netlist
  `include "scan_flops.svh"

  // Both clocks are one wave in shift, because chains never mix clocks
  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain has a stream of its own, so that a chain that reaches another
  // chain's output shows. A run of zeros and a run of ones follow the random
  // part, and the random part repeats after them.
  bit   stream [CHAINS][CYCLES];
  logic sampled [CHAINS][CYCLES];
  bit   misplaced [FLOPS];

  function automatic void make_streams();
    bit [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hACE1_0001 + 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        int phase = cycle % (PATTERN + RANDOM_BITS);
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (phase >= RANDOM_BITS && phase < RANDOM_BITS + RUN_BITS) begin
          stream[chain][cycle] = 1'b0;
        end else if (phase >= RANDOM_BITS + RUN_BITS && phase < PATTERN) begin
          stream[chain][cycle] = 1'b1;
        end else begin
          stream[chain][cycle] = lfsr[0];
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each output is sampled before the input of the same cycle is driven, so
  // a chain of N flops returns the stream N cycles late. Likewise the flop at
  // place P of its chain holds the stream of P cycles before, inverted P
  // times, which is compared in every cycle once the longest chain is full.
  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        scan_in[chain]        = stream[chain][cycle];
      end
      if (cycle >= longest_chain()) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          if (flop_qn[flop] !== (stream[FLOP_CHAIN[flop]][cycle - FLOP_PLACE[flop]]
                                 ^ FLOP_PLACE[flop][0])) begin
            misplaced[flop] = 1'b1;
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // The delay is the one from which on every cycle matches the stream,
  // directly or inverted. At least PATTERN cycles must follow it, so that
  // the random part and both runs have all come through.
  function automatic bit find_delay(int chain, output int delay, output bit inverted);
    for (int candidate = 1; candidate <= CYCLES - PATTERN; candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int cycle = candidate; cycle < CYCLES && matched; cycle++) begin
          if (sampled[chain][cycle] !== (stream[chain][cycle - candidate] ^ polarity[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          delay    = candidate;
          inverted = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Flops of a chain that do not hold their place, and the first of them
  function automatic int count_misplaced(int chain, output int first);
    int count = 0;
    first = -1;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (FLOP_CHAIN[flop] == chain && misplaced[flop]) begin
        if (count == 0) first = flop;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_unknown(int chain, int from);
    for (int cycle = from; cycle < CYCLES; cycle++) begin
      if ($isunknown(sampled[chain][cycle])) return cycle;
    end
    return -1;
  endfunction

  initial begin
    automatic int failures = 0;

    if (CHAINS != PORTS) begin
      $fatal(1, "SCAN FAIL  the chain file has %0d chains for %0d scan ports", CHAINS, PORTS);
    end
    make_streams();
    scan_in = '0;
    $display("shifting %0d cycles of %0.1f ns through %0d chains", CYCLES, PERIOD_NS, CHAINS);
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    delay;
      automatic bit    inverted;
      automatic int    first;
      automatic bit    expect_inverted = CHAIN_LENGTH[chain] % 2;
      automatic int    unknown = first_unknown(chain, CHAIN_LENGTH[chain]);
      automatic int    misplaced_flops = count_misplaced(chain, first);
      automatic bit    passed = 1'b0;
      automatic string length;
      automatic string places;
      if (!find_delay(chain, delay, inverted)) begin
        length = (unknown >= 0) ? $sformatf("no match, X from cycle %0d", unknown) : "no match";
      end else begin
        length = $sformatf("length %0d %s", delay, inverted ? "inverted" : "true");
        passed = delay == CHAIN_LENGTH[chain] && inverted == expect_inverted;
      end
      if (misplaced_flops == 0) begin
        places = $sformatf("%0d flops in place", CHAIN_LENGTH[chain]);
      end else begin
        places = $sformatf("%0d of %0d flops out of place, first %0d %s", misplaced_flops,
                           CHAIN_LENGTH[chain], FLOP_PLACE[first], FLOP_NAME[first]);
        passed = 1'b0;
      end
      if (!passed) failures++;
      $display("chain %0d  %s  expected %0d %s  %s  %s", chain, length, CHAIN_LENGTH[chain],
               expect_inverted ? "inverted" : "true", places, passed ? "pass" : "FAIL");
    end

    if (failures == 0) begin
      $display("SCAN PASS  %0d of %0d chains", CHAINS, CHAINS);
    end else begin
      $error("SCAN FAIL  %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
