# Read-back of a level's hand-off views

set failures 0
proc result {status name text} {
  puts [format "%-4s %-12s %s" $status $name $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}
proc finish {} {
  puts [format "%s views %s: %d item(s) failed" [expr {$::failures > 0 ? "FAIL" : "PASS"}] \
    [join [concat $::block $::check $::corner $::check_mode]] $::failures]
  exit [expr {$::failures > 0}]
}

# Runs a step and returns its error code, result and every message that it printed.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} value]
  set text [sta::redirect_string_end]
  return [list $code $value [lsearch -all -inline -not [split [string trim $text] \n] {}]]
}

# Runs a reading step, and fails on an error, or on a warning that the tool notes don't expect.
proc read_step {name script} {
  lassign [uplevel 1 [list captured $script]] code value messages
  set other {}
  foreach message $messages {
    set expected [string match {\[INFO *} $message]
    foreach pattern $::expected_messages {
      if {[regexp -- $pattern $message]} {
        set expected 1
      }
    }
    if {!$expected} {
      lappend other $message
    }
  }
  if {$code} {
    result FAIL $name $value
    finish
  }
  if {[llength $other] > 0} {
    result FAIL $name "[llength $other] message(s), such as [lindex $other 0]"
  }
  return $value
}

proc ps {value} {
  format %.1f $value
}

# Inputs
set block ?
set check ?
set corner ""
set check_mode ""
foreach name {CHECK_LEVEL VIEW_CHECK VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result FAIL inputs "$name is not set"
    finish
  }
}
set block $::env(CHECK_LEVEL)
set check $::env(VIEW_CHECK)
set views $::env(VIEWS)
catch {set corner $::env(CORNER)}
if {$check ni {abstract timing ports model}} {
  result FAIL inputs "VIEW_CHECK is '$check', not abstract, timing, ports or model"
  finish
}
if {$check ne "abstract" && $corner ni {slow typical fast}} {
  result FAIL inputs "CORNER is '$corner', not slow, typical or fast"
  finish
}
if {$check eq "timing"} {
  catch {set check_mode $::env(MODE)}
  if {$check_mode ni {func shift}} {
    result FAIL inputs "MODE is '$check_mode', not func or shift"
    finish
  }
}

# Tool notes give the wording of messages that are expected, such as linking without LEF.
set expected_messages {}
if {[info exists ::env(VIEW_TOOL_NOTES)] && $::env(VIEW_TOOL_NOTES) ne ""} {
  source $::env(VIEW_TOOL_NOTES)
}

# Every port bit of the level and its direction, from the netlist's declarations
proc declared_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
      if {$range eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $file
  return $ports
}

# Names of the first list that the second lacks
proc missing_names {names others} {
  set known {}
  foreach name $others {
    dict set known $name 1
  }
  set missing {}
  foreach name $names {
    if {![dict exists $known $name]} {
      lappend missing $name
    }
  }
  return $missing
}

if {$check eq "abstract"} {
  # Abstract, in the place-and-route tool
  define_corners slow typical fast
  foreach lef $::env(LEFS) {
    read_step lef {read_lef $lef}
  }
  read_step lef {read_lef $views/$block.lef}
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    result FAIL lef "$views/$block.lef holds no macro $block"
    finish
  }
  set ports [declared_ports $views/$block.v]
  set signals {}
  set supplies {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          dict set supplies $name [[$box getTechLayer] getName] 1
        }
      }
    } elseif {[llength [$term getMPins]] > 0} {
      lappend signals $name
    }
  }
  set missing [missing_names [dict keys $ports] $signals]
  set extra [missing_names $signals [dict keys $ports]]
  result [expr {[llength $missing] || [llength $extra] ? "FAIL" : "PASS"}] pins [format \
    "%d signal pins with shapes for %d ports of the netlist; missing %d %s, extra %d %s" [llength $signals] \
    [dict size $ports] [llength $missing] [lrange $missing 0 4] [llength $extra] [lrange $extra 0 4]]
  set supply_layer $::env(SUPPLY_LAYER)
  set supply_text {}
  set supply_ok [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}]
  dict for {name layers} $supplies {
    lappend supply_text "$name on [join [dict keys $layers] {, }]"
    if {[dict keys $layers] ne [list $supply_layer]} {
      set supply_ok 0
    }
  }
  result [expr {$supply_ok ? "PASS" : "FAIL"}] supply "[join $supply_text {; }] (expected VDD and VSS on $supply_layer)"
  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  result [expr {[dict size $blocked] ? "PASS" : "FAIL"}] obstruction "layers [join [dict keys $blocked] { }]"
  result PASS outline [format "%s %.3f x %.3f um, class %s" $block [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [$master getType]]

  # Timing views, in the place-and-route tool
  foreach view_corner {slow typical fast} {
    set file $views/${block}_$view_corner.lib
    read_step liberty {read_liberty -corner $view_corner $file}
    set cell [get_lib_cells -quiet ${block}_$view_corner/$block]
    if {$cell eq ""} {
      result FAIL liberty "$file holds no cell $block"
      continue
    }
    set pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set missing [missing_names [dict keys $ports] $pins]
    result [expr {[llength $missing] ? "FAIL" : "PASS"}] liberty \
      "$file: [llength $pins] pins, missing [llength $missing] [lrange $missing 0 4]"
  }

  # Netlist for LVS, in the place-and-route tool, with every cell's LEF
  read_step lvs {read_verilog $views/${block}_lvs.v}
  read_step lvs {link_design $block}
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
  }
  set physical [expr {[dict exists $counts CORE_SPACER] && [dict exists $counts CORE_WELLTAP]}]
  result [expr {$physical ? "PASS" : "FAIL"}] lvs \
    "$views/${block}_lvs.v: [join [lmap {type count} $counts {format "%s %d" $type $count}] {, }]"
  foreach supply {VDD VSS} {
    set pins 0
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
      set term [$inst findITerm $supply]
      if {$term ne "NULL"} {
        incr pins
        if {[$term getNet] ne "NULL" && [[$term getNet] getName] eq $supply} {
          incr joined
        }
      }
    }
    result [expr {$pins > 0 && $joined == $pins ? "PASS" : "FAIL"}] lvs \
      "$supply joins $joined of $pins cell pins $supply"
  }
  finish
}

