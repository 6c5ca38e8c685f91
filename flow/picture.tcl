# Layout picture of a level from its DEF (make pictures)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Bus cells and nets
# The port buffers of the bus count as bus cells. A net at a bus port or from one bus cell to
# another is drawn as bus, and the scan links and scan enable tree that reach the logic are not.
proc at_bus_port {net} {
  foreach bterm [$net getBTerms] {
    if {[matches_any $::env(BUS_PORTS) [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [matches_any $::env(BUS_PORTS) [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

array set on_bus {}
foreach inst [$block getInsts] {
  if {[matches_any $::env(BUS_CELLS) [$inst getName]]} {
    set on_bus([$inst getName]) 1
  }
}

set bus_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [at_bus_port $net]} {
    lappend bus_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isCore]} {
        set on_bus([[$iterm getInst] getName]) 1
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [at_bus_port $net]} {
    continue
  }
  set driven 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[info exists on_bus([[$iterm getInst] getName])]} {
      if {[$iterm isOutputSignal]} {
        set driven 1
      } else {
        incr sinks
      }
    }
  }
  if {$driven && $sinks} {
    lappend bus_nets [$net getName]
  }
}

# Logic cells
set logic_cells {}
set bus_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[info exists on_bus([$inst getName])]} {
    lappend bus_cells [$inst getName]
  } else {
    lappend logic_cells [$inst getName]
  }
}

# Labels
# Each label names the instances that its pattern matches. It goes at their median position, in
# black over the cells and blocks, or just above the highest of them in white.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

set labels {}
foreach {pattern text place} $::env(LABELS) {
  set xs {}
  set ys {}
  set top 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  if {$xs eq {}} {
    error "Picture: no instance matches $pattern"
  }
  if {$place eq "above"} {
    lappend labels [median $xs] $top {bottom center} white $text
  } else {
    lappend labels [median $xs] [median $ys] center black $text
  }
}
puts "Picture: [llength $logic_cells] logic cells, [llength $bus_cells] bus cells,\
  [llength $bus_nets] bus nets, [expr {[llength $labels] / 5}] labels"

# Drawing
# Only the bus is wired, so that the top's M8 and M9 supply mesh hides nothing. Cells are drawn as
# highlights, because the viewer leaves out instances of less than a few pixels.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  foreach name $logic_cells {
    gui::highlight_inst $name 1
  }
  foreach name $bus_cells {
    gui::highlight_inst $name 3
  }
  foreach name $bus_nets {
    gui::highlight_net $name 3
  }
  foreach {x y anchor color text} $labels {
    add_label -position [list $x $y] -anchor $anchor -color $color -size $::env(LABEL_SIZE) $text
  }

  gui::fit
  save_image -width $::env(WIDTH) $::env(PNG)
} false
