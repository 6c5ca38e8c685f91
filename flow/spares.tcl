# Spare cell groups (plan, Revision F)
#
# Run after global placement and before the scan stitch and the clock tree. The groups cover the level's
# own registers, read from the database: each domain of spare_domains in its order places groups at
# registers of its own, by a greedy cover, until each of its registers lies within spare_cover_radius
# (Manhattan) of a group's centre. A domain with a minimum count shrinks its radius by 0.5 um until the
# cover reaches it. Groups of a domain cover every register near them, so a later domain only covers
# what is still out of reach. Each group is one row of cells, at the free row place nearest its
# register, placed FIRM so that legalisation works round it.
#
# A level's settings give:
#   spare_group_cells    masters of one group, west to east; the scan flop last
#   spare_domains        clock port, minimum group count: the domains in cover order
#   spare_cover_radius   um: the plan's 20 um less the margin kept for legalisation
#   spare_gap_sites      sites between the group's cells and at its ends (the level's placement padding)
#
# Every spare is named spare_g<NN>_<n>_<kind> and its tie nets spare_g<NN>_lo and spare_g<NN>_hi. The
# insertion writes the record spares.csv (group, instance, master, domain, place, orientation) that the
# spare check compares with the final database.

# Clock port of a register: its clock pin's net, followed back through buffers to a port
proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    set net [$input getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    error "no clock port found for [$inst getName]"
  }
  [lindex [$net getBTerms] 0] getName
}

proc spare_is_register {inst} {
  expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Registers of the level's own logic: {name x y domain}, x and y in um at the cell's centre
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_is_register $inst]} {
      set box [$inst getBBox]
      lappend registers [list [$inst getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [spare_clock_port $inst]]
    }
  }
  return $registers
}

# Greedy cover of the points (lists {x y}) by centres taken from the candidates (the same kind of list):
# the indices of the chosen candidates, each covering the most points still out of reach, the lower
# index first on a tie. Points in buckets of the radius keep the neighbour search short.
proc spare_greedy_cover {candidates points radius} {
  set buckets [dict create]
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend buckets [expr {int(floor($x / $radius))}],[expr {int(floor($y / $radius))}] $index
    incr index
  }
  set reach {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    set bx [expr {int(floor($cx / $radius))}]
    set by [expr {int(floor($cy / $radius))}]
    set near {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        if {[dict exists $buckets [expr {$bx + $dx}],[expr {$by + $dy}]]} {
          foreach i [dict get $buckets [expr {$bx + $dx}],[expr {$by + $dy}]] {
            lassign [lindex $points $i] x y
            if {abs($x - $cx) + abs($y - $cy) <= $radius} {
              lappend near $i
            }
          }
        }
      }
    }
    lappend reach $near
  }
  set open [dict create]
  for {set i 0} {$i < [llength $points]} {incr i} {
    dict set open $i 1
  }
  set chosen {}
  while {[dict size $open]} {
    set best -1
    set best_gain 0
    set c 0
    foreach near $reach {
      set gain 0
      foreach i $near {
        if {[dict exists $open $i]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $c
        set best_gain $gain
      }
      incr c
    }
    if {$best < 0} {
      error "spare cover: [dict size $open] points out of every candidate's reach"
    }
    lappend chosen $best
    foreach i [lindex $reach $best] {
      dict unset open $i
    }
  }
  set chosen [spare_reverse_delete $chosen $reach]
  # Spread: each centre moves to the candidate farthest from the other centres among those that reach
  # every point it alone covers, so that a late pick does not stand beside an earlier one; then reverse
  # delete again.
  for {set round 0} {$round < 2} {incr round} {
    set moved {}
    set index 0
    foreach c $chosen {
      incr index
      set others [concat $moved [lrange $chosen $index end]]
      set covered [dict create]
      foreach other $others {
        foreach i [lindex $reach $other] {
          dict set covered $i 1
        }
      }
      set unique [lmap i [lindex $reach $c] { if {[dict exists $covered $i]} continue; set i }]
      set best $c
      set best_spread -1
      set k 0
      foreach candidate $candidates {
        lassign $candidate kx ky
        set feasible 1
        foreach i $unique {
          lassign [lindex $points $i] x y
          if {abs($x - $kx) + abs($y - $ky) > $radius} {
            set feasible 0
            break
          }
        }
        if {$feasible} {
          set spread Inf
          foreach other $others {
            lassign [lindex $candidates $other] ox oy
            set spread [expr {min($spread, abs($ox - $kx) + abs($oy - $ky))}]
          }
          if {$spread > $best_spread} {
            set best $k
            set best_spread $spread
          }
        }
        incr k
      }
      lappend moved $best
    }
    set chosen [spare_reverse_delete $moved $reach]
  }
  return $chosen
}

