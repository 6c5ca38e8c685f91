# rbc_top: synthesis with hardened lanes, floorplan, placement and the floorplan check

TOP_BUILD := build/rbc_top
TOP_SDC   := constraints/rbc_top.func.sdc
TOP_SHIFT_SDC := constraints/rbc_top.shift.sdc
TOP_MEMORIES := fakeregfile_64x64 fakeram7_64x256

# The lanes enter as hardened blocks, so the lane's own units stay out of the top's sources.
# A scratch abstract serves while the lane has no views: make top-place LANE_VIEWS=build/rbc_top/scratch
LANE_VIEWS ?= build/rbc_lane/views
TOP_LANE_UNITS := $(filter-out rtl/rbc_pkg.sv rtl/rbc_clock_gate.sv,$(shell jq -r '.files[]' designs/rbc_lane.json))
TOP_RTL := $(filter-out $(TOP_LANE_UNITS),$(shell jq -r '.files[]' designs/rbc_top.json))
TOP_VIEWS := $(LANE_VIEWS)/rbc_lane.lef $(LANE_VIEWS)/rbc_lane_SS.lib $(LANE_VIEWS)/rbc_lane_FF.lib
TOP_VIEWS_TARGET := $(if $(filter build/rbc_lane/views,$(LANE_VIEWS)),lane-views)

TOP_ENV = env LANE_VIEWS=$(LANE_VIEWS) \
  MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane.lef' \
  MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES))'

.PHONY: top-synth top-floorplan top-place check-floorplan check-floorplan-case
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
all: top-place

# Synthesis, with the lane's slow view as the model of each lane
$(TOP_BUILD)/1_synth.key: FORCE $(TOP_VIEWS_TARGET)
	$(call stage_key,$@,tools/synth.tcl tools/tools.mk $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.key
	@mkdir -p $(TOP_BUILD)/synth
	@printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/files.f
	env MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane.lef' \
	  MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane_SS.lib' \
	  $(call synthesize,rbc_top,$(TOP_BUILD)/synth/files.f,$(TOP_BUILD)/1_synth.log)

# Floorplan
$(TOP_BUILD)/2_floorplan.key: $(TOP_BUILD)/1_synth.v FORCE
	$(call stage_key,$@,$< $(TOP_VIEWS) flow/common.tcl flow/rbc_top/config.tcl flow/rbc_top/floorplan.tcl \
	  flow/scan_swap.tcl $(TOP_SDC) tools/tools.mk)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.key
	$(TOP_ENV) $(call pnr_stage,flow/rbc_top/floorplan.tcl,$(TOP_BUILD)/2_floorplan.log)

# Placement
$(TOP_BUILD)/3_place.key: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stage_key,$@,$(TOP_BUILD)/2_floorplan.def $(TOP_VIEWS) flow/common.tcl flow/rbc_top/config.tcl \
	  flow/rbc_top/place.tcl $(TOP_SDC) tools/tools.mk)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.key
	$(TOP_ENV) $(call pnr_stage,flow/rbc_top/place.tcl,$(TOP_BUILD)/3_place.log)
	@grep -E '^(Scan chain|Placed)' $(TOP_BUILD)/3_place.log

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb ;

# Floorplan and scan targets of both placed levels
TOP_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS)
LANE_MEMORIES := $(shell jq -r '.macros[]' designs/rbc_lane.json)

check-floorplan: build/rbc_lane/3_place.def $(TOP_BUILD)/3_place.def
	python3 flow/check_floorplan.py rbc_lane build/rbc_lane/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(LANE_MEMORIES))
	python3 flow/check_floorplan.py rbc_top $(TOP_BUILD)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane.lef

# The check on a placement with one bus pin moved off its lane's track must fail on that pin.
check-floorplan-case: $(TOP_BUILD)/3_place.def
	awk -f tests/cases/top_moved_bus_pin.awk $< > $(TOP_BUILD)/moved_bus_pin.def
	! python3 flow/check_floorplan.py rbc_top $(TOP_BUILD)/moved_bus_pin.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane.lef > $(TOP_BUILD)/moved_bus_pin.log
	grep 'FAIL pins: pt_in\[7\]' $(TOP_BUILD)/moved_bus_pin.log

# Clock tree, port budgets from its arrival, setup and hold repair
$(TOP_BUILD)/4_cts.key: $(TOP_BUILD)/3_place.odb FORCE
	$(call stage_key,$@,$(TOP_BUILD)/3_place.def $(TOP_VIEWS) flow/common.tcl flow/rbc_top/config.tcl \
	  flow/rbc_top/cts.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) tools/tools.mk tools/pnr_options.tcl)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.key
	$(TOP_ENV) $(call pnr_stage,flow/rbc_top/cts.tcl,$(TOP_BUILD)/4_cts.log)
	@grep -E '^(Clock arrival|Lane clock)' $(TOP_BUILD)/4_cts.log

$(TOP_BUILD)/4_cts.def: $(TOP_BUILD)/4_cts.odb ;

# Global route, repair on its wires, detailed route and fill
$(TOP_BUILD)/5_route.key: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stage_key,$@,$(TOP_BUILD)/4_cts.def $(TOP_VIEWS) flow/common.tcl flow/rbc_top/config.tcl \
	  flow/rbc_top/route.tcl $(TOP_SDC) tools/tools.mk)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.key
	$(TOP_ENV) $(call pnr_stage,flow/rbc_top/route.tcl,$(TOP_BUILD)/5_route.log)

$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/5_route.odb ;

# Final database, DEF and netlist, extraction and timing of both modes
$(TOP_BUILD)/6_final.key: $(TOP_BUILD)/5_route.odb FORCE
	$(call stage_key,$@,$(TOP_BUILD)/5_route.def $(TOP_VIEWS) flow/common.tcl flow/rbc_top/config.tcl \
	  flow/rbc_top/final.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) tools/tools.mk)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.key
	$(TOP_ENV) $(call pnr_stage,flow/rbc_top/final.tcl,$(TOP_BUILD)/6_final.log)
	@grep -E '^(Timing of mode|worst slack|tns|Bus buffers)' $(TOP_BUILD)/6_final.log

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

.PHONY: top-cts top-route top-final
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb

# GDS with the lane's layout merged in. The memories have no layout and stay black boxes. The DEF reader
# takes LEF paths from the DEF's folder, so the lane's abstract goes in by its full path.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def flow/gds.py build/rbc_lane/6_final.gds
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top rbc_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MEMORIES)) $(abspath $(LANE_VIEWS)/rbc_lane.lef) \
	  --cells $(TOP_CELL_GDS) --blocks build/rbc_lane/6_final.gds --allow-empty 'fakeregfile_.*|fakeram7_.*' --out $@

.PHONY: top-gds
top-gds: $(TOP_BUILD)/6_final.gds
