// ============================================================================
// tcam_stimulus_pkg.sv : table layouts, keys and commands for the testbench
// ============================================================================

package tcam_stimulus_pkg;

  import tcam_model_pkg::*;

  // Instance layout sizes
  localparam int INSTANCE_BPT_ROWS = 6;
  localparam int INSTANCE_STEP     = 6;

  typedef struct {
    bit           valid;
    logic [119:0] key;
    bit           commit;
  } slot_t;

  typedef struct {
    logic [2:0]   table_id;
    int           bank;
    int           subword;
    int           row;
    logic [127:0] data;
    bit           raw;
  } table_write_t;

  typedef struct {
    int               bank;
    int               index;
    logic [11:0]      specified;
    logic [11:0][9:0] value;
  } rule_t;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Methods stay functions of their own in the simulator, where tasks and
  // functions of the bench module are copied into every caller
  class tcam_stimulus;

    // Writes that a layout needs, and reads that check rows, in order
    table_write_t writes [$];
    table_write_t reads [$];

    // Keys offered in order, and keys drawn at random
    slot_t        script [$];
    logic [119:0] pool [$];

    // ------------------------------------------------------------------------
    // Random data and commands
    // ------------------------------------------------------------------------

    function logic [127:0] random_vector();
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function logic [119:0] random_key();
      logic [127:0] value;
      value = random_vector();
      return value[119:0];
    endfunction

    function logic [127:0] vector_from(int lowest);
      logic [127:0] vector;
      vector = random_vector();
      vector = vector & ~((128'd1 << lowest) - 128'd1);
      vector[lowest] = 1'b1;
      return vector;
    endfunction

    function logic [639:0] random_header();
      logic [639:0] value;
      for (int w = 0; w < 20; w++) value[32*w +: 32] = $urandom();
      return value;
    endfunction

    // Unused fields and bits 31:22 are random, because the completer must
    // ignore them
    function command_t make_command(bit read, logic [2:0] table_id, int bank, int subword,
                                    int row, int word, bit raw);
      command_t command;
      command = command_t'($urandom());
      command.read = read;
      command.table_id = table_id;
      if (table_id inside {TABLE_BPT, TABLE_APT, TABLE_DEFAULT, TABLE_ENABLE}) command.bank = 2'(bank);
      if (table_id inside {TABLE_BPT, TABLE_APT, TABLE_DEFAULT}) command.subword = 4'(subword);
      if (table_id inside {TABLE_BPT, TABLE_APT, TABLE_ACTION}) command.row = 9'(row);
      if (read) command.word = 2'(word);
      if (table_id == TABLE_ACTION && !read) command.raw = raw;
      if (table_id == TABLE_LOG && read) command.raw = raw;
      return command;
    endfunction

    // Action row with given check bits and the bits of flips inverted
    function logic [127:0] corrupted_action(logic [63:0] flips);
      logic [127:0] data;
      data = random_vector();
      return {64'b0, encode_action(data[55:0]) ^ flips};
    endfunction

    // Bits to invert in a stored row for an error of the given class
    function logic [63:0] error_flips(int kind);
      logic [63:0] flips;
      if (kind == ERROR_CORRECTED) return 64'd1 << $urandom_range(63);
      do begin
        flips = '0;
        repeat ($urandom_range(5, 2)) flips[$urandom_range(63)] = 1'b1;
      end while (syndrome_class(syndrome_of(flips)) != ERROR_UNCORRECTABLE);
      return flips;
    endfunction

    function void add_write(logic [2:0] table_id, int bank, int subword, int row, logic [127:0] data, bit raw);
      table_write_t entry;
      entry.table_id = table_id;
      entry.bank = bank;
      entry.subword = subword;
      entry.row = row;
      entry.data = data;
      entry.raw = raw;
      writes.push_back(entry);
    endfunction

    // The row field of a read entry carries the word in data[1:0]
    function void add_read(logic [2:0] table_id, int bank, int subword, int row, int word);
      table_write_t entry;
      entry.table_id = table_id;
      entry.bank = bank;
      entry.subword = subword;
      entry.row = row;
      entry.data = 128'(word);
      entry.raw = 1'b0;
      reads.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Script and key pool
    // ------------------------------------------------------------------------

    function void push_key(logic [119:0] key);
      slot_t slot;
      slot.valid = 1'b1;
      slot.key = key;
      slot.commit = 1'b0;
      script.push_back(slot);
    endfunction

    function void push_free(bit commit);
      slot_t slot;
      slot.valid = 1'b0;
      slot.key = '0;
      slot.commit = commit;
      script.push_back(slot);
    endfunction

    function void push_pool(int count);
      repeat (count) push_key(pool_key());
    endfunction

    function logic [119:0] pool_key();
      if (pool.size() == 0) return random_key();
      return pool[$urandom_range(pool.size() - 1)];
    endfunction

    // ------------------------------------------------------------------------
    // Basic layout: one BPT row per sub-word, present values 0 to present-1
    // ------------------------------------------------------------------------

    logic [4:0]  basic_hi   [SUBWORDS];
    logic [7:0]  basic_base [BANKS][SUBWORDS];
    logic [31:0] basic_map  [BANKS][SUBWORDS];
    int          basic_present = 8;

    function void plan_basic(int present);
      basic_present = present;
      for (int i = 0; i < SUBWORDS; i++) begin
        basic_hi[i] = 5'($urandom());
        for (int b = 0; b < BANKS; b++) begin
          basic_base[b][i] = 8'($urandom());
          basic_map[b][i] = (32'd1 << present) - 32'd1;
        end
      end
      // Rank wraps past row 255
      basic_base[0][0] = 8'd253;
    endfunction

    function int basic_row(int bank, int subword, int value);
      return (int'(basic_base[bank][subword]) + value) % APT_ROWS;
    endfunction

    // Bits above the row in the staging words are random and must not be
    // stored
    function logic [127:0] basic_bpt(int bank, int subword);
      logic [127:0] data;
      data = random_vector();
      data[31:0] = basic_map[bank][subword];
      data[39:32] = basic_base[bank][subword];
      return data;
    endfunction

    function void basic_bank_writes(int bank, logic [127:0] default_vector);
      for (int i = 0; i < SUBWORDS; i++) add_write(TABLE_BPT, bank, i, basic_hi[i], basic_bpt(bank, i), 1'b0);
      for (int i = 0; i < SUBWORDS; i++) add_write(TABLE_DEFAULT, bank, i, 0, default_vector, 1'b0);
    endfunction

    function logic [119:0] basic_key();
      logic [119:0] key;
      for (int i = 0; i < SUBWORDS; i++) key[10*i +: 10] = {basic_hi[i], 5'($urandom_range(31, basic_present))};
      return key;
    endfunction

    function logic [119:0] with_present(logic [119:0] key, int subword, int value);
      key[10*subword +: 10] = {basic_hi[subword], 5'(value)};
      return key;
    endfunction

    function logic [119:0] present_key(int subword, int value);
      return with_present(basic_key(), subword, value);
    endfunction

    // Rule r of bank 0 through sub-word r % 12, value r / 12
    function logic [119:0] position_key(int rule);
      return present_key(rule % SUBWORDS, rule / SUBWORDS);
    endfunction

    function logic [119:0] and_key();
      logic [119:0] key;
      int given;
      key = basic_key();
      given = $urandom_range(4, 2);
      for (int g = 0; g < given; g++) key = with_present(key, $urandom_range(SUBWORDS - 1), $urandom_range(basic_present - 1));
      return key;
    endfunction

    // ------------------------------------------------------------------------
    // Rule layout: rules with some sub-words given, the rest open
    // ------------------------------------------------------------------------

    rule_t      rules [$];
    logic [4:0] rule_hi       [SUBWORDS][2];
    int         rule_hi_count [SUBWORDS];

    function void plan_rules(int per_bank);
      for (int i = 0; i < SUBWORDS; i++) begin
        rule_hi_count[i] = i < 4 ? 2 : 1;
        rule_hi[i][0] = 5'($urandom());
        rule_hi[i][1] = rule_hi[i][0] + 5'($urandom_range(31, 1));
      end
      rules.delete();
      for (int b = 0; b < BANKS; b++) begin
        int taken [$];
        for (int n = 0; n < per_bank; n++) begin
          rule_t rule;
          int index;
          int given;
          do index = $urandom_range(RULES - 1); while (index inside {taken});
          taken.push_back(index);
          rule.bank = b;
          rule.index = index;
          rule.specified = '0;
          rule.value = '0;
          given = $urandom_range(3, 1);
          for (int g = 0; g < given; g++) begin
            int i;
            i = $urandom_range(SUBWORDS - 1);
            rule.specified[i] = 1'b1;
            rule.value[i] = {rule_hi[i][$urandom_range(rule_hi_count[i] - 1)], 5'($urandom())};
          end
          rules.push_back(rule);
        end
      end
    endfunction

    // Each given value has its own APT row, holding the open rules of the
    // sub-word and the rules that give the value
    function void rule_bank_writes(int bank);
      for (int i = 0; i < SUBWORDS; i++) begin
        logic [127:0] open_rules;
        logic [31:0]  map   [2];
        logic [127:0] match [2][32];
        logic [7:0]   base;
        open_rules = '0;
        for (int h = 0; h < 2; h++) begin
          map[h] = '0;
          for (int low = 0; low < 32; low++) match[h][low] = '0;
        end
        foreach (rules[n]) begin
          int h;
          int low;
          if (rules[n].bank != bank) continue;
          if (!rules[n].specified[i]) begin
            open_rules[rules[n].index] = 1'b1;
            continue;
          end
          h = rules[n].value[i][9:5] == rule_hi[i][0] ? 0 : 1;
          low = rules[n].value[i][4:0];
          map[h][low] = 1'b1;
          match[h][low][rules[n].index] = 1'b1;
        end
        base = 8'($urandom());
        for (int h = 0; h < rule_hi_count[i]; h++) begin
          logic [127:0] row;
          int rank;
          row = random_vector();
          row[31:0] = map[h];
          row[39:32] = base;
          add_write(TABLE_BPT, bank, i, rule_hi[i][h], row, 1'b0);
          rank = 0;
          for (int low = 0; low < 32; low++) begin
            if (!map[h][low]) continue;
            add_write(TABLE_APT, bank, i, (int'(base) + rank) % APT_ROWS, open_rules | match[h][low], 1'b0);
            rank++;
          end
          base = base + 8'(rank);
        end
        add_write(TABLE_DEFAULT, bank, i, 0, open_rules, 1'b0);
      end
      foreach (rules[n]) begin
        if (rules[n].bank == bank) add_write(TABLE_ACTION, 0, 0, bank * RULES + rules[n].index, random_vector(), 1'b0);
      end
    endfunction

    function logic [119:0] background_key();
      logic [119:0] key;
      for (int i = 0; i < SUBWORDS; i++) key[10*i +: 10] = {rule_hi[i][$urandom_range(rule_hi_count[i] - 1)], 5'($urandom())};
      return key;
    endfunction

    function logic [119:0] rule_key(int number);
      logic [119:0] key;
      key = background_key();
      for (int i = 0; i < SUBWORDS; i++) begin
        if (rules[number].specified[i]) key[10*i +: 10] = rules[number].value[i];
      end
      return key;
    endfunction

    // Background keys and keys of the rules in the first banks
    function void rule_pool(int banks_loaded);
      pool.delete();
      repeat (60) pool.push_back(background_key());
      foreach (rules[n]) begin
        if (rules[n].bank < banks_loaded) begin
          repeat (30) pool.push_back(rule_key(n));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Position layout: in each bank, sub-word column_subword(b) value j holds
    // the rules r with r % 16 = j, and sub-word group_subword(b) value k the
    // rules r >= 16 k, so that the pair reaches rule 16 k + j
    // ------------------------------------------------------------------------

    function int column_subword(int bank);
      return (3 * bank + 1) % SUBWORDS;
    endfunction

    function int group_subword(int bank);
      return (5 * bank + 2) % SUBWORDS;
    endfunction

    function void position_bank_writes(int bank);
      for (int i = 0; i < SUBWORDS; i++) basic_map[bank][i] = '0;
      basic_map[bank][column_subword(bank)] = 32'h0000_FFFF;
      basic_map[bank][group_subword(bank)] = 32'h0000_00FF;
      basic_bank_writes(bank, '1);
      for (int j = 0; j < 16; j++) begin
        logic [127:0] column;
        column = '0;
        for (int r = j; r < RULES; r += 16) column[r] = 1'b1;
        add_write(TABLE_APT, bank, column_subword(bank), basic_row(bank, column_subword(bank), j), column, 1'b0);
      end
      for (int k = 0; k < 8; k++) begin
        logic [127:0] group;
        group = '1;
        group = group << (16 * k);
        add_write(TABLE_APT, bank, group_subword(bank), basic_row(bank, group_subword(bank), k), group, 1'b0);
      end
    endfunction

    function logic [119:0] position_pair_key(int bank, int rule);
      return with_present(present_key(column_subword(bank), rule % 16), group_subword(bank), rule / 16);
    endfunction

    // ------------------------------------------------------------------------
    // Random layout: three BPT rows per sub-word, with at most eight
    // present values sharing eight APT rows
    // ------------------------------------------------------------------------

    // The third row differs from the first in one address bit
    logic [4:0]  dense_hi  [SUBWORDS][3];
    logic [31:0] dense_map [BANKS][SUBWORDS][3];

    function void plan_dense();
      for (int i = 0; i < SUBWORDS; i++) begin
        dense_hi[i][0] = 5'($urandom());
        dense_hi[i][1] = ~dense_hi[i][0];
        dense_hi[i][2] = dense_hi[i][0] ^ (5'd1 << (i % 5));
      end
    endfunction

    // Zero below a threshold, and bits set at the given density above it
    function logic [127:0] threshold_vector(int threshold, int percent);
      logic [127:0] vector;
      vector = '0;
      for (int p = threshold; p < RULES; p++) vector[p] = $urandom_range(99) < percent;
      return vector;
    endfunction

    // Row k of a sub-word starts in its own band of 16 rules, so that a rank
    // off by one moves the lowest match. The default vector comes first,
    // so that a row write that reached it by mistake shows.
    function void dense_bank_writes(int bank);
      for (int i = 0; i < SUBWORDS; i++) begin
        logic [7:0] base;
        add_write(TABLE_DEFAULT, bank, i, 0, threshold_vector($urandom_range(16), 97), 1'b0);
        base = 8'($urandom());
        for (int k = 0; k < 8; k++) begin
          logic [127:0] vector;
          vector = threshold_vector(16 * ((k + i + bank) % 8) + $urandom_range(15), 90);
          if ($urandom_range(9) == 0) vector = '0;
          add_write(TABLE_APT, bank, i, (int'(base) + k) % APT_ROWS, vector, 1'b0);
        end
        for (int h = 0; h < 3; h++) begin
          logic [127:0] row;
          row = random_vector();
          row[31:0] = '0;
          repeat (8) row[$urandom_range(31)] = 1'b1;
          row[39:32] = base;
          dense_map[bank][i][h] = row[31:0];
          add_write(TABLE_BPT, bank, i, dense_hi[i][h], row, 1'b0);
        end
      end
    endfunction

    // Values present in one or two sub-words of the given bank and absent
    // in the rest, so that those sub-words decide its match
    function logic [119:0] dense_key(int bank);
      logic [119:0] key;
      logic [11:0]  chosen;
      chosen = '0;
      repeat ($urandom_range(2, 1)) chosen[$urandom_range(SUBWORDS - 1)] = 1'b1;
      for (int i = 0; i < SUBWORDS; i++) begin
        int          h;
        logic [31:0] map;
        logic [4:0]  low;
        h = $urandom_range(2);
        map = dense_map[bank][i][h];
        do low = 5'($urandom()); while (map[low] != chosen[i] && map != '0 && map != '1);
        key[10*i +: 10] = {dense_hi[i][h], low};
      end
      return key;
    endfunction

    function void push_dense(int count, logic [3:0] banks);
      repeat (count) begin
        int bank;
        do bank = $urandom_range(BANKS - 1); while (!banks[bank] && banks != '0);
        push_key(dense_key(bank));
      end
    endfunction

    function void dense_pool();
      pool.delete();
      repeat (200) pool.push_back(dense_key($urandom_range(BANKS - 1)));
    endfunction

    // ------------------------------------------------------------------------
    // Instance layout: in every sub-word, a BPT row and its five neighbours
    // in one address bit, with bases six rows apart, so that ranks 0 to 31
    // land on a dozen APT rows near the bank's base
    // ------------------------------------------------------------------------

    // APT rows by distance from the base. Rows 1, 2, 4, 8, 16, 32, 64 and
    // 128 differ from the base in one address bit, and row -1 in all eight.
    int         instance_offsets [12] = '{0, 1, 2, 3, 4, 5, -1, 8, 16, 32, 64, 128};
    logic [4:0] instance_hi [SUBWORDS];

    function void plan_instances();
      for (int i = 0; i < SUBWORDS; i++) instance_hi[i] = 5'($urandom());
    endfunction

    // Ranks wrap past row 255 in banks 0 and 2
    function logic [7:0] instance_base(int bank);
      return bank % 2 == 0 ? 8'd0 : 8'd128;
    endfunction

    function int instance_bpt_row(int subword, int index);
      if (index == 0) return instance_hi[subword];
      return instance_hi[subword] ^ (5'd1 << (index - 1));
    endfunction

    function int instance_apt_row(int bank, int k);
      return (int'(instance_base(bank)) + instance_offsets[k] + APT_ROWS) % APT_ROWS;
    endfunction

    // Row k holds rules k + 1 and up, so that an unwritten row, all zeros or
    // all ones, shows as a miss or as rule 0. The two rows that no rank
    // reaches hold all ones and all zeros, for the read path.
    function logic [127:0] instance_apt_data(int k);
      if (instance_offsets[k] == 64) return '1;
      if (instance_offsets[k] == 128) return '0;
      return {128{1'b1}} << (k + 1);
    endfunction

    function int instance_apt_index(int offset);
      foreach (instance_offsets[k]) begin
        if ((instance_offsets[k] - offset) % APT_ROWS == 0) return k;
      end
      return -1;
    endfunction

    // The first row of each table is written first, so that a later write
    // that reaches it through a stuck address bit leaves it wrong. Maps are
    // full but for value 31 of the first BPT row, which the sub-words not
    // under test take to reach their default vectors.
    function void instance_bank_writes(int bank);
      for (int i = 0; i < SUBWORDS; i++) add_write(TABLE_DEFAULT, bank, i, 0, '1, 1'b0);
      for (int n = 0; n < INSTANCE_BPT_ROWS; n++) begin
        logic [127:0] row;
        row = '1;
        row[31] = n != 0;
        row[39:32] = instance_base(bank) - 8'(INSTANCE_STEP * n);
        for (int i = 0; i < SUBWORDS; i++) add_write(TABLE_BPT, bank, i, instance_bpt_row(i, n), row, 1'b0);
      end
      foreach (instance_offsets[k]) begin
        for (int i = 0; i < SUBWORDS; i++) begin
          add_write(TABLE_APT, bank, i, instance_apt_row(bank, k), instance_apt_data(k), 1'b0);
        end
      end
    endfunction

    // Every word of the default vectors and of the two constant APT rows
    function void instance_bank_reads(int bank);
      for (int i = 0; i < SUBWORDS; i++) begin
        for (int w = 0; w < 4; w++) begin
          add_read(TABLE_DEFAULT, bank, i, 0, w);
          add_read(TABLE_APT, bank, i, instance_apt_row(bank, 10), w);
          add_read(TABLE_APT, bank, i, instance_apt_row(bank, 11), w);
        end
      end
    endfunction

    function logic [119:0] instance_key(int subword, int index, int low);
      logic [119:0] key;
      for (int i = 0; i < SUBWORDS; i++) key[10*i +: 10] = {instance_hi[i], 5'd31};
      key[10*subword +: 10] = {5'(instance_bpt_row(subword, index)), 5'(low)};
      return key;
    endfunction

    // Every value of every sub-word whose rank lands on a written row
    function void push_instance_keys();
      for (int i = 0; i < SUBWORDS; i++) begin
        for (int n = 0; n < INSTANCE_BPT_ROWS; n++) begin
          for (int low = 0; low < 32; low++) begin
            if (instance_apt_index(low - INSTANCE_STEP * n) >= 0) push_key(instance_key(i, n, low));
          end
        end
      end
    endfunction

  endclass

endpackage
