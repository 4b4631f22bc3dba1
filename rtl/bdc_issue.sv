module bdc_issue
  import bdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // queue heads
  input  logic [SLOTS-1:0]       queue_valid,
  input  logic [SLOTS-1:0]       head_marker,
  input  logic [SLOTS-1:0][7:0]  head_neuron,
  input  logic [SLOTS-1:0][15:0] head_delta,
  output logic [SLOTS-1:0]       queue_pop,

  // drain order and credits
  input  logic                   order_valid,
  input  logic [1:0]             order_slot,
  output logic                   order_pop,
  input  logic                   credit_return,
  output logic                   drains_outstanding,

  // issue register
  output logic                   issue_valid,
  output logic                   issue_op,
  output logic [1:0]             issue_slot,
  output logic [7:0]             issue_neuron,
  output logic [15:0]            issue_delta
);

  logic [SLOTS-1:0] held_first;
  logic [SLOTS-1:0] held_second;
  logic [1:0]       credits;
  logic [1:0]       last_slot;

  // eligibility
  logic [SLOTS-1:0] eligible;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      eligible[s] = queue_valid[s]
                 && !held_first[s]
                 && !held_second[s]
                 && (!head_marker[s] || (order_valid && order_slot == 2'(s) && credits != 2'd0));
    end
  end

  // round robin from the slot after the last one issued
  logic       select_valid;
  logic [1:0] select;

  always_comb begin
    select_valid = 1'b0;
    select = last_slot;
    for (int step = SLOTS; step >= 1; step--) begin
      if (eligible[last_slot + 2'(step)]) begin
        select_valid = 1'b1;
        select = last_slot + 2'(step);
      end
    end
  end

  logic issue_marker;

  assign drains_outstanding = credits != 2'd2;

  assign issue_marker = select_valid && head_marker[select];
  assign order_pop = issue_marker;

  always_comb begin
    queue_pop = '0;
    queue_pop[select] = select_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_first <= '0;
      held_second <= '0;
      credits <= 2'd2;
      last_slot <= '0;
      issue_valid <= 1'b0;
    end else begin
      held_first <= queue_pop;
      held_second <= held_first;
      credits <= credits - 2'(issue_marker) + 2'(credit_return);
      if (select_valid) begin
        last_slot <= select;
      end
      issue_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      issue_op <= issue_marker ? OP_DRAIN : OP_ACCUMULATE;
      issue_slot <= select;
      issue_neuron <= head_neuron[select];
      issue_delta <= head_delta[select];
    end
  end

endmodule
