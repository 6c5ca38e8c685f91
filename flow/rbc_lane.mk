# rbc_lane: synthesis, floorplan, placement, views and checks

LANE_BUILD  := build/rbc_lane
LANE_RTL    := $(shell jq -r '.files[]' designs/rbc_lane.json)
LANE_MACROS := $(shell jq -r '.macros[]' designs/rbc_lane.json)
LANE_SDC    := constraints/rbc_lane.func.sdc
LANE_SHIFT_SDC := constraints/rbc_lane.shift.sdc
LANE_ENV     = env BUILD_DIR=$(LANE_BUILD) MACRO_LEFS='$(call macro_lefs,$(LANE_MACROS))' \
               MACRO_LIBS='$(call macro_libs,$(LANE_MACROS))'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-early eq-lane \
  eq-lane-final
lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-place: $(LANE_BUILD)/3_place.odb
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_route.odb
lane-final: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/views/rbc_lane.lef
lane-views: $(LANE_BUILD)/views/rbc_lane.lef
all: lane-final

# Synthesis
$(LANE_BUILD)/1_synth.key: FORCE
	$(call stage_key,$@,tools/synth.tcl tools/tools.mk $(LANE_RTL) $(LANE_SDC))

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/1_synth.key
	@mkdir -p $(LANE_BUILD)/synth
	@printf '%s\n' $(LANE_RTL) > $(LANE_BUILD)/synth/files.f
	$(LANE_ENV) $(call synthesize,rbc_lane,$(LANE_BUILD)/synth/files.f,$(LANE_BUILD)/1_synth.log)

# Floorplan
$(LANE_BUILD)/2_floorplan.key: $(LANE_BUILD)/1_synth.v FORCE
	$(call stage_key,$@,$< flow/common.tcl flow/rbc_lane/config.tcl flow/rbc_lane/2_floorplan.tcl \
	  flow/scan_swap.tcl $(LANE_SDC) tools/tools.mk)

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/2_floorplan.key
	$(LANE_ENV) $(call pnr_stage,flow/rbc_lane/2_floorplan.tcl,$(LANE_BUILD)/2_floorplan.log)

# Placement
$(LANE_BUILD)/3_place.key: $(LANE_BUILD)/2_floorplan.odb FORCE
	$(call stage_key,$@,$(LANE_BUILD)/2_floorplan.def flow/common.tcl flow/rbc_lane/config.tcl \
	  flow/rbc_lane/3_place.tcl flow/scan_stitch.tcl $(LANE_SDC) tools/tools.mk)

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_place.key
	$(LANE_ENV) $(call pnr_stage,flow/rbc_lane/3_place.tcl,$(LANE_BUILD)/3_place.log)
	@grep -E '^(Scan chain|Threshold mix)' $(LANE_BUILD)/3_place.log

$(LANE_BUILD)/3_place.def: $(LANE_BUILD)/3_place.odb ;

# Timing of a stage in both modes, each in a session of its own: $(call lane_report,STAGE)
define lane_report
$(LANE_ENV) STAGE=$(1) MODE=func $(call pnr_stage,flow/rbc_lane/report.tcl,$(LANE_BUILD)/$(1)_func.rpt)
$(LANE_ENV) STAGE=$(1) MODE=shift $(call pnr_stage,flow/rbc_lane/report.tcl,$(LANE_BUILD)/$(1)_shift.rpt)
@grep -H -E '^(Clock arrival|worst slack|tns)' $(LANE_BUILD)/$(1)_func.rpt $(LANE_BUILD)/$(1)_shift.rpt
endef

# Clock tree, port budgets from its arrival, setup and hold repair
$(LANE_BUILD)/4_cts.key: $(LANE_BUILD)/3_place.odb FORCE
	$(call stage_key,$@,$(LANE_BUILD)/3_place.def flow/common.tcl flow/rbc_lane/config.tcl \
	  flow/rbc_lane/4_cts.tcl flow/rbc_lane/report.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) tools/tools.mk \
	  tools/pnr_options.tcl)

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/4_cts.key
	$(LANE_ENV) $(call pnr_stage,flow/rbc_lane/4_cts.tcl,$(LANE_BUILD)/4_cts.log)
	$(call lane_report,4_cts)

