source flow/bdc_top/routing.tcl

# The clock trunk keeps its LVT buffers, which count in the top's threshold mix.
set eco_keep {clk_trunk_*}
set eco_swap_clock_cells 0

# cells, memories and the tile's views, with port budgets from the registers that each
# corner picks on the closed top's wires
proc open_eco_start {} {
  global build
  open_top_stage final
  read_spef $build/final.spef
  read_port_budgets

  # the constraints' loads are timed right only once the wires are read again
  read_spef $build/final.spef
}