# Reverse delete: a centre whose points all lie in reach of the others goes, the earliest chosen first.
proc spare_reverse_delete {chosen reach} {
  foreach c $chosen {
    set count [dict create]
    foreach other $chosen {
      foreach i [lindex $reach $other] {
        dict incr count $i
      }
    }
    set needed 0
    foreach i [lindex $reach $c] {
      if {[dict get $count $i] == 1} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set chosen [lsearch -all -inline -not -exact $chosen $c]
    }
  }
  return $chosen
}

# Group centres by domain: a list of {x y domain radius covered}
proc spare_plan {registers} {
  global spare_domains spare_cover_radius
  set centres {}
  foreach {domain minimum} $spare_domains {
    set own [lmap r $registers { if {[lindex $r 3] eq $domain} { lrange $r 1 2 } else continue }]
    set open {}
    foreach point $own {
      lassign $point x y
      set reached 0
      foreach centre $centres {
        if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $spare_cover_radius} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend open $point
      }
    }
    set radius $spare_cover_radius
    while {1} {
      set chosen [spare_greedy_cover $own $open $radius]
      if {[llength $chosen] >= $minimum || $radius <= 1.0} {
        break
      }
      set radius [expr {$radius - 0.5}]
      set open $own
    }
    if {[llength $chosen] < $minimum} {
      error "spare cover: domain $domain has [llength $chosen] groups, fewer than $minimum"
    }
    foreach c $chosen {
      lassign [lindex $own $c] x y
      set covered 0
      foreach point $open {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius} {
          incr covered
        }
      }
      lappend centres [list $x $y $domain $radius $covered]
    }
    puts [format "Spare cover %s: %d registers, %d out of reach of earlier groups, %d groups at %.1f um" \
      $domain [llength $own] [llength $open] [llength $chosen] $radius]
  }
  return $centres
}

# Fixed shapes of a row: instances that legalisation keeps (taps, macros, earlier groups) and hard
# placement blockages, as {xMin xMax} in dbu, widened by the gap
proc spare_row_obstacles {row gap} {
  set block [ord::get_db_block]
  set rbox [$row getBBox]
  set shapes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
      lappend shapes [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
      lappend shapes [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $shapes]
}

# The free row place nearest the centre for a group of the given width (dbu): {row x}
proc spare_find_slot {cx cy width gap} {
  set block [ord::get_db_block]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    lappend candidates [list $dy $row]
  }
  set best {}
  set best_cost -1
  foreach entry [lsort -integer -index 0 $candidates] {
    lassign $entry dy row
    if {$best_cost >= 0 && $dy >= $best_cost} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    # Free intervals of the row, then the site-aligned place nearest the centre in each
    set start [expr {[$box xMin] + $gap}]
    set intervals {}
    foreach shape [spare_row_obstacles $row $gap] {
      lassign $shape lo hi
      if {$lo > $start} {
        lappend intervals [list $start $lo]
      }
      set start [expr {max($start, $hi)}]
    }
    lappend intervals [list $start [expr {[$box xMax] - $gap}]]
    foreach interval $intervals {
      lassign $interval lo hi
      # An obstacle beyond the row's end would otherwise open an interval past it, where no row and no
      # rail may be (revision H's halo above a register file).
      set hi [expr {min($hi, [$box xMax] - $gap)}]
      if {$hi - $lo < $width} {
        continue
      }
      set x [expr {$cx - $width / 2}]
      set x [expr {min(max($x, $lo), $hi - $width)}]
      set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
      if {$x + $width > $hi} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $row $x]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} {
    error "no free row place for a spare group near ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy])"
  }
  return $best
}

