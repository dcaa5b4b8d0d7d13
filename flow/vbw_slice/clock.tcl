# vbw_slice clock tree

# Register tree
set clock_tree_options {}
hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
report_cts -out_file $reports/$stage.cts.txt

# Far loads
# The tree builder clusters clock gates as sinks, and one leaf net reached five gates up to 140 um
# from its buffer, whose far edges took 113 ps at TT in flat timing. Buffering every clock wire
# over 60 um instead put buffers in the trunks and tripled the skew, so only far loads get their own.
set split [split_far_clock_loads $clock_load_reach $clock_split_buffer]

# Export stage buffers
# The tree's buffers join no placement group, so legalization lined up the buffers of each export
# stage in the rows at its region's edge, up to 58 um from their registers, and those rows drew the
# slice's highest supply current. A clock buffer whose every load is in the second stage's region
# joins it, from the leaves up. The first stage's buffers stay where the tree put them, since moved
# they made that branch 26 ps late and broke the port registers' skew.
set db_block [ord::get_db_block]
set joined 0
set moved 1
while {$moved} {
  set moved 0
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffer [net_driver $net]
    if {$buffer eq "" || [$buffer getGroup] ne "NULL"} continue
    if {[lsearch -exact $clock_buffers [[$buffer getMaster] getName]] < 0} continue
    set groups {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set group [[$term getInst] getGroup]
      lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] eq "export_second"} {
      [$db_block findGroup [lindex $groups 0]] addInst $buffer
      incr moved
      incr joined
    }
  }
}

# Arrivals on the built tree
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set register_pins [lmap pin [clock_pins] { expr {[string match */clk [get_full_name $pin]] ? [continue] : $pin} }]
set mean [mean_arrival $register_pins]
set report [open $reports/$stage.txt a]
puts $report [format "register clock pins %d, mean arrival %.1f ps" [llength $register_pins] $mean]
puts $report "far clock loads: $split buffers added"
puts $report "export stage clock buffers: $joined joined their regions"

# SRAM clocks
# Every macro is clocked through its own clock gate, which the tree balances against the
# registers. The macros ask for 50 ps of hold on every input, so each gate's clock is taken
# from further up the tree until the macro's clock leads the mean register arrival by about
# sram_clock_lead. Setup into the macros pays for that lead, and hold repair then needs few
# cells at their pins.
foreach macro [$db_block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  set clock_pin [get_pins [$macro getName]/clk]
  set gate [net_driver [[$macro findITerm clk] getNet]]
  while {[$gate findITerm GCLK] eq "NULL"} {
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  set levels [raise_gate_clock $gate [list $clock_pin] [expr {$mean - $sram_clock_lead}]]
  puts $report [format "sram clock %s: %d levels up, arrival %.1f ps" [$macro getName] $levels \
    [get_property $clock_pin arrival_max_rise]]
}

# Port register gates
# The export stages sit behind their own clock gates, whose branches came out up to 40 ps late.
# Port budgets count from the mean register arrival, so a gate that clocks port registers is
# taken up the tree while that brings its registers closer to the mean.
set ports [dict create]
foreach register [port_registers] {
  dict set ports $register 1
}
foreach gate [$db_block getInsts] {
  if {[$gate findITerm GCLK] eq "NULL"} continue
  set pins [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only]
  set pins [lmap pin $pins { expr {[string match */CLK [get_full_name $pin]] ? $pin : [continue]} }]
  set clocks_ports 0
  foreach pin $pins {
    if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
      set clocks_ports 1
    }
  }
  if {!$clocks_ports} continue
  set before [mean_arrival $pins]
  set levels [raise_gate_clock $gate $pins $mean]
  puts $report [format "port gate %s: %d registers, %d levels up, mean arrival %.1f ps (was %.1f)" [$gate getName] \
    [llength $pins] $levels [mean_arrival $pins] $before]
}
close $report
