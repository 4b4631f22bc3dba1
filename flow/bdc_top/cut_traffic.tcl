foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cut_traffic: $name is not set"
  }
}
if {![file isfile $::env(ODB)]} {
  error "cut_traffic: no database at $::env(ODB)"
}
file delete -force $::env(OUT)
read_db $::env(ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set layer_names {M2 M3 M4 M5 M6 M7}
set far_distance [expr {30 * $dbu}]
# buffer trees and logic cones recurse deeply
interp recursionlimit {} 20000

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# memory and tile pin roles
set memory_master [$db findMaster fakeram_256x64]
set tile_master [$db findMaster bdc_tile]
if {$memory_master eq "NULL" || $tile_master eq "NULL"} {
  error "cut_traffic: the database lacks the fakeram_256x64 or bdc_tile master"
}
foreach {master roles} [list \
    $memory_master {address ^addr write_data ^wd enable ^(ce|we) read_data ^rd clock ^clk$} \
    $tile_master {feed_weight ^feed_weight feed_control ^feed_(delta|op|slot|valid) drain ^drain_
                  reset ^rst scan ^scan_ clock ^clk$}] {
  set found {}
  foreach mterm [$master getMTerms] {
    foreach {role pattern} $roles {
      if {[regexp $pattern [$mterm getName]]} {
        set pin_role([$master getName],[$mterm getName]) $role
        lappend found $role
      }
    }
  }
  foreach {role pattern} $roles {
    if {$role ni $found} {
      error "cut_traffic: no $role pin on [$master getName]"
    }
  }
}

# instance kinds
proc master_kind {master} {
  global kinds memory_master tile_master
  set name [$master getName]
  if {![info exists kinds($name)]} {
    if {$name eq [$memory_master getName]} {
      set kind memory
    } elseif {$name eq [$tile_master getName]} {
      set kind tile
    } elseif {[$master isBlock]} {
      set kind block
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set kind buffer
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
      set kind register
    } elseif {[string match TIE* $name]} {
      set kind constant
    } else {
      set kind logic
    }
    set kinds($name) $kind
  }
  return $kinds($name)
}

proc group_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+(?=\.|$)} $name {_*} name
  return $name
}

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] placed x y
  if {!$placed} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $x
}

proc bterm_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# driver through buffers and inverters
proc real_driver {net} {
  global driver_memo
  set id [$net getId]
  if {[info exists driver_memo($id)]} {
    return $driver_memo($id)
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  if {[llength $drivers] != 1} {
    error "cut_traffic: net [$net getName] has [llength $drivers] drivers, its source can't be traced"
  }
  set term [lindex $drivers 0]
  if {[string match *dbBTerm $term]} {
    set record [list port $term [$term getName] [bterm_x $term]]
  } else {
    set inst [$term getInst]
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "buffer"} {
      set inputs [input_nets $inst]
      if {[llength $inputs] != 1} {
        error "cut_traffic: buffer [$inst getName] on net [$net getName] has no single input net"
      }
      set record [real_driver [lindex $inputs 0]]
    } else {
      set record [list $kind $inst [[$term getMTerm] getName] [iterm_x $term]]
    }
  }
  set driver_memo($id) $record
}

# Gates of synthesis and repair carry no module in their names, so a net driven by logic is
# named after the nearest registers, ports and blocks behind it, counted per register group.
# Counts add up over reconvergent paths, so they are capped.
proc sources {net} {
  global source_memo
  set id [$net getId]
  if {[info exists source_memo($id)]} {
    return $source_memo($id)
  }
  set source_memo($id) {}
  lassign [real_driver $net] kind object pin
  if {$kind ne "logic"} {
    set name [expr {$kind eq "port" ? $pin : [$object getName]}]
    set token [list $kind [group_name $name] [expr {$kind eq "port" ? "" : $pin}]]
    set result [list 0 [dict create $token 1]]
  } else {
    set depth {}
    set found {}
    foreach input [input_nets $object] {
      set behind [sources $input]
      if {$behind eq {}} {
        continue
      }
      lassign $behind level tokens
      if {$depth eq {} || $level < $depth} {
        set depth $level
        set found $tokens
      } elseif {$level == $depth} {
        dict for {token count} $tokens {
          set sum [expr {[dict exists $found $token] ? [dict get $found $token] + $count : $count}]
          dict set found $token [expr {min($sum, 1000000)}]
        }
      }
    }
    if {$depth eq {}} {
      error "cut_traffic: net [$net getName] can't be traced past [$object getName] to a register, port or block"
    }
    set result [list [expr {$depth + 1}] $found]
  }
  set source_memo($id) $result
}

