# Clock arrival at every register of a hand-off set's top at one corner, with the clock gate it sits behind
set corner $::env(CORNER)
set views $::env(SET_DIR)/rbc_top

# Set files at this corner alone
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SET_DIR)/rbc_lane/rbc_lane.lef] {
  read_lef $lef
}
define_corners $corner
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(SET_DIR)/rbc_lane/rbc_lane_$corner.lib] {
  read_liberty $lib
}
read_verilog $views/rbc_top.v
link_design rbc_top
read_sdc $views/rbc_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $views/rbc_top_$corner.spef
set_operating_conditions -analysis_type on_chip_variation

# The clock gate that drives a register's clock through buffers and inverters, or none
proc clock_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "other:[$driver getName]"
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

# Rising-edge registers of every clock, macros and clock gates aside, as the standalone SDC takes them
set out [open $::env(RESULT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $instance ref_name]]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $name at [get_full_name $pin]"
    }
    puts $out [join [list $name [get_full_name $pin] $early $late [clock_gate $pin]] \t]
  }
}
close $out
