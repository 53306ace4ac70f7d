// ============================================================================
// tcam_bank_smoke.sv : short self-checking test of one rule bank
// ============================================================================

module tcam_bank_smoke;

  localparam int LATENCY = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   req_op = '0;
  logic [127:0] req_data = '0;
  logic [1:0]   req_table = '0;
  logic [3:0]   req_subword = '0;
  logic [7:0]   req_row = '0;
  logic [1:0]   req_word = '0;
  logic         rsp_hit;
  logic [6:0]   rsp_rule;
  logic [31:0]  rsp_rdata;
  logic [7:0]   scan_out;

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

  always #0.4166 clk = ~clk;

  // Reference tables, updated in slot order
  logic [45:0]  bpt_model     [12][32];
  logic [127:0] apt_model     [12][256];
  logic [127:0] default_model [12];
  logic         enable_model;

  // Expected responses by issue cycle
  logic         expect_hit   [1 << 16];
  logic [6:0]   expect_rule  [1 << 16];
  logic [31:0]  expect_rdata [1 << 16];

  int cycle;
  int errors;
  int hits;
  int misses;
  int reads;
  int last_table_op;

  // Op codes and tables
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] LOOKUP  = 2'd1;
  localparam logic [1:0] WRITE   = 2'd2;
  localparam logic [1:0] READ    = 2'd3;
  localparam logic [1:0] BPT     = 2'd0;
  localparam logic [1:0] APT     = 2'd1;
  localparam logic [1:0] DEFAULT = 2'd2;
  localparam logic [1:0] ENABLE  = 2'd3;

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Sparse and upper-half rows move the lowest set bit across the encoder
  function automatic logic [127:0] random_vector();
    int kind;
    kind = $urandom_range(0, 9);
    if (kind == 0) begin
      return '0;
    end
    if (kind <= 2) begin
      return (random_row() | random_row()) << 64;
    end
    if (kind <= 5) begin
      return random_row() | random_row();
    end
    return random_row() | random_row() | random_row();
  endfunction

  function automatic logic [127:0] subword_vector(int s, logic [9:0] value);
    logic [45:0] row;
    logic [31:0] map;
    logic [7:0]  rank;
    row  = bpt_model[s][value[9:5]];
    map  = row[31:0];
    rank = '0;
    if (!map[value[4:0]]) begin
      return default_model[s];
    end
    for (int b = 0; b < 32; b++) begin
      if (b < value[4:0]) begin
        rank = rank + 8'(map[b]);
      end
    end
    return apt_model[s][row[39:32] + rank];
  endfunction

  function automatic logic [31:0] row_word(logic [127:0] row, logic [1:0] word);
    return row[32*word +: 32];
  endfunction

  // Response check for the slot issued LATENCY cycles ago
  task automatic check();
    int slot;
    slot = cycle - LATENCY;
    if (slot < 0) begin
      return;
    end
    if (rsp_hit !== expect_hit[slot] || rsp_rule !== expect_rule[slot] || rsp_rdata !== expect_rdata[slot]) begin
      errors++;
      if (errors <= 20) begin
        $display("slot %0d: got hit %0b rule %0d rdata %08h, expected hit %0b rule %0d rdata %08h",
                 slot, rsp_hit, rsp_rule, rsp_rdata, expect_hit[slot], expect_rule[slot], expect_rdata[slot]);
      end
    end
    if (scan_out !== 8'd0) begin
      errors++;
    end
  endtask

  // One slot: check, drive, clock
  task automatic issue(logic [1:0] op, logic [1:0] table_id, int subword, int row, int word, logic [127:0] data);
    logic [127:0] vector;
    check();
    req_op      = op;
    req_table   = table_id;
    req_subword = 4'(subword);
    req_row     = 8'(row);
    req_word    = 2'(word);
    req_data    = data;
    expect_hit[cycle]   = 1'b0;
    expect_rule[cycle]  = '0;
    expect_rdata[cycle] = '0;
    case (op)
      LOOKUP: begin
        vector = '1;
        for (int s = 0; s < 12; s++) begin
          vector = vector & subword_vector(s, data[10*s +: 10]);
        end
        if (enable_model && vector != 0) begin
          expect_hit[cycle] = 1'b1;
          for (int r = 127; r >= 0; r--) begin
            if (vector[r]) begin
              expect_rule[cycle] = 7'(r);
            end
          end
          hits++;
        end else begin
          misses++;
        end
      end
      WRITE: begin
        last_table_op = cycle;
        case (table_id)
          BPT:     bpt_model[subword][row] = data[45:0];
          APT:     apt_model[subword][row] = data;
          DEFAULT: default_model[subword] = data;
          default: enable_model = data[0];
        endcase
      end
      READ: begin
        last_table_op = cycle;
        reads++;
        case (table_id)
          BPT:     expect_rdata[cycle] = row_word(128'(bpt_model[subword][row]), 2'(word));
          APT:     expect_rdata[cycle] = row_word(apt_model[subword][row], 2'(word));
          DEFAULT: expect_rdata[cycle] = row_word(default_model[subword], 2'(word));
          default: expect_rdata[cycle] = row_word(128'(enable_model), 2'(word));
        endcase
      end
      default: begin
      end
    endcase
    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  task automatic idle();
    issue(IDLE, BPT, 0, 0, 0, '0);
  endtask

  task automatic lookup();
    issue(LOOKUP, BPT, 0, 0, 0, random_row() >> 8);
  endtask

  // A table operation waits until the previous one has left the bank
  task automatic table_op(logic [1:0] op, logic [1:0] table_id, int subword, int row, int word, logic [127:0] data);
    while (cycle - last_table_op < LATENCY) begin
      lookup();
    end
    issue(op, table_id, subword, row, word, data);
  endtask

  // Reset in mid-traffic: responses still in the bank are dropped
  task automatic core_reset(int length);
    for (int slot = cycle - LATENCY + 2; slot < cycle; slot++) begin
      expect_hit[slot]   = 1'b0;
      expect_rule[slot]  = '0;
      expect_rdata[slot] = '0;
    end
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      issue(LOOKUP, BPT, 0, 0, 0, random_row() >> 8);
      expect_hit[cycle-1] = 1'b0;
      expect_rule[cycle-1] = '0;
    end
    rst_n = 1'b1;
    for (int s = 0; s < 12; s++) begin
      default_model[s] = '0;
    end
    enable_model = 1'b0;
  endtask

  task automatic random_table_op();
    int kind;
    int subword;
    kind    = $urandom_range(0, 9);
    subword = $urandom_range(0, 11);
    case (kind)
      0: table_op(WRITE, BPT, subword, $urandom_range(0, 31), 0, random_row());
      1: table_op(WRITE, APT, subword, $urandom_range(0, 255), 0, random_vector());
      2: table_op(WRITE, DEFAULT, subword, 0, 0, random_vector());
      3: table_op(READ, BPT, subword, $urandom_range(0, 31), $urandom_range(0, 1), random_row());
      4: table_op(READ, APT, subword, $urandom_range(0, 255), $urandom_range(0, 3), random_row());
      5: table_op(READ, DEFAULT, subword, 0, $urandom_range(0, 3), random_row());
      6: table_op(READ, ENABLE, 0, 0, 0, random_row());
      7: table_op(WRITE, ENABLE, 0, 0, 0, (random_row() << 1) | 128'($urandom_range(0, 5) != 0));
      default: table_op(WRITE, APT, subword, $urandom_range(0, 255), 0, random_vector());
    endcase
  endtask

  // Traffic: lookups, idle slots and a table operation now and then
  task automatic traffic(int slots);
    for (int i = 0; i < slots; i++) begin
      if ($urandom_range(0, 15) == 0) begin
        random_table_op();
      end else if ($urandom_range(0, 7) == 0) begin
        idle();
      end else begin
        lookup();
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle         = 0;
    errors        = 0;
    hits          = 0;
    misses        = 0;
    reads         = 0;
    last_table_op = -LATENCY;
    enable_model  = 1'b0;
    for (int s = 0; s < 12; s++) begin
      default_model[s] = '0;
    end

    // Reset, then lookups on a disabled bank
    for (int i = 0; i < 6; i++) begin
      idle();
    end
    rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      idle();
    end
    for (int i = 0; i < 20; i++) begin
      lookup();
    end

    // Load every row, with lookups in between
    for (int s = 0; s < 12; s++) begin
      for (int r = 0; r < 32; r++) begin
        table_op(WRITE, BPT, s, r, 0, random_row());
      end
      for (int r = 0; r < 256; r++) begin
        table_op(WRITE, APT, s, r, 0, random_vector());
      end
      table_op(WRITE, DEFAULT, s, 0, 0, random_vector());
    end

    // Reads of every table and word
    for (int w = 0; w < 4; w++) begin
      table_op(READ, BPT, 5, 17, w % 2, '0);
      table_op(READ, APT, 11, 200, w, '0);
      table_op(READ, DEFAULT, 0, 0, w, '0);
    end
    table_op(READ, ENABLE, 0, 0, 0, '0);

    // Enable, with lookups in the slots on either side of the write
    lookup();
    table_op(WRITE, ENABLE, 0, 0, 0, 128'd1);
    lookup();
    table_op(READ, ENABLE, 0, 0, 0, '0);
    traffic(3000);

    // Write and lookup in adjacent slots
    for (int i = 0; i < 200; i++) begin
      table_op(WRITE, DEFAULT, $urandom_range(0, 11), 0, 0, random_vector());
      lookup();
      table_op(WRITE, APT, $urandom_range(0, 11), $urandom_range(0, 255), 0, random_vector());
      lookup();
      table_op(WRITE, BPT, $urandom_range(0, 11), $urandom_range(0, 31), 0, random_row());
      lookup();
    end

    // Core reset in mid-traffic clears defaults and the enable
    while (cycle - last_table_op < LATENCY) begin
      lookup();
    end
    core_reset(4);
    for (int s = 0; s < 12; s++) begin
      table_op(READ, DEFAULT, s, 0, $urandom_range(0, 3), '0);
    end
    table_op(READ, ENABLE, 0, 0, 0, '0);
    traffic(500);
    table_op(WRITE, ENABLE, 0, 0, 0, 128'd1);
    traffic(3000);

    for (int i = 0; i < LATENCY + 1; i++) begin
      idle();
    end
    $display("slots %0d, lookups hit %0d, missed %0d, reads %0d, errors %0d", cycle, hits, misses, reads, errors);
    if (errors == 0 && hits > 200 && misses > 200) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1000000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
