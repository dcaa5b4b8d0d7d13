# Shared procedures of the stages from the clock tree on

proc read_corner_libraries {} {
  define_corners slow fast
  foreach library $::env(LIBERTY) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIBERTY) {
    read_liberty -corner fast $library
  }
}

# A stage behind the tree reads the constraints with propagated clocks, so port delays count
# from the mean arrival at the registers.
proc load_corners {name} {
  read_corner_libraries
  read_db $::build/$name.odb
  set ::clock_tree_built 1
  read_constraints
}

# Routed parasitics from the platform's extraction rules, read back from the stage's SPEF, since
# the timer keeps its estimates until then
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/$::stage.spef
  read_spef $::build/$::stage.spef
}

# Setup and hold at each corner, one line each
proc report_corners {{step ""}} {
  set file [open $::reports/$::stage.txt a]
  foreach corner {slow fast} {
    set setup_tns 0.0
    foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0] {
      set setup_tns [expr {$setup_tns + [get_property $end slack]}]
    }
    set hold_tns 0.0
    set hold_ends 0
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0] {
      set hold_tns [expr {$hold_tns + [get_property $end slack]}]
      incr hold_ends
    }
    puts $file [format "stage %s%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f hold_ends %d" \
      $::stage [expr {$step eq "" ? "" : " ($step)"}] $corner [worst_slack -max -scene $corner] $setup_tns \
      [worst_slack -min -scene $corner] $hold_tns $hold_ends]
  }
  puts $file [format "stage %s%s limits: %d slew, %d capacitance, %d fanout" $::stage \
    [expr {$step eq "" ? "" : " ($step)"}] {*}[limit_violations]]
  close $file
}

# Pins over the SDC's and Liberty's limits, at any corner
proc limit_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# Clock arrivals: latest (slow, late derate) and earliest (fast, early derate) at every register
# and macro clock pin, the port registers' spread about the mean of every register, and the slowest
# clock edge.
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm GCLK] ne "NULL"} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {CLK clk}} {
        lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Registers that a port's paths start or end at, clock gates and the scan enable's fanout aside
proc port_registers {} {
  set registers {}
  set ends {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne $::scan_enable} {
      lappend ends {*}[get_fanout -from $port -endpoints_only]
    }
  }
  foreach port [all_outputs] {
    lappend ends {*}[get_fanin -to $port -startpoints_only]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet [get_full_name $cell]/GCLK]]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set registers [get_full_name $cell] 1
  }
  dict keys $registers
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]
}

proc report_clock_tree {} {
  set late {}
  set early {}
  set slew 0.0
  set slowest ""
  foreach pin [clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    set pin_slew [get_property $pin slew_max_rise]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slowest [get_full_name $pin]
    }
  }
  set file [open $::reports/$::stage.txt a]
  lassign [spread $late] mean low high
  puts $file [format "clock pins %d: slow latency mean %.1f, %+.1f to %+.1f; slowest edge %.1f ps at %s" \
    [llength $late] $mean $low $high $slew $slowest]
  lassign [spread $early] mean low high
  puts $file [format "clock pins: fast latency mean %.1f, %+.1f to %+.1f" $mean $low $high]
  set register_late {}
  set register_early {}
  foreach pin [clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend register_late [get_property $pin arrival_max_rise]
      lappend register_early [get_property $pin arrival_min_rise]
    }
  }
  set late {}
  set early {}
  set registers [port_registers]
  foreach register $registers {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq ""} {
      set pin [get_pins $register/clk]
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  # The skew limit holds each port register within a band about the mean of every register
  set mean [lindex [spread $register_late] 0]
  puts $file [format "port registers %d: slow %+.1f to %+.1f about the registers' mean %.1f" [llength $registers] \
    [expr {[tcl::mathfunc::min {*}$late] - $mean}] [expr {[tcl::mathfunc::max {*}$late] - $mean}] $mean]
  set mean [lindex [spread $register_early] 0]
  puts $file [format "port registers: fast %+.1f to %+.1f about the registers' mean %.1f" \
    [expr {[tcl::mathfunc::min {*}$early] - $mean}] [expr {[tcl::mathfunc::max {*}$early] - $mean}] $mean]
  close $file
}

