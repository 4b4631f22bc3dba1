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
# Tiles stand in two rows of four and set the die's width, and the 1.5:1 rule sets its
# height. The memories stand in two rows of mirrored pairs along the north edge, and the
# top's cells fill the band above the tiles and the rooms between the memory groups. The
# top routes east to west on M6 over the tiles, which stop at M5.
set pair_width [expr {2 * $ram_width + $pin_channel}]
set single_width [expr {$ram_width + $pin_channel}]

# tile columns on a 0.192 um grid
set tile_pitch [snap [expr {$tile_width + $tile_channel}] 0.192]
set array_width [expr {3 * $tile_pitch + $tile_width}]
set die_width [expr {$array_width + 2 * $core_margin}]
set core_rows [expr {int(ceil(($die_width / $aspect - 2 * $core_margin) / $row_height - 1e-6))}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
set die_width [expr {$aspect * $die_height}]
set north_y [expr {$core_margin + ceil(($tile_height + $tile_row_channel) / $row_height - 1e-6) * $row_height}]
set array_top [expr {$north_y + $tile_height}]
set strip_bottom [expr {$die_height - $core_margin - 2 * $ram_height - $macro_row_gap}]
set band [expr {$strip_bottom - $array_top - 2 * $macro_halo}]
if {$band < $band_min} {
  error [format "floorplan: the band is %.1f um tall, %.1f wanted" $band $band_min]
}
puts [format "outline: die %.2f x %.2f um (%.0f um2), tile array %.1f x %.1f um, band %.1f um, %.1f um2 of the top's own scan-mapped cells" \
  $die_width $die_height [expr {$die_width * $die_height}] $array_width [expr {$array_top - $core_margin}] $band $top_area]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# tile array
# Flush with the east and south core edges: the front end takes the room that is left at
# the west end, beside the router pins. Tiles stay unmirrored, so that every tile has its
# pins on its north edge, towards the band (south tiles are reached over the north ones).
set array_x [snap [expr {$die_width - $core_margin - $array_width}] 0.192]
set tile_x [dict create]
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set x [expr {$array_x + $column * $tile_pitch}]
  set y [expr {$index < 4 ? $north_y : $core_margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  dict set tile_x $column $x
}

# memory rows
# Bank m holds neurons 4m to 4m+3. The north tiles' banks (m < LANES) form the upper row and
# the south tiles' banks the lower one, in pairs that face their pins across a channel (the
# west macro mirrored), and a lone last bank keeps its pins on the west side.
set rows {}
foreach first [list 0 $lanes] masks {{0 1} {2 3}} {
  set row [list [list [lmap bank $masks {dict get $mask_banks $bank}]]]
  for {set bank 0} {$bank < $lanes} {incr bank 2} {
    set banks [expr {$bank + 1 < $lanes ? [list [expr {$first + $bank}] [expr {$first + $bank + 1}]] : [expr {$first + $bank}]}]
    lappend row [list [lmap index $banks {dict get $weight_banks $index}]]
  }
  lappend rows $row
}

# The two mask banks of a row stand either side of the front end's room, with their pins
# facing into it, and the west one is flush with the west edge. The weight banks stand
# together at the east end, west to east in bank order, so that the room takes all the
# width that they leave.
proc is_mask {insts} {
  string match u_mask.* [[lindex $insts 0] getName]
}

proc group_width {insts} {
  global pair_width single_width
  expr {[llength $insts] == 2 ? $pair_width : $single_width}
}

set core_west $core_margin
set core_east [expr {$die_width - $core_margin}]
# the rows' top stays inside the core on the 0.048 um macro grid
set row_y [snap [expr {$die_height - $core_margin - $ram_height}] 0.048]
foreach row $rows {
  set lefts {}
  set x $core_east
  for {set i [expr {[llength $row] - 1}]} {$i > 0} {incr i -1} {
    set x [expr {$x - [group_width [lindex $row $i 0]]}]
    set lefts [linsert $lefts 0 $x]
    set x [expr {$x - 2 * $macro_halo}]
  }
  set lefts [linsert $lefts 0 $core_west]
  set mask_width [expr {$x - $core_west}]
  set front_end_room [expr {$mask_width - 2 * $single_width}]
  if {$front_end_room < $front_end_min} {
    error [format "floorplan: the front end's room is %.1f um wide, %.1f wanted" $front_end_room $front_end_min]
  }
  puts [format "macro row: front end room %.1f um between the mask banks" $front_end_room]

  foreach item $row left $lefts {
    set insts [lindex $item 0]
    if {[is_mask $insts]} {
      place_macro -macro_name [[lindex $insts 0] getName] -location [list [snap $left 0.048] $row_y] -orientation MY
      place_macro -macro_name [[lindex $insts 1] getName] -location [list [snap [expr {$left + $mask_width - $ram_width}] 0.048] $row_y] -orientation R0
    } elseif {[llength $insts] == 2} {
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

# keep-outs: blockages in the channels between tiles of a row, whose short rows get no tap.
# The rooms between memory groups keep their rows.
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
  if {$sites > 0} {
    odb::dbRow_create $block ${name}_1 $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$row_site getWidth]
  }
}

set band_bottom [expr {$array_top + $macro_halo}]
set band_top [expr {$macro_bottom - $macro_halo}]
puts [format "band: %.2f to %.2f um, %.1f um tall over %.1f um" $band_bottom $band_top \
  [expr {$band_top - $band_bottom}] [expr {$core_east - $core_west}]]

# pins
# Router links and the reset enter at the west edge within the band, below the front end's
# room, since the west mask bank takes the edge above it, the mask link at the north edge
# above the room between the mask banks, the clock at the middle of the north edge.
# Scan pins of each tile column are on the south edge below it.
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set_io_pin_constraint -pin_names [port_names {gin_valid gin_data* gin_ready}] -group
set_io_pin_constraint -pin_names [port_names {gout_valid gout_data* gout_ready}] -group
set_io_pin_constraint -pin_names [port_names {gin_* gout_* rst_n}] -region left:[expr {$band_bottom + 2}]-$band_top

set mask_x1 [expr {$core_west + $single_width}]
set mask_x2 [expr {$mask_x1 + $front_end_room}]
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
# The enable reaches every tile and flop of the top, and most of the flops stand in the front
# end's room, so it enters at the west edge at the band's foot, from which its tree runs up into
# the room and east along the band to the tiles' pins. From the east edge it reached the room
# through 17 buffers, and from the south edge it crossed the tile array unbuffered. The top's own
# chain pins are placed once the chains are stitched, near their ends.
place_pin -pin_name scan_en -layer M4 -location [list 0 [expr {$band_bottom + 0.5}]] -force_to_die_boundary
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

# The tiles' supply pins are their M5 straps, which M6 straps of the top join to its M7. The
# core's M5 and M6 straps stay out of the channel between the tile rows: along the south
# tiles' pin edge they left the router no room into the pins. Over the tiles M6 carries the
# top's east to west wires, so its straps there take every other pitch of the core's.
define_pdn_grid -name tiles -macro -cells bdc_tile -halo [list 0 [expr {$north_y - $core_margin - $tile_height}] 0 0]
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 10.752 -offset 0.392
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name memories -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen
