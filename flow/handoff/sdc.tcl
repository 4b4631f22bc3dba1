# The hand-off's constraints of one mode. The project's constraints find the register nearest the
# mean clock arrival with the sign-off command's at_mean_arrival, which the chip's tools do not
# have, so the hand-off's copy names that register's clock pin, as found on the routed block at
# SS and FF together. With CHECK set to the slacks that the first session printed, a session of
# its own reads the copy alone and fails unless it gives the same slacks.
set kit $::env(PLATFORM_DIR)
set mode $::env(MODE)
set top_dir $::env(TOP_ECO)
set tile_dir $::env(TILE_ECO)
set out $::env(OUT)
set work $::env(WORK)
source flow/bdc_top/setup.tcl
source flow/lib/corners.tcl

read_corner_views
foreach block $blocks {
  read_lef $tile_dir/views/$block.lef
  foreach corner $corners {
    read_liberty -corner $corner $tile_dir/views/${block}_$corner.lib
  }
}
read_db $top_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $top_dir/final_$corner.spef
}

proc slacks {} {
  global corners
  set figures {}
  foreach corner $corners {
    lappend figures [format %.2f [worst_slack -max -corner $corner]] [format %.2f [worst_slack -min -corner $corner]]
  }
  return $figures
}

set ::clock_tree_built 1
set copy_path $work/bdc_top.$mode.sdc
if {[info exists ::env(CHECK)]} {
  read_sdc $copy_path
  set_propagated_clock [all_clocks]
  set after [slacks]
  puts "sdc $mode: setup and hold at [join $corners { and }], hand-off copy alone: $after"
  if {$after ne $::env(CHECK)} {
    puts "FAIL sdc $mode: the copy gives other slacks than the project's constraints ($::env(CHECK))"
    exit 1
  }
  file copy -force $copy_path $out/bdc_top.$mode.sdc
  exit 0
}

set source_path constraints/bdc_top.$mode.sdc
read_sdc $source_path
set_propagated_clock [all_clocks]
set before [slacks]

set reference [at_mean_arrival clk]
set at [lsearch -exact $reference -reference_pin]
if {$at < 0} {
  puts "FAIL sdc $mode: at_mean_arrival named no register ($reference)"
  exit 1
}
set pin_name [get_full_name [lindex $reference [expr {$at + 1}]]]

# the project's constraints with the helper's two lines replaced
set source [open $source_path]
set lines [split [read $source] \n]
close $source
set replaced 0
set text {}
foreach line $lines {
  set trimmed [string trim $line]
  if {[string match "source *sdc.tcl" $trimmed]} {
    incr replaced
    continue
  }
  if {$trimmed eq {set outside [at_mean_arrival clk]}} {
    incr replaced
    lappend text "# budgets count from the clock pin of the register nearest the mean clock arrival at the"
    lappend text "# block's registers, at SS and FF, on the routed block"
    lappend text [format {set outside [list -clock clk -reference_pin [get_pins {%s}]]} $pin_name]
    continue
  }
  lappend text $line
}
if {$replaced != 2} {
  puts "FAIL sdc $mode: $replaced of the 2 lines of the helper found in $source_path"
  exit 1
}
set text [join $text \n]
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp "(^|\\n)\[^#\\n\]*\\m$word\\M" $text]} {
    puts "FAIL sdc $mode: the copy still calls $word"
    exit 1
  }
}
set copy [open $copy_path w]
puts -nonewline $copy $text
close $copy
puts "sdc $mode: reference pin $pin_name"
puts "sdc $mode: setup and hold at [join $corners { and }], project's constraints: $before"
puts "slacks $before"
