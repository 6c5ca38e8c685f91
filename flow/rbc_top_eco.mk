# rbc_top ECO: the signed-off top on the ECO lane's views, repaired and routed again where timing needs it

TOP_ECO_BUILD := build/rbc_top_eco

# The ECO lane's build folder. Another lane build with views and GDS can stand in while it has none:
# make top-eco TOP_ECO_LANE=build/rbc_lane
TOP_ECO_LANE ?= build/rbc_lane_eco
TOP_ECO_LANE_VIEWS = $(TOP_ECO_LANE)/views/rbc_lane.lef $(TOP_ECO_LANE)/views/rbc_lane_SS.lib $(TOP_ECO_LANE)/views/rbc_lane_FF.lib

TOP_ECO_ENV = env LANE_VIEWS=$(TOP_ECO_LANE)/views \
  MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES)) $(TOP_ECO_LANE)/views/rbc_lane.lef' \
  MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES))'

.PHONY: top-eco top-eco-route top-eco-final
top-eco: $(TOP_ECO_BUILD)/6_final.gds $(TOP_ECO_BUILD)/1_synth.v
top-eco-route: $(TOP_ECO_BUILD)/5_eco.odb
top-eco-final: $(TOP_ECO_BUILD)/6_final.odb

# The top's RTL is unchanged, so its synthesis stays the reference of the repaired netlist.
$(TOP_ECO_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Lane views swapped in, repair where an endpoint misses its margin, touched nets routed again
$(TOP_ECO_BUILD)/5_eco.key: $(TOP_BUILD)/6_final.odb $(TOP_ECO_LANE_VIEWS) FORCE
	$(call stage_key,$@,$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(TOP_ECO_LANE_VIEWS) flow/common.tcl \
	  flow/rbc_top/config.tcl flow/rbc_top_eco/eco.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) tools/tools.mk)

$(TOP_ECO_BUILD)/5_eco.odb: $(TOP_ECO_BUILD)/5_eco.key
	$(TOP_ECO_ENV) $(call pnr_stage,flow/rbc_top_eco/eco.tcl,$(TOP_ECO_BUILD)/5_eco.log)
	@grep -E '^(Lane abstract|ECO timing|ECO cells)' $(TOP_ECO_BUILD)/5_eco.log

$(TOP_ECO_BUILD)/5_eco.def: $(TOP_ECO_BUILD)/5_eco.odb ;

# Final database, DEF and netlist, extraction and timing of both modes
$(TOP_ECO_BUILD)/6_final.key: $(TOP_ECO_BUILD)/5_eco.odb FORCE
	$(call stage_key,$@,$(TOP_ECO_BUILD)/5_eco.def $(TOP_ECO_LANE_VIEWS) flow/common.tcl flow/rbc_top/config.tcl \
	  flow/rbc_top_eco/final.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) tools/tools.mk)

$(TOP_ECO_BUILD)/6_final.odb: $(TOP_ECO_BUILD)/6_final.key
	$(TOP_ECO_ENV) $(call pnr_stage,flow/rbc_top_eco/final.tcl,$(TOP_ECO_BUILD)/6_final.log)
	@grep -E '^(Timing of mode|worst slack|tns|Final)' $(TOP_ECO_BUILD)/6_final.log

$(TOP_ECO_BUILD)/6_final.def $(TOP_ECO_BUILD)/6_final.v $(TOP_ECO_BUILD)/6_final.spef: $(TOP_ECO_BUILD)/6_final.odb ;

# GDS with the ECO lane's layout merged in, keyed like the stages, since a stand-in lane may share dates
$(TOP_ECO_BUILD)/gds.key: $(TOP_ECO_BUILD)/6_final.odb $(TOP_ECO_LANE)/6_final.gds FORCE
	$(call stage_key,$@,$(TOP_ECO_BUILD)/6_final.def $(TOP_ECO_LANE)/6_final.gds $(TOP_ECO_LANE)/views/rbc_lane.lef flow/gds.py)

$(TOP_ECO_BUILD)/6_final.gds: $(TOP_ECO_BUILD)/gds.key
	$(LAYOUT_PYTHON) flow/gds.py --def $(TOP_ECO_BUILD)/6_final.def --top rbc_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) \
	  $(abspath $(TOP_ECO_LANE)/views/rbc_lane.lef) --cells $(TOP_CELL_GDS) --blocks $(TOP_ECO_LANE)/6_final.gds \
	  --allow-empty 'fakeregfile_.*|fakeram7_.*' --out $@
