# vbw_slice power grid

source flow/vbw_slice/corridor.tcl
set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
set core [$db_block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]

# Gaps between macros
# The gap between the refinement and the summary macros is the export corridor, and every other
# gap in a macro row is a pin channel.
set edges {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [string match *refine* [$inst getName]]]
}
set edges [lsort -unique -real -index 0 $edges]
set channels {}
foreach west_macro [lrange $edges 0 end-1] east_macro [lrange $edges 1 end] {
  set gap_west [lindex $west_macro 1]
  set gap_east [lindex $east_macro 0]
  if {$gap_east - $gap_west < 0.01} continue
  if {[lindex $west_macro 2] && ![lindex $east_macro 2]} {
    set corridor_west $gap_west
    set corridor_east $gap_east
  } else {
    lappend channels [list $gap_west $gap_east]
  }
}

# Rows of a pin channel
proc row_span {west east} {
  set low $east
  set high $west
  foreach row [$::db_block getRows] {
    set box [$row getBBox]
    set row_west [expr {double([$box xMin]) / $::dbu}]
    set row_east [expr {double([$box xMax]) / $::dbu}]
    if {$row_west >= $west - 0.001 && $row_east <= $east + 0.001} {
      set low [expr {min($low, $row_west)}]
      set high [expr {max($high, $row_east)}]
    }
  }
  list $low $high
}

# Strap pairs
# Over the macros and the port logic a VSS and VDD pair of M5 straps repeats every strap_pitch.
# The rows of a pin channel are only 4 um long, and pairs at that pitch can miss their ends, so
# each channel gets a pair at both ends and one at the middle of its rows instead.
set strap_pitch 2.16
set strap_width 0.12
set strap_spacing 0.072
set pair [expr {2 * $strap_width + $strap_spacing}]
set channel_inset 0.1
set pairs {}
foreach {low high} [list $core_west $corridor_west $corridor_east $core_east] {
  for {set x [expr {$low + $strap_pitch / 4}]} {$x + $pair <= $high} {set x [expr {$x + $strap_pitch}]} {
    set free 1
    foreach channel $channels {
      lassign $channel west east
      if {$x + $pair > $west && $x < $east} {
        set free 0
      }
    }
    if {$free} {
      lappend pairs $x
    }
  }
}
foreach channel $channels {
  lassign [row_span {*}$channel] west east
  lappend pairs [expr {$west + $channel_inset}] [expr {($west + $east - $pair) / 2}] \
    [expr {$east - $channel_inset - $pair}]
}

# Rails and straps
# M5 pairs cross the macros and meet their M4 rails. In the corridor the export bus keeps most of
# M3 and M5, so narrow M5 columns there feed the rails, VSS and VDD in turn. M6 straps are the
# block's supply pins.
set pin_pitch 4.32
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach x [lsort -real $pairs] {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$x - $core_west}] -number_of_straps 1
}

# Corridor columns
# They are taken from just inside the pins' range, so that none can fall on a track that the
# floorplan gave to a pin.
set column_width 0.024
set low [expr {$corridor_west + $corridor_margin + 0.001}]
set high [expr {$corridor_east - $corridor_margin - 0.001}]
set nets {VSS VDD}
foreach x [corridor_columns $low $high] {
  add_pdn_stripe -grid core -layer M5 -width $column_width -pitch $strap_pitch \
    -offset [expr {$x - $column_width / 2 - $core_west}] -number_of_straps 1 -nets [lindex $nets 0]
  set nets [lreverse $nets]
}

# Supply pins and vias
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pin_pitch -offset [expr {$pin_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo {1.0 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
