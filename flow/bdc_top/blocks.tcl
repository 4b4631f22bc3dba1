# hardened blocks by their abstract and slow-corner timing view
proc read_block_views {} {
  global blocks
  foreach block $blocks {
    read_lef build/$block/views/$block.lef
    read_liberty build/$block/views/${block}_ss.lib
  }
}
