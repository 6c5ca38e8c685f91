# Scan chains stitched by location
# The scan flops are split by x into one column per chain, of equal count. A chain runs north
# through the west half of its column and back south through the east half, in bands of a few
# rows, so that it starts and ends near its pins on the south edge. SDFH has only QN, so every
# flop inverts the shifted bit; a chain of odd length ends in an inverter, one of even length
# in a buffer, and scan_out carries scan_in unchanged, delayed by the chain length.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * 0.27 * $dbu}]
set chain_count [llength [get_ports {scan_in[*]}]]

proc scan_order {flops direction} {
  global band
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}[expr {$direction eq "south" ? "-decreasing" : ""}] $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set per_chain [expr {double([llength $flops]) / $chain_count}]

set stale_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [lrange $flops [expr {int(round($chain * $per_chain))}] [expr {int(round(($chain + 1) * $per_chain)) - 1}]]
  set half [expr {[llength $column] / 2}]
  set order [concat [scan_order [lrange $column 0 [expr {$half - 1}]] north] \
    [scan_order [lrange $column $half end] south]]

  set shift_net [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $shift_net
    set output [$flop findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $shift_net
    }
  }

  # Chain end
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend stale_drivers [$iterm getInst]
      }
    }
  }
  set last [lindex $order end]
  set end_master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end_cell [odb::dbInst_create $block [$db findMaster $end_master] "scan_chain${chain}_end"]
  set box [$last getBBox]
  $end_cell setLocation [$box xMin] [$box yMin]
  $end_cell setPlacementStatus PLACED
  [$end_cell findITerm A] connect $shift_net
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  [$end_cell findITerm Y] connect $out_net
  $bterm connect $out_net
  puts "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [$last getName], ends in $end_master"
}

# Tie cells that drove only the old scan outputs
foreach inst [lsort -unique $stale_drivers] {
  set net [[$inst getFirstOutput] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
