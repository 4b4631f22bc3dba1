module bdc_mask
  import bdc_pkg::*;
#(
  parameter int SEQUENCE_BITS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ready_enable,
  input  logic                     scan_en,

  // mask write port
  input  logic                     mask_valid,
  input  logic [63:0]              mask_data,
  output logic                     mask_ready,

  // write pointer
  input  logic                     pointer_hold_request,
  input  logic                     pointer_load_valid,
  input  logic [9:0]               pointer_load_value,
  output logic                     pointer_loaded,

  // write ordering against the gin beats
  output logic [SEQUENCE_BITS-1:0] arrival_boundary,
  output logic [SEQUENCE_BITS-1:0] apply_sequence,
  input  logic [1:0]               apply_block,

  // head beat
  input  logic                     head_valid,
  input  logic [1:0]               head_type,
  input  logic [31:0]              head_wavelet0,
  input  logic [31:0]              head_wavelet1,
  input  logic [SEQUENCE_BITS-1:0] head_boundary,
  input  logic [1:0][3:0]          head_word_select,
  input  logic [1:0][3:0][63:0]    head_bit_select,
  output logic                     head_done,
  input  logic                     head_consumed,

  // decision register
  output logic [1:0]               decision_write,
  output logic                     decision_marker,
  output logic [1:0]               decision_slot0,
  output logic [1:0]               decision_slot1,
  output logic [7:0]               decision_neuron0,
  output logic [7:0]               decision_neuron1,
  output logic [15:0]              decision_delta0,
  output logic [15:0]              decision_delta1,
  output logic                     decision_empty
);

  localparam int WAITING_DEPTH = 8;
  localparam int WORD_BITS = 8 + 2 + 64;

  // pin register
  logic        word_valid;
  logic [63:0] word_data;
  logic [9:0]  pointer;
  logic [1:0]  pointer_pending;
  logic [1:0]  pending_next;
  logic        pointer_hold;
  logic        clk_word;
  logic [SEQUENCE_BITS-1:0] word_count;

  bdc_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (mask_ready),
    .test_enable (scan_en),
    .clk_gated   (clk_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= mask_valid && mask_ready;
    end
  end

  always_ff @(posedge clk_word) begin
    word_data <= mask_data;
  end

  // write pointer, loaded only while the port is held. Each pointer write requests the hold and
  // each load ends one request, so the port stays held until every pointer write requested has
  // loaded. Two can be pending: a second write accepted on the next beat requests its hold
  // before the first can load, and a third can't be accepted until the second has executed,
  // which waits for the first to load.
  assign pointer_hold = pointer_pending != 2'd0;
  assign pointer_loaded = pointer_hold && pointer_load_valid;
  assign pending_next = pointer_pending + 2'(pointer_hold_request) - 2'(pointer_loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      pointer_pending <= '0;
      word_count <= '0;
    end else begin
      pointer <= pointer_loaded ? pointer_load_value : pointer + 10'(word_valid);
      pointer_pending <= pending_next;
      word_count <= word_count + SEQUENCE_BITS'(word_valid);
    end
  end

  // a gin beat accepted now sees every word that has reached the pin register
  assign arrival_boundary = word_count + SEQUENCE_BITS'(word_valid);

  // words not yet visible wait in order
  logic                 waiting_push;
  logic [1:0]           waiting_pop;
  logic [WORD_BITS-1:0] waiting_first;
  logic [WORD_BITS-1:0] waiting_second;
  logic [3:0]           waiting_count;

  bdc_word_queue #(
    .WIDTH (WORD_BITS),
    .DEPTH (WAITING_DEPTH)
  ) u_waiting (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (waiting_push),
    .push_data   ({pointer, word_data}),
    .pop_count   (waiting_pop),
    .head_first  (waiting_first),
    .head_second (waiting_second),
    .count       (waiting_count)
  );

  // the two oldest words not yet visible; two can be applied a cycle, so a
  // backlog left by a fill drains while the port runs at full rate
  logic [1:0]       candidate_valid;
  logic [1:0]       candidate_queued;
  logic [1:0][7:0]  candidate_sample;
  logic [1:0][1:0]  candidate_word;
  logic [1:0][63:0] candidate_data;
  logic [1:0][1:0]  candidate_bank;
  logic [1:0][1:0]  candidate_slot;
  logic [1:0]       apply;

  assign candidate_queued[0] = waiting_count != 4'd0;
  assign candidate_queued[1] = waiting_count > 4'd1;
  assign candidate_valid[0] = candidate_queued[0] || word_valid;
  assign candidate_valid[1] = candidate_queued[1] || (candidate_queued[0] && word_valid);
  assign {candidate_sample[0], candidate_word[0], candidate_data[0]} = candidate_queued[0] ? waiting_first
                                                                                          : {pointer, word_data};
  assign {candidate_sample[1], candidate_word[1], candidate_data[1]} = candidate_queued[1] ? waiting_second
                                                                                          : {pointer, word_data};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      candidate_bank[w] = candidate_word[w] + candidate_sample[w][1:0];
      candidate_slot[w] = candidate_sample[w][1:0];
    end
  end

  // one waiting write per bank
  logic [MASK_BANKS-1:0]       bank_room;
  logic [MASK_BANKS-1:0]       bank_valid;
  logic [MASK_BANKS-1:0][7:0]  bank_address;
  logic [MASK_BANKS-1:0][63:0] bank_data;

  assign apply[0] = candidate_valid[0] && !apply_block[0] && bank_room[candidate_bank[0]];
  assign apply[1] = apply[0]
                 && candidate_valid[1]
                 && !apply_block[1]
                 && bank_room[candidate_bank[1]]
                 && candidate_bank[1] != candidate_bank[0];
  assign waiting_pop = 2'(apply[0] && candidate_queued[0]) + 2'(apply[1] && candidate_queued[1]);
  assign waiting_push = word_valid
                     && !(apply[0] && !candidate_queued[0])
                     && !(apply[1] && !candidate_queued[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_sequence <= '0;
    end else begin
      apply_sequence <= apply_sequence + SEQUENCE_BITS'(apply[0]) + SEQUENCE_BITS'(apply[1]);
    end
  end

  // registered ready, one word can still arrive after it falls
  logic [3:0] waiting_next;
  logic       hold_next;

  assign waiting_next = waiting_count + 4'(waiting_push) - 4'(waiting_pop);
  assign hold_next = pending_next != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_ready <= 1'b0;
    end else begin
      mask_ready <= ready_enable
                 && !hold_next
                 && 5'(waiting_next) + 5'(mask_ready) + 5'd1 <= 5'(WAITING_DEPTH);
    end
  end

  // head wavelets
  logic [1:0]       need;
  logic [1:0][7:0]  sample;
  logic [1:0][7:0]  neuron;
  logic [1:0][15:0] delta;
  logic [1:0][1:0]  slot;
  logic             head_delta;
  logic             head_clear;

  assign sample[0] = head_wavelet0[31:24];
  assign neuron[0] = head_wavelet0[23:16];
  assign delta[0] = head_wavelet0[15:0];
  assign sample[1] = head_wavelet1[31:24];
  assign neuron[1] = head_wavelet1[23:16];
  assign delta[1] = head_wavelet1[15:0];
  assign slot[0] = sample[0][1:0];
  assign slot[1] = sample[1][1:0];

  assign head_delta = head_valid && (head_type == BEAT_PAIR || head_type == BEAT_SINGLE);
  assign need = {head_type == BEAT_PAIR, 1'b1};

  // a delta beat waits until every older mask word is visible
  assign head_clear = !(candidate_valid[0] && $signed(head_boundary - apply_sequence) > 0);

  // line buffer
  logic [3:0]                line_valid;
  logic [3:0][7:0]           line_tag;
  logic [3:0][3:0][63:0]     line_word;

  // fill state
  logic        fill_launch;
  logic [7:0]  launch_sample;
  logic        fill_active;
  logic [7:0]  fill_sample;
  logic [1:0]  decided;
  logic [1:0]  survived;
  logic [3:0][63:0] bank_read;
  logic [3:0][63:0] bank_merged;
  logic [3:0][63:0] fill_word;

  // a waiting write to the filled sample goes over the bank data. The choice
  // is made when the fill starts: no write retires then, and none is applied,
  // because every waiting word is newer than the head
  logic [MASK_BANKS-1:0]            merge_match;
  logic [MASK_BANKS-1:0]            merge_select;
  logic [1:0][3:0]                  fill_bank_select;
  logic [1:0][63:0]                 head_any_bit;
  logic [1:0][63:0]                 fill_bit_select;
  logic [1:0][MASK_BANKS-1:0]       entry_bit;
  logic [1:0][MASK_BANKS-1:0]       fill_entry_bit;

  always_comb begin
    for (int b = 0; b < MASK_BANKS; b++) begin
      merge_match[b] = bank_valid[b] && bank_address[b] == launch_sample;
    end
  end

  // the waiting writes hold still from the launch to the fill, so their bits
  // at the wavelets' positions are taken at the launch, off the fill's path
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      head_any_bit[w] = head_bit_select[w][0] | head_bit_select[w][1] | head_bit_select[w][2] | head_bit_select[w][3];
      for (int b = 0; b < MASK_BANKS; b++) begin
        entry_bit[w][b] = |(bank_data[b] & head_any_bit[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_launch) begin
      merge_select <= merge_match;
      for (int w = 0; w < 2; w++) begin
        fill_bank_select[w] <= 4'd1 << (neuron[w][1:0] + launch_sample[1:0]);
        fill_bit_select[w] <= head_any_bit[w];
        fill_entry_bit[w] <= entry_bit[w];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < MASK_BANKS; b++) begin
      bank_merged[b] = merge_select[b] ? bank_data[b] : bank_read[b];
    end
    for (int k = 0; k < 4; k++) begin
      fill_word[k] = bank_merged[2'(k) + fill_sample[1:0]];
    end
  end

  // decide each wavelet from its own line or its own fill
  logic [1:0] undecided;
  logic [1:0] line_hit;
  logic [1:0] from_fill;
  logic [1:0] from_line;
  logic [1:0] remaining;
  logic [1:0] line_bit;
  logic [1:0] fill_bit;
  logic [1:0] survive;
  logic       bank_bit;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      undecided[w] = head_delta && head_clear && need[w] && !decided[w];
      line_hit[w] = line_valid[slot[w]] && line_tag[slot[w]] == sample[w];
      line_bit[w] = 1'b0;
      fill_bit[w] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 4; k++) begin
          line_bit[w] = line_bit[w] || (head_word_select[w][k] && |(line_word[l][k] & head_bit_select[w][l]));
        end
      end
      for (int b = 0; b < MASK_BANKS; b++) begin
        bank_bit = merge_select[b] ? fill_entry_bit[w][b] : |(bank_read[b] & fill_bit_select[w]);
        fill_bit[w] = fill_bit[w] || (fill_bank_select[w][b] && bank_bit);
      end
      from_fill[w] = undecided[w] && fill_active && sample[w] == fill_sample;
      from_line[w] = undecided[w] && !fill_active && line_hit[w];
      remaining[w] = undecided[w] && !from_fill[w] && !from_line[w];
      survive[w] = decided[w] ? survived[w] : (from_fill[w] ? fill_bit[w] : line_bit[w]);
    end
  end

  assign fill_launch = |remaining;
  assign launch_sample = remaining[0] ? sample[0] : sample[1];
  assign head_done = head_valid
                  && (head_type == BEAT_END || (head_delta && head_clear && remaining == 2'b00));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      decided <= '0;
    end else begin
      fill_active <= fill_launch;
      decided <= head_consumed ? 2'b00 : decided | from_fill | from_line;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_launch) begin
      fill_sample <= launch_sample;
    end
    for (int w = 0; w < 2; w++) begin
      if (from_fill[w] || from_line[w]) begin
        survived[w] <= survive[w];
      end
    end
  end

  // line tags, set when the fill starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_tag <= '0;
    end else if (fill_launch) begin
      line_valid[launch_sample[1:0]] <= 1'b1;
      line_tag[launch_sample[1:0]] <= launch_sample;
    end
  end

  // line words, a visible write goes over the fill data. The gates open for
  // any waiting word of the line, because the apply decision comes too late
  // for their enable
  for (genvar l = 0; l < 4; l++) begin : g_line
    for (genvar k = 0; k < 4; k++) begin : g_word
      logic        write_fill;
      logic [1:0]  match;
      logic [1:0]  write_apply;
      logic        clk_line;
      logic [63:0] data;

      assign write_fill = fill_active && fill_sample[1:0] == 2'(l);

      for (genvar w = 0; w < 2; w++) begin : g_apply
        assign match[w] = candidate_valid[w]
                       && candidate_slot[w] == 2'(l)
                       && candidate_word[w] == 2'(k)
                       && line_tag[l] == candidate_sample[w];
        assign write_apply[w] = apply[w] && match[w];
      end

      bdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_fill || match != 2'b00),
        .test_enable (scan_en),
        .clk_gated   (clk_line)
      );

      always_ff @(posedge clk_line) begin
        if (write_apply[1]) begin
          data <= candidate_data[1];
        end else if (write_apply[0]) begin
          data <= candidate_data[0];
        end else if (write_fill) begin
          data <= fill_word[k];
        end
      end

      assign line_word[l][k] = data;
    end
  end

  // mask banks, a fill takes all four and every other bank retires its write.
  // A bank that retires takes a new write in the same cycle
  logic [3:0] bank_retire;
  logic [3:0] bank_push;

  always_comb begin
    for (int b = 0; b < MASK_BANKS; b++) begin
      bank_retire[b] = !fill_launch && bank_valid[b];
      bank_room[b] = !bank_valid[b] || bank_retire[b];
      bank_push[b] = (apply[0] && candidate_bank[0] == 2'(b)) || (apply[1] && candidate_bank[1] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= bank_push | (bank_valid & ~bank_retire);
    end
  end

  for (genvar b = 0; b < MASK_BANKS; b++) begin : g_bank_write
    logic        push_possible;
    logic        push_second;
    logic        clk_write;
    logic [7:0]  address;
    logic [63:0] data;

    assign push_second = apply[1] && candidate_bank[1] == 2'(b);
    assign push_possible = (candidate_valid[0] && candidate_bank[0] == 2'(b))
                        || (candidate_valid[1] && candidate_bank[1] == 2'(b));

    bdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_possible),
      .test_enable (scan_en),
      .clk_gated   (clk_write)
    );

    always_ff @(posedge clk_write) begin
      if (bank_push[b]) begin
        address <= push_second ? candidate_sample[1] : candidate_sample[0];
        data <= push_second ? candidate_data[1] : candidate_data[0];
      end
    end

    assign bank_address[b] = address;
    assign bank_data[b] = data;
  end

  logic [3:0]       bank_ce;
  logic [3:0][7:0]  bank_addr;

  always_comb begin
    for (int b = 0; b < MASK_BANKS; b++) begin
      bank_ce[b] = fill_launch || bank_valid[b];
      bank_addr[b] = fill_launch ? launch_sample : bank_address[b];
    end
  end

  bdc_sram_256x64 u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_retire[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_data[0]),
    .rdata (bank_read[0])
  );

  bdc_sram_256x64 u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_retire[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_data[1]),
    .rdata (bank_read[1])
  );

  bdc_sram_256x64 u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_retire[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_data[2]),
    .rdata (bank_read[2])
  );

  bdc_sram_256x64 u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_retire[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_data[3]),
    .rdata (bank_read[3])
  );

  // decision register
  logic load_decision;

  assign load_decision = head_consumed && head_type != BEAT_CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_write <= '0;
    end else if (!load_decision) begin
      decision_write <= '0;
    end else if (head_type == BEAT_END) begin
      decision_write <= 2'b01;
    end else begin
      decision_write <= need & survive;
    end
  end

  always_ff @(posedge clk) begin
    if (load_decision) begin
      decision_marker <= head_type == BEAT_END;
      decision_slot0 <= slot[0];
      decision_slot1 <= slot[1];
      decision_neuron0 <= neuron[0];
      decision_neuron1 <= neuron[1];
      decision_delta0 <= delta[0];
      decision_delta1 <= delta[1];
    end
  end

  assign decision_empty = decision_write == 2'b00;

endmodule
