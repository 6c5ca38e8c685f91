# rbc_lane settings of revision F: revision C with spare cell groups, read after the layout settings
# (plan, Revision F)

# One group, west to east: a tie-low for the inputs, the level's most used inverter (two), buffer,
# NAND2, NOR2, AOI22, OAI22 and XOR, the hold delay cell, a tie-high left for a later change, and the
# level's scan flop. The sizes are those that the lane's netlist uses most.
set spare_group_cells {
  TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R HB1xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_R
}
# Every register within 20 um of a group's centre; the cover keeps 1 um for legalisation.
set spare_domains {clk 0}
set spare_cover_radius 19.0
set spare_reach 20.0
# A site between cells keeps the delay cell's placement padding.
set spare_gap_sites 1
