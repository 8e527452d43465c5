// Update request decode

module sav_update_decode
  import sav_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        link_reset,
  input  logic                        ready,

  input  logic                        request_valid,
  input  logic [63:0]                 request_data,
  output logic                        request_take,

  input  logic [CLASSES-1:0][5:0]     class_length,
  input  logic                        command_ahead,
  input  logic                        decode_take,

  output logic                        decode_valid,
  output logic                        decode_update,
  output logic                        decode_drop,
  output logic [1:0]                  decode_op,
  output logic [CLASS_BITS-1:0]       decode_class,
  // Synthesis keeps this register's binary code. Re-encoded one-hot as a
  // state machine, its flops no longer matched the RTL's bit for bit in the
  // sign-off's register comparison.
  (* fsm_encoding = "none" *)
  output logic [1:0]                  decode_local,
  output logic [IFACE_BITS-1:0]       decode_address,
  output logic [KEY_BITS-1:0]         decode_key
);

  logic                  word_valid;
  logic                  word_drop;
  logic [63:0]           word;
  logic                  advance;
  logic [CLASS_BITS-1:0] word_class;
  logic                  word_update;
  logic [5:0]            word_length;
  logic [1:0]            word_local;
  logic [KEY_BITS-1:0]   word_mask;

  // Take a word whenever the request register is empty
  assign request_take = ready & ~link_reset & ~word_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_drop <= 1'b0;
    end else if (request_valid & request_take) begin
      word_valid <= 1'b1;
      word_drop <= 1'b0;
    end else begin
      word_valid <= word_valid & ~advance;
      word_drop <= word_drop | link_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid & request_take) begin
      word <= request_data;
    end
  end

  // Hold updates behind a register request, since a configuration write changes the mask
  assign advance = word_valid & ~decode_valid & ~command_ahead;

  // Look up the class length and slice position
  assign word_class = word[61:58];
  assign word_update = ~word[63] & (int'(word_class) < CLASSES);

  always_comb begin
    word_length = '0;
    word_local = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (word_class == CLASS_BITS'(c)) begin
        word_length = class_length[c];
        word_local = 2'(c % CLASSES_PER_SLICE);
      end
    end
  end

  // Mask the prefix of an insert or delete, pass register data as it is
  assign word_mask = prefix_mask(word_length) | {KEY_BITS{word[63]}};

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_drop <= 1'b0;
    end else if (advance) begin
      decode_valid <= 1'b1;
      decode_drop <= word_drop | link_reset;
    end else begin
      decode_valid <= decode_valid & ~decode_take;
      decode_drop <= decode_drop | link_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      decode_update <= word_update;
      decode_op <= word[63:62];
      decode_class <= word_class;
      decode_local <= word_local;
      decode_address <= word[57:48];
      decode_key <= word[47:0] & word_mask;
    end
  end

endmodule
