# vbw_slice ECO

# Surplus hold buffers on the export inputs
# Hold repair before routing leaves some exp_in paths well above their hold margin at FF once the
# wires are extracted, and every hold buffer there costs about 30 ps of setup at SS, which the
# cluster's column ends pay through the slice's setup arc. Each path gives up hold buffers from the
# register end while its FF hold slack stays at least 5 ps above the margin.
set db_block [ord::get_db_block]
extract_routed
set surplus {}
foreach port [get_ports exp_in_*] {
  set net [[$db_block findBTerm [get_full_name $port]] getNet]
  set chain {}
  set endpoint ""
  while 1 {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      set endpoint [get_pins [$inst getName]/[[[lindex $loads 0] getMTerm] getName]]
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $chain] == 0 || $endpoint eq ""} continue
  set slack [get_property $endpoint slack_min]
  foreach inst [lreverse $chain] {
    set in [get_pins [$inst getName]/A]
    set out [get_pins [$inst getName]/Y]
    set delay [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                         [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
    if {$slack - $delay < $hold_margin + 5.0} break
    set slack [expr {$slack - $delay}]
    lappend surplus [$inst getName]
  }
}
if {[llength $surplus] > 0} {
  set removing [dict create {*}[concat {*}[lmap name $surplus { list $name 1 }]]]
  set fixed {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $removing [$inst getName]]} {
      lappend fixed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  remove_buffers [get_cells $surplus]
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  lassign $route_layers bottom top
  detailed_route -output_drc $reports/$stage.hold.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set file [open $reports/$stage.txt a]
  puts $file "surplus hold buffers removed on exp_in: [llength $surplus], router violations\
    [route_violations $reports/$stage.hold.drc.rpt]"
  close $file
} else {
  set file [open $reports/$stage.txt a]
  puts $file "surplus hold buffers removed on exp_in: 0"
  close $file
}

# Weak drivers of the slews left
# A few export outputs and the scan inputs near them are driven by BUFx2 hold and slew buffers
# whose routed wires detour round the corridor's supply columns, and the repair above only sees
# their wires as global routing drew them. Each buffer, inverter or export register that still drives
# a pin over its slew limit on the extracted wires takes the next size up, and the router mends its
# nets, for up to three rounds.
set db_block [ord::get_db_block]
set ladders {BUF {BUFx6f BUFx12f BUFx16f} INV {INVx5 INVx8 INVx13} SDFH {SDFHx2 SDFHx3 SDFHx4}}
set resized 0
for {set round 1} {$round <= 3} {incr round} {
  extract_routed
  with_output_to_variable slews { report_check_types -max_slew -violators }
  set violations [sta::max_slew_violation_count]
  set drivers {}
  foreach line [split $slews \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set net [[$db_block findBTerm $name] getNet]
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      dict set drivers [$driver getName] 1
    }
  }
  if {$violations > 0 && [dict size $drivers] == 0} {
    error "$violations slew violations, and none of them found in the report"
  }

  set swaps {}
  foreach name [dict keys $drivers] {
    set inst [$db_block findInst $name]
    if {![regexp {^(BUF|INV|SDFH)(x[0-9]+f?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind size suffix]} continue
    foreach step [dict get $ladders $kind] {
      regexp {x([0-9]+)} $step -> strength
      if {$strength > [string trim $size xf]} {
        lappend swaps [list $inst $step$suffix]
        break
      }
    }
  }
  if {[llength $swaps] == 0} break

  set fixed {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach swap $swaps {
    lassign $swap inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  lassign $route_layers bottom top
  detailed_route -output_drc $reports/$stage.drivers.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  incr resized [llength $swaps]
  set file [open $reports/$stage.txt a]
  puts $file "driver round $round: $violations slew violations, [llength $swaps] drivers resized,\
    router violations [route_violations $reports/$stage.drivers.drc.rpt]"
  close $file
}

# Corridor column ends
# A corridor column is an M5 wire of the layer's least width, as narrow as its V5 cuts, which the via rule draws as wide as the M6 strap, so
# a cut at a column's end has no M5 beyond it on any side, where the rule asks for 11 nm on two
# opposite sides. The cut at each end of every column goes. The column keeps its other cuts, one on
# every M6 strap of its net, and its stacks down to the rails.
set column_dbu [[[ord::get_db_tech] findLayer M5] getWidth]
set removed 0
foreach net_name {VDD VSS} {
  set swires [[$db_block findNet $net_name] getSWires]
  set columns {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] != $column_dbu} continue
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5"} continue
      lassign [$box getViaXY] x y
      foreach column $columns {
        lassign $column column_x low high
        if {$x == $column_x && ([$box yMin] <= $low || [$box yMax] >= $high)} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
set file [open $reports/$stage.txt a]
puts $file "corridor column end cuts removed: $removed"
close $file
