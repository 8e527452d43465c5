// Confirm partition

module sav_confirm
  import sav_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  request_op,
  input  logic [15:0] request_tag,
  input  logic [3:0]  request_class,
  input  logic [9:0]  request_iface,
  input  logic [47:0] request_key,
  input  logic        request_enable,
  input  logic        request_hit,
  input  logic        request_other_hit,
  input  logic        request_context,
  input  logic        request_delete,
  input  logic        request_corrupt,
  output logic        response_valid,
  output logic [1:0]  response_code,
  output logic [15:0] response_tag,
  output logic        response_status_valid,
  output logic        response_present,
  output logic        response_free,
  output logic        response_movable,
  output logic        response_damaged
);

  // Slot kinds that travel with a reset
  typedef struct packed {
    logic lookup;
    logic table_lookup;
    logic lookup_miss;
    logic table_read;
    logic move_read;
  } control_t;

  logic reset;
  logic clearing;
  logic [7:0] clear_address;

  // Input register (edge 10), with the slot operation decoded
  logic                      input_lookup;
  logic                      input_read;
  logic                      input_write;
  logic                      input_move_read;
  logic                      input_move_write;
  logic [15:0]               input_packet_tag;
  logic [ENTRY_TAG_BITS-1:0] input_entry_tag;
  logic                      input_enable;
  logic                      input_hit;
  logic                      input_other_hit;
  logic                      input_context;
  logic                      input_delete;
  logic                      input_corrupt;

  // Slot decode
  control_t input_control;
  logic     compare_read;
  logic     table_write;
  logic     move_write;
  logic [2:0] move_step;

  // Address (edge 11), access (edge 12) and compare (edge 13) stages
  control_t                  address_control;
  control_t                  access_control;
  control_t                  compare_control;
  logic                      address_other_hit;
  logic                      access_other_hit;
  logic                      compare_other_hit;
  logic                      address_context;
  logic                      access_context;
  logic [2:0]                address_step;
  logic [2:0]                access_step;
  logic                      compare_move_half;
  logic [15:0]               address_packet_tag;
  logic [15:0]               access_packet_tag;
  logic [15:0]               compare_packet_tag;
  logic                      address_tag_clock;
  logic                      access_tag_clock;
  logic [ENTRY_TAG_BITS-1:0] address_entry_tag;
  logic [ENTRY_TAG_BITS-1:0] access_entry_tag;

  // Table ports
  logic [ENTRY_TAG_BITS-1:0] victim_tag;
  logic [1:0]                write_enable;
  logic [1:0][9:0]           write_index;
  logic [1:0][127:0]         write_data;
  logic [1:0][3:0]           ram_enable;
  logic [1:0]                ram_write;
  logic [1:0][7:0]           ram_address;
  logic [1:0][3:0]           access_select;
  logic [1:0][9:0]           access_index;
  logic [1:0][127:0]         word;
  logic [1:0][1:0]           entry_good;
  logic [1:0][1:0]           entry_equal;
  logic [1:0][1:0]           compare_good;
  logic [1:0][1:0]           compare_equal;
  logic [1:0][1:0]           compare_valid;
  logic                      revisit;

  assign scan_out = '0;

  // Register the partition reset
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Clear every word after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 8'hff;
      clear_address <= clear_address + 8'd1;
    end
  end

  // Register the request (edge 10)
  always_ff @(posedge clk) begin
    if (reset) begin
      input_lookup <= 1'b0;
      input_read <= 1'b0;
      input_write <= 1'b0;
      input_move_read <= 1'b0;
      input_move_write <= 1'b0;
    end else begin
      input_lookup <= request_op == SLOT_LOOKUP;
      input_read <= request_op == SLOT_READ;
      input_write <= request_op == SLOT_WRITE;
      input_move_read <= request_op == SLOT_MOVE_READ;
      input_move_write <= request_op == SLOT_MOVE_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    input_packet_tag <= request_tag;
    input_entry_tag <= {request_class, request_iface, request_key};
    input_enable <= request_enable;
    input_hit <= request_hit;
    input_other_hit <= request_other_hit;
    input_context <= request_context;
    input_delete <= request_delete;
    input_corrupt <= request_corrupt;
  end

  // Decode the slot; a lookup passes and other slots are dropped during the clear
  assign input_control.lookup = input_lookup;
  assign input_control.table_lookup = input_lookup & input_enable & input_hit & ~clearing;
  assign input_control.lookup_miss = input_lookup & input_enable & ~input_hit & ~clearing;
  assign input_control.table_read = input_read & ~clearing;
  assign input_control.move_read = input_move_read & ~clearing;
  assign table_write = input_write & ~clearing;
  assign move_write = input_move_write & ~clearing;
  assign compare_read = input_control.table_lookup | input_control.table_read;

  // Carry the slot to the verdict
  always_ff @(posedge clk) begin
    if (reset) begin
      address_control <= '0;
      access_control <= '0;
      compare_control <= '0;
    end else begin
      address_control <= input_control;
      access_control <= address_control;
      compare_control <= access_control;
    end
  end

  always_ff @(posedge clk) begin
    address_other_hit <= input_other_hit;
    access_other_hit <= address_other_hit;
    compare_other_hit <= access_other_hit;
    address_context <= input_context;
    access_context <= address_context;
    address_step <= move_step;
    access_step <= address_step;
    compare_move_half <= access_step[0];
    address_packet_tag <= input_packet_tag;
    access_packet_tag <= address_packet_tag;
    compare_packet_tag <= access_packet_tag;
  end

  // Carry the entry tag to the compares only for slots that compare
  sav_clock_gate u_gate_address_tag (
    .clk      (clk),
    .enable   (compare_read),
    .scan_en  (scan_en),
    .gated_clk(address_tag_clock)
  );

  always_ff @(posedge address_tag_clock) begin
    address_entry_tag <= input_entry_tag;
  end

  sav_clock_gate u_gate_access_tag (
    .clk      (clk),
    .enable   (address_control.table_lookup | address_control.table_read),
    .scan_en  (scan_en),
    .gated_clk(access_tag_clock)
  );

  always_ff @(posedge access_tag_clock) begin
    access_entry_tag <= address_entry_tag;
  end

  // Steer the hash input straight from the decode flop; during the clear the hash is unused
  sav_confirm_address u_address (
    .clk          (clk),
    .reset        (reset),
    .clearing     (clearing),
    .clear_address(clear_address),
    .compare_read (compare_read),
    .move_read    (input_control.move_read),
    .move_select  (input_move_read),
    .move_half    (move_step[0]),
    .entry_tag    (input_entry_tag),
    .victim_tag   (victim_tag),
    .write_enable (write_enable),
    .write_index  (write_index),
    .ram_enable   (ram_enable),
    .ram_write    (ram_write),
    .ram_address  (ram_address),
    .access_select(access_select),
    .access_index (access_index)
  );

  sav_confirm_hold u_hold (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .table_read     (input_control.table_read),
    .table_write    (table_write),
    .move_read      (input_control.move_read),
    .move_write     (move_write),
    .slot_context   (input_context),
    .slot_delete    (input_delete),
    .slot_corrupt   (input_corrupt),
    .entry_tag      (input_entry_tag),
    .move_step      (move_step),
    .victim_tag     (victim_tag),
    .write_enable   (write_enable),
    .write_index    (write_index),
    .write_data     (write_data),
    .capture_read   (access_control.table_read),
    .capture_move   (access_control.move_read),
    .capture_context(access_context),
    .capture_step   (access_step),
    .capture_index  (access_index),
    .word           (word),
    .entry_good     (entry_good),
    .entry_equal    (entry_equal),
    .captured       (compare_control.table_read | compare_control.move_read),
    .revisit        (revisit)
  );

  sav_confirm_half u_half0 (
    .clk          (clk),
    .ram_enable   (ram_enable[0]),
    .ram_write    (ram_write[0]),
    .ram_address  (ram_address[0]),
    .ram_data     (write_data[0]),
    .select       (access_select[0]),
    .entry_tag    (access_entry_tag),
    .word         (word[0]),
    .entry_good   (entry_good[0]),
    .entry_equal  (entry_equal[0]),
    .compare_good (compare_good[0]),
    .compare_equal(compare_equal[0]),
    .compare_valid(compare_valid[0])
  );

  sav_confirm_half u_half1 (
    .clk          (clk),
    .ram_enable   (ram_enable[1]),
    .ram_write    (ram_write[1]),
    .ram_address  (ram_address[1]),
    .ram_data     (write_data[1]),
    .select       (access_select[1]),
    .entry_tag    (access_entry_tag),
    .word         (word[1]),
    .entry_good   (entry_good[1]),
    .entry_equal  (entry_equal[1]),
    .compare_good (compare_good[1]),
    .compare_equal(compare_equal[1]),
    .compare_valid(compare_valid[1])
  );

  sav_confirm_verdict u_verdict (
    .clk                  (clk),
    .reset                (reset),
    .lookup               (compare_control.lookup),
    .table_lookup         (compare_control.table_lookup),
    .lookup_miss          (compare_control.lookup_miss),
    .other_hit            (compare_other_hit),
    .table_read           (compare_control.table_read),
    .move_read            (compare_control.move_read),
    .move_half            (compare_move_half),
    .revisit              (revisit),
    .packet_tag           (compare_packet_tag),
    .entry_good           (compare_good),
    .entry_equal          (compare_equal),
    .entry_valid          (compare_valid),
    .response_valid       (response_valid),
    .response_code        (response_code),
    .response_tag         (response_tag),
    .response_status_valid(response_status_valid),
    .response_present     (response_present),
    .response_free        (response_free),
    .response_movable     (response_movable),
    .response_damaged     (response_damaged)
  );

endmodule
