set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# snap down to a grid in microns
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# tiles, mask banks and weight banks by instance name
set tiles [dict create]
set mask_banks [dict create]
set weight_banks [dict create]
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "bdc_tile"} {
    regexp {u_tile_(\d+)$} $name -> index
    dict set tiles $index $inst
  } elseif {[$master getName] eq "fakeram_256x64"} {
    if {[regexp {u_mask\.u_bank_(\d+)\.} $name -> index]} {
      dict set mask_banks $index $inst
    } elseif {[regexp {u_weights\.g_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
      dict set weight_banks $index $inst
    } else {
      error "floorplan: memory $name is neither a mask nor a weight bank"
    }
  } elseif {![$master isBlock]} {
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set top_area [expr {$top_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set lanes [expr {[dict size $weight_banks] / 2}]

set tile_master [$db findMaster bdc_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_master [$db findMaster fakeram_256x64]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [microns [$site getHeight]]

# outline
# Tiles stand in two rows of four. The macros stand in mirrored pairs along the north
# edge, either in one row or folded into two, and the logic band lies between them and
# the tiles. The die is as wide as the wider of macro rows and tile array and at least
# as tall as the stack, and the aspect rule sets the other side; the smaller die wins.
set pair_width [expr {2 * $ram_width + $pin_channel}]
set single_width [expr {$ram_width + $pin_channel}]
set array_width [expr {4 * $tile_width + 3 * $tile_channel}]
set array_height [expr {2 * $tile_height + $tile_channel}]
set macro_count [expr {[dict size $mask_banks] + [dict size $weight_banks]}]

set best {}
foreach {arrangement rows} {one 1 folded 2} {
  set per_row [expr {$macro_count / $rows}]
  set groups [expr {($per_row + 1) / 2}]
  set row_width [expr {($per_row / 2) * $pair_width + ($per_row % 2) * $single_width + ($groups - 1) * 2 * $macro_halo}]
  set width [expr {max($row_width, $array_width) + 2 * $core_margin}]
  set band [expr {$top_area / $utilization / ($width - 2 * $core_margin)}]
  set stack [expr {2 * $core_margin + $rows * $ram_height + $macro_halo + $band + $array_height}]
  set height [expr {max($stack, $width / $aspect)}]
  set height [expr {ceil($height / (8 * $row_height)) * 8 * $row_height}]
  set width [expr {$aspect * $height}]
  puts [format "outline %s row: %d macros a row %.1f um wide, tile array %.1f x %.1f um, band at least %.1f um, stack %.1f um, die %.2f x %.2f um (%.0f um2)" \
    $arrangement $per_row $row_width $array_width $array_height $band $stack $width $height [expr {$width * $height}]]
  if {$best eq "" || $width * $height < [lindex $best 1] * [lindex $best 2]} {
    set best [list $rows $width $height $arrangement]
  }
}
lassign $best macro_rows die_width die_height arrangement
puts [format "outline: %s row, die %.2f x %.2f um, %.1f um2 of the top's own scan-mapped cells" $arrangement $die_width $die_height $top_area]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# tile array
# Flush with the east and south core edges: the front end takes the room that is left at
# the west end, beside the router pins. Tiles stay unmirrored, so that every tile has its
# pins on its north edge, towards the band (south tiles are reached over the north ones).
set array_x [expr {$die_width - $core_margin - $array_width}]
set north_y [expr {$core_margin + ceil(($tile_height + $tile_channel) / $row_height) * $row_height}]
set tile_x [dict create]
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set x [snap [expr {$array_x + $column * ($tile_width + $tile_channel)}] 0.192]
  set y [expr {$index < 4 ? $north_y : $core_margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  dict set tile_x $column $x
}
set array_top [expr {$north_y + $tile_height}]

# weight banks
# Bank m holds neurons 4m to 4m+3, and tile t owns neurons LANES*t onwards, so a bank's
# place is the middle of its neurons over the tiles below; a bank that two tiles share
# falls between them. Banks of the south tiles (m >= LANES) lie under those of the north
# tiles in a folded row, so that both rows feed one tile column.
proc neuron_x {neuron} {
  global lanes tile_x tile_width
  set column [expr {($neuron / $lanes) % 4}]
  expr {[dict get $tile_x $column] + ($neuron % $lanes + 0.5) * $tile_width / $lanes}
}

proc bank_x {bank} {
  global lanes
  set bank [expr {$bank % $lanes}]
  set sum 0.0
  for {set i 0} {$i < 4} {incr i} {
    set sum [expr {$sum + [neuron_x [expr {4 * $bank + $i}]]}]
  }
  expr {$sum / 4}
}

# groups of each row, west to east: a pair faces its pins across the channel, the
# west macro mirrored; a lone macro keeps its pins on the west side
proc group {banks} {
  global weight_banks
  set insts [lmap bank $banks {dict get $weight_banks $bank}]
  set ideal [expr {([bank_x [lindex $banks 0]] + [bank_x [lindex $banks end]]) / 2}]
  list $insts $ideal
}

set rows {}
if {$macro_rows == 2} {
  foreach first [list 0 $lanes] masks {{0 1} {2 3}} {
    set row [list [list [lmap bank $masks {dict get $mask_banks $bank}] 0]]
    for {set bank 0} {$bank < $lanes} {incr bank 2} {
      set banks [expr {$bank + 1 < $lanes ? [list [expr {$first + $bank}] [expr {$first + $bank + 1}]] : [expr {$first + $bank}]}]
      lappend row [group $banks]
    }
    lappend rows $row
  }
} else {
  set row [list [list [lmap bank {0 1} {dict get $mask_banks $bank}] 0] [list [lmap bank {2 3} {dict get $mask_banks $bank}] 0]]
  for {set bank 0} {$bank < $lanes} {incr bank} {
    lappend row [group [list $bank [expr {$bank + $lanes}]]]
  }
  lappend rows $row
}

proc group_width {insts} {
  global pair_width single_width
  expr {[llength $insts] == 2 ? $pair_width : $single_width}
}

# Each group goes to its ideal place unless that overlaps the group to its west, and a row
# that runs past the east edge is pushed back west. The mask banks are flush with the
# west edge.
set core_west $core_margin
set core_east [expr {$die_width - $core_margin}]
set row_y [expr {$die_height - $core_margin - $ram_height}]
foreach row $rows {
  set lefts {}
  set east $core_west
  foreach item $row {
    lassign $item insts ideal
    set width [group_width $insts]
    set left [expr {max($ideal - $width / 2, $east + 2 * $macro_halo)}]
    if {$east == $core_west} {
      set left $core_west
    }
    lappend lefts $left
    set east [expr {$left + $width}]
  }
  set west $core_east
  for {set i [expr {[llength $row] - 1}]} {$i >= 0} {incr i -1} {
    set width [group_width [lindex $row $i 0]]
    set limit [expr {$west == $core_east ? $core_east - $width : $west - 2 * $macro_halo - $width}]
    if {[lindex $lefts $i] > $limit} {
      lset lefts $i $limit
    }
    set west [lindex $lefts $i]
  }
  if {$west < $core_west} {
    error "floorplan: macro row needs [format %.1f [expr {$core_west - $west}]] um more width"
  }

  foreach item $row left $lefts {
    set insts [lindex $item 0]
    set width [group_width $insts]
    if {[llength $insts] == 2} {
      place_macro -macro_name [[lindex $insts 0] getName] -location [list [snap $left 0.048] $row_y] -orientation MY
      place_macro -macro_name [[lindex $insts 1] getName] -location [list [snap [expr {$left + $ram_width + $pin_channel}] 0.048] $row_y] -orientation R0
    } else {
      place_macro -macro_name [[lindex $insts 0] getName] -location [list [snap [expr {$left + $pin_channel}] 0.048] $row_y] -orientation R0
    }
    foreach inst $insts {
      $inst setPlacementStatus FIRM
    }
  }
  set row_y [expr {$row_y - $ram_height - $macro_row_gap}]
}
set macro_bottom [expr {$row_y + $ram_height + $macro_row_gap}]

# keep-outs: no rows in the macro strip and its halo, so that the top's cells stay in the
# band (the gaps between groups would draw the mask logic away from it), and blockages in
# the channels between tiles of a row, whose short rows get no tap
set strip_bottom [expr {round(($macro_bottom - $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_bottom} {
    odb::dbRow_destroy $row
  }
}
foreach y [list $core_margin $north_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {[dict get $tile_x $column] + $tile_width}]
    set x2 [dict get $tile_x [expr {$column + 1}]]
    create_blockage -region [list $x1 $y $x2 [expr {$y + $tile_height}]]
  }
}

# The channel between the tile rows carries the wires into the south tiles' pins, which
# come over the north tiles on M7 alone. Cells placed there took its horizontal layers, and
# global routing overflowed along it, so its rows end west of the tile array.
set channel_bottom [expr {round(($core_margin + $tile_height) * $dbu)}]
set channel_top [expr {round($north_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
    continue
  }
  set row_site [$row getSite]
  set sites [expr {int(($array_x - $macro_halo - $core_margin) * $dbu / [$row_site getWidth])}]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_1 $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$row_site getWidth]
}

set band_bottom [expr {$array_top + $macro_halo}]
set band_top [expr {$macro_bottom - $macro_halo}]
puts [format "band: %.2f to %.2f um, %.1f um tall over %.1f um" $band_bottom $band_top \
  [expr {$band_top - $band_bottom}] [expr {$core_east - $core_west}]]

# pins
# Router links and the reset enter at the west edge beside the front end, the mask link
# at the north edge above the mask banks, the clock at the middle of the north edge.
# Scan pins of each tile column are on the south edge below it.
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set_io_pin_constraint -pin_names [port_names {gin_valid gin_data* gin_ready}] -group
set_io_pin_constraint -pin_names [port_names {gout_valid gout_data* gout_ready}] -group
set_io_pin_constraint -pin_names [port_names {gin_* gout_* rst_n}] -region left:$band_bottom-$band_top

set mask_x1 $core_west
set mask_x2 [expr {$core_west + $pair_width}]
set_io_pin_constraint -pin_names [port_names {mask_*}] -region top:$mask_x1-$mask_x2

place_pin -pin_name clk -layer M7 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set tile_chains [llength [lsearch -all -glob [lmap term [$tile_master getMTerms] {$term getName}] {scan_in*}]]
dict for {column x} $tile_x {
  set names {}
  foreach index [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set bit [expr {$top_chains + $index * $tile_chains + $chain}]
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set_io_pin_constraint -pin_names $names -region bottom:$x-[expr {$x + $tile_width}]
}
# The enable reaches every tile and flop of the top, so it enters at the middle of the south
# edge, which is nearest to the farthest of them. The top's own chain pins are placed once
# the chains are stitched, near their ends.
place_pin -pin_name scan_en -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set names {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $names -region right:$band_bottom-$band_top

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2

# taps, with rows cut around every block and dropped where too short for a tap
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# power
# Rails on M1 and M2 and straps on M5 and M6 feed the band, M7 runs over the whole die and
# joins the tiles' M6 pins, and M8 and M9 are the core's grid, with the supply pins on M9.
# Each memory gets its own M5 straps over its M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.312
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 0.392
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.752 -offset 1.0
# M8 carries no signals, so its straps alternate at the least spacing that the deck allows
# beside wide metal. At a 20 um pitch every VSS feed point on M9 sat 2.4 um off the nearest
# VSS strap and drove its current along M9, and VSS dropped 4.5%. At 5.2 um each net has
# four times the straps, none more than 2.4 um from a feed point of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the spacing rule, V8 cuts break the wire check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core's M5 and M6 straps stay out of the channel between the tile rows: along the
# south tiles' pin edge they left the router no room into the pins.
define_pdn_grid -name tiles -macro -cells bdc_tile -halo [list 0 [expr {$north_y - $core_margin - $tile_height}] 0 0]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name memories -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen
