# rbc_lane ECO: the change applied to the signed-off lane, its cells placed beside their logic and
# globally routed
set build $::env(BUILD_DIR)
read_db $::env(FROZEN_DIR)/6_final.odb
source flow/common.tcl
source flow/rbc_lane/config.tcl
source flow/rbc_lane_eco/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# The change, one edit a line
set change [open $build/2_change.tsv]
set edits {}
foreach line [split [read $change] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend edits [split $line \t]
  }
}
close $change

# Cells and nets by their netlist names. The database escapes the brackets in a cell's name.
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}
set touched [dict create]

proc net_named {name} {
  global block nets
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Dead cells
set removed 0
foreach edit $edits {
  lassign $edit kind name
  if {$kind ne "remove"} {
    continue
  }
  set inst [dict get $insts $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
  dict unset insts $name
  incr removed
}

# New cells, rewired registers
# The new registers become scan flops of the same drive, as the floorplan made the others.
set added [dict create]
set scan_flops {}
set clock_pins {}
set rewired 0
foreach edit $edits {
  lassign $edit kind name
  switch $kind {
    cell {
      lassign $edit kind name master role
      if {$role eq "register"} {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
          error "new register $name is a $master, which has no scan twin"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
        lappend scan_flops $inst
      } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      }
      dict set insts $name $inst
      dict set added [$inst getName] $inst
    }
    pin {
      lassign $edit kind name pin net_name role
      set inst [dict get $insts $name]
      if {$role eq "constant"} {
        error "pin $name/$pin is tied to $net_name, and the change places no tie cells"
      }
      if {$role eq "clock"} {
        lappend clock_pins [list $inst $pin [dict get $nets $net_name]]
        continue
      }
      set net [net_named $net_name]
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] 1
    }
    rewire {
      lassign $edit kind name pin net_name
      set iterm [[dict get $insts $name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      set net [net_named $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
      incr rewired
    }
  }
}
global_connect
puts "Change: [dict size $added] cells added ([llength $scan_flops] scan flops), $rewired registers rewired,\
  $removed cells removed"

# Places
# Each new cell goes to the mean of the pins that its nets join, found by repeated averaging over
# the new cells. Nets of more than 24 pins take no part.
set cell_nets [dict create]
set net_cells [dict create]
set fixed [dict create]
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    dict lappend cell_nets $name [$net getName]
    dict lappend net_cells [$net getName] $name
    if {[dict exists $fixed [$net getName]]} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      if {![dict exists $added [[$other getInst] getName]]} {
        lappend points [center [$other getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict set fixed [$net getName] $points
  }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set place [dict create]
dict for {name inst} $added {
  set points {}
  if {[dict exists $cell_nets $name]} {
    foreach net [dict get $cell_nets $name] {
      lappend points {*}[dict get $fixed $net]
    }
  }
  if {[llength $points]} {
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  } else {
    dict set place $name $middle
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name position} $place {
    if {![dict exists $cell_nets $name]} {
      dict set next $name $position
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [dict get $cell_nets $name] {
      set points [dict get $fixed $net]
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          lappend points [dict get $place $other]
        }
      }
      if {![llength $points]} {
        continue
      }
      set sum_x [expr {$sum_x + [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set sum_y [expr {$sum_y + [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      incr count
    }
    dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $position}]
  }
  set place $next
}
dict for {name inst} $added {
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legal places for the new cells alone
set fillers [take_fillers $block]
set held [hold_placement $block $added]
detailed_placement
release_placement $held
set moves {}
dict for {name inst} $added {
  lappend moves [expr {[distance [dict get $place $name] [center $inst]] / [$block getDbUnitsPerMicron]}]
}
puts [format "Placement: %d new cells, moved %.2f um on average and %.2f um at most to a legal site" \
  [llength $moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]

# Scan
# Every chain takes an even number of the new flops, so that its end cell keeps the chain's
# polarity. A new flop goes in ahead of the nearest flop of its chain and shares that flop's
# scan enable net.
# A chain runs from flop to flop through the port buffers, the delay cells of hold repair and the
# inverter pairs of setup repair.
proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    set queue [list $net]
    while {$next eq "" && [llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc nearest {point flops} {
  set best {}
  foreach flop $flops {
    set gap [distance $point [center $flop]]
    if {![llength $best] || $gap < [lindex $best 1]} {
      set best [list $flop $gap]
    }
  }
  return $best
}

set chain_count [llength [get_ports {scan_in[*]}]]
set chains {}
set assigned [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [chain_flops $block $chain]
  dict set assigned $chain {}
}
set chained [llength [concat {*}$chains]]
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $scan_flops} {
    incr scan_count
  }
}
if {$chained != $scan_count} {
  error "the chains link $chained of the $scan_count scan flops"
}
foreach flop $scan_flops {
  set best {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set found [nearest [center $flop] [lindex $chains $chain]]
    if {![llength $best] || [lindex $found 1] < [lindex $best 2]} {
      set best [list $chain {*}$found]
    }
  }
  dict lappend assigned [lindex $best 0] [list $flop {*}[lrange $best 1 2]]
}
while {1} {
  set odd {}
  dict for {chain entries} $assigned {
    if {[llength $entries] % 2} {
      lappend odd $chain
    }
  }
  if {![llength $odd]} {
    break
  }
  lassign $odd from to
  set best {}
  set index 0
  foreach entry [dict get $assigned $from] {
    lassign $entry flop target gap
    set found [nearest [center $flop] [lindex $chains $to]]
    set cost [expr {[lindex $found 1] - $gap}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $index [list $flop {*}$found]]
    }
    incr index
  }
  dict set assigned $from [lreplace [dict get $assigned $from] [lindex $best 1] [lindex $best 1]]
  dict lappend assigned $to [lindex $best 2]
}
set followers [dict create]
dict for {chain entries} $assigned {
  foreach entry $entries {
    lassign $entry flop target
    dict set followers [$flop getName] $target
    set shift_in [$target findITerm SI]
    set previous [$shift_in getNet]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    $shift_in disconnect
    $shift_in connect [$output getNet]
    set enable [[$target findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    foreach net [list $previous [$output getNet] $enable] {
      dict set touched [$net getName] 1
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [chain_flops $block $chain]
  set end [[$block findInst "scan_chain${chain}_end"] getMaster]
  puts "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName],\
    ends in [$end getName] ([llength [dict get $assigned $chain]] new)"
}

# Clocks
# Each new flop joins the clock leaf of the chain flop that follows it, where that leaf belongs to
# its own clock, so that their shift path sees no skew. Otherwise it joins the leaf that drives
# the flops nearest to it.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [center $inst]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}
set trees [dict create]
foreach entry $clock_pins {
  lassign $entry inst pin root
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [tree_leaves $root]
  }
  set leaves [dict get $trees [$root getName]]
  set best {}
  if {[dict exists $followers [$inst getName]]} {
    set neighbour [[[dict get $followers [$inst getName]] findITerm CLK] getNet]
    foreach leaf $leaves {
      if {[lindex $leaf 0] eq $neighbour} {
        set best [list $neighbour 0]
      }
    }
  }
  if {![llength $best]} {
    set here [center $inst]
    foreach leaf $leaves {
      lassign $leaf net sinks
      foreach sink $sinks {
        set gap [distance $here $sink]
        if {![llength $best] || $gap < [lindex $best 1]} {
          set best [list $net $gap]
        }
      }
    }
  }
  if {![llength $best]} {
    error "clock [$root getName] of [$inst getName] reaches no flop"
  }
  [$inst findITerm $pin] connect [lindex $best 0]
  dict set touched [[lindex $best 0] getName] 1
}

# Fill, and global routes of every net whose pins changed
restore_fillers $block $fillers $added $fill_cells
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "Touched nets: [dict size $touched], [destroy_wires $block [dict keys $touched]] of them had wires"
global_route -end_incremental -congestion_report_file $build/3_place_congestion.rpt
check_placement -verbose

# Supplies of the new cells
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set touched_file [open $build/3_place.nets w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
write_db $build/3_place.odb
write_def $build/3_place.def
