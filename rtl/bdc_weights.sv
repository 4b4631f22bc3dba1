module bdc_weights
  import bdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // issue register
  input  logic                  issue_valid,
  input  logic                  issue_op,
  input  logic [1:0]            issue_slot,
  input  logic [7:0]            issue_neuron,
  input  logic [15:0]           issue_delta,

  // configuration write
  input  logic                  write_valid,
  input  logic [4:0]            write_bank,
  input  logic [7:0]            write_row,
  input  logic [63:0]           write_data,
  output logic                  write_taken,

  // operation beside the macros, one copy per tile column
  output logic [3:0]            column_valid,
  output logic [3:0]            column_op,
  output logic [3:0][1:0]       column_slot,
  output logic [3:0][15:0]      column_delta,
  output logic [ROW_BITS-1:0]   row
);

  localparam int COLUMNS = 4;

  function automatic int column_of(int bank);
    return ((4 * bank) / LANES) % COLUMNS;
  endfunction

  // writes take the macros only in a cycle without a read
  logic read_now;

  assign read_now = issue_valid && issue_op == OP_ACCUMULATE;
  assign write_taken = write_valid && !issue_valid;

  // row address, one copy per column
  logic [COLUMNS-1:0]      address_valid;
  logic [COLUMNS-1:0][7:0] address_row;
  logic [COLUMNS-1:0][63:0] address_wdata;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic        clk_address;
    logic        clk_wdata;
    logic        clk_column;
    logic        op;
    logic [1:0]  slot;
    logic [15:0] delta;
    logic [7:0]  row_address;
    logic [63:0] wdata;
    logic        next_op;
    logic [1:0]  next_slot;
    logic [15:0] next_delta;

    bdc_clock_gate u_gate_address (
      .clk         (clk),
      .enable      (issue_valid || write_taken),
      .test_enable (scan_en),
      .clk_gated   (clk_address)
    );

    bdc_clock_gate u_gate_wdata (
      .clk         (clk),
      .enable      (write_taken),
      .test_enable (scan_en),
      .clk_gated   (clk_wdata)
    );

    bdc_clock_gate u_gate_column (
      .clk         (clk),
      .enable      (address_valid[c]),
      .test_enable (scan_en),
      .clk_gated   (clk_column)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address_valid[c] <= 1'b0;
        column_valid[c] <= 1'b0;
      end else begin
        address_valid[c] <= issue_valid;
        column_valid[c] <= address_valid[c];
      end
    end

    always_ff @(posedge clk_address) begin
      op <= issue_op;
      slot <= issue_slot;
      delta <= issue_delta;
      row_address <= write_taken ? write_row : issue_neuron;
    end

    always_ff @(posedge clk_wdata) begin
      wdata <= write_data;
    end

    always_ff @(posedge clk_column) begin
      next_op <= op;
      next_slot <= slot;
      next_delta <= delta;
    end

    assign address_row[c] = row_address;
    assign address_wdata[c] = wdata;
    assign column_op[c] = next_op;
    assign column_slot[c] = next_slot;
    assign column_delta[c] = next_delta;
  end

  // weight banks, bank m holds neurons 4m to 4m+3 of every row
  for (genvar m = 0; m < WEIGHT_BANKS; m++) begin : g_bank
    logic bank_ce;
    logic bank_we;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce <= 1'b0;
        bank_we <= 1'b0;
      end else begin
        bank_ce <= read_now || (write_taken && write_bank == 5'(m));
        bank_we <= write_taken && write_bank == 5'(m);
      end
    end

    bdc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (address_row[column_of(m)]),
      .wdata (address_wdata[column_of(m)]),
      .rdata (row[64*m +: 64])
    );
  end

endmodule