# Spares of the database: instance names by group, from their names
proc spare_instances {} {
  lmap inst [[ord::get_db_block] getInsts] { if {[string match spare_g* [$inst getName]]} { set inst } else continue }
}

proc spare_flops {} {
  lmap inst [spare_instances] { if {[spare_is_register_master $inst]} { set inst } else continue }
}

proc spare_is_register_master {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Insertion: plan the groups, create and place their cells, tie their inputs and keep them from repair
proc insert_spare_groups {record} {
  global spare_group_cells spare_gap_sites
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set centres [spare_plan [spare_registers]]

  set masters [lmap name $spare_group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare master $name not found"
    }
    set master
  }]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap [expr {$spare_gap_sites * $site_width}]
  set width [expr {([llength $masters] - 1) * $gap}]
  foreach master $masters {
    incr width [$master getWidth]
  }
  set scan_enable [[$block findBTerm scan_en] getNet]

  set out [open $record w]
  puts $out "group,instance,master,domain,x_um,y_um,orient"
  set number 0
  foreach centre $centres {
    lassign $centre cx cy domain
    set group [format g%02d $number]
    incr number
    lassign [spare_find_slot [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}] $width $gap] row x
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]

    set low [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    set clock [[$block findBTerm $domain] getNet]
    set index 0
    foreach master $masters {
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      set inst [odb::dbInst_create $block $master spare_${group}_${index}_$kind]
      incr index
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {[$iterm isOutputSignal]} {
          # Tie cells drive their group's nets; every other output stays open, the flop's for the stitch.
          if {[string match TIELO* [$master getName]]} {
            $iterm connect $low
          } elseif {[string match TIEHI* [$master getName]]} {
            $iterm connect $high
          }
        } elseif {[spare_is_register_master $inst]} {
          switch -- $pin {
            CLK { $iterm connect $clock }
            SE  { $iterm connect $scan_enable }
            SI  {}
            default { $iterm connect $low }
          }
        } else {
          $iterm connect $low
        }
      }
      puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s" $group [$inst getName] [$master getName] \
        [expr {[spare_is_register_master $inst] ? $domain : ""}] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $orient]
      incr x [expr {[$master getWidth] + $gap}]
    }
    # A tie-high with nothing to drive yet keeps its net, so that a change finds it by name.
    puts [format "Spare group %s: %s domain, at (%.2f, %.2f) for a centre at (%.2f, %.2f), %d registers in reach" \
      $group $domain [ord::dbu_to_microns [expr {$x - $width - $gap}]] [ord::dbu_to_microns $y] $cx $cy \
      [lindex $centre 4]]
  }
  close $out
  global_connect
  hold_spares gates
  puts "Spare groups: $number of [llength $masters] cells, [expr {$number * [llength $masters]}] cells"
}

# dont_touch on the spares and their tie nets: all of them, or the gates and ties alone (what), and
# freeing the flops for the clock tree
proc hold_spares {what} {
  set block [ord::get_db_block]
  foreach inst [spare_instances] {
    if {$what eq "gates" && [spare_is_register_master $inst]} {
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net [$block getNets] {
    if {[string match spare_g*_lo [$net getName]] || [string match spare_g*_hi [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

proc free_spare_flops {} {
  foreach inst [spare_flops] {
    unset_dont_touch [get_cells [$inst getName]]
  }
}

proc hold_spare_flops {} {
  foreach inst [spare_flops] {
    set_dont_touch [get_cells [$inst getName]]
  }
  puts "Spare flops: [llength [spare_flops]] held from repair after the tree"
}
