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
set label_cells {}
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
  lappend label_cells $xs $ys
  if {$place eq "above"} {
    lappend labels [median $xs] $top {bottom center} white $text
  } else {
    lappend labels [median $xs] [median $ys] center black $text
  }
}
puts "Picture: [llength $logic_cells] logic cells, [llength $bus_cells] bus cells,\
  [llength $bus_nets] bus nets, [expr {[llength $labels] / 5}] labels"

# Marks
# MARKS picks instances by glob pattern, and the first capture of MARK_GROUP (a regular expression)
# in an instance's name gives its group. Every group is framed in red MARK_MARGIN um outside its
# cells and labelled with its name on a red tag beside the frame, at the side where the tag covers
# the least of the other frames and labels. Without MARK_GROUP each pattern is one group, unlabelled.
# The text sizes are estimates at a scale a little below the fit's, so that they are generous.
set die [$block getDieArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set px_per_um [expr {0.9 * $::env(WIDTH) / ([lindex $die_box 2] - [lindex $die_box 0])}]

proc text_size {text} {
  list [expr {0.75 * $::env(LABEL_SIZE) * [string length $text] / $::px_per_um}] \
    [expr {1.6 * $::env(LABEL_SIZE) / $::px_per_um}]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}
}

set frames {}
set tags {}
if {[info exists ::env(MARKS)]} {
  set groups [dict create]
  foreach pattern $::env(MARKS) {
    set found 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match $pattern $name]} {
        continue
      }
      incr found
      set group $pattern
      if {[info exists ::env(MARK_GROUP)] && ![regexp $::env(MARK_GROUP) $name -> group]} {
        error "Picture: MARK_GROUP does not match $name"
      }
      set box [$inst getBBox]
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
      dict set groups $group $bounds
    }
    if {!$found} {
      error "Picture: no instance matches mark $pattern"
    }
  }

  set margin $::env(MARK_MARGIN)
  foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $group] x0 y0 x1 y1
    lappend frames $group [list \
      [expr {max([ord::dbu_to_microns $x0] - $margin, [lindex $die_box 0])}] \
      [expr {max([ord::dbu_to_microns $y0] - $margin, [lindex $die_box 1])}] \
      [expr {min([ord::dbu_to_microns $x1] + $margin, [lindex $die_box 2])}] \
      [expr {min([ord::dbu_to_microns $y1] + $margin, [lindex $die_box 3])}]]
  }

  # Labels clear of the frames
  # A label over its cells that covers a frame moves to the nearest of its own cells, within three
  # lines, where it covers no frame and no label before it. Its black text stays readable there,
  # on the cells, which it would not be on the bare die.
  set taken [dict values $frames]
  set moved {}
  foreach {x y anchor color text} $labels {xs ys} $label_cells {
    lassign [text_size $text] width height
    set bottom [expr {$anchor eq "center" ? $y - $height / 2 : $y}]
    set shift {0 0}
    if {$anchor eq "center"} {
      set nearest [lsort -real -index 0 [lmap cx $xs cy $ys { list [expr {hypot($cx - $x, $cy - $y)}] $cx $cy }]]
      foreach candidate [linsert $nearest 0 [list 0 $x $y]] {
        lassign $candidate distance cx cy
        if {$distance > 3 * $height} {
          break
        }
        set box [list [expr {$cx - $width / 2}] [expr {$bottom + $cy - $y}] [expr {$cx + $width / 2}] \
          [expr {$bottom + $cy - $y + $height}]]
        set cover 0
        foreach other $taken {
          set cover [expr {$cover + [overlap_area $box $other]}]
        }
        if {$cover == 0} {
          set shift [list [expr {$cx - $x}] [expr {$cy - $y}]]
          break
        }
      }
    }
    lassign $shift dx dy
    lappend taken [list [expr {$x + $dx - $width / 2}] [expr {$bottom + $dy}] [expr {$x + $dx + $width / 2}] \
      [expr {$bottom + $dy + $height}]]
    lappend moved [expr {$x + $dx}] [expr {$y + $dy}] $anchor $color $text
  }
  set labels $moved

  # Tags
  # The sides are tried in the order above, below, right and left, each kept inside the die, and a
  # tie goes to the earlier one.
  if {[info exists ::env(MARK_GROUP)]} {
    foreach {group frame} $frames {
      lassign $frame x0 y0 x1 y1
      lassign [text_size $group] width height
      set middle [expr {($y0 + $y1 - $height) / 2}]
      set best {}
      foreach {x y} [list $x0 $y1  [expr {$x1 - $width}] $y1  $x0 [expr {$y0 - $height}] \
          [expr {$x1 - $width}] [expr {$y0 - $height}]  $x1 $middle  [expr {$x0 - $width}] $middle] {
        set x [expr {min(max($x, [lindex $die_box 0]), [lindex $die_box 2] - $width)}]
        set y [expr {min(max($y, [lindex $die_box 1]), [lindex $die_box 3] - $height)}]
        set tag [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set cover 0
        foreach other $taken {
          set cover [expr {$cover + [overlap_area $tag $other]}]
        }
        if {$best eq {} || $cover < $best_cover} {
          set best $tag
          set best_cover $cover
        }
      }
      if {$best_cover > 0} {
        puts "Picture: the label of $group covers [format %.1f $best_cover] um2 of other frames and labels"
      }
      lappend taken $best
      lappend tags $best $group
    }
  }

  # Frames
  # A highlighted net's shapes are the only filled boxes the viewer draws on request, so each frame
  # is four strips of a net made for the picture, and each tag is one box of it. The highlight fill
  # is translucent, so every box is drawn three times over to make it solid. The database is never
  # written.
  if {[$block findNet picture_marks] ne "NULL"} {
    error "Picture: the design has a net picture_marks"
  }
  set tech [ord::get_db_tech]
  set layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]
  set wire [odb::dbSWire_create [odb::dbNet_create $block picture_marks] NONE]
  set line [ord::microns_to_dbu [expr {3 / $px_per_um}]]
  foreach {group frame} $frames {
    lassign [lmap value $frame { ord::microns_to_dbu $value }] x0 y0 x1 y1
    for {set copy 0} {$copy < 3} {incr copy} {
      odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $line}] NONE
      odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $line}] $x1 $y1 NONE
      odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $line}] $y1 NONE
      odb::dbSBox_create $wire $layer [expr {$x1 - $line}] $y0 $x1 $y1 NONE
    }
  }
  foreach {tag group} $tags {
    lassign [lmap value $tag { ord::microns_to_dbu $value }] x0 y0 x1 y1
    for {set copy 0} {$copy < 3} {incr copy} {
      odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  puts "Picture: [dict size $groups] marked groups, [expr {[llength $tags] / 2}] group labels"
}

# Nets
# NETS names nets whose wiring is drawn in blue over the cells. Each wire is widened to two pixels, or
# a short rewired net would vanish among the cells, and is drawn as a box of a net made for the picture,
# as the frames are. Vias are left out, and so is a net that has kept no wiring, such as the output of a
# gate that a metal change has left dead.
if {[info exists ::env(NETS)]} {
  if {[$block findNet picture_nets] ne "NULL"} {
    error "Picture: the design has a net picture_nets"
  }
  set tech [ord::get_db_tech]
  set layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]
  set net_wire [odb::dbSWire_create [odb::dbNet_create $block picture_nets] NONE]
  set half [expr {[ord::microns_to_dbu [expr {2 / $px_per_um}]] / 2}]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set drawn 0
  set bare 0
  foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Picture: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr bare
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set copy 0} {$copy < 3} {incr copy} {
          odb::dbSBox_create $net_wire $layer [expr {min([$box xMin], $x - $half)}] \
            [expr {min([$box yMin], $y - $half)}] [expr {max([$box xMax], $x + $half)}] \
            [expr {max([$box yMax], $y + $half)}] NONE
        }
        incr drawn
      }
    }
  }
  puts "Picture: [expr {[llength $::env(NETS)] - $bare}] nets drawn with $drawn wires, $bare without wiring"
}

