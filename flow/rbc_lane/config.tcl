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

# Clock tree
# Clock wires are estimated on M5, where the tree's upper levels run, instead of the platform's
# average clock wire, which has over twice M5's resistance.
set clock_layers M4-M6
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 25
set clock_cluster_size 40
set hold_margin 15
set hold_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
