# rbc_top settings of revision E, revision C in the 200 x 240 um slot, read after the layout settings

# The lane's M6 pin straps span its core, 1.08 um to 35.748 um, so the drop analysis feeds each lane at
# 1.08 + 34.668 / 2 = 18.414 um.
set lane_feed_x 18.414

# scan_en changes only under the scan protocol, with the clocks at the shift period of 10 ns, and
# sign-off holds it constant in both modes. The flow gives its paths 10 clk cycles (9.43 ns, within one
# shift period) for setup instead of half a cycle, so that repair sizes its tree for slew and fanout
# alone and spends nothing on its speed; the hold check stays at one cycle.
set scan_enable_cycles 10
