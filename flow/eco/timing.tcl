set level $::env(LEVEL)
set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set record_path $::env(OUT)
source flow/$level/setup.tcl

# cells, memories and hardened blocks of this corner alone
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
set blocks [expr {[info exists blocks] ? $blocks : {}}]
foreach block $blocks {
  read_lef [format $::env(BLOCK_VIEWS) $block]/$block.lef
}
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
foreach block $blocks {
  read_liberty [format $::env(BLOCK_VIEWS) $block]/${block}_$corner.lib
}
read_db $::env(ODB)

# The wires come first: the constraints count the port budgets from the register nearest the
# mean clock arrival, which they find as they are read, and without the wires they took a late
# register (452.8 ps against a mean of 405.8 ps at SS on the top).
source $kit/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/$level.$mode.sdc
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [expr {($early + $late) / 2}]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]

set record [open $record_path w]
puts $record "level $level, mode $mode, corner $corner, $::env(ODB)"
puts $record [format "setup_wns_ps %.1f" $setup]
puts $record [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $record [format "hold_wns_ps %.1f" $hold]
puts $record [format "clock_mean_ps %.1f" $mean]
puts $record [format "clock_min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $record [format "clock_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
puts $record ""
with_output_to_variable text {report_checks -path_delay max -group_path_count 5 -digits 1}
puts $record $text
with_output_to_variable text {report_checks -path_delay min -group_path_count 5 -digits 1}
puts $record $text
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $record $text
close $record

set limits [regexp -all {VIOLATED} $text]
puts [format "timing %s %s: setup %.1f ps, hold %.1f ps, clock mean %.1f ps, %d limit violations" \
  $mode $corner $setup $hold $mean $limits]
exit [expr {$setup < 0 || $hold < 0 || $limits > 0}]
