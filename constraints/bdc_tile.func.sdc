set period 892.8

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each port's budget is the top's share of the period at the pin, from the routed top at SS
# over the eight tiles with 60 ps of margin but never under 40% of the period (357.12 ps), and its
# least budget from FF with 20 ps (derived in the specification, Timing budgets). make
# tile-budgets holds the top to them.

# feed bus: launched by the top's feed registers in the band, the weights from beside their banks
set_input_delay {*}$outside -max 515 [get_ports feed_weight*]
set_input_delay {*}$outside -max 375 [get_ports feed_delta*]
set_input_delay {*}$outside -max 357.12 [get_ports feed_valid]
set_input_delay {*}$outside -max 357.12 [get_ports feed_op]
set_input_delay {*}$outside -max 370 [get_ports feed_slot*]
set_input_delay {*}$outside -min 0 [get_ports feed_*]

# reset: the top's column copy
set_input_delay {*}$outside -max 357.12 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# drain bus: the egress chain control takes tile 0's valid, the beat registers every tile's data
set_output_delay {*}$outside -max 405 [get_ports drain_valid]
set_output_delay {*}$outside -max 490 [get_ports drain_data*]
set_output_delay {*}$outside -min 0 [get_ports drain_valid]
set_output_delay {*}$outside -min -25 [get_ports drain_data*]

# scan: scan_en through the top's tree, the chains straight from and to the top's pins
set_input_delay {*}$outside -max 445 [get_ports scan_en]
set_input_delay {*}$outside -max 357.12 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set_output_delay {*}$outside -max 357.12 [get_ports scan_out*]
set_output_delay {*}$outside -min -5 [get_ports scan_out*]
