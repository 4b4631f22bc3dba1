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
  input  logic [SEQUENCE_BITS-1:0]      arrival_boundary,
  input  logic [SEQUENCE_BITS-1:0]      apply_sequence,
  output logic [1:0]                    apply_block,

  // head beat
  output logic                          head_valid,
  output logic [1:0]                    head_type,
  output logic [31:0]                   head_wavelet0,
  output logic [31:0]                   head_wavelet1,
  output logic [SEQUENCE_BITS-1:0]      head_boundary,
  output logic [1:0][3:0]               head_word_select,
  output logic [1:0][3:0][63:0]         head_bit_select,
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
  localparam int CAPACITY = SKID_DEPTH + 1;

  // the head register takes a beat from the skid entries or the pins; the
  // skid is a ring, so arrivals are written without waiting for the decision
  logic [65:0]              head_data;
  logic [1:0]               skid_count;
  logic [1:0]               skid_read;
  logic [1:0]               skid_write;
  logic [65:0]              skid_data [SKID_DEPTH];
  logic [SEQUENCE_BITS-1:0] skid_boundary [SKID_DEPTH];
  logic                     ready_q;
  logic                     arrival;
  logic                     head_take;
  logic                     skid_pop;
  logic                     skid_push;
  logic                     config_ok;

  assign head_type = head_data[65:64];
  assign head_wavelet1 = head_data[63:32];
  assign head_wavelet0 = head_data[31:0];

  assign config_ok = queues_empty && decision_empty && !config_busy;
  assign head_consumed = head_valid && (head_type == BEAT_CONFIG ? config_ok : head_done);
  assign config_execute = head_consumed && head_type == BEAT_CONFIG;

  assign arrival = gin_valid && ready_q;
  assign head_take = !head_valid || head_consumed;
  assign skid_pop = head_take && skid_count != 2'd0;
  assign skid_push = arrival && !(head_take && skid_count == 2'd0);

  function automatic logic [1:0] ring_next(logic [1:0] index);
    return index == 2'(SKID_DEPTH - 1) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      if (head_take) begin
        head_valid <= skid_count != 2'd0 || arrival;
      end
      if (skid_pop) begin
        skid_read <= ring_next(skid_read);
      end
      if (skid_push) begin
        skid_write <= ring_next(skid_write);
      end
      skid_count <= skid_count - 2'(skid_pop) + 2'(skid_push);
    end
  end

  // next head and its lookup selects, decoded ahead of the register. The bit
  // select has one copy for each mask line, zero but for the wavelet's own
  // line, so that each copy drives only the four words of its line
  logic [65:0]              next_data;
  logic [SEQUENCE_BITS-1:0] next_boundary;

  // the ring index is two bits over three entries, so the select is written out to leave no
  // index outside the array
  logic [65:0]              skid_head_data;
  logic [SEQUENCE_BITS-1:0] skid_head_boundary;

  always_comb begin
    skid_head_data = skid_data[0];
    skid_head_boundary = skid_boundary[0];
    for (int k = 1; k < SKID_DEPTH; k++) begin
      if (skid_read == 2'(k)) begin
        skid_head_data = skid_data[k];
        skid_head_boundary = skid_boundary[k];
      end
    end
  end

  assign next_data = skid_count != 2'd0 ? skid_head_data : gin_data;
  assign next_boundary = skid_count != 2'd0 ? skid_head_boundary : arrival_boundary;

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_data <= next_data;
      head_boundary <= next_boundary;
      for (int w = 0; w < 2; w++) begin
        head_word_select[w] <= 4'd1 << next_data[32*w+17 -: 2];
        for (int l = 0; l < 4; l++) begin
          head_bit_select[w][l] <= next_data[32*w+25 -: 2] == 2'(l) ? 64'd1 << next_data[32*w+23 -: 6] : 64'd0;
        end
      end
    end
  end

  for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_skid
    logic                     clk_entry;
    logic [65:0]              data;
    logic [SEQUENCE_BITS-1:0] boundary;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q && skid_write == 2'(k)),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= gin_data;
      boundary <= arrival_boundary;
    end

    assign skid_data[k] = data;
    assign skid_boundary[k] = boundary;
  end

  // a mask word may not become visible while an older delta beat is undecided
  logic [SKID_DEPTH-1:0] skid_valid;

  always_comb begin
    for (int k = 0; k < SKID_DEPTH; k++) begin
      skid_valid[k] = 2'((k + SKID_DEPTH - int'(skid_read)) % SKID_DEPTH) < skid_count;
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      apply_block[w] = head_valid
                    && !head_consumed
                    && head_data[65] == 1'b0
                    && $signed(head_boundary - apply_sequence - SEQUENCE_BITS'(w)) <= 0;
      for (int k = 0; k < SKID_DEPTH; k++) begin
        if (skid_valid[k]
            && skid_data[k][65] == 1'b0
            && $signed(skid_boundary[k] - apply_sequence - SEQUENCE_BITS'(w)) <= 0) begin
          apply_block[w] = 1'b1;
        end
      end
    end
  end

  // a mask pointer write holds the mask port from the third cycle after acceptance
  logic arrival_pointer_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_pointer_write <= 1'b0;
      pointer_hold_request <= 1'b0;
    end else begin
      arrival_pointer_write <= arrival
                            && gin_data[65:64] == BEAT_CONFIG
                            && gin_data[31:0] == {REGION_CONTROL, ADDR_MASK_PTR};
      pointer_hold_request <= arrival_pointer_write;
    end
  end

  // queue entries that the beats in flight may still take
  logic [CAPACITY-1:0]   list_valid;
  logic [65:0]           list_data [CAPACITY];
  logic [SLOTS-1:0][5:0] queue_claim;
  logic [SLOTS-1:0]      queue_full;

  always_comb begin
    list_valid[0] = head_valid;
    list_data[0] = head_data;
    for (int k = 0; k < SKID_DEPTH; k++) begin
      list_valid[k + 1] = skid_valid[k];
      list_data[k + 1] = skid_data[k];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      queue_claim[s] = 6'(queue_count[s]);
      queue_claim[s] = queue_claim[s] + 6'(decision_write[0] && decision_slot0 == 2'(s));
      queue_claim[s] = queue_claim[s] + 6'(decision_write[1] && decision_slot1 == 2'(s));
      for (int k = 0; k < CAPACITY; k++) begin
        if (list_valid[k] && list_data[k][65:64] != BEAT_CONFIG) begin
          queue_claim[s] = queue_claim[s] + 6'(list_data[k][25:24] == 2'(s));
        end
        if (list_valid[k] && list_data[k][65:64] == BEAT_PAIR) begin
          queue_claim[s] = queue_claim[s] + 6'(list_data[k][57:56] == 2'(s));
        end
      end
      queue_full[s] = queue_claim[s] + (ready_q ? 6'd4 : 6'd2) > 6'(QUEUE_DEPTH);
    end
  end

  // registered ready; one more beat can arrive before a low ready is seen
  logic [2:0] pending_after;
  logic       room;
  logic       config_waiting;

  always_comb begin
    pending_after = 3'(skid_count) + 3'(head_valid && !head_consumed);
    config_waiting = head_valid && !head_consumed && head_type == BEAT_CONFIG;
    for (int k = 0; k < SKID_DEPTH; k++) begin
      if (skid_valid[k] && skid_data[k][65:64] == BEAT_CONFIG) begin
        config_waiting = 1'b1;
      end
    end
  end

  assign room = pending_after + 3'(ready_q) + 3'd1 <= 3'(CAPACITY);

  // the port copy drives only the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gin_ready <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      gin_ready <= ready_enable && room && !config_waiting && !(|queue_full);
      ready_q <= ready_enable && room && !config_waiting && !(|queue_full);
    end
  end

endmodule
