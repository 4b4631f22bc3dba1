rtl/bdc_pkg.sv
rtl/bdc_clock_gate.sv
rtl/bdc_sram_256x64.sv
rtl/bdc_bf16_mul.sv
rtl/bdc_fp32_add.sv
rtl/bdc_bf16_round.sv
rtl/bdc_lane.sv
rtl/bdc_tile.sv
rtl/bdc_reset.sv
rtl/bdc_fifo.sv
rtl/bdc_slot_queue.sv
rtl/bdc_word_queue.sv
rtl/bdc_ingress.sv
rtl/bdc_config.sv
rtl/bdc_mask.sv
rtl/bdc_compact.sv
rtl/bdc_issue.sv
rtl/bdc_weights.sv
rtl/bdc_feed.sv
rtl/bdc_egress.sv
rtl/bdc_top.sv
tb/fakeram_256x64.sv
model/bdc_model_pkg.sv
tb/bdc_tb.sv
