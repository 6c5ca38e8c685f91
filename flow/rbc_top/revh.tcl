# rbc_top settings of revision H: revision G's top with the output buffer in eight register files, read
# after the layout settings (plan, Revision H)

# Spare groups as in revision F: one group, west to east, as in the lane
set spare_group_cells {
  TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R HB1xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_R
}
# The APB registers first: three groups with pclk flops, then clk groups for every register still out
# of reach. Every register within 20 um of a group's centre; the cover keeps 1 um for legalisation.
set spare_domains {apb_pclk 3 clk 0}
set spare_cover_radius 19.0
set spare_reach 20.0
set spare_gap_sites 2
