// Update slot sequencer

module sav_update_sequencer
  import sav_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       link_reset,

  input  logic                                       hash_valid,
  input  logic                                       hash_update,
  input  logic                                       hash_drop,
  input  logic [1:0]                                 hash_op,
  input  logic [CLASS_BITS-1:0]                      hash_class,
  input  logic [IFACE_BITS-1:0]                      hash_address,
  input  logic [KEY_BITS-1:0]                        hash_key,
  input  logic [BANKS_PER_CLASS-1:0][7:0]            hash_bank,
  input  logic [1:0][9:0]                            hash_table,
  input  logic                                       conflict_head,
  input  logic [1:0]                                 conflict_context,
  output logic                                       hash_take,

  output logic                                       head_valid,
  output logic                                       head_update,
  output logic                                       head_drop,
  output logic [1:0]                                 head_op,
  output logic [CLASS_BITS-1:0]                      head_class,
  output logic [IFACE_BITS-1:0]                      head_address,
  output logic [KEY_BITS-1:0]                        head_key,
  output logic [BANKS_PER_CLASS-1:0][7:0]            head_bank,
  output logic [1:0][9:0]                            head_table,

  output logic [1:0][CLASS_BITS-1:0]                 context_class,
  output logic [1:0][BANKS_PER_CLASS-1:0][7:0]       context_bank,
  output logic [1:0][1:0][9:0]                       context_table,

  output logic                                       command_ready,
  input  logic                                       command_done,
  input  logic                                       config_request,
  input  logic                                       corrupt_armed,
  output logic                                       corrupt_used,
  output logic                                       count_valid,
  output logic                                       count_delete,
  output logic [CLASS_BITS-1:0]                      count_class,

  output logic                                       issue_valid,
  output logic [2:0]                                 issue_op,
  output logic [CLASS_BITS-1:0]                      issue_class,
  output logic                                       issue_context,
  output logic                                       issue_delete,
  output logic                                       issue_corrupt,
  output logic [KEY_BITS-1:0]                        issue_key,
  output logic [IFACE_BITS-1:0]                      issue_iface,
  output logic                                       issue_ipv6,
  input  logic                                       issue_taken,

  input  logic                                       answer_valid,
  input  logic                                       answer_present,
  input  logic                                       answer_free,
  input  logic                                       answer_movable,
  input  logic                                       answer_saturated,

  input  logic                                       result_space,
  output logic                                       result_push,
  output logic                                       result_drop,
  output logic                                       result_delete,
  output logic [CLASS_BITS-1:0]                      result_class,
  output logic [IFACE_BITS-1:0]                      result_iface,
  output logic [7:0]                                 result_status
);

  // Context phases
  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_WAIT    = 3'd1;
  localparam logic [2:0] PHASE_DISCARD = 3'd2;
  localparam logic [2:0] PHASE_REREAD  = 3'd3;
  localparam logic [2:0] PHASE_MOVE    = 3'd4;
  localparam logic [2:0] PHASE_COMMIT  = 3'd5;
  localparam logic [2:0] PHASE_LAST    = 3'd6;
  localparam logic [2:0] PHASE_DONE    = 3'd7;

  // Outcomes, equal to the low bits of the status codes
  localparam logic [1:0] RESULT_DONE      = 2'd0;
  localparam logic [1:0] RESULT_DUPLICATE = 2'd1;
  localparam logic [1:0] RESULT_ABSENT    = 2'd2;
  localparam logic [1:0] RESULT_FULL      = 2'd3;

  // The dependent slot may be loaded two edges before WRITE_DELAY, since taking it needs one more edge
  localparam int TIMER_BITS = $clog2(WRITE_DELAY);
  localparam logic [TIMER_BITS-1:0] TIMER_START = TIMER_BITS'(WRITE_DELAY - 2);

  logic [1:0][2:0]            phase;
  logic [1:0][TIMER_BITS-1:0] timer;
  logic [1:0]                 context_delete;
  logic [1:0]                 context_drop;
  logic [1:0]                 context_saturated;
  logic [1:0][1:0]            context_result;
  logic [1:0][IFACE_BITS-1:0] context_iface;
  logic [1:0][KEY_BITS-1:0]   context_key;
  logic                       oldest;
  logic [1:0]                 head_conflict;

  logic                       moving_active;
  logic                       moving_context;
  logic [2:0]                 moving_step;
  logic [1:0]                 moving_writes;

  logic [1:0]                 pending_count;
  logic [1:0]                 pending_context;

  logic                       issue_free;
  logic                       read_taken;
  logic                       write_taken;
  logic                       answer_here;
  logic                       answer_context;
  logic                       answer_moving;
  logic                       relocate_found;
  logic [1:0]                 moving;
  logic [1:0]                 settled;
  logic [1:0]                 want;
  logic [1:0]                 open;
  logic                       start_blocked;
  logic                       free_context;
  logic                       want_start;
  logic                       pick_oldest;
  logic                       pick_younger;
  logic                       pick_start;
  logic                       pick_context;
  logic [2:0]                 pick_phase;
  logic                       load;
  logic                       start;
  logic [2:0]                 load_op;
  logic                       load_delete;
  logic                       head_release;
  logic                       result_last;
  logic [1:0]                 result_code;
  logic                       issue_config;

  // Slot events
  assign issue_free = ~issue_valid | issue_taken;
  assign read_taken = issue_taken & ((issue_op == SLOT_READ) | (issue_op == SLOT_MOVE_READ));
  assign write_taken = issue_taken & (issue_op == SLOT_WRITE);

  // Match the answer to the oldest read still unanswered
  assign answer_here = answer_valid & (pending_count != 2'd0);
  assign answer_context = pending_context[0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      moving[k] = moving_active & (moving_context == 1'(k));
    end
  end

  assign answer_moving = moving[answer_context];
  assign relocate_found = answer_here & (phase[answer_context] == PHASE_WAIT) & ~answer_moving
                        & ~context_delete[answer_context] & ~answer_present & ~answer_free & answer_movable;

  // Decide which context may use the next slot. Answers return in issue order and the older
  // context wins a tie, so an older write always goes ahead of a younger write or MOVE_READ.
  // A discarded update reads again only once the relocating one has its last slot loaded.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      settled[k] = (phase[1-k] == PHASE_IDLE) | (phase[1-k] == PHASE_LAST) | (phase[1-k] == PHASE_DONE);
      want[k] = (((phase[k] == PHASE_COMMIT) | (phase[k] == PHASE_MOVE)) & (timer[k] == '0))
              | ((phase[k] == PHASE_REREAD) & settled[k]);
      open[k] = (phase[k] == PHASE_WAIT) | (phase[k] == PHASE_COMMIT);
    end
  end

  assign start_blocked = moving_active
                       | (phase[0] == PHASE_DISCARD) | (phase[1] == PHASE_DISCARD)
                       | (phase[0] == PHASE_REREAD) | (phase[1] == PHASE_REREAD);
  assign free_context = phase[0] != PHASE_IDLE;

  // Start no update while an answer is decided, so a relocation always sees its younger read
  assign want_start = head_valid & head_update & (phase[free_context] == PHASE_IDLE) & ~start_blocked
                    & ~|(open & head_conflict) & ~answer_valid;

  assign pick_oldest = want[oldest];
  assign pick_younger = ~pick_oldest & want[~oldest];
  assign pick_start = ~pick_oldest & ~pick_younger & want_start;
  assign pick_context = pick_oldest ? oldest : (pick_younger ? ~oldest : free_context);
  assign pick_phase = phase[pick_context];
  assign load = issue_free & (pick_oldest | pick_younger | pick_start);
  assign start = issue_free & pick_start;

  always_comb begin
    if (pick_start | (pick_phase == PHASE_REREAD)) begin
      load_op = SLOT_READ;
    end else if (pick_phase == PHASE_MOVE) begin
      load_op = SLOT_MOVE_READ;
    end else if (moving[pick_context] & (moving_writes != 2'd0)) begin
      load_op = SLOT_MOVE_WRITE;
    end else begin
      load_op = SLOT_WRITE;
    end
  end

  assign load_delete = pick_start ? head_op[0] : context_delete[pick_context];
  assign corrupt_used = load & (load_op == SLOT_WRITE) & ~load_delete;

  // Issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_op <= SLOT_IDLE;
      issue_context <= 1'b0;
      issue_delete <= 1'b0;
      issue_corrupt <= 1'b0;
    end else if (load) begin
      issue_valid <= 1'b1;
      issue_op <= load_op;
      issue_context <= pick_context;
      issue_delete <= load_delete;
      issue_corrupt <= corrupt_used & corrupt_armed;
    end else if (config_request) begin
      issue_valid <= 1'b1;
      issue_op <= SLOT_CONFIG;
      issue_context <= 1'b0;
      issue_delete <= 1'b0;
      issue_corrupt <= 1'b0;
    end else if (issue_taken) begin
      issue_valid <= 1'b0;
    end
  end

  // Drive the slot fields from the context, or from the head for CONFIG
  assign issue_config = issue_op == SLOT_CONFIG;
  assign issue_class = issue_config ? head_address[CLASS_BITS-1:0] : context_class[issue_context];
  assign issue_key = issue_config ? {{(KEY_BITS-6){1'b0}}, head_key[5:0]} : context_key[issue_context];
  assign issue_iface = context_iface[issue_context];
  assign issue_ipv6 = issue_config & head_key[8];

  // Answers in issue order. Each context waits for at most one answer, so two entries are enough
  // and a read is never taken while two answers are still due.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_count <= 2'd0;
      pending_context <= 2'b00;
    end else begin
      case ({read_taken, answer_here})
        2'b10: begin
          pending_count <= pending_count + 2'd1;
          pending_context[pending_count[0]] <= issue_context;
        end
        2'b01: begin
          pending_count <= pending_count - 2'd1;
          pending_context[0] <= pending_context[1];
        end
        2'b11: begin
          pending_context[0] <= issue_context;
        end
        default: begin
        end
      endcase
    end
  end

  // Context phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      timer <= '0;
      context_drop <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin

        // Decide on the answer of a read
        if (answer_here & (answer_context == 1'(k))) begin
          if (phase[k] == PHASE_DISCARD) begin
            phase[k] <= PHASE_REREAD;
          end else if (moving[k]) begin
            if (answer_free) begin
              phase[k] <= PHASE_COMMIT;
            end else if (answer_movable & (moving_step != 3'(MAX_MOVES))) begin
              phase[k] <= PHASE_MOVE;
            end else begin
              phase[k] <= PHASE_DONE;
            end
          end else if (context_delete[k]) begin
            phase[k] <= answer_present ? PHASE_COMMIT : PHASE_DONE;
          end else if (answer_present) begin
            phase[k] <= PHASE_DONE;
          end else if (answer_free) begin
            phase[k] <= PHASE_COMMIT;
          end else if (answer_movable) begin
            phase[k] <= PHASE_MOVE;
          end else begin
            phase[k] <= PHASE_DONE;
          end
        end

        // Discard the younger read when the older update relocates
        if (relocate_found & (answer_context != 1'(k)) & (phase[k] == PHASE_WAIT)) begin
          phase[k] <= PHASE_DISCARD;
        end

        // Advance when a slot is loaded
        if (load & (pick_context == 1'(k))) begin
          if (load_op == SLOT_WRITE) begin
            phase[k] <= PHASE_LAST;
          end else if (load_op != SLOT_MOVE_WRITE) begin
            phase[k] <= PHASE_WAIT;
          end
        end

        // Finish when the write is taken
        if (write_taken & (issue_context == 1'(k))) begin
          phase[k] <= PHASE_DONE;
        end

        // Release once the result is pushed
        if (result_push & (oldest == 1'(k))) begin
          phase[k] <= PHASE_IDLE;
        end

        // Time the dependent slot from the read
        if (read_taken & (issue_context == 1'(k))) begin
          timer[k] <= TIMER_START;
        end else if (timer[k] != '0) begin
          timer[k] <= timer[k] - 1'b1;
        end

        if (start & (free_context == 1'(k))) begin
          context_drop[k] <= head_drop | link_reset;
        end else begin
          context_drop[k] <= context_drop[k] | link_reset;
        end
      end
    end
  end

  // Context results
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (answer_here & (answer_context == 1'(k)) & (phase[k] == PHASE_WAIT)) begin
        if (moving[k]) begin
          context_result[k] <= RESULT_FULL;
        end else begin
          context_saturated[k] <= answer_saturated;
          if (context_delete[k]) begin
            context_result[k] <= RESULT_ABSENT;
          end else if (answer_present) begin
            context_result[k] <= RESULT_DUPLICATE;
          end else begin
            context_result[k] <= RESULT_FULL;
          end
        end
      end
      if (write_taken & (issue_context == 1'(k))) begin
        context_result[k] <= RESULT_DONE;
      end
    end
  end

  // Context fields, fixed while the update is in flight
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (start & (free_context == 1'(k))) begin
        context_delete[k] <= head_op[0];
        context_class[k] <= head_class;
        context_iface[k] <= head_address;
        context_key[k] <= head_key;
        context_bank[k] <= head_bank;
        context_table[k] <= head_table;
      end
    end
  end

  // Relocation state, one relocating update at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      moving_active <= 1'b0;
      moving_context <= 1'b0;
      moving_step <= '0;
      moving_writes <= '0;
    end else begin
      if (relocate_found) begin
        moving_active <= 1'b1;
        moving_context <= answer_context;
        moving_step <= '0;
      end
      if (answer_here & answer_moving & (phase[answer_context] == PHASE_WAIT)) begin
        if (answer_free) begin
          moving_writes <= moving_step[2:1];
        end else if (~answer_movable | (moving_step == 3'(MAX_MOVES))) begin
          moving_active <= 1'b0;
        end
      end
      if (load & (load_op == SLOT_MOVE_READ)) begin
        moving_step <= moving_step + 3'd1;
      end
      if (load & (load_op == SLOT_MOVE_WRITE)) begin
        moving_writes <= moving_writes - 2'd1;
      end
      if (load & (load_op == SLOT_WRITE) & moving[pick_context]) begin
        moving_active <= 1'b0;
      end
    end
  end

  // Age order of the contexts
  always_ff @(posedge clk) begin
    if (reset) begin
      oldest <= 1'b0;
    end else if (start) begin
      oldest <= ((phase[~free_context] != PHASE_IDLE) & ~(result_push & (oldest == ~free_context)))
              ? ~free_context : free_context;
    end else if (result_push) begin
      oldest <= ~oldest;
    end
  end

  // Head request
  assign head_release = start | command_done;
  assign hash_take = hash_valid & (~head_valid | head_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_drop <= 1'b0;
    end else if (hash_take) begin
      head_valid <= 1'b1;
      head_drop <= hash_drop | link_reset;
    end else begin
      head_valid <= head_valid & ~head_release;
      head_drop <= head_drop | link_reset;
    end
  end

  // Carry the hazard flags over when the head moves into a context
  always_ff @(posedge clk) begin
    if (hash_take) begin
      head_update <= hash_update;
      head_op <= hash_op;
      head_class <= hash_class;
      head_address <= hash_address;
      head_key <= hash_key;
      head_bank <= hash_bank;
      head_table <= hash_table;
      for (int k = 0; k < 2; k++) begin
        head_conflict[k] <= (start & (free_context == 1'(k))) ? conflict_head : conflict_context[k];
      end
    end
  end

  assign command_ready = head_valid & ~head_update & (phase[0] == PHASE_IDLE) & (phase[1] == PHASE_IDLE);

  // Counts follow the taken writes
  assign count_valid = write_taken;
  assign count_delete = issue_delete;
  assign count_class = context_class[issue_context];

  // Results in request order, the last write's result in the edge that takes it
  assign result_last = (phase[oldest] == PHASE_LAST) & write_taken & (issue_context == oldest);
  assign result_push = result_space & ((phase[oldest] == PHASE_DONE) | result_last);
  assign result_code = result_last ? RESULT_DONE : context_result[oldest];
  assign result_drop = context_drop[oldest];
  assign result_delete = context_delete[oldest];
  assign result_class = context_class[oldest];
  assign result_iface = context_iface[oldest];
  assign result_status = {context_saturated[oldest] & (result_code == RESULT_DONE), 5'd0, result_code};

endmodule
