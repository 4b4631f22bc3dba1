module bdc_slot_queue #(
  parameter int WIDTH = 25,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             push_count,
  input  logic [WIDTH-1:0]       push_first,
  input  logic [WIDTH-1:0]       push_second,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];

  assign second_pointer = write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      count <= count + ($clog2(DEPTH)+1)'(push_count) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  // two writes a cycle, the first at the tail
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             first_here;
    logic             second_here;
    logic             clk_entry;
    logic [WIDTH-1:0] data;

    assign first_here = push_count != 2'd0 && write_pointer == POINTER_BITS'(i);
    assign second_here = push_count == 2'd2 && second_pointer == POINTER_BITS'(i);
    assign entries[i] = data;

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= first_here ? push_first : push_second;
    end
  end

  assign head = entries[read_pointer];

endmodule
