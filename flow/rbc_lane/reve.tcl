# rbc_lane settings of revision E, revision C in the 200 x 240 um slot, read after the layout settings

# Outline, fixed before the first layout (specification, plan, Revision E). The first synthesis of
# rbc_lane_e holds 951.5 um2 of cells and 2,247.2 um2 of macros by their outlines, so 52% starting
# utilization needs a core of 6,151.3 um2.
#   width:  bus strip 6 + halos 2 + pair 25.66 + halo 1 + core margins 2 x 1.08 = 36.82 um, on the
#           top's 0.576 um lane step: 64 steps, 36.864 um. The core takes 642 whole sites, 34.668 um.
#   height: 6,151.3 / 34.668 = 177.43 um of core, up to whole 0.27 um rows: 658 rows, 177.66 um, and
#           the margins: 179.82 um (666 rows). Starting utilization 51.9%.
set die_width 36.864
set die_height 179.82

# The eight macros stand in one column of four facing pairs.
set pairs_per_row 1

# The accumulate loop's shared cells and the scan's cells that take all four words stand at the
# midpoint of the read pins, in the channel of the pair that holds it (review item DR20): the column
# spreads the read pins over about 116 um, and the placer left the loop's cells beside bank 0, over
# 100 um from bank 3's read pins. Their region is filled to 15% of its area, about 21 um of the
# channel: filled to 50% or 30%, the channel around it left the router 118 and 205 violations.
set read_midpoint_groups {
  {loop a {u_accum.write_value*/D u_accum.sat_event*/D}}
  {scan b {u_scan.word_sum*/D u_scan.word_overflow*/D}}
}
set read_midpoint_density 0.15

# scan_en changes only under the scan protocol, with the clocks at the shift period of 10 ns, and
# sign-off holds it constant in both modes. The flow gives its paths 10 clk cycles (9.43 ns, within one
# shift period) for setup instead of half a cycle, so that repair sizes its tree for slew and fanout
# alone and spends nothing on its speed; the hold check stays at one cycle.
set scan_enable_cycles 10

