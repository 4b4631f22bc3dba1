module arith_harness;

  import bdc_model_pkg::*;

  string path;
  int fd;
  int count;
  logic [15:0] delta;
  logic [15:0] weight;
  logic [31:0] accumulator;
  logic [31:0] sum;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fscanf(fd, "%h %h %h\n", delta, weight, accumulator) == 3) begin
      sum = fp32_accumulate(accumulator, bf16_multiply(delta, weight));
      $display("%h %h %h %h %h %h", delta, weight, accumulator, sum, bf16_round(sum), bf16_round(accumulator));
      count++;
    end
    $fclose(fd);
    $display("DONE %0d", count);
    $finish;
  end

endmodule
