# ECO on the routed database
source flow/lib/setup.tcl
source flow/lib/backend.tcl
source flow/lib/report.tcl

load_corners 8_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Parasitics
# ECO_SPEF names the sign-off run's own SPEF, which then stands for both corners; without it the
# routed wires are extracted here.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  extract_routed
}
report_corners "before the ECO"

# Last violations
# Only new and resized cells move: the rest are locked around legalization, and the router
# mends the wires of the nets that changed.
set failing [expr {[tcl::mathop::+ {*}[limit_violations]] > 0}]
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
    set failing 1
  }
}
if {$failing} {
  set db_block [ord::get_db_block]
  set masters {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set placed {}
  dict for {name master} $masters {
    set inst [$db_block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  lassign $route_layers bottom top
  detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set file [open $reports/$stage.txt a]
  puts $file "router violations [route_violations $reports/$stage.drc.rpt]"
  close $file
}

# Block steps
if {[file exists flow/$block/eco.tcl]} {
  source flow/$block/eco.tcl
}

save_stage
extract_routed
report_stage
report_corners
