# Scan flops in place of plain flops
# Each DFFHQNx1 to x3 becomes the SDFH of the same drive and threshold, with SE on scan_en and SI
# left open for the stitch. Flops with an asynchronous reset have no scan twin and stay. Instances
# that match a pattern of scan_keep_out stay too.
set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_keep_out]} {
  set scan_keep_out {}
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $scan_keep_out {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, $kept kept out"
