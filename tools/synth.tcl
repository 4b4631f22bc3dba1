set level $::env(LEVEL)
set out $::env(OUT)
set kit $::env(PLATFORM_DIR)
file mkdir $out/reports

# standard cells at the slow corner, three thresholds
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# hardened blocks by their slow view once it exists, then the memories
foreach block $::env(BLOCKS) {
  set view build/$block/views/${block}_ss.lib
  if {[file exists $view]} {
    read_liberty $view
  }
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# flops map to DFFHQN only, which the layout swaps for its scan twin SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*}

# registers pair one to one with the RTL, for the scan swap and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

read_rtl -top $level {*}$::env(RTL)
foreach block $::env(BLOCKS) {
  read_rtl -blackbox $block
}
read_sdc -read_dir /opt/signoff $::env(SDC)

file delete -force $out/synth_stages
synthesize -stages $out/synth_stages

write_netlist $out/synth.v

# reports
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt

# threshold mix
set count [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr count $vt
    incr total
  }
}
set report [open $out/reports/synth_vt.txt w]
puts $report "threshold cells share"
dict for {vt cells} $count {
  puts $report [format "%-9s %5d %5.1f%%" $vt $cells [expr {100.0 * $cells / max(1, $total)}]]
}
close $report
