source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/bdc_top/route.tcl

# the register nearest the tree's mean arrival at one corner, as a session of that corner alone
# picks it
proc corner_reference {sinks corner} {
  set pins [dict get $sinks $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

# budgets of a port from the pick of the corner where its check binds
proc set_port_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set side [expr {"-min" in $args ? "min" : "max"}]
    lset args [expr {$at + 1}] $::port_reference($side)
  }
  ::flow_$command {*}$args
}

# Sign-off picks the register nearest the mean at each corner in a session of its own, on
# extracted wires. Picked here when the stage opened, with no wires yet, one register served both
# corners and came 25 ps after the mean at FF, which hid port hold misses. The budgets are read
# again once the stage has wires, hold counting from the FF pick and setup from the SS pick.
proc read_port_budgets {} {
  global port_reference
  set ::clock_tree_built 1
  set sinks [::clock_arrival::sinks clk]
  set port_reference(min) [corner_reference $sinks ff]
  set port_reference(max) [corner_reference $sinks ss]
  foreach command {set_input_delay set_output_delay} {
    rename $command ::flow_$command
    interp alias {} $command {} set_port_delay $command
  }
  read_constraints
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ::flow_$command $command
  }
  set_propagated_clock [all_clocks]
}

# a routing stage of the top: cells, memories and the tile's budget view at both corners
proc open_top_stage {name} {
  global build blocks corners signal_layers clock_layers
  read_corner_views
  foreach block $blocks {
    read_lef build/$block/views/$block.lef
    foreach corner $corners {
      read_liberty -corner $corner build/$block/views/${block}_budget_$corner.lib
    }
  }
  read_db $build/$name.odb

  # port budgets from the clock edge until the stage has wires
  set ::clock_tree_built 0
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