$(LANE_BUILD)/4_cts.def: $(LANE_BUILD)/4_cts.odb ;

# Global and detailed route, fill
$(LANE_BUILD)/5_route.key: $(LANE_BUILD)/4_cts.odb FORCE
	$(call stage_key,$@,$(LANE_BUILD)/4_cts.def flow/common.tcl flow/rbc_lane/config.tcl \
	  flow/rbc_lane/5_route.tcl flow/rbc_lane/report.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) tools/tools.mk)

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/5_route.key
	$(LANE_ENV) $(call pnr_stage,flow/rbc_lane/5_route.tcl,$(LANE_BUILD)/5_route.log)
	@grep -E '^Antenna check' $(LANE_BUILD)/5_route.log
	$(call lane_report,5_route)

$(LANE_BUILD)/5_route.def: $(LANE_BUILD)/5_route.odb ;

# Final database, DEF, netlist and parasitics, then timing in each mode
$(LANE_BUILD)/6_final.key: $(LANE_BUILD)/5_route.odb FORCE
	$(call stage_key,$@,$(LANE_BUILD)/5_route.def flow/common.tcl flow/rbc_lane/config.tcl \
	  flow/rbc_lane/6_final.tcl flow/rbc_lane/report.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) tools/tools.mk)

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/6_final.key
	$(LANE_ENV) $(call pnr_stage,flow/rbc_lane/6_final.tcl,$(LANE_BUILD)/6_final.log)
	$(call lane_report,6_final)

$(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef: $(LANE_BUILD)/6_final.odb ;

# GDS. The bank macros have no layout and stay black boxes.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LANE_CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.def flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top rbc_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS)) --cells $(LANE_CELL_GDS) \
	  --allow-empty 'fakeregfile_.*' --out $@

# Abstract and timing views for the top from the final layout, each corner in a session of its own
$(LANE_BUILD)/views.key: $(LANE_BUILD)/6_final.odb FORCE
	$(call stage_key,$@,$(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.spef flow/common.tcl \
	  flow/rbc_lane/views.tcl $(LANE_SDC) tools/tools.mk)

$(LANE_BUILD)/views/rbc_lane.lef: $(LANE_BUILD)/views.key
	$(LANE_ENV) CORNERS=FF $(call pnr_stage,flow/rbc_lane/views.tcl,$(LANE_BUILD)/views_FF.log)
	$(LANE_ENV) CORNERS=TT $(call pnr_stage,flow/rbc_lane/views.tcl,$(LANE_BUILD)/views_TT.log)
	$(LANE_ENV) CORNERS=SS $(call pnr_stage,flow/rbc_lane/views.tcl,$(LANE_BUILD)/views_SS.log)

$(LANE_BUILD)/views/rbc_lane_SS.lib $(LANE_BUILD)/views/rbc_lane_TT.lib $(LANE_BUILD)/views/rbc_lane_FF.lib: \
  $(LANE_BUILD)/views/rbc_lane.lef ;

# Checks: equivalence of the placed and the final netlist, and sign-off's early check of the placed DEF
eq-lane: $(LANE_BUILD)/3_place.odb
	$(LANE_ENV) STAGE=3_place $(call pnr_stage,flow/rbc_lane/eq_netlist.tcl,$(LANE_BUILD)/eq_netlist.log)
	$(LANE_ENV) $(call equivalence,rbc_lane,$(LANE_BUILD)/synth/files.f,$(LANE_BUILD)/eq/3_place.v,$(LANE_BUILD)/eq/run)

eq-lane-final: $(LANE_BUILD)/6_final.odb
	$(LANE_ENV) STAGE=6_final $(call pnr_stage,flow/rbc_lane/eq_netlist.tcl,$(LANE_BUILD)/eq_netlist_final.log)
	$(LANE_ENV) $(call equivalence,rbc_lane,$(LANE_BUILD)/synth/files.f,$(LANE_BUILD)/eq/6_final.v,$(LANE_BUILD)/eq/final)

lane-early: $(LANE_BUILD)/3_place.def
	$(SIGNOFF_TOOL) run signoff/rbc_lane.toml --early $<
