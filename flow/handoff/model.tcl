set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set top_dir $::env(TOP_ECO)
set tile_dir $::env(TILE_ECO)
set out $::env(OUT)
set work $::env(WORK)
source flow/bdc_top/setup.tcl

# technology, cells, memories and the tile's abstract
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

# Liberty of this corner alone, the tile's own view included, so that no arc of the model
# takes another corner's delay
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
  read_liberty $tile_dir/views/${block}_$corner.lib
}
read_db $top_dir/final.odb

# The model would count the input driver into every arc and so hide hold at the chip,
# so the constraints are read without their set_driving_cell lines.
set source [open constraints/bdc_top.func.sdc]
set text [read $source]
close $source
set copy [open $work/bdc_top_model_$corner.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $copy $line
  }
}
close $copy
read_spef $top_dir/final_$corner.spef

# port budgets count from the registers' mean arrival on these wires, as at sign-off
set ::clock_tree_built 1
read_sdc $work/bdc_top_model_$corner.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
puts "model $corner: setup_wns_ps [format %.1f [worst_slack -max]] hold_wns_ps [format %.1f [worst_slack -min]]"
puts "model $corner: mean_register_arrival_ps [format %.1f [mean_clock_arrival clk]]"

set model $out/bdc_top_$corner.lib
write_timing_model -library_name bdc_top_$corner $model

# the clock pin's insertion arcs, which the chip's tree balances against
set source [open $model]
set text [read $source]
close $source
set clock_pin ""
set start [string first {pin("clk")} $text]
if {$start >= 0} {
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
}
set insertion_limit 640
set failures 0
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  puts "FAIL model $corner: times are not in ps"
  incr failures
}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set values {}
  set pattern [format {timing_type\s*:\s*%s\s*;([^\}]*\}[^\}]*\})} $kind]
  foreach {match body} [regexp -all -inline $pattern $clock_pin] {
    foreach {match row} [regexp -all -inline {values\("([^"]*)"\)} $body] {
      lappend values {*}[split $row ,]
    }
  }
  if {[llength $values] == 0} {
    puts "FAIL model $corner: clk carries no $kind"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "model %s: %s %.1f to %.1f ps over the clk slew range" $corner $kind $low $high]
  if {$high > $insertion_limit} {
    puts "FAIL model $corner: $kind over $insertion_limit ps"
    incr failures
  }
}
if {$failures > 0} {
  file delete $model
  exit 1
}
