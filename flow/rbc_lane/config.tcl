# rbc_lane layout settings

# Floorplan
set die_width 72.0
set target_utilization 0.52
set core_margin 1.08
set macro_master fakeregfile_128x64
set macro_halo 1.0
set bank_channel 9.0
set bus_strip_width 6.0
set bus_pin_layer M6
set south_pin_layer M5
set tap_distance 25

# Placement
# Repair aims 50 ps past the clock, the slack that the accumulate loop and the scan's rule stage
# keep for the overflow change.
set place_density 0.62
set signal_layers M2-M6
set setup_margin 50
