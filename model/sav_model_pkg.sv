// Validator reference model

package sav_model_pkg;

  localparam int CLASSES = 16;
  localparam int HASH_GROUPS = 4;
  localparam int BANKS = 3;
  localparam int BANK_HASHES = BANKS * HASH_GROUPS;
  localparam int COUNTERS = 4096;
  localparam int WORDS = 1024;

  localparam int VERDICT_PASS = 0;
  localparam int VERDICT_DROP = 1;
  localparam int VERDICT_PUNT = 2;

  localparam bit [7:0] STATUS_DONE = 8'h00;
  localparam bit [7:0] STATUS_DUPLICATE = 8'h01;
  localparam bit [7:0] STATUS_ABSENT = 8'h02;
  localparam bit [7:0] STATUS_FULL = 8'h03;
  localparam bit [7:0] STATUS_CLASS_BUSY = 8'h04;
  localparam bit [7:0] STATUS_BAD_REQUEST = 8'h05;
  localparam bit [7:0] STATUS_SATURATED = 8'h80;

  localparam bit [1:0] OP_INSERT = 2'd0;
  localparam bit [1:0] OP_DELETE = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_READ = 2'd3;

  localparam bit [9:0] ADDRESS_IFACE_ENABLE = 10'h000;
  localparam bit [9:0] ADDRESS_CLASS_CONFIG = 10'h100;
  localparam bit [9:0] ADDRESS_CLASS_ENTRIES = 10'h110;
  localparam bit [9:0] ADDRESS_TABLE_ENTRIES = 10'h120;
  localparam bit [9:0] ADDRESS_STATUS = 10'h121;
  localparam bit [9:0] ADDRESS_PASS_COUNT = 10'h122;
  localparam bit [9:0] ADDRESS_DROP_COUNT = 10'h123;
  localparam bit [9:0] ADDRESS_PUNT_COUNT = 10'h124;
  localparam bit [9:0] ADDRESS_TEST_CONTROL = 10'h130;
  localparam bit [9:0] ADDRESS_SENSOR_CONTROL = 10'h200;
  localparam bit [9:0] ADDRESS_SENSOR_STATUS = 10'h201;

  // How a response is judged
  typedef enum int {
    CHECK_EXACT,
    CHECK_COUNT,
    CHECK_SENSOR_STATUS,
    CHECK_HEADER
  } check_t;

  // Which side of the block answers
  typedef enum int {
    SIDE_CORE,
    SIDE_RING,
    SIDE_EITHER
  } side_t;

  typedef enum int {
    CHANGE_ENABLE,
    CHANGE_CONFIG,
    CHANGE_COUNTER,
    CHANGE_ENTRY,
    CHANGE_CLASS_ENTRIES,
    CHANGE_TABLE_ENTRIES,
    CHANGE_TEST_CONTROL,
    CHANGE_DAMAGE
  } change_kind_t;

  // One undo record: the value earlier request id changed it
  typedef struct {
    longint id;
    change_kind_t kind;
    int a;
    int b;
    int c;
    bit [63:0] old;
  } change_t;

  typedef struct {
    bit [63:0] response;
    bit [63:0] mask;
    check_t check;
    side_t side;
    int count_select;
    bit alternative;
    bit [7:0] alternative_status;
    bit damage_open;
    bit update;
    bit changed;
    bit [7:0] status;
    int moves;
    bit [61:0] moved [4];
    longint id;
  } outcome_t;

  class sav_model;

    bit [31:0] enable [32];
    bit [5:0] length [CLASSES];
    bit ipv6 [CLASSES];
    int class_entries [CLASSES];
    int table_entries;
    bit test_control;
    bit damage_present;
    bit damage_found;
    bit [2:0] sensor_control;
    bit [3:0] counter [CLASSES][BANKS][COUNTERS];
    bit [63:0] entry [2][WORDS][2];

    longint applied;
    change_t changes [$];

    // Undo records after a lookup's earliest state, split by kind
    localparam int WINDOW = 4096;
    change_t window_enable [WINDOW];
    change_t window_config [WINDOW];
    change_t window_counter [WINDOW];
    change_t window_entry [WINDOW];
    int enables_in_window;
    int configs_in_window;
    int counters_in_window;
    int entries_in_window;

    bit [11:0] bank_table [BANK_HASHES][8][256];
    bit [9:0] word_table [2][8][256];

    // Relocation statistics
    int relocations;
    int longest_path;
    int paths [5];
    int refusals_no_victim;
    int refusals_on_path;
    int refusals_long;

    function new();
      build_tables();
      applied = 0;
      enables_in_window = 0;
      configs_in_window = 0;
      counters_in_window = 0;
      entries_in_window = 0;
      relocations = 0;
      longest_path = 0;
      foreach (paths[i]) paths[i] = 0;
      refusals_no_victim = 0;
      refusals_on_path = 0;
      refusals_long = 0;
      reset_core();
      reset_ring();
    endfunction

    // Hashing

    static function bit [63:0] mix64(bit [63:0] seed);
      bit [63:0] z;
      z = seed + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // Build byte-wise lookup tables of both hashes
    function void build_tables();
      bit [63:0] row;
      for (int b = 0; b < BANK_HASHES; b++) begin
        for (int p = 0; p < 8; p++) begin
          for (int v = 0; v < 256; v++) begin
            bank_table[b][p][v] = '0;
            for (int n = 0; n < 8; n++) begin
              if (v[n] && 8 * p + n < 58) begin
                row = mix64(64'(256 * (b + 1) + 8 * p + n));
                bank_table[b][p][v] ^= row[11:0];
              end
            end
          end
        end
      end
      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < 8; p++) begin
          for (int v = 0; v < 256; v++) begin
            word_table[h][p][v] = '0;
            for (int n = 0; n < 8; n++) begin
              if (v[n] && 8 * p + n < 62) begin
                row = mix64(64'(4096 * (h + 1) + 8 * p + n));
                word_table[h][p][v] ^= row[9:0];
              end
            end
          end
        end
      end
    endfunction

    function bit [11:0] bank_hash(int bank, bit [57:0] x);
      bit [63:0] wide;
      bit [11:0] index;
      wide = 64'(x);
      index = '0;
      for (int p = 0; p < 8; p++) index ^= bank_table[bank][p][wide[8*p+:8]];
      return index;
    endfunction

    function bit [9:0] table_hash(int half, bit [61:0] tag);
      bit [63:0] wide;
      bit [9:0] index;
      wide = 64'(tag);
      index = '0;
      for (int p = 0; p < 8; p++) index ^= word_table[half][p][wide[8*p+:8]];
      return index;
    endfunction

    static function bit [47:0] fold(bit [127:0] address, bit family_ipv6);
      if (family_ipv6) return address[127:80];
      return {address[31:8], 24'h0};
    endfunction

    static function bit [47:0] prefix_mask(int len);
      if (len <= 0) return '0;
      if (len >= 48) return '1;
      return ~((48'h1 << (48 - len)) - 48'h1);
    endfunction

    function bit [11:0] counter_index(int c, int j, bit [9:0] iface, bit [47:0] key);
      return bank_hash(BANKS * (c % HASH_GROUPS) + j, {iface, key & prefix_mask(length[c])});
    endfunction

    function bit [61:0] entry_tag(int c, bit [9:0] iface, bit [47:0] key);
      return {4'(c), iface, key & prefix_mask(length[c])};
    endfunction

    static function bit [63:0] make_entry(bit [61:0] tag, bit damaged);
      bit parity;
      parity = ^{1'b1, tag};
      return {1'b1, parity ^ damaged, tag};
    endfunction

    static function bit is_good(bit [63:0] e);
      return ^e == 1'b0;
    endfunction

    static function bit is_occupied(bit [63:0] e);
      return is_good(e) && e[63];
    endfunction

    static function bit is_free(bit [63:0] e);
      return is_good(e) && !e[63];
    endfunction

    // Resets

    function void reset_core();
      for (int g = 0; g < 32; g++) enable[g] = '0;
      for (int c = 0; c < CLASSES; c++) begin
        length[c] = '0;
        ipv6[c] = 1'b0;
        class_entries[c] = 0;
        for (int j = 0; j < BANKS; j++) begin
          for (int i = 0; i < COUNTERS; i++) counter[c][j][i] = '0;
        end
      end
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < WORDS; w++) begin
          entry[h][w][0] = '0;
          entry[h][w][1] = '0;
        end
      end
      table_entries = 0;
      test_control = 1'b0;
      damage_present = 1'b0;
      damage_found = 1'b0;
      changes.delete();
    endfunction

    function void reset_ring();
      sensor_control = '0;
    endfunction

    // State changes with undo records

    function void record(change_kind_t kind, int a, int b, int c, bit [63:0] old);
      change_t change;
      change.id = applied;
      change.kind = kind;
      change.a = a;
      change.b = b;
      change.c = c;
      change.old = old;
      changes.push_back(change);
    endfunction

    function void set_enable(int g, bit [31:0] value);
      if (enable[g] == value) return;
      record(CHANGE_ENABLE, g, 0, 0, 64'(enable[g]));
      enable[g] = value;
    endfunction

    function void set_config(int c, bit family_ipv6, bit [5:0] len);
      if (ipv6[c] == family_ipv6 && length[c] == len) return;
      record(CHANGE_CONFIG, c, 0, 0, {55'h0, ipv6[c], 2'b0, length[c]});
      ipv6[c] = family_ipv6;
      length[c] = len;
    endfunction

    function void set_counter(int c, int j, int i, bit [3:0] value);
      if (counter[c][j][i] == value) return;
      record(CHANGE_COUNTER, c, j, i, 64'(counter[c][j][i]));
      counter[c][j][i] = value;
    endfunction

    function void set_entry(int h, int w, int e, bit [63:0] value);
      if (entry[h][w][e] == value) return;
      record(CHANGE_ENTRY, h, w, e, entry[h][w][e]);
      entry[h][w][e] = value;
    endfunction

    function void set_class_entries(int c, int value);
      record(CHANGE_CLASS_ENTRIES, c, 0, 0, 64'(class_entries[c]));
      class_entries[c] = value;
    endfunction

    function void set_table_entries(int value);
      record(CHANGE_TABLE_ENTRIES, 0, 0, 0, 64'(table_entries));
      table_entries = value;
    endfunction

    function void set_test_control(bit value);
      if (test_control == value) return;
      record(CHANGE_TEST_CONTROL, 0, 0, 0, 64'(test_control));
      test_control = value;
    endfunction

    function void set_damage(bit present, bit found);
      if (damage_present == present && damage_found == found) return;
      record(CHANGE_DAMAGE, 0, 0, 0, {62'h0, damage_found, damage_present});
      damage_present = present;
      damage_found = found;
    endfunction

    // Return to the state after request id
    function void rollback(longint id);
      change_t change;
      while (changes.size() > 0 && changes[changes.size()-1].id > id) begin
        change = changes.pop_back();
        case (change.kind)
          CHANGE_ENABLE: enable[change.a] = change.old[31:0];
          CHANGE_CONFIG: begin
            ipv6[change.a] = change.old[8];
            length[change.a] = change.old[5:0];
          end
          CHANGE_COUNTER: counter[change.a][change.b][change.c] = change.old[3:0];
          CHANGE_ENTRY: entry[change.a][change.b][change.c] = change.old;
          CHANGE_CLASS_ENTRIES: class_entries[change.a] = int'(change.old);
          CHANGE_TABLE_ENTRIES: table_entries = int'(change.old);
          CHANGE_TEST_CONTROL: test_control = change.old[0];
          CHANGE_DAMAGE: begin
            damage_present = change.old[0];
            damage_found = change.old[1];
          end
          default: ;
        endcase
      end
    endfunction

    // Forget undo records that no lookup can need
    function void trim(longint id);
      while (changes.size() > 0 && changes[0].id <= id) void'(changes.pop_front());
    endfunction

    // Requests

    function outcome_t apply(bit [63:0] request);
      outcome_t result;
      bit [1:0] op;
      int c;
      bit [9:0] address;
      bit [31:0] data;
      op = request[63:62];
      c = int'(request[61:58]);
      address = request[57:48];
      data = '0;
      result.response = '0;
      result.count_select = 0;
      result.alternative = 1'b0;
      result.alternative_status = '0;
      result.damage_open = 1'b0;
      result.update = 1'b0;
      result.changed = 1'b0;
      result.moves = 0;
      foreach (result.moved[i]) result.moved[i] = '0;
      result.id = 0;
      result.check = CHECK_EXACT;
      result.mask = '1;
      result.status = STATUS_DONE;

      // Pick the side that answers
      if (op >= OP_WRITE && address >= ADDRESS_SENSOR_CONTROL) begin
        result.side = (address <= ADDRESS_SENSOR_STATUS) ? SIDE_RING : SIDE_EITHER;
      end else begin
        result.side = SIDE_CORE;
        applied++;
        result.id = applied;
      end

      case (op)
        OP_INSERT: begin
          result.update = 1'b1;
          insert(c, request[57:48], request[47:0], result);
        end
        OP_DELETE: begin
          result.update = 1'b1;
          remove(c, request[57:48], request[47:0], result);
        end
        OP_WRITE: write_register(address, request[31:0], result);
        default: data = read_register(address, result);
      endcase

      result.response = {request[63:48], result.status, 8'h00, data};
      return result;
    endfunction

    function void write_register(bit [9:0] address, bit [31:0] data, inout outcome_t result);
      int c;
      bit family_ipv6;
      bit [5:0] len;
      if (address < 10'h020) begin
        set_enable(int'(address), data);
        result.changed = 1'b1;
      end else if (address >= ADDRESS_CLASS_CONFIG && address < ADDRESS_CLASS_CONFIG + CLASSES) begin
        c = int'(address - ADDRESS_CLASS_CONFIG);
        family_ipv6 = data[8];
        len = data[5:0];
        if (len > (family_ipv6 ? 6'd48 : 6'd24)) begin
          result.status = STATUS_BAD_REQUEST;
          // Busy and out of range together: either answer may come first
          if (class_entries[c] != 0) begin
            result.alternative = 1'b1;
            result.alternative_status = STATUS_CLASS_BUSY;
          end
        end else if (class_entries[c] != 0) begin
          result.status = STATUS_CLASS_BUSY;
        end else begin
          set_config(c, family_ipv6, len);
          result.changed = 1'b1;
        end
      end else if (address == ADDRESS_TEST_CONTROL) begin
        set_test_control(data[0]);
        result.changed = 1'b1;
      end else if (address == ADDRESS_SENSOR_CONTROL) begin
        sensor_control = data[2:0];
      end else begin
        result.status = STATUS_BAD_REQUEST;
      end
    endfunction

    function bit [31:0] read_register(bit [9:0] address, inout outcome_t result);
      if (address < 10'h020) return enable[address];
      if (address >= ADDRESS_CLASS_CONFIG && address < ADDRESS_CLASS_CONFIG + CLASSES) begin
        return {23'h0, ipv6[address - ADDRESS_CLASS_CONFIG], 2'b0, length[address - ADDRESS_CLASS_CONFIG]};
      end
      if (address >= ADDRESS_CLASS_ENTRIES && address < ADDRESS_CLASS_ENTRIES + CLASSES) begin
        return 32'(class_entries[address - ADDRESS_CLASS_ENTRIES]);
      end
      case (address)
        ADDRESS_TABLE_ENTRIES: return 32'(table_entries);
        ADDRESS_STATUS: begin
          // Only an update that met a damaged entry fixes bit 1; lookups are the bench's part
          if (damage_present && !damage_found) begin
            result.mask[1] = 1'b0;
            result.damage_open = 1'b1;
          end
          return {30'h0, damage_found, 1'b1};
        end
        ADDRESS_PASS_COUNT, ADDRESS_DROP_COUNT, ADDRESS_PUNT_COUNT: begin
          result.check = CHECK_COUNT;
          result.count_select = int'(address - ADDRESS_PASS_COUNT);
          return '0;
        end
        ADDRESS_TEST_CONTROL: return {31'h0, test_control};
        ADDRESS_SENSOR_CONTROL: return {29'h0, sensor_control};
        ADDRESS_SENSOR_STATUS: begin
          result.check = CHECK_SENSOR_STATUS;
          return '0;
        end
        default: begin
          result.status = STATUS_BAD_REQUEST;
          return '0;
        end
      endcase
    endfunction

    // Note a damaged entry in the words that an update reads
    function void note_damage(bit [9:0] word0, bit [9:0] word1);
      if (!is_good(entry[0][word0][0]) || !is_good(entry[0][word0][1]) ||
          !is_good(entry[1][word1][0]) || !is_good(entry[1][word1][1])) begin
        set_damage(damage_present, 1'b1);
      end
    endfunction

    function void change_counters(int c, bit [9:0] iface, bit [47:0] m, bit increment, inout outcome_t result);
      bit [11:0] index;
      bit [3:0] value;
      bit saturated;
      saturated = 1'b0;
      for (int j = 0; j < BANKS; j++) begin
        index = bank_hash(BANKS * (c % HASH_GROUPS) + j, {iface, m});
        value = counter[c][j][index];
        if (value == 4'd15) saturated = 1'b1;
        if (increment && value != 4'd15) set_counter(c, j, int'(index), value + 4'd1);
        if (!increment && value != 4'd15 && value != 4'd0) set_counter(c, j, int'(index), value - 4'd1);
      end
      if (saturated) result.status |= STATUS_SATURATED;
    endfunction

    function void insert(int c, bit [9:0] iface, bit [47:0] prefix, inout outcome_t result);
      bit [47:0] m;
      bit [61:0] tag;
      bit [9:0] words [2];
      bit [63:0] fresh;
      bit placed;
      int path_half [5];
      int path_word [5];
      int victim [5];
      int steps;
      int pick;
      int half;
      int word;
      int next_half;
      int next_word;
      int free_slot;
      bit on_path;

      m = prefix & prefix_mask(length[c]);
      tag = {4'(c), iface, m};
      words[0] = table_hash(0, tag);
      words[1] = table_hash(1, tag);
      note_damage(words[0], words[1]);

      // Refuse a prefix that the class holds
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < 2; e++) begin
          if (is_occupied(entry[h][words[h]][e]) && entry[h][words[h]][e][61:0] == tag) begin
            result.status = STATUS_DUPLICATE;
            return;
          end
        end
      end

      fresh = make_entry(tag, test_control);
      placed = 1'b0;

      // Take the first free entry
      for (int h = 0; h < 2 && !placed; h++) begin
        for (int e = 0; e < 2 && !placed; e++) begin
          if (is_free(entry[h][words[h]][e])) begin
            set_entry(h, int'(words[h]), e, fresh);
            placed = 1'b1;
          end
        end
      end

      // Relocate along one path of up to four moves
      if (!placed) begin
        path_half[0] = 0;
        path_word[0] = int'(words[0]);
        steps = 0;
        for (int s = 1; s <= 4; s++) begin
          half = path_half[s-1];
          word = path_word[s-1];
          pick = (s - 1) % 2;
          if (is_occupied(entry[half][word][pick])) victim[s] = pick;
          else if (is_occupied(entry[half][word][1-pick])) victim[s] = 1 - pick;
          else begin
            refusals_no_victim++;
            break;
          end
          next_half = 1 - half;
          next_word = int'(table_hash(next_half, entry[half][word][victim[s]][61:0]));
          on_path = 1'b0;
          for (int p = 0; p < s; p++) begin
            if (path_half[p] == next_half && path_word[p] == next_word) on_path = 1'b1;
          end
          if (on_path) begin
            refusals_on_path++;
            break;
          end
          path_half[s] = next_half;
          path_word[s] = next_word;
          if (is_free(entry[next_half][next_word][0]) || is_free(entry[next_half][next_word][1])) begin
            steps = s;
            break;
          end
          if (s == 4) refusals_long++;
        end

        if (steps > 0) begin
          for (int s = 1; s <= steps; s++) result.moved[s-1] = entry[path_half[s-1]][path_word[s-1]][victim[s]][61:0];
          free_slot = is_free(entry[path_half[steps]][path_word[steps]][0]) ? 0 : 1;
          set_entry(path_half[steps], path_word[steps], free_slot,
                    entry[path_half[steps-1]][path_word[steps-1]][victim[steps]]);
          for (int s = steps - 1; s >= 1; s--) begin
            set_entry(path_half[s], path_word[s], victim[s+1],
                      entry[path_half[s-1]][path_word[s-1]][victim[s]]);
          end
          set_entry(0, path_word[0], victim[1], fresh);
          placed = 1'b1;
          result.moves = steps;
          relocations++;
          paths[steps]++;
          if (steps > longest_path) longest_path = steps;
        end
      end

      if (!placed) begin
        result.status = STATUS_FULL;
        return;
      end

      change_counters(c, iface, m, 1'b1, result);
      set_class_entries(c, class_entries[c] + 1);
      set_table_entries(table_entries + 1);
      if (test_control) begin
        set_test_control(1'b0);
        set_damage(1'b1, damage_found);
      end
      result.changed = 1'b1;
    endfunction

    function void remove(int c, bit [9:0] iface, bit [47:0] prefix, inout outcome_t result);
      bit [47:0] m;
      bit [61:0] tag;
      bit [9:0] words [2];
      m = prefix & prefix_mask(length[c]);
      tag = {4'(c), iface, m};
      words[0] = table_hash(0, tag);
      words[1] = table_hash(1, tag);
      note_damage(words[0], words[1]);
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < 2; e++) begin
          if (is_occupied(entry[h][words[h]][e]) && entry[h][words[h]][e][61:0] == tag) begin
            set_entry(h, int'(words[h]), e, '0);
            change_counters(c, iface, m, 1'b0, result);
            set_class_entries(c, class_entries[c] - 1);
            set_table_entries(table_entries - 1);
            result.changed = 1'b1;
            return;
          end
        end
      end
      result.status = STATUS_ABSENT;
    endfunction

    // Try a request and undo it
    function outcome_t preview(bit [63:0] request);
      outcome_t result;
      longint earlier;
      earlier = applied;
      result = apply(request);
      if (applied != earlier) begin
        rollback(earlier);
        applied = earlier;
      end
      return result;
    endfunction

    // A register's value in the state after request k
    function bit [31:0] register_at(longint k, bit [9:0] address);
      int start;
      bit family_ipv6;
      int len;
      start = changes.size();
      while (start > 0 && changes[start-1].id > k) start--;
      if (address < 10'h020) return enable_at(k, start, int'(address));
      if (address >= ADDRESS_CLASS_CONFIG && address < ADDRESS_CLASS_CONFIG + CLASSES) begin
        config_at(k, start, int'(address - ADDRESS_CLASS_CONFIG), family_ipv6, len);
        return {23'h0, family_ipv6, 2'b0, 6'(len)};
      end
      if (address >= ADDRESS_CLASS_ENTRIES && address < ADDRESS_CLASS_ENTRIES + CLASSES) begin
        return 32'(scalar_at(k, start, CHANGE_CLASS_ENTRIES, int'(address - ADDRESS_CLASS_ENTRIES),
                             64'(class_entries[address - ADDRESS_CLASS_ENTRIES])));
      end
      if (address == ADDRESS_TABLE_ENTRIES) return 32'(scalar_at(k, start, CHANGE_TABLE_ENTRIES, 0, 64'(table_entries)));
      if (address == ADDRESS_TEST_CONTROL) return 32'(scalar_at(k, start, CHANGE_TEST_CONTROL, 0, 64'(test_control)));
      return '0;
    endfunction

    function bit [63:0] scalar_at(longint k, int start, change_kind_t kind, int a, bit [63:0] present);
      for (int n = start; n < changes.size(); n++) begin
        if (changes[n].id > k && changes[n].kind == kind && changes[n].a == a) return changes[n].old;
      end
      return present;
    endfunction

    // Queries

    // Whether class c holds the prefix on that interface
    function bit holds(int c, bit [9:0] iface, bit [47:0] prefix);
      bit [61:0] tag;
      bit [9:0] word;
      tag = entry_tag(c, iface, prefix);
      for (int h = 0; h < 2; h++) begin
        word = table_hash(h, tag);
        for (int e = 0; e < 2; e++) begin
          if (is_occupied(entry[h][word][e]) && entry[h][word][e][61:0] == tag) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Lookups

    function bit [31:0] enable_at(longint k, int start, int g);
      for (int i = start; i < changes.size(); i++) begin
        if (changes[i].id > k && changes[i].kind == CHANGE_ENABLE && changes[i].a == g) return changes[i].old[31:0];
      end
      return enable[g];
    endfunction

    function void config_at(longint k, int start, int c, output bit family_ipv6, output int len);
      for (int i = start; i < changes.size(); i++) begin
        if (changes[i].id > k && changes[i].kind == CHANGE_CONFIG && changes[i].a == c) begin
          family_ipv6 = changes[i].old[8];
          len = int'(changes[i].old[5:0]);
          return;
        end
      end
      family_ipv6 = ipv6[c];
      len = int'(length[c]);
    endfunction

    // Values in the state after request k, from the lookup window
    function bit [31:0] window_enable_at(longint k, int g);
      for (int n = 0; n < enables_in_window; n++) begin
        if (window_enable[n].id > k && window_enable[n].a == g) return window_enable[n].old[31:0];
      end
      return enable[g];
    endfunction

    function void window_config_at(longint k, int c, output bit family_ipv6, output int len);
      for (int n = 0; n < configs_in_window; n++) begin
        if (window_config[n].id > k && window_config[n].a == c) begin
          family_ipv6 = window_config[n].old[8];
          len = int'(window_config[n].old[5:0]);
          return;
        end
      end
      family_ipv6 = ipv6[c];
      len = int'(length[c]);
    endfunction

    function bit [3:0] window_counter_at(longint k, int c, int j, int i);
      for (int n = 0; n < counters_in_window; n++) begin
        if (window_counter[n].id > k && window_counter[n].c == i && window_counter[n].a == c && window_counter[n].b == j) begin
          return window_counter[n].old[3:0];
        end
      end
      return counter[c][j][i];
    endfunction

    function bit [63:0] window_entry_at(longint k, int h, int w, int e);
      for (int n = 0; n < entries_in_window; n++) begin
        if (window_entry[n].id > k && window_entry[n].b == w && window_entry[n].a == h && window_entry[n].c == e) begin
          return window_entry[n].old;
        end
      end
      return entry[h][w][e];
    endfunction

    // Verdict of one key in the state after request k
    function int verdict_at(longint k, bit [47:0] key, bit family_ipv6, bit [9:0] iface, output bit by_damage);
      bit [31:0] group;
      bit class_ipv6;
      int len;
      bit [47:0] m;
      bit hit;
      int picked;
      int hits;
      int picked_len;
      bit [61:0] tag;
      bit [9:0] word;
      bit [63:0] e;
      bit match;
      bit damaged;

      by_damage = 1'b0;
      group = window_enable_at(k, int'(iface[9:5]));
      if (!group[iface[4:0]]) return VERDICT_PASS;

      picked = -1;
      hits = 0;
      picked_len = 0;
      for (int c = 0; c < CLASSES; c++) begin
        window_config_at(k, c, class_ipv6, len);
        if (class_ipv6 != family_ipv6) continue;
        m = key & prefix_mask(len);
        hit = 1'b1;
        for (int j = 0; j < BANKS && hit; j++) begin
          if (window_counter_at(k, c, j, int'(bank_hash(BANKS * (c % HASH_GROUPS) + j, {iface, m}))) == 4'd0) hit = 1'b0;
        end
        if (hit) begin
          hits++;
          picked = c;
          picked_len = len;
        end
      end
      if (picked < 0) return VERDICT_DROP;

      tag = {4'(picked), iface, key & prefix_mask(picked_len)};
      match = 1'b0;
      damaged = 1'b0;
      for (int h = 0; h < 2; h++) begin
        word = table_hash(h, tag);
        for (int n = 0; n < 2; n++) begin
          e = window_entry_at(k, h, int'(word), n);
          if (!is_good(e)) damaged = 1'b1;
          else if (e[63] && e[61:0] == tag) match = 1'b1;
        end
      end
      if (match) return VERDICT_PASS;
      if (damaged) begin
        by_damage = 1'b1;
        return VERDICT_PUNT;
      end
      if (hits > 1) return VERDICT_PUNT;
      return VERDICT_DROP;
    endfunction

    // Verdicts that a key may get in any state from request lo to request hi
    function bit [2:0] verdict_set(bit [47:0] key, bit family_ipv6, bit [9:0] iface, longint lo, longint hi,
                                   output bit damage_certain);
      int start;
      bit [2:0] allowed;
      bit by_damage;
      bit every_state;
      longint candidates [$];
      bit [11:0] index [CLASSES][BANKS];
      bit [9:0] word [CLASSES][2];
      bit relevant;
      bit [61:0] tag;
      change_t change;

      start = changes.size();
      while (start > 0 && changes[start-1].id > lo) start--;
      enables_in_window = 0;
      configs_in_window = 0;
      counters_in_window = 0;
      entries_in_window = 0;

      // Use the present state when no change follows lo
      if (start == changes.size()) begin
        allowed = 3'b001 << verdict_at(applied, key, family_ipv6, iface, by_damage);
        damage_certain = by_damage;
        return allowed;
      end

      // Split the window by kind and note the requests that can alter this key's verdict
      for (int c = 0; c < CLASSES; c++) begin
        tag = entry_tag(c, iface, key);
        word[c][0] = table_hash(0, tag);
        word[c][1] = table_hash(1, tag);
        for (int j = 0; j < BANKS; j++) index[c][j] = counter_index(c, j, iface, key);
      end
      every_state = 1'b0;
      candidates.push_back(lo);
      for (int n = start; n < changes.size(); n++) begin
        change = changes[n];
        relevant = 1'b0;
        case (change.kind)
          CHANGE_ENABLE: begin
            if (enables_in_window < WINDOW) window_enable[enables_in_window] = change;
            enables_in_window++;
            if (change.a == int'(iface[9:5])) relevant = 1'b1;
          end
          CHANGE_CONFIG: begin
            if (configs_in_window < WINDOW) window_config[configs_in_window] = change;
            configs_in_window++;
            if (change.id <= hi) every_state = 1'b1;
            relevant = 1'b1;
          end
          CHANGE_COUNTER: begin
            if (counters_in_window < WINDOW) window_counter[counters_in_window] = change;
            counters_in_window++;
            if (ipv6[change.a] == family_ipv6 && index[change.a][change.b] == 12'(change.c)) relevant = 1'b1;
          end
          CHANGE_ENTRY: begin
            if (entries_in_window < WINDOW) window_entry[entries_in_window] = change;
            entries_in_window++;
            for (int c = 0; c < CLASSES; c++) begin
              if (ipv6[c] == family_ipv6 && word[c][change.a] == 10'(change.b)) relevant = 1'b1;
            end
          end
          default: ;
        endcase
        if (change.id <= hi && (relevant || every_state) && candidates[candidates.size()-1] != change.id) begin
          candidates.push_back(change.id);
        end
      end
      if (enables_in_window > WINDOW || configs_in_window > WINDOW || counters_in_window > WINDOW || entries_in_window > WINDOW) begin
        $fatal(1, "model: lookup window of %0d records is too long", changes.size() - start);
      end

      // With a class written in the window every state is tried
      if (every_state) begin
        candidates.delete();
        candidates.push_back(lo);
        for (int n = start; n < changes.size(); n++) begin
          if (changes[n].id <= hi && candidates[candidates.size()-1] != changes[n].id) candidates.push_back(changes[n].id);
        end
      end

      allowed = '0;
      damage_certain = 1'b1;
      foreach (candidates[i]) begin
        allowed |= 3'b001 << verdict_at(candidates[i], key, family_ipv6, iface, by_damage);
        damage_certain &= by_damage;
      end
      enables_in_window = 0;
      configs_in_window = 0;
      counters_in_window = 0;
      entries_in_window = 0;
      return allowed;
    endfunction

  endclass

endpackage