# loads through buffers and inverters
proc real_loads {net} {
  global load_memo
  set id [$net getId]
  if {[info exists load_memo($id)]} {
    return $load_memo($id)
  }
  set load_memo($id) {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "buffer"} {
      foreach output [output_nets $inst] {
        lappend loads {*}[real_loads $output]
      }
    } else {
      lappend loads [list $kind $inst [[$iterm getMTerm] getName] [iterm_x $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm [$bterm getName] [bterm_x $bterm]]
    }
  }
  set load_memo($id) $loads
}

# bus classes
set classes {
  address      "bank address"
  write_data   "write data"
  enable       "bank enables"
  column       "column control"
  feed_weight  "feed weight"
  feed_control "feed delta/control"
  drain        "drain"
  read_data    "bank read data"
  egress       "egress chain"
  mask         "mask unit"
  ingress      "ingress/compact/queues/issue"
  scan         "scan"
  reset        "reset"
  gate_enable  "clock-gate enables"
  clock        "clock tree"
  other        "other"
}

proc source_class {kind name pin} {
  global pin_role memory_master tile_master
  switch $kind {
    port {
      foreach {pattern class} {clk clock rst* reset scan_* scan gin_* ingress gout_* egress mask_* mask} {
        if {[string match $pattern $name]} {
          return $class
        }
      }
    }
    gate {
      if {$pin eq "GCLK"} {
        return clock
      }
    }
    tile {
      set role $pin_role([$tile_master getName],$pin)
      if {$role in {drain scan}} {
        return $role
      }
    }
    memory {
      if {[string match u_mask.* $name]} {
        return mask
      }
      if {$pin_role([$memory_master getName],$pin) eq "read_data"} {
        return read_data
      }
    }
    register {
      foreach {pattern class} {
        u_reset.*                             reset
        u_weights.g_column*.row_address*      address
        u_weights.g_column*.wdata*            write_data
        u_weights.g_bank*.bank_ce*            enable
        u_weights.g_bank*.bank_we*            enable
        u_weights.g_column*.op                column
        u_weights.g_column*.next_op           column
        u_weights.g_column*.slot*             column
        u_weights.g_column*.next_slot*        column
        u_weights.g_column*.delta*            column
        u_weights.g_column*.next_delta*       column
        u_feed.g_tile*.weight*                feed_weight
        u_feed.*                              feed_control
        u_egress.*                            egress
        u_mask.*                              mask
        u_ingress.*                           ingress
        u_compact.*                           ingress
        u_issue.*                             ingress
      } {
        if {[string match $pattern $name]} {
          return $class
        }
      }
    }
  }
  return ""
}

proc load_class {kind object pin} {
  global pin_role memory_master tile_master
  switch $kind {
    memory {
      if {[string match u_mask.* [$object getName]]} {
        return mask
      }
      set role $pin_role([$memory_master getName],$pin)
      if {$role in {address write_data enable clock}} {
        return $role
      }
    }
    tile {
      set role $pin_role([$tile_master getName],$pin)
      if {$role ne "drain"} {
        return $role
      }
    }
    gate {
      set roles {ENA gate_enable SE scan CLK clock}
      if {[dict exists $roles $pin]} {
        return [dict get $roles $pin]
      }
    }
    register {
      if {$pin in {SI SE}} {
        return scan
      }
      if {$pin eq "CLK"} {
        return clock
      }
    }
    port {
      set name [$object getName]
      foreach {pattern class} {scan_* scan gout_* egress mask_* mask gin_* ingress} {
        if {[string match $pattern $name]} {
          return $class
        }
      }
    }
  }
  return ""
}

