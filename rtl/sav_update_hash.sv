// Update hash and hazard check

module sav_update_hash
  import sav_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       link_reset,

  input  logic                                       decode_valid,
  input  logic                                       decode_update,
  input  logic                                       decode_drop,
  input  logic [1:0]                                 decode_op,
  input  logic [CLASS_BITS-1:0]                      decode_class,
  input  logic [1:0]                                 decode_local,
  input  logic [IFACE_BITS-1:0]                      decode_address,
  input  logic [KEY_BITS-1:0]                        decode_key,
  output logic                                       decode_take,

  input  logic                                       hash_take,
  output logic                                       hash_valid,
  output logic                                       hash_update,
  output logic                                       hash_drop,
  output logic [1:0]                                 hash_op,
  output logic [CLASS_BITS-1:0]                      hash_class,
  output logic [IFACE_BITS-1:0]                      hash_address,
  output logic [KEY_BITS-1:0]                        hash_key,
  output logic [BANKS_PER_CLASS-1:0][7:0]            hash_bank,
  output logic [1:0][9:0]                            hash_table,

  input  logic [CLASS_BITS-1:0]                      head_class,
  input  logic [BANKS_PER_CLASS-1:0][7:0]            head_bank,
  input  logic [1:0][9:0]                            head_table,
  input  logic [1:0][CLASS_BITS-1:0]                 context_class,
  input  logic [1:0][BANKS_PER_CLASS-1:0][7:0]       context_bank,
  input  logic [1:0][1:0][9:0]                       context_table,
  output logic                                       conflict_head,
  output logic [1:0]                                 conflict_context
);

  logic [KEY_BITS+IFACE_BITS-1:0]          bank_input;
  logic [ENTRY_TAG_BITS-1:0]               tag;
  logic [BANKS_PER_SLICE-1:0][11:0]        bank_index;
  logic [BANKS_PER_CLASS-1:0][7:0]         bank_word;
  logic [1:0][9:0]                         table_word;

  // Shared counter words or table words of two updates
  function automatic logic conflict(
    input logic [CLASS_BITS-1:0]           class_a,
    input logic [BANKS_PER_CLASS-1:0][7:0] bank_a,
    input logic [1:0][9:0]                 table_a,
    input logic [CLASS_BITS-1:0]           class_b,
    input logic [BANKS_PER_CLASS-1:0][7:0] bank_b,
    input logic [1:0][9:0]                 table_b
  );
    logic same_word;
    same_word = 1'b0;
    for (int j = 0; j < BANKS_PER_CLASS; j++) begin
      same_word = same_word | (bank_a[j] == bank_b[j]);
    end
    return ((class_a == class_b) & same_word) | (table_a[0] == table_b[0]) | (table_a[1] == table_b[1]);
  endfunction

  assign decode_take = decode_valid & ~hash_valid;

  // Hash every bank of the slice, then keep the three of the class
  assign bank_input = {decode_address, decode_key};
  assign tag = {decode_class, decode_address, decode_key};

  always_comb begin
    for (int b = 0; b < BANKS_PER_SLICE; b++) begin
      bank_index[b] = bank_hash(b, bank_input);
    end
    for (int j = 0; j < BANKS_PER_CLASS; j++) begin
      bank_word[j] = '0;
      for (int l = 0; l < CLASSES_PER_SLICE; l++) begin
        if (decode_local == 2'(l)) begin
          bank_word[j] = bank_index[BANKS_PER_CLASS * l + j][11:4];
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      table_word[h] = table_hash(h, tag);
    end
  end

  // Hash register
  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
      hash_drop <= 1'b0;
    end else if (decode_take) begin
      hash_valid <= 1'b1;
      hash_drop <= decode_drop | link_reset;
    end else begin
      hash_valid <= hash_valid & ~hash_take;
      hash_drop <= hash_drop | link_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_take) begin
      hash_update <= decode_update;
      hash_op <= decode_op;
      hash_class <= decode_class;
      hash_address <= decode_address;
      hash_key <= decode_key;
      hash_bank <= bank_word;
      hash_table <= table_word;
    end
  end

  // Compare with the head request and both contexts
  assign conflict_head = conflict(hash_class, hash_bank, hash_table, head_class, head_bank, head_table);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      conflict_context[k] = conflict(hash_class, hash_bank, hash_table,
                                     context_class[k], context_bank[k], context_table[k]);
    end
  end

endmodule
