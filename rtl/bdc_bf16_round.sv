module bdc_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic nan;
  logic increment;

  // nearest even on the low half
  assign nan = value[30:23] == 8'hff && value[22:0] != 23'd0;
  assign increment = value[15] && (value[16] || value[14:0] != 15'd0);
  assign rounded = nan ? 16'h7fc0 : value[31:16] + {15'd0, increment};

endmodule
