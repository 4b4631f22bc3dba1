module bdc_tile
  import bdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   feed_valid,
  input  logic                   feed_op,
  input  logic [1:0]             feed_slot,
  input  logic [15:0]            feed_delta,
  input  logic [16*LANES-1:0]    feed_weight,
  output logic                   drain_valid,
  output logic [16*LANES-1:0]    drain_data,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // reset copy
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // input register
  logic                 clk_input;
  logic                 in_valid;
  logic                 in_op;
  logic [1:0]           in_slot;
  logic [15:0]          in_delta;
  logic [16*LANES-1:0]  in_weight;

  bdc_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_input)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk_input) begin
    in_op <= feed_op;
    in_slot <= feed_slot;
    in_delta <= feed_delta;
    in_weight <= feed_weight;
  end

  // multiply stage control
  logic             mul_valid;
  logic             mul_op;
  logic [SLOTS-1:0] in_slot_decoded;
  logic [SLOTS-1:0] mul_slot;

  assign in_slot_decoded = SLOTS'(1) << in_slot;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_op <= in_op;
    mul_slot <= in_slot_decoded;
  end

  // add stage control
  logic             add1_valid;
  logic [SLOTS-1:0] add1_slot;
  logic [SLOTS-1:0] add2_write;
  logic             drain_now;

  assign drain_now = mul_valid && mul_op == OP_DRAIN;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      add1_valid <= 1'b0;
      add2_write <= '0;
    end else begin
      add1_valid <= mul_valid && mul_op == OP_ACCUMULATE;
      add2_write <= add1_valid ? add1_slot : '0;
    end
  end

  always_ff @(posedge clk) begin
    add1_slot <= mul_slot;
  end

  // clock gates
  logic             clk_product;
  logic             clk_stage1;
  logic             clk_stage2;
  logic [SLOTS-1:0] clk_slot;
  logic             clk_drain;

  bdc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (in_valid && in_op == OP_ACCUMULATE),
    .test_enable (scan_en),
    .clk_gated   (clk_product)
  );

  bdc_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (mul_valid && mul_op == OP_ACCUMULATE),
    .test_enable (scan_en),
    .clk_gated   (clk_stage1)
  );

  bdc_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (add1_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_stage2)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    bdc_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (add2_write[s]),
      .test_enable (scan_en),
      .clk_gated   (clk_slot[s])
    );
  end

  // drain data is cleared in reset, so the gate opens then too
  bdc_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_now || !rst_q),
    .test_enable (scan_en),
    .clk_gated   (clk_drain)
  );

  // lanes
  logic [16*LANES-1:0] drain_values;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bdc_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_q),
      .clk_product (clk_product),
      .clk_stage1  (clk_stage1),
      .clk_stage2  (clk_stage2),
      .clk_slot    (clk_slot),
      .delta       (in_delta),
      .weight      (in_weight[16*l +: 16]),
      .next_slot   (in_slot_decoded),
      .read_slot   (mul_slot),
      .drain       (drain_now),
      .write_slot  (add2_write),
      .drain_value (drain_values[16*l +: 16])
    );
  end

  // drain register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_now;
    end
  end

  always_ff @(posedge clk_drain) begin
    if (!rst_q) begin
      drain_data <= '0;
    end else begin
      drain_data <= drain_values;
    end
  end

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
