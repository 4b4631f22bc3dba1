module bdc_fp32_add (
  input  logic              clk_stage1,
  input  logic              clk_stage2,
  input  logic              product_sign,
  input  logic signed [9:0] product_exponent,
  input  logic [15:0]       product_significand,
  input  logic              product_zero,
  input  logic              product_inf,
  input  logic              product_nan,
  input  logic [31:0]       accumulator,
  output logic [31:0]       sum
);

  // align the smaller operand
  logic              acc_sign;
  logic [7:0]        acc_biased;
  logic              acc_zero;
  logic              acc_inf;
  logic              acc_nan;
  logic signed [9:0] acc_exponent;
  logic [23:0]       acc_significand;
  logic signed [9:0] prod_exponent;
  logic [15:0]       prod_significand;
  logic signed [9:0] diff_pa;
  logic signed [9:0] diff_ap;
  logic              product_larger;
  logic [26:0]       acc_aligned;
  logic [26:0]       prod_aligned;
  logic [23:0]       acc_lost;
  logic [15:0]       prod_lost;
  logic              nan_1;
  logic              inf_1;
  logic              inf_sign_1;

  assign acc_sign = accumulator[31];
  assign acc_biased = accumulator[30:23];
  assign acc_zero = acc_biased == 8'd0;
  assign acc_inf = acc_biased == 8'hff && accumulator[22:0] == 23'd0;
  assign acc_nan = acc_biased == 8'hff && accumulator[22:0] != 23'd0;
  assign acc_exponent = $signed({2'b00, acc_biased});
  assign acc_significand = acc_zero ? 24'd0 : {1'b1, accumulator[22:0]};
  assign prod_exponent = product_significand[15] ? product_exponent + 10'sd1 : product_exponent;
  assign prod_significand = product_zero ? 16'd0 : product_significand[15] ? product_significand
                                                                         : {product_significand[14:0], 1'b0};

  assign nan_1 = product_nan || acc_nan || (product_inf && acc_inf && product_sign != acc_sign);
  assign inf_1 = product_inf || acc_inf;
  assign inf_sign_1 = product_inf ? product_sign : acc_sign;

  assign diff_pa = prod_exponent - acc_exponent;
  assign diff_ap = acc_exponent - prod_exponent;
  assign product_larger = !product_zero && (acc_zero || prod_exponent > acc_exponent ||
                          (prod_exponent == acc_exponent && {prod_significand, 8'd0} > acc_significand));

  // both orders are aligned at once, so the compare only selects
  assign acc_aligned = {acc_significand, 3'b000} >> (diff_pa[9:5] != 5'd0 ? 5'd31 : diff_pa[4:0]);
  assign prod_aligned = {prod_significand, 11'd0} >> (diff_ap[9:5] != 5'd0 ? 5'd31 : diff_ap[4:0]);

  // bits shifted below the sticky position fold into it
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      acc_lost[i] = acc_significand[i] && int'(diff_pa) > i + 3;
    end
    for (int i = 0; i < 16; i++) begin
      prod_lost[i] = prod_significand[i] && int'(diff_ap) > i + 11;
    end
  end

  logic              s1_sign;
  logic              s1_subtract;
  logic              s1_nan;
  logic              s1_inf;
  logic signed [9:0] s1_exponent;
  logic [23:0]       s1_big;
  logic [26:0]       s1_small;

  always_ff @(posedge clk_stage1) begin
    if (inf_1) begin
      s1_sign <= inf_sign_1;
    end else begin
      s1_sign <= product_larger ? product_sign : acc_sign;
    end
    s1_subtract <= product_sign != acc_sign;
    s1_nan <= nan_1;
    s1_inf <= inf_1;
    if (product_larger) begin
      s1_exponent <= prod_exponent;
      s1_big <= {prod_significand, 8'd0};
      s1_small <= {acc_aligned[26:1], acc_aligned[0] || acc_lost != 24'd0};
    end else begin
      s1_exponent <= acc_exponent;
      s1_big <= acc_significand;
      s1_small <= {prod_aligned[26:1], prod_aligned[0] || prod_lost != 16'd0};
    end
  end

  // add and count leading zeros
  logic [27:0] total;
  logic [4:0]  leading;

  assign total = s1_subtract ? {1'b0, s1_big, 3'b000} - {1'b0, s1_small}
                             : {1'b0, s1_big, 3'b000} + {1'b0, s1_small};

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  logic              s2_sign;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_zero;
  logic signed [9:0] s2_exponent;
  logic [27:0]       s2_total;
  logic [4:0]        s2_leading;

  always_ff @(posedge clk_stage2) begin
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= total == 28'd0;
    s2_exponent <= s1_exponent;
    s2_total <= total;
    s2_leading <= leading;
  end

  // normalize, round, flush or overflow
  logic [26:0]       normalized;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent_low;
  logic signed [9:0] exponent_high;
  logic signed [9:0] exponent;

  // the leading one shifts out, a carry from the fraction bumps the exponent
  assign normalized = 27'(s2_total << s2_leading);
  assign round_up = normalized[3] && (normalized[4] || normalized[2:0] != 3'd0);
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign exponent_low = s2_exponent + 10'sd1 - $signed({5'd0, s2_leading});
  assign exponent_high = exponent_low + 10'sd1;
  assign exponent = rounded[23] ? exponent_high : exponent_low;

  always_comb begin
    if (s2_nan) begin
      sum = 32'h7fc0_0000;
    end else if (s2_inf) begin
      sum = {s2_sign, 8'hff, 23'd0};
    end else if (s2_zero || exponent < 10'sd1) begin
      sum = 32'd0;
    end else if (exponent >= 10'sd255) begin
      sum = {s2_sign, 8'hff, 23'd0};
    end else begin
      sum = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
