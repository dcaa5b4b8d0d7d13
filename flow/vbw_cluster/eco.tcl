# vbw_cluster ECO

# Surplus hold buffers on the export inputs
# The column ends run from exp_in through the port buffer into the first slice of each column, whose
# hold arc already holds that slice's own margin. Hold repair before routing still puts buffers on
# some of them that the extracted wires show to be surplus, and each costs setup at SS on paths
# that have little. As in the slice, each path gives up hold buffers from the slice end while its FF
# hold slack stays at least 5 ps above the margin. The buffers are taken out in the database, since
# the resizer keeps a buffer that an input port drives. The port buffer behind such a buffer is
# marked dont_touch, which is lifted only while its input moves onto the port's net.
set db_block [ord::get_db_block]
extract_routed
set surplus {}
foreach port [get_ports exp_in_*] {
  set net [[$db_block findBTerm [get_full_name $port]] getNet]
  set chain {}
  set endpoint ""
  while 1 {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      set endpoint [get_pins [$inst getName]/[[[lindex $loads 0] getMTerm] getName]]
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $chain] == 0 || $endpoint eq ""} continue
  set slack [get_property $endpoint slack_min]
  foreach inst [lreverse $chain] {
    set in [get_pins [$inst getName]/A]
    set out [get_pins [$inst getName]/Y]
    set delay [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                         [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
    if {$slack - $delay < $hold_margin + 5.0} break
    set slack [expr {$slack - $delay}]
    lappend surplus [$inst getName]
  }
}
if {[llength $surplus] > 0} {
  set removing [dict create {*}[concat {*}[lmap name $surplus { list $name 1 }]]]
  set fixed {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $removing [$inst getName]]} {
      lappend fixed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach name $surplus {
    set inst [$db_block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads [lmap term [$out_net getITerms] { expr {[$term getInst] eq $inst ? [continue] : $term} }]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach term $loads {
      set load [$term getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $term disconnect
      $term connect $in_net
      $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  lassign $route_layers bottom top
  detailed_route -output_drc $reports/$stage.hold.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set file [open $reports/$stage.txt a]
  puts $file "surplus hold buffers removed on exp_in: [llength $surplus], router violations\
    [route_violations $reports/$stage.hold.drc.rpt]"
  close $file
} else {
  set file [open $reports/$stage.txt a]
  puts $file "surplus hold buffers removed on exp_in: 0"
  close $file
}