# Markers that the router left, from its report
proc route_violations {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Clock gates on a built tree
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Moves a clock gate's clock pin (or a tree buffer's input) up the tree, one tree buffer at a time,
# while that brings the mean late arrival at the given clock pins closer to the target and every
# clock edge on the net that it joins stays within the tree's slew aim. Each gate that joins a net slows the edges of
# the others on it, so all of them count. Returns the levels moved.
proc raise_gate_clock {gate pins target {clock_pin CLK} {slew_limit ""}} {
  if {$slew_limit eq ""} {
    set slew_limit $::clock_slew
  }
  set clock [$gate findITerm $clock_pin]
  set levels 0
  while 1 {
    set before [mean_arrival $pins]
    set net [$clock getNet]
    set buffer [net_driver $net]
    if {$buffer eq "" || [lsearch -exact $::clock_buffers [[$buffer getMaster] getName]] < 0} break
    set upper [[$buffer findITerm A] getNet]
    $clock disconnect
    $clock connect $upper
    estimate_parasitics -placement
    set net_slew 0.0
    foreach load [get_pins -of_objects [get_nets [$upper getName]] -filter "direction == input"] {
      set net_slew [expr {max($net_slew, [get_property $load slew_max_rise])}]
    }
    if {abs([mean_arrival $pins] - $target) >= abs($before - $target) || $net_slew > $slew_limit} {
      $clock disconnect
      $clock connect $net
      estimate_parasitics -placement
      break
    }
    incr levels
  }
  return $levels
}

# Gives the clock gates on a clock-tree buffer's net that lie further than reach microns from it
# their own buffer, one for each group of gates within reach of each other, placed at the group's
# centre. Registers stay where the tree put them. Returns the buffers added.
proc split_far_clock_loads {reach cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch -exact $::clock_buffers [[$driver getMaster] getName]] < 0} continue
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getInst] findITerm GCLK] eq "NULL"} continue
      lassign [[$term getInst] getLocation] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance > $reach} {
        lappend far [list $term [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }

    # Groups of far loads
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load term x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        lassign $load term x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
      set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name clock_split \
        -net_name clock_split
      incr added
    }
  }
  return $added
}

# Middle of the early and late arrival of a rising clock edge at a pin, at one corner
proc middle_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc clock_driver_location {pin} {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  set driver [net_driver $net]
  lassign [$driver getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Puts in front of a clock pin the buffer among cells that brings the middle of the pin's arrival at SS
# closest to target, and returns it. Where none comes closer than the pin stands, it leaves the pin as it
# was and returns nothing.
proc delay_clock_pin {pin target cells} {
  set gap [expr {abs([middle_arrival $pin slow] - $target)}]
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location [clock_driver_location $pin] \
    -buffer_name clock_delay -net_name clock_delay]
  if {$buffer eq ""} {
    error "no buffer put in front of [get_full_name $pin]"
  }
  set best ""
  foreach cell $cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set trial [expr {abs([middle_arrival $pin slow] - $target)}]
    if {$trial < $gap} {
      set gap $trial
      set best $cell
    }
  }
  if {$best eq ""} {
    remove_buffers $buffer
    estimate_parasitics -placement
    return ""
  }
  replace_cell $buffer $best
  estimate_parasitics -placement
  set_dont_touch $buffer
  return $buffer
}

# Middle of the arrivals at SS over a sample of clock pins
proc sample_middle {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [middle_arrival $pin slow]}]
  }
  expr {$total / [llength $pins]}
}

# Puts in front of a clock branch's input, beside it, the buffer among cells that brings the middle of the
# sampled pins' arrivals at SS closest to target, and returns it. Where none comes closer, it leaves the branch as it was and
# returns nothing.
proc delay_clock_branch {input pins target cells} {
  set gap [expr {abs([sample_middle $pins] - $target)}]
  set box [[[sta::sta_to_db_pin $input] getInst] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $input -location $location \
    -buffer_name clock_delay -net_name clock_delay]
  if {$buffer eq ""} {
    error "no buffer put in front of [get_full_name $input]"
  }
  set best ""
  foreach cell $cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set trial [expr {abs([sample_middle $pins] - $target)}]
    if {$trial < $gap} {
      set gap $trial
      set best $cell
    }
  }
  if {$best eq ""} {
    remove_buffers $buffer
    estimate_parasitics -placement
    return ""
  }
  replace_cell $buffer $best
  estimate_parasitics -placement
  set_dont_touch $buffer
  return $buffer
}
