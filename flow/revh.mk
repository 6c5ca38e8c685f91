# Revision H: revision G's top with the output buffer in eight register files, on a die of its own (the
# plan, Revision H). The lane is revision G's signed-off lane, taken through the views that its build
# writes, and the width and pins come from revision F's floorplan, which revision G keeps.

rbc_top_h_SETTINGS  := flow/rbc_top/revh.tcl
rbc_top_h_SPARES    := flow/spares.tcl
rbc_top_h_FLOORPLAN := flow/rbc_top/floorplan_h.tcl
$(eval $(call top_level,rbc_top_h,top-h,rbc_lane_g,build/rbc_lane_g/views,revh-tree,build/rbc_top_f/2_floorplan.def))

# The lane's units, named in revision H's tree, stay out of the top's sources
rbc_top_h_RTL := $(filter-out $(subst build/revg/,build/revh/,$(filter-out %/rbc_pkg.sv %/rbc_clock_gate.sv,\
  $(rbc_lane_g_RTL_ALL))),$(shell jq -r '.files[]' designs/rbc_top_h.json))
