# Cell counts by kind in one database or synthesized netlist

set source $::env(CELL_SOURCE)
set report $::env(CELL_REPORT)
if {![file readable $source]} {
  error "cell kinds: cannot read $source"
}
if {[file extension $source] eq ".v"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  read_verilog $source
  link_design $::env(BLOCK)
} else {
  read_db $source
}
set db_block [ord::get_db_block]
if {$db_block eq "NULL" || [$db_block getName] ne $::env(BLOCK)} {
  error "cell kinds: $source holds no $::env(BLOCK)"
}
set dbu [$db_block getDefUnits]

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Clock roots
# From every clock pin of a register or gate back through buffers, inverters and gates to a port or to logic.
set seen [dict create]
set roots [dict create]
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
    set net [$term getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if {$driver ne "" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
      } elseif {$driver ne "" && [$driver findITerm GCLK] ne "NULL"} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        dict set roots [$net getName] $net
        break
      }
    }
  }
}

# Clock network
# Followed forward from the roots, so that buffers in front of macro clock pins count too.
set clock_cells [dict create]
set clock_sinks 0
set clock_gate_pins 0
set clock_leaves 0
set queue [dict values $roots]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set leaf 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      if {![dict exists $clock_cells [$inst getName]]} {
        dict set clock_cells [$inst getName] 1
        lappend queue [output_net $inst]
      }
      continue
    }
    set leaf 1
    if {[$inst findITerm GCLK] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
      incr clock_gate_pins
      lappend queue [[$inst findITerm GCLK] getNet]
    } else {
      incr clock_sinks
    }
  }
  set driver [net_driver $net]
  if {$leaf && $driver ne "" && [is_buffer $driver]} {
    incr clock_leaves
  }
}

# Input port trees
# Buffers and inverters reached from a data input port through buffers and inverters alone, by port
set port_of [dict create]
foreach port [$db_block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [dict exists $roots [$net getName]]} continue
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![is_buffer $inst] || [dict exists $port_of [$inst getName]]} continue
      dict set port_of [$inst getName] [$port getName]
      lappend queue [output_net $inst]
    }
  }
}

# Kinds
# The first rule that a cell meets decides its kind. Names are those that synthesis and the layout stages
# give, and a cell that meets no rule is counted as other under its master.
set kinds {
  logic "logic"
  scan "scan flops"
  sequential "other sequential"
  clock "clock buffers and inverters"
  gate "clock gates"
  port "port buffers"
  hold "hold buffers"
  repair "repair buffers and inverters"
  tie "tie cells"
  tap "taps and end caps"
  other "other"
  macro "macros"
  fill "fill and decap (not in the total)"
}
proc classify {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    return {macro "block master"}
  }
  if {[$master getType] eq "CORE_SPACER"} {
    return {fill "CORE SPACER class"}
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    if {[string match PHY_EDGE_ROW* $name]} {
      return {tap "end caps (PHY_EDGE_ROW*)"}
    }
    return {tap "taps (WELLTAP class)"}
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    return {gate "gated clock output (GCLK)"}
  }
  if {[$master isSequential]} {
    if {[$inst findITerm SI] ne "NULL"} {
      return {scan "sequential with a scan input (SI)"}
    }
    return {sequential "sequential without SI"}
  }
  if {[string match TIE* $cell]} {
    if {[regexp {^_[0-9]+_$} $name]} {
      return {tie "tie cells from synthesis"}
    }
    return {tie "tie cells split out per load"}
  }
  if {[is_buffer $inst]} {
    set net [output_net $inst]
    if {[dict exists $::clock_cells $name]} {
      if {[regexp {^(clkbuf|clock_split|clock_delay)} $name -> prefix]} {
        return [list clock "on the clock network, $prefix*"]
      }
      return {clock "on the clock network, other names"}
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return {clock "output net of type CLOCK"}
    }
    if {[regexp {^(port_buffer|input|output)[0-9]+$} $name -> prefix]} {
      return [list port "$prefix*"]
    }
    if {[regexp {^hold[0-9]+$} $name]} {
      return {hold "hold*"}
    }
    if {[regexp {^(rebuffer|load_slew|max_length|split|wire)[0-9]} $name -> prefix]} {
      if {[dict exists $::port_of $name]} {
        return [list repair "$prefix* on an input port tree"]
      }
      return [list repair "$prefix*"]
    }
    if {[regexp {^_[0-9]+_$} $name]} {
      return {logic "buffers and inverters from synthesis"}
    }
    if {[regexp {^remap[0-9]+$} $name]} {
      return {logic "inverters rebuilt by timing repair (remap*)"}
    }
    return {other "buffer or inverter of no known origin"}
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return {logic "gates from synthesis"}
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return {logic "gates rebuilt by timing repair (remap*)"}
  }
  return {other "gate of no known origin"}
}

