`timescale 1ns / 10ps

module reset_x_tb;

  import bdc_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int AFTER_CYCLES = 100;
  localparam int IDLE_CYCLES = 200;
  localparam real PERIOD = 10.0;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   gin_valid = 1'b0;
  logic [65:0]            gin_data = '0;
  logic                   gin_ready;
  logic                   gout_valid;
  logic [127:0]           gout_data;
  logic                   gout_ready = 1'b1;
  logic                   mask_valid = 1'b0;
  logic [63:0]            mask_data = '0;
  logic                   mask_ready;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bdc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .gin_valid  (gin_valid),
    .gin_data   (gin_data),
    .gin_ready  (gin_ready),
    .gout_valid (gout_valid),
    .gout_data  (gout_data),
    .gout_ready (gout_ready),
    .mask_valid (mask_valid),
    .mask_data  (mask_data),
    .mask_ready (mask_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int unknown_cycles [4];
  logic [SCAN_CHAINS-1:0] scan_unknown = '0;
  int ready_cycle = -1;

  // outputs are read just before each falling edge, cycles counted from the release
  task automatic check(input int cycle, input string phase);
    logic [3:0] unknown;
    unknown = {$isunknown(gin_ready), $isunknown(mask_ready), $isunknown(gout_valid), $isunknown(scan_out)};
    for (int output_index = 0; output_index < 4; output_index++) begin
      unknown_cycles[output_index] += unknown[3 - output_index];
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_unknown[chain] |= $isunknown(scan_out[chain]);
    end
    // scan_out carries a chain's last data flop in functional mode, so it is counted but not judged
    if (unknown[3:1] != 3'b000) begin
      if (errors < 10) begin
        $display("%s, cycle %0d after release: gin_ready %b mask_ready %b gout_valid %b scan_out %b",
                 phase, cycle, gin_ready, mask_ready, gout_valid, scan_out);
      end
      errors++;
    end
    if (ready_cycle < 0 && gin_ready === 1'b1 && mask_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    check(0, "after reset");

    for (int cycle = 0; cycle < AFTER_CYCLES + IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check(cycle + 1, cycle < AFTER_CYCLES ? "after reset" : "idle");
    end

    $display("unknown cycles: gin_ready %0d, mask_ready %0d, gout_valid %0d, scan_out %0d",
             unknown_cycles[0], unknown_cycles[1], unknown_cycles[2], unknown_cycles[3]);
    if (scan_unknown != '0) begin
      $display("scan_out bits ever unknown (%0d of %0d): %b", $countones(scan_unknown), SCAN_CHAINS,
               scan_unknown);
    end
    if (errors > 0) begin
      $error("reset: %0d of %0d cycles with an unknown control output", errors,
             AFTER_CYCLES + IDLE_CYCLES + 1);
    end else begin
      $display("reset: %0d cycles low, control outputs known for %0d cycles after it, readies high %0d cycles after release",
               RESET_CYCLES, AFTER_CYCLES + IDLE_CYCLES, ready_cycle);
    end
    $finish;
  end

endmodule
