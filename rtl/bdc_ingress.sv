module bdc_ingress
  import bdc_pkg::*;
#(
  parameter int SEQUENCE_BITS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ready_enable,
  input  logic                          scan_en,

  // gradient in
  input  logic                          gin_valid,
  input  logic [65:0]                   gin_data,
  output logic                          gin_ready,

  // mask write ordering
  input  logic [SEQUENCE_BITS-1:0]      word_count,
  input  logic [SEQUENCE_BITS-1:0]      apply_sequence,
  output logic [1:0]                    apply_block,

  // head beat
  output logic                          head_valid,
  output logic [1:0]                    head_type,
  output logic [31:0]                   head_wavelet0,
  output logic [31:0]                   head_wavelet1,
  output logic [SEQUENCE_BITS-1:0]      head_boundary,
  input  logic                          head_done,
  output logic                          head_consumed,

  // configuration wait
  input  logic                          queues_empty,
  input  logic                          decision_empty,
  input  logic                          config_busy,
  output logic                          config_execute,
  output logic                          pointer_hold_request,

  // queue space
  input  logic [SLOTS-1:0][4:0]         queue_count,
  input  logic [1:0]                    decision_write,
  input  logic [1:0]                    decision_slot0,
  input  logic [1:0]                    decision_slot1
);

  localparam int SKID_DEPTH = 3;
  localparam int PENDING = SKID_DEPTH + 1;

  // pin register
  logic        pin_valid;
  logic [65:0] pin_data;
  logic        clk_pin;

  bdc_clock_gate u_gate_pin (
    .clk         (clk),
    .enable      (gin_ready),
    .test_enable (scan_en),
    .clk_gated   (clk_pin)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= gin_valid && gin_ready;
    end
  end

  always_ff @(posedge clk_pin) begin
    pin_data <= gin_data;
  end

  // skid entries hold the beats older than the pin register
  logic [1:0]               skid_count;
  logic [65:0]              skid_data [SKID_DEPTH];
  logic [SEQUENCE_BITS-1:0] skid_boundary [SKID_DEPTH];

  // pending beats, oldest first
  logic [PENDING-1:0]       list_valid;
  logic [65:0]              list_data [PENDING];
  logic [SEQUENCE_BITS-1:0] list_boundary [PENDING];

  always_comb begin
    for (int k = 0; k < PENDING; k++) begin
      if (k < int'(skid_count)) begin
        list_valid[k] = 1'b1;
        list_data[k] = skid_data[k % SKID_DEPTH];
        list_boundary[k] = skid_boundary[k % SKID_DEPTH];
      end else begin
        list_valid[k] = k == int'(skid_count) && pin_valid;
        list_data[k] = pin_data;
        list_boundary[k] = word_count;
      end
    end
  end

  // head
  logic config_ok;

  assign head_valid = list_valid[0];
  assign head_type = list_data[0][65:64];
  assign head_wavelet1 = list_data[0][63:32];
  assign head_wavelet0 = list_data[0][31:0];
  assign head_boundary = list_boundary[0];

  assign config_ok = queues_empty && decision_empty && !config_busy;
  assign head_consumed = head_valid && (head_type == BEAT_CONFIG ? config_ok : head_done);
  assign config_execute = head_consumed && head_type == BEAT_CONFIG;

  // beats left after this cycle
  logic [PENDING-1:0]       rest_valid;
  logic [65:0]              rest_data [PENDING];
  logic [SEQUENCE_BITS-1:0] rest_boundary [PENDING];

  always_comb begin
    for (int k = 0; k < PENDING; k++) begin
      if (head_consumed) begin
        rest_valid[k] = k + 1 < PENDING ? list_valid[(k+1) % PENDING] : 1'b0;
        rest_data[k] = list_data[(k+1) % PENDING];
        rest_boundary[k] = list_boundary[(k+1) % PENDING];
      end else begin
        rest_valid[k] = list_valid[k];
        rest_data[k] = list_data[k];
        rest_boundary[k] = list_boundary[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= 2'(rest_valid[0]) + 2'(rest_valid[1]) + 2'(rest_valid[2]);
    end
  end

  for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_skid
    always_ff @(posedge clk) begin
      if (rest_valid[k]) begin
        skid_data[k] <= rest_data[k];
        skid_boundary[k] <= rest_boundary[k];
      end
    end
  end

  // a mask word may not reach the lines while an older delta beat is undecided
  logic [1:0][PENDING-1:0] blocks;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < PENDING; k++) begin
        blocks[w][k] = rest_valid[k]
                    && rest_data[k][65] == 1'b0
                    && $signed(rest_boundary[k] - apply_sequence - SEQUENCE_BITS'(w)) <= 0;
      end
      apply_block[w] = |blocks[w];
    end
  end

  // mask pointer writes stop the mask port three cycles after acceptance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_hold_request <= 1'b0;
    end else begin
      pointer_hold_request <= pin_valid
                           && pin_data[65:64] == BEAT_CONFIG
                           && pin_data[31:0] == {REGION_CONTROL, ADDR_MASK_PTR};
    end
  end

  // queue entries every beat in flight may still take
  logic [SLOTS-1:0][5:0] queue_claim;
  logic [SLOTS-1:0]      queue_full;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      queue_claim[s] = 6'(queue_count[s]);
      queue_claim[s] = queue_claim[s] + 6'(decision_write[0] && decision_slot0 == 2'(s));
      queue_claim[s] = queue_claim[s] + 6'(decision_write[1] && decision_slot1 == 2'(s));
      for (int k = 0; k < PENDING; k++) begin
        if (list_valid[k] && list_data[k][65:64] != BEAT_CONFIG) begin
          queue_claim[s] = queue_claim[s] + 6'(list_data[k][25:24] == 2'(s));
        end
        if (list_valid[k] && list_data[k][65:64] == BEAT_PAIR) begin
          queue_claim[s] = queue_claim[s] + 6'(list_data[k][57:56] == 2'(s));
        end
      end
      queue_full[s] = queue_claim[s] + (gin_ready ? 6'd4 : 6'd2) > 6'(QUEUE_DEPTH);
    end
  end

  // registered ready
  logic [2:0] pending_after;
  logic       skid_room;
  logic       config_waiting;

  always_comb begin
    pending_after = '0;
    config_waiting = 1'b0;
    for (int k = 0; k < PENDING; k++) begin
      pending_after = pending_after + 3'(rest_valid[k]);
      config_waiting = config_waiting || (rest_valid[k] && rest_data[k][65:64] == BEAT_CONFIG);
    end
  end

  // one more beat can arrive before a low ready is seen
  assign skid_room = pending_after + 3'(gin_ready) + 3'd1 <= 3'(SKID_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gin_ready <= 1'b0;
    end else begin
      gin_ready <= ready_enable && skid_room && !config_waiting && !(|queue_full);
    end
  end

endmodule
