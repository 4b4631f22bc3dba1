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
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];
  logic [COUNT_BITS-1:0]   count_pushed;

  assign second_pointer = write_pointer + 1'b1;
  assign next_pointer = read_pointer + 1'b1;
  assign count_pushed = count + COUNT_BITS'(push_count);

  // pop comes late from the issue decision, so it only selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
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

  // head register, a copy of the oldest entry
  logic [WIDTH-1:0] head_stay;
  logic [WIDTH-1:0] head_after_pop;

  assign head_stay = count == '0 ? push_first : head;

  assign head_after_pop = count > COUNT_BITS'(1) ? entries[next_pointer] : push_first;

  always_ff @(posedge clk) begin
    head <= pop ? head_after_pop : head_stay;
  end

endmodule