# class of a net
proc net_class {net} {
  lassign [sources $net] depth tokens
  set votes [dict create]
  set top_count 0
  dict for {token count} $tokens {
    lassign $token kind name pin
    dict incr votes [source_class $kind $name $pin] $count
    if {$count > $top_count} {
      set top_count $count
      set top_token $token
    }
  }
  set source ""
  set most 0
  dict for {class count} $votes {
    if {$count > $most} {
      set most $count
      set source $class
    }
  }
  lassign $top_token kind name pin
  set source_name [expr {$pin eq "" ? $name : "$name/$pin"}]

  if {$source in {clock reset scan}} {
    return [list $source $source_name]
  }
  set load_classes {}
  foreach load [real_loads $net] {
    lappend load_classes [load_class {*}[lrange $load 0 2]]
  }
  if {[llength $load_classes] && [lsort -unique $load_classes] eq "scan"} {
    return [list scan $source_name]
  }
  foreach class {address write_data enable mask feed_weight feed_control gate_enable reset clock} {
    if {$class in $load_classes} {
      return [list $class $source_name]
    }
  }
  if {$source ne ""} {
    return [list $source $source_name]
  }
  foreach class {egress ingress} {
    if {$class in $load_classes} {
      return [list $class $source_name]
    }
  }
  return [list other $source_name]
}

# tracks inside the core
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "cut_traffic: no layer $name in the technology"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "cut_traffic: no track grid on $name"
  }
  set direction($name) [$layer getDirection]
  if {$direction($name) eq "HORIZONTAL"} {
    set tracks($name) [lmap y [$grid getGridY] {
      if {$y < $core_bottom || $y > $core_top} continue
      set y
    }]
  } elseif {$direction($name) eq "VERTICAL"} {
    set tracks($name) [lmap x [$grid getGridX] {
      if {$x < $core_left || $x > $core_right} continue
      set x
    }]
  } else {
    error "cut_traffic: layer $name has no preferred direction"
  }
  if {[llength $tracks($name)] == 0} {
    error "cut_traffic: no tracks of $name inside the core"
  }
  set keepout($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set block_shapes($name) {}
  set power_shapes($name) {}
}

