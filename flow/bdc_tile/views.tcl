set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views build/bdc_tile/views
file mkdir $views

# technology and cells of this corner alone
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit_corner [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
  }
}
read_db build/bdc_tile/$stage.odb

# The model would count the input driver into every arc and so hide hold at the top,
# so the constraints are read without their set_driving_cell lines.
set source [open constraints/bdc_tile.func.sdc]
set text [read $source]
close $source
set copy [open $views/bdc_tile_views_$corner.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $views/bdc_tile_views_$corner.sdc
source $kit/setRC.tcl

if {$stage ne "floorplan" && $stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name bdc_tile_$corner $views/bdc_tile_$corner.lib

# the registers' mean clock arrival, from which the budget views count the port budgets
set ::clock_tree_built 1
set insertion [open $views/bdc_tile_$corner.insertion w]
puts $insertion [format "mean_clock_arrival_ps %.2f" [mean_clock_arrival clk]]
close $insertion

# the abstract is the same at every corner and is written with the slow view
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/bdc_tile.lef
}
