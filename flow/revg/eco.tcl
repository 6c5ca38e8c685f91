# Revision G: the patch on revision F's final database, by rewiring free spares and existing pins alone.
# Writes the patched DEF with the changed nets unrouted, their names, and the spares used.
set out $::env(ECO_DIR)
read_db $::env(F_BUILD)/6_final.odb
source $::env(PATCH_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_net_named {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name is not in revision F's database"
}

proc find_inst_named {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "instance $name is not in revision F's database"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Free spares by query: a spare gate or flop whose output is on no net
set free {}
set group_ties {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_\d+_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[RLS]+$} $master {} kind
  if {[string match TIE* $kind]} {
    continue
  }
  set output_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_free 0
    }
  }
  if {$output_free} {
    dict lappend free $kind $inst
  }
}
foreach kind [lsort [dict keys $free]] {
  puts "Free spares: $kind [llength [dict get $free $kind]]"
}

# Each cone of patch gates is placed around the registers that it feeds and the drivers of what it reads
set feeds {}
foreach change $patch_changes {
  lassign $change register instance pin old_net new_net
  if {[lindex $new_net 0] eq "new"} {
    dict lappend feeds [lindex $new_net 1] [centre [find_inst_named $instance]]
  }
}
set points {}
foreach gate [lreverse $patch_gates] {
  lassign $gate name kind inputs
  set here {}
  if {[dict exists $feeds $name]} {
    set here [dict get $feeds $name]
  }
  dict set points $name $here
  foreach {pin source} $inputs {
    if {[lindex $source 0] eq "new"} {
      dict lappend feeds [lindex $source 1] {*}$here
    }
  }
}
foreach gate $patch_gates {
  lassign $gate name kind inputs
  set here [dict get $points $name]
  foreach {pin source} $inputs {
    if {[lindex $source 0] eq "net"} {
      set driver [driver_of [find_net_named [lindex $source 1]]]
      if {$driver ne "NULL"} {
        lappend here [centre $driver]
      }
    }
  }
  if {$here eq {}} {
    error "patch gate $name feeds no register and reads no driven net"
  }
  set x 0
  set y 0
  foreach point $here {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set points $name [list [expr {$x / [llength $here]}] [expr {$y / [llength $here]}]]
}

# Nearest free spare of each gate's kind
set touched {}
set added {}
set used {}
set record [open $out/spares_used.csv w]
puts $record "gate,kind,instance,group,x_um,y_um,target_x_um,target_y_um,distance_um"
foreach gate $patch_gates {
  lassign $gate name kind inputs
  lassign [dict get $points $name] tx ty
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "no free spare $kind is left for patch gate $name"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set used $name $best
  regexp {^spare_g(\d+)_} [$best getName] -> group
  lassign [centre $best] x y
  puts $record [format "%s,%s,%s,g%s,%.3f,%.3f,%.3f,%.3f,%.3f" $name $kind [$best getName] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] \
    [expr {double($best_distance) / $dbu}]]
  puts [format "Spare for %s: %s %s, %.2f um from its target" $name $kind [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
close $record

# Rewiring: a pin leaves its net only to join another, so no input is left open. Constants come from the
# spare group's own tie cells.
# Spares and their tie nets are dont_touch, which the database enforces on connections too: the flag
# is lifted for the rewiring alone.
proc move_pin {iterm net} {
  global touched added
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL"} {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  dict lappend added [$net getName] [$iterm getId]
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet revg_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block revg_$name]
    $net setSigType SIGNAL
  }
  return $net
}

proc source_net {source inst} {
  lassign $source type value
  switch $type {
    net {
      return [find_net_named $value]
    }
    new {
      return [patch_net $value]
    }
    const {
      regexp {^spare_g(\d+)_} [$inst getName] -> group
      set tie [[ord::get_db_block] findNet spare_g${group}_[expr {$value ? "hi" : "lo"}]]
      if {$tie eq "NULL"} {
        error "spare group g$group has no tie net for $value"
      }
      return $tie
    }
  }
  error "unknown patch source $source"
}

foreach gate $patch_gates {
  lassign $gate name kind inputs
  set inst [dict get $used $name]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    move_pin $iterm [source_net $source $inst]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm [patch_net $name]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] pin [[$iterm getMTerm] getName] is left open"
    }
  }
}

foreach change $patch_changes {
  lassign $change register instance pin old_net new_net
  set iterm [[find_inst_named $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  if {[[$iterm getNet] getName] ne [[find_net_named $old_net] getName]} {
    error "$instance/$pin is not on $old_net in revision F's database"
  }
  move_pin $iterm [source_net $new_net NULL]
  puts "Rewired: $register ($instance/$pin) from $old_net to [[$iterm getNet] getName]"
}
if {[llength $patch_ports] > 0} {
  error "the patch changes output ports, which this stage does not rewire"
}

# The changed nets keep their wiring here. Each pin is listed with its state, layer and box, so that the
# wiring to pins that left can be cut back and the new pins routed.
proc pin_layer {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        return [[$box getTechLayer] getName]
      }
    }
  }
  error "pin [$mterm getName] has no shape"
}

set names [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set new_pins {}
  if {[dict exists $added $name]} {
    set new_pins [dict get $added $name]
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $names [format "%s %s %s %d %d %d %d %s/%s" $name \
      [expr {[lsearch -exact $new_pins [$iterm getId]] >= 0 ? "new" : "old"}] [pin_layer [$iterm getMTerm]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $names [format "%s old %s %d %d %d %d PIN/%s" $name [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
}
close $names
puts "Changed nets: [dict size $touched], spares used: [dict size $used]"

write_def $out/patched.def
