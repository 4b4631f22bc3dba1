source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/bdc_top/route.tcl

# a routing stage of the top: cells, memories and the tile's own view at both corners
proc open_top_stage {name} {
  global build blocks corners signal_layers clock_layers
  read_corner_views
  foreach block $blocks {
    read_lef build/$block/views/$block.lef
    foreach corner $corners {
      read_liberty -corner $corner build/$block/views/${block}_$corner.lib
    }
  }
  read_db $build/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
