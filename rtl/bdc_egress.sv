module bdc_egress
  import bdc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // tile drain registers
  input  logic [TILES-1:0]                 drain_valid,
  input  logic [TILES-1:0][SLICE_BITS-1:0] drain_data,
  input  logic                             drains_outstanding,
  output logic                             credit_return,

  // gradient out
  output logic                             gout_valid,
  output logic [127:0]                     gout_data,
  input  logic                             gout_ready
);

  localparam int BEATS = DRAIN_BEATS;

  logic [ROW_BITS-1:0] drain_row;

  assign drain_row = drain_data;

  // output register and two-entry skid at the pin. gout_ready reaches only
  // the output register and the skid pointers, so its load stays small
  logic         output_valid;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic [127:0] skid_entry [2];
  logic         ready_q;
  logic         output_pop;
  logic         output_take;
  logic         push;
  logic [127:0] push_data;
  logic         clk_output;

  assign output_pop = output_valid && gout_ready;
  assign output_take = !output_valid || output_pop;
  assign gout_valid = output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      output_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      ready_q <= gout_ready;
      if (output_take) begin
        output_valid <= skid_count != 2'd0 || push;
      end
      if (output_take && skid_count != 2'd0) begin
        skid_read <= !skid_read;
      end
      if (push && !(output_take && skid_count == 2'd0)) begin
        skid_write <= !skid_write;
      end
      skid_count <= skid_count
                  + 2'(push && !(output_take && skid_count == 2'd0))
                  - 2'(output_take && skid_count != 2'd0);
    end
  end

  bdc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_take),
    .test_enable (scan_en),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    gout_data <= skid_count != 2'd0 ? skid_entry[skid_read] : push_data;
  end

  // a pushed beat is always written at the skid tail; the pointer moves only if it stays there
  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic         clk_entry;
    logic [127:0] data;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && skid_write == 1'(k)),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= push_data;
    end

    assign skid_entry[k] = data;
  end

  logic [1:0] output_count;

  assign output_count = skid_count + 2'(output_valid);

  // chain control; the registered ready stops the chain
  logic                     busy;
  logic                     pending;
  logic [$clog2(BEATS):0]   beats_left;
  logic                     shift;
  logic                     last;
  logic                     chain_free;
  logic                     load;

  assign shift = busy && (output_count <= 2'd1 || (output_count == 2'd2 && ready_q));
  assign last = shift && beats_left == ($clog2(BEATS)+1)'(1);
  assign chain_free = !busy || last;
  assign load = chain_free && (pending || drain_valid[0]);
  assign credit_return = last;
  assign push = shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= 1'b0;
      beats_left <= '0;
    end else begin
      busy <= load || (busy && !last);
      pending <= (pending || drain_valid[0]) && !load;
      if (load) begin
        beats_left <= ($clog2(BEATS)+1)'(BEATS);
      end else if (shift) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  // chain of beats, beat j is neurons 8j to 8j+7, beat 0 nearest the pin.
  // While a drain is pending or outstanding, a free chain takes the drain
  // registers in every cycle, so drain_valid reaches only the chain control and
  // not the selects of the beat registers, which it could not reach in time
  // from the far tiles. The tiles' drain registers hold a drain until it is
  // taken, and a free chain is never read
  logic [127:0] chain [BEATS];

  assign push_data = chain[0];

  for (genvar j = 0; j < BEATS; j++) begin : g_beat
    logic load_beat;
    logic clk_beat;
    logic [127:0] data;

    assign load_beat = chain_free;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || (chain_free && (pending || drains_outstanding))),
      .test_enable (scan_en),
      .clk_gated   (clk_beat)
    );

    // the gate opens only for a free chain or a shift
    always_ff @(posedge clk_beat) begin
      if (load_beat) begin
        data <= drain_row[128*j +: 128];
      end else begin
        data <= chain[(j + 1) % BEATS];
      end
    end

    assign chain[j] = data;
  end

endmodule
