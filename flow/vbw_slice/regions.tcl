# vbw_slice placement regions

set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
set core [$db_block getCoreArea]
set row_pair 0.540

# Export corridor
# The gap between the east edge of the refinement macros and the west edge of the summary macros
set corridor_west [expr {double([$core xMin]) / $dbu}]
set corridor_east [expr {double([$core xMax]) / $dbu}]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  if {[string match *refine* [$inst getName]]} {
    set corridor_west [expr {max($corridor_west, double([$box xMax]) / $dbu)}]
  } else {
    set corridor_east [expr {min($corridor_east, double([$box xMin]) / $dbu)}]
  }
}

# Export stages
# The first stage stands at the north end of the corridor beside the exp_in
# pins, and the second stage at the south end beside exp_out, so that only the register to
# register path between them crosses the slice. Left free, the placer drew both stages south,
# and the exp_in wires then took most of the input budget. Each region is sized for its cells at
# the corridor's density limit.
set stage_density 0.2
set bands {}
set report [open $reports/$stage.txt a]
foreach stage_name {first second} patterns {{u_export_pipe.mid_*} \
    {u_export_pipe.out_* u_export_pipe.u_second_gate.*}} {
  set members {}
  set area 0.0
  foreach inst [$db_block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  set width [expr {$corridor_east - $corridor_west}]
  set band [expr {ceil($area / ($width * $stage_density) / $row_pair) * $row_pair}]
  if {$stage_name eq "first"} {
    set box [list $corridor_west [expr {double([$core yMax]) / $dbu - $band}] $corridor_east [expr {double([$core yMax]) / $dbu}]]
  } else {
    set box [list $corridor_west [expr {double([$core yMin]) / $dbu}] $corridor_east [expr {double([$core yMin]) / $dbu + $band}]]
  }
  lappend bands $band
  set region [odb::dbRegion_create $db_block export_$stage_name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region export_$stage_name]
  foreach inst $members {
    $group addInst $inst
  }
  puts $report [format "export %s stage: %d cells, %.0f um2, in %.2f x %.2f um at (%.2f %.2f)" $stage_name \
    [llength $members] $area $width $band {*}[lrange $box 0 1]]
}
close $report

# Corridor density
# The corridor's density limit now stops short of the two regions, since the placer cannot meet
# both in the same rows.
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == round($corridor_west * $dbu) && [$box xMax] == round($corridor_east * $dbu)} {
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage
  }
}
lassign $bands north_band south_band
create_blockage -region [list $corridor_west [expr {double([$core yMin]) / $dbu + $south_band}] $corridor_east \
  [expr {double([$core yMax]) / $dbu - $north_band}]] -max_density $density
