source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/bdc_top/blocks.tcl

read_views
read_block_views
read_verilog $build/synth.v
link_design $top
read_constraints

source flow/bdc_top/floorplan.tcl

# scan twins go in before placement, so that it sees their size and the enable
scan_swap

report_stage floorplan
source flow/bdc_top/utilization.tcl
report_utilization floorplan
save_stage floorplan
