// Confirm hold buffers and relocation path

module sav_confirm_hold
  import sav_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      clearing,
  input  logic                      table_read,
  input  logic                      table_write,
  input  logic                      move_read,
  input  logic                      move_write,
  input  logic                      slot_context,
  input  logic                      slot_delete,
  input  logic                      slot_corrupt,
  input  logic [ENTRY_TAG_BITS-1:0] entry_tag,
  output logic [2:0]                move_step,
  output logic [ENTRY_TAG_BITS-1:0] victim_tag,
  output logic [1:0]                write_enable,
  output logic [1:0][9:0]           write_index,
  output logic [1:0][127:0]         write_data,
  input  logic                      capture_read,
  input  logic                      capture_move,
  input  logic                      capture_context,
  input  logic [2:0]                capture_step,
  input  logic [1:0][9:0]           capture_index,
  input  logic [1:0][127:0]         word,
  input  logic [1:0][1:0]           entry_good,
  input  logic [1:0][1:0]           entry_equal,
  input  logic                      captured,
  output logic                      revisit
);

  // READ holds, by context and half
  logic [1:0]             held_clock;
  logic [1:0][1:0][127:0] held_word;
  logic [1:0][1:0][9:0]   held_index;
  logic [1:0][1:0][1:0]   held_good;
  logic [1:0][1:0][1:0]   held_equal;

  // MOVE_READ holds, by step (step s reads half s mod 2)
  logic [MAX_MOVES:1]        step_clock;
  logic [MAX_MOVES:1][127:0] step_word;
  logic [MAX_MOVES:1][9:0]   step_index;
  logic [MAX_MOVES:1][1:0]   step_good;

  // Relocation path P0 to P4
  logic [2:0]                path_length;
  logic [2:0]                write_step;
  logic [MAX_MOVES:0][127:0] path_word;
  logic [MAX_MOVES:0][9:0]   path_index;
  logic [MAX_MOVES:0][1:0]   path_good;
  logic [MAX_MOVES:0]        path_victim_entry;
  logic [MAX_MOVES:0]        path_free_entry;
  logic [MAX_MOVES-1:0][63:0] path_victim;
  logic [MAX_MOVES:0][63:0]  path_source;

  logic [63:0]       new_entry;
  logic              plain;
  logic              relocate;
  logic [1:0][127:0] own_word;
  logic [1:0][9:0]   own_index;
  logic [1:0][1:0]   own_free;
  logic [1:0][1:0]   own_found;
  logic [3:0]        insert_place;
  logic [1:0][2:0]   move_target;
  logic [1:0]        move_active;
  logic [1:0]        move_entry;
  logic [1:0][1:0]   replace;
  logic [1:0][127:0] base;
  logic [1:0][63:0]  source;
  logic [1:0][127:0] merged;
  logic [1:0]        data_clock;

  logic [MAX_MOVES-1:0][9:0] capture_path_index;
  logic                      revisit_next;

  // Victims
  logic [1:0]                     held_victim_entry;
  logic [1:0][63:0]               held_victim;
  logic [MAX_MOVES:1]             step_victim_entry;
  logic [MAX_MOVES:1][63:0]       step_victim;
  logic                           victim_clock;
  logic [1:0][ENTRY_TAG_BITS-1:0] next_victim_tag;
  logic [1:0][ENTRY_TAG_BITS-1:0] victim_tag_hold;

  // Hold both words of a READ in its context (edge 13)
  for (genvar x = 0; x < 2; x++) begin : g_held
    sav_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture_read & (capture_context == 1'(x))),
      .scan_en  (scan_en),
      .gated_clk(held_clock[x])
    );

    logic [1:0][127:0] word_hold;
    logic [1:0][9:0]   index_hold;
    logic [1:0][1:0]   good_hold;
    logic [1:0][1:0]   equal_hold;

    always_ff @(posedge held_clock[x]) begin
      word_hold <= word;
      index_hold <= capture_index;
      good_hold <= entry_good;
      equal_hold <= entry_equal;
    end

    assign held_word[x] = word_hold;
    assign held_index[x] = index_hold;
    assign held_good[x] = good_hold;
    assign held_equal[x] = equal_hold;
  end

  // Hold the word read by each relocation step (edge 13)
  for (genvar s = 1; s <= MAX_MOVES; s++) begin : g_step
    sav_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture_move & (capture_step == 3'(s))),
      .scan_en  (scan_en),
      .gated_clk(step_clock[s])
    );

    logic [127:0] word_hold;
    logic [9:0]   index_hold;
    logic [1:0]   good_hold;

    always_ff @(posedge step_clock[s]) begin
      word_hold <= word[s % 2];
      index_hold <= capture_index[s % 2];
      good_hold <= entry_good[s % 2];
    end

    assign step_word[s] = word_hold;
    assign step_index[s] = index_hold;
    assign step_good[s] = good_hold;
  end

  // Count the steps since the READ, then write the path back from its end
  always_ff @(posedge clk) begin
    if (reset) begin
      path_length <= '0;
      write_step <= '0;
    end else if (table_read) begin
      path_length <= '0;
    end else if (move_read) begin
      path_length <= move_step;
      write_step <= move_step;
    end else if (move_write) begin
      write_step <= write_step - 3'd2;
    end
  end

  assign move_step = path_length + 3'd1;

  // Pick a path word's victim: the entry numbered like its half if occupied, else the other
  function automatic logic victim_entry(input logic [127:0] held, input logic [1:0] good, input int half);
    return (good[half] & held[64*half + 63]) ? 1'(half) : 1'(1 - half);
  endfunction

  for (genvar x = 0; x < 2; x++) begin : g_held_victim
    assign held_victim_entry[x] = victim_entry(held_word[x][0], held_good[x][0], 0);
    assign held_victim[x] = held_victim_entry[x] ? held_word[x][0][127:64] : held_word[x][0][63:0];
  end

  for (genvar s = 1; s <= MAX_MOVES; s++) begin : g_step_victim
    assign step_victim_entry[s] = victim_entry(step_word[s], step_good[s], s % 2);
    assign step_victim[s] = step_victim_entry[s] ? step_word[s][127:64] : step_word[s][63:0];
  end

  // Take P0 from the slot's context and P1 to P4 from the step holds
  assign path_word[0] = held_word[slot_context][0];
  assign path_index[0] = held_index[slot_context][0];
  assign path_good[0] = held_good[slot_context][0];
  assign path_victim_entry[0] = held_victim_entry[slot_context];
  assign path_victim[0] = held_victim[slot_context];

  for (genvar s = 1; s <= MAX_MOVES; s++) begin : g_path
    assign path_word[s] = step_word[s];
    assign path_index[s] = step_index[s];
    assign path_good[s] = step_good[s];
    assign path_victim_entry[s] = step_victim_entry[s];
  end

  for (genvar s = 1; s < MAX_MOVES; s++) begin : g_path_victim
    assign path_victim[s] = step_victim[s];
  end

  for (genvar j = 0; j <= MAX_MOVES; j++) begin : g_free
    assign path_free_entry[j] = ~(path_good[j][0] & ~path_word[j][63]);
  end

  // Register the victim of P(s-1) for the next step of either context (edge 14).
  // This keeps the path select out of the hash stage, and is safe because a
  // MOVE_READ comes at least WRITE_DELAY after the READ or MOVE_READ before it.
  for (genvar x = 0; x < 2; x++) begin : g_victim_tag
    assign next_victim_tag[x] = (path_length == '0) ? held_victim[x][ENTRY_TAG_BITS-1:0] : step_victim[path_length][ENTRY_TAG_BITS-1:0];
  end

  sav_clock_gate u_gate_victim (
    .clk      (clk),
    .enable   (captured),
    .scan_en  (scan_en),
    .gated_clk(victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    victim_tag_hold <= next_victim_tag;
  end

  assign victim_tag = victim_tag_hold[slot_context];

  // Build the new entry, with its parity inverted on request
  assign new_entry = {1'b1, ~^entry_tag ^ slot_corrupt, entry_tag};

  // Move the new entry into P0 and each victim into the next path word
  assign path_source[0] = new_entry;

  for (genvar j = 1; j <= MAX_MOVES; j++) begin : g_source
    assign path_source[j] = path_victim[j-1];
  end

  // Classify the held words of the slot's context
  assign own_word = held_word[slot_context];
  assign own_index = held_index[slot_context];

  for (genvar h = 0; h < 2; h++) begin : g_own
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic valid;

      assign valid = own_word[h][64*e + 63];
      assign own_free[h][e] = held_good[slot_context][h][e] & ~valid;
      assign own_found[h][e] = held_good[slot_context][h][e] & valid & held_equal[slot_context][h][e];
    end
  end

  // Insert into the first free entry: half 0 entry 0, entry 1, then half 1
  assign insert_place[0] = own_free[0][0];
  assign insert_place[1] = own_free[0][1] & ~own_free[0][0];
  assign insert_place[2] = own_free[1][0] & ~|own_free[0];
  assign insert_place[3] = own_free[1][1] & ~own_free[1][0] & ~|own_free[0];

  // Split the slot into a plain write and a relocation write
  assign plain = table_write & (path_length == '0);
  assign relocate = move_write | (table_write & (path_length != '0));

  // Write Pp and P(p-1): the even one in half 0, the odd one in half 1
  assign move_target[0] = {write_step[2:1], 1'b0};
  assign move_target[1] = write_step[0] ? write_step : write_step - 3'd1;
  assign move_active[0] = 1'b1;
  assign move_active[1] = write_step != '0;

  for (genvar h = 0; h < 2; h++) begin : g_write
    // Fill the free entry of the path's end, elsewhere replace the victim
    assign move_entry[h] = (move_target[h] == path_length) ? path_free_entry[move_target[h]] : path_victim_entry[move_target[h]];

    always_comb begin
      if (relocate) begin
        replace[h] = move_active[h] ? (move_entry[h] ? 2'b10 : 2'b01) : 2'b00;
        base[h] = path_word[move_target[h]];
        source[h] = path_source[move_target[h]];
        write_index[h] = path_index[move_target[h]];
      end else begin
        replace[h] = !plain ? 2'b00 : slot_delete ? own_found[h] : insert_place[2*h +: 2];
        base[h] = own_word[h];
        source[h] = slot_delete ? '0 : new_entry;
        write_index[h] = own_index[h];
      end
    end

    assign merged[h][63:0] = replace[h][0] ? source[h] : base[h][63:0];
    assign merged[h][127:64] = replace[h][1] ? source[h] : base[h][127:64];
    assign write_enable[h] = |replace[h];

    // Register the write data (edge 11), zero while the table is cleared
    sav_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_enable[h] | clearing),
      .scan_en  (scan_en),
      .gated_clk(data_clock[h])
    );

    logic [127:0] data_hold;

    always_ff @(posedge data_clock[h]) begin
      data_hold <= clearing ? '0 : merged[h];
    end

    assign write_data[h] = data_hold;
  end

  // Compare a step's word with the path words of its half (edge 13)
  assign capture_path_index[0] = held_index[capture_context][0];

  for (genvar j = 1; j < MAX_MOVES; j++) begin : g_capture_path
    assign capture_path_index[j] = step_index[j];
  end

  always_comb begin
    revisit_next = 1'b0;
    for (int j = 0; j < MAX_MOVES; j++) begin
      if (j < int'(capture_step) && j % 2 == int'(capture_step[0]) && capture_path_index[j] == capture_index[capture_step[0]]) begin
        revisit_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    revisit <= revisit_next;
  end

endmodule