# Legend
# MARK_LEGEND and NET_LEGEND go below the die, side by side in the colours of their marks, in a strip
# added to the picture's area. The area is a whole number of database units per pixel wide, or the
# picture comes out a pixel narrower than WIDTH.
set legends {}
if {[info exists ::env(MARK_LEGEND)]} {
  lappend legends $::env(MARK_LEGEND) red
}
if {[info exists ::env(NET_LEGEND)]} {
  lappend legends $::env(NET_LEGEND) blue
}
if {$legends ne {}} {
  lassign $die_box x0 y0 x1 y1
  set units [$block getDbUnitsPerMicron]
  set width [expr {ceil(($x1 - $x0 + 20 / $px_per_um) * $units / $::env(WIDTH)) * $::env(WIDTH) / $units}]
  set border [expr {($width - ($x1 - $x0)) / 2}]
  set legend [list $x0 [expr {$y0 - $border / 2}]]
  set area [list [expr {$x0 - $border}] [expr {$y0 - $border - [lindex [text_size [lindex $legends 0]] 1]}] \
    [expr {$x1 + $border}] [expr {$y1 + $border}]]
}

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
  if {[info exists ::env(NETS)]} {
    gui::highlight_net picture_nets 7
  }
  foreach {x y anchor color text} $labels {
    add_label -position [list $x $y] -anchor $anchor -color $color -size $::env(LABEL_SIZE) $text
  }
  if {$frames ne {}} {
    gui::highlight_net picture_marks 4
  }
  foreach {tag text} $tags {
    lassign $tag x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -color white \
      -size $::env(LABEL_SIZE) $text
  }

  gui::fit
  if {$legends ne {}} {
    lassign $legend x y
    foreach {text color} $legends {
      add_label -position [list $x $y] -anchor {top left} -color $color -size $::env(LABEL_SIZE) $text
      set x [expr {$x + [lindex [text_size "$text  "] 0]}]
    }
    save_image -area $area -width $::env(WIDTH) $::env(PNG)
  } else {
    save_image -width $::env(WIDTH) $::env(PNG)
  }
} false