# Timing sessions read the corner's libraries.
foreach library $::env(LIBERTY) {
  read_step liberty {read_liberty $library}
}

# Worst slack of the paths from input ports and of those to output ports
proc port_slack {delay} {
  set worst {}
  foreach paths [list [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] -group_path_count 1] \
      [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1]] {
    foreach path $paths {
      lappend worst [get_property $path slack]
    }
  }
  if {![llength $worst]} {
    result FAIL ports "no $delay path at the ports"
    finish
  }
  tcl::mathfunc::min {*}$worst
}

# The model's constraints
# A model has no registers, so both the model and the layout take the port budgets from the clock edge at
# the clock pins, in the flow's mode, which the models were written in.
proc read_port_constraints {} {
  set ::env(SDC_MODE) flow
  read_step constraints {read_sdc $::env(SDC)}
  set_propagated_clock [all_clocks]
}

if {$check in {timing ports}} {
  # Netlist and parasitics, in the timer
  read_step netlist {read_verilog $views/$block.v}
  set linked [read_step netlist {link_design -no_black_boxes $block}]
  if {!$linked} {
    result FAIL netlist "$views/$block.v has cells without a Liberty view"
    finish
  }
  result PASS netlist "$views/$block.v: [llength [get_cells *]] cells, [llength [get_ports *]] ports"
  set spef $views/${block}_$corner.spef
  read_step parasitics {read_spef $spef}

  # A driver without a load (an adder's unused output) needs no parasitics.
  lassign [captured {report_parasitic_annotation -report_unannotated}] code value lines
  set section ""
  set unloaded 0
  set listed {unannotated {} partial {}}
  foreach line $lines {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set loads [expr {$net eq "" ? "" : [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net]]}]
    if {$section eq "unannotated" && $loads eq ""} {
      incr unloaded
      continue
    }
    dict lappend listed $section $name
  }
  set none [dict get $listed unannotated]
  set part [dict get $listed partial]
  result [expr {$code || [llength $none] || [llength $part] ? "FAIL" : "PASS"}] parasitics [format \
    "%s: %d drivers with loads and without parasitics %s, %d in part %s, %d without loads" $spef [llength $none] \
    [lrange $none 0 2] [llength $part] [lrange $part 0 2] $unloaded]
}

if {$check eq "timing"} {
  # Constraints of one mode, in the timer
  read_step constraints {read_sdc $views/${block}_$check_mode.sdc}
  set clocks [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}]
  result [expr {[llength $clocks] ? "PASS" : "FAIL"}] constraints \
    "$views/${block}_$check_mode.sdc: [join $clocks {, }]"
  puts [format "timing %-7s %-5s setup %8s %10s hold %8s %10s" $corner $check_mode [ps [worst_slack -max]] \
    [ps [total_negative_slack -max]] [ps [worst_slack -min]] [ps [total_negative_slack -min]]]
  finish
}

if {$check eq "ports"} {
  read_port_constraints
  set row [format "ports %-7s layout setup %8s hold %8s" $corner [ps [port_slack max]] [ps [port_slack min]]]
  puts $row
  set file [open $::env(PORT_ROW) w]
  puts $file $row
  close $file
  finish
}

# Timing model in a wrapper of the same ports, in the timer
read_step model {read_liberty $views/${block}_$corner.lib}
set wrapper $::env(MODEL_WRAPPER)
set buses {}
set file [open $views/$block.v]
set out [open $wrapper w]
puts $out "module ${block}_model ("
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend buses $name
  } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
    break
  }
}
close $file
puts $out "  [join $buses ",\n  "]);"
puts $out "  [join $declarations "\n  "]"
puts $out "  $block u_model ([join [lmap name $buses {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_step model {read_verilog $wrapper}
if {![read_step model {link_design -no_black_boxes ${block}_model}]} {
  result FAIL model "the wrapper does not link to the $corner model"
  finish
}
read_port_constraints
set setup [port_slack max]
set hold [port_slack min]
puts [format "ports %-7s model  setup %8s hold %8s" $corner [ps $setup] [ps $hold]]

# The layout's row of the same corner
set file [open $::env(PORT_ROW)]
set layout [gets $file]
close $file
if {![regexp {layout setup +(\S+) hold +(\S+)} $layout -> layout_setup layout_hold]} {
  result FAIL model "no layout row in $::env(PORT_ROW)"
  finish
}
set tolerance $::env(MODEL_TOLERANCE)
set setup_gap [expr {$setup - $layout_setup}]
set hold_gap [expr {$hold - $layout_hold}]
result [expr {abs($setup_gap) <= $tolerance && abs($hold_gap) <= $tolerance ? "PASS" : "FAIL"}] model \
  [format "%s: setup %s against %s (%+.1f), hold %s against %s (%+.1f), within %s ps" $corner [ps $setup] \
    $layout_setup $setup_gap [ps $hold] $layout_hold $hold_gap $tolerance]
puts [format "model %-7s setup %8s %8s %+7.1f hold %8s %8s %+7.1f" $corner $layout_setup [ps $setup] $setup_gap \
  $layout_hold [ps $hold] $hold_gap]
finish
