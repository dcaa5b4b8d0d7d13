# A placed cluster with slice 5 turned back to R0 and a cell in a channel, for the floorplan check
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "vbw_slice" && [regexp {slice\D*5\M} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
# One spine cell moves into the channel below slice 0, where no cell may stand.
set block [ord::get_db_block]
set channel_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vbw_slice" && [regexp {slice\D*0\M} [$inst getName]]} {
    set box [$inst getBBox]
    set channel_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set channel_y [expr {[$box yMin] - 5000}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation $channel_x $channel_y
    break
  }
}
write_def $::env(BAD_DEF)
