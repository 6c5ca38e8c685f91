# rbc_top settings shared by the layout stages

set design rbc_top
set build_dir build/rbc_top
set lane_views $::env(LANE_VIEWS)

set_thread_count $::env(THREADS)

# The lanes' timing views, at the corners that the shared setup defined
foreach corner $corners {
  read_liberty -corner $corner $lane_views/rbc_lane_$corner.lib
}

# Layers: signals up to M7, M8 and M9 carry the supply mesh
set signal_layers M2-M7
set clock_layers M4-M7

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
