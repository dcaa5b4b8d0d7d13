# Supply columns of the export corridor
# A column is a narrow M5 strap on an M5 track that an M3 track lines up with, so that its
# single-cut via stack down to the rails takes one track of each layer. Columns are counted from
# the first such track of the die, so the floorplan and the grid find the same ones, and the
# export pins keep off them.
proc corridor_columns {x_low x_high} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set m3_tracks [dict create]
  foreach x [[$block findTrackGrid [$tech findLayer M3]] getGridX] {
    dict set m3_tracks $x 1
  }
  set step [expr {round($::corridor_column_pitch * $dbu)}]
  set first {}
  set columns {}
  foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
    if {![dict exists $m3_tracks $x]} continue
    if {$first eq ""} {
      set first $x
    }
    set microns [expr {double($x) / $dbu}]
    if {($x - $first) % $step == 0 && $microns >= $x_low && $microns <= $x_high} {
      lappend columns $microns
    }
  }
  return $columns
}
