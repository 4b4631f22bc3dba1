source flow/bdc_top/routing.tcl

# The clock trunk keeps its LVT buffers, which count in the top's threshold mix.
set eco_keep {clk_trunk_*}
set eco_swap_clock_cells 0

# Flat timing takes its port budgets from the register nearest the mean of every clock pin,
# tiles included, and its clock path parts from the top's registers higher up the trunk than
# the top's own pick does. The egress outputs read 3.8 ps worse flat than here with the closed
# tile and 9.2 ps worse with the tile's ECO, so port paths keep 15 ps.
set eco_port_margin 15

# The tiles' port budgets are taken from the closed top, so the paths to and from the tile pins
# keep the timing they closed with. Without this the recovery took 41 ps at the tiles' scan_en.
proc eco_held_pins {} {
  set inputs [get_pins u_tile_*/* -filter "direction == input"]
  set outputs [get_pins u_tile_*/* -filter "direction == output"]
  set held {}
  foreach pin [concat [get_fanin -to $inputs -flat] [get_fanout -from $outputs -flat]] {
    if {![sta::is_clock $pin]} {
      lappend held $pin
    }
  }
  return $held
}

# cells, memories and the tile's ECO views, with port budgets from the registers that each
# corner picks on the closed top's wires
proc open_eco_start {} {
  global build blocks corners signal_layers clock_layers
  read_corner_views
  foreach block $blocks {
    read_lef build/$block/eco/views/$block.lef
    foreach corner $corners {
      read_liberty -corner $corner build/$block/eco/views/${block}_$corner.lib
    }
  }
  read_db $build/final.odb
  set ::clock_tree_built 0
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  read_spef $build/final.spef
  read_port_budgets

  # the constraints' loads are timed right only once the wires are read again
  read_spef $build/final.spef
}