set counts [dict create]
set areas [dict create]
foreach {kind title} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set rules [dict create]
set port_repairs [dict create]
set others [dict create]
set kind_of [dict create]
foreach inst [$db_block getInsts] {
  lassign [classify $inst] kind rule
  set master [$inst getMaster]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr rules "$kind|$rule"
  dict set kind_of [$inst getName] $kind
  if {$kind eq "other"} {
    dict incr others [$master getName]
  }
  if {$kind eq "repair" && [dict exists $port_of [$inst getName]]} {
    dict incr port_repairs [dict get $port_of [$inst getName]]
  }
}

# Buffer ends
# Hold and repair buffers by the first pin past buffers and inverters that they reach
proc first_end {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list "output port" [[lindex [$net getBTerms] 0] getName]]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[is_buffer $load]} {
        set next [output_net $load]
        continue
      }
      set pin [[$term getMTerm] getName]
      set where [$load getName]/$pin
      if {[[$load getMaster] isBlock]} {
        return [list "macro pin [regsub {\[[0-9]+\]$} $pin {}]" $where]
      }
      if {[$load findITerm GCLK] ne "NULL"} {
        return [list "clock gate pin $pin" $where]
      }
      if {[[$load getMaster] isSequential]} {
        return [list "register pin $pin" $where]
      }
      return [list logic $where]
    }
    set net $next
  }
  return {"no load" ""}
}
set ends [dict create]
set end_pins [dict create]
foreach inst [$db_block getInsts] {
  set kind [dict get $kind_of [$inst getName]]
  if {$kind ni {hold repair}} continue
  lassign [first_end [output_net $inst]] end pin
  dict incr ends "$kind|$end"
  dict set end_pins "$kind|$end" $pin 1
}

# Report
set file [open $report w]
puts $file "cells of [$db_block getName] in $source"
puts $file ""
puts $file [format "%-34s %8s  %s" "rule, under its kind" cells rule]
foreach {kind title} $kinds {
  foreach key [lsort [dict keys $rules "$kind|*"]] {
    puts $file [format "%-34s %8d  %s" $title [dict get $rules $key] [lindex [split $key |] 1]]
  }
}
puts $file ""

# Totals
# The stage reports count no taps, end caps or macros, so the second total is theirs. Fill is listed and
# left out of both.
puts $file [format "%-39s %8s %10s" "" cells "area um2"]
set total 0
set total_area 0.0
foreach {kind title} $kinds {
  set count [dict get $counts $kind]
  set area [dict get $areas $kind]
  puts $file [format "kind %-34s %8d %10.1f" $title $count $area]
  if {$kind ni {fill macro}} {
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts $file [format "kind %-34s %8d %10.1f" "standard cells" $total $total_area]
puts $file [format "kind %-34s %8d %10.1f" "standard cells without taps" [expr {$total - [dict get $counts tap]}] \
  [expr {$total_area - [dict get $areas tap]}]]
puts $file ""
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $others] {
  puts $file [format "other master %-28s %8d" $master $count]
}
set buffers [dict size $clock_cells]
puts $file [format "clock network: %d buffers and inverters, %d gate clock pins, %d register and macro clock pins, %.1f of those a buffer" \
  $buffers $clock_gate_pins $clock_sinks [expr {$buffers > 0 ? double($clock_sinks) / $buffers : 0.0}]]
puts $file [format "clock leaves: %d buffers drive register, gate or macro clock pins" $clock_leaves]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
  lassign [split $key |] kind end
  puts $file [format "%s buffers ending at %-24s %8d buffers before %6d pins" $kind $end $count \
    [dict size [dict get $end_pins $key]]]
}
set listed 0
set rest 0
set rest_ports 0
foreach {port count} [lsort -stride 2 -index 1 -integer -decreasing $port_repairs] {
  if {[incr listed] <= 3} {
    puts $file [format "repair buffers on the tree of input %-20s %8d" $port $count]
  } else {
    incr rest $count
    incr rest_ports
  }
}
if {$rest_ports > 0} {
  puts $file [format "repair buffers on the trees of %d other inputs %15d" $rest_ports $rest]
}
close $file
