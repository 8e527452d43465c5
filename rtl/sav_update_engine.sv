// Update engine

module sav_update_engine
  import sav_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      link_reset,

  input  logic                      request_valid,
  input  logic [63:0]               request_data,
  output logic                      request_take,
  output logic                      response_valid,
  output logic [63:0]               response_data,
  input  logic                      response_ready,

  output logic                      issue_valid,
  output logic [2:0]                issue_op,
  output logic [3:0]                issue_class,
  output logic                      issue_context,
  output logic                      issue_delete,
  output logic                      issue_corrupt,
  output logic [47:0]               issue_key,
  output logic [9:0]                issue_iface,
  output logic                      issue_ipv6,
  input  logic                      issue_taken,

  input  logic                      answer_valid,
  input  logic                      answer_present,
  input  logic                      answer_free,
  input  logic                      answer_movable,
  input  logic                      answer_damaged,
  input  logic                      answer_saturated,

  output logic [CLASSES-1:0]        class_ipv6,
  output logic [CLASSES-1:0][5:0]   class_length,
  output logic                      enable_write,
  output logic [4:0]                enable_group,
  output logic [31:0]               enable_data,
  input  logic [31:0]               enable_read_data,
  input  logic [31:0]               pass_count,
  input  logic [31:0]               drop_count,
  input  logic [31:0]               punt_count,
  input  logic                      lookup_damaged
);

  logic                                   ready;
  logic                                   command_ahead;

  logic                                   decode_valid;
  logic                                   decode_update;
  logic                                   decode_drop;
  logic [1:0]                             decode_op;
  logic [CLASS_BITS-1:0]                  decode_class;
  logic [1:0]                             decode_local;
  logic [IFACE_BITS-1:0]                  decode_address;
  logic [KEY_BITS-1:0]                    decode_key;
  logic                                   decode_take;

  logic                                   hash_valid;
  logic                                   hash_update;
  logic                                   hash_drop;
  logic [1:0]                             hash_op;
  logic [CLASS_BITS-1:0]                  hash_class;
  logic [IFACE_BITS-1:0]                  hash_address;
  logic [KEY_BITS-1:0]                    hash_key;
  logic [BANKS_PER_CLASS-1:0][7:0]        hash_bank;
  logic [1:0][9:0]                        hash_table;
  logic                                   hash_take;
  logic                                   conflict_head;
  logic [1:0]                             conflict_context;

  logic                                   head_valid;
  logic                                   head_update;
  logic                                   head_drop;
  logic [1:0]                             head_op;
  logic [CLASS_BITS-1:0]                  head_class;
  logic [IFACE_BITS-1:0]                  head_address;
  logic [KEY_BITS-1:0]                    head_key;
  logic [BANKS_PER_CLASS-1:0][7:0]        head_bank;
  logic [1:0][9:0]                        head_table;
  logic [1:0][CLASS_BITS-1:0]             context_class;
  logic [1:0][BANKS_PER_CLASS-1:0][7:0]   context_bank;
  logic [1:0][1:0][9:0]                   context_table;

  logic                                   command_ready;
  logic                                   command_valid;
  logic [7:0]                             command_status;
  logic [31:0]                            command_data;
  logic                                   config_request;
  logic                                   config_taken;
  logic                                   corrupt_armed;
  logic                                   corrupt_used;
  logic                                   count_valid;
  logic                                   count_delete;
  logic [CLASS_BITS-1:0]                  count_class;

  logic                                   result_space;
  logic                                   command_space;
  logic                                   result_push;
  logic                                   result_drop;
  logic                                   result_delete;
  logic [CLASS_BITS-1:0]                  result_class;
  logic [IFACE_BITS-1:0]                  result_iface;
  logic [7:0]                             result_status;

  // Keep later requests out of the mask stage while a register request waits
  assign command_ahead = (hash_valid & ~hash_update) | (head_valid & ~head_update);

  // Request register and mask
  sav_update_decode u_decode (
    .clk            (clk),
    .reset          (reset),
    .link_reset     (link_reset),
    .ready          (ready),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_take   (request_take),
    .class_length   (class_length),
    .command_ahead  (command_ahead),
    .decode_take    (decode_take),
    .decode_valid   (decode_valid),
    .decode_update  (decode_update),
    .decode_drop    (decode_drop),
    .decode_op      (decode_op),
    .decode_class   (decode_class),
    .decode_local   (decode_local),
    .decode_address (decode_address),
    .decode_key     (decode_key)
  );

  // Hashes and hazard compare
  sav_update_hash u_hash (
    .clk              (clk),
    .reset            (reset),
    .link_reset       (link_reset),
    .decode_valid     (decode_valid),
    .decode_update    (decode_update),
    .decode_drop      (decode_drop),
    .decode_op        (decode_op),
    .decode_class     (decode_class),
    .decode_local     (decode_local),
    .decode_address   (decode_address),
    .decode_key       (decode_key),
    .decode_take      (decode_take),
    .hash_take        (hash_take),
    .hash_valid       (hash_valid),
    .hash_update      (hash_update),
    .hash_drop        (hash_drop),
    .hash_op          (hash_op),
    .hash_class       (hash_class),
    .hash_address     (hash_address),
    .hash_key         (hash_key),
    .hash_bank        (hash_bank),
    .hash_table       (hash_table),
    .head_class       (head_class),
    .head_bank        (head_bank),
    .head_table       (head_table),
    .context_class    (context_class),
    .context_bank     (context_bank),
    .context_table    (context_table),
    .conflict_head    (conflict_head),
    .conflict_context (conflict_context)
  );

  // Contexts, relocation and slot issue
  sav_update_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .link_reset       (link_reset),
    .hash_valid       (hash_valid),
    .hash_update      (hash_update),
    .hash_drop        (hash_drop),
    .hash_op          (hash_op),
    .hash_class       (hash_class),
    .hash_address     (hash_address),
    .hash_key         (hash_key),
    .hash_bank        (hash_bank),
    .hash_table       (hash_table),
    .conflict_head    (conflict_head),
    .conflict_context (conflict_context),
    .hash_take        (hash_take),
    .head_valid       (head_valid),
    .head_update      (head_update),
    .head_drop        (head_drop),
    .head_op          (head_op),
    .head_class       (head_class),
    .head_address     (head_address),
    .head_key         (head_key),
    .head_bank        (head_bank),
    .head_table       (head_table),
    .context_class    (context_class),
    .context_bank     (context_bank),
    .context_table    (context_table),
    .command_ready    (command_ready),
    .command_done     (command_valid),
    .config_request   (config_request),
    .corrupt_armed    (corrupt_armed),
    .corrupt_used     (corrupt_used),
    .count_valid      (count_valid),
    .count_delete     (count_delete),
    .count_class      (count_class),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_class      (issue_class),
    .issue_context    (issue_context),
    .issue_delete     (issue_delete),
    .issue_corrupt    (issue_corrupt),
    .issue_key        (issue_key),
    .issue_iface      (issue_iface),
    .issue_ipv6       (issue_ipv6),
    .issue_taken      (issue_taken),
    .answer_valid     (answer_valid),
    .answer_present   (answer_present),
    .answer_free      (answer_free),
    .answer_movable   (answer_movable),
    .answer_saturated (answer_saturated),
    .result_space     (result_space),
    .result_push      (result_push),
    .result_drop      (result_drop),
    .result_delete    (result_delete),
    .result_class     (result_class),
    .result_iface     (result_iface),
    .result_status    (result_status)
  );

  // Class configuration, counts and register requests
  assign config_taken = issue_taken & (issue_op == SLOT_CONFIG);

  sav_update_registers u_registers (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ready            (ready),
    .command_ready    (command_ready),
    .head_op          (head_op),
    .head_address     (head_address),
    .head_data        (head_key[31:0]),
    .response_space   (command_space),
    .command_valid    (command_valid),
    .command_status   (command_status),
    .command_data     (command_data),
    .config_request   (config_request),
    .config_taken     (config_taken),
    .count_valid      (count_valid),
    .count_delete     (count_delete),
    .count_class      (count_class),
    .corrupt_armed    (corrupt_armed),
    .corrupt_used     (corrupt_used),
    .answer_valid     (answer_valid),
    .answer_damaged   (answer_damaged),
    .lookup_damaged   (lookup_damaged),
    .pass_count       (pass_count),
    .drop_count       (drop_count),
    .punt_count       (punt_count),
    .class_ipv6       (class_ipv6),
    .class_length     (class_length),
    .enable_write     (enable_write),
    .enable_group     (enable_group),
    .enable_data      (enable_data),
    .enable_read_data (enable_read_data)
  );

  // Response register
  sav_update_response u_response (
    .clk             (clk),
    .reset           (reset),
    .link_reset      (link_reset),
    .result_push     (result_push),
    .result_drop     (result_drop),
    .result_delete   (result_delete),
    .result_class    (result_class),
    .result_iface    (result_iface),
    .result_status   (result_status),
    .result_space    (result_space),
    .command_push    (command_valid),
    .command_drop    (head_drop),
    .command_op      (head_op),
    .command_echo    (head_class),
    .command_address (head_address),
    .command_status  (command_status),
    .command_data    (command_data),
    .command_space   (command_space),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_ready  (response_ready)
  );

endmodule
