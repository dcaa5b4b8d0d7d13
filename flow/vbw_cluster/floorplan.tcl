# vbw_cluster floorplan

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {value} {
  ord::dbu_to_microns $value
}

# Outline
# Two columns of four slices stand on either side of the spine, with plain channels between the rows.
set slice [[ord::get_db] findMaster $macro_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set site_width 0.054
set row_height 0.270
set channel 10.0
set spine_width 100.0
# The margins are whole sites and rows, so the core starts on the site grid.
set margin_x 2.052
set margin_y 5.13
set core_width [expr {ceil((2 * $slice_width + $spine_width) / $site_width - 1e-6) * $site_width}]
# The export ports meet the north slices' top edge and the south slices' bottom edge, so their buffers stand
# in a band of rows at each end of the core.
set port_band 8.1
set band_gap 1.08
set core_height [expr {ceil((4 * $slice_height + 3 * $channel + 2 * $port_band) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set spine_west [expr {$margin_x + $slice_width}]
set spine_east [expr {$die_width - $margin_x - $slice_width}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts $report [format "outline %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um, channels %.2f um" \
  $die_width $die_height $slice_width $slice_height [expr {$spine_east - $spine_west}] $channel]

# M5 tracks
# The east column is mirrored, and mirrored M3 and M5 pins can both stay on tracks only if the two layers'
# track offsets agree modulo 6 nm. M5 takes the M3 offset, which the slice must use too.
odb::dbTrackGrid_destroy [$db_block findTrackGrid [$tech findLayer M5]]
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Slices
# Slice s is found by the number in its instance name. Row r holds slice r in the west column and slice 4 + r in
# the east column, north to south. The east column is mirrored, so both columns turn their spine-facing edge to the
# spine and keep exp_in north.
set slices {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master && [regexp {slice\D*(\d+)} [$inst getName] -> number]} {
    dict set slices $number $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected slices 0 to 7, found [lsort -integer [dict keys $slices]]"
}
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$die_height - $margin_y - $port_band - ($row + 1) * $slice_height - $row * $channel}]
  place_macro -macro_name [[dict get $slices $row] getName] -location "$margin_x $y" -orientation R0
  place_macro -macro_name [[dict get $slices [expr {4 + $row}]] getName] -location "$spine_east $y" -orientation MY
}
dict for {number inst} $slices {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "slice %d %s %s at %.3f %.3f" $number [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Spine rows and port bands
# Between the bands rows stand only in the spine, 2 um clear of each column, so the channels between slices
# hold no cells. Band rows cross the whole core.
set keepout 2.0
set row_west [expr {ceil(($spine_west + $keepout) / $site_width) * $site_width}]
set row_east [expr {floor(($spine_east - $keepout) / $site_width) * $site_width}]
set row_sites [expr {round(($row_east - $row_west) / $site_width)}]
set band_sites [expr {round($core_width / $site_width)}]
set north_band [expr {$die_height - $margin_y - $port_band + $band_gap}]
set south_band [expr {$die_height - $margin_y - $port_band - 4 * $slice_height - 3 * $channel - $band_gap}]
set row_site [[lindex [$db_block getRows] 0] getSite]
set rows {}
foreach row [$db_block getRows] {
  lappend rows [list [$row getName] [lindex [$row getOrigin] 1] [$row getOrient]]
  odb::dbRow_destroy $row
}
set band_rows 0
foreach row $rows {
  lassign $row name y orient
  set bottom [microns $y]
  if {$bottom >= $north_band - 1e-6 || $bottom + $row_height <= $south_band + 1e-6} {
    odb::dbRow_create $db_block $name $row_site [ord::microns_to_dbu $margin_x] $y $orient HORIZONTAL \
      $band_sites [ord::microns_to_dbu $site_width]
    incr band_rows
  } else {
    odb::dbRow_create $db_block $name $row_site [ord::microns_to_dbu $row_west] $y $orient HORIZONTAL \
      $row_sites [ord::microns_to_dbu $site_width]
  }
}
puts $report [format "spine rows %d of %.3f um from x %.3f, port band rows %d" [expr {[llength $rows] - $band_rows}] \
  [expr {$row_sites * $site_width}] $row_west $band_rows]

# Taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25

# Export pins
# Each column's export pins stand right above the exp_in pins of its north slice and right below the exp_out pins
# of its south slice, on the same layer and track, so the bus runs straight down the column.
proc place_over {slice_pin port y} {
  set box [$slice_pin getBBox]
  set shape [lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  place_pin -pin_name $port -layer [[$shape getTechLayer] getName] -location "$x $y" -pin_size "$width 0.2" \
    -force_to_die_boundary
}
for {set column 0} {$column < 2} {incr column} {
  set north [dict get $slices [expr {4 * $column}]]
  set south [dict get $slices [expr {4 * $column + 3}]]
  place_over [$north findITerm exp_in_valid] exp_in_valid\[$column\] $die_height
  place_over [$south findITerm exp_out_valid] exp_out_valid\[$column\] 0
  for {set bit 0} {$bit < 512} {incr bit} {
    set port_bit [expr {512 * $column + $bit}]
    place_over [$north findITerm exp_in_data\[$bit\]] exp_in_data\[$port_bit\] $die_height
    place_over [$south findITerm exp_out_data\[$bit\]] exp_out_data\[$port_bit\] 0
  }
}

# Spine pins
# Quad ports enter at the north end over the spine. AXI4, AHB-Lite, the fabric clock, resets and scan leave at the
# south end.
set north_ports {}
set south_ports {}
foreach port [$db_block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND} || [string match exp_* $name] || $name eq "core_clk"} {
    continue
  }
  if {[string match quad_* $name]} {
    lappend north_ports $name
  } else {
    lappend south_ports $name
  }
}
set spine_span "[expr {$spine_west + $keepout}]-[expr {$spine_east - $keepout}]"
set_io_pin_constraint -pin_names $north_ports -region top:$spine_span
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_span
place_pins -hor_layers M4 -ver_layers {M3 M5}
puts $report "pins: [llength $north_ports] north over the spine, [llength $south_ports] south, [llength [get_ports exp_*]] export"

# Core clock pin
# core_clk enters on the west edge in the middle channel, on M6, the horizontal signal layer with the least
# resistance, as wide as the trunk's M6 wires. From there the trunk reaches the farthest slice about half as far as from the south edge.
set middle_row 1
set channel_bottom [expr {[microns [[[dict get $slices [expr {$middle_row + 1}]] getBBox] yMax]]}]
set channel_top [expr {[microns [[[dict get $slices $middle_row] getBBox] yMin]]}]
set clock_y [expr {($channel_bottom + $channel_top) / 2}]
place_pin -pin_name core_clk -layer M6 -location "0 $clock_y" -pin_size "0.2 0.16" -force_to_die_boundary
puts $report [format "core_clk on the west edge at y %.3f, in the channel from %.3f to %.3f" $clock_y $channel_bottom \
  $channel_top]
