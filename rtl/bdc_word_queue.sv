module bdc_word_queue #(
  parameter int WIDTH = 74,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic [1:0]             pop_count,
  output logic [WIDTH-1:0]       head_first,
  output logic [WIDTH-1:0]       head_second,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];

  assign second_pointer = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop_count);
      write_pointer <= write_pointer + POINTER_BITS'(push);
      count <= count + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(pop_count);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write_here;
    logic             clk_entry;
    logic [WIDTH-1:0] data;

    assign write_here = push && write_pointer == POINTER_BITS'(i);
    assign entries[i] = data;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= push_data;
    end
  end

  assign head_first = entries[read_pointer];
  assign head_second = entries[second_pointer];

endmodule
