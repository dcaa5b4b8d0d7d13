source flow/lib/setup.tcl
source flow/lib/backend.tcl
source flow/lib/report.tcl

read_corner_libraries
read_db $build/6_placed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Block clock tree
source flow/$block/clock.tcl

# Scan chains by clock leaf
source flow/lib/scan_chains.tcl
if {[info exists spine_chains]} {
  set chains [dict keys $spine_chains]
} else {
  set chains [lsearch -all [lrepeat $scan_chains 0] 0]
}
lassign [order_chains_by_leaf $chains $synchronizer_first_stage] before after
set file [open $reports/$stage.txt a]
puts $file "scan links between clock leaves: $before before ordering by leaf, $after after"
close $file

# Constraints behind the tree
# Port delays count from the mean clock arrival at the registers, which the SDC can only find
# on a built tree, so it is read again before any repair.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners "after the tree"

# Repair at both corners
hook repair_design
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# A block may raise the hold repair's cap on new buffers, which is a fifth of its cells by default.
set hold_options {}
if {[info exists hold_buffer_percent]} {
  set hold_options [list -max_buffer_percent $hold_buffer_percent]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement

# Timing behind the tree
estimate_parasitics -placement
check_placement -verbose
report_stage
report_corners
report_clock_tree
report_path_groups groups

save_stage
