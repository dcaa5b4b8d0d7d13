# vbw_cluster constraints (ps, fF)
source /opt/signoff/sdc.tcl

# Modes
# Sign-off names the mode. The layout flow asks for mode flow, the functional clocks with scan_en free, so that
# shift paths get hold repair in the same runs.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 709.0}]
set fabric_period [expr {$mode eq "shift" ? 10000.0 : 2000.0}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_transition 30 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so the chains are not timed at the functional clocks.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so the chains are timed at 100 MHz.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  # The layout flow leaves scan_en free for its tree and for hold repair on the chains. It only changes around
  # shift at 100 MHz, so its setup at the functional clocks is not asked for.
  set_false_path -setup -from [get_ports scan_en]
}

# Electrical limits
set_max_transition 150 [current_design]
set_max_transition 60 -clock_path [all_clocks]
set_max_fanout 32 [current_design]

# Drivers and loads
# Timing views are written without drivers, which the model would add to every arc.
if {![info exists ::block_view] || !$::block_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# In mode shift every port keeps half of the 10 ns period.
set shift [expr {$mode eq "shift"}]
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

proc port_group {direction pattern} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

# Raster quad ports
set quad_delay [expr {($shift ? 0.50 : 0.40) * $core_period}]
set_input_delay {*}$core_outside -max $quad_delay [port_group input quad_*]
set_input_delay {*}$core_outside -min 0 [port_group input quad_*]
set_output_delay {*}$core_outside -max $quad_delay [port_group output quad_*]
set_output_delay {*}$core_outside -min 0 [port_group output quad_*]

# AXI4 to L2
set axi_delay [expr {0.50 * $core_period}]
set_input_delay {*}$core_outside -max $axi_delay [port_group input axi_*]
set_input_delay {*}$core_outside -min 0 [port_group input axi_*]
set_output_delay {*}$core_outside -max $axi_delay [port_group output axi_*]
set_output_delay {*}$core_outside -min 0 [port_group output axi_*]

# Export bus
set export_delay [expr {($shift ? 0.50 : 0.45) * $core_period}]
set_input_delay {*}$core_outside -max $export_delay [port_group input exp_*]
set_input_delay {*}$core_outside -min 0 [port_group input exp_*]
set_output_delay {*}$core_outside -max $export_delay [port_group output exp_*]
set_output_delay {*}$core_outside -min 0 [port_group output exp_*]

# AHB-Lite registers
set ahb_delay [expr {0.50 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $ahb_delay [port_group input ahb_*]
set_input_delay {*}$fabric_outside -min 0 [port_group input ahb_*]
set_output_delay {*}$fabric_outside -max $ahb_delay [port_group output ahb_*]
set_output_delay {*}$fabric_outside -min 0 [port_group output ahb_*]

# Scan ports
# Chains 0 to 35 shift on core_clk and chain 36 on fabric_clk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend scan_core_in [get_ports scan_in[$chain]]
  lappend scan_core_out [get_ports scan_out[$chain]]
}
set scan_core_delay [expr {0.50 * $core_period}]
set scan_fabric_delay [expr {0.50 * $fabric_period}]
set_input_delay {*}$core_outside -max $scan_core_delay [concat $scan_core_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $scan_core_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max $scan_core_delay $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$fabric_outside -max $scan_fabric_delay [get_ports scan_in[36]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[36]]
set_output_delay {*}$fabric_outside -max $scan_fabric_delay [get_ports scan_out[36]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[36]]
if {$mode eq "func"} {
  # Scan ports carry data only in mode shift. In mode func the last flop of each chain still drives scan_out,
  # up to 900 um from a north slice, and scan_in still reaches the first scan input, but the tester neither
  # launches nor samples them.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*] ;# the chains' outputs, as above
} elseif {$mode eq "flow"} {
  # The flow keeps hold on the scan ports for the chains and leaves their setup to mode shift, as above.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*] ;# as above
}

# Clock domain crossings
set crossing_bound [expr {min($core_period, $fabric_period)}]
# Every path between core_clk and fabric_clk either enters a two-flop synchronizer or starts at handshake registers
# that hold their value while the synchronized request or acknowledge is on its way. Each direction is bounded to
# one core period, so that held data settles ahead of the synchronizer delay.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# no hold check between unrelated clocks
# The same bound from fabric_clk to core_clk
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# no hold check between unrelated clocks

# Asynchronous resets
# Both reset pins are asynchronous and reach only the reset synchronizers in the spine, so they are bounded to one
# core period in place of an input delay.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] $crossing_bound
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] ;# no clock launches a reset pin

# While fabric_rst_n is low, HREADYOUT is forced high and HRESP low, through gates and no register. Those paths have
# no launching clock, so they are bounded to the fabric period, of which the output delay takes the same share as on
# the other AHB outputs.
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}] \
  $fabric_period

# While core_rst_n is low, AWVALID, WVALID and ARVALID are forced low through gates, since the AXI4 rule holds
# from the pin's fall and the valid registers reset only on the third core edge after it. Those paths have no
# launching clock either, so they are bounded to the core period, of which the output delay takes the same share as
# on the other AXI4 outputs.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {axi_awvalid axi_wvalid axi_arvalid}] \
  $core_period
