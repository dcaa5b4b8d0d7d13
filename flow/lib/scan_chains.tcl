# Scan insertion on the database: flop swap after the floorplan, stitching after placement

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $term connect $net
  }
  return $net
}

# Cells left driving nothing (the ties and buffers of the RTL's idle scan outputs) are removed.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} return
      lappend drivers [$term getInst]
    }
    set next "NULL"
    foreach inst $drivers {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set next [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Every plain flop becomes the scan flop of the same size, with the same name and nets, and
# every clock gate's test enable goes to the scan enable.
proc swap_scan_flops {pattern replacement enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp $pattern $plain]} continue
    set scan_master [$db findMaster [regsub $pattern $plain $replacement]]
    set name [$inst getName]
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan_inst findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set term [$inst findITerm SE]
    if {$term eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
    set net [$term getNet]
    if {$net ne $enable} {
      $term disconnect
      $term connect $enable
      remove_dead_drivers $net
      incr gates
    }
  }
  list $swapped $gates
}

# Each chain covers one horizontal band of the core, in an even number of strips swept east to
# west and back, so that it starts and ends near the spine-facing pins. A synchronizer's first
# stage is followed at once by its second stage, so it feeds nothing else and ends no chain.
proc stitch_scan_chains {chains first_stage} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set strips [expr {2 * int(ceil([llength $band] / 800.0))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {$strip * [llength $band] / $strips}] \
        [expr {($strip + 1) * [llength $band] / $strips - 1}]]
      set sense [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $sense -index 1 $part] {
        lappend order [lindex $flop 0]
      }
    }
    lappend orders $order
  }

  set placed_after {}
  foreach inst [lmap flop $flops { lindex $flop 0 }] {
    if {![string match $first_stage [$inst getName]]} continue
    set second [second_stage $inst]
    if {$second ne ""} {
      dict set placed_after $second $inst
    }
  }
  set orders [lmap order $orders {
    set kept [lmap inst $order { expr {[dict exists $placed_after $inst] ? [continue] : $inst} }]
    set joined {}
    foreach inst $kept {
      lappend joined $inst
      dict for {second first} $placed_after {
        if {$first eq $inst} {
          lappend joined $second
        }
      }
    }
    set joined
  }]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    foreach inst [lindex $orders $chain] {
      set term [$inst findITerm SI]
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $previous
      set previous [output_net $inst QN]
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    remove_dead_drivers $old
    $port connect $previous
    lappend lengths [llength [lindex $orders $chain]]
  }
  return $lengths
}

# The flop whose D pin the first stage's output reaches, through buffers and inverters.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[[$term getMTerm] getName] eq "D" && [$load findITerm SI] ne "NULL"} {
        return $load
      }
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Chain order by clock leaf
# Chains are stitched before the tree exists, so neighbours on a chain often hang on different leaves of it, and
# hold repair then pads nearly every such link. Once the tree is built, each chain keeps its flops but takes them
# leaf by leaf, the leaves in the order in which the chain first reached them and the flops of a leaf in their old
# order. A synchronizer's first stage keeps its second stage right behind it. The chain's last flop stays last,
# because the way from it to scan_out can run through a repair buffer that also drives logic, which must keep
# its source. Returns the links between leaves before and after.

# The scan input or the chain's scan output that a net reaches through buffers and inverters, as
# {target hop}: target is the flop (or the port's name), and hop the pin or port on the net itself on that way.
proc scan_successor {net chain} {
  set queue [list [list $net ""]]
  for {set depth 0} {$depth < 64 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach item $queue {
      lassign $item current hop
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list scan_out [expr {$hop eq "" ? $bterm : $hop}]]
        }
      }
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set first [expr {$hop eq "" ? $term : $hop}]
        if {[[$term getMTerm] getName] eq "SI" && [$inst findITerm QN] ne "NULL"} {
          return [list $inst $first]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] $first]
            }
          }
        }
      }
    }
    set queue $next
  }
  return ""
}

# The flops of a chain in order, with the net that feeds the first one's scan input and the pin or port
# that leaves the last one's output for scan_out.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set found [scan_successor $net $chain]
  if {$found eq "" || [lindex $found 0] eq "scan_out"} {
    error "scan chain $chain: no flop after scan_in\[$chain\]"
  }
  set start [[[lindex $found 0] findITerm SI] getNet]
  set order {}
  while {[lindex $found 0] ne "scan_out"} {
    set inst [lindex $found 0]
    if {[llength $order] > 100000} {
      error "scan chain $chain does not end"
    }
    lappend order $inst
    set found [scan_successor [[$inst findITerm QN] getNet] $chain]
    if {$found eq ""} {
      error "scan chain $chain: nothing after [$inst getName]"
    }
  }
  list $start $order [lindex $found 1]
}

proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc leaf_links {order} {
  set links 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[clock_leaf [lindex $order $index]] ne [clock_leaf [lindex $order $index-1]]} {
      incr links
    }
  }
  return $links
}

proc order_chains_by_leaf {chains first_stage} {
  set before 0
  set after 0
  foreach chain $chains {
    lassign [chain_flops $chain] start order tail
    set units {}
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {[string match $first_stage [$inst getName]] && $index + 1 < [llength $order]} {
        incr index
        lappend units [list [clock_leaf $inst] [list $inst [lindex $order $index]]]
      } else {
        lappend units [list [clock_leaf $inst] [list $inst]]
      }
    }
    set last [lindex $units end]
    set leaves {}
    set members [dict create]
    foreach unit [lrange $units 0 end-1] {
      lassign $unit leaf insts
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf {*}$insts
    }
    set new_order [concat {*}[lmap leaf $leaves { dict get $members $leaf }] [lindex $last 1]]
    if {[llength $new_order] != [llength $order]} {
      error "scan chain $chain: [llength $new_order] flops after ordering, [llength $order] before"
    }

    # Stitch again. Buffers that fed only scan inputs are left without loads and go.
    set block [ord::get_db_block]
    set dropped {}
    set previous $start
    foreach inst $new_order {
      set term [$inst findITerm SI]
      lappend dropped [[$term getNet] getName]
      $term disconnect
      $term connect $previous
      set previous [output_net $inst QN]
    }
    foreach name [lsort -unique $dropped] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dead_drivers $net
      }
    }
    incr before [leaf_links $order]
    incr after [leaf_links $new_order]
  }
  list $before $after
}
