# Stage reports

proc design_area {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list $cells $area [expr {100.0 * $slvt / max(1, $cells)}]
}

# One line a stage for the run table, then the worst paths.
proc report_stage {{step ""}} {
  lassign [design_area] cells area slvt
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set file [open $::reports/$::stage.txt a]
  puts $file [format "stage %s%s cells %d area %.0f slvt %.1f%% setup_wns %.1f setup_tns %.1f hold_wns %.1f" \
    $::stage [expr {$step eq "" ? "" : " ($step)"}] $cells $area $slvt $setup_wns $setup_tns $hold_wns]
  close $file
  if {$step ne ""} return
  report_checks -path_delay max -group_path_count 200 -format end > $::reports/$::stage.endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    > $::reports/$::stage.paths.txt
}

# Worst setup paths by unit: the first level of a register's name, or its base name at the top.
proc unit_of {pin} {
  set name [regsub {/[^/]+$} $pin {}]
  set name [regsub -all {\\} $name {}]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return [regsub -all {\[[0-9]+\]} $unit {[*]}]
  }
  regsub -all {\[[0-9]+\]|\$.*$} $name {}
}

proc report_path_groups {name {count 2000}} {
  set groups {}
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    set key "[unit_of $from] -> [unit_of $to]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack $from $to]
    }
    lassign [dict get $groups $key] ends least
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [incr ends]]
    if {[llength $worst] < 40} {
      lappend worst [format "%9.1f  %s -> %s" $slack $from $to]
    }
  }
  set file [open $::reports/$::stage.$name.txt w]
  puts $file "worst $count setup endpoints by unit (start -> end): endpoints, worst slack (ps), worst path"
  foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
    lassign $value ends least from to
    puts $file [format "%-50s %6d %9.1f  %s -> %s" $key $ends $least $from $to]
  }
  puts $file "\nworst endpoints (ps)"
  puts $file [join $worst \n]
  close $file
}

# Overflow of the global route at placement, and where it is crowded
proc report_congestion {} {
  with_output_to_variable text {
    global_route -verbose -allow_congestion -congestion_report_file $::reports/$::stage.congestion.rpt
  }
  set file [open $::reports/$::stage.groute.log w]
  puts $file $text
  close $file
  set overflow unknown
  set usage unknown
  regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+ / +\d+ / +(\d+)} $text -> usage overflow
  set file [open $::reports/$::stage.txt a]
  puts $file "global route usage $usage%, overflow $overflow"
  close $file
  return $overflow
}

# Buffer and inverter tree of a port's net: levels, buffers and the largest fanout on any level
proc report_port_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  set levels 0
  set buffers 0
  set widest 0
  set sinks 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        incr fanout
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
    incr levels
  }
  set file [open $::reports/$::stage.txt a]
  puts $file "$port tree: $sinks sinks, $buffers buffers, $levels levels, largest fanout $widest"
  close $file
}
