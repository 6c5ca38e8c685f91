# rbc_lane layout settings

# Floorplan
# Outline fixed at RTL freeze: 52% utilization of the first synthesized area at the top's lane pitch
set die_width 72.0
set die_height 89.1
set target_utilization 0.52
set core_margin 1.08
set macro_master fakeregfile_128x64
# Macro pairs side by side in each row, from the north: two rows of two pairs
set pairs_per_row 2
set macro_halo 1.0
# The channel is 8.94 um, not 9, so that no M5 track crosses a macro's 24 nm pins in either column:
# where one did, the router dropped a via onto the pin whose M4 end broke spacing to the macro's
# own supply rails, 628 times at the second column.
set bank_channel 8.94
set bus_strip_width 6.0
set bus_pin_layer M6
set south_pin_layer M5
set tap_distance 25

# Power grid
# The core's M5 pairs at 2.7 um put three into each bank channel, 1.2 um or more from the macro pin
# edges, so that no rail there runs much over 1 um to a strap. Over a macro the pairs stand 1.35 um
# apart and stop 1 um short of its pin edge, since each macro draws about 7 mW through its M4 pins.
set core_strap_pitch 2.7
set core_strap_offset 2.112
set bank_strap_pitch 1.35
set bank_strap_offset_east 0.298
set bank_strap_offset_west 1.0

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
# Memory clock gates, where a level has them, drive one 25 fF macro clock pin each and take the
# place of a leaf buffer.
set memory_gate_cell ICGx5_ASAP7_75t_L
set clock_cluster_size 40
set hold_margin 15
# Hold repair may use the delay cells, all but HB4xp67, whose input pin breaks M1 corner spacing
# wherever a wire reaches it.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L}

# Routing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set read_pin_span 10.0
set read_pin_adjustment 0.4

# A level's own settings, where make names them (a speed grade's margins)
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
