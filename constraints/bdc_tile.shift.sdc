set period 5000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# chains are enabled throughout shift
set_case_analysis 1 [get_ports scan_en]
# the test procedure holds the reset inactive while shifting
set_case_analysis 1 [get_ports rst_n]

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

# every port: the top gives each of its own ports 2 ns in shift
set shift_budget [expr {0.40 * $period}]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max $shift_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The chains pass straight to the top's scan pins, whose 2 ns come on top of the wire, so their
# budgets are taken from the routed top with the margin of the functional budgets. The least
# budgets are those of the functional mode, which the tile's hold repair sees (specification,
# Timing budgets).
set_input_delay {*}$outside -max 2225 [get_ports scan_in*]
set_output_delay {*}$outside -max 2225 [get_ports scan_out*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set_output_delay {*}$outside -min -25 [get_ports drain_data*]
set_output_delay {*}$outside -min -5 [get_ports scan_out*]
