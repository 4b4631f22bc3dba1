# the routed top with its eight routed tiles linked under it, at one corner
set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set tile_dir $::env(TILE_DIR)

foreach path [list $top_dir/final.v $top_dir/final.spef $tile_dir/final.v $tile_dir/final.spef] {
  if {![file readable $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
}

set kit_corner [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

read_verilog $tile_dir/final.v
read_verilog $top_dir/final.v
link_design bdc_top

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  lappend tiles u_tile_$index
}
foreach tile $tiles {
  read_spef -path $tile $tile_dir/final.spef
}
read_spef $top_dir/final.spef

# Outputs left open, such as an adder's unused carry, have no parasitics. Any other driver
# without them means that a SPEF did not fit its netlist.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^\S+/\S+$} $name] && [llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
    }
  }
}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  puts "FAIL the parasitics could not be checked"
  exit 1
}
if {$unannotated > 0} {
  puts "FAIL $unannotated loaded drivers have no parasitics"
  exit 1
}
