module bdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(push);
      count <= count + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            write_here;
    logic [WIDTH-1:0] data;

    assign write_here = push && write_pointer == POINTER_BITS'(i);
    assign entries[i] = data;

    if (GATED) begin : g_gated
      logic clk_entry;

      bdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (scan_en),
        .clk_gated   (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        data <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_here) begin
          data <= push_data;
        end
      end
    end
  end

  if (!GATED) begin : g_unused
    logic unused_scan;

    assign unused_scan = scan_en;
  end

  assign head = entries[read_pointer];

endmodule
