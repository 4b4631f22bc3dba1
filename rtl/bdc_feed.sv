module bdc_feed
  import bdc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  column_valid,
  input  logic [3:0]                  column_op,
  input  logic [3:0][1:0]             column_slot,
  input  logic [3:0][15:0]            column_delta,
  input  logic [ROW_BITS-1:0]         row,

  output logic [TILES-1:0]            feed_valid,
  output logic [TILES-1:0]            feed_op,
  output logic [TILES-1:0][1:0]       feed_slot,
  output logic [TILES-1:0][15:0]      feed_delta,
  output logic [TILES-1:0][SLICE_BITS-1:0] feed_weight
);

  // tiles t and t+4 share column t mod 4
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int C = t % 4;

    logic                  clk_control;
    logic                  clk_weight;
    logic                  op;
    logic [1:0]            slot;
    logic [15:0]           delta;
    logic [SLICE_BITS-1:0] weight;

    bdc_clock_gate u_gate_control (
      .clk         (clk),
      .enable      (column_valid[C]),
      .test_enable (scan_en),
      .clk_gated   (clk_control)
    );

    bdc_clock_gate u_gate_weight (
      .clk         (clk),
      .enable      (column_valid[C] && column_op[C] == OP_ACCUMULATE),
      .test_enable (scan_en),
      .clk_gated   (clk_weight)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feed_valid[t] <= 1'b0;
      end else begin
        feed_valid[t] <= column_valid[C];
      end
    end

    always_ff @(posedge clk_control) begin
      op <= column_op[C];
      slot <= column_slot[C];
      delta <= column_delta[C];
    end

    // neurons LANES*t to LANES*t+LANES-1 of the row
    always_ff @(posedge clk_weight) begin
      weight <= row[SLICE_BITS*t +: SLICE_BITS];
    end

    assign feed_op[t] = op;
    assign feed_slot[t] = slot;
    assign feed_delta[t] = delta;
    assign feed_weight[t] = weight;
  end

endmodule
