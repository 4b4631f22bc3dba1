source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $build/synth.v
link_design $top
read_constraints

source flow/$level/floorplan.tcl

# scan twins go in before placement, so that it sees their size and the enable
scan_swap

report_stage floorplan
save_stage floorplan
