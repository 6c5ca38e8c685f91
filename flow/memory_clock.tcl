# Memory clock gates: the clock gates whose gated clock drives a macro's clock pin, their place
# beside the pin, and their join to the register tree. A level whose memories are clocked straight
# from the tree has none, and these steps then change nothing.

proc memory_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend gates [list $inst $iterm]
        break
      }
    }
  }
  return $gates
}

# Each gate takes the given cell and stands outside the macro's edge, level with the clock pin.
# Detailed placement then moves it to the nearest free site.
proc place_memory_clock_gates {cell halo} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set halo [ord::microns_to_dbu $halo]
  foreach entry [memory_clock_gates] {
    lassign $entry gate pin
    $gate swapMaster $master
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
      set x [expr {[$macro xMin] - $halo - [$master getWidth]}]
    } else {
      set x [expr {[$macro xMax] + $halo}]
    }
    $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts "Memory clock gate: [$gate getName] ($cell) at the clock pin of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
}

# The gates leave the clock net while the tree is built, so that the tree does not balance their
# clock pins with the registers.
proc detach_memory_clock_gates {} {
  set gates {}
  foreach entry [memory_clock_gates] {
    set gate [lindex $entry 0]
    set clock_pin [$gate findITerm CLK]
    lappend gates [list $gate [$clock_pin getNet]]
    $clock_pin disconnect
  }
  return $gates
}

# A leaf buffer of the register tree, reached from the clock port through buffers alone
proc tree_leaf_buffers {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {!$registers || $driver eq ""} {
      continue
    }
    set buffer $driver
    while {[string match BUF* [[$buffer getMaster] getName]]} {
      set input [[$buffer findITerm A] getNet]
      if {$port in [lmap term [$input getBTerms] { $term getName }]} {
        lappend leaves $driver
        break
      }
      set buffer ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        break
      }
    }
  }
  return $leaves
}

# Rising clock arrival at a pin, midway between early and late
proc rise_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The gates of each memory join the register tree where its clock pins come closest to the
# registers' mean arrival at SS. The candidates are the nets that feed the leaf buffer nearest to
# the memory, up to the first level below the root: the root net and the port stay unloaded, since
# their slew sets every register's arrival. The wire from a trunk net counts as much as the gate's
# own delay, so each candidate is tried in place and timed, memory by memory, in two passes.
proc attach_memory_clock_gates {gates port} {
  if {![llength $gates]} {
    return
  }
  set block [ord::get_db_block]
  set leaves [tree_leaf_buffers $port]
  if {![llength $leaves]} {
    error "the clock tree has no leaf buffers to join the memory clock gates to"
  }

  # Gates by memory
  set memories {}
  foreach entry $gates {
    set gate [lindex $entry 0]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set memory [[$iterm getInst] getName]
        dict lappend memories $memory $gate
        dict lappend memory_pins $memory [get_pins $memory/[[$iterm getMTerm] getName]]
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
      }
    }
  }

  # Candidate nets of each memory, the gates on the leaf's feed to start
  dict for {memory members} $memories {
    set box [[lindex $members 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
      set leaf_box [$leaf getBBox]
      set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set chain {}
    set buffer $nearest
    while {$buffer ne ""} {
      set net [[$buffer findITerm A] getNet]
      lappend chain $net
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
    }
    dict set chains $memory [lrange $chain 0 [expr {max(0, [llength $chain] - 3)}]]
    foreach gate $members {
      [$gate findITerm CLK] connect [lindex $chain 0]
    }
  }

  # Target: the registers' mean arrival with every gate on its leaf's feed
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set times {}
  foreach pin [all_registers -rise_clock $port -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
      lappend times [rise_arrival $pin SS $port]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Memory clock gates: register mean arrival %.1f ps at SS over %d registers" $mean [llength $times]]

  foreach pass {1 2} {
    dict for {memory members} $memories {
      set best ""
      foreach net [dict get $chains $memory] {
        foreach gate $members {
          [$gate findITerm CLK] disconnect
          [$gate findITerm CLK] connect $net
        }
        estimate_parasitics -placement
        set at [expr {[tcl::mathop::+ {*}[lmap pin [dict get $memory_pins $memory] { rise_arrival $pin SS $port }]] \
          / [llength [dict get $memory_pins $memory]]}]
        if {$best eq "" || abs($at - $mean) < abs($best_at - $mean)} {
          set best $net
          set best_at $at
        }
      }
      foreach gate $members {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
      }
      if {$pass == 2} {
        puts [format "Memory clock: %s fed from %s, its clock pins at %.1f ps (%+.1f ps from the mean)" $memory \
          [$best getName] $best_at [expr {$best_at - $mean}]]
      }
    }
  }
  estimate_parasitics -placement
}
