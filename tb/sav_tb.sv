// Validator testbench

`timescale 1ns/1ps

module sav_tb;

  import sav_model_pkg::*;

  localparam int LATENCY = 15;
  localparam int SLOTS = 64;
  localparam int CLEAR_CYCLES = 256;
  localparam real RESET_NS = 40.0;

  // Ring edges after a reset pin falls by which the ring side must show it
  localparam int SEEN_EDGES = 5;
  localparam int DOOM_EDGES = SEEN_EDGES + 1;

  // Ring edge after the later reset pin rises at which the ring side must take words again
  localparam int RECOVER_EDGES = 8;

  // Core edges after rst_n falls by which the core is in reset, and after it rises by which it is out
  localparam int VERDICT_GRACE = 4;
  localparam int CORE_RELEASE_EDGES = 3;

  // Request buffer, and the sensor responses that may wait before ring_in_ready falls
  localparam int BUFFER_WORDS = 65;
  localparam int SENSOR_WAITING = 2;

  // Mean update interval with one idle cycle in 21, for each idle pattern
  localparam real UPDATE_CYCLES_MIN = 42.0;
  localparam real UPDATE_CYCLES_MAX = 64.0;

  // Ports
  logic clk;
  logic rst_n;
  logic pkt_valid;
  logic [127:0] pkt_src_addr;
  logic pkt_ipv6;
  logic [9:0] pkt_iface;
  logic [15:0] pkt_tag;
  logic verdict_valid;
  logic [1:0] verdict_code;
  logic [15:0] verdict_tag;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_ready;
  logic alarm;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sav_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pkt_valid     (pkt_valid),
    .pkt_src_addr  (pkt_src_addr),
    .pkt_ipv6      (pkt_ipv6),
    .pkt_iface     (pkt_iface),
    .pkt_tag       (pkt_tag),
    .verdict_valid (verdict_valid),
    .verdict_code  (verdict_code),
    .verdict_tag   (verdict_tag),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_out_ready(ring_out_ready),
    .alarm         (alarm),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  longint unsigned seed = 1;
  real core_period = 0.8;
  real ring_period = 4.0;
  real ring_phase = 1.37;
  real watchdog_us = 400.0;
  bit trace_ring = 1'b0;

  sav_model model;

  // Bench random numbers, independent of $urandom
  longint unsigned random_state = 0;

  function automatic longint unsigned random64();
    random_state = random_state + 64'h2545_F491_4F6C_DD1D;
    return sav_model::mix64(random_state);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % longint'(limit));
  endfunction

  // Errors and the verdict line
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 25) $display("further errors are not printed");
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("checked %0d verdicts, %0d responses, %0d errors", verdicts_checked, responses_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Stop early once a run has clearly failed
  always @(posedge ring_clk) begin
    if (errors >= 60 && !finished) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Core side: keys and verdicts

  typedef enum int {
    KEYS_NONE,
    KEYS_FULL,
    KEYS_EVEN,
    KEYS_GROUPED,
    KEYS_PAIRS,
    KEYS_QUARTER,
    KEYS_RANDOM
  } key_mode_t;

  typedef struct {
    bit [127:0] address;
    bit ipv6;
    bit [9:0] iface;
  } key_t;

  typedef struct {
    longint cycle;
    realtime sampled;
    bit valid;
    bit answered;
    bit processed;
    bit [15:0] tag;
    bit [47:0] key;
    bit ipv6;
    bit [9:0] iface;
    bit [2:0] allowed;
    bit damage;
  } key_slot_t;

  key_mode_t key_mode = KEYS_NONE;
  int key_density = 50;
  int key_hit_percent = 60;
  int key_ipv6_percent = 50;
  int key_iface_limit = 1024;
  bit key_hold_idle = 1'b0;
  bit forced_only = 1'b0;
  longint key_phase = 0;
  int key_sequence = 0;
  key_t forced_keys [$];
  key_t focus [$];
  int focus_percent = 0;

  key_slot_t slots [SLOTS];
  longint core_cycle = 0;
  int core_release_edges = 0;
  realtime core_leave_time = 0.0;
  realtime core_assert_time = -1.0;
  bit judge = 1'b0;

  // Verdict statistics
  longint verdicts_checked = 0;
  longint verdict_counts [3] = '{0, 0, 0};
  longint verdicts_seen = 0;
  int longest_latency = 0;
  bit damage_punt_seen = 1'b0;
  longint lost_verdicts = 0;

  // Lookup window: requests that a key must see and may see
  typedef struct {
    longint id;
    realtime at;
  } stamp_t;

  stamp_t take_log [$];
  stamp_t delivery_log [$];
  longint last_delivered_id = 0;

  // Prefixes that the model holds, for keys that hit
  typedef struct {
    int c;
    bit [9:0] iface;
    bit [47:0] prefix;
  } live_t;

  live_t live [$];
  int live_index [bit [61:0]];

  function automatic void live_add(int c, bit [9:0] iface, bit [47:0] prefix);
    bit [61:0] tag;
    live_t item;
    tag = {4'(c), iface, prefix};
    if (live_index.exists(tag)) return;
    item.c = c;
    item.iface = iface;
    item.prefix = prefix;
    live_index[tag] = live.size();
    live.push_back(item);
  endfunction

  function automatic void live_remove(int c, bit [9:0] iface, bit [47:0] prefix);
    bit [61:0] tag;
    bit [61:0] moved;
    int position;
    tag = {4'(c), iface, prefix};
    if (!live_index.exists(tag)) return;
    position = live_index[tag];
    live_index.delete(tag);
    if (position != live.size() - 1) begin
      live[position] = live[live.size()-1];
      moved = {4'(live[position].c), live[position].iface, live[position].prefix};
      live_index[moved] = position;
    end
    void'(live.pop_back());
  endfunction

  // Rebuild the list from the model's table
  function automatic void live_rebuild();
    bit [63:0] e;
    live.delete();
    live_index.delete();
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int n = 0; n < 2; n++) begin
          e = model.entry[h][w][n];
          if (sav_model::is_occupied(e)) live_add(int'(e[61:58]), e[57:48], e[47:0]);
        end
      end
    end
  endfunction

  function automatic bit [127:0] address_in(int c, bit [47:0] prefix, bit [127:0] noise);
    bit [47:0] mask;
    bit [127:0] address;
    mask = sav_model::prefix_mask(int'(model.length[c]));
    address = noise;
    if (model.ipv6[c]) address[127:80] = (prefix & mask) | (noise[127:80] & ~mask);
    else address[31:8] = (prefix[47:24] & mask[47:24]) | (noise[31:8] & ~mask[47:24]);
    return address;
  endfunction

  function automatic key_t key_for(int c, bit [9:0] iface, bit [47:0] prefix);
    key_t k;
    k.address = address_in(c, prefix, {random64(), random64()});
    k.ipv6 = model.ipv6[c];
    k.iface = iface;
    return k;
  endfunction

  function automatic key_t generate_key();
    key_t k;
    live_t item;
    if (focus.size() > 0 && random_below(100) < focus_percent) return focus[random_below(focus.size())];
    if (live.size() > 0 && random_below(100) < key_hit_percent) begin
      item = live[random_below(live.size())];
      return key_for(item.c, item.iface, item.prefix);
    end
    k.address = {random64(), random64()};
    k.ipv6 = random_below(100) < key_ipv6_percent;
    k.iface = 10'(random_below(key_iface_limit));
    return k;
  endfunction

  function automatic bit slot_has_key(longint phase);
    case (key_mode)
      KEYS_NONE: return 1'b0;
      KEYS_FULL: return 1'b1;
      KEYS_EVEN: return (phase % 21) != 20;
      KEYS_GROUPED: return (phase % 84) < 80;
      KEYS_PAIRS: return (phase % 42) < 40;
      KEYS_QUARTER: return (phase % 4) != 0;
      default: return random_below(100) < key_density;
    endcase
  endfunction

  // Drive the next cycle's key
  always @(posedge clk) begin
    key_t k;
    bit present;
    present = slot_has_key(key_phase);
    key_phase = key_phase + 1;
    if (present && forced_only && forced_keys.size() == 0) present = 1'b0;
    if (present) begin
      if (forced_keys.size() > 0) k = forced_keys.pop_front();
      else k = generate_key();
      key_sequence++;
      pkt_valid <= 1'b1;
      pkt_src_addr <= k.address;
      pkt_ipv6 <= k.ipv6;
      pkt_iface <= k.iface;
      pkt_tag <= 16'(key_sequence * 40503);
    end else begin
      pkt_valid <= 1'b0;
      if (!key_hold_idle) begin
        pkt_src_addr <= {random64(), random64()};
        pkt_ipv6 <= random64() % 2 == 1;
        pkt_iface <= 10'(random64());
        pkt_tag <= 16'(random64());
      end
    end
  end

  // Sample keys and check verdicts
  always @(posedge clk) begin
    key_slot_t sample;
    key_slot_t due;
    bit lost_allowed;
    bit verdict_allowed;
    int latency;

    core_cycle++;
    if (rst_n !== 1'b1) core_release_edges = 0;
    else if (core_release_edges < 1000) core_release_edges++;
    if (core_release_edges == CORE_RELEASE_EDGES) core_leave_time = $realtime;

    // Sample the key of this cycle
    sample = '{default: 0};
    sample.cycle = core_cycle;
    sample.sampled = $realtime;
    sample.valid = pkt_valid === 1'b1;
    sample.answered = sample.valid && core_release_edges >= CORE_RELEASE_EDGES && judge;
    sample.tag = pkt_tag;
    sample.ipv6 = pkt_ipv6;
    sample.iface = pkt_iface;
    sample.key = sav_model::fold(pkt_src_addr, pkt_ipv6);

    // Check the verdict due in this cycle
    due = slots[(core_cycle + SLOTS - LATENCY) % SLOTS];
    if (judge) begin
      if (verdict_valid === 1'b1) begin
        verdicts_seen++;
        if (verdict_code !== 2'd3 && !$isunknown(verdict_code)) verdict_counts[verdict_code] = verdict_counts[verdict_code] + 1;
        latency = -1;
        for (int back = 1; back < SLOTS; back++) begin
          if (latency < 0 && slots[(core_cycle - back) % SLOTS].cycle == core_cycle - back &&
              slots[(core_cycle - back) % SLOTS].valid && slots[(core_cycle - back) % SLOTS].tag == verdict_tag) latency = back;
        end
        if (latency > longest_latency) longest_latency = latency;
      end
      lost_allowed = due.answered && core_assert_time > due.sampled;
      verdict_allowed = !lost_allowed || $realtime <= core_assert_time + VERDICT_GRACE * core_period;
      if (due.cycle == core_cycle - LATENCY && due.answered) begin
        if (verdict_valid === 1'b1 && verdict_allowed) begin
          check_verdict(due);
        end else if (verdict_valid === 1'b1) begin
          fail($sformatf("verdict for tag %h leaves %0.1f ns after rst_n fell", due.tag, $realtime - core_assert_time));
        end else if (verdict_valid === 1'b0 && lost_allowed) begin
          lost_verdicts++;
        end else begin
          fail($sformatf("no verdict for the key of cycle %0d (tag %h), verdict_valid %b", due.cycle, due.tag, verdict_valid));
        end
      end else if (verdict_valid !== 1'b0) begin
        fail($sformatf("verdict_valid %b in cycle %0d without a key %0d cycles before", verdict_valid, core_cycle, LATENCY));
      end
      if (alarm !== thermal_sensor_env::over_temp) fail($sformatf("alarm %b, sensor over_temp %b", alarm, thermal_sensor_env::over_temp));
    end

    slots[core_cycle % SLOTS] = sample;
  end

  function automatic void check_verdict(key_slot_t due);
    verdicts_checked++;
    if (!due.processed) begin
      fail("internal: key not evaluated");
      return;
    end
    if (verdict_tag !== due.tag) begin
      fail($sformatf("verdict tag %h, expected %h for the key of cycle %0d", verdict_tag, due.tag, due.cycle));
    end
    if ($isunknown(verdict_code) || verdict_code == 2'd3 || !due.allowed[verdict_code]) begin
      fail($sformatf("verdict %0d for key %h %s iface %0d (tag %h, cycle %0d), allowed set %b",
                     verdict_code, due.key, due.ipv6 ? "v6" : "v4", due.iface, due.tag, due.cycle, due.allowed));
    end
    if (due.damage && verdict_code == 2'd2) damage_punt_seen = 1'b1;
  endfunction

  // Evaluate each key against the model once this edge's ring events are in
  always @(negedge clk) begin
    longint lo;
    longint hi;
    int index;
    bit damage;
    realtime sampled;

    index = int'(core_cycle % SLOTS);
    sampled = slots[index].sampled;

    // Requests taken up to the sampling edge
    hi = model.applied;
    for (int n = take_log.size() - 1; n >= 0; n--) begin
      if (take_log[n].at > sampled) hi = take_log[n].id - 1;
    end

    // Requests answered a full cycle before the key
    lo = last_delivered_id;
    for (int n = delivery_log.size() - 1; n >= 0; n--) begin
      if (delivery_log[n].at > sampled - core_period) lo = delivery_log[n].id - 1;
    end
    if (lo > hi) lo = hi;

    // Until a ring reset is read back, any number of its open requests may have taken effect
    if (unresolved && lo > doomed_base) lo = doomed_base;

    if (slots[index].answered && slots[index].cycle == core_cycle) begin
      slots[index].allowed = model.verdict_set(slots[index].key, slots[index].ipv6, slots[index].iface, lo, hi, damage);
      slots[index].damage = damage;
      slots[index].processed = 1'b1;
    end

    while (take_log.size() > 8) void'(take_log.pop_front());
    while (delivery_log.size() > 8) void'(delivery_log.pop_front());
    model.trim(lo);
  end

  // ------------------------------------------------------------------
  // Ring side: requests and responses

  typedef enum int {
    TX_NORMAL,
    TX_RESOLVER
  } tx_kind_t;

  typedef struct {
    bit [63:0] word;
    tx_kind_t kind;
    int ticket;
  } tx_t;

  typedef struct {
    outcome_t outcome;
    bit [63:0] request;
    realtime taken;
    longint counts [3];
    bit damage_seen;
    tx_kind_t kind;
    int ticket;
  } expect_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_NEVER
  } ready_mode_t;

  tx_t tx_queue [$];
  bit offer_active = 1'b0;
  tx_t offer;
  int offer_gap_percent = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 70;

  expect_t core_expect [$];
  expect_t ring_expect [$];
  expect_t either_expect [$];
  int next_ticket = 1;
  bit [63:0] response_of [int];
  realtime taken_at [int];
  realtime answered_at [int];
  int first_full_entries = -1;

  longint ring_cycle = 0;
  longint responses_checked = 0;
  longint words_taken = 0;
  longint updates_answered = 0;
  realtime last_update_answer = 0.0;

  // Reset tracking on the ring side
  int core_low_edges = 0;
  int ring_low_edges = 0;
  int release_edges = 0;
  int ring_high_edges = 0;
  int longest_recovery = 0;
  bit recovering = 1'b0;
  bit previous_out_stall = 1'b0;
  logic [63:0] previous_out_data;

  // Requests whose effect a ring reset left open
  bit unresolved = 1'b0;
  longint doomed_base = 0;
  bit [63:0] doomed_words [$];

  // Sensor stimulus and what the bench knows of the sensor
  realtime over_temp_changed = -1000.0;
  realtime code_changed [4] = '{-1000.0, -1000.0, -1000.0, -1000.0};
  bit sensor_ever_enabled = 1'b0;
  bit sensor_enabled = 1'b0;
  bit [1:0] sensor_select = 2'd0;
  realtime sensor_since = 0.0;
  longint sensor_codes_checked = 0;

  function automatic int core_pending();
    return core_expect.size();
  endfunction

  function automatic int sensor_pending();
    return ring_expect.size() + either_expect.size();
  endfunction

  function automatic bit [63:0] insert_word(int c, bit [9:0] iface, bit [47:0] prefix);
    return {2'd0, 4'(c), iface, prefix};
  endfunction

  function automatic bit [63:0] delete_word(int c, bit [9:0] iface, bit [47:0] prefix);
    return {2'd1, 4'(c), iface, prefix};
  endfunction

  function automatic bit [63:0] write_word(bit [9:0] address, bit [31:0] data);
    return {2'd2, 4'h0, address, 16'h0, data};
  endfunction

  function automatic bit [63:0] read_word(bit [9:0] address);
    return {2'd3, 4'h0, address, 48'h0};
  endfunction

  function automatic int send(bit [63:0] word, tx_kind_t kind = TX_NORMAL);
    tx_t item;
    item.word = word;
    item.kind = kind;
    item.ticket = next_ticket;
    next_ticket++;
    tx_queue.push_back(item);
    return item.ticket;
  endfunction

  // Record a request that the block took
  function automatic void take_request(tx_t item);
    expect_t e;
    stamp_t stamp;
    bit [1:0] op;
    int c;
    bit [47:0] m;

    words_taken++;
    op = item.word[63:62];
    c = int'(item.word[61:58]);
    if (unresolved && item.kind != TX_RESOLVER && op != OP_READ) begin
      fail("bench: state-changing request sent before the state after a ring reset was read back");
    end
    if (op <= OP_DELETE) m = item.word[47:0] & sav_model::prefix_mask(int'(model.length[c]));

    e.outcome = model.apply(item.word);
    e.request = item.word;
    e.taken = $realtime;
    e.counts = verdict_counts;
    e.damage_seen = damage_punt_seen;
    e.kind = item.kind;
    e.ticket = item.ticket;
    if (item.kind == TX_RESOLVER) e.outcome.check = CHECK_HEADER;
    taken_at[item.ticket] = $realtime;
    if (op == OP_INSERT && e.outcome.status == STATUS_FULL && first_full_entries < 0) first_full_entries = model.table_entries;

    // Follow the prefixes that the block holds
    if (op == OP_INSERT && e.outcome.status[6:0] == STATUS_DONE) live_add(c, item.word[57:48], m);
    if (op == OP_DELETE && e.outcome.status[6:0] == STATUS_DONE) live_remove(c, item.word[57:48], m);

    // Follow the sensor's controls
    if (op == OP_WRITE && item.word[57:48] == ADDRESS_SENSOR_CONTROL && item.word[0]) sensor_ever_enabled = 1'b1;

    case (e.outcome.side)
      SIDE_CORE: begin
        core_expect.push_back(e);
        stamp.id = e.outcome.id;
        stamp.at = $realtime;
        take_log.push_back(stamp);
      end
      SIDE_RING: ring_expect.push_back(e);
      default: either_expect.push_back(e);
    endcase
  endfunction

  function automatic void check_sensor_status(expect_t e, bit [63:0] word);
    bit [31:0] data;
    realtime settled;
    data = word[31:0];
    settled = e.taken - 24.0 * ring_period;
    if (data[31:14] != 0) fail($sformatf("SENSOR_STATUS reads %h, bits 31:14 set", data));
    if (over_temp_changed < e.taken - 3.0 * ring_period && data[13] != thermal_sensor_env::over_temp) begin
      fail($sformatf("SENSOR_STATUS over-temperature %b, sensor %b", data[13], thermal_sensor_env::over_temp));
    end
    if (!sensor_ever_enabled) begin
      if (data[12:0] != 0) fail($sformatf("SENSOR_STATUS reads %h with no code since the ring reset", data));
    end else if (sensor_enabled && sensor_since < settled) begin
      if (!data[12]) fail("SENSOR_STATUS shows no code while the sensor has been enabled for 24 cycles");
      if (code_changed[sensor_select] < settled) begin
        sensor_codes_checked++;
        if (data[11:0] != thermal_sensor_env::code[sensor_select]) begin
          fail($sformatf("SENSOR_STATUS code %h, sensor gives %h on select %0d", data[11:0],
                         thermal_sensor_env::code[sensor_select], sensor_select));
        end
      end
    end
  endfunction

  function automatic void check_response(expect_t e, bit [63:0] word);
    bit [63:0] expected;
    bit [63:0] mask;
    longint low;
    longint high;
    responses_checked++;
    expected = e.outcome.response;
    mask = e.outcome.mask;
    case (e.outcome.check)
      CHECK_COUNT, CHECK_SENSOR_STATUS, CHECK_HEADER: mask[31:0] = '0;
      default: ;
    endcase
    if (e.outcome.alternative && word[47:40] == e.outcome.alternative_status) expected[47:40] = e.outcome.alternative_status;
    if ((word & mask) != (expected & mask)) begin
      fail($sformatf("response %h to request %h, expected %h (mask %h)", word, e.request, expected, mask));
      return;
    end
    if (e.outcome.damage_open && e.damage_seen && !word[1]) begin
      fail("STATUS bit 1 is 0 after a lookup was punted for a damaged entry");
    end
    case (e.outcome.check)
      CHECK_COUNT: begin
        low = e.counts[e.outcome.count_select];
        high = verdict_counts[e.outcome.count_select] + LATENCY + 2;
        if (longint'(word[31:0]) < low || longint'(word[31:0]) > high) begin
          fail($sformatf("count register %h reads %0d, expected %0d to %0d", e.request[57:48], word[31:0], low, high));
        end
      end
      CHECK_SENSOR_STATUS: check_sensor_status(e, word);
      default: ;
    endcase
  endfunction

  function automatic void deliver_response(bit [63:0] word);
    expect_t e;
    bit found;
    stamp_t stamp;
    found = 1'b0;
    if (ring_expect.size() > 0 && ring_expect[0].request[63:48] == word[63:48]) begin
      e = ring_expect.pop_front();
      found = 1'b1;
    end else if (core_expect.size() > 0 && core_expect[0].request[63:48] == word[63:48]) begin
      e = core_expect.pop_front();
      found = 1'b1;
      if ($realtime < core_leave_time + CLEAR_CYCLES * core_period) begin
        fail($sformatf("response %h %0.1f ns after the core left reset, before the clear of %0d cycles ended", word,
                       $realtime - core_leave_time, CLEAR_CYCLES));
      end
      last_delivered_id = e.outcome.id;
      stamp.id = e.outcome.id;
      stamp.at = $realtime;
      delivery_log.push_back(stamp);
      if (e.outcome.update) begin
        updates_answered++;
        last_update_answer = $realtime;
      end
    end else begin
      foreach (either_expect[i]) begin
        if (!found && either_expect[i].request[63:48] == word[63:48]) begin
          e = either_expect[i];
          either_expect.delete(i);
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("unexpected response %h; next core request %h, next sensor request %h", word,
                     core_expect.size() > 0 ? core_expect[0].request : 64'h0,
                     ring_expect.size() > 0 ? ring_expect[0].request : 64'h0));
      return;
    end
    check_response(e, word);
    response_of[e.ticket] = word;
    answered_at[e.ticket] = $realtime;

    // Sensor controls act by the time their response leaves
    if (e.request[63:62] == OP_WRITE && e.request[57:48] == ADDRESS_SENSOR_CONTROL) begin
      if (e.request[0] && (!sensor_enabled || sensor_select != e.request[2:1])) sensor_since = $realtime;
      sensor_enabled = e.request[0];
      sensor_select = e.request[2:1];
    end
  endfunction

  // Drop or doom what a reset lost
  function automatic void reset_reached_ring(bit core, bit ring);
    if (core) begin
      model.reset_core();
      live.delete();
      live_index.delete();
      core_expect.delete();
      verdict_counts = '{0, 0, 0};
      damage_punt_seen = 1'b0;
      unresolved = 1'b0;
      doomed_words.delete();
      last_delivered_id = model.applied;
    end
    if (ring) begin
      if (core_expect.size() > 0) begin
        if (!unresolved) doomed_base = last_delivered_id;
        foreach (core_expect[i]) doomed_words.push_back(core_expect[i].request);
        unresolved = 1'b1;
        core_expect.delete();
      end
      model.reset_ring();
      sensor_ever_enabled = 1'b0;
      sensor_enabled = 1'b0;
      sensor_select = 2'd0;
    end
    ring_expect.delete();
    either_expect.delete();
  endfunction

  always @(posedge ring_clk) begin
    bit take;
    bit give;
    bit seen;
    bit held;
    ring_cycle++;

    // Track the resets as the ring side must see them
    if (rst_n !== 1'b1) core_low_edges++;
    else core_low_edges = 0;
    if (ring_rst_n !== 1'b1) ring_low_edges++;
    else ring_low_edges = 0;
    if (core_low_edges == DOOM_EDGES || ring_low_edges == DOOM_EDGES) begin
      reset_reached_ring(core_low_edges == DOOM_EDGES, ring_low_edges == DOOM_EDGES);
    end
    seen = core_low_edges >= SEEN_EDGES || ring_low_edges >= SEEN_EDGES;
    if (ring_rst_n !== 1'b1) ring_high_edges = 0;
    else if (ring_high_edges < 100000) ring_high_edges++;

    // Hold both ports until the core has left reset and the ring reset has passed its synchronizer
    held = seen || (rst_n === 1'b1 && core_release_edges < CORE_RELEASE_EDGES) || ring_high_edges == 1;
    if (rst_n === 1'b1 && ring_rst_n === 1'b1) begin
      if (release_edges < 100000) release_edges++;
    end else begin
      release_edges = 0;
      recovering = 1'b1;
    end

    take = ring_in_valid === 1'b1 && ring_in_ready === 1'b1;
    give = ring_out_valid === 1'b1 && ring_out_ready === 1'b1;
    if (trace_ring) $display("ring %0.1f: in %b/%b %h out %b/%b %h core %0d sensor %0d", $realtime, ring_in_valid, ring_in_ready,
                             ring_in_data, ring_out_valid, ring_out_ready, ring_out_data, core_expect.size(), ring_expect.size());

    if (judge) begin
      if (held) begin
        if (ring_in_ready !== 1'b0) fail($sformatf("ring_in_ready %b while a reset holds the ring side", ring_in_ready));
        if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid %b while a reset holds the ring side", ring_out_valid));
      end else begin
        if ($isunknown(ring_in_ready)) fail("ring_in_ready unknown");
        if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
        if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("ring_out_data unknown while valid");
      end
      if (recovering && ring_in_ready === 1'b1) begin
        recovering = 1'b0;
        if (release_edges > longest_recovery) longest_recovery = release_edges;
      end
      // Every outstanding request counts against the buffer, which is the safe side
      if (release_edges >= RECOVER_EDGES && core_pending() + sensor_pending() < BUFFER_WORDS &&
          sensor_pending() < SENSOR_WAITING && ring_in_ready !== 1'b1) begin
        fail($sformatf("ring_in_ready %b at ring edge %0d after the resets, %0d core and %0d sensor requests outstanding",
                       ring_in_ready, release_edges, core_pending(), sensor_pending()));
      end
      if (previous_out_stall && !seen && release_edges > 0) begin
        if (ring_out_valid !== 1'b1) fail("ring_out_valid fell before the response was taken");
        else if (ring_out_data !== previous_out_data) fail($sformatf("ring_out_data changed from %h to %h before it was taken",
                                                                     previous_out_data, ring_out_data));
      end
      if (ring_out_valid === 1'b1 && core_expect.size() == 0 && ring_expect.size() == 0 && either_expect.size() == 0 && !give) begin
        fail($sformatf("ring_out_valid with no request outstanding, data %h", ring_out_data));
      end
      if (alarm !== thermal_sensor_env::over_temp) fail($sformatf("alarm %b, sensor over_temp %b", alarm, thermal_sensor_env::over_temp));
    end
    previous_out_stall = ring_out_valid === 1'b1 && ring_out_ready !== 1'b1;
    previous_out_data = ring_out_data;

    if (take) begin
      if (!offer_active) fail("internal: word taken with nothing offered");
      else take_request(offer);
      offer_active = 1'b0;
    end
    // Judge no response before reset has acted, since the synchronized ring reset is unknown at power-up
    if (give && judge) deliver_response(ring_out_data);

    // Offer the next word
    if (!offer_active && tx_queue.size() > 0 && random_below(100) >= offer_gap_percent) begin
      offer = tx_queue.pop_front();
      offer_active = 1'b1;
    end
    ring_in_valid <= offer_active;
    ring_in_data <= offer_active ? offer.word : random64();

    case (ready_mode)
      READY_ALWAYS: ring_out_ready <= 1'b1;
      READY_NEVER: ring_out_ready <= 1'b0;
      default: ring_out_ready <= random_below(100) < ready_percent;
    endcase
  end

  // ------------------------------------------------------------------
  // Test steps

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit ring_quiet();
    return tx_queue.size() == 0 && !offer_active && core_expect.size() == 0 && ring_expect.size() == 0 &&
           either_expect.size() == 0;
  endfunction

  // Wait until every request has its response
  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while (!ring_quiet() && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_quiet()) begin
      fail($sformatf("requests still open after %0d ring cycles: %0d queued, %0d core, %0d sensor responses due",
                     limit, tx_queue.size() + offer_active, core_expect.size(), ring_expect.size()));
      finish_bench();
    end
    ring_cycles(2);
  endtask

  task automatic wait_response(int ticket, output bit [63:0] word, input int limit = 20000);
    int waited;
    waited = 0;
    while (!response_of.exists(ticket) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!response_of.exists(ticket)) begin
      fail($sformatf("no response to ticket %0d after %0d ring cycles", ticket, limit));
      finish_bench();
    end
    word = response_of[ticket];
  endtask

  task automatic read_register(bit [9:0] address, output bit [31:0] value);
    int ticket;
    bit [63:0] word;
    ticket = send(read_word(address));
    wait_response(ticket, word);
    value = word[31:0];
  endtask

  task automatic request(bit [63:0] word, output bit [7:0] status);
    int ticket;
    bit [63:0] response;
    ticket = send(word);
    wait_response(ticket, response);
    status = response[47:40];
  endtask

  // Check that the model agrees with the status that a scenario is built on
  task automatic expect_status(bit [63:0] word, bit [7:0] wanted, string what);
    bit [7:0] status;
    request(word, status);
    if (status != wanted) fail($sformatf("%s: status %h, scenario needs %h", what, status, wanted));
  endtask

  task automatic configure_class(int c, bit ipv6, int len);
    void'(send(write_word(ADDRESS_CLASS_CONFIG + 10'(c), {23'h0, ipv6, 2'b0, 6'(len)})));
  endtask

  task automatic enable_groups(bit [31:0] value);
    for (int g = 0; g < 32; g++) void'(send(write_word(10'(g), value)));
  endtask

  // Classes of a typical edge: IPv4 0 to 7, IPv6 8 to 15
  localparam int FIRST_IPV6_CLASS = 8;
  int standard_length [CLASSES] = '{8, 12, 16, 18, 20, 22, 23, 24, 24, 28, 29, 32, 36, 40, 44, 48};

  task automatic configure_standard();
    for (int c = 0; c < CLASSES; c++) configure_class(c, c >= FIRST_IPV6_CLASS, standard_length[c]);
  endtask

  function automatic bit [47:0] random_prefix(int c);
    return random64() & sav_model::prefix_mask(int'(model.length[c]));
  endfunction

  // Current-state verdict of one key, to confirm a scenario
  function automatic int model_verdict(key_t k);
    bit damage;
    bit [2:0] allowed;
    allowed = model.verdict_set(sav_model::fold(k.address, k.ipv6), k.ipv6, k.iface, model.applied, model.applied, damage);
    for (int v = 0; v < 3; v++) if (allowed[v]) return v;
    return -1;
  endfunction

  task automatic expect_model(key_t k, int wanted, string what);
    int got;
    got = model_verdict(k);
    if (got != wanted) fail($sformatf("%s: model verdict %0d, scenario needs %0d", what, got, wanted));
  endtask

  // Present keys and wait for their verdicts
  task automatic probe(key_t k, int copies = 1);
    repeat (copies) forced_keys.push_back(k);
  endtask

  task automatic wait_probes();
    int waited;
    waited = 0;
    while (forced_keys.size() > 0 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    core_cycles(LATENCY + 3);
  endtask

  // Find a prefix whose bank j counter is the one given
  function automatic bit [47:0] prefix_on_counter(int c, bit [9:0] iface, int j, bit [11:0] index, bit [47:0] avoid);
    bit [47:0] p;
    for (int tries = 0; tries < 400000; tries++) begin
      p = random_prefix(c);
      if (p != avoid && model.counter_index(c, j, iface, p) == index) return p;
    end
    fail("bench: no prefix found on the counter");
    return '0;
  endfunction

  // Find a prefix whose bank j counter lies in the same counter word
  function automatic bit [47:0] prefix_on_counter_word(int c, bit [9:0] iface, int j, bit [11:0] index, bit [47:0] avoid);
    bit [47:0] p;
    bit [11:0] other;
    for (int tries = 0; tries < 400000; tries++) begin
      p = random_prefix(c);
      other = model.counter_index(c, j, iface, p);
      if (p != avoid && other[11:4] == index[11:4] && other != index) return p;
    end
    fail("bench: no prefix found in the counter word");
    return '0;
  endfunction

  // Find a prefix on any interface whose bank j counter is the one given, or another in its word
  function automatic void entry_on_counter(int c, int j, bit [11:0] index, bit same_word, output bit [9:0] iface,
                                           output bit [47:0] prefix);
    bit [11:0] other;
    for (int tries = 0; tries < 400000; tries++) begin
      iface = 10'(random64());
      prefix = random_prefix(c);
      other = model.counter_index(c, j, iface, prefix);
      if (model.holds(c, iface, prefix)) continue;
      if (same_word ? (other[11:4] == index[11:4] && other != index) : other == index) return;
    end
    fail("bench: no entry found on the counter");
  endfunction

  // Find a prefix whose half-h table word is the one given
  function automatic bit [47:0] prefix_on_word(int c, bit [9:0] iface, int h, bit [9:0] word, bit [47:0] avoid);
    bit [47:0] p;
    for (int tries = 0; tries < 400000; tries++) begin
      p = random_prefix(c);
      if (p != avoid && model.table_hash(h, model.entry_tag(c, iface, p)) == word) return p;
    end
    fail("bench: no prefix found on the table word");
    return '0;
  endfunction

  // Find a new prefix whose words in both halves are the ones given. The table hash is linear in the tag
  // bits, so the prefix bits that correct a random start are solved for by elimination.
  function automatic bit [47:0] prefix_on_words(int c, bit [9:0] iface, bit [9:0] word0, bit [9:0] word1);
    bit [19:0] basis [20];
    bit [47:0] basis_bits [20];
    bit [19:0] row;
    bit [47:0] bits;
    bit [19:0] residue;
    bit [47:0] mask;
    bit [47:0] prefix;
    bit [61:0] tag;

    // Reduce the word change of every prefix bit that the class keeps
    mask = sav_model::prefix_mask(int'(model.length[c]));
    foreach (basis[b]) begin
      basis[b] = '0;
      basis_bits[b] = '0;
    end
    for (int n = 0; n < 48; n++) begin
      if (!mask[n]) continue;
      row = {model.table_hash(1, 62'(1) << n), model.table_hash(0, 62'(1) << n)};
      bits = 48'(1) << n;
      for (int b = 19; b >= 0 && row != 0; b--) begin
        if (!row[b]) continue;
        if (basis[b] == 0) begin
          basis[b] = row;
          basis_bits[b] = bits;
          row = '0;
        end else begin
          row ^= basis[b];
          bits ^= basis_bits[b];
        end
      end
    end

    // Correct random starts until one gives a prefix that the class does not hold
    for (int tries = 0; tries < 100; tries++) begin
      prefix = random_prefix(c);
      tag = model.entry_tag(c, iface, prefix);
      residue = {model.table_hash(1, tag) ^ word1, model.table_hash(0, tag) ^ word0};
      for (int b = 19; b >= 0; b--) begin
        if (residue[b] && basis[b] != 0) begin
          residue ^= basis[b];
          prefix ^= basis_bits[b];
        end
      end
      if (residue == 0 && !model.holds(c, iface, prefix)) return prefix;
    end
    fail("bench: no prefix found on the two table words");
    return '0;
  endfunction

  function automatic bit word_empty(int h, bit [9:0] word);
    return sav_model::is_free(model.entry[h][word][0]) && sav_model::is_free(model.entry[h][word][1]);
  endfunction

  function automatic bit [9:0] word_of(int c, bit [9:0] iface, bit [47:0] prefix, int h);
    return model.table_hash(h, model.entry_tag(c, iface, prefix));
  endfunction

  function automatic key_t key_of_tag(bit [61:0] tag);
    return key_for(int'(tag[61:58]), tag[57:48], tag[47:0]);
  endfunction

  // Reset pulses, placed clear of every clock edge
  task automatic pulse_reset(bit core, bit ring, real width = RESET_NS);
    if (core) begin
      rst_n = 1'b0;
      core_assert_time = $realtime;
    end
    if (ring) ring_rst_n = 1'b0;
    #(width);
    if (core) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // Wait for the block to take ring words again
  task automatic wait_ring_ready();
    int waited;
    waited = 0;
    while (ring_in_ready !== 1'b1 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_in_ready !== 1'b1) fail("ring_in_ready stays 0 after the resets");
  endtask

  // Read back what a ring reset left open, and keep the matching state
  task automatic resolve_ring_reset();
    bit [9:0] addresses [$];
    bit [31:0] values [$];
    int tickets [$];
    bit [63:0] word;
    bit [1:0] op;
    int fits;
    longint chosen;
    longint state;
    bit same;

    if (!unresolved) return;
    addresses.push_back(ADDRESS_TABLE_ENTRIES);
    foreach (doomed_words[i]) begin
      op = doomed_words[i][63:62];
      if (op <= OP_DELETE) addresses.push_back(ADDRESS_CLASS_ENTRIES + 10'(doomed_words[i][61:58]));
      if (op == OP_WRITE) addresses.push_back(doomed_words[i][57:48]);
    end
    foreach (addresses[i]) tickets.push_back(send(read_word(addresses[i]), TX_RESOLVER));
    foreach (tickets[i]) begin
      wait_response(tickets[i], word);
      values.push_back(word[31:0]);
    end

    // Find how many of the open requests took effect
    fits = 0;
    chosen = doomed_base;
    for (int m = 0; m <= doomed_words.size(); m++) begin
      state = doomed_base + m;
      same = 1'b1;
      foreach (addresses[i]) if (model.register_at(state, addresses[i]) != values[i]) same = 1'b0;
      if (same) begin
        fits++;
        chosen = state;
      end
    end
    if (fits == 0) begin
      fail($sformatf("state after the ring reset fits no prefix of the %0d open requests", doomed_words.size()));
      foreach (doomed_words[i]) $display("  open request %h", doomed_words[i]);
      foreach (addresses[i]) begin
        $write("  register %h reads %0d; after 0 to %0d open requests:", addresses[i], values[i], doomed_words.size());
        for (int m = 0; m <= doomed_words.size(); m++) $write(" %0d", model.register_at(doomed_base + m, addresses[i]));
        $display("");
      end
    end else if (fits > 1) begin
      $display("note: %0d prefixes of the open requests match the read-back; taking the longest", fits);
    end
    $display("  ring reset: %0d of %0d open requests took effect", chosen - doomed_base, doomed_words.size());
    model.rollback(chosen);
    live_rebuild();
    unresolved = 1'b0;
    doomed_words.delete();
  endtask

  task automatic set_over_temp(bit value);
    thermal_sensor_env::over_temp = value;
    over_temp_changed = $realtime;
    #0.01;
    if (alarm !== value) fail($sformatf("alarm %b right after over_temp became %b", alarm, value));
  endtask

  task automatic set_sensor_code(int select, bit [11:0] value);
    thermal_sensor_env::code[select] = value;
    code_changed[select] = $realtime;
  endtask

  `include "sav_tb_tests.svh"

  // ------------------------------------------------------------------
  // Run

  initial begin
    int value;
    real number;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = longint'(value);
    if ($value$plusargs("period_ns=%f", number)) core_period = number;
    if ($value$plusargs("ring_period_ns=%f", number)) ring_period = number;
    // Vary the phase between the clocks with the seed, clear of every core clock edge
    ring_phase = 1.17 + 0.05 * real'(seed % 4);
    if ($value$plusargs("ring_phase_ns=%f", number)) ring_phase = number;
    if ($test$plusargs("trace_ring")) trace_ring = 1'b1;
    random_state = seed * 64'h1000_0000_01B3 + 64'd7;

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pkt_valid = 1'b0;
    pkt_src_addr = '0;
    pkt_ipv6 = 1'b0;
    pkt_iface = '0;
    pkt_tag = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    thermal_sensor_env::over_temp = 1'b0;
    for (int s = 0; s < 4; s++) thermal_sensor_env::code[s] = 12'(s * 273 + 5);
    for (int s = 0; s < SLOTS; s++) slots[s] = '{default: 0};

    model = new();
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, core_period, ring_period);
    check_model();

    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    // Reset both domains and let the reset act before judging outputs
    #(RESET_NS + 20.13);
    judge = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_ready();

    case (test_name)
      "workload": test_workload();
      "fill": test_fill();
      "ordering": test_ordering();
      "resets": test_resets();
      "hazards": test_hazards();
      "verdicts": test_verdicts();
      "requests": test_requests();
      "random": test_random();
      "update_streams": test_update_streams();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    key_mode = KEYS_NONE;
    core_cycles(LATENCY + 5);
    if (verdicts_checked == 0 && test_name != "fill") fail("no verdict was checked");
    if (responses_checked == 0) fail("no response was checked");
    $display("FIGURE cycles %0d", core_cycle);
    finish_bench();
  end

endmodule