# block and memory shapes
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layer_names} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    lappend block_shapes([$layer getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $layer_names} {
    lappend block_shapes([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# power grid
set power_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set name [[$wire getTechLayer] getName]
      if {$name in $layer_names} {
        lappend power_shapes($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        incr power_wires
      }
    }
  }
}
if {$power_wires == 0} {
  puts "cut_traffic: warning: no power grid wires on $layer_names"
}

# x extent of signal nets
set signal_nets {}
set guided_nets 0
set pin_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    set low [set high {}]
    foreach guide $guides {
      set box [$guide getBox]
      if {$low eq {} || [$box xMin] < $low} {
        set low [$box xMin]
      }
      if {$high eq {} || [$box xMax] > $high} {
        set high [$box xMax]
      }
    }
    incr guided_nets
  } else {
    set xs {}
    foreach iterm [$net getITerms] {
      lappend xs [iterm_x $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend xs [bterm_x $bterm]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    incr pin_nets
  }
  lappend signal_nets [list $net $low $high]
}
if {[llength $signal_nets] == 0} {
  error "cut_traffic: no signal nets with pins in $::env(ODB)"
}
if {$guided_nets == 0} {
  set crossing_basis "pins' extent: the database holds no global-route guides, fell back to pins for all [llength $signal_nets] signal nets"
  puts "cut_traffic: warning: no global-route guides in $::env(ODB), crossing from the pins' extent"
} else {
  set crossing_basis "global-route guides for $guided_nets signal nets, pins' extent for $pin_nets without guides"
}

# router capacity
set gcells [$block getGCellGrid]
set router_view 0
if {$gcells ne "NULL"} {
  set probe_layer [$tech findLayer [lindex $layer_names 0]]
  foreach y [lrange [$gcells getGridY] 0 end-1] {
    if {[$gcells getCapacity $probe_layer [$gcells getXIdx $core_left] [$gcells getYIdx $y]] > 0} {
      set router_view 1
      break
    }
  }
}
set router_note [expr {$router_view ? "router capacity and usage of the gcell column at the cut, from the database" :
  "the database holds no router capacity or usage for its gcells"}]

# cuts
set sweep [lmap entry $signal_nets {
  lassign $entry net low high
  if {$low >= $high} continue
  set entry
}]
set starts [lsort -integer [lmap entry $sweep {lindex $entry 1}]]
set ends [lsort -integer [lmap entry $sweep {lindex $entry 2}]]

proc crossing_count {x} {
  global starts ends
  set before [lsearch -sorted -integer -bisect $starts [expr {$x - 1}]]
  set ended [lsearch -sorted -integer -bisect $ends $x]
  expr {$before - $ended}
}

set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                [lmap inst [$block getInsts] {
                  if {[$inst getMaster] ne $tile_master} continue
                  set inst
                }]] {
  set box [$inst getBBox]
  if {[llength $columns] && [$box xMin] < [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], [$box xMax])}]
    lset columns end 2 [concat [lindex $columns end 2] [$inst getName]]
  } else {
    lappend columns [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

set cuts {}
set profile {}
if {[info exists ::env(CUTS)] && [string trim $::env(CUTS)] ne ""} {
  foreach value $::env(CUTS) {
    if {![string is double -strict $value]} {
      error "cut_traffic: cut '$value' is not a number of um"
    }
    set x [expr {round($value * $dbu)}]
    if {$x <= $core_left || $x >= $core_right} {
      error "cut_traffic: cut x=$value um lies outside the core"
    }
    lappend cuts [list $x "given"]
  }
} else {
  set step [expr {2 * $dbu}]
  set x [expr {($core_left / $step + 1) * $step}]
  set worst {}
  while {$x < $core_right} {
    set count [crossing_count $x]
    lappend profile $x $count
    if {$worst eq {} || $count > [lindex $worst 1]} {
      set worst [list $x $count]
    }
    incr x $step
  }
  lappend cuts [list [lindex $worst 0] "worst of the scan every 2 um"]
  for {set i 1} {$i < [llength $columns]} {incr i} {
    lassign [lindex $columns [expr {$i - 1}]] west_left west_right west_tiles
    lassign [lindex $columns $i] east_left east_right east_tiles
    set x [expr {($west_right + $east_left) / 2}]
    lappend cuts [list $x "tile column boundary [join $west_tiles /] | [join $east_tiles /]"]
  }
}

# tracks under shapes at x
proc blocked_tracks {name shapes x} {
  global tracks keepout
  set intervals {}
  foreach shape $shapes {
    lassign $shape left bottom right top
    if {$left <= $x && $x <= $right} {
      lappend intervals [list [expr {$bottom - $keepout($name)}] [expr {$top + $keepout($name)}]]
    }
  }
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    if {[llength $merged] && [lindex $interval 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
    } else {
      lappend merged $interval
    }
  }
  set flags {}
  set i 0
  set count [llength $merged]
  foreach y $tracks($name) {
    while {$i < $count && [lindex $merged $i 1] <= $y} {
      incr i
    }
    lappend flags [expr {$i < $count && [lindex $merged $i 0] < $y}]
  }
  return $flags
}

proc report_cut {x label} {
  global lines signal_nets classes tech tracks direction block_shapes power_shapes layer_names
  global gcells router_view core_left core_right core_bottom core_top far_distance dbu guided_nets

  # nets over the cut, by class
  set crossing {}
  foreach entry $signal_nets {
    lassign $entry net low high
    if {$low < $x && $x < $high} {
      lappend crossing $net
    }
  }
  foreach {class title} $classes {
    foreach column {nets east west both same far} {
      set tally($class,$column) 0
    }
  }
  set others [dict create]
  foreach net $crossing {
    lassign [net_class $net] class source_name
    incr tally($class,nets)
    if {$class eq "other"} {
      dict incr others $source_name
    }
    set driver_x [lindex [real_driver $net] 3]
    set west 0
    set east 0
    foreach load [real_loads $net] {
      if {[lindex $load 3] <= $x} {
        incr west
      } else {
        incr east
      }
    }
    set driver_west [expr {$driver_x <= $x}]
    if {$west && $east} {
      incr tally($class,both)
    } elseif {($driver_west && $east) || (!$driver_west && $west)} {
      incr tally($class,[expr {$driver_west ? "east" : "west"}])
      if {abs($driver_x - $x) > $far_distance} {
        incr tally($class,far)
      }
    } else {
      incr tally($class,same)
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x && $x < [$box xMax]} {
        set guided([[$guide getLayer] getName],$net) 1
      }
    }
  }

  lappend lines "cut x=[um $x] um, $label"
  lappend lines ""
  lappend lines "nets crossing, by bus"
  lappend lines [format "%-30s %6s %8s %8s %6s %6s %9s" class nets "w->e" "e->w" both same "far>30um"]
  set total 0
  foreach {class title} $classes {
    lappend lines [format "%-30s %6d %8d %8d %6d %6d %9d" $title $tally($class,nets) $tally($class,east) \
                    $tally($class,west) $tally($class,both) $tally($class,same) $tally($class,far)]
    incr total $tally($class,nets)
  }
  lappend lines [format "%-30s %6d" total $total]
  lappend lines ""
  lappend lines "other, top sources"
  set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {name count} $others {list $name $count}]]]
  foreach pair [lrange $ranked 0 9] {
    lappend lines [format "  %6d  %s" [lindex $pair 1] [lindex $pair 0]]
  }
  if {[dict size $others] == 0} {
    lappend lines "  none"
  }

  # tracks
  lappend lines ""
  lappend lines "tracks at the cut, y [um $core_bottom]..[um $core_top] um"
  lappend lines [format "%-5s %-4s %8s %7s %7s %7s %7s %7s %9s %9s %7s" layer dir pitch_um total blocks power free guided \
                  router_cap router_use over]
  set free_counts {}
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$direction($name) eq "VERTICAL"} {
      set per_um [expr {[llength $tracks($name)] * double($dbu) / ($core_right - $core_left)}]
      lappend lines [format "%-5s %-4s %8s %s" $name V [um [$layer getPitch]] [format "%.2f tracks per um" $per_um]]
      continue
    }
    set by_blocks [blocked_tracks $name $block_shapes($name) $x]
    set by_power [blocked_tracks $name $power_shapes($name) $x]
    set blocked 0
    set powered 0
    foreach flag_block $by_blocks flag_power $by_power {
      if {$flag_block} {
        incr blocked
      } elseif {$flag_power} {
        incr powered
      }
    }
    set all [llength $tracks($name)]
    set free [expr {$all - $blocked - $powered}]
    lappend free_counts $name $free
    set guided_count [expr {$guided_nets ? [llength [array names guided $name,*]] : "-"}]
    set capacity -
    set usage -
    set over -
    if {$router_view} {
      set column [$gcells getXIdx $x]
      set capacity 0
      set usage 0
      set over 0
      for {set row [$gcells getYIdx $core_bottom]} {$row <= [$gcells getYIdx [expr {$core_top - 1}]]} {incr row} {
        set cap [$gcells getCapacity $layer $column $row]
        set use [$gcells getUsage $layer $column $row]
        set capacity [expr {$capacity + $cap}]
        set usage [expr {$usage + $use}]
        if {$use > $cap} {
          incr over
        }
      }
      set capacity [format %.0f $capacity]
      set usage [format %.0f $usage]
    }
    lappend lines [format "%-5s %-4s %8s %7d %7d %7d %7d %7s %9s %9s %7s" $name H [um [$layer getPitch]] $all $blocked \
                    $powered $free $guided_count $capacity $usage $over]
  }
  set summary "cut x=[um $x] um: $total nets, free horizontal tracks"
  foreach {name free} $free_counts {
    append summary " $name $free"
  }
  if {!$guided_nets} {
    append summary " (crossing from pins, no guides)"
  }
  lappend lines ""
  lappend lines $summary
  lappend lines ""
  lappend lines ""
  return $summary
}

