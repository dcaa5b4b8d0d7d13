# Flat timing of vbw_cluster with every slice's own cells and wires

set failures 0
set estimate 0
proc result {status name text} {
  puts [format "%-4s %-12s %s" $status $name $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}
proc finish {} {
  set verdict [expr {$::failures > 0 ? "FAIL" : ($::estimate ? "ESTIMATE" : "PASS")}]
  puts [format "%s flat timing %s %s: %d item(s) failed%s" $verdict $::corner $::mode $::failures \
    [expr {$::estimate ? ", an estimate without the cluster's parasitics" : ""}]]
  if {$::row_file ne ""} {
    set file [open $::row_file w]
    puts -nonewline $file [join $::rows \n]
    puts $file [format "\nverdict  %-3s %-5s %s" $::corner $::mode $verdict]
    close $file
  }
  exit [expr {$::failures > 0}]
}

# Runs a step and returns its error code, result and every message that it printed.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} value]
  set text [sta::redirect_string_end]
  return [list $code $value [lsearch -all -inline -not [split [string trim $text] \n] {}]]
}

proc ps {value} {
  format %.1f $value
}

# Inputs
set rows {}
set row_file ""
set corner ?
set mode ?
foreach name {FLAT_CORNER SIGNOFF_MODE FLAT_LIBERTY FLAT_SLICE_NETLIST FLAT_CLUSTER_NETLIST FLAT_SLICE_SPEFS FLAT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    result FAIL inputs "$name is not set"
    finish
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
catch {set row_file $::env(FLAT_ROW)}
if {$corner ni {SS TT FF}} {
  result FAIL inputs "FLAT_CORNER is '$corner', not SS, TT or FF"
  finish
}
if {$mode ni {func shift}} {
  result FAIL inputs "SIGNOFF_MODE is '$mode', not func or shift"
  finish
}

# The cluster's SPEF may be left out only on request, and the run is then an estimate that never passes as
# sign-off, since every wire of the spine and between the slices counts as zero.
set cluster_spef ""
catch {set cluster_spef [string trim $::env(FLAT_CLUSTER_SPEF)]}
if {$cluster_spef eq ""} {
  if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"} {
    set estimate 1
    result WARN estimate "no cluster SPEF: the spine's wires and those between slices are not annotated, so every figure below is an estimate"
  } else {
    result FAIL inputs "FLAT_CLUSTER_SPEF is empty, which only FLAT_ESTIMATE=1 allows"
  }
}

set slice_spefs {}
foreach pair $::env(FLAT_SLICE_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> instance file]} {
    result FAIL inputs "FLAT_SLICE_SPEFS entry '$pair' is not INSTANCE=FILE"
    finish
  }
  lappend slice_spefs $instance $file
}
set files [concat $::env(FLAT_LIBERTY) [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_CLUSTER_NETLIST) $::env(FLAT_SDC)]]
if {$cluster_spef ne ""} {
  lappend files $cluster_spef
}
foreach {instance file} $slice_spefs {
  lappend files $file
}
set missing [lsearch -all -inline -not -exact [lmap file $files {expr {[file readable $file] ? "" : $file}}] ""]
if {[llength $missing] > 0} {
  result FAIL inputs "cannot read [join [lsort -unique $missing] {, }]"
  finish
}
result PASS inputs "corner $corner, mode $mode, [llength $::env(FLAT_LIBERTY)] Liberty files, [expr {[llength $slice_spefs] / 2}] slice SPEFs"

# Libraries
# Every corner reads the SRAM's typical view, its only one. The kit's own libraries warn about timing groups on
# output pins (1212), which OpenSTA ignores.
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  lassign [captured {read_liberty $library}] code value messages
  if {$code} {
    result FAIL liberty "$library: $value"
    finish
  }
  if {[llength $messages] > 0} {
    result FAIL liberty "$library: [llength $messages] messages, such as [lindex $messages 0]"
  }
}

