// ============================================================================
// tcam_model_pkg.sv : reference model of the classifier slice
// ============================================================================

package tcam_model_pkg;

  // ==========================================================================
  // Sizes, addresses and codes
  // ==========================================================================

  localparam int BANKS       = 4;
  localparam int SUBWORDS    = 12;
  localparam int RULES       = 128;
  localparam int BPT_ROWS    = 32;
  localparam int APT_ROWS    = 256;
  localparam int ACTION_ROWS = 512;
  localparam int LATENCY     = 14;

  localparam logic [11:0] ADDR_STAGE0  = 12'h000;
  localparam logic [11:0] ADDR_STAGE1  = 12'h004;
  localparam logic [11:0] ADDR_STAGE2  = 12'h008;
  localparam logic [11:0] ADDR_STAGE3  = 12'h00C;
  localparam logic [11:0] ADDR_CMD     = 12'h010;
  localparam logic [11:0] ADDR_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_RDATA   = 12'h018;
  localparam logic [11:0] ADDR_CONTROL = 12'h01C;

  localparam logic [15:0] REVISION = 16'h0201;

  localparam logic [2:0] TABLE_BPT     = 3'd0;
  localparam logic [2:0] TABLE_APT     = 3'd1;
  localparam logic [2:0] TABLE_DEFAULT = 3'd2;
  localparam logic [2:0] TABLE_ACTION  = 3'd3;
  localparam logic [2:0] TABLE_MISS    = 3'd4;
  localparam logic [2:0] TABLE_ENABLE  = 3'd5;
  localparam logic [2:0] TABLE_LOG     = 3'd6;

  localparam logic [1:0] OUTCOME_NONE    = 2'd0;
  localparam logic [1:0] OUTCOME_DONE    = 2'd1;
  localparam logic [1:0] OUTCOME_UNKNOWN = 2'd2;

  localparam int ERROR_NONE          = 0;
  localparam int ERROR_CORRECTED     = 1;
  localparam int ERROR_UNCORRECTABLE = 2;

  localparam int COUNT_LIMIT = 65535;

  // ==========================================================================
  // Command word and lookup result
  // ==========================================================================

  typedef struct packed {
    logic [9:0] ignored;
    logic       raw;
    logic [1:0] word;
    logic [8:0] row;
    logic [3:0] subword;
    logic [1:0] bank;
    logic [2:0] table_id;
    logic       read;
  } command_t;

  // known covers hit and rule, action_known the action, error and syndrome
  typedef struct packed {
    logic        known;
    logic        action_known;
    logic        hit;
    logic [8:0]  rule;
    logic [55:0] action;
    logic        error;
    logic [7:0]  syndrome;
  } result_t;

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================

  function automatic logic [55:0][7:0] build_columns();
    logic [55:0][7:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      logic [7:0] candidate;
      candidate = value[7:0];
      if ($countones(candidate) == 3) begin
        columns[found] = candidate;
        found++;
      end
    end
    return columns;
  endfunction

  localparam logic [55:0][7:0] CODE_COLUMNS = build_columns();

  function automatic logic [7:0] check_bits(logic [55:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 56; j++) begin
      if (data[j]) check ^= CODE_COLUMNS[j];
    end
    return check;
  endfunction

  function automatic logic [63:0] encode_action(logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic logic [7:0] syndrome_of(logic [63:0] row);
    return row[63:56] ^ check_bits(row[55:0]);
  endfunction

  function automatic int syndrome_class(logic [7:0] syndrome);
    if (syndrome == 8'h00) return ERROR_NONE;
    if ($countones(syndrome) == 1) return ERROR_CORRECTED;
    for (int j = 0; j < 56; j++) begin
      if (syndrome == CODE_COLUMNS[j]) return ERROR_CORRECTED;
    end
    return ERROR_UNCORRECTABLE;
  endfunction

  function automatic void decode_action(input logic [63:0] row, output logic [55:0] data, output logic error);
    logic [7:0] syndrome;
    syndrome = row[63:56] ^ check_bits(row[55:0]);
    data = row[55:0];
    error = 1'b0;
    if (syndrome == 8'h00 || $countones(syndrome) == 1) return;
    for (int j = 0; j < 56; j++) begin
      if (syndrome == CODE_COLUMNS[j]) begin
        data[j] = ~data[j];
        return;
      end
    end
    error = 1'b1;
  endfunction

  // ==========================================================================
  // Register map decode
  // ==========================================================================

  function automatic bit address_mapped(logic [11:0] address);
    return address inside {ADDR_STAGE0, ADDR_STAGE1, ADDR_STAGE2, ADDR_STAGE3,
                           ADDR_CMD, ADDR_STATUS, ADDR_RDATA, ADDR_CONTROL};
  endfunction

  // Fields out of range, checked only where the table uses them
  function automatic bit command_invalid(command_t command);
    case (command.table_id)
      TABLE_BPT:     return command.subword > 11 || command.row > 31 || (command.read && command.word > 1);
      TABLE_APT:     return command.subword > 11 || command.row > 255;
      TABLE_DEFAULT: return command.subword > 11;
      TABLE_ACTION:  return command.read && command.word > 1;
      TABLE_MISS:    return command.read && command.word > 1;
      TABLE_ENABLE:  return command.read && command.word > 0;
      TABLE_LOG:     return command.read && command.word > 1;
      default:       return 1'b1;
    endcase
  endfunction

  function automatic int row_words(logic [2:0] table_id);
    case (table_id)
      TABLE_BPT:     return 2;
      TABLE_APT:     return 4;
      TABLE_DEFAULT: return 4;
      TABLE_ACTION:  return 2;
      TABLE_MISS:    return 2;
      TABLE_LOG:     return 2;
      default:       return 1;
    endcase
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class tcam_model;

    // Tables
    logic [45:0]  bpt            [BANKS][SUBWORDS][BPT_ROWS];
    bit           bpt_written    [BANKS][SUBWORDS][BPT_ROWS];
    logic [127:0] apt            [BANKS][SUBWORDS][APT_ROWS];
    bit           apt_written    [BANKS][SUBWORDS][APT_ROWS];
    logic [127:0] default_vector [BANKS][SUBWORDS];
    logic         enable         [BANKS];
    logic [63:0]  action         [ACTION_ROWS];
    bit           action_written [ACTION_ROWS];
    logic [55:0]  miss_action;

    // APB side
    logic [31:0]  stage [4];
    bit           busy;
    logic [1:0]   outcome;
    logic [31:0]  rdata;
    bit           rdata_known;
    bit           lock;

    // Command register
    command_t     held_command;
    logic [127:0] held_data;
    logic [31:0]  held_word;
    bit           held_word_known;

    // Write not yet known to have reached its slot
    bit           pending;
    command_t     pending_command;
    logic [127:0] pending_data;

    // Error log
    bit           log_corrected;
    bit           log_uncorrectable;
    logic [8:0]   log_first_rule;
    bit           log_first_uncorrectable;
    logic [7:0]   log_first_syndrome;
    int           log_corrected_count;
    int           log_uncorrectable_count;
    bit           log_known [2];

    // Log command accepted and not yet in its slot. A placed command has
    // its slot given by the bench. Any other is judged when it completes,
    // and an erroring lookup offered meanwhile leaves its outcome unknown.
    bit           log_held;
    bit           log_placed;
    bit           log_disturbed;

    function new();
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < SUBWORDS; i++) begin
          for (int r = 0; r < BPT_ROWS; r++) begin
            bpt[b][i][r] = '0;
            bpt_written[b][i][r] = 1'b0;
          end
          for (int r = 0; r < APT_ROWS; r++) begin
            apt[b][i][r] = '0;
            apt_written[b][i][r] = 1'b0;
          end
        end
      end
      for (int r = 0; r < ACTION_ROWS; r++) begin
        action[r] = '0;
        action_written[r] = 1'b0;
      end
      held_command = '0;
      held_data = '0;
      held_word = '0;
      held_word_known = 1'b0;
      pending = 1'b0;
      pending_command = '0;
      pending_data = '0;
      log_held = 1'b0;
      log_placed = 1'b0;
      log_disturbed = 1'b0;
      core_reset();
      apb_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A register write caught by a core reset is lost either way, because
    // the reset clears its target. An SRAM write stays pending until the
    // bench reads the row back. LOCK clears when the completer sees the
    // reset, which the bench allows for in a window after the fall.
    function void core_reset();
      lock = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        enable[b] = 1'b0;
        for (int i = 0; i < SUBWORDS; i++) default_vector[b][i] = '0;
      end
      miss_action = '0;
      if (pending && !is_sram(pending_command.table_id)) pending = 1'b0;
      clear_log(1'b1, 1'b1);
      if (log_held) begin
        held_word_known = 1'b0;
        log_held = 1'b0;
      end
    endfunction

    function void apb_reset();
      // A log command caught here may still act in the core
      if (log_held) begin
        if (!held_command.read) log_known = '{1'b0, 1'b0};
        else if (held_command.raw) log_known[held_command.word[0]] = 1'b0;
        log_held = 1'b0;
      end
      for (int k = 0; k < 4; k++) stage[k] = '0;
      lock = 1'b0;
      busy = 1'b0;
      outcome = OUTCOME_NONE;
      rdata = '0;
      rdata_known = 1'b1;
    endfunction

    function bit is_sram(logic [2:0] table_id);
      return table_id inside {TABLE_BPT, TABLE_APT, TABLE_ACTION};
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Refusals that follow from the transfer, LOCK and CORE_RESET as the
    // completer sees it; BUSY is added by the bench. CMD and CONTROL are
    // refused while CORE_RESET is 1, because LOCK is then held clear.
    function bit write_refused(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, bit core_reset);
      command_t command;
      command = command_t'(data);
      if (!address_mapped(address)) return 1'b1;
      if (address == ADDR_STATUS || address == ADDR_RDATA) return 1'b1;
      if (address == ADDR_CMD) return core_reset || strobes != 4'hF || command_invalid(command) || (lock && !command.read);
      if (address == ADDR_CONTROL) return core_reset;
      return 1'b0;
    endfunction

    function bit read_refused(logic [11:0] address);
      return !address_mapped(address);
    endfunction

    function logic [127:0] staged_row();
      return {stage[3], stage[2], stage[1], stage[0]};
    endfunction

    function void write_stage(int index, logic [31:0] data, logic [3:0] strobes);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobes[lane]) stage[index][8*lane +: 8] = data[8*lane +: 8];
      end
    endfunction

    // Only bit 0 of lane 0 counts, and only to set LOCK as the write
    // completes without an error
    function void write_control(logic [31:0] data, logic [3:0] strobes);
      if (strobes[0] && data[0]) lock = 1'b1;
    endfunction

    // STATUS without CORE_RESET and the log bits, which the bench judges
    // against the reset pin and the time of the log's last change
    function logic [31:0] read_register(logic [11:0] address);
      case (address)
        ADDR_STAGE0:  return stage[0];
        ADDR_STAGE1:  return stage[1];
        ADDR_STAGE2:  return stage[2];
        ADDR_STAGE3:  return stage[3];
        ADDR_STATUS:  return {29'b0, outcome, busy};
        ADDR_RDATA:   return rdata;
        ADDR_CONTROL: return {REVISION, 15'b0, lock};
        default:      return '0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    // With dual set, lookups until completion are judged against the old
    // and the new contents; otherwise the bench calls apply_held at the
    // slot that it has engineered for the write.
    function void accept(command_t command, bit dual);
      busy = 1'b1;
      held_command = command;
      held_data = staged_row();
      if (command.table_id == TABLE_LOG) begin
        log_held = 1'b1;
        log_placed = !dual;
        log_disturbed = 1'b0;
      end else if (command.read) begin
        held_word = read_word(command, held_word_known);
      end else if (dual) begin
        pending = 1'b1;
        pending_command = command;
        pending_data = held_data;
      end
    endfunction

    function void apply_held();
      if (held_command.table_id == TABLE_LOG) log_command(held_command);
      else write_row(held_command, held_data);
    endfunction

    function void complete();
      busy = 1'b0;
      outcome = OUTCOME_DONE;
      if (log_held) log_command(held_command);
      if (held_command.read) begin
        rdata = held_word;
        rdata_known = held_word_known;
      end else if (pending && pending_command == held_command) begin
        settle(1'b1);
      end
    endfunction

    // A command caught by a reset; a pending write is settled by read-back
    function void abandon(logic [1:0] new_outcome);
      busy = 1'b0;
      outcome = new_outcome;
    endfunction

    function void settle(bit written);
      if (written) write_row(pending_command, pending_data);
      pending = 1'b0;
    endfunction

    // Row image that the pending write stores
    function logic [127:0] pending_row();
      case (pending_command.table_id)
        TABLE_BPT:    return {82'b0, pending_data[45:0]};
        TABLE_ACTION: return {64'b0, pending_command.raw ? pending_data[63:0] : encode_action(pending_data[55:0])};
        TABLE_MISS:   return {72'b0, pending_data[55:0]};
        TABLE_ENABLE: return {127'b0, pending_data[0]};
        default:      return pending_data;
      endcase
    endfunction

    function void write_row(command_t command, logic [127:0] data);
      int b;
      int i;
      b = command.bank;
      i = command.subword;
      case (command.table_id)
        TABLE_BPT: begin
          bpt[b][i][command.row[4:0]] = data[45:0];
          bpt_written[b][i][command.row[4:0]] = 1'b1;
        end
        TABLE_APT: begin
          apt[b][i][command.row[7:0]] = data;
          apt_written[b][i][command.row[7:0]] = 1'b1;
        end
        TABLE_DEFAULT: default_vector[b][i] = data;
        TABLE_ACTION: begin
          action[command.row] = command.raw ? data[63:0] : encode_action(data[55:0]);
          action_written[command.row] = 1'b1;
        end
        TABLE_MISS:   miss_action = data[55:0];
        TABLE_ENABLE: enable[b] = data[0];
        default: ;
      endcase
    endfunction

    // The whole row as stored, zero above its last bit
    function logic [127:0] row_of(command_t command, output bit known);
      int b;
      int i;
      b = command.bank;
      i = command.subword;
      known = 1'b1;
      case (command.table_id)
        TABLE_BPT: begin
          known = bpt_written[b][i][command.row[4:0]];
          return {82'b0, bpt[b][i][command.row[4:0]]};
        end
        TABLE_APT: begin
          known = apt_written[b][i][command.row[7:0]];
          return apt[b][i][command.row[7:0]];
        end
        TABLE_DEFAULT: return default_vector[b][i];
        TABLE_ACTION: begin
          known = action_written[command.row];
          return {64'b0, action[command.row]};
        end
        TABLE_MISS:   return {72'b0, miss_action};
        TABLE_ENABLE: return {127'b0, enable[b]};
        default:      return '0;
      endcase
    endfunction

    function logic [31:0] read_word(command_t command, output bit known);
      logic [127:0] row;
      row = row_of(command, known);
      return row[32*command.word +: 32];
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    function bit pending_hits(logic [2:0] table_id, int b, int i, int r, bit with_pending);
      if (!with_pending || !pending || pending_command.table_id != table_id) return 1'b0;
      case (table_id)
        TABLE_BPT:     return pending_command.bank == b && pending_command.subword == i && pending_command.row[4:0] == r;
        TABLE_APT:     return pending_command.bank == b && pending_command.subword == i && pending_command.row[7:0] == r;
        TABLE_DEFAULT: return pending_command.bank == b && pending_command.subword == i;
        TABLE_ACTION:  return pending_command.row == r;
        TABLE_ENABLE:  return pending_command.bank == b;
        default:       return 1'b1;
      endcase
    endfunction

    function logic [45:0] bpt_row(int b, int i, int r, bit with_pending, output bit known);
      if (pending_hits(TABLE_BPT, b, i, r, with_pending)) begin
        known = 1'b1;
        return pending_data[45:0];
      end
      known = bpt_written[b][i][r];
      return bpt[b][i][r];
    endfunction

    function logic [127:0] apt_row(int b, int i, int r, bit with_pending, output bit known);
      if (pending_hits(TABLE_APT, b, i, r, with_pending)) begin
        known = 1'b1;
        return pending_data;
      end
      known = apt_written[b][i][r];
      return apt[b][i][r];
    endfunction

    function logic [127:0] default_of(int b, int i, bit with_pending);
      if (pending_hits(TABLE_DEFAULT, b, i, 0, with_pending)) return pending_data;
      return default_vector[b][i];
    endfunction

    function logic enable_of(int b, bit with_pending);
      if (pending_hits(TABLE_ENABLE, b, 0, 0, with_pending)) return pending_data[0];
      return enable[b];
    endfunction

    function logic [63:0] action_row(int r, bit with_pending, output bit known);
      logic [127:0] row;
      if (pending_hits(TABLE_ACTION, 0, 0, r, with_pending)) begin
        known = 1'b1;
        row = pending_row();
        return row[63:0];
      end
      known = action_written[r];
      return action[r];
    endfunction

    function logic [55:0] miss_of(bit with_pending);
      if (pending_hits(TABLE_MISS, 0, 0, 0, with_pending)) return pending_data[55:0];
      return miss_action;
    endfunction

    // Vector of one sub-word, with the bits that follow from written rows
    function logic [127:0] subword_vector(int b, int i, logic [9:0] value, bit with_pending,
                                          output logic [127:0] known);
      logic [45:0]  row;
      logic [31:0]  map;
      logic [4:0]   low;
      logic [7:0]   index;
      logic [127:0] vector;
      bit           row_known;
      low = value[4:0];
      row = bpt_row(b, i, int'(value[9:5]), with_pending, row_known);
      if (!row_known) begin
        known = '0;
        return '0;
      end
      map = row[31:0];
      if (!map[low]) begin
        known = '1;
        return default_of(b, i, with_pending);
      end
      index = row[39:32] + 8'($countones(map & ((32'd1 << low) - 32'd1)));
      vector = apt_row(b, i, int'(index), with_pending, row_known);
      known = row_known ? '1 : '0;
      return vector;
    endfunction

    function result_t lookup(logic [119:0] key, bit with_pending);
      result_t result;
      result = '0;
      result.known = 1'b1;
      result.action_known = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        logic [127:0] match;
        logic [127:0] match_known;
        int rule;
        if (!enable_of(b, with_pending)) continue;
        match = '1;
        match_known = '1;
        for (int i = 0; i < SUBWORDS; i++) begin
          logic [127:0] vector;
          logic [127:0] vector_known;
          vector = subword_vector(b, i, key[10*i +: 10], with_pending, vector_known);
          // A known zero decides the AND whatever the other side holds
          match_known = (match_known & vector_known) | (match_known & ~match) | (vector_known & ~vector);
          match = match & vector;
        end
        rule = -1;
        for (int p = 0; p < RULES; p++) begin
          if (!match_known[p]) begin
            result.known = 1'b0;
            return result;
          end
          if (match[p]) begin
            rule = p;
            break;
          end
        end
        if (rule >= 0) begin
          logic [63:0] row;
          bit row_known;
          result.hit = 1'b1;
          result.rule = 9'(b * RULES + rule);
          row = action_row(int'(result.rule), with_pending, row_known);
          result.action_known = row_known;
          decode_action(row, result.action, result.error);
          result.syndrome = syndrome_of(row);
          return result;
        end
      end
      result.hit = 1'b0;
      result.rule = '0;
      result.action = miss_of(with_pending);
      result.error = 1'b0;
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Error log
    // ------------------------------------------------------------------------

    function void clear_log(bit word0, bit word1);
      if (word0) begin
        log_corrected = 1'b0;
        log_uncorrectable = 1'b0;
        log_first_rule = '0;
        log_first_uncorrectable = 1'b0;
        log_first_syndrome = '0;
        log_known[0] = 1'b1;
      end
      if (word1) begin
        log_corrected_count = 0;
        log_uncorrectable_count = 0;
        log_known[1] = 1'b1;
      end
    endfunction

    function logic [31:0] log_word(int word);
      if (word == 0) begin
        return {12'd0, log_first_syndrome, log_first_uncorrectable, log_first_rule, log_uncorrectable, log_corrected};
      end
      return {16'(log_uncorrectable_count), 16'(log_corrected_count)};
    endfunction

    function bit touches_log(result_t result);
      return result.hit && (!result.action_known || result.syndrome != 8'h00);
    endfunction

    // Lookups are logged in the order of their slots
    function void log_lookup(result_t seen_old, result_t seen_new);
      int kind;
      if (!touches_log(seen_old) && !touches_log(seen_new)) return;
      if (log_held && !log_placed) log_disturbed = 1'b1;
      if (!seen_old.action_known || !seen_new.action_known || seen_old.hit != seen_new.hit ||
          seen_old.rule != seen_new.rule || seen_old.syndrome != seen_new.syndrome) begin
        log_known = '{1'b0, 1'b0};
        return;
      end
      kind = syndrome_class(seen_old.syndrome);
      if (!log_corrected && !log_uncorrectable) begin
        log_first_rule = seen_old.rule;
        log_first_uncorrectable = kind == ERROR_UNCORRECTABLE;
        log_first_syndrome = seen_old.syndrome;
      end
      if (kind == ERROR_CORRECTED) begin
        log_corrected = 1'b1;
        if (log_corrected_count < COUNT_LIMIT) log_corrected_count++;
      end else begin
        log_uncorrectable = 1'b1;
        if (log_uncorrectable_count < COUNT_LIMIT) log_uncorrectable_count++;
      end
    endfunction

    // Read, read-and-clear or clear
    function void log_command(command_t command);
      int word;
      word = int'(command.word[0]);
      held_word = '0;
      held_word_known = 1'b1;
      if (command.read) begin
        held_word = log_word(word);
        held_word_known = log_known[word] && !log_disturbed;
        if (command.raw) begin
          clear_log(word == 0, word == 1);
          if (log_disturbed) log_known[word] = 1'b0;
        end
      end else begin
        clear_log(1'b1, 1'b1);
        if (log_disturbed) log_known = '{1'b0, 1'b0};
      end
      log_held = 1'b0;
    endfunction

  endclass

endpackage
