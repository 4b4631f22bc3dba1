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

# feed bus: launched by the top's feed registers, about 130 um of M7 away for a south tile
set feed_budget [expr {0.40 * $period}]
set_input_delay {*}$outside -max $feed_budget [get_ports feed_*]
set_input_delay {*}$outside -min 0 [get_ports feed_*]

# reset: the top's column copy, routed like the feed bus
set reset_budget [expr {0.40 * $period}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# drain bus: captured by the egress registers in the band
set drain_budget [expr {0.40 * $period}]
set_output_delay {*}$outside -max $drain_budget [get_ports drain_*]
set_output_delay {*}$outside -min 0 [get_ports drain_*]

# scan: unregistered at the top, whose own ports take 100 ps of the period
set scan_budget [expr {0.40 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