# Netlists
# Physical-only cells (fill, taps, decaps) have no Liberty view and become empty black boxes. Any other cell
# without a view would cut its paths, so it fails. FLAT_TOOL_NOTES names the timer's own wording of a black
# box and its notes on linking without LEF, which are expected here.
set flat_expected_link_messages {}
set flat_black_box_messages {}
if {[info exists ::env(FLAT_TOOL_NOTES)] && $::env(FLAT_TOOL_NOTES) ne ""} {
  source $::env(FLAT_TOOL_NOTES)
}
lassign [captured {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_CLUSTER_NETLIST)
  link_design vbw_cluster
}] code linked messages
if {$code || !$linked} {
  result FAIL netlist "link_design vbw_cluster: $linked [lindex $messages 0]"
  finish
}
proc black_box {message name} {
  upvar 1 $name cell
  foreach pattern [concat {{module (\S+) not found\. Creating black box}} $::flat_black_box_messages] {
    if {[regexp -- $pattern $message -> cell]} {
      return 1
    }
  }
  return 0
}
proc expected_note {message} {
  foreach pattern $::flat_expected_link_messages {
    if {[regexp -- $pattern $message]} {
      return 1
    }
  }
  return 0
}
set physical {}
set expected {}
set other {}
foreach message $messages {
  if {[black_box $message cell] && [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    lappend physical $cell
  } elseif {[expected_note $message]} {
    lappend expected $message
  } else {
    lappend other $message
  }
}
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vbw_slice" *] {get_full_name $cell}]]
if {[llength $other] > 0} {
  result FAIL netlist "[llength $other] messages while linking, such as [lindex $other 0]"
} elseif {[llength $slices] == 0} {
  result FAIL netlist "no instance of vbw_slice in vbw_cluster"
} else {
  result PASS netlist "vbw_cluster linked flat with [llength $slices] slices ([join $slices { }]); physical-only cells [join $physical { }]; [llength $expected] expected note(s) on linking without LEF"
}

# Parasitics
# The cluster's SPEF goes first. A slice's SPEF then joins its port nets onto the cluster's nets, where a
# cluster SPEF read later would replace them.
set spef_messages {}
if {$cluster_spef ne ""} {
  lassign [captured {read_spef $cluster_spef}] code value messages
  if {$code} {
    result FAIL parasitics "$cluster_spef: $value"
  }
  lappend spef_messages {*}$messages
}
foreach {instance file} $slice_spefs {
  if {$instance ni $slices} {
    result FAIL parasitics "$instance, named for $file, is no slice instance of vbw_cluster"
    continue
  }
  lassign [captured {read_spef -path $instance $file}] code value messages
  if {$code} {
    result FAIL parasitics "$file onto $instance: $value"
  }
  lappend spef_messages {*}$messages
}
if {[llength $spef_messages] > 0} {
  result FAIL parasitics "[llength $spef_messages] messages while reading SPEF, such as [lindex $spef_messages 0]"
}

# Unannotated drivers, by the slice that holds them. A driver without a load (an adder's unused output) needs
# none. Without the cluster's SPEF, every net that leaves a slice lacks its outer part.
lassign [captured {report_parasitic_annotation -report_unannotated}] code value lines
set section ""
set counted {}
set listed {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counted $kind $count
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    result FAIL parasitics "unparsed annotation report line: $line"
    continue
  }
  set owner cluster
  if {[regexp {^([^/]+)/} $name -> top] && $top in $slices} {
    set owner $top
  }
  if {$section eq "unannotated" && ($owner ne "cluster" || !$estimate)} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || [get_pins -quiet -of_objects $net -filter "direction == input"] eq "" &&
          [get_ports -quiet -of_objects $net] eq ""} continue
    }
  }
  dict lappend listed $owner,$section $name
}
if {$code || ![dict exists $counted unannotated] || ![dict exists $counted "partially unannotated"]} {
  result FAIL parasitics "report_parasitic_annotation gave no counts: $value"
}
proc listed {owner section} {
  if {[dict exists $::listed $owner,$section]} {
    return [dict get $::listed $owner,$section]
  }
  return {}
}
foreach owner [concat cluster $slices] {
  set none [listed $owner unannotated]
  set part [listed $owner "partially unannotated"]
  set text "[llength $none] drivers without parasitics, [llength $part] partly annotated"
  if {[llength $none] > 0} {
    append text ", such as [lindex $none 0]"
  } elseif {[llength $part] > 0} {
    append text ", such as [lindex $part 0]"
  }
  if {$owner eq "cluster" && $estimate} {
    result WARN parasitics "$owner: $text (no cluster SPEF)"
  } elseif {[llength $none] > 0 || ([llength $part] > 0 && !$estimate)} {
    result FAIL parasitics "$owner: $text"
  } elseif {[llength $part] > 0} {
    result WARN parasitics "$owner: $text (its port nets, without the cluster SPEF)"
  } else {
    result PASS parasitics "$owner: $text"
  }
}

