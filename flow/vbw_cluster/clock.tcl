# vbw_cluster clock trees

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

# Slice clock pins
# The tree builder balances a slice by its latest register, which left the slice's registers about 20 ps
# ahead of the spine's mean, from which every port budget counts. Each slice pin therefore gets the clock
# buffer that brings the middle of its registers' arrivals at SS closest to the spine's mean, or none.
set ::clock_tree_built 1
set spine_middle [mean_clock_arrival core_clk slow]
set slices [lsort [lmap inst [$db_block getInsts] { expr {[[$inst getMaster] getName] eq $macro_master ? [$inst getName] : [continue]} }]]
foreach slice $slices {
  set pin [get_pins $slice/core_clk]
  set before [middle_arrival $pin slow]
  set buffer [delay_clock_pin $pin [expr {$spine_middle - $slice_insertion}] $clock_buffers]
  puts $report [format "slice %s: clock pin middle %.1f ps, %s, now %.1f ps; registers %.1f ps against the spine's %.1f ps" \
    $slice $before [expr {$buffer eq "" ? "no buffer" : [get_property $buffer ref_name]}] [middle_arrival $pin slow] \
    [expr {[middle_arrival $pin slow] + $slice_insertion}] $spine_middle]
}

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
