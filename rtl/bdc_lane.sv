module bdc_lane
  import bdc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clk_product,
  input  logic              clk_stage1,
  input  logic              clk_stage2,
  input  logic [SLOTS-1:0]  clk_slot,
  input  logic [15:0]       delta,
  input  logic [15:0]       weight,
  input  logic [SLOTS-1:0]  next_slot,
  input  logic [SLOTS-1:0]  read_slot,
  input  logic              drain,
  input  logic [SLOTS-1:0]  write_slot,
  output logic [15:0]       drain_value
);

  // product
  logic              mul_sign;
  logic signed [9:0] mul_exponent;
  logic [15:0]       mul_significand;
  logic              mul_zero;
  logic              mul_inf;
  logic              mul_nan;

  bdc_bf16_mul u_mul (
    .a           (delta),
    .b           (weight),
    .sign        (mul_sign),
    .exponent    (mul_exponent),
    .significand (mul_significand),
    .zero        (mul_zero),
    .inf         (mul_inf),
    .nan         (mul_nan)
  );

  logic              product_sign;
  logic signed [9:0] product_exponent;
  logic [15:0]       product_significand;
  logic              product_zero;
  logic              product_inf;
  logic              product_nan;

  always_ff @(posedge clk_product) begin
    product_sign <= mul_sign;
    product_exponent <= mul_exponent;
    product_significand <= mul_significand;
    product_zero <= mul_zero;
    product_inf <= mul_inf;
    product_nan <= mul_nan;
  end

  // accumulators
  logic [SLOTS-1:0][31:0] accumulator;
  logic [SLOTS-1:0] empty;
  logic [SLOTS-1:0] empty_next;
  logic [SLOTS-1:0] read_select;
  logic [31:0]      current;
  logic [31:0]      sum;

  assign empty_next = (empty | (drain ? read_slot : '0)) & ~write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= '1;
    end else begin
      empty <= empty_next;
    end
  end

  // the read select is registered with the empty bit already applied, to keep it off the read path
  always_ff @(posedge clk) begin
    read_select <= next_slot & ~empty_next;
  end

  always_comb begin
    current = 32'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_select[s]) begin
        current = current | accumulator[s];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [31:0] value;

    always_ff @(posedge clk_slot[s]) begin
      value <= sum;
    end

    assign accumulator[s] = value;
  end

  // add
  bdc_fp32_add u_add (
    .clk_stage1          (clk_stage1),
    .clk_stage2          (clk_stage2),
    .product_sign        (product_sign),
    .product_exponent    (product_exponent),
    .product_significand (product_significand),
    .product_zero        (product_zero),
    .product_inf         (product_inf),
    .product_nan         (product_nan),
    .accumulator         (current),
    .sum                 (sum)
  );

  // drain
  bdc_bf16_round u_round (
    .value   (current),
    .rounded (drain_value)
  );

endmodule
