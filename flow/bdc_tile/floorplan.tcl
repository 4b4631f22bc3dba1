# outline: the width is fixed by the die's columns, the height follows from the area
# of the netlist once its flops are scan twins
set scan_area 0.0
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set rows [expr {int(ceil($scan_area / $utilization / $core_width / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set outline [format "%.1f um2 of scan-mapped cells at %.0f%% over %.3f um of core width: %d rows, die %.3f x %.3f um" \
  $scan_area [expr {100 * $utilization}] $core_width $rows $die_width $die_height]
puts "outline: $outline"
set record [open $build/reports/floorplan_outline.txt w]
puts $record $outline
close $record

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins, all on the north edge: each lane's weights and sums above it, west to east, the
# shared controls and the clock in the middle, each scan chain above its strip
set lanes [expr {[llength [get_ports feed_weight*]] / 16}]
set lane_width [expr {$die_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend names "feed_weight\[$bit\]" "drain_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region top:[expr {$lane * $lane_width}]-[expr {($lane + 1) * $lane_width}]
}

set middle [expr {$die_width / 2}]
set controls [lmap port [get_ports {feed_valid feed_op feed_slot* feed_delta* drain_valid rst_n scan_en}] {get_full_name $port}]
set_io_pin_constraint -pin_names $controls -region top:[expr {$middle - 6}]-[expr {$middle + 6}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]

set strip_width [expr {$die_width / $tile_chains}]
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region top:[expr {$chain * $strip_width}]-[expr {($chain + 1) * $strip_width}]
}
place_pins -hor_layers M4 -ver_layers $pin_layer

# taps well inside the 30 um rule
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power: rails on M1 and M2, straps on M5 with the supply pins on them, which the top's M6
# straps join. Strap offsets and the 5.376 um pitch keep both straps of a pair on tracks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.312
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen
