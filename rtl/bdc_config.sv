module bdc_config
  import bdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // beat from the ingress head
  input  logic        execute,
  input  logic [31:0] address,
  input  logic [31:0] data,

  // weight write request
  output logic        write_valid,
  output logic [4:0]  write_bank,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,
  input  logic        write_taken,

  // mask pointer load request
  output logic        pointer_load_valid,
  output logic [9:0]  pointer_load_value,
  input  logic        pointer_loaded,

  output logic        busy
);

  logic        is_pointer;
  logic        is_weight;
  logic        weight_half;
  logic [4:0]  bank;
  logic [31:0] staging;

  // address decode
  assign is_pointer = address == {REGION_CONTROL, ADDR_MASK_PTR};
  assign bank = address[5:1];
  assign weight_half = address[0];
  assign is_weight = address[31:16] == REGION_WEIGHT
                  && address[15:14] == 2'b00
                  && 32'(bank) < 32'(WEIGHT_BANKS);

  // staging register for the low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (execute && is_weight && !weight_half) begin
      staging <= data;
    end
  end

  // weight write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (execute && is_weight && weight_half) begin
      write_valid <= 1'b1;
    end else if (write_taken) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute && is_weight && weight_half) begin
      write_bank <= bank;
      write_row <= address[13:6];
      write_data <= {data, staging};
    end
  end

  // mask pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_load_valid <= 1'b0;
    end else if (execute && is_pointer) begin
      pointer_load_valid <= 1'b1;
    end else if (pointer_loaded) begin
      pointer_load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute && is_pointer) begin
      pointer_load_value <= data[9:0];
    end
  end

  assign busy = write_valid || pointer_load_valid;

endmodule
