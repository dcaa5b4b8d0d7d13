# Floorplan and scan targets of a placed slice or cluster

set failures 0
proc result {name passed text} {
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}
proc finish {} {
  puts [format "%d check(s) failed" $::failures]
  exit [expr {$::failures > 0}]
}

# Inputs
set level ""
set def ""
catch {set level $::env(CHECK_LEVEL)}
catch {set def $::env(CHECK_DEF)}
if {$level ni {vbw_slice vbw_cluster}} {
  result inputs 0 "CHECK_LEVEL is '$level', not vbw_slice or vbw_cluster"
  finish
}
if {![file readable $def] || ![file readable flow/$level/setup.tcl]} {
  result inputs 0 "cannot read '$def' or flow/$level/setup.tcl"
  finish
}
if {[catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $def
} message]} {
  result inputs 0 "cannot read the design: $message"
  finish
}
source flow/$level/setup.tcl
set block [ord::get_db_block]
proc microns {value} {
  ord::dbu_to_microns $value
}
proc box_of {object} {
  set box [expr {[catch {$object getBBox} found] ? $object : $found}]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
set die [box_of [$block getDieArea]]
lassign $die die_west die_south die_east die_north
result inputs 1 "$level from $def, die [format %.3f [expr {$die_east - $die_west}]] x [format %.3f [expr {$die_north - $die_south}]] um"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    lappend cells $inst
  }
}

# Utilization
if {$level eq "vbw_slice"} {
  # The starting utilization is taken from the floorplan stage beside the placed design: its synthesized cells and
  # macros over the rows' bounding box, held to 63% within 1 point.
  set floorplan [file join [file dirname $def] 2_floorplan.def]
  set cell_area 0.0
  set rows_box {}
  if {![file readable $floorplan]} {
    result utilization 0 "cannot read $floorplan"
  } else {
    set section ""
    set file [open $floorplan]
    while {[gets $file line] >= 0} {
      if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} continue
      if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
        lappend rows_box [list $x $y [expr {$x + $count_x * $step_x}] [expr {$y + $count_y * max($step_y, 1)}]]
      }
      if {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL" && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
          set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
      }
    }
    close $file
    set west [tcl::mathfunc::min {*}[lmap row $rows_box { lindex $row 0 }]]
    set south [tcl::mathfunc::min {*}[lmap row $rows_box { lindex $row 1 }]]
    set east [tcl::mathfunc::max {*}[lmap row $rows_box { lindex $row 2 }]]
    set north [tcl::mathfunc::max {*}[lmap row $rows_box { lindex $row 3 }]]
    set core_area [expr {[microns [expr {$east - $west}]] * [microns [expr {$north - $south}]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    result utilization [expr {abs($utilization - 63.0) <= 1.0}] \
      [format "starting %.1f%% (target 63%% within 1 point): %.0f um2 of cells and macros in %.0f um2" \
        $utilization $cell_area $core_area]
  }
} else {
  # The spine's cells over its rows, at most the flow's placement density
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_of $row] west south east north
    set row_area [expr {$row_area + ($east - $west) * ($north - $south)}]
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
  result utilization [expr {$row_area > 0 && $utilization <= $place_density}] \
    [format "spine cells %.0f um2 fill %.1f%% of its rows (at most %.0f%%)" $cell_area [expr {100 * $utilization}] \
      [expr {100 * $place_density}]]
}

# Macros and orientation
set faults {}
if {$level eq "vbw_slice"} {
  set refinement_east -1e9
  set summary_west 1e9
  set middle [expr {($die_south + $die_north) / 2}]
  foreach inst $macros {
    lassign [box_of $inst] west south east north
    set orient [$inst getOrient]
    if {[string match *refine* [$inst getName]]} {
      set refinement_east [expr {max($refinement_east, $east)}]
    } else {
      set summary_west [expr {min($summary_west, $west)}]
    }
    if {$north <= $middle && $orient ni {MX R180}} {
      lappend faults "[$inst getName] in the south row is $orient, not mirrored in y"
    }
    if {$south >= $middle && $orient ni {R0 MY}} {
      lappend faults "[$inst getName] in the north row is $orient"
    }
  }
  if {[llength $macros] != 12} {
    lappend faults "[llength $macros] macros, not 12"
  }
  if {$refinement_east > $summary_west} {
    lappend faults "refinement macros reach x $refinement_east, east of the summary macros at $summary_west"
  }
  result orientation [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "8 refinement macros west, 4 summary east, south row mirrored"}]
} else {
  set slices {}
  foreach inst $macros {
    if {[regexp {slice\D*(\d+)} [$inst getName] -> number]} {
      dict set slices $number $inst
    }
  }
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    lappend faults "slices found: [lsort -integer [dict keys $slices]]"
  } else {
    set spine_west [lindex [box_of [dict get $slices 0]] 2]
    set spine_east [lindex [box_of [dict get $slices 4]] 0]
    for {set number 0} {$number < 8} {incr number} {
      set inst [dict get $slices $number]
      lassign [box_of $inst] west south east north
      set column [expr {$number / 4}]
      set wanted [expr {$column == 0 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $wanted} {
        lappend faults "slice $number is [$inst getOrient], not $wanted"
      }
      if {($column == 0 && $east > $spine_west + 0.001) || ($column == 1 && $west < $spine_east - 0.001)} {
        lappend faults "slice $number is not in column $column"
      }
      if {$number % 4 != 3} {
        set below [box_of [dict get $slices [expr {$number + 1}]]]
        set channel [expr {$south - [lindex $below 3]}]
        if {$channel < 0 || $channel > 12.0} {
          lappend faults [format "channel under slice %d is %.3f um (at most 12)" $number $channel]
        }
      }
    }
  }
  result orientation [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "slices 0 to 3 west R0, 4 to 7 east MY, north to south, channels at most 12 um"}]
}

