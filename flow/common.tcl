# ASAP7 kit and corners, shared by both levels

# Corners: SS for setup and hold, FF for hold. A session that writes a timing view loads one.
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

# Technology and cells, unless a saved database brings them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Liberty by corner. The macros have a typical view only, which serves at every corner.
foreach corner $corners {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Wire estimates before extraction
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE)
