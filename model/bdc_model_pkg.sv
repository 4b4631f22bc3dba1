package bdc_model_pkg;

  import bdc_pkg::LANES;

  localparam int NEURONS = 8 * LANES;
  localparam int WEIGHT_BANKS = 2 * LANES;
  localparam int SAMPLES = 256;
  localparam int ROWS = 256;

  localparam logic [31:0] FP32_NAN = 32'h7fc0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7fc0;

  // exact product: value = significand * 2^exponent
  typedef struct packed {
    logic nan;
    logic inf;
    logic zero;
    logic sign;
    logic [15:0] significand;
    logic signed [11:0] exponent;
  } product_t;

  function automatic product_t bf16_multiply(logic [15:0] a, logic [15:0] b);
    product_t p;
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;
    logic a_zero;
    logic b_zero;

    p = '0;
    p.sign = a[15] ^ b[15];
    a_nan = (a[14:7] == 8'hff) && (a[6:0] != 0);
    b_nan = (b[14:7] == 8'hff) && (b[6:0] != 0);
    a_inf = (a[14:7] == 8'hff) && (a[6:0] == 0);
    b_inf = (b[14:7] == 8'hff) && (b[6:0] == 0);
    a_zero = a[14:7] == 0;
    b_zero = b[14:7] == 0;

    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      p.nan = 1'b1;
    end else if (a_inf || b_inf) begin
      p.inf = 1'b1;
    end else if (a_zero || b_zero) begin
      p.zero = 1'b1;
    end else begin
      p.significand = {8'd0, 1'b1, a[6:0]} * {8'd0, 1'b1, b[6:0]};
      p.exponent = 12'(int'(a[14:7]) + int'(b[14:7]) - 268);
    end
    return p;
  endfunction

  function automatic int top_bit(logic [127:0] value);
    for (int i = 127; i >= 0; i--) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  // round a nonzero magnitude * 2^exponent once to 24 bits, then flush or overflow
  function automatic logic [31:0] fp32_pack(logic sign, logic [127:0] magnitude, int exponent);
    int top;
    int shift;
    int biased;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;

    top = top_bit(magnitude);
    if (top < 0) return 32'h0;

    if (top > 23) begin
      shift = top - 23;
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if ((rest > half) || ((rest == half) && kept[0])) kept = kept + 128'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
      exponent = exponent + shift;
    end else begin
      kept = magnitude << (23 - top);
      exponent = exponent - (23 - top);
    end

    biased = exponent + 150;
    if (biased < 1) return 32'h0;
    if (biased > 254) return {sign, 8'hff, 23'h0};
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_accumulate(logic [31:0] accumulator, product_t p);
    logic acc_nan;
    logic acc_inf;
    logic acc_zero;
    logic [127:0] mag_a;
    logic [127:0] mag_b;
    logic [127:0] sum;
    logic sign_a;
    logic sign_b;
    logic sign_sum;
    int exp_a;
    int exp_b;
    int top_a;
    int top_b;
    int base;

    acc_nan = (accumulator[30:23] == 8'hff) && (accumulator[22:0] != 0);
    acc_inf = (accumulator[30:23] == 8'hff) && (accumulator[22:0] == 0);
    acc_zero = accumulator[30:23] == 0;

    // specials
    if (acc_nan || p.nan) return FP32_NAN;
    if (acc_inf && p.inf) return (accumulator[31] == p.sign) ? accumulator : FP32_NAN;
    if (acc_inf) return accumulator;
    if (p.inf) return {p.sign, 8'hff, 23'h0};
    if (p.zero) return acc_zero ? 32'h0 : accumulator;

    mag_b = {112'd0, p.significand};
    exp_b = int'(p.exponent);
    sign_b = p.sign;
    if (acc_zero) return fp32_pack(sign_b, mag_b, exp_b);

    mag_a = {104'd0, 1'b1, accumulator[22:0]};
    exp_a = int'(accumulator[30:23]) - 150;
    sign_a = accumulator[31];

    // an operand far below the other only counts as sticky
    top_a = exp_a + top_bit(mag_a);
    top_b = exp_b + top_bit(mag_b);
    if (top_b < top_a - 30) begin
      mag_b = 128'd1;
      exp_b = top_a - 30;
    end else if (top_a < top_b - 30) begin
      mag_a = 128'd1;
      exp_a = top_b - 30;
    end

    // align and add exactly
    base = (exp_a < exp_b) ? exp_a : exp_b;
    mag_a = mag_a << (exp_a - base);
    mag_b = mag_b << (exp_b - base);
    if (sign_a == sign_b) begin
      sum = mag_a + mag_b;
      sign_sum = sign_a;
    end else if (mag_a >= mag_b) begin
      sum = mag_a - mag_b;
      sign_sum = sign_a;
    end else begin
      sum = mag_b - mag_a;
      sign_sum = sign_b;
    end
    if (sum == 0) return 32'h0;
    return fp32_pack(sign_sum, sum, base);
  endfunction

  function automatic logic [15:0] bf16_round(logic [31:0] value);
    logic [15:0] upper;

    if (value[30:23] == 8'hff) return (value[22:0] != 0) ? BF16_NAN : value[31:16];
    upper = value[31:16];
    if ((value[15:0] > 16'h8000) || ((value[15:0] == 16'h8000) && upper[0])) upper = upper + 16'd1;
    return upper;
  endfunction

  // behavioural model of the block, driven by port transfers in cycle order
  class bdc_model;

    logic [63:0] mask_word [SAMPLES][4];
    bit mask_known [SAMPLES][4];
    longint mask_written [SAMPLES][4];
    logic [63:0] weight_word [ROWS][WEIGHT_BANKS];
    bit weight_known [ROWS][WEIGHT_BANKS];
    longint weight_written [ROWS][WEIGHT_BANKS];

    logic [31:0] staging;
    logic [9:0] mask_pointer;
    bit pointer_pending;
    logic [9:0] pointer_next;
    longint pointer_from;
    longint pointer_write_cycle;

    logic [31:0] accumulator [4][NEURONS];
    bit slot_open [4];
    logic [127:0] drain_beats [$];

    longint survivors;
    longint deltas;
    longint drains;
    longint unknown_uses;

    function new();
      for (int s = 0; s < SAMPLES; s++) begin
        for (int k = 0; k < 4; k++) begin
          mask_word[s][k] = '0;
          mask_known[s][k] = 0;
          mask_written[s][k] = -1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        for (int b = 0; b < WEIGHT_BANKS; b++) begin
          weight_word[r][b] = '0;
          weight_known[r][b] = 0;
          weight_written[r][b] = -1;
        end
      end
      survivors = 0;
      deltas = 0;
      drains = 0;
      unknown_uses = 0;
      pointer_write_cycle = -1000;
      clear_state();
    endfunction

    // state that a reset clears; memory contents stay
    function void clear_state();
      staging = '0;
      mask_pointer = '0;
      pointer_pending = 0;
      pointer_next = '0;
      pointer_from = 0;
      for (int s = 0; s < 4; s++) begin
        slot_open[s] = 0;
        for (int n = 0; n < NEURONS; n++) accumulator[s][n] = '0;
      end
      drain_beats.delete();
    endfunction

    // writes accepted shortly before a reset may be lost in the write buffer or the ingress
    function void reset(longint cycle, longint mask_window, longint weight_window);
      for (int s = 0; s < SAMPLES; s++) begin
        for (int k = 0; k < 4; k++) begin
          if (mask_written[s][k] >= cycle - mask_window) mask_known[s][k] = 0;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        for (int b = 0; b < WEIGHT_BANKS; b++) begin
          if (weight_written[r][b] >= cycle - weight_window) weight_known[r][b] = 0;
        end
      end
      pointer_write_cycle = -1000;
      clear_state();
    endfunction

    function bit mask_bit(int sample, int neuron);
      return mask_word[sample][neuron % 4][neuron / 4];
    endfunction

    function bit row_known(int row);
      for (int b = 0; b < WEIGHT_BANKS; b++) begin
        if (!weight_known[row][b]) return 0;
      end
      return 1;
    endfunction

    function logic [15:0] weight(int row, int neuron);
      return weight_word[row][neuron / 4][16 * (neuron % 4) +: 16];
    endfunction

    function bit delta(logic [31:0] wavelet);
      int sample;
      int neuron;
      int slot;
      bit survive;

      sample = int'(wavelet[31:24]);
      neuron = int'(wavelet[23:16]);
      slot = sample % 4;
      deltas++;
      if (!mask_known[sample][neuron % 4]) unknown_uses++;
      survive = mask_bit(sample, neuron);
      if (!survive) return 0;

      survivors++;
      if (!row_known(neuron)) unknown_uses++;
      slot_open[slot] = 1;
      for (int n = 0; n < NEURONS; n++) begin
        accumulator[slot][n] = fp32_accumulate(accumulator[slot][n], bf16_multiply(wavelet[15:0], weight(neuron, n)));
      end
      return 1;
    endfunction

    function void drain(int slot);
      logic [127:0] beat;

      for (int j = 0; j < LANES; j++) begin
        for (int m = 0; m < 8; m++) beat[16 * m +: 16] = bf16_round(accumulator[slot][8 * j + m]);
        drain_beats.push_back(beat);
      end
      for (int n = 0; n < NEURONS; n++) accumulator[slot][n] = '0;
      slot_open[slot] = 0;
      drains++;
    endfunction

    function void configure(longint cycle, logic [31:0] address, logic [31:0] data);
      int row;
      int bank;

      if (address == 32'h0) begin
        pointer_pending = 1;
        pointer_next = data[9:0];
        pointer_from = cycle + 3;
        pointer_write_cycle = cycle;
        return;
      end
      if ((address[31:16] != 16'h0001) || (address[15:14] != 0)) return;
      bank = int'(address[5:1]);
      if (bank >= WEIGHT_BANKS) return;
      row = int'(address[13:6]);
      if (!address[0]) begin
        staging = data;
      end else begin
        weight_word[row][bank] = {data, staging};
        weight_known[row][bank] = 1;
        weight_written[row][bank] = cycle;
      end
    endfunction

    // gin beat accepted in this cycle; call before mask of the same cycle
    function void gin(longint cycle, logic [65:0] beat);
      case (beat[65:64])
        2'd0: begin
          void'(delta(beat[31:0]));
          void'(delta(beat[63:32]));
        end
        2'd1: void'(delta(beat[31:0]));
        2'd2: drain(int'(beat[25:24]));
        2'd3: configure(cycle, beat[31:0], beat[63:32]);
      endcase
    endfunction

    function void mask(longint cycle, logic [63:0] data);
      int sample;
      int word;

      if (pointer_pending && (cycle >= pointer_from)) begin
        mask_pointer = pointer_next;
        pointer_pending = 0;
      end
      sample = int'(mask_pointer[9:2]);
      word = int'(mask_pointer[1:0]);
      mask_word[sample][word] = data;
      mask_known[sample][word] = 1;
      mask_written[sample][word] = cycle;
      mask_pointer = mask_pointer + 10'd1;
    endfunction

    // a mask word accepted in the first cycle of a reset is lost with the state: its memory word
    // keeps what it held (interface, Reset)
    function void lose_mask(longint cycle);
      logic [9:0] pointer;

      pointer = next_pointer(cycle);
      mask_pointer = pointer + 10'd1;
      pointer_pending = 0;
    endfunction

    function void lose_gin(logic [65:0] beat);
      logic [31:0] address;

      address = beat[31:0];
      if ((beat[65:64] == 2'd3) && (address[31:16] == 16'h0001) && (address[15:14] == 0) && (int'(address[5:1]) < WEIGHT_BANKS)) begin
        weight_known[address[13:6]][address[5:1]] = 0;
      end
    endfunction

    // pointer the next mask beat will use
    function logic [9:0] next_pointer(longint cycle);
      if (pointer_pending && (cycle >= pointer_from)) return pointer_next;
      return mask_pointer;
    endfunction

  endclass

endpackage
