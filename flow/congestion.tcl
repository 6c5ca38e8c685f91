# Global-route congestion of a level's clock-tree database, by layer and by region: the global route of
# the routing stage, with its layers, padding and adjustments, and no repair after it. Overflow is the
# usage over the capacity of each gcell edge, counted in tracks. Regions: over each kind of macro or
# hardened block, between them (the rows level with the macros: channels, strips and margins), south
# of them (the band or strip under the macros), and at the top the corridor between the strip's
# memories and the lanes. Blocked tracks over a macro count as used.
# LEVEL is lane or top; BUILD_DIR holds 4_cts.odb.
set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/4_cts.odb
source flow/common.tcl
source flow/rbc_$level/config.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$level eq "top"} {
  pad_cells
} else {
  source flow/rbc_lane/read_pin_adjustment.tcl
}
global_route

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# Macro boxes by master, and the lowest macro edge
set boxes {}
set south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set biggest [lindex [lsort -integer -decreasing -index 1 [lmap b $boxes { list [lindex $b 0] [expr {([lindex $b 3] - [lindex $b 1]) * ([lindex $b 4] - [lindex $b 2])}] }]] 0 0]
set others_top ""
foreach b $boxes {
  if {[lindex $b 0] eq $biggest} {
    set south [expr {$south eq "" ? [lindex $b 2] : min($south, [lindex $b 2])}]
  } else {
    set others_top [expr {$others_top eq "" ? [lindex $b 4] : max($others_top, [lindex $b 4])}]
  }
}

proc region_of {x y} {
  global boxes south biggest others_top
  foreach b $boxes {
    lassign $b name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return "over $name"
    }
  }
  if {$y < $south && $others_top ne "" && $y >= $others_top} {
    return "corridor above the other macros"
  }
  if {$y < $south} {
    return "south of the $biggest macros"
  }
  return "between the $biggest macros"
}

set regions [dict create]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
    dict set regions $i,$j [region_of $cx $cy]
  }
}

# Areas that a caller names in CONGESTION_AREAS, a list of names and boxes in um, are reported beside the
# regions, each over the gcells whose centres lie in one of its boxes. A name given twice takes both boxes.
set areas [dict create]
if {[info exists ::env(CONGESTION_AREAS)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {name box} $::env(CONGESTION_AREAS) {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
        set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
          dict set areas $name $i,$j 1
        }
      }
    }
    if {![dict exists $areas $name]} {
      error "area $name ($box um) holds no gcell centre"
    }
  }
}

set total 0
foreach layer_name [list M2 M3 M4 M5 M6 M7] {
  set layer [$tech findLayer $layer_name]
  if {[$layer getRoutingLevel] > [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]} {
    continue
  }
  set by_region [dict create]
  dict for {key region} $regions {
    lassign [split $key ,] i j
    set capacity [$grid getCapacity $layer $i $j]
    set usage [$grid getUsage $layer $i $j]
    dict incr by_region "$region capacity" [expr {int($capacity)}]
    dict incr by_region "$region usage" [expr {int($usage)}]
    if {$usage > $capacity} {
      dict incr by_region "$region overflow" [expr {int($usage - $capacity)}]
      dict incr by_region "$region cells" 1
      incr total [expr {int($usage - $capacity)}]
    }
  }
  foreach region [lsort -unique [dict values $regions]] {
    set capacity [expr {[dict exists $by_region "$region capacity"] ? [dict get $by_region "$region capacity"] : 0}]
    set usage [expr {[dict exists $by_region "$region usage"] ? [dict get $by_region "$region usage"] : 0}]
    set overflow [expr {[dict exists $by_region "$region overflow"] ? [dict get $by_region "$region overflow"] : 0}]
    set cells [expr {[dict exists $by_region "$region cells"] ? [dict get $by_region "$region cells"] : 0}]
    puts [format "Congestion %s %s: usage %d of %d tracks (%.1f%%), overflow %d tracks in %d gcells" $layer_name \
      $region $usage $capacity [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $overflow $cells]
  }
  dict for {name area} $areas {
    set capacity 0
    set usage 0
    set overflow 0
    set cells 0
    foreach key [dict keys $area] {
      lassign [split $key ,] i j
      set cell_capacity [$grid getCapacity $layer $i $j]
      set cell_usage [$grid getUsage $layer $i $j]
      incr capacity [expr {int($cell_capacity)}]
      incr usage [expr {int($cell_usage)}]
      if {$cell_usage > $cell_capacity} {
        incr overflow [expr {int($cell_usage - $cell_capacity)}]
        incr cells
      }
    }
    puts [format "Congestion %s %s: usage %d of %d tracks (%.1f%%), overflow %d tracks in %d gcells" $layer_name \
      $name $usage $capacity [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $overflow $cells]
  }
}
puts "Congestion total: $total tracks of overflow at global route"
