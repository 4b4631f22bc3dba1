module bdc_compact
  import bdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // decision register
  input  logic [1:0]             decision_write,
  input  logic                   decision_marker,
  input  logic [1:0]             decision_slot0,
  input  logic [1:0]             decision_slot1,
  input  logic [7:0]             decision_neuron0,
  input  logic [7:0]             decision_neuron1,
  input  logic [15:0]            decision_delta0,
  input  logic [15:0]            decision_delta1,

  // slot queues
  input  logic [SLOTS-1:0]       queue_pop,
  output logic [SLOTS-1:0]       queue_valid,
  output logic [SLOTS-1:0]       head_marker,
  output logic [SLOTS-1:0][7:0]  head_neuron,
  output logic [SLOTS-1:0][15:0] head_delta,
  output logic [SLOTS-1:0][4:0]  queue_count,
  output logic                   queues_empty,

  // drain order
  input  logic                   order_pop,
  output logic                   order_valid,
  output logic [1:0]             order_slot
);

  localparam int ENTRY_BITS = 1 + 8 + 16;
  localparam int ORDER_DEPTH = SLOTS * QUEUE_DEPTH;

  logic [ENTRY_BITS-1:0] record0;
  logic [ENTRY_BITS-1:0] record1;

  assign record0 = {decision_marker, decision_neuron0, decision_delta0};
  assign record1 = {1'b0, decision_neuron1, decision_delta1};

  // slot queues, wavelet 0 ahead of wavelet 1
  for (genvar s = 0; s < SLOTS; s++) begin : g_queue
    logic                  take0;
    logic                  take1;
    logic [1:0]            push_count;
    logic [ENTRY_BITS-1:0] head;

    assign take0 = decision_write[0] && decision_slot0 == 2'(s);
    assign take1 = decision_write[1] && decision_slot1 == 2'(s);
    assign push_count = 2'(take0) + 2'(take1);

    bdc_slot_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push_count  (push_count),
      .push_first  (take0 ? record0 : record1),
      .push_second (record1),
      .pop         (queue_pop[s]),
      .head_valid  (queue_valid[s]),
      .head        (head),
      .count       (queue_count[s])
    );

    assign {head_marker[s], head_neuron[s], head_delta[s]} = head;
  end

  always_comb begin
    queues_empty = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      queues_empty = queues_empty && queue_count[s] == 5'd0;
    end
  end

  // drain order of the end-of-sample markers
  bdc_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (decision_write[0] && decision_marker),
    .push_data  (decision_slot0),
    .pop        (order_pop),
    .head_valid (order_valid),
    .head       (order_slot)
  );

endmodule
