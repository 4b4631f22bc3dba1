set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set top_dir $::env(TOP_DIR)
set tile_views $::env(TILE_VIEWS)
set tile_sdc $::env(TILE_SDC)
set report_path $::env(OUT)
source flow/bdc_top/setup.tcl

# port delays of the tile's constraints, read in an interpreter of their own, in which every
# command that sets no port delay is accepted and left alone
proc tile_port_delays {path} {
  set parser [interp create -safe]
  set ::port_delays {}
  set ::tile_clock {}
  foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_case_analysis source} {
    interp alias $parser $command {} tile_ignore
  }
  interp alias $parser create_clock {} tile_clock
  interp alias $parser set_clock_uncertainty {} tile_uncertainty
  interp alias $parser get_ports {} tile_ports
  interp alias $parser get_clocks {} tile_ports
  interp alias $parser all_inputs {} tile_ports <input>
  interp alias $parser all_outputs {} tile_ports <output>
  interp alias $parser delete_from_list {} tile_delete
  interp alias $parser at_mean_arrival {} tile_reference
  interp alias $parser set_input_delay {} tile_delay input
  interp alias $parser set_output_delay {} tile_delay output
  set file [open $path]
  set text [read $file]
  close $file
  interp eval $parser $text
  interp delete $parser
  return $::port_delays
}

proc tile_ignore {args} {}

proc tile_clock {args} {
  set ::tile_clock [dict create period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]]
}

proc tile_uncertainty {side value clock} {
  dict set ::tile_clock [string trimleft $side -] $value
}

proc tile_ports {args} {
  return [list include [concat {*}$args] exclude {}]
}

proc tile_delete {from taken} {
  dict lappend from exclude {*}[dict get $taken include]
  return $from
}

proc tile_reference {clock} {
  return [list -clock $clock]
}

proc tile_delay {direction args} {
  set side [expr {"-min" in $args ? "min" : "max"}]
  lappend ::port_delays [list $direction $side [lindex $args end-1] [lindex $args end]]
}

# the last delay of the constraints that names a port, as the timer takes it
proc port_delay {name direction side} {
  set found ""
  foreach entry $::port_delays {
    lassign $entry entry_direction entry_side value ports
    if {$entry_direction ne $direction || $entry_side ne $side} continue
    set named 0
    foreach pattern [dict get $ports include] {
      if {$pattern eq "<$direction>" || [string match $pattern $name]} {
        set named 1
      }
    }
    foreach pattern [dict get $ports exclude] {
      if {[string match $pattern $name]} {
        set named 0
      }
    }
    if {$named} {
      set found $value
    }
  }
  if {$found eq ""} {
    error "tile budgets: no $side $direction delay for $name in $::tile_sdc"
  }
  return $found
}

tile_port_delays $tile_sdc
foreach key {period setup hold} {
  if {![dict exists $::tile_clock $key]} {
    error "tile budgets: no clock $key in $tile_sdc"
  }
}

# cells, memories and the tile's view of this corner alone
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
read_lef $tile_views/bdc_tile.lef
set kit_corner [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
  }
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_liberty $tile_views/bdc_tile_$corner.lib
read_db $top_dir/final.odb

