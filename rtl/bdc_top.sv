module bdc_top
  import bdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   gin_valid,
  input  logic [65:0]            gin_data,
  output logic                   gin_ready,

  output logic                   gout_valid,
  output logic [127:0]           gout_data,
  input  logic                   gout_ready,

  input  logic                   mask_valid,
  input  logic [63:0]            mask_data,
  output logic                   mask_ready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SEQUENCE_BITS = 6;

  // reset copies
  logic       rst_top_n;
  logic [3:0] rst_column_n;
  logic       ready_enable;

  bdc_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_top_n    (rst_top_n),
    .rst_column_n (rst_column_n),
    .ready_enable (ready_enable)
  );

  // ingress
  logic [SEQUENCE_BITS-1:0] arrival_boundary;
  logic [SEQUENCE_BITS-1:0] apply_sequence;
  logic [1:0]               apply_block;
  logic                     head_valid;
  logic [1:0]               head_type;
  logic [31:0]              head_wavelet0;
  logic [31:0]              head_wavelet1;
  logic [SEQUENCE_BITS-1:0] head_boundary;
  logic [1:0][3:0]          head_word_select;
  logic [1:0][3:0][63:0]    head_bit_select;
  logic                     head_done;
  logic                     head_consumed;
  logic                     queues_empty;
  logic                     decision_empty;
  logic                     config_busy;
  logic                     config_execute;
  logic                     pointer_hold_request;
  logic [SLOTS-1:0][4:0]    queue_count;
  logic [1:0]               decision_write;
  logic                     decision_marker;
  logic [1:0]               decision_slot0;
  logic [1:0]               decision_slot1;
  logic [7:0]               decision_neuron0;
  logic [7:0]               decision_neuron1;
  logic [15:0]              decision_delta0;
  logic [15:0]              decision_delta1;

  bdc_ingress #(
    .SEQUENCE_BITS        (SEQUENCE_BITS)
  ) u_ingress (
    .clk                  (clk),
    .rst_n                (rst_top_n),
    .ready_enable         (ready_enable),
    .scan_en              (scan_en),
    .gin_valid            (gin_valid),
    .gin_data             (gin_data),
    .gin_ready            (gin_ready),
    .arrival_boundary     (arrival_boundary),
    .apply_sequence       (apply_sequence),
    .apply_block          (apply_block),
    .head_valid           (head_valid),
    .head_type            (head_type),
    .head_wavelet0        (head_wavelet0),
    .head_wavelet1        (head_wavelet1),
    .head_boundary        (head_boundary),
    .head_word_select     (head_word_select),
    .head_bit_select      (head_bit_select),
    .head_done            (head_done),
    .head_consumed        (head_consumed),
    .queues_empty         (queues_empty),
    .decision_empty       (decision_empty),
    .config_busy          (config_busy),
    .config_execute       (config_execute),
    .pointer_hold_request (pointer_hold_request),
    .queue_count          (queue_count),
    .decision_write       (decision_write),
    .decision_slot0       (decision_slot0),
    .decision_slot1       (decision_slot1)
  );

  // configuration registers
  logic        write_valid;
  logic [4:0]  write_bank;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic        write_taken;
  logic        pointer_load_valid;
  logic [9:0]  pointer_load_value;
  logic        pointer_loaded;

  bdc_config u_config (
    .clk                (clk),
    .rst_n              (rst_top_n),
    .execute            (config_execute),
    .address            (head_wavelet0),
    .data               (head_wavelet1),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_data         (write_data),
    .write_taken        (write_taken),
    .pointer_load_valid (pointer_load_valid),
    .pointer_load_value (pointer_load_value),
    .pointer_loaded     (pointer_loaded),
    .busy               (config_busy)
  );

  // mask unit
  bdc_mask #(
    .SEQUENCE_BITS        (SEQUENCE_BITS)
  ) u_mask (
    .clk                  (clk),
    .rst_n                (rst_top_n),
    .ready_enable         (ready_enable),
    .scan_en              (scan_en),
    .mask_valid           (mask_valid),
    .mask_data            (mask_data),
    .mask_ready           (mask_ready),
    .pointer_hold_request (pointer_hold_request),
    .pointer_load_valid   (pointer_load_valid),
    .pointer_load_value   (pointer_load_value),
    .pointer_loaded       (pointer_loaded),
    .arrival_boundary     (arrival_boundary),
    .apply_sequence       (apply_sequence),
    .apply_block          (apply_block),
    .head_valid           (head_valid),
    .head_type            (head_type),
    .head_wavelet0        (head_wavelet0),
    .head_wavelet1        (head_wavelet1),
    .head_boundary        (head_boundary),
    .head_word_select     (head_word_select),
    .head_bit_select      (head_bit_select),
    .head_done            (head_done),
    .head_consumed        (head_consumed),
    .decision_write       (decision_write),
    .decision_marker      (decision_marker),
    .decision_slot0       (decision_slot0),
    .decision_slot1       (decision_slot1),
    .decision_neuron0     (decision_neuron0),
    .decision_neuron1     (decision_neuron1),
    .decision_delta0      (decision_delta0),
    .decision_delta1      (decision_delta1),
    .decision_empty       (decision_empty)
  );

  // compactor
  logic [SLOTS-1:0]       queue_pop;
  logic [SLOTS-1:0]       queue_valid;
  logic [SLOTS-1:0]       head_marker;
  logic [SLOTS-1:0][7:0]  head_neuron;
  logic [SLOTS-1:0][15:0] head_delta;
  logic                   order_pop;
  logic                   order_valid;
  logic [1:0]             order_slot;

  bdc_compact u_compact (
    .clk              (clk),
    .rst_n            (rst_top_n),
    .scan_en          (scan_en),
    .decision_write   (decision_write),
    .decision_marker  (decision_marker),
    .decision_slot0   (decision_slot0),
    .decision_slot1   (decision_slot1),
    .decision_neuron0 (decision_neuron0),
    .decision_neuron1 (decision_neuron1),
    .decision_delta0  (decision_delta0),
    .decision_delta1  (decision_delta1),
    .queue_pop        (queue_pop),
    .queue_valid      (queue_valid),
    .head_marker      (head_marker),
    .head_neuron      (head_neuron),
    .head_delta       (head_delta),
    .queue_count      (queue_count),
    .queues_empty     (queues_empty),
    .order_pop        (order_pop),
    .order_valid      (order_valid),
    .order_slot       (order_slot)
  );

  // issue
  logic        credit_return;
  logic        drains_outstanding;
  logic        issue_valid;
  logic        issue_op;
  logic [1:0]  issue_slot;
  logic [7:0]  issue_neuron;
  logic [15:0] issue_delta;

  bdc_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_top_n),
    .queue_valid        (queue_valid),
    .head_marker        (head_marker),
    .head_neuron        (head_neuron),
    .head_delta         (head_delta),
    .queue_pop          (queue_pop),
    .order_valid        (order_valid),
    .order_slot         (order_slot),
    .order_pop          (order_pop),
    .credit_return      (credit_return),
    .drains_outstanding (drains_outstanding),
    .issue_valid        (issue_valid),
    .issue_op           (issue_op),
    .issue_slot         (issue_slot),
    .issue_neuron       (issue_neuron),
    .issue_delta        (issue_delta)
  );

  // weight store
  logic [3:0]          column_valid;
  logic [3:0]          column_op;
  logic [3:0][1:0]     column_slot;
  logic [3:0][15:0]    column_delta;
  logic [ROW_BITS-1:0] row;

  bdc_weights u_weights (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_op     (issue_op),
    .issue_slot   (issue_slot),
    .issue_neuron (issue_neuron),
    .issue_delta  (issue_delta),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_taken  (write_taken),
    .column_valid (column_valid),
    .column_op    (column_op),
    .column_slot  (column_slot),
    .column_delta (column_delta),
    .row          (row)
  );

  // feeders
  logic [TILES-1:0]                 feed_valid;
  logic [TILES-1:0]                 feed_op;
  logic [TILES-1:0][1:0]            feed_slot;
  logic [TILES-1:0][15:0]           feed_delta;
  logic [TILES-1:0][SLICE_BITS-1:0] feed_weight;

  bdc_feed u_feed (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .column_valid (column_valid),
    .column_op    (column_op),
    .column_slot  (column_slot),
    .column_delta (column_delta),
    .row          (row),
    .feed_valid   (feed_valid),
    .feed_op      (feed_op),
    .feed_slot    (feed_slot),
    .feed_delta   (feed_delta),
    .feed_weight  (feed_weight)
  );

  // tiles, 0 to 3 north row and 4 to 7 south row, west to east
  logic [TILES-1:0]                 drain_valid;
  logic [TILES-1:0][SLICE_BITS-1:0] drain_data;

  bdc_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (rst_column_n[0]),
    .feed_valid  (feed_valid[0]),
    .feed_op     (feed_op[0]),
    .feed_slot   (feed_slot[0]),
    .feed_delta  (feed_delta[0]),
    .feed_weight (feed_weight[0]),
    .drain_valid (drain_valid[0]),
    .drain_data  (drain_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 0*TILE_CHAINS +: TILE_CHAINS])
  );

  bdc_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (rst_column_n[1]),
    .feed_valid  (feed_valid[1]),
    .feed_op     (feed_op[1]),
    .feed_slot   (feed_slot[1]),
    .feed_delta  (feed_delta[1]),
    .feed_weight (feed_weight[1]),
    .drain_valid (drain_valid[1]),
    .drain_data  (drain_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 1*TILE_CHAINS +: TILE_CHAINS])
  );

  bdc_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (rst_column_n[2]),
    .feed_valid  (feed_valid[2]),
    .feed_op     (feed_op[2]),
    .feed_slot   (feed_slot[2]),
    .feed_delta  (feed_delta[2]),
    .feed_weight (feed_weight[2]),
    .drain_valid (drain_valid[2]),
    .drain_data  (drain_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 2*TILE_CHAINS +: TILE_CHAINS])
  );

  bdc_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (rst_column_n[3]),
    .feed_valid  (feed_valid[3]),
    .feed_op     (feed_op[3]),
    .feed_slot   (feed_slot[3]),
    .feed_delta  (feed_delta[3]),
    .feed_weight (feed_weight[3]),
    .drain_valid (drain_valid[3]),
    .drain_data  (drain_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 3*TILE_CHAINS +: TILE_CHAINS])
  );

  bdc_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (rst_column_n[0]),
    .feed_valid  (feed_valid[4]),
    .feed_op     (feed_op[4]),
    .feed_slot   (feed_slot[4]),
    .feed_delta  (feed_delta[4]),
    .feed_weight (feed_weight[4]),
    .drain_valid (drain_valid[4]),
    .drain_data  (drain_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 4*TILE_CHAINS +: TILE_CHAINS])
  );

  bdc_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (rst_column_n[1]),
    .feed_valid  (feed_valid[5]),
    .feed_op     (feed_op[5]),
    .feed_slot   (feed_slot[5]),
    .feed_delta  (feed_delta[5]),
    .feed_weight (feed_weight[5]),
    .drain_valid (drain_valid[5]),
    .drain_data  (drain_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 5*TILE_CHAINS +: TILE_CHAINS])
  );

  bdc_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (rst_column_n[2]),
    .feed_valid  (feed_valid[6]),
    .feed_op     (feed_op[6]),
    .feed_slot   (feed_slot[6]),
    .feed_delta  (feed_delta[6]),
    .feed_weight (feed_weight[6]),
    .drain_valid (drain_valid[6]),
    .drain_data  (drain_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 6*TILE_CHAINS +: TILE_CHAINS])
  );

  bdc_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (rst_column_n[3]),
    .feed_valid  (feed_valid[7]),
    .feed_op     (feed_op[7]),
    .feed_slot   (feed_slot[7]),
    .feed_delta  (feed_delta[7]),
    .feed_weight (feed_weight[7]),
    .drain_valid (drain_valid[7]),
    .drain_data  (drain_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 7*TILE_CHAINS +: TILE_CHAINS])
  );

  // egress
  bdc_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_top_n),
    .scan_en            (scan_en),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .drains_outstanding (drains_outstanding),
    .credit_return      (credit_return),
    .gout_valid         (gout_valid),
    .gout_data          (gout_data),
    .gout_ready         (gout_ready)
  );

  // own chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
