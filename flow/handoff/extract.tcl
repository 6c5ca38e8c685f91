# Netlist and parasitics of a level's final layout for chip integration
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)

# Netlist without fill and taps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The technology LEF gives the cuts no resistance. They take the kit's wire-model figures, which are in
# kilohms, as the sign-off's extraction does.
set model [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $model] \n] {
  if {[regexp {set_layer_rc -via (\w+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $model

# The kit has one set of extraction rules, so every corner gets this one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
