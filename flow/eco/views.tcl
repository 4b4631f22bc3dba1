set level $::env(LEVEL)
set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set eco build/$level/eco
set views $eco/views
file mkdir $views
source flow/$level/setup.tcl

# technology and cells of this corner alone
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
set kit_corner [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
  }
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $eco/final.odb

# The model would count the input driver into every arc and so hide hold at the top,
# so the constraints are read without their set_driving_cell lines.
set source [open constraints/$level.func.sdc]
set text [read $source]
close $source
set copy [open $views/${level}_views_$corner.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $views/${level}_views_$corner.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# the abstract is the same at every corner and is written with the slow view
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
