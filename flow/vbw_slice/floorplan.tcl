# vbw_slice floorplan

set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
proc microns {value} {
  expr {double($value) / $::dbu}
}
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Synthesized area
set cell_area 0.0
set macros {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set master [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Outline
# The core is 1.6 times as tall as wide and was sized at RTL freeze to hold that netlist's cells
# and the macros at 63%. The die-area goal holds that outline, so later netlists keep it and only
# the starting utilization, checked within one point of 63%, moves. The height is a whole number
# of row pairs, so both edges end on a VSS rail, and a margin of two rows keeps the rails inside
# the die.
set site_width 0.054
set row_pair 0.540
set width [expr {2945 * $site_width}]
set height [expr {472 * $row_pair}]
set margin 0.54
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M5 tracks
# The cluster mirrors the east column, and a mirrored copy keeps its M3 and M5 pins on the top's tracks
# only if the two layers' offsets agree modulo 6 nm, so M5 takes the M3 offset here and at the top.
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

puts $report [format "outline %.3f x %.3f um, core %.0f um2" $width $height [expr {$width * $height}]]
puts $report [format "synthesized cells %.0f um2, %d macros %.0f um2, utilization %.1f%%" \
  $cell_area [llength $macros] $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Macro row budget
# From west to east: refinement macros as pairs facing across pin channels, the corridor,
# summary macros facing across one channel, then the port logic.
set channel 6.0
set halo_x 1.0
set halo_y 1.08
set row_macros 6
set corridor_west [expr {$margin + 4 * $macro_width + 2 * $channel}]

# Export corridor
# Both export buses run north to south between the macro banks on M3 and M5, beside the supply
# columns of corridor.tcl. Counted from a column, every fourth M3 track and every third M5 track
# carry no pin: the columns are among them, and the rest are left to the router.
source flow/vbw_slice/corridor.tcl
set export_bits [llength [get_ports exp_in_*]]
set free_track {M3 4 M5 3}
proc corridor_slots {x_low x_high} {
  set columns [corridor_columns $x_low $x_high]
  set slots {}
  foreach layer_name {M3 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [microns [$layer getPitch]]
    foreach x [[$::db_block findTrackGrid $layer] getGridX] {
      set x [microns $x]
      if {$x < $x_low || $x > $x_high} continue
      if {round(($x - [lindex $columns 0]) / $pitch) % [dict get $::free_track $layer_name] == 0} continue
      lappend slots [list $x $layer_name]
    }
  }
  lsort -real -index 0 $slots
}
set tracks_per_micron 0.0
foreach {layer_name free} $free_track {
  set pitch [microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
  set tracks_per_micron [expr {$tracks_per_micron + (1.0 - 1.0 / $free) / $pitch}]
}
set corridor [expr {$export_bits / $tracks_per_micron + 2 * $corridor_margin}]
set corridor [expr {ceil($corridor / $site_width) * $site_width}]
proc corridor_pins {corridor} {
  set low [expr {$::corridor_west + $::corridor_margin}]
  llength [corridor_slots $low [expr {$::corridor_west + $corridor - $::corridor_margin}]]
}
while {[corridor_pins $corridor] < $export_bits} {
  set corridor [expr {$corridor + $site_width}]
}
set port_logic [expr {$width - $row_macros * $macro_width - 3 * $channel - $corridor}]
puts $report [format "macro row %.2f um: macros %.2f, channels 3 x %.2f, corridor %.2f, port logic %.2f" \
  $width [expr {$row_macros * $macro_width}] $channel $corridor $port_logic]
if {$port_logic < 8.0} {
  puts $report "macro row budget: port logic under 8 um"
}

# Macros
# Pins are on the west edge of R0. MY turns them east, and the south row takes MX and R180,
# so that read data pins face the middle band.
set refinement {}
set summary {}
foreach inst $macros {
  if {[string match *refine* [$inst getName]]} {
    lappend refinement [$inst getName]
  } elseif {[string match *summary* [$inst getName]]} {
    lappend summary [$inst getName]
  }
}
set refinement [lsort -dictionary $refinement]
set summary [lsort -dictionary $summary]
if {[llength $refinement] != 8 || [llength $summary] != 4} {
  error "floorplan: expected 8 refinement and 4 summary macros, found [llength $refinement] and [llength $summary]"
}
set column_x [list $margin \
  [expr {$margin + $macro_width + $channel}] \
  [expr {$margin + 2 * $macro_width + $channel}] \
  [expr {$margin + 3 * $macro_width + 2 * $channel}]]
set corridor_east [expr {$corridor_west + $corridor}]
lappend column_x $corridor_east [expr {$corridor_east + $macro_width + $channel}]
set north_y [expr {floor(($margin + $height - $macro_height) / 0.048) * 0.048}]
set north_orient {MY R0 MY R0 MY R0}
set south_orient {R180 MX R180 MX R180 MX}
set north_row [concat [lrange $refinement 0 3] [lrange $summary 0 1]]
set south_row [concat [lrange $refinement 4 7] [lrange $summary 2 3]]
foreach name $north_row x $column_x orient $north_orient {
  place_macro -macro_name $name -location "$x $north_y" -orientation $orient
}
foreach name $south_row x $column_x orient $south_orient {
  place_macro -macro_name $name -location "$x $margin" -orientation $orient
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Keep-outs
# Cells may use the corridor at low density, since the bus takes most of its M3 and M5.
create_blockage -region "$corridor_west $margin $corridor_east [expr {$margin + $height}]" -max_density 40

# Export pins
# Bit k of exp_in on the north edge and of exp_out on the south edge share one x and layer.
set slots [corridor_slots [expr {$corridor_west + $corridor_margin}] [expr {$corridor_east - $corridor_margin}]]
foreach direction {in out} y [list $die_height 0] {
  set names [concat exp_${direction}_valid [port_names exp_${direction}_data*]]
  foreach name $names slot [lrange $slots 0 [expr {$export_bits - 1}]] {
    lassign $slot x layer
    place_pin -pin_name $name -layer $layer -location "$x $y" -force_to_die_boundary
  }
}

# Spine-facing pins
# Groups run from north to south on M4, each in bit order, centred on the middle band.
set pin_pitch 0.192
set group_gap 4.0
set groups {quad_* {core_clk core_rst_n scan_en scan_in* scan_out*} mem_rsp_* mem_req_* reg_*}
set total 0
foreach group $groups {
  set total [expr {$total + [llength [get_ports $group]] * $pin_pitch + $group_gap}]
}
set y [expr {$die_height / 2 + $total / 2}]
foreach group $groups {
  foreach name [port_names $group] {
    place_pin -pin_name $name -layer M4 -location "$die_width $y" -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
  set y [expr {$y - $group_gap}]
}

# Taps
# Rows end one halo from every macro, and every row piece ends in a tap on both sides, so the
# short rows in the pin channels keep theirs. Taps every 25 um keep cells within the kit's 30 um.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $halo_x -halo_width_y $halo_y
