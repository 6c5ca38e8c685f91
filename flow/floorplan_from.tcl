# Outline and signal pins of another layout, from its DEF. A revision keeps its predecessor's pins this
# way, since the pin placer's choice follows the netlist. Supply pins are left to the power grid.

# Die width and height in microns
proc def_die_size {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]
      || ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]} {
    error "no units or no die from the origin in $def_file"
  }
  list [expr {double($width) / $def_units}] [expr {double($height) / $def_units}]
}

# Each pin gets the same layer, shape, place and status
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    error "no distance units in $def_file"
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "no PINS section in $def_file"
  }

  set copied 0
  set seen {}
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
    set name [lindex $entry 0]
    if {[string match {*+ SPECIAL*} $entry]} {
      continue
    }
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;}
    if {[regexp -all {\+ LAYER} $entry] != 1 || ![regexp $pattern $entry -> layer x1 y1 x2 y2 status x y orient]} {
      error "pin $name in $def_file is not one placed shape"
    }
    if {$orient ne "N"} {
      error "pin $name in $def_file is turned to $orient"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      error "pin $name of $def_file is no port of [$block getName]"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box {}
    foreach value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
      lappend box [expr {round($value * $scale)}]
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    lappend seen [$bterm getName]
    incr copied
  }

  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $seen} {
      error "port [$bterm getName] has no pin in $def_file"
    }
  }
  puts "Pins: $copied copied from $def_file"
}
