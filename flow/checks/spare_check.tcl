# Spare check (plan, Revision F; DR22 and DR23)
#
# Reads a level's database (ODB, or STAGE, default the final one) and the record that the spare insertion wrote,
# and fails on any of:
#   - a group whose cells differ in count or kind from the level's spare_group_cells, a spare in the
#     database that the record lacks, or one of the record that the database lacks;
#   - a spare whose master, place, orientation or FIRM status differs from the record, or that lacks
#     dont_touch;
#   - a spare gate or flop input that is not tied to its own group's tie cell (the flop's clock, scan
#     enable and scan input aside), a spare gate output that drives anything, or a tie net that reaches
#     anything but its own group;
#   - a spare flop whose clock is not its domain's port, whose scan enable is not on scan_en, or whose
#     chain, traced from its scan_in port to its scan_out port, holds a flop of another domain;
#   - a register of the level's own logic more than spare_reach um (Manhattan) from the nearest group's
#     centre.
# Each failure is a line starting with "Spare check FAIL"; the last line is the verdict, and the
# session ends in an error unless every item passed.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD_DIR)/$stage.odb"}]
# Spare flops are dont_touch only once the tree is built; a placed database (STAGE=3_place) lacks it.
set before_tree [expr {$stage eq "3_place"}]
set record_file [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "$::env(BUILD_DIR)/spares.csv"}]
read_db $odb_file
source flow/common.tcl
source $::env(LEVEL_CONFIG)
source flow/spares.tcl
if {![info exists spare_group_cells] || ![info exists spare_reach]} {
  error "the level's settings name no spare groups or no reach"
}
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "Spare check FAIL: $text"
}
proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

# Record
set in [open $record_file]
set header [gets $in]
if {$header ne "group,instance,master,domain,x_um,y_um,orient"} {
  error "$record_file: unexpected header '$header'"
}
set record [dict create]
set groups [dict create]
while {[gets $in line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    error "$record_file: unparsed line '$line'"
  }
  lassign $fields group name master domain x y orient
  dict set record $name [list $group $master $domain $x $y $orient]
  dict lappend groups $group $name
}
close $in
if {![dict size $groups]} {
  error "$record_file holds no spare"
}

# Count and kinds of each group
dict for {group names} $groups {
  set kinds [lmap name $names { lindex [dict get $record $name] 1 }]
  if {$kinds ne [lrange $spare_group_cells 0 end]} {
    fail "group $group holds {$kinds}, not the level's group {$spare_group_cells}"
  }
}
set present [dict create]
foreach inst [spare_instances] {
  dict set present [$inst getName] $inst
  if {![dict exists $record [$inst getName]]} {
    fail "[$inst getName] is a spare that the record lacks"
  }
}

# Kind, place, status and dont_touch of each recorded spare
dict for {name entry} $record {
  lassign $entry group master domain x y orient
  if {![dict exists $present $name]} {
    fail "$name of group $group is missing from the database"
    continue
  }
  set inst [dict get $present $name]
  lassign [$inst getLocation] ix iy
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], recorded as $master"
  }
  if {[um $ix] != $x || [um $iy] != $y || [$inst getOrient] ne $orient} {
    fail "$name is at ([um $ix], [um $iy]) [$inst getOrient], recorded at ($x, $y) $orient"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not FIRM"
  }
  if {![$inst isDoNotTouch] && !($before_tree && [spare_is_register_master $inst])} {
    fail "$name has no dont_touch"
  }
}

# Ties and open outputs
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}
proc group_of {name} {
  lindex [split $name _] 1
}
dict for {name entry} $record {
  if {![dict exists $present $name]} {
    continue
  }
  set inst [dict get $present $name]
  set group [lindex $entry 0]
  set master [[$inst getMaster] getName]
  set flop [spare_is_register_master $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* $master]} {
        if {$net eq "NULL"} {
          fail "$name/$pin drives no net"
          continue
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm && [group_of [[$load getInst] getName]] ne $group} {
            fail "$name/$pin reaches [[$load getInst] getName]/[[$load getMTerm] getName], outside group $group"
          }
        }
        if {[llength [$net getBTerms]]} {
          fail "$name/$pin reaches a port"
        }
      } elseif {!$flop && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fail "$name/$pin is not open: net [$net getName] has loads"
      }
      continue
    }
    if {$flop && $pin in {CLK SE SI}} {
      continue
    }
    set tie [tie_of $iterm]
    if {$tie eq "" || [group_of [$tie getName]] ne $group} {
      fail "$name/$pin is not tied to a tie cell of group $group"
    }
  }
}

