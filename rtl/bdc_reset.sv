module bdc_reset
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_top_n,
  output logic [3:0] rst_column_n,
  output logic       ready_enable
);

  logic release_first;
  logic release_both;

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
    release_both <= release_first && rst_top_n;
  end

  // the pin itself also holds the readies: the ready registers take their value for r + 1 in
  // cycle r, before any copy has seen the reset, so they are low from r + 1 as the logic
  // behind them goes into reset
  assign ready_enable = release_both && rst_n;

endmodule