# Constraints
# The slices' clock tree is built, and the cluster's will be, so clocks are propagated and the port budgets
# count from the registers' mean arrival.
set ::clock_tree_built 1
lassign [captured {read_sdc $::env(FLAT_SDC)}] code value messages
if {$code} {
  result FAIL constraints "reading $::env(FLAT_SDC) stopped: $value"
  finish
} elseif {[llength $messages] > 0} {
  result FAIL constraints "[llength $messages] messages in $::env(FLAT_SDC), such as [lindex $messages 0]"
} else {
  result PASS constraints "$::env(FLAT_SDC) in mode $mode, propagated clocks, no message"
}

# The SRAM's single typical view takes 10% each way, as in the slice's own constraints, which the cluster's
# don't repeat since at the cluster the SRAM sits inside the slice's view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Unconstrained endpoints and inputs
# A pin that the timer lists but that a path delay bounds (the reset synchronizers) is constrained.
lassign [captured {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops \
  -multiple_clock -generated_clocks}] code value lines
set heading ""
set problems {}
set unread {}
set chain_heads {}
foreach line $lines {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    set heading $line
    dict set problems $heading {}
    continue
  }
  if {$heading eq ""} {
    result FAIL unconstrained "unparsed check_setup line: $line"
    continue
  }
  if {[regexp {unconstrained endpoint|input ports? missing set_input_delay} $heading]} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set direction [expr {[string match *input* $heading] ? "-from" : "-to"}]
    if {$object ne "" && [llength [find_timing_paths $direction $object -path_delay max]] > 0} continue

    # An input port that nothing reads ends no path.
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" &&
        [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] eq ""} {
      lappend unread $name
      continue
    }

    # In mode func the SDC cuts every path from the scan inputs, so the scan input of a chain's first flop,
    # which only a scan port reaches, is left untimed on purpose.
    if {$mode eq "func" && [regexp {/SI$} $name] && $object ne ""} {
      set starts [get_fanin -to $object -flat -startpoints_only]
      set others [lmap start $starts {expr {[string match scan_in* [get_full_name $start]] ? [continue] : $start}}]
      if {[llength $starts] > 0 && [llength $others] == 0} {
        lappend chain_heads $name
        continue
      }
    }
  }
  dict lappend problems $heading $name
}
if {[llength $unread] > 0} {
  result INFO unconstrained "[llength $unread] input port(s) that nothing reads: [join $unread { }]"
}
if {[llength $chain_heads] > 0} {
  result INFO unconstrained "[llength $chain_heads] chain heads whose scan input only the cut scan ports reach, such as [lindex $chain_heads 0]"
}
set clean 1
dict for {heading names} $problems {
  if {[llength $names] > 0 || ![regexp {unconstrained endpoint|input ports? missing set_input_delay} $heading]} {
    result FAIL unconstrained "$heading [llength $names] left after path delays, such as [lindex $names 0]"
    set clean 0
  }
}
if {$code} {
  result FAIL unconstrained "check_setup stopped: $value"
} elseif {$clean} {
  result PASS unconstrained "check_setup finds no endpoint, input or register clock without a constraint"
}

# Slack
# OCV derates come from the SDC, and uncertainty too.
foreach {check side} {setup max hold min} {
  lassign [captured {
    list [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]
  }] code value messages
  if {$code || [llength $value] != 3} {
    result FAIL $check "no slack figures: $value"
    continue
  }
  lassign $value worst total failing
  set text "WNS [ps $worst] ps, TNS [ps $total] ps, $failing failing endpoints"
  result [expr {$worst < 0 ? "FAIL" : "PASS"}] $check $text
  lappend rows [format "timing   %-3s %-5s %-5s %10s %14s %8d" $corner $mode $check [ps $worst] [ps $total] $failing]
}

puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# Paths across a slice boundary
# The export bus runs from the north port through each column's four slices to the south port. A slice pin of
# that bus whose net joins it to another slice's pin is chained; the others are column ends, which reach their
# cluster port through a port buffer or straight.
set inward {}
set outward {}
set chained {}
set column_ends {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port eq "core_clk"} continue
    if {[string match exp_* $port]} {
      set net [get_nets -quiet -of_objects $pin]
      set neighbours 0
      if {$net ni {"" NULL}} {
        foreach other [get_pins -quiet -of_objects $net] {
          set name [get_full_name $other]
          if {$name ne [get_full_name $pin] && [regexp {^([^/]+)/exp_} $name -> owner] && $owner in $slices} {
            incr neighbours
          }
        }
      }
      if {$neighbours == 0} {
        lappend column_ends $pin
      } elseif {$direction eq "input"} {
        lappend chained $pin
      }
    } elseif {$direction eq "input"} {
      lappend inward $pin
    } else {
      lappend outward $pin
    }
  }
}
foreach {class pins} [list spine_slice $inward slice_spine $outward slice_slice $chained column_end $column_ends] {
  if {[llength $pins] == 0} {
    result FAIL boundary "$class: no slice pins found"
    continue
  }
  foreach {check side} {setup max hold min} {
    lassign [captured {find_timing_paths -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack}] code ends messages
    if {$code || [llength $ends] == 0} {
      result FAIL boundary "$class $check: no constrained path through [llength $pins] slice pins $ends"
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set from [get_full_name [get_property [lindex $ends 0] startpoint]]
    set to [get_full_name [get_property [lindex $ends 0] endpoint]]
    result [expr {$worst < 0 ? "FAIL" : "PASS"}] boundary "$class $check worst [ps $worst] ps, $from to $to"
    lappend rows [format "boundary %-3s %-5s %-11s %-5s %10s  %s -> %s" $corner $mode $class $check [ps $worst] $from $to]
    puts "\nWorst $check paths, $class"
    report_checks -through $pins -path_delay $side -group_path_count 2 -endpoint_path_count 1 -fields {slew cap} -digits 1
  }
}

# Clock arrival at every register and SRAM clock pin
# A pin's arrival is the rising edge's, midway between early and late, as sign-off takes its latency.
proc region {name} {
  if {[regexp {^([^/]+)/} $name -> top] && $top in $::slices} {
    return $top
  }
  return spine
}
set arrivals {}
set memories [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] -filter "is_clock == 1"]
set memory_names [lmap pin $memories {get_full_name $pin}]
set registers [all_registers -edge_triggered -clock_pins]
foreach {kind pins} [list registers $registers SRAMs $memories] {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$kind eq "registers" && $name in $memory_names} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      result FAIL clocks "$name has clocks '$clocks', not exactly one"
      continue
    }
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict lappend arrivals [list $clocks $kind all] [list $time $name]
    dict lappend arrivals [list $clocks $kind [region $name]] [list $time $name]
  }
}
puts "\nClock arrival (ps, rising edge, midway between early and late)"
puts [format "%-11s %-9s %-8s %7s %8s %8s %8s %8s  %s" clock sinks region pins min mean max skew "earliest / latest"]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach kind {registers SRAMs} {
    foreach region [concat all spine $slices] {
      if {![dict exists $arrivals [list $clock $kind $region]]} continue
      set times [lsort -real -index 0 [dict get $arrivals [list $clock $kind $region]]]
      set low [lindex $times 0]
      set high [lindex $times end]
      set mean [expr {[tcl::mathop::+ {*}[lmap pair $times {lindex $pair 0}]] / [llength $times]}]
      set line [format "%-11s %-9s %-8s %7d %8s %8s %8s %8s" $clock $kind $region [llength $times] \
        [ps [lindex $low 0]] [ps $mean] [ps [lindex $high 0]] [ps [expr {[lindex $high 0] - [lindex $low 0]}]]]
      puts "$line  [lindex $low 1] / [lindex $high 1]"
      lappend rows "clock    [format %-3s $corner] [format %-5s $mode] $line"
    }
  }
}
if {![dict exists $arrivals [list core_clk registers all]]} {
  result FAIL clocks "no register clocked by core_clk"
}
puts "\nClock skew between launching and capturing registers"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Clock slew
# Every pin from the clock ports to the register and SRAM clock pins counts. The limit is the SDC's -clock_path
# transition, ASAP7's 60 ps, held at the typical corner.
set clock_slew_limit 60.0
set worst 0.0
set worst_pin ""
set sources [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]
set network 0
foreach pin [get_fanout -from $sources -flat] {
  if {[get_property $pin is_hierarchical] || ![get_property $pin is_clock]} continue
  incr network
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set text "largest clock slew [ps $worst] ps at $worst_pin, of $network clock pins (limit $clock_slew_limit ps at TT)"
if {$worst_pin eq ""} {
  result FAIL clock_slew "no clock pin found"
} elseif {$corner eq "TT" && $worst > $clock_slew_limit} {
  result FAIL clock_slew $text
} elseif {$corner eq "TT"} {
  result PASS clock_slew $text
} else {
  result INFO clock_slew $text
}
lappend rows [format "slew     %-3s %-5s %10s  %s" $corner $mode [ps $worst] $worst_pin]

finish
