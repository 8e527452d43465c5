// Validator package

package sav_pkg;

  // Sizing
  localparam int CLASSES_PER_SLICE = 4;
  localparam int SLICES = 4;
  localparam int CLASSES = SLICES * CLASSES_PER_SLICE;
  localparam int BANKS_PER_CLASS = 3;
  localparam int BANKS_PER_SLICE = BANKS_PER_CLASS * CLASSES_PER_SLICE;
  localparam int CONFIRM_RAMS = 8;

  // Widths
  localparam int KEY_BITS = 48;
  localparam int IFACE_BITS = 10;
  localparam int TAG_BITS = 16;
  localparam int CLASS_BITS = 4;
  localparam int ENTRY_TAG_BITS = KEY_BITS + IFACE_BITS + CLASS_BITS;
  localparam int IFACES = 1 << IFACE_BITS;

  // Pipeline
  localparam int LATENCY = 15;
  localparam int WRITE_DELAY = 16;
  localparam int MAX_MOVES = 4;
  localparam int CLEAR_CYCLES = 256;

  // Slot operations, carried with every pipeline slot
  typedef enum logic [2:0] {
    SLOT_IDLE       = 3'd0,
    SLOT_LOOKUP     = 3'd1,
    SLOT_READ       = 3'd2,
    SLOT_WRITE      = 3'd3,
    SLOT_CONFIG     = 3'd4,
    SLOT_MOVE_READ  = 3'd5,
    SLOT_MOVE_WRITE = 3'd6
  } slot_op_t;

  // Verdict codes
  localparam logic [1:0] VERDICT_PASS = 2'd0;
  localparam logic [1:0] VERDICT_DROP = 2'd1;
  localparam logic [1:0] VERDICT_PUNT = 2'd2;

  // Ring operations
  localparam logic [1:0] RING_INSERT = 2'd0;
  localparam logic [1:0] RING_DELETE = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_READ = 2'd3;

  // Response status codes
  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_DUPLICATE = 8'h01;
  localparam logic [7:0] STATUS_ABSENT = 8'h02;
  localparam logic [7:0] STATUS_FULL = 8'h03;
  localparam logic [7:0] STATUS_CLASS_BUSY = 8'h04;
  localparam logic [7:0] STATUS_BAD_REQUEST = 8'h05;
  localparam logic [7:0] STATUS_SATURATED_FLAG = 8'h80;

  // Register addresses
  localparam logic [9:0] REG_IFACE_ENABLE = 10'h000;
  localparam logic [9:0] REG_CLASS_CONFIG = 10'h100;
  localparam logic [9:0] REG_CLASS_ENTRIES = 10'h110;
  localparam logic [9:0] REG_TABLE_ENTRIES = 10'h120;
  localparam logic [9:0] REG_STATUS = 10'h121;
  localparam logic [9:0] REG_PASS_COUNT = 10'h122;
  localparam logic [9:0] REG_DROP_COUNT = 10'h123;
  localparam logic [9:0] REG_PUNT_COUNT = 10'h124;
  localparam logic [9:0] REG_TEST_CONTROL = 10'h130;
  localparam logic [9:0] REG_SENSOR_CONTROL = 10'h200;
  localparam logic [9:0] REG_SENSOR_STATUS = 10'h201;

  // Mix one 64-bit word (splitmix64 finalizer)
  function automatic logic [63:0] mix64(input logic [63:0] seed);
    logic [63:0] z;
    z = seed + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Build the bank hash rows: bank b, input bit i
  function automatic logic [BANKS_PER_SLICE-1:0][KEY_BITS+IFACE_BITS-1:0][11:0] bank_rows();
    logic [BANKS_PER_SLICE-1:0][KEY_BITS+IFACE_BITS-1:0][11:0] rows;
    for (int b = 0; b < BANKS_PER_SLICE; b++) begin
      for (int i = 0; i < KEY_BITS + IFACE_BITS; i++) begin
        rows[b][i] = 12'(mix64(64'(256) * 64'(b + 1) + 64'(i)));
      end
    end
    return rows;
  endfunction

  // Build the table hash rows: half h, input bit i
  function automatic logic [1:0][ENTRY_TAG_BITS-1:0][9:0] table_rows();
    logic [1:0][ENTRY_TAG_BITS-1:0][9:0] rows;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < ENTRY_TAG_BITS; i++) begin
        rows[h][i] = 10'(mix64(64'(4096) * 64'(h + 1) + 64'(i)));
      end
    end
    return rows;
  endfunction

  localparam logic [BANKS_PER_SLICE-1:0][KEY_BITS+IFACE_BITS-1:0][11:0] BANK_ROWS = bank_rows();
  localparam logic [1:0][ENTRY_TAG_BITS-1:0][9:0] TABLE_ROWS = table_rows();

  // Hash a key and interface into one bank's counter index
  function automatic logic [11:0] bank_hash(input int bank, input logic [KEY_BITS+IFACE_BITS-1:0] data);
    logic [11:0] index;
    index = '0;
    for (int i = 0; i < KEY_BITS + IFACE_BITS; i++) begin
      if (data[i]) index = index ^ BANK_ROWS[bank][i];
    end
    return index;
  endfunction

  // Hash an entry tag into one half's word index
  function automatic logic [9:0] table_hash(input int half, input logic [ENTRY_TAG_BITS-1:0] data);
    logic [9:0] index;
    index = '0;
    for (int i = 0; i < ENTRY_TAG_BITS; i++) begin
      if (data[i]) index = index ^ TABLE_ROWS[half][i];
    end
    return index;
  endfunction

  // Mask a key to a prefix length
  function automatic logic [KEY_BITS-1:0] prefix_mask(input logic [5:0] length);
    logic [KEY_BITS-1:0] mask;
    for (int i = 0; i < KEY_BITS; i++) begin
      mask[i] = (KEY_BITS - i) <= int'(length);
    end
    return mask;
  endfunction

endpackage