# Keep-outs
# No cell stands within 1 um of a macro. At the cluster a cell stands in the spine, 2 um clear of each column, or
# in a port band beyond the ends of the columns.
set keepout 1.0
set spine_keepout 2.0
set faults {}
set macro_boxes [lmap inst $macros { box_of $inst }]
set columns_south [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }] 1e9]
set columns_north [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }] -1e9]
foreach inst $cells {
  lassign [box_of $inst] west south east north
  foreach box $macro_boxes {
    lassign $box macro_west macro_south macro_east macro_north
    if {$east > $macro_west - $keepout && $west < $macro_east + $keepout &&
        $north > $macro_south - $keepout && $south < $macro_north + $keepout} {
      lappend faults [$inst getName]
      break
    }
  }
  if {$level eq "vbw_cluster" && [info exists spine_west] &&
      ($west < $spine_west + $spine_keepout || $east > $spine_east - $spine_keepout) &&
      $south < $columns_north + $keepout && $north > $columns_south - $keepout} {
    lappend faults [$inst getName]
  }
}
set faults [lsort -unique $faults]
result keepouts [expr {[llength $faults] == 0 && [llength $macros] > 0}] \
  [expr {[llength $faults] ? "[llength $faults] cells inside a keep-out, such as [lindex $faults 0]" :
    "no cell within $keepout um of [llength $macros] macros[expr {$level eq {vbw_cluster} ? { or beside the columns outside the spine} : {}}]"}]

# Pin sides
proc edge_of {port} {
  lassign [box_of [lindex [$port getBPins] 0]] west south east north
  lassign $::die die_west die_south die_east die_north
  if {abs($north - $die_north) < 0.001} { return north }
  if {abs($south - $die_south) < 0.001} { return south }
  if {abs($east - $die_east) < 0.001} { return east }
  if {abs($west - $die_west) < 0.001} { return west }
  return inside
}
proc pin_x {pin} {
  lassign [box_of $pin] west south east north
  expr {($west + $east) / 2}
}
proc pin_layer {port} {
  [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName
}
set faults {}
set counted 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[llength [$port getBPins]] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  incr counted
  set edge [edge_of $port]
  if {[string match exp_in* $name]} {
    set wanted north
  } elseif {[string match exp_out* $name]} {
    set wanted south
  } elseif {$level eq "vbw_slice"} {
    set wanted east
  } elseif {$name eq "core_clk"} {
    set wanted west
  } elseif {[string match quad_* $name]} {
    set wanted north
  } else {
    set wanted south
  }
  if {$edge ne $wanted} {
    lappend faults "$name on the $edge edge, not $wanted"
  } elseif {$level eq "vbw_cluster" && ![string match exp_* $name] && $name ne "core_clk" && [info exists spine_west]} {
    set x [pin_x [lindex [$port getBPins] 0]]
    if {$x < $spine_west || $x > $spine_east} {
      lappend faults [format "%s at x %.3f, outside the spine" $name $x]
    }
  }
}
# Bit k of the export bus keeps one x and layer from the north edge to the south edge.
set aligned 0
if {$level eq "vbw_slice"} {
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^exp_in_(.*)$} $name -> bit]} continue
    set other [$block findBTerm exp_out_$bit]
    if {$other eq "NULL"} {
      lappend faults "$name has no exp_out_$bit"
    } elseif {abs([pin_x [lindex [$port getBPins] 0]] - [pin_x [lindex [$other getBPins] 0]]) > 0.0005 ||
        [pin_layer $port] ne [pin_layer $other]} {
      lappend faults "$name and exp_out_$bit differ in x or layer"
    } else {
      incr aligned
    }
  }
} elseif {[info exists spine_west]} {
  for {set column 0} {$column < 2} {incr column} {
    foreach {direction number} [list in [expr {4 * $column}] out [expr {4 * $column + 3}]] {
      set inst [dict get $slices $number]
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp "^exp_${direction}_(valid|data\\\[(\\d+)\\\])\$" $pin_name -> field bit]} continue
        set port_name [expr {$field eq "valid" ? "exp_${direction}_valid\[$column\]" :
          "exp_${direction}_data\[[expr {512 * $column + $bit}]\]"}]
        set port [$block findBTerm $port_name]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {$port eq "NULL"} {
          lappend faults "no port $port_name"
        } elseif {abs([pin_x $iterm] - [pin_x [lindex [$port getBPins] 0]]) > 0.0005 ||
            [pin_layer $port] ne [[$shape getTechLayer] getName]} {
          lappend faults "$port_name is not over slice $number's $pin_name"
        } else {
          incr aligned
        }
      }
    }
  }
}
result pins [expr {[llength $faults] == 0 && $aligned > 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" :
    "$counted ports on their edges, $aligned export bits aligned"}]

