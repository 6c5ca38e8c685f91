# Figures of revision H's top beside revision G's for its run record. The layouts are only read, so no
# database is a prerequisite here and none is ever redone.

REVH_ANALYSIS = $(rbc_top_h_BUILD)

# Setup at SS by path class of revision H's top at its placed, clock tree and routed stages, and of
# revision G's routed top, whose cells are revision F's. $(call revh_path_classes,LEVEL,STAGE)
revh_path_classes = $($(1)_ENV) LEVEL=top STAGE=$(2) \
  $(call pnr_stage,flow/path_classes.tcl,$(REVH_ANALYSIS)/path_classes_$(1)_$(2).log) || \
  { grep -E '^(Path classes|Pattern .*: no endpoint|Read data: no|Error)' \
  $(REVH_ANALYSIS)/path_classes_$(1)_$(2).log >&2; exit 1; }

.PHONY: top-h-path-classes
top-h-path-classes:
	@mkdir -p $(REVH_ANALYSIS)
	@$(call revh_path_classes,rbc_top_h,3_place)
	@$(call revh_path_classes,rbc_top_h,4_cts)
	@$(call revh_path_classes,rbc_top_h,6_final)
	@$(call revh_path_classes,rbc_top_g,6_final)
	@grep -H -E '^(Level|Pattern .*lesser|Class|Read data|Total)' \
	  $(foreach stage,3_place 4_cts 6_final,$(REVH_ANALYSIS)/path_classes_rbc_top_h_$(stage).log) \
	  $(REVH_ANALYSIS)/path_classes_rbc_top_g_6_final.log

# Global-route congestion by layer and region of revision H's top and revision F's, from their clock-tree
# databases, with the strip and the output memory row as areas of their own. Revision G's cells and its
# wires below M5 are revision F's. The row's channels are the gaps between the two memories of a pair,
# up to their top edge and halo, and the gap above them runs to the top of the strip.
REVH_CONGESTION_AREAS := strip {0 0 327.168 35.44} \
  {output memory row} {215.172 1.104 326.052 35.44} \
  {output memory channels} {223.532 1.104 234.532 31.104} \
  {output memory channels} {251.252 1.104 262.252 31.104} \
  {output memory channels} {278.972 1.104 289.972 31.104} \
  {output memory channels} {306.692 1.104 317.692 31.104} \
  {gap above the output memories} {215.172 31.104 326.052 35.44}
REVF_CONGESTION_AREAS := strip {0 0 327.168 54.64} \
  {output memory row} {241.552 1.104 326.052 54.64} \
  {output memory channels} {274.802 1.104 292.802 49.904} \
  {gap above the output memories} {241.552 49.904 326.052 54.64}

.PHONY: top-h-congestion
top-h-congestion:
	@mkdir -p $(REVH_ANALYSIS)
	@$(rbc_top_f_ENV) LEVEL=top CONGESTION_AREAS='$(REVF_CONGESTION_AREAS)' \
	  $(call pnr_stage,flow/congestion.tcl,$(REVH_ANALYSIS)/congestion_rbc_top_f.log)
	@$(rbc_top_h_ENV) LEVEL=top CONGESTION_AREAS='$(REVH_CONGESTION_AREAS)' \
	  $(call pnr_stage,flow/congestion.tcl,$(REVH_ANALYSIS)/congestion_rbc_top_h.log)
	@grep -H -E '^Congestion (M[2-7] (strip|output memory|gap above)|total)' $(REVH_ANALYSIS)/congestion_rbc_top_[fh].log

# Cells and utilization of the south strip of revision H's routed top and of its output file row, beside
# revision G's strip
.PHONY: top-h-placement
top-h-placement:
	@mkdir -p $(REVH_ANALYSIS)
	python3 flow/strip_placement.py $(rbc_top_h_BUILD)/6_final.def $(TOP_CHECK_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) \
	  $(rbc_top_h_LANE_VIEWS)/rbc_lane.lef > $(REVH_ANALYSIS)/strip_placement_rbc_top_h.log
	python3 flow/strip_placement.py $(rbc_top_g_BUILD)/6_final.def $(TOP_CHECK_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) \
	  $(rbc_top_g_LANE_VIEWS)/rbc_lane.lef > $(REVH_ANALYSIS)/strip_placement_rbc_top_g.log
	@grep -H -E '^(Output files|Strip|Placement)' $(REVH_ANALYSIS)/strip_placement_rbc_top_[hg].log
