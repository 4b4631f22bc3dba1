module bdc_reset
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_top_n,
  output logic [3:0] rst_column_n,
  output logic       ready_enable
);

  logic release_first;

  // copy A at the pin
  always_ff @(posedge clk) begin
    rst_top_n <= rst_n;
  end

  // copy B, one per tile column
  always_ff @(posedge clk) begin
    rst_column_n <= {4{rst_top_n}};
  end

  // readies wait until the tiles' own copy has released
  always_ff @(posedge clk) begin
    release_first <= rst_top_n;
    ready_enable <= release_first && rst_top_n;
  end

endmodule
