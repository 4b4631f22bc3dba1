module bdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_pushed;
  logic [WIDTH-1:0]        entries [DEPTH];

  assign next_pointer = read_pointer + 1'b1;
  assign count_pushed = count + COUNT_BITS'(push);

  // pop only selects, as it comes late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      if (pop) begin
        read_pointer <= next_pointer;
        count <= count_pushed - 1'b1;
        head_valid <= count_pushed > COUNT_BITS'(1);
      end else begin
        count <= count_pushed;
        head_valid <= count_pushed != '0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data;

    always_ff @(posedge clk) begin
      if (push && write_pointer == POINTER_BITS'(i)) begin
        data <= push_data;
      end
    end

    assign entries[i] = data;
  end

  // head register, a copy of the oldest entry
  always_ff @(posedge clk) begin
    if (pop) begin
      head <= count > COUNT_BITS'(1) ? entries[next_pointer] : push_data;
    end else if (count == '0) begin
      head <= push_data;
    end
  end

endmodule
