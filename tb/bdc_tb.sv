`timescale 1ns/1ps

module bdc_tb;

  import bdc_pkg::LANES;
  import bdc_pkg::SCAN_CHAINS;
  import bdc_model_pkg::*;

  // first gout beat after an accepted end of sample, no contention, gout_ready high
  // the marker issues at edge 4, loads the drain registers at edge 10, the chain at 11 and gout at 12
  localparam longint LATENCY_END = 12;
  // a same-slot delta one cycle earlier holds the marker for two cycles
  localparam longint LATENCY_END_AFTER_DELTA = 14;
  // line miss (1), two issue holds (3 each) before the marker, minus the one cycle the marker trails
  localparam longint LATENCY_END_AFTER_OPENING_PAIR = 18;

  // gout_data is 0 in this many cycles before the first gout beat after a reset
  localparam int RESET_ZERO_CYCLES = 6;

  // writes accepted this close before a reset are taken as lost
  localparam longint MASK_LOSS_WINDOW = 32;
  localparam longint WEIGHT_LOSS_WINDOW = 256;

  typedef struct {
    logic [65:0] beat;
    int gap;
  } gin_item_t;

  typedef struct {
    logic [63:0] data;
    int gap;
  } mask_item_t;

  // ports
  logic clk;
  logic rst_n;
  logic gin_valid;
  logic [65:0] gin_data;
  logic gin_ready;
  logic gout_valid;
  logic [127:0] gout_data;
  logic gout_ready;
  logic mask_valid;
  logic [63:0] mask_data;
  logic mask_ready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  bdc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .gin_valid(gin_valid),
    .gin_data(gin_data),
    .gin_ready(gin_ready),
    .gout_valid(gout_valid),
    .gout_data(gout_data),
    .gout_ready(gout_ready),
    .mask_valid(mask_valid),
    .mask_data(mask_data),
    .mask_ready(mask_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  string test_name;
  bdc_model model;
  longint cycle;
  longint cycle_limit;
  int errors;
  logic [63:0] random_state;

  // stimulus agents
  gin_item_t gin_queue [$];
  mask_item_t mask_queue [$];
  bit gin_present;
  bit mask_present;
  int gin_rate;
  int mask_rate;
  int gout_mode;
  int gout_rate;
  logic gout_force;
  logic reset_value;
  bit junk_inputs;

  // reset tracking
  bit judging;
  bit in_reset;
  longint reset_start;
  longint reset_release;
  bit first_beat_due;
  int zero_cycles;
  logic [127:0] stale_data;
  int first_beats_checked;

  // observations
  longint pointer_checks [$];
  longint end_cycles [$];
  longint latencies [$];
  int drain_beat;
  longint gin_accept_cycle;
  longint mask_accept_cycle;
  longint gout_beats;
  bit gout_waiting;
  logic [127:0] gout_held;
  int withdraw_rate;

  // throughput window
  bit measuring;
  longint first_delta_cycle;
  longint last_delta_cycle;
  longint window_survivors;
  longint window_stalls;
  longint stalls_pending;
  longint window_mask_stalls;
  real first_delta_ns;
  real last_delta_ns;

  // traffic generator
  int rows_in_use [$];
  int sample_count;
  int open_sample [4];
  int remaining [4];
  int length_min;
  int length_max;
  int value_mode;

  // random numbers
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    logic [31:0] high;

    high = random32();
    return {high, random32()};
  endfunction

  function automatic logic [15:0] moderate_bf16();
    logic [15:0] value;

    value[15] = random32() % 2;
    value[14:7] = 8'(118 + below(19));
    value[6:0] = 7'(random32());
    if (chance(4)) value = 16'h0000;
    return value;
  endfunction

  function automatic logic [15:0] full_bf16();
    logic [15:0] value;

    value = 16'(random32());
    case (below(16))
      0: value = {value[15], 15'h7f80};
      1: value = {value[15], 15'h0000};
      2: value = {value[15], 8'h00, value[6:0]};
      3: value = {value[15], 8'hff, value[6:0] | 7'h01};
      4: value = {value[15], 8'hfe, value[6:0]};
      5: value = {value[15], 8'h01, value[6:0]};
      default: ;
    endcase
    return value;
  endfunction

  // wide exponent spread, so that the order of additions shows in the sums
  function automatic logic [15:0] spread_bf16();
    logic [15:0] value;

    value[15] = random32() % 2;
    value[14:7] = 8'(100 + below(55));
    value[6:0] = 7'(random32());
    return value;
  endfunction

  function automatic logic [15:0] pick_value(int mode);
    case (mode)
      1: return full_bf16();
      2: return spread_bf16();
      default: return moderate_bf16();
    endcase
  endfunction

  function automatic logic [63:0] mask_pattern(int density);
    logic [63:0] word;

    for (int i = 0; i < 64; i++) word[i] = chance(density);
    return word;
  endfunction

  // beats
  function automatic logic [31:0] wavelet(int sample, int neuron, logic [15:0] delta);
    return {8'(sample), 8'(neuron), delta};
  endfunction

  function automatic logic [65:0] pair_beat(logic [31:0] first, logic [31:0] second);
    return {2'd0, second, first};
  endfunction

  function automatic logic [65:0] single_beat(logic [31:0] first);
    return {2'd1, random32(), first};
  endfunction

  function automatic logic [65:0] end_beat(int sample);
    logic [31:0] ignored;

    ignored = random32();
    return {2'd2, ignored, 8'(sample), 24'(random32())};
  endfunction

  function automatic logic [65:0] config_beat(logic [31:0] address, logic [31:0] data);
    return {2'd3, data, address};
  endfunction

  function automatic logic [31:0] weight_address(int row, int bank, int half);
    return 32'h0001_0000 | 32'(row << 6) | 32'(bank << 1) | 32'(half);
  endfunction

  function automatic void push_gin(logic [65:0] beat, int gap);
    gin_item_t item;

    item.beat = beat;
    item.gap = gap;
    gin_queue.push_back(item);
  endfunction

  function automatic void push_mask(logic [63:0] data, int gap);
    mask_item_t item;

    item.data = data;
    item.gap = gap;
    mask_queue.push_back(item);
  endfunction

  function automatic void push_weight_word(int row, int bank, logic [63:0] word);
    push_gin(config_beat(weight_address(row, bank, 0), word[31:0]), 0);
    push_gin(config_beat(weight_address(row, bank, 1), word[63:32]), 0);
  endfunction

  function automatic void push_weight_row(int row, int mode);
    logic [63:0] word;

    for (int bank = 0; bank < WEIGHT_BANKS; bank++) begin
      for (int i = 0; i < 4; i++) word[16 * i +: 16] = pick_value(mode);
      push_weight_word(row, bank, word);
    end
  endfunction

  function automatic void push_constant_row(int row, logic [15:0] value);
    for (int bank = 0; bank < WEIGHT_BANKS; bank++) push_weight_word(row, bank, {4{value}});
  endfunction

  function automatic void push_pointer(int pointer, int gap);
    push_gin(config_beat(32'h0, {random32() & 32'hffff_fc00} | 32'(pointer)), gap);
  endfunction

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  // one clock cycle: inputs change a quarter period after the rising edge, outputs are read at the falling edge
  task automatic tick();
    @(posedge clk);
    cycle++;
    // the watchdog ends the run here, because finish_run waits on this task
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    #(period_ns / 4.0);
    drive();
    @(negedge clk);
    observe();
  endtask

  task automatic drive();
    rst_n = reset_value;
    scan_en = 1'b0;
    scan_in = '0;

    if (!gin_present && (gin_queue.size() > 0)) begin
      if (gin_queue[0].gap > 0) gin_queue[0].gap--;
      else if (chance(gin_rate)) gin_present = 1;
    end
    if (gin_present && chance(withdraw_rate)) gin_present = 0;
    gin_valid = gin_present;
    gin_data[65:64] = 2'(random32());
    gin_data[63:0] = random64();
    if (gin_present) gin_data = gin_queue[0].beat;

    if (!mask_present && (mask_queue.size() > 0)) begin
      if (mask_queue[0].gap > 0) mask_queue[0].gap--;
      else if (chance(mask_rate)) mask_present = 1;
    end
    if (mask_present && chance(withdraw_rate)) mask_present = 0;
    mask_valid = mask_present;
    mask_data = random64();
    if (mask_present) mask_data = mask_queue[0].data;

    if (junk_inputs) begin
      gin_valid = random32() % 2;
      mask_valid = random32() % 2;
    end

    case (gout_mode)
      1: gout_ready = chance(gout_rate);
      2: gout_ready = gout_force;
      default: gout_ready = 1'b1;
    endcase
  endtask

  task automatic observe();
    bit gin_fire;
    bit mask_fire;
    bit gout_fire;
    bit lost;
    logic [65:0] beat;
    logic [127:0] expected;
    longint survivors_before;

    // reset bookkeeping
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_start = cycle;
      end
    end else if (in_reset) begin
      in_reset = 0;
      reset_release = cycle;
    end

    if (judging) begin
      if ($isunknown(gin_ready) || $isunknown(mask_ready) || $isunknown(gout_valid)) begin
        fail($sformatf("unknown handshake output: gin_ready %b mask_ready %b gout_valid %b", gin_ready, mask_ready, gout_valid));
      end
      if ((gout_valid === 1'b1) && $isunknown(gout_data)) fail("unknown gout_data while gout_valid");
    end

    // readies low from r+1 and gout_valid from r+2, until u+3; readies high in u+4
    if ((reset_start >= 0) && (cycle >= reset_start + 1) && (in_reset || (reset_release < reset_start) || (cycle <= reset_release + 3))) begin
      if ((gin_ready !== 1'b0) || (mask_ready !== 1'b0) || ((cycle >= reset_start + 2) && (gout_valid !== 1'b0))) begin
        fail($sformatf("in reset (r %0d): gin_ready %b mask_ready %b gout_valid %b", reset_start, gin_ready, mask_ready, gout_valid));
      end
    end
    if (!in_reset && (reset_release > reset_start) && (cycle == reset_release + 4)) begin
      if ((gin_ready !== 1'b1) || (mask_ready !== 1'b1)) begin
        fail($sformatf("readies not high in u+4 (u %0d): gin_ready %b mask_ready %b", reset_release, gin_ready, mask_ready));
      end
    end

    gin_fire = (gin_valid === 1'b1) && (gin_ready === 1'b1);
    if (measuring && (first_delta_cycle >= 0) && (gin_valid === 1'b1) && (gin_ready !== 1'b1)) stalls_pending++;
    if (measuring && (first_delta_cycle >= 0) && (mask_valid === 1'b1) && (mask_ready !== 1'b1)) window_mask_stalls++;
    mask_fire = (mask_valid === 1'b1) && (mask_ready === 1'b1);
    gout_fire = (gout_valid === 1'b1) && (gout_ready === 1'b1);
    lost = !judging || in_reset || (cycle <= reset_start + 1);

    // mask_ready low three cycles after a pointer write
    while ((pointer_checks.size() > 0) && (pointer_checks[0] < cycle)) void'(pointer_checks.pop_front());
    if ((pointer_checks.size() > 0) && (pointer_checks[0] == cycle)) begin
      void'(pointer_checks.pop_front());
      if (mask_ready !== 1'b0) fail("mask_ready not low three cycles after a MASK_PTR write");
    end

    // gin transfer, then the mask transfer of the same cycle
    if (gin_fire) begin
      beat = gin_data;
      if (gin_present) begin
        void'(gin_queue.pop_front());
        gin_present = 0;
      end
      if (lost) begin
        if (judging) model.lose_gin(beat);
      end else begin
        gin_accept_cycle = cycle;
        if ((beat[65:64] == 2'd3) && (beat[31:0] == 32'h0)) pointer_checks.push_back(cycle + 3);
        if (beat[65:64] == 2'd2) end_cycles.push_back(cycle);
        survivors_before = model.survivors;
        model.gin(cycle, beat);
        if (measuring && (beat[65:64] <= 2'd1)) begin
          if (first_delta_cycle < 0) begin
            first_delta_cycle = cycle;
            first_delta_ns = $realtime;
          end
          last_delta_cycle = cycle;
          last_delta_ns = $realtime;
          window_survivors += model.survivors - survivors_before;
          window_stalls = window_stalls + stalls_pending;
          stalls_pending = 0;
        end
      end
    end

    if (mask_fire) begin
      if (mask_present) begin
        void'(mask_queue.pop_front());
        mask_present = 0;
      end
      if (lost) begin
        if (judging) model.lose_mask(cycle);
      end else begin
        mask_accept_cycle = cycle;
        model.mask(cycle, mask_data);
      end
    end

    // a beat not taken stays with the same data
    if (judging && gout_waiting && !(in_reset && (cycle >= reset_start + 2))) begin
      if ((gout_valid !== 1'b1) || (gout_data !== gout_held)) fail("gout beat withdrawn or changed before it was taken");
    end
    gout_waiting = judging && (gout_valid === 1'b1) && (gout_ready !== 1'b1) && !in_reset;
    gout_held = gout_data;

    // every gout beat against the model, in order
    if (judging && gout_fire) begin
      gout_beats++;
      if (model.drain_beats.size() == 0) begin
        fail($sformatf("unexpected gout beat %h", gout_data));
      end else begin
        expected = model.drain_beats.pop_front();
        if (gout_data !== expected) fail($sformatf("gout beat %0d: expected %h, seen %h", drain_beat, expected, gout_data));
      end
      if ((drain_beat == 0) && (end_cycles.size() > 0)) latencies.push_back(cycle - end_cycles.pop_front());
      drain_beat = (drain_beat + 1) % LANES;
    end

    // gout_data before the first beat after a reset
    if (in_reset) begin
      first_beat_due = 1;
      zero_cycles = 0;
      stale_data = 'x;
    end else if (first_beat_due && (gout_valid === 1'b1)) begin
      if (zero_cycles < RESET_ZERO_CYCLES) begin
        fail($sformatf("first gout beat after reset (u %0d): gout_data 0 in only %0d cycles before it, expected %0d, was %h",
                       reset_release, zero_cycles, RESET_ZERO_CYCLES, stale_data));
      end
      first_beat_due = 0;
      first_beats_checked++;
    end else if (first_beat_due) begin
      if (gout_data === '0) begin
        zero_cycles++;
      end else begin
        zero_cycles = 0;
        stale_data = gout_data;
      end
    end

    // state is lost at the end of r+1
    if (in_reset && (cycle == reset_start + 1)) begin
      model.reset(reset_start, MASK_LOSS_WINDOW, WEIGHT_LOSS_WINDOW);
      pointer_checks.delete();
      end_cycles.delete();
      drain_beat = 0;
      judging = 1;
    end
  endtask

  // waiting
  task automatic settle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic wait_gin(int limit);
    int waited;

    waited = 0;
    while ((gin_queue.size() > 0) || gin_present) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("gin beats not accepted in time");
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;

    waited = 0;
    while ((gin_queue.size() > 0) || gin_present || (mask_queue.size() > 0) || mask_present || (model.drain_beats.size() > 0)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle in time: %0d gin beats, %0d mask words and %0d gout beats outstanding",
                       gin_queue.size(), mask_queue.size(), model.drain_beats.size()));
        finish_run();
      end
    end
  endtask

  task automatic apply_reset(int length);
    reset_value = 1'b0;
    settle(length);
    reset_value = 1'b1;
    settle(4);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      gout_mode = 0;
      junk_inputs = 0;
      settle(40);
      if ((gin_ready !== 1'b1) || (mask_ready !== 1'b1)) fail($sformatf("readies not high when idle: gin_ready %b mask_ready %b", gin_ready, mask_ready));
      if (model.drain_beats.size() > 0) fail($sformatf("%0d gout beats never came", model.drain_beats.size()));
      if (model.unknown_uses > 0) fail($sformatf("stimulus used %0d unwritten memory words", model.unknown_uses));
    end
    $display("run %s: %0d cycles, %0d deltas, %0d survivors, %0d drains, %0d gout beats, %0d errors",
             test_name, cycle, model.deltas, model.survivors, model.drains, gout_beats, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // set-up of memories for a run
  function automatic void choose_rows(int count);
    int row;
    bit used [256];

    for (int r = 0; r < 256; r++) used[r] = 0;
    rows_in_use.delete();
    while (rows_in_use.size() < count) begin
      row = 4 * below(64) + (rows_in_use.size() % 4);
      if (!used[row]) begin
        used[row] = 1;
        rows_in_use.push_back(row);
      end
    end
  endfunction

  function automatic void preload(int rows, int samples, int density, int mode);
    choose_rows(rows);
    foreach (rows_in_use[i]) push_weight_row(rows_in_use[i], mode);
    sample_count = samples;
    for (int w = 0; w < 4 * samples; w++) push_mask(mask_pattern(density), 0);
  endfunction

  function automatic int pick_row();
    return rows_in_use[below(rows_in_use.size())];
  endfunction

  // legal traffic: one open sample a slot, deltas interleaved across slots
  function automatic void open_slots(int minimum, int maximum, int mode);
    length_min = minimum;
    length_max = maximum;
    value_mode = mode;
    for (int s = 0; s < 4; s++) begin
      open_sample[s] = s;
      remaining[s] = minimum + below(maximum - minimum + 1);
    end
  endfunction

  function automatic void close_slot(int slot, int gap);
    push_gin(end_beat(open_sample[slot]), gap);
    open_sample[slot] = (open_sample[slot] + 4) % sample_count;
    remaining[slot] = length_min + below(length_max - length_min + 1);
  endfunction

  function automatic void traffic(int beats, int pair_percent, int gap_percent, int gap_max);
    int first;
    int second;
    int gap;
    logic [31:0] head;

    for (int i = 0; i < beats; i++) begin
      gap = chance(gap_percent) ? below(gap_max + 1) : 0;
      first = below(4);
      if (remaining[first] <= 0) begin
        close_slot(first, gap);
        continue;
      end
      head = wavelet(open_sample[first], pick_row(), pick_value(value_mode));
      remaining[first]--;
      if (chance(pair_percent)) begin
        second = below(4);
        remaining[second]--;
        push_gin(pair_beat(head, wavelet(open_sample[second], pick_row(), pick_value(value_mode))), gap);
      end else begin
        push_gin(single_beat(head), gap);
      end
    end
  endfunction

  function automatic void close_all(int gap);
    for (int s = 0; s < 4; s++) close_slot(s, gap);
  endfunction

  // runs
  task automatic run_workload();
    real rate;

    int stream;
    int shortest;
    int longest;

    stream = 1;
    shortest = 48;
    longest = 96;
    void'($value$plusargs("stream=%d", stream));
    void'($value$plusargs("shortest=%d", shortest));
    void'($value$plusargs("longest=%d", longest));
    preload(32, 32, 50, 0);
    wait_idle(20000);
    settle(10);

    // full-rate mask stream over the delta traffic
    open_slots(shortest, longest, 0);
    traffic(3000, 100, 0, 0);
    close_all(0);
    if (stream) begin
      for (int w = 0; w < 1024; w++) push_mask(mask_pattern(50), 0);
    end
    measuring = 1;
    wait_gin(20000);
    measuring = 0;
    wait_idle(20000);

    // survivors accepted at gin over the cycles from the first to the last accepted delta beat
    rate = real'(window_survivors) / real'(last_delta_cycle - first_delta_cycle + 1);
    $display("FIGURE survivors_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", last_delta_cycle - first_delta_cycle + 1);
    $display("workload: gin_ready low for %0d and mask_ready low for %0d cycles with a beat offered", window_stalls, window_mask_stalls);
    $display("FIGURE measure_start_ns %0.1f", first_delta_ns);
    $display("FIGURE measure_end_ns %0.1f", last_delta_ns);
    if (rate < 0.8) fail($sformatf("survivors per cycle %0.3f below 0.8", rate));
  endtask

  task automatic run_random();
    preload(16, 32, 50, 0);
    wait_idle(20000);

    open_slots(4, 40, 0);
    gin_rate = 70;
    mask_rate = 40;
    withdraw_rate = 10;
    gout_mode = 1;
    gout_rate = 60;
    traffic(1500, 60, 20, 6);
    close_all(1);
    for (int w = 0; w < 600; w++) push_mask(mask_pattern(below(101)), chance(20) ? below(8) : 0);
    wait_gin(30000);

    // a second phase with a sparse ready and full-range values
    gout_rate = 25;
    gin_rate = 100;
    value_mode = 1;
    traffic(600, 80, 5, 3);
    close_all(0);
    wait_idle(30000);
  endtask

  task automatic run_config();
    int row;
    int bank;
    int pointer;
    int base;
    int sample;
    logic [63:0] word;

    preload(16, 32, 50, 0);
    wait_idle(20000);
    open_slots(6, 30, 0);

    // weights rewritten between and inside samples, pointer writes inside the mask stream
    for (int round = 0; round < 40; round++) begin
      traffic(12 + below(20), 70, 10, 3);
      case (below(6))
        0: close_all(0);
        1: push_pointer(below(4 * sample_count), 0);
        2: push_gin(config_beat(weight_address(pick_row(), below(WEIGHT_BANKS), 1), random32()), 0);
        default: begin
          row = pick_row();
          bank = below(WEIGHT_BANKS);
          for (int i = 0; i < 4; i++) word[16 * i +: 16] = moderate_bf16();
          push_weight_word(row, bank, word);
        end
      endcase
      for (int w = 0; w < 8; w++) push_mask(mask_pattern(50), chance(50) ? below(3) : 0);
    end
    close_all(0);
    wait_idle(30000);

    // pointer write accepted at t: mask beats at t+1 and t+2 use the old pointer, later ones the new
    for (int trial = 0; trial < 6; trial++) begin
      base = 4 * below(sample_count);
      push_pointer(base, 0);
      wait_idle(2000);
      settle(4);
      pointer = 4 * below(sample_count) + below(4);
      push_pointer(pointer, 2);
      for (int w = 0; w < 8; w++) push_mask(mask_pattern(50), 0);
      wait_idle(2000);
      if (mask_accept_cycle - gin_accept_cycle < 5) fail("pointer trial: mask beats not accepted after the low cycle");
      settle(4);
      for (int i = 0; i < 4; i++) begin
        sample = ((i < 2) ? base / 4 + i : pointer / 4 + i - 2) % sample_count;
        foreach (rows_in_use[j]) push_gin(single_beat(wavelet(sample, rows_in_use[j], moderate_bf16())), 0);
        push_gin(end_beat(sample), 0);
      end
      wait_idle(5000);
    end

    // a delta beat whose wavelet 0 is all zero, the MASK_PTR address, right behind a pointer write
    push_weight_row(0, 0);
    for (int trial = 0; trial < 4; trial++) begin
      pointer = 4 * below(sample_count);
      push_pointer(pointer, 0);
      push_gin(single_beat(32'h0), 0);
      push_gin(end_beat(0), 0);
      wait_idle(2000);
      settle(4);
      for (int w = 0; w < 4; w++) push_mask(mask_pattern(50), 0);
      wait_idle(2000);
      foreach (rows_in_use[j]) push_gin(single_beat(wavelet(pointer / 4, rows_in_use[j], moderate_bf16())), 0);
      push_gin(end_beat(pointer / 4), 0);
      wait_idle(5000);
    end

    // two pointer writes on consecutive beats right behind delta beats of two samples: the first
    // waits for the deltas, both load in order, mask_ready stays low until the second has loaded
    // and the words after it use the second pointer; a configuration beat after the pair takes
    // effect and both drains leave
    for (int trial = 0; trial < 4; trial++) begin
      sample = below(sample_count);
      base = 4 * below(sample_count);
      pointer = 4 * ((base / 4 + 1 + below(sample_count - 1)) % sample_count);
      for (int k = 0; k < 2; k++) begin
        push_gin(pair_beat(wavelet((sample + k) % sample_count, pick_row(), moderate_bf16()),
                           wavelet((sample + k) % sample_count, pick_row(), moderate_bf16())), 0);
      end
      push_pointer(base, 0);
      push_pointer(pointer, 0);
      push_gin(config_beat(32'h0003_0000, random32()), 0);
      push_gin(end_beat(sample), 0);
      push_gin(end_beat((sample + 1) % sample_count), 0);
      for (int w = 0; w < 4; w++) push_mask(mask_pattern(50), (w == 0) ? 5 : 0);
      wait_idle(2000);
      foreach (rows_in_use[j]) push_gin(single_beat(wavelet(pointer / 4, rows_in_use[j], moderate_bf16())), 0);
      push_gin(end_beat(pointer / 4), 0);
      wait_idle(5000);
    end
  endtask

  // accumulator built from deltas on a row of ones, then one product on a row of the second operand
  task automatic float_case(int sample, logic [15:0] build [$], logic [15:0] delta, int row, logic [15:0] expected);
    logic [127:0] beat;

    foreach (build[i]) push_gin(single_beat(wavelet(sample, 1, build[i])), 0);
    push_gin(single_beat(wavelet(sample, row, delta)), 0);
    push_gin(end_beat(sample), 0);
    wait_gin(2000);
    beat = model.drain_beats[model.drain_beats.size() - 1];
    if (beat[15:0] !== expected) fail($sformatf("model gives %h for directed case %h x row %0d, specification %h", beat[15:0], delta, row, expected));
    wait_idle(2000);
  endtask

  // a large sum, one product on a row of the second operand, then the large part and a known part taken off
  task automatic residue_case(int sample, logic [15:0] major, logic [15:0] delta, int row, logic [15:0] part, logic [15:0] expected);
    logic [127:0] beat;

    push_gin(single_beat(wavelet(sample, 1, major)), 0);
    push_gin(single_beat(wavelet(sample, row, delta)), 0);
    push_gin(single_beat(wavelet(sample, 1, major ^ 16'h8000)), 0);
    push_gin(single_beat(wavelet(sample, 1, part ^ 16'h8000)), 0);
    push_gin(end_beat(sample), 0);
    wait_gin(2000);
    beat = model.drain_beats[model.drain_beats.size() - 1];
    if (beat[15:0] !== expected) fail($sformatf("model gives %h for residue case %h x row %0d, specification %h", beat[15:0], delta, row, expected));
    wait_idle(2000);
  endtask

  // large, small, minus large: the residue shows the rounding of the first sum at full FP32 precision
  function automatic void push_cancellation(int sample, int spread);
    int major_row;
    logic [15:0] major;
    logic [15:0] minor;

    major_row = pick_row();
    major = moderate_bf16() | 16'h0001;
    major[14:7] = 8'(132 + below(8));
    minor = moderate_bf16() | 16'h0001;
    minor[14:7] = 8'(int'(major[14:7]) - 6 - below(spread));
    push_gin(single_beat(wavelet(sample, major_row, major)), 0);
    push_gin(single_beat(wavelet(sample, pick_row(), minor)), 0);
    if (chance(50)) push_gin(single_beat(wavelet(sample, pick_row(), minor ^ 16'h8000)), 0);
    push_gin(single_beat(wavelet(sample, major_row, major ^ 16'h8000)), 0);
    push_gin(end_beat(sample), 0);
  endfunction

  task automatic run_float();
    logic [15:0] operand [7];
    logic [15:0] none [$];

    // rows 1 to 7 hold one value in every lane, rows 8 to 23 random full-range values
    operand = '{16'h3f80, 16'h1f80, 16'h4000, 16'h5f80, 16'h1780, 16'h0d80, 16'h0000};
    for (int r = 0; r < 7; r++) push_constant_row(r + 1, operand[r]);
    rows_in_use.delete();
    for (int r = 8; r < 24; r++) begin
      rows_in_use.push_back(r);
      push_weight_row(r, 1);
    end
    sample_count = 16;
    for (int w = 0; w < 4 * sample_count; w++) push_mask('1, 0);
    wait_idle(5000);

    float_case(0, '{16'h0080}, 16'h2040, 2, 16'h00e0);
    float_case(1, '{16'hff00}, 16'h7f00, 3, 16'h7f00);
    float_case(2, '{16'hff7f, 16'hfb7f, 16'hf77f}, 16'h5f80, 4, 16'h7380);
    float_case(3, '{16'h0080}, 16'h9780, 5, 16'h0080);
    float_case(4, none, 16'h8d80, 6, 16'h0000);
    float_case(5, none, 16'ha040, 2, 16'h0000);
    float_case(6, '{16'h0080}, 16'ha040, 2, 16'h0000);
    float_case(7, '{16'h8080}, 16'h2040, 2, 16'h0000);
    float_case(8, '{16'h3f80}, 16'hbf80, 1, 16'h0000);
    float_case(9, '{16'h8000}, 16'h8000, 1, 16'h0000);
    float_case(10, '{16'h3f80}, 16'h8040, 1, 16'h3f80);
    float_case(11, '{16'h3f80}, 16'h7fc1, 1, 16'h7fc0);
    float_case(12, none, 16'h7f80, 7, 16'h7fc0);
    float_case(13, '{16'h7f80}, 16'hff80, 1, 16'h7fc0);
    float_case(14, '{16'hff80}, 16'h3f80, 1, 16'hff80);
    float_case(15, '{16'h7f7f}, 16'h7f7f, 1, 16'h7f80);
    float_case(0, '{16'h7f7f, 16'h7b7f}, 16'h777f, 1, 16'h7f80);
    float_case(1, '{16'h3f80}, 16'h3b80, 1, 16'h3f80);
    float_case(2, '{16'h3f81}, 16'h3b80, 1, 16'h3f82);
    float_case(3, none, 16'h7f00, 3, 16'h7f80);
    float_case(4, '{16'h7fc0}, 16'h3f80, 1, 16'h7fc0);
    float_case(5, none, 16'h2000, 2, 16'h0000);
    float_case(6, none, 16'h8000, 7, 16'h0000);
    float_case(7, '{16'h0080, 16'h8080}, 16'h0000, 1, 16'h0000);

    // a product of 2^-120 that ties in the drain, into an empty accumulator
    push_constant_row(40, 16'h2188);
    push_constant_row(41, 16'h3ff7);
    wait_idle(5000);
    float_case(8, none, 16'h2188, 40, 16'h0390);

    // 2^13 plus 0xF609 x 2^-14: the product's last bit, twelve places down, is sticky and rounds the sum up
    residue_case(9, 16'h4600, 16'h3fff, 41, 16'h4076, 16'h3a80);

    // rounding of inexact sums, made visible by cancellation
    rows_in_use.delete();
    for (int r = 24; r < 40; r++) begin
      rows_in_use.push_back(r);
      push_weight_row(r, 0);
    end
    for (int i = 0; i < 160; i++) push_cancellation(i % 16, 24);
    wait_idle(20000);
    rows_in_use.delete();
    for (int r = 8; r < 24; r++) rows_in_use.push_back(r);

    // random full-range deltas and weights
    open_slots(2, 20, 1);
    traffic(700, 70, 5, 2);
    close_all(0);
    wait_idle(20000);
  endtask

  // a slot with one recent delta, then its end of sample at once
  task automatic run_latency();
    int sample;
    int neuron;
    int last;

    preload(16, 16, 100, 0);
    wait_idle(20000);
    settle(20);

    for (int trial = 0; trial < 8; trial++) begin
      sample = below(16);
      neuron = pick_row();

      // end of sample on an empty slot
      push_gin(end_beat(sample), 0);
      wait_idle(200);
      settle(30);
      last = latencies.size() - 1;
      if (latencies[last] != LATENCY_END) fail($sformatf("end of sample alone: first gout beat after %0d cycles, expected %0d", latencies[last], LATENCY_END));

      // delta on a warm line, then the end of sample in the next cycle
      push_gin(single_beat(wavelet(sample, neuron, moderate_bf16())), 0);
      settle(30);
      push_gin(single_beat(wavelet(sample, pick_row(), moderate_bf16())), 0);
      push_gin(end_beat(sample), 0);
      wait_idle(200);
      settle(30);
      last = latencies.size() - 1;
      if (latencies[last] != LATENCY_END_AFTER_DELTA) fail($sformatf("delta then end of sample: first gout beat after %0d cycles, expected %0d", latencies[last], LATENCY_END_AFTER_DELTA));

      // a beat that opens a sample with two survivors of one slot (line miss, issue hold)
      sample = (sample + 4 * (1 + below(3))) % 16;
      push_gin(pair_beat(wavelet(sample, pick_row(), moderate_bf16()), wavelet(sample, pick_row(), moderate_bf16())), 0);
      push_gin(end_beat(sample), 0);
      wait_idle(200);
      settle(30);
      last = latencies.size() - 1;
      if (latencies[last] != LATENCY_END_AFTER_OPENING_PAIR) fail($sformatf("opening pair then end of sample: first gout beat after %0d cycles, expected %0d", latencies[last], LATENCY_END_AFTER_OPENING_PAIR));
    end
  endtask

  task automatic run_reset();
    longint start;
    int sample;
    int word;
    int bank;
    int other;

    // random start state, inputs toggling through the first reset
    junk_inputs = 1;
    settle(6);
    reset_value = 1'b0;
    settle(2);
    junk_inputs = 0;
    settle(2);
    reset_value = 1'b1;
    settle(4);

    // access in u+4 on both ports
    push_gin(config_beat(weight_address(0, 0, 0), 32'h1234_5678), 0);
    push_mask(mask_pattern(50), 0);
    start = cycle + 1;
    settle(1);
    if ((gin_accept_cycle != start) || (mask_accept_cycle != start)) fail("no transfer in the first cycle after reset");

    preload(16, 32, 50, 0);
    wait_idle(20000);
    push_pointer(1020, 0);
    wait_idle(2000);
    settle(5);
    for (int w = 0; w < 4; w++) push_mask(mask_pattern(50), 0);
    wait_idle(2000);

    for (int trial = 0; trial < 6; trial++) begin
      // mid-traffic reset at the minimum length, with transfers offered in r and r+1
      open_slots(4, 24, 0);
      gout_mode = trial % 2;
      gout_rate = 30;
      traffic(300, 80, 10, 2);
      for (int w = 0; w < 200; w++) push_mask(mask_pattern(50), below(3));
      settle(20 + below(100));
      reset_value = 1'b0;
      settle(4 + ((trial == 5) ? 10 : 0));
      gin_queue.delete();
      gin_present = 0;
      mask_queue.delete();
      mask_present = 0;
      reset_value = 1'b1;
      settle(4);

      // memory written before the reset is still there; a slot drains empty
      push_gin(end_beat(open_sample[1]), 0);
      push_mask(mask_pattern(50), 0);
      start = cycle + 1;
      settle(1);
      if ((gin_accept_cycle != start) || (mask_accept_cycle != start)) fail("no transfer in the first cycle after reset");
      gout_mode = 0;
      rewrite_lost_words();
      open_slots(4, 24, 0);
      traffic(100, 80, 0, 0);
      close_all(0);
      wait_idle(20000);

      // the last sample's mask, written long before the first reset, is still there
      if (trial == 0) begin
        foreach (rows_in_use[j]) push_gin(single_beat(wavelet(255, rows_in_use[j], moderate_bf16())), 0);
        push_gin(end_beat(255), 0);
        wait_idle(5000);
      end
    end

    // a reset while both ports take a beat in every cycle, in four phases, the last three each
    // followed by a second reset that starts in u+1, u+2 or u+3 of the first
    for (int phase = 0; phase < 4; phase++) begin
      offer_through_reset(6 + phase, (phase > 0) ? phase : 4);
      if (phase > 0) offer_through_reset(0, 4);
    end
    rewrite_lost_words();
    open_slots(4, 24, 0);
    traffic(100, 80, 0, 0);
    close_all(0);
    wait_idle(20000);

    // A mask word accepted in cycle r is lost: the reset takes its bank's write request, and its
    // memory word keeps what it held. The bank's address and data registers still take the word,
    // so two words applied together on two other banks after the reset must not write it. A delta
    // beat whose line is filled holds the two words, and the sample of the lost word is then used
    // on every row.
    for (int trial = 0; trial < 4; trial++) begin
      sample = below(sample_count);
      word = below(4);
      bank = (word + sample) % 4;
      push_pointer(4 * sample + word, 0);
      wait_idle(2000);
      settle(40);
      push_mask(~model.mask_word[sample][word], 0);
      reset_value = 1'b0;
      settle(4);
      mask_queue.delete();
      mask_present = 0;
      reset_value = 1'b1;
      settle(4);
      other = (sample + 1 + below(sample_count - 1)) % sample_count;
      push_pointer(4 * other + (bank + 1 + 4 - other % 4) % 4, 0);
      wait_idle(2000);
      settle(5);
      push_gin(single_beat(wavelet((sample + 1) % sample_count, pick_row(), moderate_bf16())), 0);
      push_mask(mask_pattern(50), 0);
      push_mask(mask_pattern(50), 0);
      wait_idle(2000);
      foreach (rows_in_use[j]) push_gin(single_beat(wavelet(sample, rows_in_use[j], moderate_bf16())), 0);
      push_gin(end_beat(sample), 0);
      push_gin(end_beat((sample + 1) % sample_count), 0);
      wait_idle(5000);
    end

    // the first beat after the seven resets above, after the group of resets and after each of
    // the four lost words
    if (first_beats_checked != 12) fail($sformatf("gout_data checked before %0d first beats after reset, expected 12", first_beats_checked));
  endtask

  // weight high halves and mask words offered in every cycle, then after lead cycles a reset of
  // the minimum length with the beats still offered in each of its cycles; returns after the
  // first `after` cycles from u
  task automatic offer_through_reset(int lead, int after);
    gin_rate = 100;
    mask_rate = 100;
    for (int i = 0; i < lead + 8; i++) begin
      push_gin(config_beat(weight_address(pick_row(), below(WEIGHT_BANKS), 1), {moderate_bf16(), moderate_bf16()}), 0);
      push_mask(mask_pattern(50), 0);
    end
    settle(lead);
    reset_value = 1'b0;
    settle(4);
    gin_queue.delete();
    gin_present = 0;
    mask_queue.delete();
    mask_present = 0;
    reset_value = 1'b1;
    settle(after);
  endtask

  // words that a reset may have lost are written again before use
  task automatic rewrite_lost_words();
    logic [63:0] word;

    foreach (rows_in_use[i]) begin
      for (int bank = 0; bank < WEIGHT_BANKS; bank++) begin
        if (!model.weight_known[rows_in_use[i]][bank]) begin
          for (int j = 0; j < 4; j++) word[16 * j +: 16] = moderate_bf16();
          push_weight_word(rows_in_use[i], bank, word);
        end
      end
    end
    for (int s = 0; s < sample_count; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (!model.mask_known[s][k]) begin
          push_pointer(4 * s + k, 0);
          wait_idle(2000);
          settle(5);
          push_mask(mask_pattern(50), 0);
          wait_idle(2000);
        end
      end
    end
    wait_idle(5000);
  endtask

  function automatic logic [31:0] ignored_address(int kind, int half);
    case (kind)
      0: return 32'h0002_0000 | (random32() & 32'h0000_ffff);
      1: return weight_address(pick_row(), WEIGHT_BANKS + below(32 - WEIGHT_BANKS), half);
      2: return weight_address(pick_row(), below(WEIGHT_BANKS), half) | 32'h0000_4000;
      3: return 32'h0000_0004 << below(14);
      default: return 32'hffff_ffff;
    endcase
  endfunction

  task automatic run_misuse();
    logic [31:0] address;
    int row;
    int sample;

    preload(16, 32, 50, 0);
    wait_idle(20000);

    for (int round = 0; round < 30; round++) begin
      case (below(7))
        // two wavelets of samples that share a slot
        0: push_gin(pair_beat(wavelet(1, pick_row(), moderate_bf16()), wavelet(5, pick_row(), moderate_bf16())), 0);
        1: push_gin(pair_beat(wavelet(4 * below(8) + 2, pick_row(), moderate_bf16()), wavelet(4 * below(8) + 2, pick_row(), moderate_bf16())), 0);
        // a reopened slot
        2: begin
          push_gin(single_beat(wavelet(3, pick_row(), moderate_bf16())), 0);
          push_gin(single_beat(wavelet(7, pick_row(), moderate_bf16())), 0);
          push_gin(pair_beat(wavelet(11, pick_row(), moderate_bf16()), wavelet(3, pick_row(), moderate_bf16())), 0);
        end
        // ignored configuration addresses, around a staging write
        3: begin
          push_gin(config_beat(weight_address(pick_row(), below(WEIGHT_BANKS), 0), random32()), 0);
          address = ignored_address(below(5), below(2));
          push_gin(config_beat(address, random32()), 0);
          push_gin(config_beat(weight_address(pick_row(), below(WEIGHT_BANKS), 1), random32()), 0);
        end
        // end of sample on an empty slot, twice
        4: begin
          push_gin(end_beat(below(32)), 0);
          push_gin(end_beat(below(32)), 0);
        end
        5: for (int i = 0; i < 6; i++) push_gin(pair_beat(wavelet(4 * below(8), pick_row(), moderate_bf16()), wavelet(4 * below(8), pick_row(), moderate_bf16())), 0);
        default: for (int s = 0; s < 4; s++) push_gin(end_beat(4 * below(8) + s), 0);
      endcase
      if (chance(30)) begin
        for (int s = 0; s < 4; s++) push_gin(end_beat(s), 0);
      end
    end
    for (int s = 0; s < 4; s++) push_gin(end_beat(s), 0);
    wait_idle(20000);

    // every kind of ignored address, both halves, between a staging write and a weight word that is then used
    for (int kind = 0; kind < 10; kind++) begin
      row = pick_row();
      sample = below(sample_count);
      for (int s = 0; s < sample_count; s++) begin
        if (model.mask_bit(s, row)) sample = s;
      end
      push_gin(config_beat(weight_address(pick_row(), below(WEIGHT_BANKS), 0), random32()), 0);
      push_gin(config_beat(ignored_address(kind / 2, kind % 2), random32()), 0);
      push_gin(config_beat(weight_address(row, below(WEIGHT_BANKS), 1), random32()), 0);
      push_gin(single_beat(wavelet(sample, row, 16'h3f80)), 0);
      push_gin(end_beat(sample), 0);
    end
    wait_idle(20000);
  endtask

  task automatic run_drains();
    preload(16, 16, 50, 0);
    wait_idle(20000);

    for (int trial = 0; trial < 6; trial++) begin
      open_slots(1000, 1000, trial % 2 == 0 ? 0 : 2);
      traffic(20 + below(20), 100, 0, 0);
      wait_gin(2000);
      settle(20);

      // four ends of sample in consecutive cycles, gout_ready low for 50 cycles
      gout_mode = 2;
      gout_force = 1'b0;
      for (int s = 0; s < 4; s++) push_gin(end_beat(open_sample[s]), 0);
      if (trial >= 3) begin
        for (int s = 0; s < 4; s++) push_gin(end_beat(open_sample[s] + 4), 0);
      end
      settle(50);
      gout_mode = 0;
      wait_idle(2000);
    end
  endtask

  // mask write and its sample's first delta at offsets of -2 to +2 cycles
  task automatic run_visibility();
    int sample;
    int word;
    int neuron;
    int offset;
    int combination;
    bit hit;
    logic [63:0] old_word;
    int other [2];
    longint delta_cycle;
    longint write_cycle;

    preload(32, 32, 50, 0);
    wait_idle(20000);

    // the hit trials and the miss trials each reach every slot and word
    for (int trial = 0; trial < 40; trial++) begin
      offset = (trial % 5) - 2;
      hit = (trial / 5) % 2;
      combination = (trial / 10) * 5 + trial % 5;
      sample = 4 * below(8) + combination % 4;
      word = (combination / 4) % 4;
      do neuron = pick_row(); while ((neuron % 4) != word);

      // line of the slot holds another sample (miss) or this one (hit)
      push_gin(single_beat(wavelet(hit ? sample : (sample + 4) % 32, pick_row(), moderate_bf16())), 0);
      push_gin(end_beat(hit ? sample : (sample + 4) % 32), 0);
      push_pointer(4 * sample + word, 0);
      wait_idle(2000);
      settle(8);

      // the new word inverts every bit; from trial 10 two fills of other slots run in the cycle before
      old_word = model.mask_word[sample][word];
      if (trial >= 10) begin
        other[0] = (sample + 1 + 4 * below(8)) % 32;
        other[1] = (sample + 2 + 4 * below(8)) % 32;
        push_gin(pair_beat(wavelet(other[0], pick_row(), moderate_bf16()), wavelet(other[1], pick_row(), moderate_bf16())), 1);
        push_mask(~old_word, 2 + offset);
      end else begin
        push_mask(~old_word, 2 + offset);
      end
      push_gin(((trial / 10) == 2) ? pair_beat(wavelet(sample, neuron, moderate_bf16()), wavelet(sample, neuron, moderate_bf16()))
                                   : single_beat(wavelet(sample, neuron, moderate_bf16())), (trial >= 10) ? 0 : 2);
      push_gin(single_beat(wavelet(sample, neuron, moderate_bf16())), 6);
      push_gin(single_beat(wavelet(sample, pick_row(), moderate_bf16())), 0);
      push_gin(end_beat(sample), 0);
      delta_cycle = -1;
      write_cycle = -1;
      for (int i = 0; i < 40; i++) begin
        tick();
        if ((delta_cycle < 0) && (gin_queue.size() == 3)) delta_cycle = gin_accept_cycle;
        if ((write_cycle < 0) && (mask_queue.size() == 0) && !mask_present) write_cycle = mask_accept_cycle;
      end
      if ((delta_cycle < 0) || (write_cycle - delta_cycle != offset)) begin
        fail($sformatf("visibility trial: mask write at offset %0d not reached (delta %0d, write %0d)", offset, delta_cycle, write_cycle));
      end
      if (trial >= 10) begin
        push_gin(end_beat(other[0]), 0);
        push_gin(end_beat(other[1]), 0);
      end
      wait_idle(2000);
      if (model.mask_word[sample][word] !== ~old_word) fail("visibility trial: mask word not written at the pointer");
    end

    backlog_fill_trials();
  endtask

  // a fill right after a pair of waiting writes, while the word three behind the first waits for the
  // same bank (word 3 of a sample s = 1 mod 4 and word 2 of s + 1 both lie in bank 0). The fill takes s
  // itself or another sample of its slot, so later lookups of word 3 read the line or the bank
  task automatic backlog_fill_trials();
    int sample;
    int filled;
    int neuron;
    int other [2];
    logic [63:0] old_word;
    logic [15:0] value;
    int gin_left;
    int mask_left;
    longint gin_cycles [$];
    longint mask_cycles [$];

    for (int trial = 0; trial < 8; trial++) begin
      sample = 4 * below(8) + 1;
      filled = (trial % 2) ? sample : (sample + 4) % 32;
      other[0] = (sample + 1 + 4 * below(8)) % 32;
      other[1] = (sample + 2 + 4 * below(8)) % 32;

      // lines of slots 1 to 3 hold other samples
      push_gin(single_beat(wavelet((sample + 8) % 32, pick_row(), moderate_bf16())), 0);
      push_gin(single_beat(wavelet((other[0] + 4) % 32, pick_row(), moderate_bf16())), 0);
      push_gin(single_beat(wavelet((other[1] + 4) % 32, pick_row(), moderate_bf16())), 0);
      push_gin(end_beat((sample + 8) % 32), 0);
      push_gin(end_beat((other[0] + 4) % 32), 0);
      push_gin(end_beat((other[1] + 4) % 32), 0);
      push_pointer(4 * sample + 3, 0);
      wait_idle(2000);
      settle(8);

      // two misses hold the first two words, and the filling delta is accepted with the third
      old_word = model.mask_word[sample][3];
      push_mask(~old_word, 0);
      push_mask(mask_pattern(50), 0);
      push_mask(mask_pattern(50), 0);
      push_mask(old_word, 0);
      push_gin(pair_beat(wavelet(other[0], pick_row(), moderate_bf16()), wavelet(other[1], pick_row(), moderate_bf16())), 0);
      push_gin(single_beat(wavelet(filled, pick_row(), moderate_bf16())), 1);
      gin_cycles.delete();
      mask_cycles.delete();
      gin_left = gin_queue.size();
      mask_left = mask_queue.size();
      for (int i = 0; i < 12; i++) begin
        tick();
        if (gin_queue.size() < gin_left) gin_cycles.push_back(gin_accept_cycle);
        if (mask_queue.size() < mask_left) mask_cycles.push_back(mask_accept_cycle);
        gin_left = gin_queue.size();
        mask_left = mask_queue.size();
      end
      if ((gin_cycles.size() != 2) || (mask_cycles.size() != 4) || (gin_cycles[0] != mask_cycles[0]) || (gin_cycles[1] != mask_cycles[2])) begin
        fail("backlog trial: deltas not accepted with the first and third mask words");
      end

      // word 3 lookups of the written sample, each with a nonzero delta
      if (filled != sample) push_gin(end_beat(filled), 0);
      for (int i = 0; i < 4; i++) begin
        do neuron = pick_row(); while ((neuron % 4) != 3);
        do value = moderate_bf16(); while (value[14:0] == 15'h0);
        push_gin(single_beat(wavelet(sample, neuron, value)), 0);
      end
      push_gin(end_beat(sample), 0);
      push_gin(end_beat(other[0]), 0);
      push_gin(end_beat(other[1]), 0);
      wait_idle(2000);
      if (model.mask_word[sample][3] !== ~old_word) fail("backlog trial: mask word not written at the pointer");
    end
  endtask

  function automatic int pick_row_of_word(int word);
    int row;

    do row = pick_row(); while ((row % 4) != word);
    return row;
  endfunction

  function automatic logic [15:0] nonzero_bf16();
    logic [15:0] value;

    do value = moderate_bf16(); while (value[14:0] == 15'h0);
    return value;
  endfunction

  // mask words that wait behind undecided deltas are applied two a cycle, and a word whose sample is
  // held in a line must reach that line whichever of the two it is
  task automatic run_maskpair();
    // rows that the stretch names
    int rows [11] = '{18, 21, 32, 38, 60, 103, 111, 137, 179, 217, 224};

    preload(32, 32, 50, 0);
    foreach (rows[i]) push_weight_row(rows[i], 0);
    wait_idle(20000);

    pair_stretch();
    for (int trial = 0; trial < 64; trial++) pair_trial(trial % 4, (trial / 4) % 4, (trial / 16) % 2, trial < 32);
  endtask

  // lines hold samples 4, 9, 10 and 19 and the pointer is at word 1 of sample 0. Beats at full rate
  // with fills in slots 0, 2 and 3 keep the mask words waiting, until words 1 and 2 of sample 1 are
  // applied in one cycle while line 1 holds sample 1
  task automatic pair_stretch();
    int beats [13][6] = '{
      '{0, 0, 3, 18, 2, 217}, '{0, 0, 1, 18, 1, 21}, '{0, 0, 3, 111, 1, 60}, '{0, 1, 0, 18, 0, 0},
      '{0, 0, 3, 32, 3, 18}, '{0, 0, 2, 38, 1, 21}, '{0, 0, 0, 32, 2, 137}, '{0, 1, 2, 111, 0, 0},
      '{0, 0, 3, 18, 3, 60}, '{0, 0, 0, 103, 1, 21}, '{2, 0, 0, 224, 0, 217}, '{0, 0, 0, 111, 2, 179},
      '{0, 0, 3, 60, 0, 21}};
    int mask_gaps [7] = '{2, 2, 2, 1, 1, 0, 1};
    int mask_offsets [7] = '{2, 5, 8, 10, 12, 13, 15};
    int held [4] = '{4, 9, 10, 19};
    logic [31:0] first;
    logic [63:0] data;
    longint start;
    int mask_left;
    int taken;

    foreach (held[i]) push_gin(single_beat(wavelet(held[i], pick_row(), moderate_bf16())), 0);
    foreach (held[i]) push_gin(end_beat(held[i]), 0);
    push_pointer(1, 0);
    wait_idle(2000);
    settle(8);

    // words 1 and 2 of sample 1 are inverted, so that every bit of both shows
    for (int pointer = 1; pointer < 8; pointer++) begin
      data = mask_pattern(50);
      if ((pointer == 5) || (pointer == 6)) data = ~model.mask_word[1][pointer % 4];
      push_mask(data, mask_gaps[pointer - 1]);
    end
    foreach (beats[i]) begin
      first = wavelet(beats[i][2], beats[i][3], moderate_bf16());
      if (beats[i][1] == 1) push_gin(single_beat(first), beats[i][0]);
      else push_gin(pair_beat(first, wavelet(beats[i][4], beats[i][5], moderate_bf16())), beats[i][0]);
    end

    // word lookups through both words of sample 1
    for (int i = 0; i < 4; i++) begin
      push_gin(single_beat(wavelet(1, pick_row_of_word(2), nonzero_bf16())), 0);
      push_gin(single_beat(wavelet(1, pick_row_of_word(1), nonzero_bf16())), 0);
    end
    for (int s = 0; s < 4; s++) push_gin(end_beat(s), 0);

    start = cycle + 1;
    mask_left = mask_queue.size();
    taken = 0;
    for (int i = 0; i < 20; i++) begin
      tick();
      if (mask_queue.size() < mask_left) begin
        if ((taken < 7) && (mask_accept_cycle != start + mask_offsets[taken])) begin
          fail($sformatf("pair stretch: mask word %0d accepted at offset %0d, expected %0d", taken, mask_accept_cycle - start, mask_offsets[taken]));
        end
        taken++;
      end
      mask_left = mask_queue.size();
    end
    wait_idle(2000);
  endtask

  // a stall beat of one or two fills in the slot opposite, accepted with the first of a run of mask
  // words. Each of the following beats, deltas through the target word, lets one waiting word go;
  // the words behind them go in pairs, so the target is the first or second word of a pair
  task automatic pair_trial(int slot, int word, int position, bit always_hit);
    int sample;
    int target;
    int partner;
    int partner_sample;
    int first;
    int count;
    int following;
    int stall_sample;
    int pointer;
    bit hit;
    logic [63:0] written [2];
    logic [63:0] data;
    logic [31:0] stall;
    longint gin_cycles [$];
    longint mask_cycles [$];
    int gin_left;
    int mask_left;

    sample = 4 * (1 + below(6)) + slot;
    target = 4 * sample + word;
    partner = position ? target - 1 : target + 1;
    partner_sample = partner / 4;
    following = below(3);
    first = target - following - position;
    count = following + 2 + below(3);
    hit = always_hit || chance(50);
    stall_sample = 4 * below(8) + (slot + 2) % 4;

    // the target's line holds its sample or another of its slot, the partner's line its own
    push_gin(single_beat(wavelet(hit ? sample : (sample + 4) % 32, pick_row(), moderate_bf16())), 0);
    if (partner_sample != sample) push_gin(single_beat(wavelet(partner_sample, pick_row(), moderate_bf16())), 0);
    push_gin(single_beat(wavelet((stall_sample + 8) % 32, pick_row(), moderate_bf16())), 0);
    push_gin(end_beat(hit ? sample : (sample + 4) % 32), 0);
    if (partner_sample != sample) push_gin(end_beat(partner_sample), 0);
    push_gin(end_beat((stall_sample + 8) % 32), 0);
    push_pointer(first, 0);
    wait_idle(2000);
    settle(8);

    // target and partner inverted, the other words random
    for (int i = 0; i < count; i++) begin
      pointer = first + i;
      data = mask_pattern(50);
      if (pointer == target) data = ~model.mask_word[target / 4][target % 4];
      if (pointer == partner) data = ~model.mask_word[partner / 4][partner % 4];
      if (pointer == target) written[0] = data;
      if (pointer == partner) written[1] = data;
      push_mask(data, 0);
    end
    stall = wavelet(stall_sample, pick_row(), moderate_bf16());
    if (chance(50)) push_gin(single_beat(stall), 0);
    else push_gin(pair_beat(stall, wavelet((stall_sample + 4) % 32, pick_row(), moderate_bf16())), 0);
    for (int i = 0; i < following; i++) push_gin(single_beat(wavelet(sample, pick_row_of_word(word), nonzero_bf16())), 0);

    // after every word: lookups through both words
    for (int i = 0; i < 3; i++) begin
      push_gin(single_beat(wavelet(sample, pick_row_of_word(word), nonzero_bf16())), (i == 0) ? count : 0);
      push_gin(single_beat(wavelet(partner_sample, pick_row_of_word(partner % 4), nonzero_bf16())), 0);
    end
    push_gin(end_beat(sample), 0);
    if (partner_sample != sample) push_gin(end_beat(partner_sample), 0);
    push_gin(end_beat(stall_sample), 0);

    // stall and following beats in consecutive cycles, the words from the stall's cycle on
    gin_left = gin_queue.size();
    mask_left = mask_queue.size();
    for (int i = 0; i < count + 4; i++) begin
      tick();
      if (gin_queue.size() < gin_left) gin_cycles.push_back(gin_accept_cycle);
      if (mask_queue.size() < mask_left) mask_cycles.push_back(mask_accept_cycle);
      gin_left = gin_queue.size();
      mask_left = mask_queue.size();
    end
    if ((mask_cycles.size() != count) || (gin_cycles.size() < following + 1)) begin
      fail($sformatf("pair trial: %0d of %0d words and %0d of %0d beats accepted in time", mask_cycles.size(), count, gin_cycles.size(), following + 1));
    end else begin
      for (int i = 0; i < count; i++) begin
        if (mask_cycles[i] != gin_cycles[0] + i) fail($sformatf("pair trial: word %0d accepted %0d cycles after the stall beat", i, mask_cycles[i] - gin_cycles[0]));
      end
      for (int i = 1; i <= following; i++) begin
        if (gin_cycles[i] != gin_cycles[0] + i) fail($sformatf("pair trial: following beat %0d accepted %0d cycles after the stall beat", i, gin_cycles[i] - gin_cycles[0]));
      end
    end
    wait_idle(2000);
    if ((model.mask_word[target / 4][target % 4] !== written[0]) || (model.mask_word[partner / 4][partner % 4] !== written[1])) begin
      fail("pair trial: mask words not written at the pointer");
    end
  endtask

  // same-slot survivors issued three cycles apart
  task automatic run_spacing();
    preload(16, 16, 100, 0);
    wait_idle(20000);

    for (int trial = 0; trial < 8; trial++) begin
      // one slot only
      for (int i = 0; i < 40; i++) push_gin(pair_beat(wavelet(trial, pick_row(), spread_bf16()), wavelet(trial, pick_row(), spread_bf16())), 0);
      push_gin(end_beat(trial), 0);

      // two and three slots
      for (int i = 0; i < 40; i++) begin
        push_gin(pair_beat(wavelet((trial + 8) % 16, pick_row(), spread_bf16()), wavelet((trial + 9) % 16, pick_row(), spread_bf16())), 0);
        if (trial % 2) push_gin(single_beat(wavelet((trial + 10) % 16, pick_row(), spread_bf16())), 0);
      end
      push_gin(end_beat((trial + 8) % 16), 0);
      push_gin(end_beat((trial + 9) % 16), 0);
      push_gin(end_beat((trial + 10) % 16), 0);
      for (int i = 0; i < 8; i++) push_cancellation(trial, 20);
      wait_idle(5000);
    end
  endtask

  task automatic run_backpressure();
    preload(16, 32, 50, 0);
    wait_idle(20000);

    for (int phase = 0; phase < 4; phase++) begin
      open_slots(2, 12, 0);
      gout_mode = 1;
      gout_rate = (phase == 0) ? 50 : (phase == 1) ? 85 : (phase == 2) ? 15 : 50;
      traffic(250, 80, 5, 2);
      close_all(0);
      if (phase == 3) begin
        // ready alternating every cycle, then in pairs
        gout_mode = 2;
        for (int i = 0; i < 600; i++) begin
          gout_force = (i < 300) ? i[0] : i[1];
          tick();
        end
        gout_mode = 1;
      end
      wait_idle(20000);
    end
  endtask

  initial begin
    period_ns = 0.8928;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9e37_79b9_7f4a_7c15;
    begin
      int seed;

      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    end

    model = new();
    cycle = 0;
    cycle_limit = 200000;
    errors = 0;
    gin_present = 0;
    mask_present = 0;
    gin_rate = 100;
    mask_rate = 100;
    gout_mode = 0;
    gout_rate = 100;
    gout_force = 1'b1;
    reset_value = 1'b1;
    junk_inputs = 0;
    judging = 0;
    in_reset = 0;
    reset_start = -1;
    reset_release = -1;
    first_beat_due = 0;
    zero_cycles = 0;
    stale_data = 'x;
    first_beats_checked = 0;
    drain_beat = 0;
    gin_accept_cycle = -1;
    mask_accept_cycle = -1;
    gout_beats = 0;
    gout_waiting = 0;
    gout_held = '0;
    withdraw_rate = 0;
    measuring = 0;
    first_delta_cycle = -1;
    last_delta_cycle = -1;
    window_survivors = 0;
    window_stalls = 0;
    stalls_pending = 0;
    window_mask_stalls = 0;
    first_delta_ns = 0.0;
    last_delta_ns = 0.0;
    sample_count = 16;
    length_min = 1;
    length_max = 1;
    value_mode = 0;
    for (int s = 0; s < 4; s++) begin
      open_sample[s] = s;
      remaining[s] = 0;
    end

    rst_n = 1'b0;
    gin_valid = 1'b0;
    gin_data = '0;
    mask_valid = 1'b0;
    mask_data = '0;
    gout_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // every run starts from a reset of the minimum length
    if (test_name != "reset") apply_reset(4);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "config": run_config();
      "fpcorner", "float": run_float();
      "latency": run_latency();
      "reset": run_reset();
      "misuse": run_misuse();
      "drains": run_drains();
      "maskrace", "visibility": run_visibility();
      "spacing": run_spacing();
      "backpressure": run_backpressure();
      "maskpair": run_maskpair();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000);
    finish_run();
  end

endmodule
