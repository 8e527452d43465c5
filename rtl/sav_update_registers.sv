// Update engine registers

module sav_update_registers
  import sav_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  output logic                          ready,

  input  logic                          command_ready,
  input  logic [1:0]                    head_op,
  input  logic [IFACE_BITS-1:0]         head_address,
  input  logic [31:0]                   head_data,
  input  logic                          response_space,
  output logic                          command_valid,
  output logic [7:0]                    command_status,
  output logic [31:0]                   command_data,
  output logic                          config_request,
  input  logic                          config_taken,

  input  logic                          count_valid,
  input  logic                          count_delete,
  input  logic [CLASS_BITS-1:0]         count_class,
  output logic                          corrupt_armed,
  input  logic                          corrupt_used,

  input  logic                          answer_valid,
  input  logic                          answer_damaged,
  input  logic                          lookup_damaged,
  input  logic [31:0]                   pass_count,
  input  logic [31:0]                   drop_count,
  input  logic [31:0]                   punt_count,

  output logic [CLASSES-1:0]            class_ipv6,
  output logic [CLASSES-1:0][5:0]       class_length,

  output logic                          enable_write,
  output logic [4:0]                    enable_group,
  output logic [31:0]                   enable_data,
  input  logic [31:0]                   enable_read_data
);

  localparam int READY_CYCLES = CLEAR_CYCLES + 20;
  localparam int ENTRY_BITS = 13;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_CHECK  = 2'd1;
  localparam logic [1:0] STATE_GO     = 2'd2;
  localparam logic [1:0] STATE_CONFIG = 2'd3;

  logic [$clog2(READY_CYCLES)-1:0]     ready_count;
  logic                                damaged;
  logic [CLASSES-1:0][ENTRY_BITS-1:0]  class_entries;
  logic [ENTRY_BITS-1:0]               table_entries;
  // Synthesis keeps the state's binary code, as in the RTL (see the decode's
  // local class register).
  (* fsm_encoding = "none" *)
  logic [1:0]                          state;
  logic                                counted;
  logic                                counted_delete;
  logic [CLASS_BITS-1:0]               counted_class;
  logic                                config_ready;
  logic [7:0]                          checked_status;

  logic                                go;
  logic                                is_write;
  logic                                is_read;
  logic [CLASS_BITS-1:0]               index;
  logic                                index_valid;
  logic                                at_enable;
  logic                                at_config;
  logic                                at_entries;
  logic                                at_test;
  logic                                readable;
  logic [31:0]                         read_data;
  logic [5:0]                          new_length;
  logic                                new_ipv6;
  logic                                length_bad;
  logic                                class_busy;
  logic                                config_accept;
  logic [7:0]                          go_status;

  // Wait for the partitions to clear their memories
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
      ready <= 1'b0;
    end else if (~ready) begin
      ready_count <= ready_count + 1'b1;
      ready <= ready_count == ($bits(ready_count))'(READY_CYCLES - 1);
    end
  end

  // Keep a damaged entry seen until the next core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      damaged <= 1'b0;
    end else if ((answer_valid & answer_damaged) | lookup_damaged) begin
      damaged <= 1'b1;
    end
  end

  // Count entries one edge after every taken write, to keep issue_taken off the counter path.
  // A register request checks the counts no earlier than two edges after the write is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= 1'b0;
    end else begin
      counted <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      counted_delete <= count_delete;
      counted_class <= count_class;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      class_entries <= '0;
      table_entries <= '0;
    end else if (counted) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (counted_class == CLASS_BITS'(c)) begin
          class_entries[c] <= counted_delete ? class_entries[c] - 1'b1 : class_entries[c] + 1'b1;
        end
      end
      table_entries <= counted_delete ? table_entries - 1'b1 : table_entries + 1'b1;
    end
  end

  // Execute a register request once no update is in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (command_ready & response_space) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state <= STATE_GO;
        end
        STATE_GO: begin
          state <= config_accept ? STATE_CONFIG : STATE_IDLE;
        end
        STATE_CONFIG: begin
          if (config_taken) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign go = state == STATE_GO;

  // Decode the address
  assign is_write = head_op == RING_WRITE;
  assign is_read = head_op == RING_READ;
  assign index = head_address[CLASS_BITS-1:0];
  assign index_valid = int'(index) < CLASSES;
  assign at_enable = head_address[9:5] == 5'd0;
  assign at_config = (head_address[9:4] == REG_CLASS_CONFIG[9:4]) & index_valid;
  assign at_entries = (head_address[9:4] == REG_CLASS_ENTRIES[9:4]) & index_valid;
  assign at_test = head_address == REG_TEST_CONTROL;

  always_comb begin
    read_data = '0;
    readable = 1'b1;
    if (at_enable) begin
      read_data = enable_read_data;
    end else if (at_config | at_entries) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (index == CLASS_BITS'(c)) begin
          read_data = at_config ? {23'd0, class_ipv6[c], 2'd0, class_length[c]}
                                : {{(32-ENTRY_BITS){1'b0}}, class_entries[c]};
        end
      end
    end else if (at_test) begin
      read_data = {31'd0, corrupt_armed};
    end else begin
      case (head_address)
        REG_TABLE_ENTRIES: read_data = {{(32-ENTRY_BITS){1'b0}}, table_entries};
        REG_STATUS:        read_data = {30'd0, damaged, ready};
        REG_PASS_COUNT:    read_data = pass_count;
        REG_DROP_COUNT:    read_data = drop_count;
        REG_PUNT_COUNT:    read_data = punt_count;
        default:           readable = 1'b0;
      endcase
    end
  end

  // Check a class configuration write
  assign new_length = head_data[5:0];
  assign new_ipv6 = head_data[8];
  assign length_bad = new_length > (new_ipv6 ? 6'd48 : 6'd24);

  always_comb begin
    class_busy = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (index == CLASS_BITS'(c)) begin
        class_busy = class_entries[c] != '0;
      end
    end
  end


  always_comb begin
    if (is_read) begin
      go_status = readable ? STATUS_DONE : STATUS_BAD_REQUEST;
    end else if (is_write & (at_enable | at_test)) begin
      go_status = STATUS_DONE;
    end else if (is_write & at_config) begin
      go_status = length_bad ? STATUS_BAD_REQUEST : (class_busy ? STATUS_CLASS_BUSY : STATUS_DONE);
    end else begin
      go_status = STATUS_BAD_REQUEST;
    end
  end

  // Register the decision, then answer at once or once the CONFIG slot is taken
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      config_ready <= is_write & at_config & ~length_bad & ~class_busy;
      checked_status <= go_status;
    end
  end

  assign config_accept = go & config_ready;
  assign command_valid = (go & ~config_ready) | ((state == STATE_CONFIG) & config_taken);
  assign command_status = go ? checked_status : STATUS_DONE;
  assign command_data = (go & is_read) ? read_data : 32'd0;
  assign config_request = config_accept;

  // Gate the class configuration, opening it for a reset too
  logic config_clk;

  sav_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (config_accept | reset),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  // Class configuration
  always_ff @(posedge config_clk) begin
    if (reset) begin
      class_ipv6 <= '0;
      class_length <= '0;
    end else if (config_accept) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (index == CLASS_BITS'(c)) begin
          class_ipv6[c] <= new_ipv6;
          class_length[c] <= new_length;
        end
      end
    end
  end

  // Test control clears once an insert write carries it
  always_ff @(posedge clk) begin
    if (reset) begin
      corrupt_armed <= 1'b0;
    end else if (go & is_write & at_test) begin
      corrupt_armed <= head_data[0];
    end else if (corrupt_used) begin
      corrupt_armed <= 1'b0;
    end
  end

  // Interface enable words
  assign enable_write = go & is_write & at_enable;
  assign enable_group = head_address[4:0];
  assign enable_data = head_data;

endmodule
