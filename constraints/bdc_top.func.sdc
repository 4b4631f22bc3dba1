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
# the memories come with a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# gradient in, from the router
set_input_delay {*}$outside -max 360 [get_ports {gin_valid gin_data*}]
set_input_delay {*}$outside -min 0 [get_ports {gin_valid gin_data*}]
set_output_delay {*}$outside -max 360 [get_ports gin_ready]
set_output_delay {*}$outside -min 0 [get_ports gin_ready]

# gradient out, to the router
set_output_delay {*}$outside -max 400 [get_ports {gout_valid gout_data*}]
set_output_delay {*}$outside -min 0 [get_ports {gout_valid gout_data*}]
set_input_delay {*}$outside -max 400 [get_ports gout_ready]
set_input_delay {*}$outside -min 0 [get_ports gout_ready]

# mask write, from the forward core
set_input_delay {*}$outside -max 470 [get_ports {mask_valid mask_data*}]
set_input_delay {*}$outside -min 0 [get_ports {mask_valid mask_data*}]
set_output_delay {*}$outside -max 470 [get_ports mask_ready]
set_output_delay {*}$outside -min 0 [get_ports mask_ready]

# reset
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
