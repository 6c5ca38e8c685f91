# rbc_lane ECO: placement holds, fill and rerouting shared by the ECO steps

# Every placed cell outside the free set is locked, and the returned list unlocks them again.
proc hold_placement {block free} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_placement {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Fillers by name, master, place and orientation, removed to give the new cells room
proc take_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  remove_fillers
  return $fillers
}

# The fillers come back under their own names wherever no moved cell took their sites, and new
# fillers close the gaps that are left. Only the free cells can have moved onto a filler's sites.
proc restore_fillers {block fillers free fill_cells} {
  set db [ord::get_db]
  set taken [dict create]
  dict for {name inst} $free {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix ECO_FILLER_ $fill_cells
  global_connect
  puts "Fill: $restored of [llength $fillers] fillers restored, the gaps filled anew"
}

# Nets whose pins changed lose their wires, so that the router lays them again.
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Each net by the pins it joins, and each cell by its master and place, to find what a step changed
proc layout_snapshot {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set snapshot net [$net getName] [lsort $pins]
  }
  foreach inst [$block getInsts] {
    dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc changed_nets {block before} {
  set after [layout_snapshot $block]
  set names [dict create]
  dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      dict set names $name 1
    }
  }
  dict for {name place} [dict get $after inst] {
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $names]
}
