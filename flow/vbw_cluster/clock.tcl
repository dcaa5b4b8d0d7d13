# vbw_cluster clock trees

# Clock gates
# The spine's gates take the slice's SLVT ICGx2, so that gated branches keep the same share of the insertion
# delay at SS and FF in both levels.
set db_block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$db_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}

# Core clock trunk
# An H-tree of SLVT buffers on computed points runs from the entry beside the west pin to the middle of the
# slices' clock pins, north and south to the midpoints between the row pairs, and on to one tap for each row,
# beside its two slices' clock pins. Buffers stand at most trunk_segment apart along the spine's centre line.
# Each tap drives its row's slice pins and the spine registers and gates nearest that row, and the tree builder
# builds only those leaves, which balances the spine's registers against the slices' own insertion delay.
set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set clock_net [$db_block findNet core_clk]
set row_pins [dict create]
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp {slice\D*(\d+)} [$inst getName] -> number
    set box [$iterm getBBox]
    dict lappend row_pins [expr {$number % 4}] [list $iterm [expr {[$box xCenter] / double($dbu)}] \
      [expr {[$box yCenter] / double($dbu)}]]
  } elseif {![$iterm isOutputSignal]} {
    lappend spine_sinks $iterm
  }
}
if {[lsort [dict keys $row_pins]] ne {0 1 2 3} || [llength [concat {*}[dict values $row_pins]]] != 8} {
  error "clock: expected two slice clock pins in each of four rows on core_clk"
}
set trunk_x 0.0
set row_y [dict create]
dict for {row pins} $row_pins {
  set sum_y 0.0
  foreach pin $pins {
    lassign $pin iterm x y
    set trunk_x [expr {$trunk_x + $x / 8.0}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set row_y $row [expr {$sum_y / [llength $pins]}]
}
set north_y [expr {([dict get $row_y 0] + [dict get $row_y 1]) / 2}]
set south_y [expr {([dict get $row_y 2] + [dict get $row_y 3]) / 2}]
set centre_y [expr {($north_y + $south_y) / 2}]

# Spine registers and gates go to the tap of the nearest row.
set tap_loads [dict create]
foreach iterm $spine_sinks {
  set y [expr {[[[$iterm getInst] getBBox] yCenter] / double($dbu)}]
  set nearest 0
  dict for {row ry} $row_y {
    if {abs($y - $ry) < abs($y - [dict get $row_y $nearest])} {
      set nearest $row
    }
  }
  dict lappend tap_loads $nearest [sta_pin $iterm]
}

# Puts repeaters on the straight way from a parent point to a child's input pin, so no stretch is longer
# than trunk_segment, and returns the input pin that the parent drives.
set trunk_buffers {}
proc trunk_edge {input from to name} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / $::trunk_segment)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($count + 1)}]
    set location [list [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]]
    set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $input -location $location \
      -buffer_name ${name}_repeater -net_name ${name}_repeater]
    lappend ::trunk_buffers $buffer
    set input [get_pins [get_full_name $buffer]/A]
  }
  return $input
}
proc trunk_node {inputs location name} {
  set inputs [concat {*}$inputs]
  set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $inputs -location $location -buffer_name $name \
    -net_name $name]
  lappend ::trunk_buffers $buffer
  get_pins [get_full_name $buffer]/A
}

# Taps
# Each row has two taps side by side. The slice tap drives the two slice pins, and the spine tap the spine's
# registers and gates, whose tree is later delayed to meet the slices' registers. On one net the tree builder
# delayed the spine's leaves well past the slices' insertion delay.
set taps [dict create]
set spine_taps [dict create]
dict for {row pins} $row_pins {
  set location [list $trunk_x [dict get $row_y $row]]
  set spine_tap [trunk_node [dict get $tap_loads $row] $location clock_tap_$row]
  dict set spine_taps $row [lindex $trunk_buffers end]
  set slice_tap [trunk_node [lmap pin $pins { sta_pin [lindex $pin 0] }] $location clock_slice_tap_$row]
  dict set taps $row [list $spine_tap $slice_tap]
}

