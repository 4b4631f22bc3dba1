set level $::env(LEVEL)
set build build/$level
set kit $::env(PLATFORM_DIR)
file mkdir $build/reports

source flow/$level/setup.tcl

# kit views: technology, three thresholds, the slow corner
proc read_views {} {
  global kit macros
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
}

# constraints and wire estimates of a session
proc read_constraints {} {
  global kit level
  read_sdc constraints/$level.func.sdc
  source $kit/setRC.tcl

  # cells without a scan twin, and the kit's fractional drives, which crowd the rows
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*}

  # repairs buffer in RVT and LVT, so that the SLVT share stays near what synthesis gave
  set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
}

proc open_stage {name} {
  global build signal_layers clock_layers
  read_views
  read_db $build/$name.odb
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# timing, area and thresholds at the end of a stage
proc report_stage {name} {
  global build
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $build/reports/${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/${name}_hold.txt

  set count [dict create R 0 L 0 SL 0]
  set cells 0
  set flops 0
  set area 0.0
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
      dict incr count $vt
      incr cells
      if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        incr flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]

  set summary [open $build/reports/${name}_summary.txt w]
  puts $summary "stage $name"
  puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
  puts $summary "cells $cells"
  puts $summary "flops $flops"
  dict for {vt number} $count {
    puts $summary "cells_$vt $number ([format %.1f [expr {100.0 * $number / max(1, $cells)}]]%)"
  }
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "core_area_um2 [format %.1f $core_area]"
  puts $summary "utilization [format %.1f%% [expr {100.0 * $area / $core_area}]]"
  close $summary
}

# settings of the layout tool's own, kept with the tools and sourced where a stage names them
proc run_hook {name} {
  global level
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set path $::env(LAYOUT_HOOKS)/$level/$name.tcl
  if {[file exists $path]} {
    puts "hook: $path"
    uplevel #0 [list source $path]
  }
}
