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
# The slice's slow view gives the delay from its clock pin to its registers as max_clock_tree_path, a table
# over the pin's slew. The first entry stands for the sharp edges that the tree aims at.
set view [lsearch -inline -glob $::env(LIBERTY) *vbw_slice_slow.lib]
set file [open $view]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> slice_insertion]} {
  error "clock: no max_clock_tree_path in $view"
}
puts $report [format "slice insertion delay %.1f ps (slow view)" $slice_insertion]
puts $report "far clock loads: $split buffers added"

# Spine registers near each slice
# A slice's neighbours are the spine's registers within its rows, whose mean the slice's registers should meet.
proc spine_register_pins {ylow yhigh} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$y >= $ylow && $y < $yhigh} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}
set spine_pins [spine_register_pins 0 [[$db_block getDieArea] yMax]]
set spine_mean [mean_arrival $spine_pins]
puts $report [format "spine register clock pins %d, mean arrival %.1f ps" [llength $spine_pins] $spine_mean]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$db_block getInsts]] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set pin [get_pins [$inst getName]/core_clk]
  set arrival [get_property $pin arrival_max_rise]
  set near [mean_arrival [spine_register_pins [$box yMin] [$box yMax]]]
  puts $report [format "slice %s: clock pin %.1f ps, registers %.1f ps, spine registers beside it %.1f ps" \
    [$inst getName] $arrival [expr {$arrival + $slice_insertion}] $near]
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