# Row pairs, centre and entry
set north [trunk_node [list [trunk_edge [dict get $taps 0] [list $trunk_x $north_y] [list $trunk_x [dict get $row_y 0]] \
  clock_trunk_row0] [trunk_edge [dict get $taps 1] [list $trunk_x $north_y] [list $trunk_x [dict get $row_y 1]] \
  clock_trunk_row1]] [list $trunk_x $north_y] clock_trunk_north]
set south [trunk_node [list [trunk_edge [dict get $taps 2] [list $trunk_x $south_y] [list $trunk_x [dict get $row_y 2]] \
  clock_trunk_row2] [trunk_edge [dict get $taps 3] [list $trunk_x $south_y] [list $trunk_x [dict get $row_y 3]] \
  clock_trunk_row3]] [list $trunk_x $south_y] clock_trunk_south]
set centre [trunk_node [list [trunk_edge $north [list $trunk_x $centre_y] [list $trunk_x $north_y] clock_trunk_north] \
  [trunk_edge $south [list $trunk_x $centre_y] [list $trunk_x $south_y] clock_trunk_south]] \
  [list $trunk_x $centre_y] clock_trunk_centre]
set port_box [[lindex [[$db_block findBTerm core_clk] getBPins] 0] getBBox]
set entry_y [expr {[$port_box yCenter] / double($dbu)}]
set entry_x $trunk_x
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$port_box yCenter] && [$box yMax] > [$port_box yCenter]} {
    set entry_x [expr {[$box xMin] / double($dbu) + 1.0}]
  }
}
set entry [trunk_node [list [trunk_edge $centre [list $entry_x $entry_y] [list $trunk_x $centre_y] clock_trunk_entry]] \
  [list $entry_x $entry_y] clock_trunk_entry]

# The trunk is kept as built: its buffers and every net above the taps.
set trunk_nets {}
foreach buffer $trunk_buffers {
  set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  if {![string match clock_tap_* [get_full_name $net]]} {
    lappend trunk_nets $net
  }
}
lappend trunk_nets [get_nets core_clk]
set_dont_touch $trunk_buffers
set_dont_touch $trunk_nets
# The trunk's wires take the next width that the layers' width tables allow, five times the least on M4 and
# M5 and on M6 too, which cuts their resistance by as much. Twice the least width is not in the tables.
create_ndr -name clock_trunk -width {M2:M3 *1 M4:M5 0.12 M6 0.16} -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
detailed_placement
set report [open $reports/$stage.txt a]
puts $report [format "trunk: %d buffers, taps at x %.2f, rows at y %s, pairs at %.2f and %.2f, centre %.2f, entry %.2f %.2f" \
  [llength $trunk_buffers] $trunk_x [lmap row {0 1 2 3} { format %.2f [dict get $row_y $row] }] $north_y $south_y \
  $centre_y $entry_x $entry_y]
puts $report "clock gates: $gates as $clock_gate_cell"
dict for {row loads} $tap_loads {
  puts $report "tap $row: [llength $loads] spine registers and gates, 2 slice clock pins"
}
close $report

# Trees
set clock_tree_options {}
hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
report_cts -out_file $reports/$stage.cts.txt

# Far loads
# The tree builder clusters clock gates as sinks, and one leaf net reached five gates up to 140 um
# from its buffer, whose far edges took 113 ps at TT in flat timing. Buffering every clock wire
# over 60 um instead put buffers in the trunks and tripled the skew, so only far loads get their own.
set split [split_far_clock_loads $clock_load_reach $clock_split_buffer]

# Arrivals on the built tree
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set db_block [ord::get_db_block]
set report [open $reports/$stage.txt a]

