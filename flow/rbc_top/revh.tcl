# rbc_top settings of revision H: revision G's top with the output buffer in eight register files, read
# after the layout settings (plan, Revision H)

# Spare groups as in revision F: one group, west to east, as in the lane
set spare_group_cells {
  TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R HB1xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_R
}
# The APB registers first: three groups with pclk flops, then clk groups for every register still out
# of reach. Every register within 20 um of a group's centre. The cover keeps 3 um, since a group lands
# at the nearest free row place, which lies up to some microns from its planned centre beside the files,
# and lane 3's port registers ended 20.7 um from a group of an 18 um cover.
set spare_domains {apb_pclk 3 clk 0}
set spare_cover_radius 17.0
set spare_reach 20.0
set spare_gap_sites 2

# The files' read enables and the read and beat gates take bm_ready late in the cycle, and registers
# behind the same input need a hold delay. Hold repair leaves the nets from bm_ready to these enables
# alone, so that such a delay goes on those registers' branches.
set hold_kept_from bm_ready
set hold_kept_enables [concat u_out_read.u_beat_gate.u_icg/ENA \
  [lmap lane {0 1 2 3 0 1 2 3} file {0 0 0 0 1 1 1 1} {
    string cat "u_out_asm.g_lane\\\[$lane\\\].g_file\\\[$file\\\].u_file.u_macro/ren_in"
  }] \
  [lmap lane {0 1 2 3 0 1 2 3} file {0 0 0 0 1 1 1 1} {
    string cat "u_out_asm.g_lane\\\[$lane\\\].g_file\\\[$file\\\].u_file.u_read_gate.u_icg/ENA"
  }]]
