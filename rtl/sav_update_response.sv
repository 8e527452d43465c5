// Update response register

module sav_update_response
  import sav_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    link_reset,

  input  logic                    result_push,
  input  logic                    result_drop,
  input  logic                    result_delete,
  input  logic [CLASS_BITS-1:0]   result_class,
  input  logic [IFACE_BITS-1:0]   result_iface,
  input  logic [7:0]              result_status,
  output logic                    result_space,

  input  logic                    command_push,
  input  logic                    command_drop,
  input  logic [1:0]              command_op,
  input  logic [CLASS_BITS-1:0]   command_echo,
  input  logic [IFACE_BITS-1:0]   command_address,
  input  logic [7:0]              command_status,
  input  logic [31:0]             command_data,
  output logic                    command_space,

  output logic                    response_valid,
  output logic [63:0]             response_data,
  input  logic                    response_ready
);

  logic                  held;
  logic [1:0]            held_op;
  logic [CLASS_BITS-1:0] held_echo;
  logic [IFACE_BITS-1:0] held_address;
  logic [7:0]            held_status;
  logic [31:0]           held_data;

  logic                  spare;
  logic                  spare_delete;
  logic [CLASS_BITS-1:0] spare_class;
  logic [IFACE_BITS-1:0] spare_iface;
  logic [7:0]            spare_status;

  logic                  result_keep;
  logic                  load_result;
  logic                  load_spare;
  logic                  load_command;
  logic                  move_spare;

  // A result goes to the output register when it is empty, else to the spare.
  // The spare moves up only once the output register is empty, to keep the ready input off the load path.
  assign result_space = ~spare;
  assign command_space = ~held & ~spare;
  assign result_keep = result_push & ~result_drop;
  assign load_result = result_keep & ~held & ~spare;
  assign load_spare = result_keep & held;
  assign load_command = command_push & ~command_drop;
  assign move_spare = spare & ~held;

  // Drop the responses of requests taken before a link reset
  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      held <= 1'b0;
      spare <= 1'b0;
    end else begin
      held <= load_result | load_command | move_spare | (held & ~response_ready);
      spare <= load_spare | (spare & held);
    end
  end

  always_ff @(posedge clk) begin
    if (move_spare) begin
      held_op <= {1'b0, spare_delete};
      held_echo <= spare_class;
      held_address <= spare_iface;
      held_status <= spare_status;
      held_data <= 32'd0;
    end else if (load_result) begin
      held_op <= {1'b0, result_delete};
      held_echo <= result_class;
      held_address <= result_iface;
      held_status <= result_status;
      held_data <= 32'd0;
    end else if (load_command) begin
      held_op <= command_op;
      held_echo <= command_echo;
      held_address <= command_address;
      held_status <= command_status;
      held_data <= command_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_delete <= result_delete;
      spare_class <= result_class;
      spare_iface <= result_iface;
      spare_status <= result_status;
    end
  end

  assign response_valid = held & ~link_reset;
  assign response_data = {held_op, held_echo, held_address, held_status, 8'd0, held_data};

endmodule