# Slice insertion delay
# The slice's slow view gives the clock paths from its pin to its earliest and latest registers
# (min_clock_tree_path, max_clock_tree_path), tables over the pin's slew. The first entries stand for
# the sharp edges that the tree aims at.
set view [lsearch -inline -glob $::env(LIBERTY) *vbw_slice_slow.lib]
set file [open $view]
set text [read $file]
close $file
foreach bound {min max} {
  set pattern [string map [list BOUND $bound] {BOUND_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)}]
  if {![regexp $pattern $text -> slice_$bound]} {
    error "clock: no ${bound}_clock_tree_path in $view"
  }
}
set slice_insertion [expr {($slice_min + $slice_max) / 2}]
puts $report [format "slice insertion delay %.1f ps, earliest %.1f, latest %.1f (slow view)" $slice_insertion \
  $slice_min $slice_max]
puts $report "far clock loads: $split buffers added"

# Spine taps
# The slices' registers lie their insertion delay behind their pins. Each spine tap takes the clock buffers in
# front of it that bring the middle of its registers' arrivals at SS closest to the slices' registers, one at a
# time while that comes closer.
set ::clock_tree_built 1
unset_dont_touch $trunk_nets
unset_dont_touch $trunk_buffers
set slices [lsort [lmap inst [$db_block getInsts] { expr {[[$inst getMaster] getName] eq $macro_master ? [$inst getName] : [continue]} }]]
set slice_middle 0.0
foreach slice $slices {
  set slice_middle [expr {$slice_middle + ([middle_arrival [get_pins $slice/core_clk] slow] + $slice_insertion) / [llength $slices]}]
}
dict for {row tap} $spine_taps {
  set pins [lmap pin [get_fanout -from [get_pins [get_full_name $tap]/Y] -endpoints_only] {
    expr {[string match */CLK [get_full_name $pin]] ? $pin : [continue]} }]
  set sample [lmap index [lsearch -all $pins *] { expr {$index % max(1, [llength $pins] / 40) == 0 ? [lindex $pins $index] : [continue]} }]
  set before [sample_middle $sample]
  set added {}
  while 1 {
    set buffer [delay_clock_branch [get_pins [get_full_name $tap]/A] $sample $slice_middle $clock_buffers]
    if {$buffer eq ""} break
    lappend added [get_property $buffer ref_name]
  }
  puts $report [format "spine tap %d: %d registers, middle %.1f ps, %s, now %.1f ps; slices' registers %.1f ps" $row \
    [llength $pins] $before [expr {[llength $added] ? $added : "no buffer"}] [sample_middle $sample] $slice_middle]
}

# Slice clock pins
# Each slice pin then gets the clock buffer that brings the middle of its registers' arrivals at SS closest to
# the spine's mean, from which every port budget counts, or none.
set spine_middle [mean_clock_arrival core_clk slow]
foreach slice $slices {
  set pin [get_pins $slice/core_clk]
  set before [middle_arrival $pin slow]
  set buffer [delay_clock_pin $pin [expr {$spine_middle - $slice_insertion}] $clock_buffers]
  puts $report [format "slice %s: clock pin middle %.1f ps, %s, now %.1f ps; registers %.1f ps against the spine's %.1f ps" \
    $slice $before [expr {$buffer eq "" ? "no buffer" : [get_property $buffer ref_name]}] [middle_arrival $pin slow] \
    [expr {[middle_arrival $pin slow] + $slice_insertion}] $spine_middle]
}
set_dont_touch $trunk_nets
set_dont_touch $trunk_buffers

close $report

# Export nets
# The export bus runs from the die's edge straight into the slices and from slice to slice, where no rows
# stand. A repair buffer on it would stand in the spine, up to 180 um away, and hold buffers on the exp_in nets
# crowded the 5 um margin above the north slices at global route. The bus is left as wired, and the slices keep
# the hold margin that its port paths need.
set export_nets {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach term [$inst getITerms] {
    if {[string match exp_* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend export_nets [get_nets [[$term getNet] getName]]
    }
  }
}
set_dont_touch $export_nets
set report [open $reports/$stage.txt a]
puts $report "export nets left as wired: [llength $export_nets]"
close $report
