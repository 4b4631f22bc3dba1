`timescale 1ns / 10ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 104;
`else
  localparam int CHAINS = 10;
`endif
  localparam int MARGIN = 64;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // design under test, functional inputs idle
`ifdef LEVEL_TOP
  logic         gin_ready;
  logic         gout_valid;
  logic [127:0] gout_data;
  logic         mask_ready;

  bdc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .gin_valid  (1'b0),
    .gin_data   (66'd0),
    .gin_ready  (gin_ready),
    .gout_valid (gout_valid),
    .gout_data  (gout_data),
    .gout_ready (1'b0),
    .mask_valid (1'b0),
    .mask_data  (64'd0),
    .mask_ready (mask_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic         drain_valid;
  logic [143:0] drain_data;

  bdc_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .feed_valid  (1'b0),
    .feed_op     (1'b0),
    .feed_slot   (2'd0),
    .feed_delta  (16'd0),
    .feed_weight (144'd0),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // chain table: port bit, flops, inversions
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int bit_index;
    int flops;
    int inversions;
    int seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "can't open %s", path);
    end
    seen = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d", bit_index, flops, inversions) == 3) begin
      if (bit_index < 0 || bit_index >= CHAINS || flops < 1) begin
        $fatal(1, "bad chain line %0d %0d %0d in %s", bit_index, flops, inversions, path);
      end
      length[bit_index] = flops;
      invert[bit_index] = inversions[0];
      longest = (flops > longest) ? flops : longest;
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the design has %0d", path, seen, CHAINS);
    end
  end

  // shift: new bits after each falling edge, outputs read just before it
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int errors = 0;

  initial begin
    int seed;
    int cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;
    cycles = longest + MARGIN;

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors++;
          end
          compared[chain]++;
        end
      end
      if (cycle == cycles) begin
        break;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom());
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < MARGIN) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (errors > 0) begin
      $error("scan shift: %0d mismatches over %0d chains", errors, CHAINS);
    end else begin
      $display("scan shift: %0d chains of %0d to %0d flops, %0d cycles, every bit matched",
               CHAINS, length.min()[0], longest, cycles);
    end
    $finish;
  end

endmodule
