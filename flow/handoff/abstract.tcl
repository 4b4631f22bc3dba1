set kit $::env(PLATFORM_DIR)
set top_dir $::env(TOP_ECO)
set tile_dir $::env(TILE_ECO)
set out $::env(OUT)
set work $::env(WORK)
source flow/bdc_top/setup.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
foreach block $blocks {
  read_lef $tile_dir/views/$block.lef
}
read_db $top_dir/final.odb

# every layer that holds a shape is closed whole over the block
set abstract $out/bdc_top.lef
write_abstract_lef -bloat_occupied_layers $abstract

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# edge, layer and place along the edge of each port, by bus
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] >= [$die yMax]} { return [list north $layer $x] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer $x] }
      if {[$box xMin] <= [$die xMin]} { return [list west $layer $y] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer $y] }
      return [list inside $layer $x]
    }
  }
  return {none none 0}
}

set groups [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supplies $name [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    continue
  }
  regsub {\[\d+\]$} $name {} bus
  lassign [pin_place $bterm] edge layer position
  dict lappend groups [list $bus $edge] [list $layer $position]
}

set report [open $work/bdc_top_pins.txt w]
puts $report [format "die %s x %s um" [um [$die dx]] [um [$die dy]]]
puts $report [format "%-12s %-6s %5s  %-8s %s" port edge pins layers "from to (um along the edge)"]
foreach key [lsort [dict keys $groups]] {
  lassign $key bus edge
  set entries [dict get $groups $key]
  set layers [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set positions [lmap entry $entries {lindex $entry 1}]
  puts $report [format "%-12s %-6s %5d  %-8s %s %s" $bus $edge [llength $entries] [join $layers ,] \
    [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]]]
}
# supply straps: layer, width, pitch and extent
dict for {name boxes} $supplies {
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  set widths [lsort -unique [lmap box $boxes {um [expr {[lindex $box 2] - [lindex $box 1]}]}]]
  set centres [lsort -integer [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 2]) / 2}}]]
  set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {um [expr {$b - $a}]}]]
  set low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  puts $report [format "%-12s supply %5d  %-8s width %s pitch %s x %s to %s y %s to %s" $name [llength $boxes] \
    [join $layers ,] [join $widths ,] [join $pitches ,] [um [lindex $centres 0]] [um [lindex $centres end]] [um $low] [um $high]]
}

# layers that the abstract closes
set source [open $abstract]
set text [read $source]
close $source
set closed {}
set obstructions [string range $text [string first "\n  OBS" $text] end]
foreach {match layer} [regexp -all -inline {LAYER\s+(\S+)\s*;} $obstructions] {
  lappend closed $layer
}
puts $report "obstructed [join [lsort -unique $closed] ,]"
close $report
