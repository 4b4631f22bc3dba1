module bdc_bf16_mul (
  input  logic [15:0]       a,
  input  logic [15:0]       b,
  output logic              sign,
  output logic signed [9:0] exponent,
  output logic [15:0]       significand,
  output logic              zero,
  output logic              inf,
  output logic              nan
);

  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic       zero_a;
  logic       zero_b;
  logic       inf_a;
  logic       inf_b;
  logic       nan_a;
  logic       nan_b;

  // operand classes
  assign exp_a = a[14:7];
  assign exp_b = b[14:7];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign inf_a = exp_a == 8'hff && a[6:0] == 7'd0;
  assign inf_b = exp_b == 8'hff && b[6:0] == 7'd0;
  assign nan_a = exp_a == 8'hff && a[6:0] != 7'd0;
  assign nan_b = exp_b == 8'hff && b[6:0] != 7'd0;

  // exact product, significand 2.14 in [1, 4), exponent biased by 127
  // the adder normalizes it, where the product is early against the accumulator read
  assign significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign exponent = $signed({2'b00, exp_a}) + $signed({2'b00, exp_b}) - 10'sd127;

  assign sign = a[15] ^ b[15];
  assign nan = nan_a || nan_b || (inf_a && zero_b) || (inf_b && zero_a);
  assign inf = !nan && (inf_a || inf_b);
  assign zero = !nan && !inf && (zero_a || zero_b);

endmodule