# report
set lines {}
lappend lines "signal nets over north-south cuts of [$block getName]"
lappend lines "database $::env(ODB)"
lappend lines "crossing from $crossing_basis"
lappend lines "core x [um $core_left]..[um $core_right] um, y [um $core_bottom]..[um $core_top] um"
lappend lines "tile columns: [join [lmap column $columns {format %s..%s [um [lindex $column 0]] [um [lindex $column 1]]}] {, }]"
lappend lines "sides from each net's driver and loads, traced through buffers and inverters: w->e driver west and\
              all loads east, e->w the reverse, both: loads on both sides, same: all on one side; far>30um: the driver\
              lies over 30 um from the cut, opposite all its loads"
lappend lines "blocks: obstructions and pins of blocks and memories; power: special wires not under blocks;\
              a track is taken within half a width plus a spacing of a shape that spans x"
lappend lines "guided: nets whose guides on the layer span x; $router_note"
lappend lines ""
lappend lines ""
set summaries {}
foreach cut $cuts {
  lappend summaries [report_cut {*}$cut]
}
if {[llength $profile]} {
  lappend lines "crossing nets every 2 um"
  set line ""
  set i 0
  foreach {x count} $profile {
    append line [format "  %8s %5d" [um $x] $count]
    if {[incr i] % 6 == 0} {
      lappend lines $line
      set line ""
    }
  }
  if {$line ne ""} {
    lappend lines $line
  }
  lappend lines ""
}
lappend lines "summary"
foreach summary $summaries {
  lappend lines $summary
}
file mkdir [file dirname $::env(OUT)]
set report [open $::env(OUT) w]
puts $report [join $lines \n]
close $report
foreach summary $summaries {
  puts $summary
}
puts "cut_traffic: report in $::env(OUT)"