# Spare flops: clock, scan enable and chain
proc buffer_like {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc enable_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![buffer_like $driver]} {
      return ""
    }
    set net [[single_input $driver] getNet]
  }
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    return ""
  }
  [lindex [$net getBTerms] 0] getName
}
# The next stage of a chain from a flop's output net, breadth first through buffers, inverters and delay
# cells: {port NAME} for a scan_out port, {flop INST} for a register's scan input, or {} where none is
# found within eight cells
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth <= 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI" && [spare_is_register_master $inst]} {
          return [list flop $inst]
        }
        if {[$load isInputSignal] && [buffer_like $inst] && [$inst getFirstOutput] ne "NULL" && \
            [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return {}
}

# The scan chain through a flop: the flops from its scan_in port to its scan_out port, buffers and
# inverters on the way followed; {in out flops}, with an empty port where the trace ended early
proc chain_of {flop} {
  set flops [list $flop]
  set in ""
  set inst $flop
  set iterm [$flop findITerm SI]
  for {set depth 0} {$depth < 5000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]]} {
      set in [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[spare_is_register_master $inst]} {
      set flops [linsert $flops 0 $inst]
      set iterm [$inst findITerm SI]
    } elseif {[buffer_like $inst]} {
      set iterm [single_input $inst]
    } else {
      break
    }
  }
  set out ""
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 5000 && $net ne "NULL"} {incr depth} {
    lassign [next_in_chain $net] kind found
    if {$kind eq "port"} {
      set out $found
      break
    } elseif {$kind eq "flop"} {
      lappend flops $found
      set net [[$found findITerm QN] getNet]
    } else {
      break
    }
  }
  list $in $out $flops
}

set spare_flop_count 0
dict for {name entry} $record {
  if {![dict exists $present $name]} {
    continue
  }
  set inst [dict get $present $name]
  if {![spare_is_register_master $inst]} {
    continue
  }
  incr spare_flop_count
  set domain [lindex $entry 2]
  if {[catch {spare_clock_port $inst} clock]} {
    fail "$name: $clock"
  } elseif {$clock ne $domain} {
    fail "$name is clocked from $clock, not its domain $domain"
  }
  if {[enable_port [$inst findITerm SE]] ne "scan_en"} {
    fail "$name/SE is not on scan_en"
  }
  lassign [chain_of $inst] in out flops
  if {$in eq "" || $out eq ""} {
    fail "$name: its chain traced from '$in' to '$out' does not run from a scan_in to a scan_out port"
    continue
  }
  regexp {\[(\d+)\]} $in -> in_index
  regexp {\[(\d+)\]} $out -> out_index
  if {$in_index != $out_index} {
    fail "$name: its chain runs from $in to $out"
  }
  set others 0
  foreach flop $flops {
    if {[spare_clock_port $flop] ne $domain} {
      incr others
    }
  }
  if {$others} {
    fail "$name: chain $in_index holds $others flops of another domain than $domain"
  }
  puts [format "Spare flop %s: %s domain, chain %s of %d flops" $name $domain $in_index [llength $flops]]
}

# Reach: every register of the level's own logic to the nearest group centre
set centres {}
dict for {group names} $groups {
  set xs {}
  set ys {}
  foreach name $names {
    if {[dict exists $present $name]} {
      set box [[dict get $present $name] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {[llength $xs]} {
    lappend centres [list $group [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
      [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
  }
}
set worst -1
set worst_name ""
set worst_group ""
set registers [spare_registers]
foreach register $registers {
  lassign $register name x y
  set nearest -1
  set nearest_group ""
  foreach centre $centres {
    lassign $centre group cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
    set worst_group $nearest_group
  }
  if {$nearest > $spare_reach} {
    fail [format "register %s is %.2f um from the nearest group (%s), over %.1f um" $name $nearest $nearest_group $spare_reach]
  }
}
if {![llength $registers]} {
  fail "no register found"
}
puts [format "Spare reach: %d registers, worst %.2f um (%s to group %s), target %.1f um" [llength $registers] \
  $worst $worst_name $worst_group $spare_reach]
puts [format "Spare groups: %d of %d cells, %d spare flops, read from %s" [dict size $groups] \
  [llength $spare_group_cells] $spare_flop_count $odb_file]
if {$failures} {
  puts "Spare check: FAIL ($failures items)"
  error "spare check failed"
}
puts "Spare check: PASS"
