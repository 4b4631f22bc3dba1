# Routing stages load the slow and the fast corner together, so that hold is repaired at
# both; setup binds at the slow one.
set corners {ss ff}

proc read_corner_views {} {
  global kit macros corners
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
  }
}

# a stage behind the clock tree: port budgets count from the tree's mean arrival
proc open_routing_stage {name} {
  global build signal_layers clock_layers
  read_corner_views
  read_db $build/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# worst slack of each corner, for the stage summaries
proc corner_slacks {} {
  global corners
  set lines {}
  foreach corner $corners {
    lappend lines "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
    lappend lines "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
  }
  return $lines
}
