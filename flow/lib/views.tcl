source flow/lib/setup.tcl

set views $build/views
file mkdir $views
set layout $::env(SOURCE_STAGE)
set ::clock_tree_built 1

if {[info exists ::env(CORNER)]} {
  # Timing view of one corner
  # Each corner gets a session of its own, since with several loaded every view takes the slow
  # clock-to-output. The constraints are read without port drivers, which the model would count
  # into every arc.
  set corner $::env(CORNER)
  read_libraries
  read_db $build/$layout.odb
  set ::block_view 1
  read_constraints
  read_spef $views/${block}_$corner.spef
  write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib
} elseif {[info exists ::env(MODE)]} {
  # Constraints of one mode, with the clocks propagated
  # The port budgets count from the register nearest the mean clock arrival at SS, which is chosen here
  # with the routed wires. The session holds one corner, so the driving cell names no library and the
  # file serves every corner.
  read_libraries
  read_db $build/$layout.odb
  read_spef $build/$layout.spef
  set ::env(SDC_MODE) $::env(MODE)
  read_sdc $::env(SDC)
  write_sdc $views/${block}_$::env(MODE).sdc
} else {
  # Abstract, netlists and parasitics
  read_libraries
  read_db $build/$layout.odb
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$block.v
  write_verilog -include_pwr_gnd $views/${block}_lvs.v

  # The platform's extraction rules hold one RC corner, so every corner gets the final stage's
  # extraction. The copies are written anew, since make must see them as newer than the abstract.
  foreach corner {slow typical fast} {
    set source [open $build/$layout.spef rb]
    set copy [open $views/${block}_$corner.spef wb]
    fcopy $source $copy
    close $copy
    close $source
  }
}
