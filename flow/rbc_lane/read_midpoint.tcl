# Cells that take the read words of all four banks stand at the midpoint of the banks' read pins
# (plan, Revision E, and review item DR20). Sourced by the placement before global placement, where a
# level's settings name the groups in read_midpoint_groups: each group is a name, the macro set whose
# read data it takes (a or b) and the endpoints that it feeds. A group's cells are those in the fan-out
# of every bank's read pins of that set and in the fan-in of the endpoints. All groups share one
# region in the bank channel of the pair that holds the midpoint, as tall as their area needs at the
# density read_midpoint_density, in whole rows.
proc read_pin_boxes {inst pin_pattern} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
      lappend boxes [$iterm getBBox]
    }
  }
  return $boxes
}

proc place_at_read_midpoint {groups density} {
  global macro_master macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set area 0.0
  set pin_low ""
  set pin_high ""
  foreach group $groups {
    lassign $group name set endpoints
    set cone [dict create]
    foreach cell [get_fanin -to [get_pins $endpoints] -flat -only_cells] {
      dict set cone [get_full_name $cell] $cell
    }
    set common ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $macro_master || ![string match "*ram_$set*" [$inst getName]]} {
        continue
      }
      foreach box [read_pin_boxes $inst rdata_out*] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pin_low [expr {$pin_low eq "" ? $y : min($pin_low, $y)}]
        set pin_high [expr {$pin_high eq "" ? $y : max($pin_high, $y)}]
      }
      set reached [dict create]
      foreach cell [get_fanout -from [get_pins [$inst getName]/rdata_out*] -flat -only_cells] {
        set cell_name [get_full_name $cell]
        if {[dict exists $cone $cell_name] && ($common eq "" || [dict exists $common $cell_name])} {
          dict set reached $cell_name $cell
        }
      }
      set common $reached
    }
    set group_area 0.0
    dict for {cell_name cell} $common {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend members $inst
      set master [$inst getMaster]
      set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "Read midpoint group %s: %d cells, %.1f um2" $name [dict size $common] $group_area]
    set area [expr {$area + $group_area}]
  }
  if {![llength $members]} {
    error "no cell takes the read words of all four banks"
  }

  # The pair whose height holds the midpoint, and its channel inside the macro halos
  set middle [expr {($pin_low + $pin_high) / 2}]
  set channel ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master || ![string match "*ram_a*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $middle && $middle <= [$box yMax]} {
      set partner [$block findInst [string map {ram_a ram_b} [$inst getName]]]
      set halo [expr {round($macro_halo * $dbu)}]
      set channel [list [expr {[$box xMax] + $halo}] [expr {[$box yMin] + $halo}] \
        [expr {[[$partner getBBox] xMin] - $halo}] [expr {[$box yMax] - $halo}] [$inst getName]]
    }
  }
  if {$channel eq ""} {
    error "the read pins' midpoint lies beside no macro pair"
  }
  lassign $channel x0 y0 x1 y1 pair
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr {int(ceil($area / $density / (double($x1 - $x0) / $dbu) * $dbu / $row_height)) * $row_height}]
  set bottom [expr {max($y0, $middle - $height / 2)}]
  set bottom [expr {$bottom - ($bottom % $row_height)}]
  set top [expr {min($y1, $bottom + $height)}]
  set region [odb::dbRegion_create $block read_midpoint]
  odb::dbBox_create $region $x0 $bottom $x1 $top
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "Read midpoint: pins from y %.3f to %.3f, midpoint %.3f; %d cells (%.1f um2) in %.3f x %.3f um of %s's channel at (%.3f, %.3f)" \
    [expr {double($pin_low) / $dbu}] [expr {double($pin_high) / $dbu}] [expr {double($middle) / $dbu}] [llength $members] \
    $area [expr {double($x1 - $x0) / $dbu}] [expr {double($top - $bottom) / $dbu}] $pair [expr {double($x0) / $dbu}] \
    [expr {double($bottom) / $dbu}]]
}

if {[info exists read_midpoint_groups]} {
  place_at_read_midpoint $read_midpoint_groups $read_midpoint_density
}
