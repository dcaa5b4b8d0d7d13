# vbw_slice ECO

# Corridor column ends
# A corridor column is an M5 wire of the layer's least width, as narrow as its V5 cuts, which the via rule draws as wide as the M6 strap, so
# a cut at a column's end has no M5 beyond it on any side, where the rule asks for 11 nm on two
# opposite sides. The cut at each end of every column goes. The column keeps its other cuts, one on
# every M6 strap of its net, and its stacks down to the rails.
set db_block [ord::get_db_block]
set column_dbu [[[ord::get_db_tech] findLayer M5] getWidth]
set removed 0
foreach net_name {VDD VSS} {
  set swires [[$db_block findNet $net_name] getSWires]
  set columns {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] != $column_dbu} continue
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5"} continue
      lassign [$box getViaXY] x y
      foreach column $columns {
        lassign $column column_x low high
        if {$x == $column_x && ([$box yMin] <= $low || [$box yMax] >= $high)} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
set file [open $reports/$stage.txt a]
puts $file "corridor column end cuts removed: $removed"
close $file