# Scan chains
# Each chain is traced from its scan_in port through buffers and inverters to one scan input at a time, and from
# each flop's QN to the next, until it reaches its scan_out port. At the cluster, a slice's scan pins stand for
# its own chains.
proc through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          lappend found [list port [$port getName]]
        }
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend found [list $pin $inst]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

if {$level eq "vbw_slice"} {
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains $chain core_clk
  }
} else {
  set chains $spine_chains
}
set faults {}
set on_chain {}
set lengths {}
foreach {chain clock} $chains {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set found [through_buffers $net]
    if {[llength $found] != 1} {
      set stops [lmap stop $found { expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : "[[lindex $stop 1] getName]/[lindex $stop 0]"} }]
      lappend faults "chain $chain forks or stops after $length flops, at [llength $found] next stops: [join [lrange $stops 0 2] {, }]"
      break
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $target"
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      lappend faults "chain $chain meets [$target getName] twice"
      break
    }
    dict set on_chain $target $chain
    incr length
    if {[clock_root $target] ne $clock} {
      lappend faults "chain $chain ($clock) holds [$target getName] on [clock_root $target]"
    }
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
}
set plain 0
set missed {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain $inst]} {
    lappend missed [$inst getName]
  }
}
if {$plain > 0} {
  lappend faults "$plain flops or latches without scan"
}
if {[llength $missed] > 0} {
  lappend faults "[llength $missed] scan flops on no chain, such as [lindex $missed 0]"
}
# At the cluster, slice s's chains k join scan_in and scan_out 4s + k.
if {$level eq "vbw_cluster" && [info exists slices]} {
  dict for {number inst} $slices {
    for {set k 0} {$k < 4} {incr k} {
      set chain [expr {4 * $number + $k}]
      set port [$block findBTerm scan_in\[$chain\]]
      set stops [expr {[$port getNet] eq "NULL" ? {} : [through_buffers [$port getNet]]}]
      if {$stops ne [list [list "scan_in\[$k\]" $inst]]} {
        lappend faults "scan_in\[$chain\] does not reach slice $number's scan_in\[$k\]"
      }
      set out [[$inst findITerm scan_out\[$k\]] getNet]
      set stops [expr {$out eq "NULL" ? {} : [through_buffers $out]}]
      if {$stops ne [list [list port "scan_out\[$chain\]"]]} {
        lappend faults "slice $number's scan_out\[$k\] does not reach scan_out\[$chain\]"
      }
      lappend lengths "s$number"
    }
  }
}
set own_chains [expr {[llength $chains] / 2}]
set slice_note [expr {$level eq "vbw_cluster" ? ", and the slices' 32 chains reach their ports" : ""}]
result chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" :
    "$own_chains chains of [dict size $on_chain] flops, one clock each, [lrange $lengths 0 $own_chains-1] flops$slice_note"}]

# Threshold mix
# SLVT stands for at most 28% of the logic cells, taps and fill aside. At the cluster these are the spine's, since
# each slice is held to the same share at its own level.
set logic 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic > 0 ? 100.0 * $slvt / $logic : 100.0}]
result slvt [expr {$logic > 0 && $share <= 28.0}] \
  [format "%d of %d logic cells SLVT, %.1f%% (at most 28%%)" $slvt $logic $share]

# Routing layers
# Signals stay on M1 to M6 at both levels, and only the cluster's supply nets reach M7 to M9.
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}
proc wire_layers {wire} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  return $layers
}
set faults {}
foreach {name setting} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {![regexp {^M(\d+)-M(\d+)$} $setting -> low high] || $high > 6} {
    lappend faults "flow setting $name is $setting"
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[layer_number [[$shape getTechLayer] getName]] > 6} {
        lappend faults "port [$port getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set top_supply [expr {$level eq "vbw_cluster" ? 9 : 6}]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set number [layer_number [[$shape getTechLayer] getName]]
      if {(!$supply && $number > 6) || $number > $top_supply} {
        lappend faults "net [$net getName] on M$number"
        break
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach {layer count} [wire_layers $wire] {
      if {[layer_number $layer] > 6} {
        lappend faults "net [$net getName] routed on $layer"
      }
    }
  }
}
foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[layer_number [[$shape getTechLayer] getName]] > 6} {
          lappend faults "[[$inst getMaster] getName] pin [$mterm getName] above M6"
        }
      }
    }
  }
}
set faults [lsort -unique $faults]
result layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" :
    "signals on M1 to M6 (flow: $signal_layers, clocks $clock_layers), supply up to M$top_supply only"}]

finish