# wires before constraints, so that the top's port budgets count from the register the sign-off picks
source $kit/setRC.tcl
set spef $top_dir/final_$corner.spef
if {![file exists $spef]} {
  set spef $top_dir/final.spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/bdc_top.$mode.sdc
set_propagated_clock [all_clocks]

set pins [::clock_arrival::sinks clk]
if {[dict size $pins] != 1} {
  error "tile budgets: expected the register arrivals of one corner, got [dict size $pins]"
}
set mean [::clock_arrival::mean [lindex $pins 1]]

# latest or earliest arrival of a pin from the rising clock, in ps
proc pin_arrival {pin side} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found ""
  foreach {all early late} [regexp -all -inline {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    set value [expr {$side eq "max" ? $late : $early}]
    if {$found eq "" || ($side eq "max" && $value > $found) || ($side eq "min" && $value < $found)} {
      set found $value
    }
  }
  if {$found eq ""} {
    error "tile budgets: no arrival at [get_full_name $pin]"
  }
  return $found
}

# Each budget is the top's share of the period at the pin, as the tile's port delay gives it:
# the arrival of an input after the mean clock arrival, and for an output the time from the
# pin to the capture, within the period and its uncertainty. The top's own share at setup
# must stay within the budget, and at hold must be at least the least budget.
set side [expr {$corner eq "ff" ? "min" : "max"}]
set period [dict get $::tile_clock period]
set setup_uncertainty [dict get $::tile_clock setup]
set hold_uncertainty [dict get $::tile_clock hold]
set rows {}
for {set tile 0} {$tile < 8} {incr tile} {
  foreach pin [get_pins u_tile_$tile/*] {
    set name [get_property [get_property $pin liberty_port] name]
    set direction [get_property $pin direction]
    if {$name eq "clk" || $direction ni {input output}} continue
    set budget [port_delay $name $direction $side]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      # held by the mode's case analysis, as scan_en and rst_n are in shift
      dict set rows [list $tile $name] [list $direction $budget "" constant]
      continue
    }
    if {$direction eq "input"} {
      set share [expr {[pin_arrival $pin $side] - $mean}]
    } else {
      set path [lindex [find_timing_paths -path_delay $side -through $pin -group_path_count 1] 0]
      if {$path eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
          # an output that the top leaves unconnected has no share
          set key [list $tile $name]
          dict set rows $key [list $direction $budget "" unconnected]
          continue
        }
        error "tile budgets: no $side path through [get_full_name $pin]"
      }
      if {$side eq "max"} {
        set needed [expr {[pin_arrival $pin max] + [$path slack] * 1e12 - $mean}]
        set share [expr {$period - $setup_uncertainty - $needed}]
      } else {
        set needed [expr {[pin_arrival $pin min] - [$path slack] * 1e12 - $mean}]
        set share [expr {$hold_uncertainty - $needed}]
      }
    }
    set headroom [expr {$side eq "max" ? $budget - $share : $share - $budget}]
    regsub {\[[0-9]+\]$} $name {*} group
    set key [list $tile $group]
    if {![dict exists $rows $key] || $headroom < [lindex [dict get $rows $key] 3]} {
      dict set rows $key [list $direction $budget $share $headroom]
    }
  }
}

# one row a tile port, the worst of its bits
set report [open $report_path w]
puts $report [format "tile port budgets, mode %s, corner %s (%s), top %s, tile constraints %s" $mode $corner $side \
  $top_dir $tile_sdc]
puts $report [format "mean clock arrival of the top's registers %.1f ps" $mean]
puts $report [format "%-8s %-14s %-4s %9s %9s %9s" tile port dir budget top headroom]
set over 0
set least ""
set checked 0
dict for {key row} $rows {
  lassign $key tile group
  lassign $row direction budget share headroom
  set direction [string range $direction 0 2]
  if {$share eq ""} {
    puts $report [format "%-8s %-14s %-4s %9.1f %9s %9s %s" u_tile_$tile $group $direction $budget - - $headroom]
    continue
  }
  incr checked
  set verdict [expr {$headroom < 0 ? "FAIL" : "pass"}]
  if {$headroom < 0} {
    incr over
  }
  if {$least eq "" || $headroom < [lindex $least 2]} {
    set least [list u_tile_$tile $group $headroom]
  }
  puts $report [format "%-8s %-14s %-4s %9.1f %9.1f %9.1f %s" u_tile_$tile $group $direction $budget $share $headroom $verdict]
}
if {$least eq ""} {
  error "tile budgets: no tile port was checked"
}
puts $report [format "least headroom %.1f ps at %s %s" [lindex $least 2] [lindex $least 0] [lindex $least 1]]
close $report
puts [format "tile budgets %s %s: %d of %d tile ports outside their budget, least headroom %.1f ps at %s %s" \
  $mode $corner $over $checked [lindex $least 2] [lindex $least 0] [lindex $least 1]]
exit [expr {$over > 0}]
