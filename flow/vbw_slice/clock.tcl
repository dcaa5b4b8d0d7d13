# vbw_slice clock tree

# Clock gates
set db_block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$db_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}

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
puts $report "clock gates: $gates as $clock_gate_cell"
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

# Late port-register leaves
# The skew limit keeps every port register within 5% of the period of the mean of all registers.
# Sign-off read the first export stage's leaves 38 to 40 ps after that mean at SS, while the rest
# of its branch sat 23 to 27 ps late. A leaf buffer whose port registers lag the mean by over half
# that band takes its input further up the tree while that brings them closer to it, the latest
# leaves first. The nets up there already carry edges over the tree's slew aim in this estimate,
# so a move may slow them to the clock pins' limit at most. Moving the whole branch instead put the first stage 21 ps
# early, which its exp_in paths, slowed by hold buffers, could not afford.
set mean [mean_arrival $register_pins]
set band [expr {0.05 * [get_property [lindex [all_clocks] 0] period]}]
set leaves {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffer [net_driver $net]
  if {$buffer eq "" || [lsearch -exact $clock_buffers [[$buffer getMaster] getName]] < 0} continue
  set pins {}
  foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[dict exists $ports [get_full_name [get_cells -of_objects $load]]]} {
      lappend pins $load
    }
  }
  if {[llength $pins] > 0} {
    lappend leaves [list $buffer $pins [mean_arrival $pins]]
  }
}
foreach leaf [lsort -real -decreasing -index 2 $leaves] {
  lassign $leaf buffer pins
  set before [mean_arrival $pins]
  if {$before - $mean < 0.5 * $band} continue
  set levels [raise_gate_clock $buffer $pins $mean A $clock_pin_slew]
  puts $report [format "late leaf %s: %d port registers, %d levels up, mean arrival %.1f ps (was %.1f)" \
    [$buffer getName] [llength $pins] $levels [mean_arrival $pins] $before]
}

# Late leaves that stay late
# One level up can be no better while a net further up is, so a leaf that is still late tries the
# nets above it in turn and takes the first that brings its port registers to the mean or before it
# within the clock pins' slew limit, or else the one that brings them closest. Delay buffers then go
# in front of the leaf, one at a time beside it, while each brings them closer to the mean. What is
# left late takes stronger buffers below, the leaf first and then each buffer above it in turn. The
# first export stage's leaves sat up to 45 ps late behind BUFx4f and BUFx6f buffers on long wires.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set delays 0
foreach leaf [lsort -real -decreasing -index 2 $leaves] {
  lassign $leaf buffer pins
  set before [mean_arrival $pins]
  if {$before - $mean < 0.5 * $band} continue
  set input [$buffer findITerm A]
  set home [$input getNet]
  set best $home
  set best_gap [expr {abs($before - $mean)}]
  set driver [net_driver $home]
  while {$driver ne "" && [lsearch -exact $clock_buffers [[$driver getMaster] getName]] >= 0} {
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set net_slew 0.0
    foreach load [get_pins -of_objects [get_nets [$upper getName]] -filter "direction == input"] {
      set net_slew [expr {max($net_slew, [get_property $load slew_max_rise])}]
    }
    set arrival [mean_arrival $pins]
    if {$net_slew <= $clock_pin_slew && $arrival <= $mean} {
      set best $upper
      break
    }
    if {$net_slew <= $clock_pin_slew && abs($arrival - $mean) < $best_gap} {
      set best $upper
      set best_gap [expr {abs($arrival - $mean)}]
    }
    set driver [net_driver $upper]
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  set added 0
  while {$mean - [mean_arrival $pins] >= 0.5 * $band} {
    set gap [expr {abs([mean_arrival $pins] - $mean)}]
    set name "clock_leaf_delay_$delays"
    set delay [odb::dbInst_create $db_block $delay_master $name]
    set box [$buffer getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $db_block "${name}_net"]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    estimate_parasitics -placement
    if {abs([mean_arrival $pins] - $mean) >= $gap} {
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr delays
    incr added
  }
  puts $report [format "late leaf %s: input on %s, %d delay buffers, mean arrival %.1f ps (was %.1f)" \
    [$buffer getName] [[$input getNet] getName] $added [mean_arrival $pins] $before]
}

set ladder {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
foreach leaf [lsort -real -decreasing -index 2 $leaves] {
  lassign $leaf buffer pins
  set before [mean_arrival $pins]
  if {$before - $mean < 0.5 * $band} continue
  set sized 0
  set inst $buffer
  while {$inst ne "" && [mean_arrival $pins] - $mean >= 0.5 * $band} {
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      set old [$inst getMaster]
      set arrival [mean_arrival $pins]
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
      estimate_parasitics -placement
      if {abs([mean_arrival $pins] - $mean) < abs($arrival - $mean)} {
        incr sized
        continue
      }
      $inst swapMaster $old
      estimate_parasitics -placement
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
    if {$inst ne "" && [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
      set inst ""
    }
  }
  puts $report [format "late leaf %s: %d size steps, mean arrival %.1f ps (was %.1f)" [$buffer getName] $sized \
    [mean_arrival $pins] $before]
}
close $report
