// Source-address validator top

module sav_top
  import sav_pkg::*;
(
  // Core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // Keys
  input  logic                  pkt_valid,
  input  logic [127:0]          pkt_src_addr,
  input  logic                  pkt_ipv6,
  input  logic [IFACE_BITS-1:0] pkt_iface,
  input  logic [TAG_BITS-1:0]   pkt_tag,

  // Verdicts
  output logic                  verdict_valid,
  output logic [1:0]            verdict_code,
  output logic [TAG_BITS-1:0]   verdict_tag,

  // Ring
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [63:0]           ring_in_data,
  output logic                  ring_in_ready,
  output logic                  ring_out_valid,
  output logic [63:0]           ring_out_data,
  input  logic                  ring_out_ready,

  // Sensor alarm
  output logic                  alarm,

  // Scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  // Resets
  logic core_reset;
  logic core_link_reset;
  logic ring_reset;
  logic ring_link_reset;
  logic partition_reset_n;

  // Ring words on the core side
  logic        ring_request_valid;
  logic [63:0] ring_request_data;
  logic        ring_request_take;
  logic        ring_response_valid;
  logic [63:0] ring_response_data;
  logic        ring_response_ready;

  // Sensor pins
  logic        sensor_enable;
  logic [1:0]  sensor_select;
  logic [11:0] sensor_code;
  logic        sensor_code_valid;
  logic        sensor_over_temp;

  // Engine issue
  logic                  issue_valid;
  logic [2:0]            issue_op;
  logic [CLASS_BITS-1:0] issue_class;
  logic                  issue_context;
  logic                  issue_delete;
  logic                  issue_corrupt;
  logic [KEY_BITS-1:0]   issue_key;
  logic [IFACE_BITS-1:0] issue_iface;
  logic                  issue_ipv6;
  logic                  issue_taken;

  // Engine configuration and counts
  // The class pick keeps its own class lengths, taken from the CONFIG slots,
  // so the engine's copy of the class configuration is not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLASSES-1:0]      class_ipv6;
  logic [CLASSES-1:0][5:0] class_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    enable_write;
  logic [4:0]              enable_group;
  logic [31:0]             enable_data;
  logic [31:0]             enable_read_data;
  logic [31:0]             pass_count;
  logic [31:0]             drop_count;
  logic [31:0]             punt_count;

  // Engine answers
  logic answer_valid;
  logic answer_present;
  logic answer_free;
  logic answer_movable;
  logic answer_damaged;
  logic answer_saturated;
  logic lookup_damaged;

  // Stage-2 slot
  logic [IFACE_BITS-1:0] key_iface;
  logic                  key_enable;
  logic [2:0]            slot_op;
  logic [KEY_BITS-1:0]   slot_key;
  logic [IFACE_BITS-1:0] slot_iface;
  logic                  slot_ipv6;
  logic [TAG_BITS-1:0]   slot_tag;
  logic [CLASS_BITS-1:0] slot_class;
  logic                  slot_context;
  logic                  slot_delete;
  logic                  slot_corrupt;

  // Slice slots and results
  logic [SLICES-1:0][2:0]                   slice_op;
  logic [SLICES-1:0]                        slice_select;
  logic [SLICES-1:0][1:0]                   slice_class;
  logic [SLICES-1:0]                        slice_context;
  logic [SLICES-1:0]                        slice_delete;
  logic [SLICES-1:0]                        slice_ipv6;
  logic [SLICES-1:0][KEY_BITS-1:0]          slice_key;
  logic [SLICES-1:0][IFACE_BITS-1:0]        slice_iface;
  logic [SLICES-1:0][CLASSES_PER_SLICE-1:0] slice_hit;
  logic [SLICES-1:0]                        slice_status_valid;
  logic [SLICES-1:0]                        slice_status_saturated;
  logic [SLICES-1:0][1:0]                   slice_scan_out;

  // Slot at edge 8
  logic [2:0]            late_op;
  logic [KEY_BITS-1:0]   late_key;
  logic [IFACE_BITS-1:0] late_iface;
  logic [TAG_BITS-1:0]   late_tag;
  logic                  late_enable;
  logic [CLASS_BITS-1:0] late_class;
  logic                  late_context;
  logic                  late_delete;
  logic                  late_corrupt;

  // Confirm request and response
  logic [2:0]            request_op;
  logic [TAG_BITS-1:0]   request_tag;
  logic [CLASS_BITS-1:0] request_class;
  logic [IFACE_BITS-1:0] request_iface;
  logic [KEY_BITS-1:0]   request_key;
  logic                  request_enable;
  logic                  request_hit;
  logic                  request_other_hit;
  logic                  request_context;
  logic                  request_delete;
  logic                  request_corrupt;
  logic                  response_valid;
  logic [1:0]            response_code;
  logic [TAG_BITS-1:0]   response_tag;
  logic                  response_status_valid;
  logic                  response_present;
  logic                  response_free;
  logic                  response_movable;
  logic                  response_damaged;
  logic [1:0]            confirm_scan_out;

  // Reset synchronizers
  sav_reset u_reset (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_reset     (core_reset),
    .core_link_reset(core_link_reset),
    .ring_reset     (ring_reset),
    .ring_link_reset(ring_link_reset)
  );

  // Drive the partitions' reset from a register
  always_ff @(posedge clk) begin
    partition_reset_n <= ~core_reset;
  end

  // Ring bridge
  sav_ring_bridge u_ring (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .core_link_reset  (core_link_reset),
    .ring_reset       (ring_reset),
    .ring_link_reset  (ring_link_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready),
    .request_valid    (ring_request_valid),
    .request_data     (ring_request_data),
    .request_take     (ring_request_take),
    .response_valid   (ring_response_valid),
    .response_data    (ring_response_data),
    .response_ready   (ring_response_ready),
    .sensor_enable    (sensor_enable),
    .sensor_select    (sensor_select),
    .sensor_code      (sensor_code),
    .sensor_code_valid(sensor_code_valid),
    .sensor_over_temp (sensor_over_temp)
  );

  // Thermal sensor
  thermal_sensor u_sensor (
    .clk       (ring_clk),
    .enable    (sensor_enable),
    .select    (sensor_select),
    .code      (sensor_code),
    .code_valid(sensor_code_valid),
    .over_temp (sensor_over_temp)
  );

  assign alarm = sensor_over_temp;

  // Update engine
  sav_update_engine u_engine (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .link_reset      (core_link_reset),
    .request_valid   (ring_request_valid),
    .request_data    (ring_request_data),
    .request_take    (ring_request_take),
    .response_valid  (ring_response_valid),
    .response_data   (ring_response_data),
    .response_ready  (ring_response_ready),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .issue_class     (issue_class),
    .issue_context   (issue_context),
    .issue_delete    (issue_delete),
    .issue_corrupt   (issue_corrupt),
    .issue_key       (issue_key),
    .issue_iface     (issue_iface),
    .issue_ipv6      (issue_ipv6),
    .issue_taken     (issue_taken),
    .answer_valid    (answer_valid),
    .answer_present  (answer_present),
    .answer_free     (answer_free),
    .answer_movable  (answer_movable),
    .answer_damaged  (answer_damaged),
    .answer_saturated(answer_saturated),
    .class_ipv6      (class_ipv6),
    .class_length    (class_length),
    .enable_write    (enable_write),
    .enable_group    (enable_group),
    .enable_data     (enable_data),
    .enable_read_data(enable_read_data),
    .pass_count      (pass_count),
    .drop_count      (drop_count),
    .punt_count      (punt_count),
    .lookup_damaged  (lookup_damaged)
  );

  // Edges 1 and 2: input register and slot
  sav_input_stage u_input (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .pkt_valid    (pkt_valid),
    .pkt_src_addr (pkt_src_addr),
    .pkt_ipv6     (pkt_ipv6),
    .pkt_iface    (pkt_iface),
    .pkt_tag      (pkt_tag),
    .issue_valid  (issue_valid),
    .issue_op     (issue_op),
    .issue_class  (issue_class),
    .issue_context(issue_context),
    .issue_delete (issue_delete),
    .issue_corrupt(issue_corrupt),
    .issue_key    (issue_key),
    .issue_iface  (issue_iface),
    .issue_ipv6   (issue_ipv6),
    .issue_taken  (issue_taken),
    .key_iface    (key_iface),
    .slot_op      (slot_op),
    .slot_key     (slot_key),
    .slot_iface   (slot_iface),
    .slot_ipv6    (slot_ipv6),
    .slot_tag     (slot_tag),
    .slot_class   (slot_class),
    .slot_context (slot_context),
    .slot_delete  (slot_delete),
    .slot_corrupt (slot_corrupt)
  );

  sav_iface_enable u_enable (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write      (enable_write),
    .write_group(enable_group),
    .write_data (enable_data),
    .read_group (enable_group),
    .read_data  (enable_read_data),
    .key_iface  (key_iface),
    .key_enable (key_enable)
  );

  // Edge 3: one broadcast copy for each slice
  for (genvar s = 0; s < SLICES; s++) begin : g_broadcast
    sav_broadcast #(
      .SLICE(s)
    ) u_broadcast (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .op           (slot_op),
      .class_index  (slot_class),
      .context_index(slot_context),
      .delete       (slot_delete),
      .ipv6         (slot_ipv6),
      .key          (slot_key),
      .iface        (slot_iface),
      .slot_op      (slice_op[s]),
      .slot_select  (slice_select[s]),
      .slot_class   (slice_class[s]),
      .slot_context (slice_context[s]),
      .slot_delete  (slice_delete[s]),
      .slot_ipv6    (slice_ipv6[s]),
      .slot_key     (slice_key[s]),
      .slot_iface   (slice_iface[s])
    );
  end

  // Edges 4 to 7: slices
  sav_slice u_slice0 (
    .clk                    (clk),
    .rst_n                  (partition_reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[1:0]),
    .scan_out               (slice_scan_out[0]),
    .slot_op                (slice_op[0]),
    .slot_select            (slice_select[0]),
    .slot_class             (slice_class[0]),
    .slot_context           (slice_context[0]),
    .slot_delete            (slice_delete[0]),
    .slot_ipv6              (slice_ipv6[0]),
    .slot_key               (slice_key[0]),
    .slot_iface             (slice_iface[0]),
    .hit                    (slice_hit[0]),
    .update_status_valid    (slice_status_valid[0]),
    .update_status_saturated(slice_status_saturated[0])
  );

  sav_slice u_slice1 (
    .clk                    (clk),
    .rst_n                  (partition_reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:2]),
    .scan_out               (slice_scan_out[1]),
    .slot_op                (slice_op[1]),
    .slot_select            (slice_select[1]),
    .slot_class             (slice_class[1]),
    .slot_context           (slice_context[1]),
    .slot_delete            (slice_delete[1]),
    .slot_ipv6              (slice_ipv6[1]),
    .slot_key               (slice_key[1]),
    .slot_iface             (slice_iface[1]),
    .hit                    (slice_hit[1]),
    .update_status_valid    (slice_status_valid[1]),
    .update_status_saturated(slice_status_saturated[1])
  );

  sav_slice u_slice2 (
    .clk                    (clk),
    .rst_n                  (partition_reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[5:4]),
    .scan_out               (slice_scan_out[2]),
    .slot_op                (slice_op[2]),
    .slot_select            (slice_select[2]),
    .slot_class             (slice_class[2]),
    .slot_context           (slice_context[2]),
    .slot_delete            (slice_delete[2]),
    .slot_ipv6              (slice_ipv6[2]),
    .slot_key               (slice_key[2]),
    .slot_iface             (slice_iface[2]),
    .hit                    (slice_hit[2]),
    .update_status_valid    (slice_status_valid[2]),
    .update_status_saturated(slice_status_saturated[2])
  );

  sav_slice u_slice3 (
    .clk                    (clk),
    .rst_n                  (partition_reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:6]),
    .scan_out               (slice_scan_out[3]),
    .slot_op                (slice_op[3]),
    .slot_select            (slice_select[3]),
    .slot_class             (slice_class[3]),
    .slot_context           (slice_context[3]),
    .slot_delete            (slice_delete[3]),
    .slot_ipv6              (slice_ipv6[3]),
    .slot_key               (slice_key[3]),
    .slot_iface             (slice_iface[3]),
    .hit                    (slice_hit[3]),
    .update_status_valid    (slice_status_valid[3]),
    .update_status_saturated(slice_status_saturated[3])
  );

  // Edges 3 to 8: slot fields beside the slices
  sav_top_delay_line #(
    .STAGES(6)
  ) u_delay (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .op_in      (slot_op),
    .key_in     (slot_key),
    .iface_in   (slot_iface),
    .tag_in     (slot_tag),
    .enable_in  (key_enable),
    .class_in   (slot_class),
    .context_in (slot_context),
    .delete_in  (slot_delete),
    .corrupt_in (slot_corrupt),
    .op_out     (late_op),
    .key_out    (late_key),
    .iface_out  (late_iface),
    .tag_out    (late_tag),
    .enable_out (late_enable),
    .class_out  (late_class),
    .context_out(late_context),
    .delete_out (late_delete),
    .corrupt_out(late_corrupt)
  );

  // Edges 8 and 9: hit collection and class pick
  sav_class_pick u_pick (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .slice_hit        (slice_hit),
    .op               (late_op),
    .key              (late_key),
    .iface            (late_iface),
    .tag              (late_tag),
    .enable           (late_enable),
    .class_index      (late_class),
    .context_index    (late_context),
    .delete           (late_delete),
    .corrupt          (late_corrupt),
    .request_op       (request_op),
    .request_tag      (request_tag),
    .request_class    (request_class),
    .request_iface    (request_iface),
    .request_key      (request_key),
    .request_enable   (request_enable),
    .request_hit      (request_hit),
    .request_other_hit(request_other_hit),
    .request_context  (request_context),
    .request_delete   (request_delete),
    .request_corrupt  (request_corrupt)
  );

  // Edges 10 to 14: confirm
  sav_confirm u_confirm (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[9:8]),
    .scan_out             (confirm_scan_out),
    .request_op           (request_op),
    .request_tag          (request_tag),
    .request_class        (request_class),
    .request_iface        (request_iface),
    .request_key          (request_key),
    .request_enable       (request_enable),
    .request_hit          (request_hit),
    .request_other_hit    (request_other_hit),
    .request_context      (request_context),
    .request_delete       (request_delete),
    .request_corrupt      (request_corrupt),
    .response_valid       (response_valid),
    .response_code        (response_code),
    .response_tag         (response_tag),
    .response_status_valid(response_status_valid),
    .response_present     (response_present),
    .response_free        (response_free),
    .response_movable     (response_movable),
    .response_damaged     (response_damaged)
  );

  // Edge 15: verdict ports and counts
  sav_output_stage u_output (
    .clk           (clk),
    .reset         (core_reset),
    .response_valid(response_valid),
    .response_code (response_code),
    .response_tag  (response_tag),
    .verdict_valid (verdict_valid),
    .verdict_code  (verdict_code),
    .verdict_tag   (verdict_tag),
    .pass_count    (pass_count),
    .drop_count    (drop_count),
    .punt_count    (punt_count)
  );

  // Edges 15 and 16: answers to the engine
  sav_top_answer u_answer (
    .clk                   (clk),
    .reset                 (core_reset),
    .slice_status_valid    (slice_status_valid),
    .slice_status_saturated(slice_status_saturated),
    .response_valid        (response_valid),
    .response_status_valid (response_status_valid),
    .response_present      (response_present),
    .response_free         (response_free),
    .response_movable      (response_movable),
    .response_damaged      (response_damaged),
    .answer_valid          (answer_valid),
    .answer_present        (answer_present),
    .answer_free           (answer_free),
    .answer_movable        (answer_movable),
    .answer_damaged        (answer_damaged),
    .answer_saturated      (answer_saturated),
    .lookup_damaged        (lookup_damaged)
  );

  // Scan chains: slices on 0 to 7, confirm on 8 and 9
  assign scan_out = {6'b0, confirm_scan_out, slice_scan_out};

endmodule
