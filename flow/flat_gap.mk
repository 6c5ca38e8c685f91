# Flat setup paths against the lane alone, on the layout's and on sign-off's parasitics, func SS.
# It reads the final layouts and both levels' sign-off runs, and builds nothing:
#   make flat-gap GAP_LANE=rbc_lane_eco GAP_TOP=rbc_top_eco

GAP_LANE ?= rbc_lane
GAP_TOP ?= rbc_top
GAP_COUNT ?= 40
GAP_BUILD ?= $(CHECKS_BUILD)/flat_gap/$(GAP_LANE)
GAP_LANE_SIGNOFF_SPEF = build/signoff/$(GAP_LANE)/parasitics/SS.spef
GAP_TOP_SIGNOFF_SPEF = build/signoff/$(GAP_TOP)/parasitics/SS.spef

GAP_ENV = env LIBS_SS='$(call kit_libs,SS)' MACRO_LIBS='$(call macro_libs,$(LANE_MACROS) $(TOP_MEMORIES))' \
  CORNER=SS LANE_NETLIST=build/$(GAP_LANE)/6_final.v TOP_NETLIST=build/$(GAP_TOP)/6_final.v

.PHONY: flat-gap
flat-gap: VT_FLAVOURS = RVT LVT SLVT
flat-gap:
	@mkdir -p $(GAP_BUILD)
	@for file in build/$(GAP_LANE)/6_final.v build/$(GAP_LANE)/6_final.spef build/$(GAP_TOP)/6_final.v \
	  build/$(GAP_TOP)/6_final.spef $(GAP_LANE_SIGNOFF_SPEF) $(GAP_TOP_SIGNOFF_SPEF); do \
	  [ -s $$file ] || { echo "FAIL flat gap: $$file is missing"; exit 1; }; done
	rm -f $(GAP_BUILD)/*.tsv
	$(GAP_ENV) LEVEL=flat SDC=constraints/rbc_top.func.sdc COUNT=$(GAP_COUNT) \
	  LANE_SPEF=build/$(GAP_LANE)/6_final.spef TOP_SPEF=build/$(GAP_TOP)/6_final.spef \
	  REPORT=$(GAP_BUILD)/flat.tsv $(call pnr_stage,flow/checks/flat_gap.tcl,$(GAP_BUILD)/flat.log)
	python3 flow/checks/flat_gap.py pairs $(GAP_BUILD)/flat.tsv $(GAP_BUILD)/flat_pairs.tsv $(GAP_BUILD)/lane_pairs.tsv
	$(GAP_ENV) LEVEL=flat SDC=constraints/rbc_top.func.sdc PAIRS=$(GAP_BUILD)/flat_pairs.tsv \
	  LANE_SPEF=$(GAP_LANE_SIGNOFF_SPEF) TOP_SPEF=$(GAP_TOP_SIGNOFF_SPEF) \
	  REPORT=$(GAP_BUILD)/flat_signoff.tsv $(call pnr_stage,flow/checks/flat_gap.tcl,$(GAP_BUILD)/flat_signoff.log)
	$(GAP_ENV) LEVEL=lane SDC=constraints/rbc_lane.func.sdc PAIRS=$(GAP_BUILD)/lane_pairs.tsv \
	  LANE_SPEF=build/$(GAP_LANE)/6_final.spef \
	  REPORT=$(GAP_BUILD)/lane.tsv $(call pnr_stage,flow/checks/flat_gap.tcl,$(GAP_BUILD)/lane.log)
	$(GAP_ENV) LEVEL=lane SDC=constraints/rbc_lane.func.sdc PAIRS=$(GAP_BUILD)/lane_pairs.tsv \
	  LANE_SPEF=$(GAP_LANE_SIGNOFF_SPEF) \
	  REPORT=$(GAP_BUILD)/lane_signoff.tsv $(call pnr_stage,flow/checks/flat_gap.tcl,$(GAP_BUILD)/lane_signoff.log)
	python3 flow/checks/flat_gap.py table $(GAP_BUILD)/flat.tsv $(GAP_BUILD)/flat_signoff.tsv \
	  $(GAP_BUILD)/lane.tsv $(GAP_BUILD)/lane_signoff.tsv | tee $(GAP_BUILD)/table.txt
