// Validator testbench runs

  // ------------------------------------------------------------------
  // Common scenario steps

  int workload_weight [CLASSES] = '{1, 2, 5, 4, 6, 9, 8, 20, 1, 2, 3, 9, 4, 6, 6, 14};
  bit [31:0] entries_read;

  function automatic int weighted_class();
    int pick;
    pick = random_below(100);
    for (int c = 0; c < CLASSES; c++) begin
      if (pick < workload_weight[c]) return c;
      pick -= workload_weight[c];
    end
    return CLASSES - 1;
  endfunction

  // Add noise below the class's length, which the block must mask
  function automatic bit [47:0] with_noise(int c, bit [47:0] prefix);
    return prefix | (random64() & ~sav_model::prefix_mask(int'(model.length[c])));
  endfunction

  // Queue one insert of a new prefix or one delete of a held one
  function automatic void queue_update(int table_floor, int c_fixed = -1);
    live_t item;
    int c;
    if (live.size() > table_floor && random_below(2) == 0) begin
      item = live[random_below(live.size())];
      live_remove(item.c, item.iface, item.prefix);
      void'(send(delete_word(item.c, item.iface, with_noise(item.c, item.prefix))));
    end else begin
      c = c_fixed >= 0 ? c_fixed : weighted_class();
      void'(send(insert_word(c, 10'(random_below(1024)), with_noise(c, random_prefix(c)))));
    end
  endfunction

  // Keep a number of requests outstanding so that the buffer never runs dry
  task automatic keep_busy(int outstanding, int table_floor, int cycles, int c_fixed = -1);
    repeat (cycles) begin
      while (tx_queue.size() + int'(offer_active) + core_pending() < outstanding) queue_update(table_floor, c_fixed);
      @(posedge ring_clk);
    end
  endtask

  task automatic insert_now(int c, bit [9:0] iface, bit [47:0] prefix, bit [7:0] wanted = STATUS_DONE);
    expect_status(insert_word(c, iface, with_noise(c, prefix)), wanted, $sformatf("insert class %0d prefix %h", c, prefix));
  endtask

  task automatic delete_now(int c, bit [9:0] iface, bit [47:0] prefix, bit [7:0] wanted = STATUS_DONE);
    expect_status(delete_word(c, iface, with_noise(c, prefix)), wanted, $sformatf("delete class %0d prefix %h", c, prefix));
  endtask

  // Probe one prefix a few times and wait for the verdicts
  task automatic probe_prefix(int c, bit [9:0] iface, bit [47:0] prefix, int wanted, string what, int copies = 3);
    key_t k;
    k = key_for(c, iface, prefix);
    expect_model(k, wanted, what);
    probe(k, copies);
  endtask

  // Enable everything and load a few hundred prefixes
  task automatic standard_setup(int entries);
    configure_standard();
    enable_groups(32'hFFFF_FFFF);
    settle();
    repeat (entries) queue_update(1 << 30);
    settle();
  endtask

  // ------------------------------------------------------------------
  // Model self-check against the package hashes and hand cases

  function automatic bit [47:0] scratch_prefix_on_word(sav_model scratch, int c, bit [9:0] iface, int h, bit [9:0] word);
    bit [47:0] p;
    for (int tries = 0; tries < 400000; tries++) begin
      p = random64() & sav_model::prefix_mask(int'(scratch.length[c]));
      if (scratch.table_hash(h, scratch.entry_tag(c, iface, p)) == word && !scratch.holds(c, iface, p)) return p;
    end
    fail("model check: no prefix found");
    return '0;
  endfunction

  task automatic check_model();
    sav_model scratch;
    outcome_t o;
    bit [11:0] ones_hash [BANK_HASHES] = '{12'hC8C, 12'h23A, 12'h9D1, 12'hC59, 12'hEB4, 12'hD4C, 12'hD03, 12'h7AC, 12'h02A,
                                           12'h1E7, 12'h426, 12'h594};
    bit [11:0] mixed_hash [BANK_HASHES] = '{12'h472, 12'h5A0, 12'h8D6, 12'hBFC, 12'h6D3, 12'h77B, 12'hDB2, 12'h5B4, 12'hF36,
                                            12'h069, 12'h8F3, 12'hA77};
    int mismatches;
    bit [9:0] iface;
    bit [47:0] target;
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] e1;
    bit [47:0] c1;
    bit [9:0] w0;
    bit [9:0] w1;
    bit [9:0] z;
    bit [9:0] moved;
    bit [11:0] index;
    bit [47:0] same [$];
    bit [47:0] p;

    // Compare the hashes with values worked out from their definition
    if (sav_model::mix64(64'h0) != 64'hE220_A839_7B1D_CDAF) fail("model check: mix64(0) is not the splitmix64 value");
    mismatches = 0;
    for (int bank = 0; bank < BANK_HASHES; bank++) begin
      if (model.bank_hash(bank, 58'h3FF_FFFF_FFFF_FFFF) != ones_hash[bank]) mismatches++;
      if (model.bank_hash(bank, 58'h2A3_1234_5678_9ABC) != mixed_hash[bank]) mismatches++;
    end
    if (model.table_hash(0, 62'h3FFF_FFFF_FFFF_FFFF) != 10'h0B7 || model.table_hash(1, 62'h3FFF_FFFF_FFFF_FFFF) != 10'h1D4 ||
        model.table_hash(0, 62'h2DEA_DBEE_F012_3456) != 10'h0B4 || model.table_hash(1, 62'h2DEA_DBEE_F012_3456) != 10'h30A) mismatches++;
    if (mismatches != 0) fail($sformatf("model check: %0d hashes differ from their definition", mismatches));
    if (sav_model::prefix_mask(24) != 48'hFFFF_FF00_0000 || sav_model::prefix_mask(0) != 0 ||
        sav_model::prefix_mask(48) != '1 || sav_model::prefix_mask(1) != 48'h8000_0000_0000) fail("model check: prefix mask");
    if (sav_model::fold(128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210, 1'b0) != 48'h7654_32_000000 ||
        sav_model::fold(128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210, 1'b1) != 48'h0123_4567_89AB) fail("model check: key fold");

    // Insert, duplicate, delete, absent, busy
    scratch = new();
    iface = 10'd5;
    o = scratch.apply(write_word(ADDRESS_CLASS_CONFIG + 10'd3, 32'h0000_0118));
    if (o.status != STATUS_DONE || scratch.length[3] != 24 || !scratch.ipv6[3]) fail("model check: class write");
    o = scratch.apply(write_word(ADDRESS_CLASS_CONFIG + 10'd4, 32'h0000_0019));
    if (o.status != STATUS_BAD_REQUEST) fail("model check: IPv4 length 25 accepted");
    o = scratch.apply(insert_word(3, iface, 48'h1234_5678_9ABC));
    if (o.status != STATUS_DONE || scratch.class_entries[3] != 1 || !scratch.holds(3, iface, 48'h1234_5600_0000)) fail("model check: insert");
    o = scratch.apply(insert_word(3, iface, 48'h1234_56FF_FFFF));
    if (o.status != STATUS_DUPLICATE) fail("model check: duplicate");
    o = scratch.apply(write_word(ADDRESS_CLASS_CONFIG + 10'd3, 32'h0000_0120));
    if (o.status != STATUS_CLASS_BUSY) fail("model check: busy class");
    o = scratch.apply(delete_word(3, iface, 48'h1234_5600_0001));
    if (o.status != STATUS_DONE || scratch.table_entries != 0) fail("model check: delete");
    o = scratch.apply(delete_word(3, iface, 48'h1234_5600_0001));
    if (o.status != STATUS_ABSENT) fail("model check: absent");
    o = scratch.apply(write_word(ADDRESS_CLASS_CONFIG + 10'd15, 32'h0000_0130));
    o = scratch.apply(insert_word(15, iface, 48'h1234_5678_9ABC));
    if (o.status != STATUS_DONE || scratch.class_entries[15] != 1) fail("model check: class 15 insert");
    if (scratch.counter_index(15, 2, iface, 48'h1234_5678_9ABC) != 12'h3ED) fail("model check: class 15 bank 2 counter");
    o = scratch.apply(delete_word(15, iface, 48'h1234_5678_9ABC));
    if (o.status != STATUS_DONE || scratch.class_entries[15] != 0) fail("model check: class 15 delete");

    // Relocation of one step: fill both candidate words, then insert
    target = random64() & sav_model::prefix_mask(24);
    w0 = scratch.table_hash(0, scratch.entry_tag(3, iface, target));
    w1 = scratch.table_hash(1, scratch.entry_tag(3, iface, target));
    do begin
      a = scratch_prefix_on_word(scratch, 3, iface, 0, w0);
      moved = scratch.table_hash(1, scratch.entry_tag(3, iface, a));
    end while (moved == w1);
    void'(scratch.apply(insert_word(3, iface, a)));
    b = scratch_prefix_on_word(scratch, 3, iface, 0, w0);
    void'(scratch.apply(insert_word(3, iface, b)));
    repeat (2) begin
      c1 = scratch_prefix_on_word(scratch, 3, iface, 1, w1);
      z = scratch.table_hash(0, scratch.entry_tag(3, iface, c1));
      while (sav_model::is_free(scratch.entry[0][z][0]) || sav_model::is_free(scratch.entry[0][z][1])) begin
        e1 = scratch_prefix_on_word(scratch, 3, iface, 0, z);
        void'(scratch.apply(insert_word(3, iface, e1)));
      end
      void'(scratch.apply(insert_word(3, iface, c1)));
    end
    if (!sav_model::is_occupied(scratch.entry[1][w1][0]) || !sav_model::is_occupied(scratch.entry[1][w1][1])) begin
      fail("model check: second words not filled");
    end
    o = scratch.apply(insert_word(3, iface, target));
    if (o.status != STATUS_DONE || o.moves != 1) fail($sformatf("model check: relocation status %h moves %0d", o.status, o.moves));
    if (scratch.entry[0][w0][0][61:0] != scratch.entry_tag(3, iface, target)) fail("model check: new entry not in the first victim's place");
    if (scratch.entry[1][moved][0][61:0] != scratch.entry_tag(3, iface, a)) fail("model check: victim not moved to its other word");
    if (!scratch.holds(3, iface, a) || !scratch.holds(3, iface, b) || !scratch.holds(3, iface, target)) fail("model check: entries lost");

    // Saturation: sixteen prefixes on one counter
    index = scratch.counter_index(3, 0, iface, target);
    while (same.size() < 16) begin
      p = random64() & sav_model::prefix_mask(24);
      if (scratch.counter_index(3, 0, iface, p) == index && !scratch.holds(3, iface, p)) same.push_back(p);
    end
    for (int n = 0; n < 16; n++) begin
      o = scratch.apply(insert_word(3, iface, same[n]));
      if (n < 14 && o.status != STATUS_DONE) fail($sformatf("model check: insert %0d status %h", n, o.status));
      if (n == 15 && o.status != (STATUS_DONE | STATUS_SATURATED)) fail($sformatf("model check: saturated insert status %h", o.status));
    end
    o = scratch.apply(delete_word(3, iface, same[0]));
    if (o.status != (STATUS_DONE | STATUS_SATURATED) || scratch.counter[3][0][index] != 15) fail("model check: saturated delete");

    // Undo to an earlier state
    scratch.rollback(2);
    if (scratch.table_entries != 0 || scratch.length[3] != 24 || scratch.class_entries[3] != 0) fail("model check: rollback");
    $display("model check done");
  endtask


  // ------------------------------------------------------------------
  // Sustained workload

  // Measure the mean interval of answered updates under one idle pattern
  task automatic measure_updates(key_mode_t mode, int warmup, int count, output real cycles, output int measured);
    longint start_count;
    realtime start_time;
    int thinnest;
    int moves_before;
    real slack;
    string idle_name;
    idle_name = mode == KEYS_EVEN ? "even" : (mode == KEYS_PAIRS ? "paired" : "grouped");
    key_mode = mode;
    key_phase = 0;
    start_count = updates_answered + warmup;
    while (updates_answered < start_count) keep_busy(16, 2064, 1);
    start_time = last_update_answer;
    moves_before = model.paths[1] + 2 * model.paths[2] + 3 * model.paths[3] + 4 * model.paths[4];
    thinnest = 1000;
    while (updates_answered < start_count + count) begin
      keep_busy(16, 2064, 1);
      if (core_pending() < thinnest) thinnest = core_pending();
      if (model.table_entries < 2048) fail($sformatf("table down to %0d entries during the measurement", model.table_entries));
    end
    measured = int'(updates_answered - start_count);
    cycles = (last_update_answer - start_time) / core_period / real'(measured);
    if (thinnest < 4) fail($sformatf("buffer nearly ran dry during the measurement (%0d outstanding)", thinnest));
    $display("  %s idle slots: %0d updates, %0.2f cycles each, at least %0d outstanding, %0d relocation moves",
             idle_name, measured, cycles, thinnest,
             model.paths[1] + 2 * model.paths[2] + 3 * model.paths[3] + 4 * model.paths[4] - moves_before);

    // Answers leave on ring edges, so allow one ring period over the whole measurement
    slack = ring_period / core_period / real'(measured);
    if (cycles < UPDATE_CYCLES_MIN - slack) begin
      fail($sformatf("%s idle slots: %0.2f cycles per update, below %0.0f", idle_name, cycles, UPDATE_CYCLES_MIN));
    end
  endtask

  task automatic test_workload();
    int queued;
    bit [31:0] entries;
    real even_cycles;
    real grouped_cycles;
    real paired_cycles;
    real interval;
    int even_count;
    int grouped_count;
    int paired_count;
    realtime loaded_start;
    realtime loaded_end;
    longint verdicts_before;
    longint cycle_before;
    real lookups;

    key_hold_idle = 1'b1;
    key_hit_percent = 70;
    key_ipv6_percent = 40;

    $display("workload: configuring classes and interfaces");
    configure_standard();
    enable_groups(32'hFFFF_FFFF);
    void'(send(write_word(10'd31, 32'h0000_FFFF)));
    settle();

    // Provision with every slot idle, which the ring rate limits; refusals begin near half full
    $display("workload: provisioning 2100 prefixes");
    queued = 0;
    while (model.table_entries < 2100) begin
      if (tx_queue.size() + int'(offer_active) + core_pending() < 12) begin
        void'(send(insert_word(weighted_class(), 10'(random_below(1024)), random64())));
        queued++;
        if (queued % 500 == 0) $display("  %0d inserts queued, %0d held", queued, live.size());
      end else begin
        @(posedge ring_clk);
      end
    end
    settle();
    read_register(ADDRESS_TABLE_ENTRIES, entries);
    $display("workload: table holds %0d entries at %0.1f us", entries, $realtime / 1000.0);
    if (entries < 2048) fail($sformatf("provisioning left %0d entries, fewer than half the table", entries));

    // Loaded phase: keys at line rate and a stream of updates
    $display("workload: loaded phase");
    loaded_start = $realtime;
    measure_updates(KEYS_EVEN, 12, 150, even_cycles, even_count);
    measure_updates(KEYS_GROUPED, 12, 150, grouped_cycles, grouped_count);
    measure_updates(KEYS_PAIRS, 12, 150, paired_cycles, paired_count);

    // Verdicts per cycle with a key in every cycle
    key_mode = KEYS_FULL;
    keep_busy(16, 2064, 4);
    core_cycles(LATENCY + 2);
    verdicts_before = verdicts_seen;
    cycle_before = core_cycle;
    core_cycles(1000);
    lookups = real'(verdicts_seen - verdicts_before) / real'(core_cycle - cycle_before);
    loaded_end = $realtime;

    key_mode = KEYS_EVEN;
    settle();
    key_mode = KEYS_NONE;
    core_cycles(LATENCY + 2);

    $display("FIGURE lookups_per_cycle %0.3f", lookups);
    $display("FIGURE verdict_latency_cycles %0d", longest_latency);
    interval = (even_cycles * even_count + grouped_cycles * grouped_count) / real'(even_count + grouped_count);
    $display("FIGURE update_interval_cycles %0.1f", interval);
    $display("FIGURE loaded_start_ns %0.0f", loaded_start);
    $display("FIGURE loaded_end_ns %0.0f", loaded_end);
    if (lookups < 1.0) fail($sformatf("%0.3f verdicts per cycle with a key in every cycle", lookups));
    if (even_cycles > UPDATE_CYCLES_MAX) fail($sformatf("update interval %0.2f cycles with even idle slots, above %0.0f", even_cycles, UPDATE_CYCLES_MAX));
    if (grouped_cycles > UPDATE_CYCLES_MAX) fail($sformatf("update interval %0.2f cycles with grouped idle slots, above %0.0f", grouped_cycles, UPDATE_CYCLES_MAX));
    if (paired_cycles > UPDATE_CYCLES_MAX) fail($sformatf("update interval %0.2f cycles with paired idle slots, above %0.0f", paired_cycles, UPDATE_CYCLES_MAX));
    if (longest_latency != LATENCY) fail($sformatf("longest latency %0d cycles", longest_latency));
  endtask

  // ------------------------------------------------------------------
  // Update interval by stream

  localparam int STREAM_CLASS = 15;
  localparam bit [9:0] STREAM_IFACE = 10'd0;
  localparam int STREAM_WARMUP = 8;
  localparam int STREAM_OUTSTANDING = 16;
  localparam int STREAM_HELD = 24;
  localparam int WORD_PREFIXES = 8;

  // Sixty updates at 42 cycles span a whole number of ring periods, so the ring-edge timing of the first and
  // last answers does not bias the mean
  localparam int STREAM_COUNT = 60;

  typedef enum int {
    STREAM_UNRELATED,
    STREAM_SAME_PREFIX,
    STREAM_COUNTER_WORD,
    STREAM_REGISTER_READ
  } stream_t;

  string stream_name [4] = '{"unrelated", "same_prefix", "counter_word", "register_read"};
  bit [47:0] stream_prefix;
  bit [47:0] word_prefix [WORD_PREFIXES];
  int stream_step;

  // Find prefixes of the stream class whose bank-0 counters share one word and whose table words all differ
  function automatic void pick_word_prefixes();
    bit [11:0] first;
    bit [47:0] candidate;
    bit apart;
    word_prefix[0] = random_prefix(STREAM_CLASS);
    first = model.counter_index(STREAM_CLASS, 0, STREAM_IFACE, word_prefix[0]);
    for (int n = 1; n < WORD_PREFIXES; n++) begin
      do begin
        candidate = prefix_on_counter_word(STREAM_CLASS, STREAM_IFACE, 0, first, word_prefix[0]);
        apart = 1'b1;
        for (int m = 0; m < n; m++) begin
          for (int h = 0; h < 2; h++) begin
            if (word_of(STREAM_CLASS, STREAM_IFACE, candidate, h) == word_of(STREAM_CLASS, STREAM_IFACE, word_prefix[m], h)) apart = 1'b0;
          end
        end
      end while (!apart);
      word_prefix[n] = candidate;
    end
  endfunction

  int last_class = -1;
  bit [47:0] last_prefix;

  // Whether an update shares a table word or a counter word with the one queued before it
  function automatic bit near_last(int c, bit [47:0] prefix);
    bit [9:0] word [2];
    bit [9:0] last_word [2];
    if (last_class < 0) return 1'b0;
    for (int h = 0; h < 2; h++) begin
      word[h] = word_of(c, STREAM_IFACE, prefix, h);
      last_word[h] = word_of(last_class, STREAM_IFACE, last_prefix, h);
    end
    if (word[0] == last_word[0] || word[0] == last_word[1] || word[1] == last_word[0] || word[1] == last_word[1]) return 1'b1;
    for (int j = 0; j < BANKS; j++) begin
      if (model.counter_index(c, j, STREAM_IFACE, prefix) >> 4 == model.counter_index(last_class, j, STREAM_IFACE, last_prefix) >> 4) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Insert a new prefix that is clear of the previous update, so that the two can be in flight together
  function automatic void insert_new_prefix();
    int c;
    bit [47:0] prefix;
    do begin
      c = random_below(CLASSES);
      prefix = random_prefix(c);
    end while (near_last(c, prefix));
    void'(send(insert_word(c, STREAM_IFACE, with_noise(c, prefix))));
    last_class = c;
    last_prefix = prefix;
  endfunction

  // Delete a held prefix that is clear of the previous update, or insert when none is found
  function automatic void delete_held_prefix();
    live_t item;
    for (int tries = 0; tries < 8; tries++) begin
      item = live[random_below(live.size())];
      if (near_last(item.c, item.prefix)) continue;
      live_remove(item.c, item.iface, item.prefix);
      void'(send(delete_word(item.c, item.iface, with_noise(item.c, item.prefix))));
      last_class = item.c;
      last_prefix = item.prefix;
      return;
    end
    insert_new_prefix();
  endfunction

  // Queue the next request of one stream
  function automatic void queue_stream(stream_t stream);
    int position;
    case (stream)
      STREAM_UNRELATED: begin
        if (live.size() > STREAM_HELD && random_below(2) == 0) delete_held_prefix();
        else insert_new_prefix();
      end
      STREAM_SAME_PREFIX: begin
        if (stream_step % 2 == 0) void'(send(insert_word(STREAM_CLASS, STREAM_IFACE, stream_prefix)));
        else void'(send(delete_word(STREAM_CLASS, STREAM_IFACE, stream_prefix)));
      end
      STREAM_COUNTER_WORD: begin
        position = stream_step % (2 * WORD_PREFIXES);
        if (position < WORD_PREFIXES) void'(send(insert_word(STREAM_CLASS, STREAM_IFACE, word_prefix[position])));
        else void'(send(delete_word(STREAM_CLASS, STREAM_IFACE, word_prefix[position - WORD_PREFIXES])));
      end
      default: begin
        if (stream_step % 2 == 0) insert_new_prefix();
        else void'(send(read_word(ADDRESS_TABLE_ENTRIES)));
      end
    endcase
    stream_step++;
  endfunction

  task automatic keep_stream(stream_t stream);
    while (tx_queue.size() + int'(offer_active) + core_pending() < STREAM_OUTSTANDING) queue_stream(stream);
    @(posedge ring_clk);
  endtask

  // Delete every entry that the streams left
  task automatic clear_streams();
    live_t item;
    settle();
    while (live.size() > 0) begin
      item = live[live.size() - 1];
      live_remove(item.c, item.iface, item.prefix);
      void'(send(delete_word(item.c, item.iface, item.prefix)));
    end
    settle();
    if (model.table_entries != 0) fail($sformatf("%0d entries left after clearing the streams", model.table_entries));
  endtask

  // Measure the mean interval of one stream's answered updates under one idle pattern
  task automatic measure_stream(stream_t stream, key_mode_t mode, string idle_name, output real cycles);
    longint start_count;
    realtime start_time;
    int thinnest;
    int relocations_before;
    real slack;

    key_mode = mode;
    key_phase = 0;
    stream_step = 0;
    last_class = -1;
    relocations_before = model.relocations;

    // Look up the streams' own prefixes among the keys
    focus.delete();
    case (stream)
      STREAM_SAME_PREFIX: focus.push_back(key_for(STREAM_CLASS, STREAM_IFACE, stream_prefix));
      STREAM_COUNTER_WORD: foreach (word_prefix[n]) focus.push_back(key_for(STREAM_CLASS, STREAM_IFACE, word_prefix[n]));
      default: ;
    endcase
    focus_percent = focus.size() > 0 ? 30 : 0;

    // Warm up, then time the answers
    start_count = updates_answered + STREAM_WARMUP;
    while (updates_answered < start_count) keep_stream(stream);
    start_time = last_update_answer;
    thinnest = 1000;
    while (updates_answered < start_count + STREAM_COUNT) begin
      keep_stream(stream);
      if (core_pending() < thinnest) thinnest = core_pending();
    end
    cycles = (last_update_answer - start_time) / core_period / real'(STREAM_COUNT);
    $display("  %s stream, %s idle slots: %0d updates, %0.2f cycles each, at least %0d outstanding",
             stream_name[stream], idle_name, STREAM_COUNT, cycles, thinnest);

    // Empty the table and check the run
    focus_percent = 0;
    clear_streams();
    if (thinnest < 4) fail($sformatf("%s stream, %s idle slots: buffer nearly ran dry (%0d outstanding)",
                                     stream_name[stream], idle_name, thinnest));
    if (model.relocations != relocations_before) begin
      fail($sformatf("%s stream, %s idle slots: %0d inserts relocated", stream_name[stream], idle_name,
                     model.relocations - relocations_before));
    end

    // Answers leave on ring edges, so allow one ring period over the whole measurement
    slack = ring_period / core_period / real'(STREAM_COUNT);
    if (cycles < UPDATE_CYCLES_MIN - slack) begin
      fail($sformatf("%s stream, %s idle slots: %0.2f cycles per update, below %0.0f", stream_name[stream], idle_name,
                     cycles, UPDATE_CYCLES_MIN));
    end
  endtask

  task automatic test_update_streams();
    key_mode_t patterns [3] = '{KEYS_EVEN, KEYS_PAIRS, KEYS_GROUPED};
    string pattern_name [3] = '{"even", "paired", "grouped"};
    string figure [4][3];
    real cycles;

    // Send keys on the enabled interface and on one disabled one
    key_hold_idle = 1'b1;
    key_hit_percent = 60;
    key_ipv6_percent = 90;
    key_iface_limit = 2;

    // Configure rising IPv6 lengths and enable one interface
    $display("update_streams: 16 IPv6 classes, interface %0d enabled", STREAM_IFACE);
    for (int c = 0; c < CLASSES; c++) configure_class(c, 1'b1, 33 + c);
    void'(send(write_word(ADDRESS_IFACE_ENABLE + 10'(STREAM_IFACE >> 5), 32'h1 << STREAM_IFACE[4:0])));
    settle();

    // Pick the prefixes of the same-prefix and counter-word streams
    stream_prefix = random_prefix(STREAM_CLASS);
    pick_word_prefixes();
    $display("update_streams: prefix %h for the same-prefix stream, bank-0 counter word %h for the counter-word stream",
             stream_prefix, model.counter_index(STREAM_CLASS, 0, STREAM_IFACE, word_prefix[0]) >> 4);

    // Measure every stream under every idle pattern
    foreach (patterns[p]) begin
      $display("update_streams: %s idle slots", pattern_name[p]);
      for (int s = 0; s < 4; s++) begin
        measure_stream(stream_t'(s), patterns[p], pattern_name[p], cycles);
        figure[s][p] = $sformatf("%0.1f", cycles);
        $display("FIGURE update_%s_%s_cycles %s", stream_name[s], pattern_name[p], figure[s][p]);
      end
    end

    // Judge the figures as printed, so that the run and any reader of its log agree at the limit
    for (int s = 0; s < 4; s++) begin
      foreach (patterns[p]) begin
        if (figure[s][p].atoreal() > UPDATE_CYCLES_MAX) begin
          fail($sformatf("%s stream, %s idle slots: %s cycles per update, above %0.1f", stream_name[s], pattern_name[p],
                         figure[s][p], UPDATE_CYCLES_MAX));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Table fill with random prefixes

  localparam int FILL_CLASS = 15;

  // Tags of every entry in the words of a relocation path, before the move
  function automatic void path_tags(bit [61:0] fresh, outcome_t o, ref bit [61:0] tags [$]);
    bit [9:0] word;
    bit [63:0] e;
    for (int s = 0; s <= o.moves; s++) begin
      word = model.table_hash(s % 2, s == 0 ? fresh : o.moved[s-1]);
      for (int n = 0; n < 2; n++) begin
        e = model.entry[s % 2][word][n];
        if (sav_model::is_occupied(e)) tags.push_back(e[61:0]);
      end
    end
  endfunction

  int victims_watched = 0;

  // Relocate along a path of the given length with every key on the entries that move
  task automatic relocation_watch(int moves, key_mode_t mode, output bit done);
    outcome_t o;
    bit [47:0] prefix;
    bit [9:0] iface;
    bit [61:0] fresh;
    bit [61:0] victim;
    bit [61:0] tags [$];
    bit [9:0] support_iface;
    bit [47:0] support_prefix;
    int c;
    key_t k;

    done = 1'b0;
    for (int trial = 0; trial < 6000 && !done; trial++) begin
      prefix = random_prefix(FILL_CLASS);
      iface = 10'(random_below(1024));
      o = model.preview(insert_word(FILL_CLASS, iface, prefix));
      done = o.status[6:0] == STATUS_DONE && o.moves == moves;
    end
    if (!done) return;

    // Keep each victim's Bloom hit once it is deleted, so that only the table can answer for it
    for (int v = 0; v < moves; v++) begin
      victim = o.moved[v];
      c = int'(victim[61:58]);
      for (int j = 0; j < BANKS; j++) begin
        entry_on_counter(c, j, model.counter_index(c, j, victim[57:48], victim[47:0]), 1'b0, support_iface, support_prefix);
        void'(send(insert_word(c, support_iface, support_prefix)));
      end
    end
    settle();
    o = model.preview(insert_word(FILL_CLASS, iface, prefix));
    if (o.status[6:0] != STATUS_DONE || o.moves == 0) begin
      done = 1'b0;
      return;
    end

    fresh = model.entry_tag(FILL_CLASS, iface, prefix);
    path_tags(fresh, o, tags);
    tags.push_back(fresh);
    $display("  path of %0d moves over %0d entries", o.moves, tags.size());
    focus.delete();
    foreach (tags[i]) focus.push_back(key_of_tag(tags[i]));
    focus_percent = 100;
    key_mode = mode;
    void'(send(insert_word(FILL_CLASS, iface, prefix)));
    settle();
    foreach (tags[i]) begin
      k = key_of_tag(tags[i]);
      expect_model(k, VERDICT_PASS, "entry on a relocation path");
      probe(k, 2);
    end
    wait_probes();

    // Delete the moved entries one by one and look each up
    for (int v = 0; v < o.moves; v++) begin
      victim = o.moved[v];
      focus.delete();
      focus.push_back(key_of_tag(victim));
      void'(send(delete_word(int'(victim[61:58]), victim[57:48], victim[47:0])));
      settle();
      k = key_of_tag(victim);
      if (model_verdict(k) != VERDICT_PASS) victims_watched++;
      probe(k, 4);
      wait_probes();
    end
    focus_percent = 0;
  endtask

  task automatic test_fill();
    int queued;
    int found;
    outcome_t o;
    live_t item;
    bit [47:0] prefix;
    bit [9:0] iface;
    bit [9:0] w0;
    bit [63:0] victim;
    bit [7:0] status;
    int kept;
    int paths [5] = '{0, 0, 0, 0, 0};
    bit watched;
    live_t held [$];

    configure_class(FILL_CLASS, 1'b1, 48);
    configure_class(2, 1'b1, 20);
    enable_groups(32'hFFFF_FFFF);
    settle();

    $display("fill: inserting random /48 prefixes into class %0d", FILL_CLASS);
    key_mode = KEYS_NONE;
    queued = 0;
    while (first_full_entries < 0) begin
      if (tx_queue.size() < 8) begin
        void'(send(insert_word(FILL_CLASS, 10'(random_below(1024)), random64())));
        queued++;
        if (queued % 1000 == 0) $display("  %0d inserts queued, %0d held", queued, live.size());
      end else begin
        @(posedge ring_clk);
      end
    end
    tx_queue.delete();
    settle();
    $display("fill: first refusal with %0d entries held; relocations by path length 1 to 4: %0d %0d %0d %0d",
             first_full_entries, model.paths[1], model.paths[2], model.paths[3], model.paths[4]);
    $display("fill: refusals without a victim %0d, on the path %0d, after four steps %0d",
             model.refusals_no_victim, model.refusals_on_path, model.refusals_long);
    $display("FIGURE table_fill_pct %0.1f", real'(first_full_entries) * 100.0 / 4096.0);

    // Every held prefix must be found where the relocations left it
    $display("fill: looking up all %0d held prefixes", live.size());
    key_mode = KEYS_EVEN;
    forced_only = 1'b1;
    foreach (live[i]) probe(key_for(live[i].c, live[i].iface, live[i].prefix));
    wait_probes();
    forced_only = 1'b0;

    // Covering /20 prefixes make Bloom false positives of the filled class visible as punts
    for (int n = 0; n < 40; n++) void'(send(insert_word(2, 10'(random_below(1024)), random64())));
    settle();

    // Keys on every entry of a relocation path while it moves, and on each victim once deleted
    $display("fill: relocation paths under lookup");
    key_hit_percent = 80;
    key_ipv6_percent = 90;
    for (int moves = 1; moves <= 4; moves++) begin
      for (int round = 0; round < 2; round++) begin
        relocation_watch(moves, round == 0 ? KEYS_EVEN : KEYS_GROUPED, watched);
        if (watched) paths[moves]++;
      end
    end

    // Relocations next to a second update in flight, with grouped idle slots
    $display("fill: relocations with a second update in flight");
    key_mode = KEYS_GROUPED;
    key_hit_percent = 80;
    key_ipv6_percent = 90;
    repeat (300) begin
      item = live[random_below(live.size())];
      if (item.c == FILL_CLASS) begin
        live_remove(item.c, item.iface, item.prefix);
        void'(send(delete_word(item.c, item.iface, item.prefix)));
      end
    end
    settle();

    // Paths of two moves need a free entry in a half-0 word, which only deletes leave
    for (int moves = 1; moves <= 4; moves++) begin
      if (paths[moves] > 0) continue;
      for (int round = 0; round < 2; round++) begin
        relocation_watch(moves, round == 0 ? KEYS_GROUPED : KEYS_EVEN, watched);
        if (watched) paths[moves]++;
      end
    end
    $display("fill: relocation paths watched by length 1 to 4: %0d %0d %0d %0d, %0d deleted victims looked up",
             paths[1], paths[2], paths[3], paths[4], victims_watched);
    if (paths[1] == 0 || paths[2] + paths[3] + paths[4] == 0) fail("no relocation path of one move or of more found to watch");
    key_mode = KEYS_GROUPED;

    found = 0;
    for (int trial = 0; trial < 2000 && found < 30; trial++) begin
      prefix = random64();
      iface = 10'(random_below(1024));
      o = model.preview(insert_word(FILL_CLASS, iface, prefix));
      if (o.status[6:0] != STATUS_DONE || o.moves == 0) continue;
      found++;
      w0 = word_of(FILL_CLASS, iface, prefix, 0);
      victim = sav_model::is_occupied(model.entry[0][w0][0]) ? model.entry[0][w0][0] : model.entry[0][w0][1];
      void'(send(insert_word(FILL_CLASS, iface, prefix)));
      void'(send(delete_word(int'(victim[61:58]), victim[57:48], victim[47:0])));
      void'(send(insert_word(int'(victim[61:58]), victim[57:48], victim[47:0])));
      void'(send(delete_word(FILL_CLASS, iface, prefix)));
      void'(send(insert_word(FILL_CLASS, iface, prefix)));
      focus.delete();
      focus.push_back(key_for(FILL_CLASS, iface, prefix));
      focus.push_back(key_for(int'(victim[61:58]), victim[57:48], victim[47:0]));
      focus_percent = 40;
      settle();
    end
    focus_percent = 0;
    $display("fill: %0d relocating inserts tried next to other updates; longest path %0d", found, model.longest_path);
    if (found < 10) fail("fewer than ten relocating inserts found");

    // Churn near the limit: refusals, duplicates and absent deletes
    $display("fill: churn near the limit");
    kept = 0;
    repeat (600) begin
      case (random_below(4))
        0: begin
          item = live[random_below(live.size())];
          void'(send(insert_word(item.c, item.iface, with_noise(item.c, item.prefix))));
        end
        1: void'(send(delete_word(FILL_CLASS, 10'(random_below(1024)), random64())));
        default: queue_update(3700, FILL_CLASS);
      endcase
      if (tx_queue.size() > 12) settle();
    end
    settle();
    key_mode = KEYS_NONE;
    read_register(ADDRESS_TABLE_ENTRIES, entries_read);
    $display("fill: %0d entries held at the end", entries_read);

    // Load the same prefixes after a core reset, where an entry that the clear missed would answer duplicate
    held = live;
    $display("fill: core reset and reload of %0d prefixes", held.size());
    key_mode = KEYS_EVEN;
    @(posedge clk);
    #0.17;
    pulse_reset(1'b1, 1'b0);
    core_cycles(CLEAR_CYCLES + 20);
    wait_ring_ready();
    configure_class(FILL_CLASS, 1'b1, 48);
    configure_class(2, 1'b1, 20);
    enable_groups(32'hFFFF_FFFF);
    settle();
    key_mode = KEYS_NONE;
    foreach (held[i]) begin
      while (tx_queue.size() >= 8) @(posedge ring_clk);
      void'(send(insert_word(held[i].c, held[i].iface, held[i].prefix)));
    end
    settle();
    read_register(ADDRESS_TABLE_ENTRIES, entries_read);
    $display("fill: %0d entries held after the reload", entries_read);
    if (model.table_entries < held.size() * 9 / 10) begin
      fail($sformatf("reload refused too often: %0d of %0d held", model.table_entries, held.size()));
    end
  endtask


  // ------------------------------------------------------------------
  // Lookups against updates on the same prefix

  task automatic test_ordering();
    bit [9:0] iface;
    bit [9:0] quiet_iface;
    bit [47:0] covering;
    bit [47:0] prefix;
    bit [47:0] spare;
    key_t deep_key;
    key_t near_key;
    key_t idle_key;
    key_t spare_key;
    key_mode_t modes [3] = '{KEYS_EVEN, KEYS_GROUPED, KEYS_RANDOM};

    configure_class(2, 1'b1, 32);
    configure_class(7, 1'b1, 48);
    configure_class(9, 1'b1, 40);
    enable_groups(32'hFFFF_FFFF);
    settle();

    iface = 10'(random_below(512));
    quiet_iface = 10'(512 + random_below(512));
    covering = random_prefix(2);
    prefix = covering | (random64() & 48'h0000_0000_FFFF);
    spare = random_prefix(9);
    insert_now(2, iface, covering);
    insert_now(9, iface, spare);
    deep_key = key_for(7, iface, prefix);
    near_key = deep_key;
    near_key.address[95] = ~near_key.address[95];
    idle_key.address = {random64(), random64()};
    idle_key.ipv6 = 1'b1;
    idle_key.iface = quiet_iface;
    spare_key = key_for(9, iface, spare);
    focus.delete();
    focus.push_back(deep_key);
    focus.push_back(near_key);
    focus.push_back(idle_key);
    focus.push_back(spare_key);
    focus_percent = 75;
    key_density = 85;

    foreach (modes[m]) begin
      key_mode = modes[m];
      $display("ordering: %s keys", m == 0 ? "evenly idle" : (m == 1 ? "group idle" : "random"));
      for (int trial = 0; trial < 6; trial++) begin

        // Insert and delete a /48 under a held /32: every whole state passes, a torn one punts
        core_cycles(random_below(40));
        insert_now(7, iface, prefix);
        expect_model(deep_key, VERDICT_PASS, "deep_key after insert");
        core_cycles(random_below(40));
        delete_now(7, iface, prefix);

        // Delete and insert the /32: the verdict turns from pass to drop and back
        core_cycles(random_below(40));
        delete_now(2, iface, covering);
        expect_model(deep_key, VERDICT_DROP, "deep_key without covering");
        core_cycles(random_below(40));
        insert_now(2, iface, covering);

        // Enable bit of an interface that holds nothing
        core_cycles(random_below(40));
        expect_status(write_word(10'(quiet_iface >> 5), ~(32'h1 << quiet_iface[4:0])), STATUS_DONE, "disable");
        expect_model(idle_key, VERDICT_PASS, "disabled interface");
        core_cycles(random_below(40));
        expect_status(write_word(10'(quiet_iface >> 5), 32'hFFFF_FFFF), STATUS_DONE, "enable");
        expect_model(idle_key, VERDICT_DROP, "enabled interface");

        // Requests on one prefix back to back
        core_cycles(random_below(40));
        for (int n = 0; n < 3; n++) begin
          void'(send(insert_word(7, iface, with_noise(7, prefix))));
          void'(send(delete_word(7, iface, with_noise(7, prefix))));
        end
        void'(send(delete_word(2, iface, covering)));
        void'(send(insert_word(2, iface, covering)));
        void'(send(read_word(ADDRESS_PASS_COUNT)));
        void'(send(read_word(ADDRESS_DROP_COUNT)));
        void'(send(read_word(ADDRESS_PUNT_COUNT)));
        void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'd7)));
        settle();

        // Reconfigure an emptied class between its inserts
        delete_now(9, iface, spare);
        expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd9, {23'h0, 1'b1, 2'b0, 6'(40 + 4 * (trial % 2))}), STATUS_DONE, "class 9");
        spare = random_prefix(9);
        spare_key = key_for(9, iface, spare);
        focus[3] = spare_key;
        void'(send(insert_word(9, iface, spare)));
        void'(send(write_word(ADDRESS_CLASS_CONFIG + 10'd9, {23'h0, 1'b1, 2'b0, 6'd36})));
        settle();
      end
    end
    focus_percent = 0;
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Let the word on the ring be taken and drop the words behind it
  task automatic quiet_ring();
    int waited;
    tx_queue.delete();
    waited = 0;
    while (offer_active && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (offer_active) fail("offered word not taken before the reset");
  endtask

  // Wait for a ticket's take, clear of the ring edge
  task automatic wait_taken(int ticket);
    int waited;
    waited = 0;
    while (!taken_at.exists(ticket) && waited < 20000) begin
      @(posedge ring_clk);
      #0.01;
      waited++;
    end
    if (!taken_at.exists(ticket)) begin
      fail("request never taken");
      finish_bench();
    end
  endtask

  // Reset one or both domains for the minimum time, with a word offered while in reset
  task automatic reset_with_word(bit core, bit ring, real width = RESET_NS);
    realtime asserted;
    int ticket;
    bit [63:0] word;
    asserted = $realtime;
    if (core) begin
      rst_n = 1'b0;
      core_assert_time = asserted;
    end
    if (ring) ring_rst_n = 1'b0;
    ring_cycles(DOOM_EDGES + 1);
    ticket = send(read_word(ring ? ADDRESS_SENSOR_CONTROL : ADDRESS_IFACE_ENABLE));
    #(asserted + width - $realtime);
    if (core) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    ready_mode = READY_ALWAYS;

    // Give idle slots again once the first keys after the reset are in, so that an update in flight can finish
    if (key_mode == KEYS_FULL) begin
      fork
        begin
          core_cycles(8);
          key_mode = KEYS_EVEN;
        end
      join_none
    end
    if (ring && !core) resolve_ring_reset();
    wait_response(ticket, word);
  endtask

  // Read back registers that a reset must have cleared or kept
  task automatic read_reset_values();
    void'(send(read_word(ADDRESS_TABLE_ENTRIES)));
    void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'(random_below(CLASSES)))));
    void'(send(read_word(ADDRESS_CLASS_CONFIG + 10'(random_below(CLASSES)))));
    void'(send(read_word(10'(random_below(32)))));
    void'(send(read_word(ADDRESS_TEST_CONTROL)));
    void'(send(read_word(ADDRESS_STATUS)));
    void'(send(read_word(ADDRESS_PASS_COUNT)));
    void'(send(read_word(ADDRESS_DROP_COUNT)));
    void'(send(read_word(ADDRESS_PUNT_COUNT)));
    void'(send(read_word(ADDRESS_SENSOR_CONTROL)));
    void'(send(read_word(ADDRESS_SENSOR_STATUS)));
  endtask

  task automatic traffic_reset(int kind);
    bit core;
    bit ring;
    core = kind != 1;
    ring = kind != 0;

    // Leave state behind that each reset must clear or keep
    void'(send(write_word(ADDRESS_SENSOR_CONTROL, {29'h0, 2'(random_below(4)), 1'b1})));
    key_mode = KEYS_FULL;
    keep_busy(8, 60, 10 + random_below(40));
    tx_queue.delete();
    void'(send(write_word(ADDRESS_TEST_CONTROL, 32'h1)));
    while (tx_queue.size() > 0) @(posedge ring_clk);
    quiet_ring();
    @(posedge clk);
    #(random_below(5) * core_period + 0.13);
    $display("resets: %s reset in mid-traffic at %0.1f ns", core ? (ring ? "both" : "core") : "ring", $realtime);
    fork
      begin
        #(RESET_NS / 2.0);
        set_over_temp(~thermal_sensor_env::over_temp);
      end
    join_none
    reset_with_word(core, ring);
    read_reset_values();
    settle();
    key_mode = KEYS_EVEN;
    if (core) standard_setup(60);
    keep_busy(8, 60, 20);
    void'(send(write_word(ADDRESS_TEST_CONTROL, 32'h0)));
    settle();
  endtask

  // Reset in every core cycle of one request's passage through the block
  task automatic sweep_transfer(int kind, int span);
    bit core;
    bit ring;
    int ticket;
    bit [63:0] word;
    bit [63:0] probe_word;
    live_t item;
    realtime start;
    core = kind != 1;
    ring = kind != 0;
    $display("resets: %s reset at each of %0d cycles of a request", core ? (ring ? "both" : "core") : "ring", span);
    key_mode = KEYS_RANDOM;
    key_density = 60;
    for (int d = 0; d < span; d++) begin
      if (live.size() > 0 && d % 2 == 1) begin
        item = live[random_below(live.size())];
        probe_word = delete_word(item.c, item.iface, item.prefix);
      end else begin
        probe_word = insert_word(5, 10'(random_below(1024)), random_prefix(5));
      end
      if (d % 5 == 4) probe_word = write_word(10'(random_below(32)), 32'(random64()));
      ticket = send(probe_word);
      wait_taken(ticket);
      start = taken_at[ticket];
      #(start + d * core_period + 0.09 - $realtime);
      if (d % 7 == 3) ready_mode = READY_NEVER;
      reset_with_word(core, ring);
      ready_mode = READY_ALWAYS;
      if (core) begin
        configure_class(5, 1'b0, 24);
        enable_groups(32'hFFFF_FFFF);
        repeat (4) void'(send(insert_word(5, 10'(random_below(1024)), random_prefix(5))));
      end
      settle();
    end
  endtask

  // Class settings, counters and entries from before a core reset must all be gone after it
  task automatic core_reset_leftovers();
    bit [9:0] iface;
    bit [47:0] kept [CLASSES];
    bit [9:0] class_iface [CLASSES];
    int shortest;
    key_t k;

    key_mode = KEYS_EVEN;
    iface = 10'(random_below(1024));
    for (int c = 0; c < CLASSES; c++) begin
      kept[c] = random_prefix(c);
      void'(send(insert_word(c, iface, kept[c])));
    end
    settle();
    @(posedge clk);
    #0.17;
    pulse_reset(1'b1, 1'b0);
    core_cycles(CLEAR_CYCLES + 20);
    wait_ring_ready();

    // Every class is IPv4 of length 0 again, so one entry passes every IPv4 key of its interface
    enable_groups(32'hFFFF_FFFF);
    for (int c = 0; c < CLASSES; c++) begin
      class_iface[c] = 10'(64 * c + random_below(64));
      void'(send(insert_word(c, class_iface[c], random64())));
    end
    settle();
    for (int c = 0; c < CLASSES; c++) begin
      k.address = {random64(), random64()};
      k.iface = class_iface[c];
      k.ipv6 = 1'b0;
      expect_model(k, VERDICT_PASS, $sformatf("IPv4 key on class %0d after the reset", c));
      probe(k, 2);
      k.ipv6 = 1'b1;
      expect_model(k, VERDICT_DROP, $sformatf("IPv6 key on class %0d after the reset", c));
      probe(k);
    end
    wait_probes();
    for (int c = 0; c < CLASSES; c++) void'(send(delete_word(c, class_iface[c], '0)));
    settle();

    // With the classes as before, each kept prefix sits only in the shortest class of its family
    configure_standard();
    settle();
    for (int c = 0; c < CLASSES; c++) begin
      shortest = c < FIRST_IPV6_CLASS ? 0 : FIRST_IPV6_CLASS;
      if (c != shortest) void'(send(insert_word(shortest, iface, kept[c])));
    end
    settle();
    for (int c = 0; c < CLASSES; c++) begin
      if (c == 0 || c == FIRST_IPV6_CLASS) continue;
      k = key_for(c, iface, kept[c]);
      expect_model(k, VERDICT_PASS, $sformatf("class %0d prefix in the shortest class after the reset", c));
      probe(k, 2);
    end
    wait_probes();

    // The kept prefixes are new entries again
    for (int c = 0; c < CLASSES; c++) void'(send(insert_word(c, iface, kept[c])));
    settle();
    for (int c = 0; c < CLASSES; c++) probe_prefix(c, iface, kept[c], VERDICT_PASS, "kept prefix loaded again", 1);
    wait_probes();
  endtask

  task automatic test_resets();
    int ticket;
    bit [63:0] word;
    int span;

    key_mode = KEYS_EVEN;
    standard_setup(150);

    // Each reset alone in mid-traffic, then both together
    for (int round = 0; round < 6; round++) traffic_reset(round % 3);

    $display("resets: state left from before a core reset");
    core_reset_leftovers();

    // Overlapping resets of different lengths
    $display("resets: overlapping core and ring resets");
    key_mode = KEYS_FULL;
    keep_busy(8, 60, 20);
    quiet_ring();
    rst_n = 1'b0;
    core_assert_time = $realtime;
    #13.17;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #21.3;
    ring_rst_n = 1'b1;
    core_cycles(8);
    key_mode = KEYS_EVEN;
    wait_ring_ready();
    standard_setup(40);

    // Round trip of one request, to set the sweep's span
    key_mode = KEYS_RANDOM;
    key_density = 60;
    ticket = send(insert_word(5, 10'(random_below(1024)), random_prefix(5)));
    wait_response(ticket, word);
    span = int'((answered_at[ticket] - taken_at[ticket]) / core_period) + 10;
    $display("resets: one insert takes %0d core cycles from take to answer", span - 10);

    sweep_transfer(1, span);
    sweep_transfer(0, span);
    sweep_transfer(2, span);
    $display("resets: ring_in_ready returned at most %0d ring cycles after the resets ended", longest_recovery);
  endtask

  // Fill a half-0 word with prefixes of class c
  task automatic fill_first_half(int c, bit [9:0] iface, bit [9:0] word, bit [47:0] avoid);
    bit [47:0] filler;
    while (sav_model::is_free(model.entry[0][word][0]) || sav_model::is_free(model.entry[0][word][1])) begin
      filler = prefix_on_word(c, iface, 0, word, avoid);
      insert_now(c, iface, filler);
    end
  endtask

  // Put a new prefix into the given half-1 word by filling its half-0 word first
  task automatic place_in_second_half(int c, bit [9:0] iface, bit [9:0] word, bit [47:0] avoid);
    bit [47:0] prefix;
    prefix = prefix_on_word(c, iface, 1, word, avoid);
    fill_first_half(c, iface, word_of(c, iface, prefix, 0), prefix);
    insert_now(c, iface, prefix);
    if (!model.holds(c, iface, prefix) || !sav_model::is_occupied(model.entry[1][word][0])) fail("bench: half-1 placement");
  endtask

  // Delete every entry of one class
  task automatic empty_class(int c);
    bit [63:0] e;
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int n = 0; n < 2; n++) begin
          e = model.entry[h][w][n];
          if (sav_model::is_occupied(e) && int'(e[61:58]) == c) void'(send(delete_word(c, e[57:48], e[47:0])));
        end
      end
    end
    settle();
  endtask

  // ------------------------------------------------------------------
  // Hazards of the update engine

  task automatic hazard_adjacent_idle(key_mode_t mode);
    bit [9:0] iface;
    bit [47:0] held;
    bit [47:0] absent;
    key_t held_key;
    key_mode = mode;
    iface = 10'(random_below(1024));
    held = random_prefix(3);
    insert_now(3, iface, held);
    held_key = key_for(3, iface, held);
    focus.delete();
    focus.push_back(held_key);
    focus_percent = 30;

    // Absent deletes on the held prefix's counters and a duplicate insert, back to back
    for (int j = 0; j < BANKS; j++) begin
      absent = prefix_on_counter(3, iface, j, model.counter_index(3, j, iface, held), held);
      void'(send(delete_word(3, iface, absent)));
    end
    absent = prefix_on_counter_word(3, iface, 1, model.counter_index(3, 1, iface, held), held);
    void'(send(delete_word(3, iface, absent)));
    void'(send(insert_word(3, iface, with_noise(3, held))));
    void'(send(insert_word(3, iface, held)));
    void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'd3)));
    settle();
    probe_prefix(3, iface, held, VERDICT_PASS, "held prefix after absent deletes", 6);
    wait_probes();

    // With its /24 gone the covering /12 must pass; a counter raised by the duplicate would punt
    insert_now(1, iface, held);
    delete_now(3, iface, held);
    probe_prefix(3, iface, held, VERDICT_PASS, "covering prefix after delete", 6);
    wait_probes();
    delete_now(1, iface, held);
    probe_prefix(3, iface, held, VERDICT_DROP, "no prefix", 3);
    wait_probes();
    focus_percent = 0;
  endtask

  task automatic hazard_read_back(key_mode_t mode);
    bit [9:0] iface;
    bit [47:0] first;
    bit [47:0] second;
    bit [47:0] third;
    key_mode = mode;
    iface = 10'(random_below(1024));
    first = random_prefix(3);
    second = prefix_on_counter(3, iface, 0, model.counter_index(3, 0, iface, first), first);
    third = prefix_on_word(3, iface, 0, word_of(3, iface, first, 0), first);
    void'(send(insert_word(3, iface, first)));
    void'(send(insert_word(3, iface, second)));
    void'(send(insert_word(3, iface, third)));
    void'(send(delete_word(3, iface, first)));
    void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'd3)));
    void'(send(read_word(ADDRESS_TABLE_ENTRIES)));
    settle();
    probe_prefix(3, iface, first, VERDICT_DROP, "deleted first", 3);
    probe_prefix(3, iface, second, VERDICT_PASS, "second on the shared counter", 3);
    probe_prefix(3, iface, third, VERDICT_PASS, "third in the shared word", 3);
    wait_probes();
    delete_now(3, iface, second);
    probe_prefix(3, iface, second, VERDICT_DROP, "deleted second", 3);
    probe_prefix(3, iface, third, VERDICT_PASS, "third alone", 3);
    wait_probes();
    insert_now(3, iface, first);
    probe_prefix(3, iface, first, VERDICT_PASS, "first again", 3);
    wait_probes();
    delete_now(3, iface, first);
    delete_now(3, iface, third);
    delete_now(3, iface, third, STATUS_ABSENT);
  endtask

  task automatic hazard_core_reset();
    bit [9:0] iface;
    bit [47:0] held;
    key_t held_key;
    key_t other_key;
    bit [31:0] value;
    iface = 10'(random_below(1024));
    held = random_prefix(3);
    insert_now(3, iface, held);
    expect_status(write_word(ADDRESS_TEST_CONTROL, 32'h1), STATUS_DONE, "arm parity error before reset");
    held_key = key_for(3, iface, held);
    other_key = held_key;
    other_key.address[31:8] = ~other_key.address[31:8];
    expect_model(other_key, VERDICT_DROP, "unknown source before reset");
    focus.delete();
    focus.push_back(held_key);
    focus.push_back(other_key);
    focus_percent = 60;
    key_mode = KEYS_FULL;
    core_cycles(40);
    @(posedge clk);
    #0.17;
    pulse_reset(1'b1, 1'b0);
    core_cycles(3);
    expect_model(other_key, VERDICT_PASS, "unknown source after reset");
    core_cycles(CLEAR_CYCLES + 40);
    key_mode = KEYS_EVEN;
    wait_ring_ready();
    read_register(10'(iface >> 5), value);
    read_register(ADDRESS_CLASS_CONFIG + 10'd3, value);
    read_register(ADDRESS_CLASS_ENTRIES + 10'd3, value);
    read_register(ADDRESS_TABLE_ENTRIES, value);
    read_register(ADDRESS_TEST_CONTROL, value);
    read_register(ADDRESS_STATUS, value);

    // Enabled again with nothing loaded, every key of the interface is dropped
    expect_status(write_word(10'(iface >> 5), 32'hFFFF_FFFF), STATUS_DONE, "enable after reset");
    probe(other_key, 3);
    probe(held_key, 3);
    wait_probes();
    expect_model(held_key, VERDICT_DROP, "held key after reset");
    configure_class(3, 1'b0, 24);
    settle();
    probe(held_key, 3);
    wait_probes();
    insert_now(3, iface, held);
    probe(held_key, 3);
    wait_probes();
    expect_model(held_key, VERDICT_PASS, "held key after reload");
    delete_now(3, iface, held);
    focus_percent = 0;
  endtask

  task automatic hazard_busy_class();
    bit [9:0] iface;
    bit [47:0] held;
    bit [31:0] value;
    iface = 10'(random_below(1024));
    held = random_prefix(5);
    insert_now(5, iface, held);
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0010), STATUS_CLASS_BUSY, "reconfigure a held class");
    read_register(ADDRESS_CLASS_CONFIG + 10'd5, value);
    probe_prefix(5, iface, held, VERDICT_PASS, "held after a refused write", 3);
    wait_probes();
    delete_now(5, iface, held);
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0010), STATUS_DONE, "reconfigure the emptied class");
    read_register(ADDRESS_CLASS_CONFIG + 10'd5, value);
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0019), STATUS_BAD_REQUEST, "IPv4 length 25");
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0131), STATUS_BAD_REQUEST, "IPv6 length 49");
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0130), STATUS_DONE, "IPv6 length 48");
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0018), STATUS_DONE, "IPv4 length 24");

    // A class write queued right behind an insert into that class, and behind the delete that empties it
    held = random_prefix(5);
    void'(send(insert_word(5, iface, held)));
    void'(send(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0014)));
    void'(send(delete_word(5, iface, held)));
    void'(send(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0014)));
    void'(send(insert_word(5, iface, held)));
    void'(send(read_word(ADDRESS_CLASS_CONFIG + 10'd5)));
    settle();
    probe_prefix(5, iface, held, VERDICT_PASS, "insert under the new length", 3);
    wait_probes();
    delete_now(5, iface, held);
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'd5, 32'h0000_0018), STATUS_DONE, "class 5 back to /24");
  endtask

  task automatic hazard_parity();
    bit [9:0] iface;
    bit [47:0] damaged;
    bit [47:0] neighbour;
    bit [47:0] crowd;
    bit [47:0] filler;
    bit [9:0] w0;
    bit [9:0] w1;
    bit [31:0] value;
    iface = 10'(random_below(1024));
    damaged = random_prefix(4);
    neighbour = random_prefix(4);
    insert_now(4, iface, neighbour);

    // The write applies to the first insert that takes effect, not to a duplicate
    expect_status(write_word(ADDRESS_TEST_CONTROL, 32'h1), STATUS_DONE, "arm parity error");
    read_register(ADDRESS_TEST_CONTROL, value);
    insert_now(4, iface, neighbour, STATUS_DUPLICATE);
    read_register(ADDRESS_TEST_CONTROL, value);
    insert_now(4, iface, damaged);
    read_register(ADDRESS_TEST_CONTROL, value);
    probe_prefix(4, iface, damaged, VERDICT_PUNT, "damaged entry", 4);
    wait_probes();
    read_register(ADDRESS_STATUS, value);
    if (!value[1]) fail("STATUS bit 1 clear after a damaged entry was punted");

    // A second insert of the prefix lands beside the damaged entry, never on it
    insert_now(4, iface, damaged);
    probe_prefix(4, iface, damaged, VERDICT_PASS, "good copy beside the damaged one", 3);
    wait_probes();
    delete_now(4, iface, damaged);
    probe_prefix(4, iface, damaged, VERDICT_PUNT, "damaged entry left alone", 3);
    wait_probes();
    delete_now(4, iface, damaged, STATUS_ABSENT);
    read_register(ADDRESS_CLASS_ENTRIES + 10'd4, value);

    // Crowd the damaged word so that a later insert must relocate around it
    w0 = word_of(4, iface, damaged, 0);
    filler = prefix_on_word(4, iface, 0, w0, damaged);
    insert_now(4, iface, filler);
    crowd = prefix_on_word(4, iface, 0, w0, damaged);
    w1 = word_of(4, iface, crowd, 1);
    repeat (2) place_in_second_half(4, iface, w1, crowd);
    if (model.preview(insert_word(4, iface, crowd)).moves == 0) fail("parity scenario: no relocation");
    insert_now(4, iface, crowd);
    probe_prefix(4, iface, crowd, VERDICT_PASS, "relocated around damage", 3);
    probe_prefix(4, iface, filler, VERDICT_PASS, "moved from beside the damage", 3);
    probe_prefix(4, iface, damaged, VERDICT_PUNT, "damaged entry still punts", 3);
    wait_probes();
    read_register(ADDRESS_STATUS, value);
    if (!value[1]) fail("STATUS bit 1 clear after an update met a damaged entry");
  endtask

  task automatic hazard_sensor();
    bit [9:0] iface;
    bit [47:0] prefix;
    iface = 10'(random_below(1024));
    $display("hazards: sensor requests between updates (R9)");
    key_mode = KEYS_FULL;
    void'(send(write_word(ADDRESS_SENSOR_CONTROL, 32'h3)));
    prefix = random_prefix(3);
    void'(send(insert_word(3, iface, prefix)));
    void'(send(read_word(ADDRESS_SENSOR_STATUS)));
    void'(send(read_word(ADDRESS_SENSOR_CONTROL)));
    ring_cycles(30);
    if (core_expect.size() == 0) fail("insert finished with no idle slot");
    if (ring_expect.size() != 0) fail("sensor requests waited behind an insert");
    key_mode = KEYS_EVEN;
    for (int n = 0; n < 12; n++) begin
      void'(send(write_word(ADDRESS_SENSOR_CONTROL, {29'h0, 2'(n), 1'b1})));
      void'(send(delete_word(3, iface, prefix)));
      set_sensor_code(n % 4, 12'(random64()));
      void'(send(read_word(ADDRESS_SENSOR_STATUS)));
      void'(send(insert_word(3, iface, prefix)));
      void'(send(read_word(ADDRESS_SENSOR_CONTROL)));
      if (n % 3 == 0) set_over_temp(~thermal_sensor_env::over_temp);
      ring_cycles(40);
      void'(send(read_word(ADDRESS_SENSOR_STATUS)));
      void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'd3)));
      settle();
    end
    delete_now(3, iface, prefix);
    void'(send(write_word(ADDRESS_SENSOR_CONTROL, 32'h0)));
    settle();
    if (sensor_codes_checked < 8) fail($sformatf("only %0d sensor codes checked", sensor_codes_checked));
  endtask

  task automatic hazard_conflicts(key_mode_t mode);
    bit [9:0] iface;
    bit [47:0] base;
    bit [47:0] same_counter;
    bit [47:0] same_word;
    bit [47:0] same_entry_word;
    key_mode = mode;
    iface = 10'(random_below(1024));
    base = random_prefix(8);
    same_counter = prefix_on_counter(8, iface, 2, model.counter_index(8, 2, iface, base), base);
    same_word = prefix_on_counter_word(8, iface, 0, model.counter_index(8, 0, iface, base), base);
    same_entry_word = prefix_on_word(8, iface, 0, word_of(8, iface, base, 0), base);
    focus.delete();
    focus.push_back(key_for(8, iface, base));
    focus.push_back(key_for(8, iface, same_counter));
    focus.push_back(key_for(8, iface, same_word));
    focus.push_back(key_for(8, iface, same_entry_word));
    focus_percent = 50;
    for (int round = 0; round < 3; round++) begin
      void'(send(insert_word(8, iface, base)));
      void'(send(insert_word(8, iface, same_counter)));
      void'(send(insert_word(8, iface, same_word)));
      void'(send(insert_word(8, iface, same_entry_word)));
      void'(send(delete_word(8, iface, base)));
      void'(send(insert_word(8, iface, base)));
      void'(send(delete_word(8, iface, same_counter)));
      void'(send(delete_word(8, iface, same_entry_word)));
      void'(send(insert_word(8, iface, same_entry_word)));
      void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'd8)));
      void'(send(delete_word(8, iface, base)));
      void'(send(delete_word(8, iface, same_word)));
      void'(send(delete_word(8, iface, same_entry_word)));
      void'(send(delete_word(8, iface, same_counter)));
      void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'd8)));
      settle();
      probe_prefix(8, iface, base, VERDICT_DROP, "conflict set emptied", 2);
      probe_prefix(8, iface, same_counter, VERDICT_DROP, "conflict set emptied", 2);
      wait_probes();
    end
    focus_percent = 0;
  endtask

  // Relocate one entry and touch it while the move may be in flight
  task automatic hazard_relocation(key_mode_t mode);
    bit [9:0] iface;
    bit [47:0] target;
    bit [47:0] first;
    bit [47:0] second;
    bit [9:0] w0;
    bit [9:0] w1;
    outcome_t o;
    key_mode = mode;
    iface = 10'(random_below(1024));
    target = random_prefix(10);
    w0 = word_of(10, iface, target, 0);
    w1 = word_of(10, iface, target, 1);
    do first = prefix_on_word(10, iface, 0, w0, target); while (word_of(10, iface, first, 1) == w1);
    insert_now(10, iface, first);
    second = prefix_on_word(10, iface, 0, w0, target);
    insert_now(10, iface, second);
    repeat (2) place_in_second_half(10, iface, w1, target);
    o = model.preview(insert_word(10, iface, target));
    if (o.moves != 1) fail($sformatf("relocation scenario: %0d moves", o.moves));
    focus.delete();
    focus.push_back(key_for(10, iface, target));
    focus.push_back(key_for(10, iface, first));
    focus.push_back(key_for(10, iface, second));
    focus_percent = 60;
    void'(send(insert_word(10, iface, target)));
    void'(send(delete_word(10, iface, first)));
    void'(send(insert_word(10, iface, first)));
    void'(send(delete_word(10, iface, target)));
    void'(send(insert_word(10, iface, target)));
    void'(send(delete_word(10, iface, second)));
    void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'd10)));
    settle();
    probe_prefix(10, iface, target, VERDICT_PASS, "relocated target", 3);
    probe_prefix(10, iface, first, VERDICT_PASS, "moved first", 3);
    wait_probes();
    focus_percent = 0;
    empty_class(10);
  endtask

  // Two updates back to back whose tags share the table word of one half only, in two classes so that
  // no counter word is shared either. Half-1 placement needs both half-0 words filled first.
  task automatic hazard_shared_table_word(key_mode_t mode, int half);
    int classes [2] = '{13, 14};
    bit [9:0] iface;
    bit [9:0] shared;
    bit [9:0] own [2];
    bit [47:0] prefix [2];
    bit [47:0] filler [$];
    bit ok;

    iface = 10'(random_below(1024));
    do begin
      shared = 10'(random64());
      own[0] = 10'(random64());
      own[1] = 10'(random64());
      ok = own[0] != own[1] && word_empty(half, shared) && word_empty(1 - half, own[0]) && word_empty(1 - half, own[1]);
    end while (!ok);
    for (int n = 0; n < 2; n++) begin
      if (half == 0) prefix[n] = prefix_on_words(classes[n], iface, shared, own[n]);
      else prefix[n] = prefix_on_words(classes[n], iface, own[n], shared);
    end

    // Fill the half-0 words of the pair
    if (half == 1) begin
      for (int n = 0; n < 2; n++) begin
        repeat (2) begin
          filler.push_back(prefix_on_word(classes[0], iface, 0, own[n], prefix[0]));
          void'(send(insert_word(classes[0], iface, filler[filler.size()-1])));
        end
      end
    end
    settle();

    focus.delete();
    for (int n = 0; n < 2; n++) focus.push_back(key_for(classes[n], iface, prefix[n]));
    focus_percent = 40;
    for (int round = 0; round < 2; round++) begin
      key_mode = mode;
      for (int n = 0; n < 2; n++) void'(send(insert_word(classes[n], iface, with_noise(classes[n], prefix[n]))));
      settle();
      key_mode = KEYS_EVEN;
      for (int n = 0; n < 2; n++) probe_prefix(classes[n], iface, prefix[n], VERDICT_PASS, "pair on one table word", 2);
      wait_probes();
      key_mode = mode;
      for (int n = 0; n < 2; n++) void'(send(delete_word(classes[round ^ n], iface, prefix[round ^ n])));
      void'(send(insert_word(classes[round], iface, prefix[round])));
      settle();
      key_mode = KEYS_EVEN;
      probe_prefix(classes[round], iface, prefix[round], VERDICT_PASS, "pair member inserted again", 2);
      probe_prefix(classes[1 - round], iface, prefix[1 - round], VERDICT_DROP, "pair member deleted", 2);
      wait_probes();
      delete_now(classes[round], iface, prefix[round]);
    end
    focus_percent = 0;
    foreach (filler[i]) void'(send(delete_word(classes[0], iface, filler[i])));
    settle();
  endtask

  // Relocation along exactly four moves. The path words P0 to P4 alternate between the halves and each
  // holds its victim in the entry that the walk picks. With P4 full the insert is refused after step 4,
  // and with one entry of P4 freed it takes four moves.
  task automatic hazard_four_moves(key_mode_t mode);
    int c;
    bit [9:0] iface;
    bit [47:0] target;
    bit [9:0] path [5];
    bit [9:0] second;
    bit [47:0] victim [5];
    bit [47:0] leaving;
    bit [47:0] held [$];
    outcome_t o;
    bit ok;

    c = 13;
    iface = 10'(random_below(1024));
    do begin
      target = random_prefix(c);
      path[0] = word_of(c, iface, target, 0);
      second = word_of(c, iface, target, 1);
      for (int s = 1; s <= 4; s++) path[s] = 10'(random64());
      ok = word_empty(0, path[0]) && word_empty(1, second);
      for (int s = 1; s <= 4; s++) ok &= word_empty(s % 2, path[s]);
      ok &= path[1] != second && path[3] != second && path[1] != path[3];
      ok &= path[2] != path[0] && path[4] != path[0] && path[4] != path[2];
    end while (!ok || model.holds(c, iface, target));

    // Fill P0 and P2 with their victims in entry 0
    victim[1] = prefix_on_words(c, iface, path[0], path[1]);
    held.push_back(victim[1]);
    held.push_back(prefix_on_word(c, iface, 0, path[0], victim[1]));
    victim[3] = prefix_on_words(c, iface, path[2], path[3]);
    held.push_back(victim[3]);
    held.push_back(prefix_on_word(c, iface, 0, path[2], victim[3]));
    foreach (held[i]) void'(send(insert_word(c, iface, held[i])));
    settle();

    // Fill P1 and P3 with their victims in entry 1, with P4 full while its victim goes in
    held.push_back(prefix_on_words(c, iface, path[0], path[1]));
    victim[2] = prefix_on_words(c, iface, path[2], path[1]);
    held.push_back(victim[2]);
    leaving = prefix_on_word(c, iface, 0, path[4], '0);
    held.push_back(prefix_on_word(c, iface, 0, path[4], leaving));
    held.push_back(prefix_on_words(c, iface, path[2], path[3]));
    victim[4] = prefix_on_words(c, iface, path[4], path[3]);
    held.push_back(victim[4]);
    for (int n = 4; n < held.size(); n++) begin
      void'(send(insert_word(c, iface, held[n])));
      if (n == 5) void'(send(insert_word(c, iface, leaving)));
    end

    // Fill the target's half-1 word
    repeat (2) begin
      held.push_back(prefix_on_words(c, iface, path[0], second));
      void'(send(insert_word(c, iface, held[held.size()-1])));
    end
    settle();

    // Refuse the insert while P4 is full, then free one entry of P4
    key_mode = mode;
    o = model.preview(insert_word(c, iface, target));
    if (o.status != STATUS_FULL) fail($sformatf("bench: full four-step scenario gives status %h", o.status));
    insert_now(c, iface, target, STATUS_FULL);
    delete_now(c, iface, leaving);
    o = model.preview(insert_word(c, iface, target));
    if (o.status != STATUS_DONE || o.moves != 4) begin
      fail($sformatf("bench: four-move scenario gives status %h after %0d moves", o.status, o.moves));
    end

    focus.delete();
    focus.push_back(key_for(c, iface, target));
    for (int s = 1; s <= 4; s++) focus.push_back(key_for(c, iface, victim[s]));
    focus_percent = 60;
    void'(send(insert_word(c, iface, target)));
    settle();
    focus_percent = 0;
    probe_prefix(c, iface, target, VERDICT_PASS, "target of a four-move path", 3);
    foreach (held[i]) probe_prefix(c, iface, held[i], VERDICT_PASS, "entry beside a four-move path", 2);
    wait_probes();

    // Delete the moved entries first, then the rest
    for (int s = 1; s <= 4; s++) void'(send(delete_word(c, iface, victim[s])));
    void'(send(delete_word(c, iface, target)));
    settle();
    for (int s = 1; s <= 4; s++) probe(key_for(c, iface, victim[s]), 2);
    wait_probes();
    foreach (held[i]) if (model.holds(c, iface, held[i])) void'(send(delete_word(c, iface, held[i])));
    settle();
  endtask

  // The only free entry of both candidate words is entry 0 of the half-1 word, so the insert goes there.
  // The first victim's other word is that same word and the victim behind it leads back to P0, so a
  // relocation would be refused.
  task automatic hazard_first_entry_free(key_mode_t mode);
    int c;
    bit [9:0] iface;
    bit [47:0] target;
    bit [47:0] first;
    bit [47:0] beside;
    bit [47:0] leaving;
    bit [47:0] staying;
    bit [47:0] later;
    bit [47:0] refused;
    bit [9:0] w0;
    bit [9:0] w1;
    outcome_t o;

    c = 14;
    key_mode = mode;
    iface = 10'(random_below(1024));
    do begin
      target = random_prefix(c);
      w0 = word_of(c, iface, target, 0);
      w1 = word_of(c, iface, target, 1);
    end while (!word_empty(0, w0) || !word_empty(1, w1) || model.holds(c, iface, target));
    first = prefix_on_words(c, iface, w0, w1);
    insert_now(c, iface, first);
    beside = prefix_on_word(c, iface, 0, w0, first);
    insert_now(c, iface, beside);
    leaving = prefix_on_words(c, iface, w0, w1);
    insert_now(c, iface, leaving);
    staying = prefix_on_words(c, iface, w0, w1);
    insert_now(c, iface, staying);
    delete_now(c, iface, leaving);
    if (!sav_model::is_free(model.entry[1][w1][0]) || !sav_model::is_occupied(model.entry[1][w1][1])) begin
      fail("bench: half-1 word not left with entry 0 free");
    end
    o = model.preview(insert_word(c, iface, target));
    if (o.status != STATUS_DONE || o.moves != 0) fail($sformatf("bench: insert gives status %h after %0d moves", o.status, o.moves));

    insert_now(c, iface, target);
    probe_prefix(c, iface, target, VERDICT_PASS, "insert into entry 0 of the half-1 word", 3);
    probe_prefix(c, iface, staying, VERDICT_PASS, "entry 1 of the half-1 word", 2);
    wait_probes();

    // Free entry 0 of the half-0 word the same way, then fill it and refuse one more
    delete_now(c, iface, first);
    later = prefix_on_words(c, iface, w0, w1);
    insert_now(c, iface, later);
    refused = prefix_on_words(c, iface, w0, w1);
    insert_now(c, iface, refused, STATUS_FULL);
    probe_prefix(c, iface, later, VERDICT_PASS, "insert into entry 0 of the half-0 word", 2);
    probe_prefix(c, iface, beside, VERDICT_PASS, "entry 1 of the half-0 word", 2);
    wait_probes();
    delete_now(c, iface, target);
    delete_now(c, iface, beside);
    delete_now(c, iface, staying);
    delete_now(c, iface, later);
  endtask

  // Updates back to back on one counter word of each bank of class c. The key's other banks are held up
  // and a decoy class hits it too, so that an increment lost shows as a miss and a decrement lost as a punt.
  task automatic hazard_counter_words(int c);
    key_mode_t patterns [4] = '{KEYS_PAIRS, KEYS_EVEN, KEYS_GROUPED, KEYS_NONE};
    int decoy;
    bit [9:0] iface;
    bit [47:0] prefix;
    bit [9:0] decoy_iface [BANKS];
    bit [47:0] decoy_prefix [BANKS];
    bit [9:0] support_iface [BANKS];
    bit [47:0] support_prefix [BANKS];
    bit [9:0] neighbour_iface;
    bit [47:0] neighbour;
    key_t k;
    bit [47:0] folded;

    decoy = c ^ 1;
    iface = 10'(random_below(1024));
    prefix = random_prefix(c);
    k = key_for(c, iface, prefix);
    folded = sav_model::fold(k.address, k.ipv6);
    for (int j = 0; j < BANKS; j++) begin
      entry_on_counter(decoy, j, model.counter_index(decoy, j, iface, folded), 1'b0, decoy_iface[j], decoy_prefix[j]);
      void'(send(insert_word(decoy, decoy_iface[j], decoy_prefix[j])));
    end
    settle();

    for (int j = 0; j < BANKS; j++) begin
      key_mode = KEYS_EVEN;
      for (int other = 0; other < BANKS; other++) begin
        if (other == j) continue;
        entry_on_counter(c, other, model.counter_index(c, other, iface, prefix), 1'b0, support_iface[other], support_prefix[other]);
        void'(send(insert_word(c, support_iface[other], support_prefix[other])));
      end
      settle();
      entry_on_counter(c, j, model.counter_index(c, j, iface, prefix), 1'b1, neighbour_iface, neighbour);

      // Two increments on one word
      key_mode = patterns[(c + j) % 4];
      void'(send(insert_word(c, iface, prefix)));
      void'(send(insert_word(c, neighbour_iface, neighbour)));
      settle();
      key_mode = KEYS_EVEN;
      expect_model(k, c > decoy ? VERDICT_PASS : VERDICT_PUNT, $sformatf("class %0d bank %0d after two inserts", c, j));
      probe(k, 3);
      probe(key_for(c, neighbour_iface, neighbour), 2);
      wait_probes();

      // Two decrements on one word
      key_mode = patterns[(c + j) % 4];
      void'(send(delete_word(c, iface, prefix)));
      void'(send(delete_word(c, neighbour_iface, neighbour)));
      settle();
      key_mode = KEYS_EVEN;
      expect_model(k, VERDICT_DROP, $sformatf("class %0d bank %0d after two deletes", c, j));
      probe(k, 3);
      wait_probes();

      for (int other = 0; other < BANKS; other++) begin
        if (other != j) void'(send(delete_word(c, support_iface[other], support_prefix[other])));
      end
    end
    for (int j = 0; j < BANKS; j++) void'(send(delete_word(decoy, decoy_iface[j], decoy_prefix[j])));
    settle();
  endtask

  // Classes whose three counters are all raised for a key
  function automatic int classes_hit(key_t k);
    bit [47:0] folded;
    int hits;
    bit hit;
    folded = sav_model::fold(k.address, k.ipv6);
    hits = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (model.ipv6[c] != k.ipv6) continue;
      hit = 1'b1;
      for (int j = 0; j < BANKS; j++) if (model.counter[c][j][model.counter_index(c, j, k.iface, folded)] == 0) hit = 1'b0;
      if (hit) hits++;
    end
    return hits;
  endfunction

  // Relocation through a half-1 word whose entry 1 is damaged and whose entry 0 holds the victim. The walk
  // must take entry 0 and leave the damaged entry where it is, so an absent key on that word still punts and
  // one on the damaged entry's half-0 word, where a move would have put it, is still dropped.
  task automatic hazard_damaged_path(key_mode_t mode);
    int c;
    bit [9:0] iface;
    bit [9:0] p0;
    bit [9:0] p1;
    bit [9:0] p2;
    bit [9:0] spare;
    bit [9:0] target_word;
    bit [9:0] clean [2];
    bit [47:0] target;
    bit [47:0] first;
    bit [47:0] beside;
    bit [47:0] second;
    bit [47:0] damaged;
    bit [47:0] on_path;
    bit [47:0] on_spare;
    bit [47:0] p2_filler [2];
    bit [47:0] spare_filler [2];
    bit [47:0] held [$];
    bit [9:0] support_iface [$];
    bit [47:0] support_prefix [$];
    bit [9:0] next_iface;
    bit [47:0] next_prefix;
    key_t k;
    outcome_t o;
    bit ok;

    c = 15;
    key_mode = mode;
    iface = 10'(random_below(1024));

    // Pick the target, the first victim and every word of the scenario on empty words
    do begin
      target = random_prefix(c);
      p0 = word_of(c, iface, target, 0);
      target_word = word_of(c, iface, target, 1);
      first = prefix_on_word(c, iface, 0, p0, target);
      p1 = word_of(c, iface, first, 1);
      p2 = 10'(random64());
      spare = 10'(random64());
      clean[0] = 10'(random64());
      clean[1] = 10'(random64());
      ok = word_empty(0, p0) && word_empty(1, target_word) && word_empty(1, p1) && word_empty(0, p2) &&
           word_empty(0, spare) && word_empty(0, clean[0]) && word_empty(1, clean[1]);
      ok &= p1 != target_word && clean[1] != target_word && clean[1] != p1;
      ok &= p2 != p0 && spare != p0 && spare != p2 && clean[0] != p0 && clean[0] != p2 && clean[0] != spare;
    end while (!ok || model.holds(c, iface, target));
    on_path = prefix_on_words(c, iface, clean[0], p1);
    on_spare = prefix_on_words(c, iface, spare, clean[1]);

    // Raise the counters of both absent keys with prefixes on other interfaces
    for (int n = 0; n < 2; n++) begin
      for (int j = 0; j < BANKS; j++) begin
        entry_on_counter(c, j, model.counter_index(c, j, iface, n == 0 ? on_path : on_spare), 1'b0, next_iface, next_prefix);
        support_iface.push_back(next_iface);
        support_prefix.push_back(next_prefix);
        void'(send(insert_word(c, next_iface, next_prefix)));
      end
    end
    settle();
    ok = word_empty(0, p0) && word_empty(1, target_word) && word_empty(1, p1) && word_empty(0, p2) &&
         word_empty(0, spare) && word_empty(0, clean[0]) && word_empty(1, clean[1]);
    if (!ok) fail("bench: a raising prefix landed on a word of the damaged path scenario");

    // Fill P0 with the first victim in entry 0, and fill the target's half-1 word
    insert_now(c, iface, first);
    held.push_back(first);
    beside = prefix_on_word(c, iface, 0, p0, first);
    insert_now(c, iface, beside);
    held.push_back(beside);
    repeat (2) begin
      held.push_back(prefix_on_words(c, iface, p0, target_word));
      insert_now(c, iface, held[held.size()-1]);
    end

    // Put the second victim into entry 0 of P1 and the damaged entry into entry 1, each behind a full half-0 word
    for (int n = 0; n < 2; n++) begin
      p2_filler[n] = prefix_on_word(c, iface, 0, p2, '0);
      insert_now(c, iface, p2_filler[n]);
    end
    second = prefix_on_words(c, iface, p2, p1);
    insert_now(c, iface, second);
    held.push_back(second);
    for (int n = 0; n < 2; n++) begin
      spare_filler[n] = prefix_on_word(c, iface, 0, spare, '0);
      insert_now(c, iface, spare_filler[n]);
    end
    damaged = prefix_on_words(c, iface, spare, p1);
    expect_status(write_word(ADDRESS_TEST_CONTROL, 32'h1), STATUS_DONE, "arm parity error on a path word");
    insert_now(c, iface, damaged);
    if (!sav_model::is_occupied(model.entry[1][p1][0]) || sav_model::is_good(model.entry[1][p1][1])) begin
      fail("bench: P1 does not hold a victim in entry 0 and a damaged entry in entry 1");
    end

    // Free one entry of P2, where the walk must end, and one of the damaged entry's half-0 word
    delete_now(c, iface, p2_filler[1]);
    delete_now(c, iface, spare_filler[1]);
    held.push_back(p2_filler[0]);
    held.push_back(spare_filler[0]);
    o = model.preview(insert_word(c, iface, target));
    if (o.status != STATUS_DONE || o.moves != 2) fail($sformatf("bench: damaged path scenario gives status %h after %0d moves", o.status, o.moves));

    focus.delete();
    focus.push_back(key_for(c, iface, target));
    focus.push_back(key_for(c, iface, first));
    focus.push_back(key_for(c, iface, second));
    focus_percent = 40;
    insert_now(c, iface, target);
    held.push_back(target);
    focus_percent = 0;

    // The moved entries pass, keys on the damaged entry's words punt where it lies and drop where it does not
    foreach (held[i]) probe_prefix(c, iface, held[i], VERDICT_PASS, "entry on a path past a damaged entry", 1);
    probe_prefix(c, iface, damaged, VERDICT_PUNT, "damaged entry on the path", 2);
    k = key_for(c, iface, on_path);
    if (classes_hit(k) != 1) fail("bench: the key on P1 hits another class");
    expect_model(k, VERDICT_PUNT, "absent key on the damaged entry's word");
    probe(k, 3);
    k = key_for(c, iface, on_spare);
    if (classes_hit(k) != 1) fail("bench: the key on the spare word hits another class");
    expect_model(k, VERDICT_DROP, "absent key on the damaged entry's other word");
    probe(k, 3);
    wait_probes();

    // Remove everything but the damaged entry, which stays until a core reset
    foreach (held[i]) void'(send(delete_word(c, iface, held[i])));
    foreach (support_prefix[i]) void'(send(delete_word(c, support_iface[i], support_prefix[i])));
    settle();
  endtask

  // Classes of the hazard runs: IPv4 0 to 7, IPv6 8 to 15
  int hazard_length [CLASSES] = '{16, 12, 22, 24, 20, 24, 24, 24, 32, 36, 48, 40, 44, 48, 48, 48};

  task automatic test_hazards();
    key_mode_t patterns [3] = '{KEYS_PAIRS, KEYS_EVEN, KEYS_GROUPED};
    for (int c = 0; c < CLASSES; c++) configure_class(c, c >= FIRST_IPV6_CLASS, hazard_length[c]);
    enable_groups(32'hFFFF_FFFF);
    settle();

    $display("hazards: updates on one counter word in every class and bank");
    for (int c = 0; c < CLASSES; c++) hazard_counter_words(c);

    foreach (patterns[p]) begin
      $display("hazards: adjacent idle slots, absent deletes and duplicate inserts (R1), pattern %0d", p);
      hazard_adjacent_idle(patterns[p]);
      $display("hazards: insert, insert, delete, read back (R2), pattern %0d", p);
      hazard_read_back(patterns[p]);
      $display("hazards: conflicting updates in flight (R6), pattern %0d", p);
      hazard_conflicts(patterns[p]);
      $display("hazards: relocation with a second update in flight, pattern %0d", p);
      hazard_relocation(patterns[p]);
      $display("hazards: updates back to back on one table word of either half, pattern %0d", p);
      hazard_shared_table_word(patterns[p], 0);
      hazard_shared_table_word(patterns[p], 1);
    end
    hazard_shared_table_word(KEYS_NONE, 1);
    $display("hazards: relocation along four moves");
    hazard_four_moves(KEYS_EVEN);
    hazard_four_moves(KEYS_GROUPED);
    $display("hazards: insert into the only free entry of its words");
    hazard_first_entry_free(KEYS_EVEN);
    key_mode = KEYS_EVEN;
    $display("hazards: class writes to held classes (R7)");
    hazard_busy_class();
    $display("hazards: parity error injection (R8)");
    hazard_parity();
    $display("hazards: relocation past a damaged entry in a half-1 path word");
    hazard_damaged_path(KEYS_EVEN);
    hazard_sensor();
    $display("hazards: core reset after configuration (R3)");
    hazard_core_reset();
  endtask

  // ------------------------------------------------------------------
  // Verdict rules one by one

  // Right after a reset: entries on the first and last table words, and the key of the all-ones tag
  task automatic reset_leftovers();
    bit [9:0] words [2] = '{10'h000, 10'h3FF};
    bit [9:0] iface;
    bit [9:0] support_iface;
    bit [47:0] support_prefix;
    bit [63:0] e;
    key_t k;

    configure_class(15, 1'b1, 48);
    settle();
    for (int j = 0; j < BANKS; j++) begin
      entry_on_counter(15, j, model.counter_index(15, j, 10'h3FF, '1), 1'b0, support_iface, support_prefix);
      void'(send(insert_word(15, support_iface, support_prefix)));
    end
    settle();
    k = key_for(15, 10'h3FF, '1);
    expect_model(k, VERDICT_DROP, "all-ones tag without its entry");
    probe(k, 4);

    foreach (words[w]) begin
      iface = 10'(random_below(200));
      repeat (2) insert_now(15, iface, prefix_on_word(15, iface, 0, words[w], '0));
      repeat (2) place_in_second_half(15, iface, words[w], '0);
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < 2; n++) begin
          e = model.entry[h][words[w]][n];
          k = key_of_tag(e[61:0]);
          expect_model(k, VERDICT_PASS, "entry on the first or last table word");
          probe(k, 2);
        end
      end
    end
    wait_probes();
  endtask

  // Sixteen prefixes on one counter of class c: the last insert and every delete report bit 7
  task automatic saturate_counter(int c, bit [9:0] iface);
    bit [47:0] same [$];
    bit [47:0] part;
    bit [11:0] index;
    bit fresh;
    int j;
    j = c % BANKS;
    same.push_back(random_prefix(c));
    index = model.counter_index(c, j, iface, same[0]);
    while (same.size() < 16) begin
      part = prefix_on_counter(c, iface, j, index, same[0]);
      fresh = !model.holds(c, iface, part);
      foreach (same[n]) if (same[n] == part) fresh = 1'b0;
      if (fresh) same.push_back(part);
    end
    for (int n = 0; n < 15; n++) void'(send(insert_word(c, iface, same[n])));
    settle();
    insert_now(c, iface, same[15], STATUS_DONE | STATUS_SATURATED);
    probe_prefix(c, iface, same[15], VERDICT_PASS, "prefix on a saturated counter", 2);
    wait_probes();
    foreach (same[n]) void'(send(delete_word(c, iface, same[n])));
    settle();
  endtask

  task automatic test_verdicts();
    bit [9:0] iface;
    bit [9:0] off_iface;
    bit [9:0] wide_iface;
    bit [9:0] count_iface;
    bit [47:0] off_prefix;
    bit [47:0] x;
    bit [47:0] y;
    bit [47:0] k;
    bit [47:0] part;
    bit [47:0] same [$];
    bit fresh;
    bit [11:0] index;
    key_t probe_key;
    bit [7:0] status;

    configure_class(0, 1'b0, 16);
    configure_class(1, 1'b0, 24);
    configure_class(2, 1'b1, 24);
    configure_class(4, 1'b1, 32);
    configure_class(5, 1'b1, 40);
    configure_class(6, 1'b0, 0);
    configure_class(7, 1'b0, 8);
    configure_class(11, 1'b1, 48);
    enable_groups(32'hFFFF_FFFF);
    void'(send(write_word(10'd7, 32'h0)));
    settle();
    key_mode = KEYS_EVEN;
    key_hit_percent = 50;

    $display("verdicts: first and last table words after the reset");
    reset_leftovers();

    iface = 10'(random_below(200));
    off_iface = 10'(224 + random_below(32));
    wide_iface = 10'(300 + random_below(200));
    count_iface = 10'(600 + random_below(200));

    $display("verdicts: interface enable");
    off_prefix = random_prefix(1);
    x = off_prefix;
    insert_now(1, off_iface, x);
    probe_prefix(1, off_iface, x, VERDICT_PASS, "held prefix, interface off", 2);
    probe_key = key_for(1, off_iface, ~x);
    expect_model(probe_key, VERDICT_PASS, "unknown prefix, interface off");
    probe(probe_key, 2);
    wait_probes();
    expect_status(write_word(10'd7, 32'h1 << off_iface[4:0]), STATUS_DONE, "enable one interface");
    probe_prefix(1, off_iface, x, VERDICT_PASS, "held prefix, interface on", 2);
    expect_model(probe_key, VERDICT_DROP, "unknown prefix, interface on");
    probe(probe_key, 2);
    wait_probes();

    $display("verdicts: class priority and covering prefixes");
    x = random_prefix(1);
    insert_now(0, iface, x);
    insert_now(1, iface, x);
    probe_prefix(1, iface, x, VERDICT_PASS, "in /16 and /24", 3);
    probe_prefix(0, iface, x ^ 48'h0000_8000_0000, VERDICT_PASS, "in /16 only", 3);
    probe_prefix(0, iface, x ^ 48'h8000_0000_0000, VERDICT_DROP, "in neither", 3);
    wait_probes();
    delete_now(1, iface, x);
    probe_prefix(1, iface, x, VERDICT_PASS, "in /16 after /24 delete", 3);
    wait_probes();

    $display("verdicts: families and key fold");
    probe_key = key_for(1, iface, x);
    probe_key.ipv6 = 1'b1;
    probe_key.address[127:104] = x[47:24];
    expect_model(probe_key, VERDICT_DROP, "IPv6 key on IPv4 prefix bits");
    probe(probe_key, 3);
    insert_now(1, iface, x);
    y = random_prefix(2);
    insert_now(4, iface, y);
    insert_now(2, iface, y);
    probe_key = key_for(4, iface, y);
    probe_key.ipv6 = 1'b0;
    probe_key.address[31:8] = y[47:24];
    expect_model(probe_key, VERDICT_DROP, "IPv4 key on IPv6 prefix bits");
    probe(probe_key, 3);
    for (int n = 0; n < 8; n++) begin
      probe_key = key_for(1, iface, x);
      probe_key.address[127:32] = {random64(), 32'(random64())};
      probe_key.address[7:0] = 8'(random64());
      probe(probe_key);
      probe_key = key_for(4, iface, y);
      probe_key.address[79:0] = 80'({random64(), random64()});
      probe(probe_key);
    end
    wait_probes();

    $display("verdicts: interface in the hash and the tag");
    for (int n = 0; n < 6; n++) begin
      probe_key = key_for(1, iface, x);
      probe_key.iface = iface ^ (10'h1 << n);
      probe(probe_key);
    end
    wait_probes();

    $display("verdicts: length 0 and length 8 classes");
    insert_now(6, wide_iface, random64());
    insert_now(6, wide_iface, random64(), STATUS_DUPLICATE);
    for (int n = 0; n < 6; n++) begin
      probe_key.address = {random64(), random64()};
      probe_key.ipv6 = n % 2;
      probe_key.iface = wide_iface;
      expect_model(probe_key, n % 2 ? VERDICT_DROP : VERDICT_PASS, "length 0 class");
      probe(probe_key);
    end
    insert_now(7, wide_iface, x);
    probe_prefix(7, wide_iface, x, VERDICT_PASS, "length 8 over length 0", 3);
    wait_probes();

    $display("verdicts: Bloom false positive over a shorter prefix");
    k = random_prefix(11);
    insert_now(4, iface, k);
    for (int j = 0; j < BANKS; j++) begin
      part = prefix_on_counter(11, iface, j, model.counter_index(11, j, iface, k), k);
      insert_now(11, iface, part);
    end
    probe_prefix(11, iface, k, VERDICT_PUNT, "false positive over a /32", 4);
    wait_probes();
    delete_now(4, iface, k);
    probe_prefix(11, iface, k, VERDICT_DROP, "false positive alone", 4);
    wait_probes();
    insert_now(11, iface, k);
    probe_prefix(11, iface, k, VERDICT_PASS, "true /48", 4);
    insert_now(5, iface, k);
    probe_prefix(11, iface, k, VERDICT_PASS, "/48 above a true /40", 4);
    wait_probes();
    delete_now(11, iface, k);
    probe_prefix(11, iface, k, VERDICT_PUNT, "false positive over a /40", 4);
    wait_probes();

    $display("verdicts: counter saturation at 15");
    k = random_prefix(1);
    index = model.counter_index(1, 0, count_iface, k);
    same.push_back(k);
    while (same.size() < 17) begin
      part = prefix_on_counter(1, count_iface, 0, index, k);
      fresh = 1'b1;
      foreach (same[n]) if (same[n] == part) fresh = 1'b0;
      if (fresh) same.push_back(part);
    end
    foreach (same[n]) begin
      request(insert_word(1, count_iface, same[n]), status);
      if (n >= 15 && status != (STATUS_DONE | STATUS_SATURATED)) fail($sformatf("insert onto a full counter gives %h", status));
      if (n < 14 && status != STATUS_DONE) fail($sformatf("insert %0d onto a shared counter gives %h", n, status));
    end
    foreach (same[n]) probe_prefix(1, count_iface, same[n], VERDICT_PASS, "prefix on a saturated counter", 1);
    wait_probes();
    foreach (same[n]) begin
      request(delete_word(1, count_iface, same[n]), status);
      if (status != (STATUS_DONE | STATUS_SATURATED)) fail($sformatf("delete from a saturated counter gives %h", status));
    end

    // The stuck counter keeps a false positive alive once the other banks are raised
    insert_now(0, count_iface, k);
    for (int j = 1; j < BANKS; j++) insert_now(1, count_iface, prefix_on_counter(1, count_iface, j, model.counter_index(1, j, count_iface, k), k));
    probe_prefix(1, count_iface, k, VERDICT_PUNT, "stuck counter false positive", 4);
    wait_probes();

    $display("verdicts: classes 12 to 15 beside the classes that share their bank hashes");
    for (int c = 8; c < 11; c++) configure_class(c, 1'b1, 48);
    for (int c = 12; c < 15; c++) configure_class(c, 1'b1, 48);
    settle();
    for (int g = 0; g < 4; g++) begin
      x = random_prefix(8 + g);
      insert_now(8 + g, iface, x);
      probe_prefix(8 + g, iface, x, VERDICT_PASS, "class below its hash partner", 3);
      insert_now(12 + g, iface, x);
      probe_prefix(12 + g, iface, x, VERDICT_PASS, "class and its hash partner", 3);
      wait_probes();
      delete_now(8 + g, iface, x);
      probe_prefix(12 + g, iface, x, VERDICT_PASS, "hash partner alone", 3);
      wait_probes();
      delete_now(12 + g, iface, x);
      probe_prefix(12 + g, iface, x, VERDICT_DROP, "neither class", 3);
      wait_probes();
    end

    // Saturate one counter of a class in each further slice
    $display("verdicts: saturated status from every slice");
    for (int slice = 1; slice < 4; slice++) saturate_counter(4 * slice + 1, count_iface);

    $display("verdicts: damaged entry on a disabled interface");
    expect_status(write_word(ADDRESS_TEST_CONTROL, 32'h1), STATUS_DONE, "arm parity error");
    y = random_prefix(5);
    insert_now(5, off_iface ^ 10'h1, y);
    probe_prefix(5, off_iface ^ 10'h1, y, VERDICT_PASS, "damaged entry, interface off", 3);
    probe_prefix(1, off_iface, off_prefix, VERDICT_PASS, "held prefix beside", 3);
    wait_probes();

    $display("verdicts: random keys");
    key_hit_percent = 60;
    key_iface_limit = 512;
    repeat (300) queue_update(1 << 30);
    settle();
    key_mode = KEYS_RANDOM;
    key_density = 90;
    core_cycles(3000);

    check_every_class();
    check_counter_bits();
  endtask

  // ------------------------------------------------------------------
  // Counter words, bank hashes and masks in every class

  // Every key of these checks lies in one region, one interface and one first byte of IPv6. A decoy class
  // of length 8 hits the whole region without holding its prefix, which makes a key punt when one more
  // class hits it and drop otherwise.
  localparam int DECOY_LENGTH = 8;
  localparam bit [47:0] REGION_FREE_BITS = 48'h00FF_FFFF_FFFF;

  bit [9:0] region_iface;
  bit [7:0] region_byte;

  // Bank hash basis of one class
  bit [35:0] basis_row [36];
  bit [47:0] basis_bits [36];
  bit [47:0] kernel [$];

  function automatic bit [35:0] bank_indexes(int c, bit [9:0] iface, bit [47:0] key);
    bit [35:0] indexes;
    for (int j = 0; j < BANKS; j++) indexes[12*j +: 12] = model.bank_hash(BANKS * (c % HASH_GROUPS) + j, {iface, key});
    return indexes;
  endfunction

  // Reduce the index change of each allowed key bit in the selected banks. Because the bank hash is linear,
  // the key changes that reduce to nothing move no counter, and they are kept as the kernel.
  function automatic void build_basis(int c, bit [47:0] allowed, bit [2:0] banks);
    bit [35:0] keep;
    bit [35:0] row;
    bit [47:0] bits;
    bit placed;
    for (int j = 0; j < BANKS; j++) keep[12*j +: 12] = {12{banks[j]}};
    foreach (basis_row[b]) begin
      basis_row[b] = '0;
      basis_bits[b] = '0;
    end
    kernel.delete();
    for (int n = 0; n < 48; n++) begin
      if (!allowed[n]) continue;
      bits = 48'(1) << n;
      row = bank_indexes(c, 10'h0, bits) & keep;
      placed = 1'b0;
      for (int b = 35; b >= 0 && !placed; b--) begin
        if (!row[b]) continue;
        if (basis_row[b] == 0) begin
          basis_row[b] = row;
          basis_bits[b] = bits;
          placed = 1'b1;
        end else begin
          row ^= basis_row[b];
          bits ^= basis_bits[b];
        end
      end
      if (!placed) kernel.push_back(bits);
    end
  endfunction

  // Solve for a key change with the wanted index change
  function automatic bit solve_change(bit [35:0] wanted, output bit [47:0] change);
    change = '0;
    for (int b = 35; b >= 0; b--) begin
      if (wanted[b] && basis_row[b] != 0) begin
        wanted ^= basis_row[b];
        change ^= basis_bits[b];
      end
    end
    return wanted == 0;
  endfunction

  function automatic bit [47:0] random_kernel();
    bit [47:0] change;
    change = '0;
    if (kernel.size() == 0) begin
      fail("bench: the bank hashes leave no key change free");
      return '0;
    end
    while (change == 0) foreach (kernel[i]) if (random64() % 2 == 1) change ^= kernel[i];
    return change;
  endfunction

  // Find a new /48 prefix off the region on one counter, clear of one word of another bank
  function automatic void prefix_for_counter(int c, int j, bit [11:0] index, int apart, bit [7:0] avoid,
                                             output bit [9:0] iface, output bit [47:0] prefix);
    bit [35:0] wanted;
    bit [47:0] change;
    bit [11:0] other;
    build_basis(c, '1, 3'b001 << j);
    for (int tries = 0; tries < 100; tries++) begin
      iface = 10'(random64());
      prefix = 48'(random64());
      wanted = '0;
      wanted[12*j +: 12] = index ^ model.counter_index(c, j, iface, prefix);
      if (!solve_change(wanted, change)) continue;
      prefix ^= change;
      other = model.counter_index(c, apart, iface, prefix);
      if (iface == region_iface || model.holds(c, iface, prefix) || (apart != j && other[11:4] == avoid)) continue;
      return;
    end
    fail("bench: no prefix found for the counter");
  endfunction

  // Verdict of a held region key
  function automatic int held_verdict(int c, int d);
    return c > d ? VERDICT_PASS : VERDICT_PUNT;
  endfunction

  // Send the queued probes with a key in every slot
  task automatic run_probes();
    key_mode_t mode;
    settle();
    mode = key_mode;
    key_mode = KEYS_FULL;
    forced_only = 1'b1;
    wait_probes();
    forced_only = 1'b0;
    key_mode = mode;
  endtask

  // Clear the core and enable every interface
  task automatic clear_core();
    settle();
    @(posedge clk);
    #0.17;
    pulse_reset(1'b1, 1'b0);
    core_cycles(CLEAR_CYCLES + 20);
    wait_ring_ready();
    enable_groups(32'hFFFF_FFFF);
    settle();
  endtask

  // Make class d hit the whole region
  task automatic place_decoy(int d);
    bit [47:0] base;
    bit [11:0] index;
    bit [9:0] iface;
    bit [47:0] prefix;
    bit found;
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'(d), {23'h0, 1'b1, 2'b0, 6'(DECOY_LENGTH)}), STATUS_DONE, "decoy class");
    base = {region_byte, 40'h0};
    for (int j = 0; j < BANKS; j++) begin
      index = model.counter_index(d, j, region_iface, base);
      found = 1'b0;
      for (int tries = 0; tries < 400000 && !found; tries++) begin
        iface = 10'(random64());
        prefix = random_prefix(d);
        found = model.counter_index(d, j, iface, prefix) == index && !model.holds(d, iface, prefix) &&
                !(iface == region_iface && prefix[47:40] == region_byte);
      end
      if (!found) fail("bench: no decoy entry found");
      insert_now(d, iface, prefix);
    end
  endtask

  // Check that every kept key bit reaches every bank, at /48 and at a shorter length
  task automatic class_hash_bits(int c, int d);
    int length;
    int unsolved;
    bit [47:0] held;
    bit [47:0] flip;
    bit [47:0] change;
    bit [47:0] kept;
    bit [35:0] apart;
    bit [35:0] wanted;

    key_mode = KEYS_RANDOM;
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'(c), {23'h0, 1'b1, 2'b0, 6'd48}), STATUS_DONE, "class at /48");
    held = {region_byte, 40'(random64())};
    insert_now(c, region_iface, held);
    probe_prefix(c, region_iface, held, held_verdict(c, d), "held prefix", 2);

    // One bit apart in every bank
    for (int i = 0; i < 40; i++) probe_prefix(c, region_iface, held ^ (48'(1) << i), VERDICT_DROP, "one bit from a held prefix", 1);

    // One bit apart in one bank only
    unsolved = 0;
    for (int i = 0; i < 40; i++) begin
      flip = 48'(1) << i;
      build_basis(c, REGION_FREE_BITS & ~flip, 3'b111);
      apart = bank_indexes(c, 10'h0, flip);
      for (int j = 0; j < BANKS; j++) begin
        wanted = apart;
        wanted[12*j +: 12] = '0;
        if (apart[12*j +: 12] != 0 && solve_change(wanted, change)) begin
          probe_prefix(c, region_iface, held ^ flip ^ change, VERDICT_DROP, "one bank from a held prefix", 1);
        end else begin
          unsolved++;
        end
      end
    end
    if (unsolved > 8) fail($sformatf("bench: %0d of 120 single-bank keys of class %0d not found", unsolved, c));

    // Keys on all three counters
    build_basis(c, REGION_FREE_BITS, 3'b111);
    repeat (8) probe_prefix(c, region_iface, held ^ random_kernel(), VERDICT_PUNT, "key on the counters of a held prefix", 1);
    run_probes();
    delete_now(c, region_iface, held);

    // Shorter length
    length = 9 + (7 * c) % 39;
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'(c), {23'h0, 1'b1, 2'b0, 6'(length)}), STATUS_DONE, "shorter class");
    held = {region_byte, 40'(random64())} & sav_model::prefix_mask(length);
    insert_now(c, region_iface, held);
    probe_prefix(c, region_iface, held, held_verdict(c, d), "held prefix with noise past its length", 4);
    kept = sav_model::prefix_mask(length) & REGION_FREE_BITS;
    for (int i = 0; i < 40; i++) begin
      if (kept[i]) probe_prefix(c, region_iface, held ^ (48'(1) << i), VERDICT_DROP, "one kept bit from a held prefix", 1);
    end
    run_probes();
    delete_now(c, region_iface, held);
    expect_status(write_word(ADDRESS_CLASS_CONFIG + 10'(c), {23'h0, 1'b1, 2'b0, 6'd48}), STATUS_DONE, "class back at /48");
  endtask

  // Raise and lower all sixteen counters of one word in bank j of two classes, and take one counter of each
  // word to 15. The classes take turns so that each update runs beside one of the other class, and the turn
  // swaps halfway so that both update contexts write every word.
  task automatic counter_words(int first, int second, int j, int d);
    int classes [2];
    bit [47:0] word_key [2][16];
    bit [11:0] index [2];
    bit [3:0] full [2];
    bit [9:0] support_iface [2][BANKS];
    bit [47:0] support_prefix [2][BANKS];
    bit [9:0] raise_iface [2][15];
    bit [47:0] raise_prefix [2][15];
    bit [47:0] base;
    bit [47:0] change;
    bit [35:0] wanted;
    bit [35:0] indexes;
    bit clean;
    int k;
    int expected;
    outcome_t o;

    classes = '{first, second};
    foreach (classes[side]) begin

      // Pick a word of bank j whose counters are all zero
      do begin
        base = {region_byte, 40'(random64())};
        index[side] = model.counter_index(classes[side], j, region_iface, base);
        clean = 1'b1;
        for (int m = 0; m < 16; m++) if (model.counter[classes[side]][j][{index[side][11:4], 4'(m)}] != 0) clean = 1'b0;
      end while (!clean || model.holds(classes[side], region_iface, base));

      // Find keys on each counter of the word
      build_basis(classes[side], REGION_FREE_BITS, 3'b111);
      for (int m = 0; m < 16; m++) begin
        wanted = '0;
        wanted[12*j +: 4] = 4'(m) ^ index[side][3:0];
        if (!solve_change(wanted, change)) fail($sformatf("bench: no key on counter %0d of the word", m));
        word_key[side][m] = base ^ change;
      end
      full[side] = 4'(random_below(16));

      // Raise the other two banks' counters of the keys
      indexes = bank_indexes(classes[side], region_iface, base);
      for (int other = 0; other < BANKS; other++) begin
        if (other == j) continue;
        prefix_for_counter(classes[side], other, indexes[12*other +: 12], j, index[side][11:4], support_iface[side][other],
                           support_prefix[side][other]);
        void'(send(insert_word(classes[side], support_iface[side][other], support_prefix[side][other])));
      end
      for (int m = 0; m < 15; m++) begin
        prefix_for_counter(classes[side], j, {index[side][11:4], full[side]}, j, 8'h0, raise_iface[side][m], raise_prefix[side][m]);
      end
    end
    settle();

    // Check both words after the clear
    for (int side = 0; side < 2; side++) begin
      for (int m = 0; m < 16; m++) probe_prefix(classes[side], region_iface, word_key[side][m], VERDICT_DROP, "counter word after the clear", 1);
    end
    run_probes();

    // Take one counter of each word to 14, then raise every counter, starting with that one
    for (int m = 0; m < 14; m++) begin
      for (int turn = 0; turn < 2; turn++) begin
        k = m < 7 ? turn : 1 - turn;
        void'(send(insert_word(classes[k], raise_iface[k][m], raise_prefix[k][m])));
      end
    end
    for (int m = 0; m < 16; m++) begin
      for (int turn = 0; turn < 2; turn++) begin
        k = m < 8 ? turn : 1 - turn;
        void'(send(insert_word(classes[k], region_iface, word_key[k][(full[k] + m) % 16])));
      end
    end
    settle();
    for (int side = 0; side < 2; side++) begin
      if (model.counter[classes[side]][j][{index[side][11:4], full[side]}] != 15) fail("bench: counter not at 15");
      for (int m = 0; m < 16; m++) begin
        probe_prefix(classes[side], region_iface, word_key[side][m], held_verdict(classes[side], d), "counter word raised", 1);
      end
    end
    run_probes();

    // Insert once more on each full counter
    for (int side = 0; side < 2; side++) begin
      o = model.preview(insert_word(classes[side], raise_iface[side][14], raise_prefix[side][14]));
      if (o.status != (STATUS_DONE | STATUS_SATURATED)) fail($sformatf("bench: insert on a full counter gives %h", o.status));
      void'(send(insert_word(classes[side], raise_iface[side][14], raise_prefix[side][14])));
    end

    // Lower every counter again, and look at both words halfway and at the end
    for (int m = 0; m < 16; m++) begin
      for (int turn = 0; turn < 2; turn++) begin
        k = m < 8 ? turn : 1 - turn;
        void'(send(delete_word(classes[k], region_iface, word_key[k][(full[k] + m) % 16])));
      end
      if (m == 7 || m == 15) begin
        settle();
        for (int side = 0; side < 2; side++) begin
          for (int v = 0; v < 16; v++) begin
            if (model.holds(classes[side], region_iface, word_key[side][v])) expected = held_verdict(classes[side], d);
            else expected = 4'(v) == full[side] ? VERDICT_PUNT : VERDICT_DROP;
            probe_prefix(classes[side], region_iface, word_key[side][v], expected, "counter word lowered", 1);
          end
        end
        run_probes();
      end
    end

    // Leave the counter at 15 with its raising prefixes, and remove the rest
    for (int side = 0; side < 2; side++) begin
      void'(send(delete_word(classes[side], raise_iface[side][14], raise_prefix[side][14])));
      for (int other = 0; other < BANKS; other++) begin
        if (other != j) void'(send(delete_word(classes[side], support_iface[side][other], support_prefix[side][other])));
      end
    end
    settle();
  endtask

  task automatic check_every_class();
    $display("verdicts: counter words, bank hashes and masks of every class");
    key_mode = KEYS_EVEN;
    key_density = 25;
    clear_core();
    region_iface = 10'(random_below(1024));
    region_byte = 8'(random64());

    // Classes 0 to 13 below a decoy in class 15
    place_decoy(15);
    for (int c = 0; c < 14; c++) begin
      $display("verdicts: bank hashes and masks of class %0d", c);
      class_hash_bits(c, 15);
    end
    for (int c = 0; c < 14; c += 2) begin
      for (int j = 0; j < BANKS; j++) begin
        $display("verdicts: counter words of bank %0d in classes %0d and %0d", j, c, c + 1);
        counter_words(c, c + 1, j, 15);
      end
    end

    // Classes 14 and 15 above a decoy in class 13
    clear_core();
    place_decoy(13);
    for (int c = 14; c < CLASSES; c++) begin
      $display("verdicts: bank hashes and masks of class %0d", c);
      class_hash_bits(c, 13);
    end
    for (int j = 0; j < BANKS; j++) begin
      $display("verdicts: counter words of bank %0d in classes 14 and 15", j);
      counter_words(14, 15, j, 13);
    end
  endtask

  // ------------------------------------------------------------------
  // Every bit of every counter place

  bit [35:0] place_index [CLASSES][16];
  bit [47:0] place_key [CLASSES][16][8];

  // Find eight prefixes for each of the sixteen counter places of class c. The eight of one place share
  // their counter in all three banks, and each place lies in words of its own, so that inserts of
  // neighbouring places can run two at a time.
  task automatic find_place_keys(int c, bit [9:0] iface);
    bit [47:0] base;
    bit [35:0] indexes;
    bit [35:0] wanted;
    bit [47:0] change;
    bit ok;
    int tries;

    build_basis(c, '1, 3'b111);
    base = 48'(random64());
    indexes = bank_indexes(c, iface, base);
    for (int m = 0; m < 16; m++) begin
      tries = 0;
      do begin
        if (++tries > 1000) begin
          fail($sformatf("bench: no prefix found for counter place %0d of class %0d", m, c));
          return;
        end
        for (int j = 0; j < BANKS; j++) wanted[12*j +: 12] = {8'(random64()), 4'(m)};
        ok = solve_change(wanted ^ indexes, change);
        for (int n = 0; n < m; n++) begin
          for (int j = 0; j < BANKS; j++) if (place_index[c][n][12*j+4 +: 8] == wanted[12*j+4 +: 8]) ok = 1'b0;
        end
      end while (!ok);
      place_index[c][m] = wanted;
      place_key[c][m][0] = base ^ change;
      for (int n = 1; n < 8; n++) begin
        do begin
          place_key[c][m][n] = place_key[c][m][0] ^ random_kernel();
          ok = 1'b1;
          for (int e = 0; e < n; e++) if (place_key[c][m][e] == place_key[c][m][n]) ok = 1'b0;
        end while (!ok);
      end
    end
  endtask

  // Take one counter in each place of a word to 8 in every bank of every class, four classes between core
  // resets. A counter bit that is never stored as 1 leaves its counter at 0 once it should read 8, so the
  // prefixes on it miss.
  task automatic check_counter_bits();
    bit [9:0] iface;
    $display("verdicts: every counter place taken to 8 in every bank of every class");
    for (int first = 0; first < CLASSES; first += 4) begin
      clear_core();
      key_mode = KEYS_NONE;
      iface = 10'(random_below(1024));
      for (int c = first; c < first + 4; c++) configure_class(c, 1'b1, 48);
      settle();
      for (int c = first; c < first + 4; c++) begin
        find_place_keys(c, iface);
        for (int n = 0; n < 8; n++) begin
          for (int m = 0; m < 16; m++) void'(send(insert_word(c, iface, place_key[c][m][n])));
        end
      end
      settle();
      for (int c = first; c < first + 4; c++) begin
        for (int m = 0; m < 16; m++) begin
          for (int j = 0; j < BANKS; j++) begin
            if (model.counter[c][j][place_index[c][m][12*j +: 12]] != 4'd8) fail($sformatf("bench: class %0d counter not at 8", c));
          end
          probe(key_for(c, iface, place_key[c][m][random_below(8)]));
        end
      end
      run_probes();
    end
  endtask

  // ------------------------------------------------------------------
  // Ring requests, registers, buffer and sensor

  // Stall the ring out and count the words taken until ring_in_ready stays 0. The same requests fill the same
  // room, since the buffer holds 65 words whatever number passed through it before.
  task automatic fill_buffer(output longint taken);
    longint taken_before;
    ready_mode = READY_NEVER;
    taken_before = words_taken;
    for (int n = 0; n < 100; n++) void'(send(read_word(n % 2 ? ADDRESS_TABLE_ENTRIES : 10'(n % 32))));
    ring_cycles(400);
    if (ring_in_ready !== 1'b0) fail("ring_in_ready still 1 after 100 requests with the ring out stalled");
    taken = words_taken - taken_before;
    $display("  %0d words taken before the buffer filled", taken);
    if (taken < BUFFER_WORDS) fail($sformatf("the buffer took fewer than %0d words", BUFFER_WORDS));
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    settle();
  endtask

  task automatic test_requests();
    bit [9:0] unknown [$] = '{10'h020, 10'h0FF, 10'h125, 10'h12F, 10'h131, 10'h13F, 10'h1FF, 10'h202, 10'h2FF, 10'h3FF};
    bit [9:0] read_only [$];
    bit [63:0] word;
    bit [31:0] value;
    bit [9:0] iface;
    bit [47:0] prefix;
    longint taken_before;
    longint stalled_words [2];
    int ticket;

    // Each class write waits for an idle slot to carry its CONFIG slot. Move the idle slot's phase by one
    // cycle for each write, so that the writes meet the engine in every phase of its register steps.
    $display("requests: class writes with an idle slot in every fourth cycle only");
    key_mode = KEYS_QUARTER;
    for (int n = 0; n < 8; n++) begin
      key_phase = key_phase + 1;
      ticket = send(write_word(ADDRESS_CLASS_CONFIG + 10'(n), {23'h0, 1'(n % 2), 2'b0, 6'(8 + 2 * n)}));
      wait_response(ticket, word);
    end
    settle();

    key_mode = KEYS_EVEN;
    $display("requests: every register");
    for (int g = 0; g < 32; g++) void'(send(write_word(10'(g), 32'(random64()))));
    for (int g = 0; g < 32; g++) void'(send(read_word(10'(g))));
    for (int c = 0; c < CLASSES; c++) begin
      word = write_word(ADDRESS_CLASS_CONFIG + 10'(c), (32'(random64()) & 32'hFFFF_FEC0) | 32'(random_below(25)));
      word[61:58] = 4'(random64());
      void'(send(word));
      void'(send(read_word(ADDRESS_CLASS_CONFIG + 10'(c))));
      void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'(c))));
    end
    for (int c = 0; c < CLASSES; c++) read_only.push_back(ADDRESS_CLASS_ENTRIES + 10'(c));
    for (int a = 0; a < 5; a++) read_only.push_back(ADDRESS_TABLE_ENTRIES + 10'(a));
    read_only.push_back(ADDRESS_SENSOR_STATUS);
    foreach (read_only[i]) begin
      void'(send(write_word(read_only[i], 32'(random64()))));
      void'(send(read_word(read_only[i])));
    end
    foreach (unknown[i]) begin
      word = write_word(unknown[i], 32'(random64()));
      word[61:58] = 4'(random64());
      void'(send(word));
      word = read_word(unknown[i]);
      word[47:0] = random64();
      void'(send(word));
    end
    for (int c = 12; c < CLASSES; c++) begin
      iface = 10'(random64());
      prefix = random64();
      void'(send(insert_word(c, iface, prefix)));
      void'(send(insert_word(c, iface, prefix)));
      void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'(c))));
      void'(send(delete_word(c, iface, prefix)));
      void'(send(delete_word(c, iface, prefix)));
      void'(send(read_word(ADDRESS_CLASS_ENTRIES + 10'(c))));
    end
    void'(send(write_word(ADDRESS_TEST_CONTROL, 32'hFFFF_FFFE)));
    void'(send(read_word(ADDRESS_TEST_CONTROL)));
    void'(send(write_word(ADDRESS_TEST_CONTROL, 32'h1)));
    void'(send(read_word(ADDRESS_TEST_CONTROL)));
    void'(send(write_word(ADDRESS_TEST_CONTROL, 32'h0)));
    void'(send(read_word(ADDRESS_TEST_CONTROL)));
    void'(send(write_word(ADDRESS_SENSOR_CONTROL, 32'hFFFF_FFF8)));
    void'(send(read_word(ADDRESS_SENSOR_CONTROL)));
    void'(send(read_word(ADDRESS_STATUS)));
    settle();

    $display("requests: verdict counters");
    configure_standard();
    enable_groups(32'hFFFF_FFFF);
    settle();
    repeat (200) queue_update(1 << 30);
    settle();
    key_mode = KEYS_RANDOM;
    key_density = 95;
    for (int n = 0; n < 40; n++) begin
      void'(send(read_word(ADDRESS_PASS_COUNT + 10'(n % 3))));
      ring_cycles(random_below(20));
    end
    settle();

    $display("requests: full buffer with the ring out stalled");
    key_mode = KEYS_EVEN;
    fill_buffer(stalled_words[0]);

    // Pass one more word, so that an odd number of words lies between the two fills
    void'(send(read_word(ADDRESS_TABLE_ENTRIES)));
    settle();
    fill_buffer(stalled_words[1]);
    if (stalled_words[0] != stalled_words[1]) begin
      fail($sformatf("the buffer took %0d words, then %0d after one more word had passed", stalled_words[0], stalled_words[1]));
    end

    // Two sensor responses that cannot leave must stop the ring input
    $display("requests: two sensor responses waiting");
    ready_mode = READY_NEVER;
    taken_before = words_taken;
    for (int n = 0; n < 3; n++) void'(send(read_word(n == 1 ? ADDRESS_SENSOR_STATUS : ADDRESS_SENSOR_CONTROL)));
    void'(send(read_word(ADDRESS_TABLE_ENTRIES)));
    ring_cycles(100);
    $display("  %0d words taken with the ring out stalled", words_taken - taken_before);
    if (ring_in_ready !== 1'b0) fail("ring_in_ready still 1 with two sensor responses waiting");
    ready_mode = READY_ALWAYS;
    settle();

    $display("requests: held responses and gaps on the ring");
    ready_percent = 25;
    offer_gap_percent = 30;
    for (int n = 0; n < 150; n++) begin
      case (random_below(5))
        0: void'(send(read_word(ADDRESS_SENSOR_STATUS)));
        1: void'(send(read_word(ADDRESS_TABLE_ENTRIES)));
        default: queue_update(100);
      endcase
    end
    settle();
    ready_mode = READY_ALWAYS;
    offer_gap_percent = 0;

    $display("requests: sensor");
    for (int s = 0; s < 4; s++) begin
      set_sensor_code(s, 12'(random64()));
      void'(send(write_word(ADDRESS_SENSOR_CONTROL, {29'h0, 2'(s), 1'b1})));
      ring_cycles(40);
      void'(send(read_word(ADDRESS_SENSOR_STATUS)));
      set_over_temp(~thermal_sensor_env::over_temp);
      ring_cycles(6);
      void'(send(read_word(ADDRESS_SENSOR_STATUS)));
      void'(send(read_word(ADDRESS_SENSOR_CONTROL)));
      settle();
      set_sensor_code(s, 12'(random64()));
      ring_cycles(40);
      void'(send(read_word(ADDRESS_SENSOR_STATUS)));
      settle();
    end
    void'(send(write_word(ADDRESS_SENSOR_CONTROL, 32'h0)));
    ring_cycles(40);
    void'(send(read_word(ADDRESS_SENSOR_STATUS)));
    settle();
    if (sensor_codes_checked < 8) fail($sformatf("only %0d sensor codes checked", sensor_codes_checked));

    $display("requests: sensor answers while updates wait for idle slots");
    key_mode = KEYS_FULL;
    repeat (4) queue_update(100);
    ticket = send(read_word(ADDRESS_SENSOR_CONTROL));
    void'(send(read_word(ADDRESS_SENSOR_STATUS)));
    ring_cycles(30);
    if (!response_of.exists(ticket)) fail("sensor read waited behind updates");
    if (core_expect.size() == 0) fail("updates finished without idle slots");
    key_mode = KEYS_EVEN;
    settle();
  endtask

  // ------------------------------------------------------------------
  // Random mix

  task automatic random_request();
    live_t item;
    bit [63:0] word;
    int c;
    case (random_below(20))
      0, 1, 2, 3, 4, 5, 6: queue_update(0);
      7, 8, 9: begin
        if (live.size() > 0) begin
          item = live[random_below(live.size())];
          live_remove(item.c, item.iface, item.prefix);
          void'(send(delete_word(item.c, item.iface, with_noise(item.c, item.prefix))));
        end
      end
      10: begin
        if (live.size() > 0) begin
          item = live[random_below(live.size())];
          void'(send(insert_word(item.c, item.iface, with_noise(item.c, item.prefix))));
        end
      end
      11: void'(send(delete_word(random_below(CLASSES), 10'(random64()), random64())));
      12, 13: begin
        word = read_word(10'(random64()));
        if (random_below(2) == 0) word[57:48] = 10'h100 + 10'(random_below(53));
        void'(send(word));
      end
      14: begin
        c = random_below(CLASSES);
        void'(send(write_word(ADDRESS_CLASS_CONFIG + 10'(c), {23'h0, 1'(random64()), 2'b0, 6'(random_below(56))})));
      end
      15: void'(send(write_word(10'(random_below(32)), random_below(4) == 0 ? 32'(random64()) : 32'hFFFF_FFFF)));
      16: if (random_below(8) == 0) void'(send(write_word(ADDRESS_TEST_CONTROL, 32'h1)));
      17: void'(send(write_word(ADDRESS_SENSOR_CONTROL, 32'(random64()))));
      18: void'(send(read_word(ADDRESS_SENSOR_STATUS)));
      default: void'(send(insert_word(12 + random_below(4), 10'(random64()), random64())));
    endcase
  endtask

  task automatic test_random();
    key_mode_t modes [6] = '{KEYS_EVEN, KEYS_GROUPED, KEYS_PAIRS, KEYS_RANDOM, KEYS_FULL, KEYS_NONE};
    key_iface_limit = 256;
    standard_setup(200);
    for (int episode = 0; episode < 40; episode++) begin
      key_mode = modes[random_below(6)];
      key_density = 30 + random_below(66);
      key_hit_percent = 40 + random_below(50);
      ready_mode = random_below(2) ? READY_ALWAYS : READY_RANDOM;
      ready_percent = 30 + random_below(60);
      offer_gap_percent = random_below(40);
      if (episode % 8 == 0) $display("random: episode %0d, %0d prefixes held, %0d verdicts checked", episode, live.size(), verdicts_checked);
      repeat (20 + random_below(40)) random_request();
      if (random_below(4) == 0) set_over_temp(~thermal_sensor_env::over_temp);
      if (random_below(4) == 0) set_sensor_code(random_below(4), 12'(random64()));
      ring_cycles(random_below(60));
      if (key_mode == KEYS_FULL) key_mode = KEYS_EVEN;
      settle();
      ready_mode = READY_ALWAYS;
      offer_gap_percent = 0;
      if (episode % 13 == 6) traffic_reset(1);
      if (episode % 13 == 12) traffic_reset(random_below(2) == 0 ? 0 : 2);
    end
  endtask
