# Hardened blocks by their abstract and slow-corner budget view, whose port arcs hold the top to
# the block's port budgets rather than to its own paths.
proc read_block_views {} {
  global blocks
  foreach block $blocks {
    read_lef build/$block/views/$block.lef
    read_liberty build/$block/views/${block}_budget_ss.lib
  }
}
