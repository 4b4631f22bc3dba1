# scan twin of a plain flop: DFFHQNxN becomes SDFHxN of the same threshold
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Each flop is replaced by its scan twin under the same name. The masters differ in pins,
# so the instance is made anew and its nets joined again by pin name.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
      error "scan_swap: [$inst getName] is still a plain flop"
    }
  }
  puts "scan_swap: $swapped flops replaced by their scan twins"
}

# The RTL ties each scan output low: that tie cell and the buffers behind it go, and the port
# is joined to the end of its chain.
proc scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      set tie_net [$input getNet]
      if {[$input isInputSignal] && $tie_net ne "NULL"} {
        $input disconnect
        if {[llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
    }
    odb::dbInst_destroy $driver
  }
  $bterm disconnect
  odb::dbNet_destroy $old
  $bterm connect $net
}

# Chains by location: the flops are cut into vertical strips of equal count, one chain each,
# west to east. A chain runs down the west half of its strip and back up the east half, so it
# starts and ends at the north edge, where its ports are.
proc scan_stitch {chains limit} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set count [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $limit} {
    error "scan_stitch: $count flops need chains of $length, over the limit of $limit"
  }

  set flops [lsort -integer -index 0 $flops]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $strip $half end]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [concat $down $up] {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    scan_output "scan_out\[$chain\]" $net
    lappend report [list $chain [llength $strip]]
  }
  puts "scan_stitch: $count flops in $chains chains of up to $length"
  return $report
}
