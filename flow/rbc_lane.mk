# Lane levels: synthesis, floorplan, placement, views and checks
#
# A lane level is set by its design description (sources and macros), its build folder, the make
# prefix of its targets and its floorplan settings. Its layout scripts are the folder of the
# description's flow configuration, so every lane level runs the same scripts.

LANE_SDC       := constraints/rbc_lane.func.sdc
LANE_SHIFT_SDC := constraints/rbc_lane.shift.sdc
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LANE_CELL_GDS   = $(call cell_gds,$(VT_FLAVOURS))

# Timing of a stage in both modes, each in a session of its own: $(call lane_report,LEVEL,STAGE)
define lane_report
$($(1)_ENV) STAGE=$(2) MODE=func $(call pnr_stage,$($(1)_FLOW)/report.tcl,$($(1)_BUILD)/$(2)_func.rpt)
$($(1)_ENV) STAGE=$(2) MODE=shift $(call pnr_stage,$($(1)_FLOW)/report.tcl,$($(1)_BUILD)/$(2)_shift.rpt)
@grep -H -E '^(Clock arrival|worst slack|tns)' $($(1)_BUILD)/$(2)_func.rpt $($(1)_BUILD)/$(2)_shift.rpt
endef

# $(call lane_level,LEVEL,PREFIX,SOURCES_TARGET,FLOORPLAN_FROM)
# SOURCES_TARGET lays out the sources before synthesis; FLOORPLAN_FROM is the DEF whose outline and
# signal pins the level takes. A speed grade sets, ahead of the call, LEVEL_SDC and LEVEL_SHIFT_SDC
# (its constraints), LEVEL_VT (its threshold flavours), LEVEL_REPAIR_ONLY (cells that only setup repair
# may use) and LEVEL_SETTINGS (a settings file read after the layout settings); a level with spare
# groups sets LEVEL_SPARES to their script.
define lane_level
$(1)_SDC         ?= $(LANE_SDC)
$(1)_SHIFT_SDC   ?= $(LANE_SHIFT_SDC)
$(1)_VT          ?= $(VT_FLAVOURS)
$(1)_REPAIR_ONLY ?=
$(1)_SETTINGS    ?=
$(1)_SPARES      ?=
$(1)_BUILD  := build/$(1)
$(1)_RTL    := $$(shell jq -r '.files[]' designs/$(1).json)
$(1)_MACROS := $$(shell jq -r '.macros[]' designs/$(1).json)
$(1)_FLOW   := $$(patsubst %/,%,$$(dir $$(shell jq -r '.flow.config' designs/$(1).json)))
$(1)_TCL     = flow/common.tcl $$($(1)_FLOW)/config.tcl $$($(1)_SDC) $$($(1)_SETTINGS) tools/tools.mk
$(1)_ENV     = env BUILD_DIR=$$($(1)_BUILD) SYNTH_DIR=$$($(1)_BUILD) $(if $(4),FLOORPLAN_FROM=$(4)) \
               MACRO_LEFS='$$(call macro_lefs,$$($(1)_MACROS))' MACRO_LIBS='$$(call macro_libs,$$($(1)_MACROS))' \
               FUNC_SDC=$$($(1)_SDC) SHIFT_SDC=$$($(1)_SHIFT_SDC) $$(call vt_env,$$($(1)_VT)) \
               REPAIR_ONLY_CELLS='$$($(1)_REPAIR_ONLY)' LEVEL_SETTINGS='$$($(1)_SETTINGS)'

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-final $(2)-views $(2)-early eq-$(2) \
  eq-$(2)-final
$(2)-synth: $$($(1)_BUILD)/1_synth.v
$(2)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(2)-place: $$($(1)_BUILD)/3_place.odb
$(2)-cts: $$($(1)_BUILD)/4_cts.odb
$(2)-route: $$($(1)_BUILD)/5_route.odb
$(2)-final: $$($(1)_BUILD)/6_final.gds $$($(1)_BUILD)/views/rbc_lane.lef
$(2)-views: $$($(1)_BUILD)/views/rbc_lane.lef
all: $(2)-final

# Synthesis
$$($(1)_BUILD)/1_synth.key: $(3) FORCE
	$$(call stage_key,$$@,tools/synth.tcl tools/tools.mk $$($(1)_RTL) $$($(1)_SDC))

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/1_synth.key
	@mkdir -p $$($(1)_BUILD)/synth
	@printf '%s\n' $$($(1)_RTL) > $$($(1)_BUILD)/synth/files.f
	$$($(1)_ENV) $$(call synthesize,rbc_lane,$$($(1)_BUILD)/synth/files.f,$$($(1)_BUILD)/1_synth.log)

# Floorplan
$$($(1)_BUILD)/2_floorplan.key: $$($(1)_BUILD)/1_synth.v $(4) FORCE
	$$(call stage_key,$$@,$$< $(4) $$($(1)_TCL) $$($(1)_FLOW)/2_floorplan.tcl flow/floorplan_from.tcl \
	  flow/scan_swap.tcl)

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/2_floorplan.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/2_floorplan.tcl,$$($(1)_BUILD)/2_floorplan.log)

$$($(1)_BUILD)/2_floorplan.def: $$($(1)_BUILD)/2_floorplan.odb ;

# Placement
$$($(1)_BUILD)/3_place.key: $$($(1)_BUILD)/2_floorplan.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/2_floorplan.def $$($(1)_TCL) $$($(1)_FLOW)/3_place.tcl flow/scan_stitch.tcl \
	  flow/memory_clock.tcl $$($(1)_FLOW)/read_midpoint.tcl $$($(1)_SPARES))

$$($(1)_BUILD)/3_place.odb: $$($(1)_BUILD)/3_place.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/3_place.tcl,$$($(1)_BUILD)/3_place.log)
	@grep -E '^(Scan chain|Threshold mix)' $$($(1)_BUILD)/3_place.log

$$($(1)_BUILD)/3_place.def: $$($(1)_BUILD)/3_place.odb ;

# Clock tree, port budgets from its arrival, setup and hold repair
$$($(1)_BUILD)/4_cts.key: $$($(1)_BUILD)/3_place.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/3_place.def $$($(1)_TCL) $$($(1)_FLOW)/4_cts.tcl flow/memory_clock.tcl \
	  $$($(1)_FLOW)/report.tcl $$($(1)_SHIFT_SDC) tools/pnr_options.tcl $$($(1)_SPARES))

$$($(1)_BUILD)/4_cts.odb: $$($(1)_BUILD)/4_cts.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/4_cts.tcl,$$($(1)_BUILD)/4_cts.log)
	$$(call lane_report,$(1),4_cts)

$$($(1)_BUILD)/4_cts.def: $$($(1)_BUILD)/4_cts.odb ;

# Global and detailed route, fill
$$($(1)_BUILD)/5_route.key: $$($(1)_BUILD)/4_cts.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/4_cts.def $$($(1)_TCL) $$($(1)_FLOW)/5_route.tcl \
	  $$($(1)_FLOW)/read_pin_adjustment.tcl $$($(1)_FLOW)/report.tcl $$($(1)_SHIFT_SDC))

$$($(1)_BUILD)/5_route.odb: $$($(1)_BUILD)/5_route.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/5_route.tcl,$$($(1)_BUILD)/5_route.log)
	@grep -E '^Antenna check' $$($(1)_BUILD)/5_route.log
	$$(call lane_report,$(1),5_route)

$$($(1)_BUILD)/5_route.def: $$($(1)_BUILD)/5_route.odb ;

# Final database, DEF, netlist and parasitics, then timing in each mode
$$($(1)_BUILD)/6_final.key: $$($(1)_BUILD)/5_route.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/5_route.def $$($(1)_TCL) $$($(1)_FLOW)/6_final.tcl \
	  $$($(1)_FLOW)/report.tcl $$($(1)_SHIFT_SDC))

$$($(1)_BUILD)/6_final.odb: $$($(1)_BUILD)/6_final.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/6_final.tcl,$$($(1)_BUILD)/6_final.log)
	$$(call lane_report,$(1),6_final)

$$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/6_final.v $$($(1)_BUILD)/6_final.spef: $$($(1)_BUILD)/6_final.odb ;

# GDS. The bank macros have no layout and stay black boxes.
$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/6_final.def flow/gds.py
	$$(LAYOUT_PYTHON) flow/gds.py --def $$< --top rbc_lane --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(TECH_LEF) $$(call cell_lefs,$$($(1)_VT)) $$(call macro_lefs,$$($(1)_MACROS)) --cells $$(call cell_gds,$$($(1)_VT)) \
	  --allow-empty 'fakeregfile_.*' --out $$@

# Abstract and timing views for the top from the final layout, each corner in a session of its own
$$($(1)_BUILD)/views.key: $$($(1)_BUILD)/6_final.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/6_final.spef flow/common.tcl \
	  $$($(1)_FLOW)/views.tcl $$($(1)_SDC) tools/tools.mk)

$$($(1)_BUILD)/views/rbc_lane.lef: $$($(1)_BUILD)/views.key
	$$($(1)_ENV) CORNERS=FF $$(call pnr_stage,$$($(1)_FLOW)/views.tcl,$$($(1)_BUILD)/views_FF.log)
	$$($(1)_ENV) CORNERS=TT $$(call pnr_stage,$$($(1)_FLOW)/views.tcl,$$($(1)_BUILD)/views_TT.log)
	$$($(1)_ENV) CORNERS=SS $$(call pnr_stage,$$($(1)_FLOW)/views.tcl,$$($(1)_BUILD)/views_SS.log)

$$($(1)_BUILD)/views/rbc_lane_SS.lib $$($(1)_BUILD)/views/rbc_lane_TT.lib $$($(1)_BUILD)/views/rbc_lane_FF.lib: \
  $$($(1)_BUILD)/views/rbc_lane.lef ;

# Checks: equivalence of the placed and the final netlist, and sign-off's early check of the placed DEF
eq-$(2): $$($(1)_BUILD)/3_place.odb
	$$($(1)_ENV) STAGE=3_place $$(call pnr_stage,$$($(1)_FLOW)/eq_netlist.tcl,$$($(1)_BUILD)/eq_netlist.log)
	$$($(1)_ENV) $$(call equivalence,rbc_lane,$$($(1)_BUILD)/synth/files.f,$$($(1)_BUILD)/eq/3_place.v,$$($(1)_BUILD)/eq/run)

eq-$(2)-final: $$($(1)_BUILD)/6_final.odb
	$$($(1)_ENV) STAGE=6_final $$(call pnr_stage,$$($(1)_FLOW)/eq_netlist.tcl,$$($(1)_BUILD)/eq_netlist_final.log)
	$$($(1)_ENV) $$(call equivalence,rbc_lane,$$($(1)_BUILD)/synth/files.f,$$($(1)_BUILD)/eq/6_final.v,$$($(1)_BUILD)/eq/final)

$(2)-early: $$($(1)_BUILD)/3_place.def
	$$(SIGNOFF_TOOL) run signoff/$(1).toml --early $$< --out build/signoff/$(1).early
endef

# Release 1.0's lane, and revisions B and C on release 1.0's outline and pins
$(eval $(call lane_level,rbc_lane,lane,,))
$(eval $(call lane_level,rbc_lane_b,lane-b,eco-tree,build/rbc_lane/2_floorplan.def))
$(eval $(call lane_level,rbc_lane_c,lane-c,revc-tree,build/rbc_lane/2_floorplan.def))

# Revision D: revision C's sources at 800 ps, with SLVT for setup repair, on release 1.0's outline and pins
rbc_lane_d_SDC         := constraints/rbc_lane_d.func.sdc
rbc_lane_d_VT          := RVT LVT SLVT
rbc_lane_d_REPAIR_ONLY := *_ASAP7_75t_SL
rbc_lane_d_SETTINGS    := flow/rbc_lane/revd.tcl
$(eval $(call lane_level,rbc_lane_d,lane-d,revc-tree,build/rbc_lane/2_floorplan.def))

# Revision E: revision C's sources at 943 ps in the 200 x 240 um slot, on an outline and pins of its own,
# with the eight macros in one column of four pairs
rbc_lane_e_SDC      := constraints/rbc_lane_e.func.sdc
rbc_lane_e_SETTINGS := flow/rbc_lane/reve.tcl
$(eval $(call lane_level,rbc_lane_e,lane-e,revc-tree,))

# Revision F: revision C with spare cell groups, on release 1.0's outline and pins
rbc_lane_f_SETTINGS := flow/rbc_lane/revf.tcl
rbc_lane_f_SPARES   := flow/spares.tcl
$(eval $(call lane_level,rbc_lane_f,lane-f,revc-tree,build/rbc_lane/2_floorplan.def))

# Names that the other make files use for release 1.0's lane
LANE_BUILD  := $(rbc_lane_BUILD)
LANE_RTL    := $(rbc_lane_RTL)
LANE_MACROS := $(rbc_lane_MACROS)
LANE_ENV     = $(rbc_lane_ENV)

# Setup slack of the accumulate loop and the scan's stages after placement and after routing, in
# release 1.0's lane and revision B's
.PHONY: lane-b-slack
lane-b-slack: $(rbc_lane_b_BUILD)/6_final.odb $(rbc_lane_BUILD)/6_final.odb
	@for level in rbc_lane rbc_lane_b; do for stage in 4_cts 6_final; do \
	  $(rbc_lane_ENV) BUILD_DIR=build/$$level STAGE=$$stage \
	    $(call pnr_stage,flow/eco/loop_slack.tcl,$(rbc_lane_b_BUILD)/loop_slack_$${level}_$$stage.log) || exit 1; \
	done; done
	@grep -H -E '^(Group|Kept)' $(rbc_lane_b_BUILD)/loop_slack_*.log

# Memory timing of revision B and revision C after the clock tree and after routing: the loop, read data,
# memory and gate enables, hold into the memories and the memory clock arrival
.PHONY: lane-c-memory-timing
lane-c-memory-timing: $(rbc_lane_b_BUILD)/6_final.odb $(rbc_lane_c_BUILD)/6_final.odb
	@for level in rbc_lane_b rbc_lane_c; do for stage in 4_cts 6_final; do \
	  $(rbc_lane_c_ENV) LEVEL=lane BUILD_DIR=build/$$level STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_lane_c_BUILD)/memory_timing_$${level}_$$stage.log) || exit 1; \
	done; done
	@grep -H -E '^(Setup|Hold|Clock arrival|Clock gate|Register mean|Memories)' $(rbc_lane_c_BUILD)/memory_timing_*.log

# Memory timing of revision C beside revision D after the clock tree and after routing, each with its
# own constraints. Revision C's layout is only read, so it is no prerequisite and is never redone here.
.PHONY: lane-d-memory-timing
lane-d-memory-timing: $(rbc_lane_d_BUILD)/6_final.odb
	@for stage in 4_cts 6_final; do \
	  $(rbc_lane_c_ENV) LEVEL=lane STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_lane_d_BUILD)/memory_timing_rbc_lane_c_$$stage.log) || exit 1; \
	  $(rbc_lane_d_ENV) LEVEL=lane STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_lane_d_BUILD)/memory_timing_rbc_lane_d_$$stage.log) || exit 1; \
	done
	@grep -H -E '^(Setup|Hold|Clock arrival|Clock gate|Register mean|Memories)' $(rbc_lane_d_BUILD)/memory_timing_*.log

# Setup at SS by path class of revision D's lane, at each of the placed, clock tree and routed stages
# that exist. LEVEL_BUILD points it at another lane level and STAGES at other stages, each of which
# must exist: make lane-d-path-classes LEVEL_BUILD=build/rbc_lane_c STAGES=4_cts
.PHONY: lane-d-path-classes
lane-d-path-classes: level = $(notdir $(or $(LEVEL_BUILD),$(rbc_lane_d_BUILD)))
lane-d-path-classes: stages = $(or $(STAGES),$(basename $(notdir $(wildcard \
  $(foreach stage,3_place 4_cts 6_final,build/$(level)/$(stage).odb)))))
lane-d-path-classes:
	@test -n "$(filter rbc_lane%,$(level))" -a -n "$($(level)_ENV)" || { echo "$(level): not a lane level" >&2; exit 1; }
	@test -n "$(stages)" || { echo "$(level): no placed stage" >&2; exit 1; }
	@first=1; for stage in $(stages); do \
	  log=$(rbc_lane_d_BUILD)/path_classes_$(level)_$$stage.log; \
	  $($(level)_ENV) LEVEL=lane STAGE=$$stage $(call pnr_stage,flow/path_classes.tcl,$$log) || \
	    { grep -E '^(Path classes|Pattern .*: no|Error)' $$log >&2; exit 1; }; \
	  if [ $$first = 1 ]; then grep '^Pattern' $$log; first=0; fi; \
	  grep -E '^(Level|Class|Total|Endpoints|SLVT)' $$log; \
	done

# Memory timing of revision C beside revision E after the clock tree and after routing
.PHONY: lane-e-memory-timing
lane-e-memory-timing: $(rbc_lane_e_BUILD)/6_final.odb
	@for stage in 4_cts 6_final; do \
	  $(rbc_lane_c_ENV) LEVEL=lane STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_lane_e_BUILD)/memory_timing_rbc_lane_c_$$stage.log) || exit 1; \
	  $(rbc_lane_e_ENV) LEVEL=lane STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_lane_e_BUILD)/memory_timing_rbc_lane_e_$$stage.log) || exit 1; \
	done
	@grep -H -E '^(Setup|Hold|Clock arrival|Clock gate|Register mean|Memories)' $(rbc_lane_e_BUILD)/memory_timing_*.log

# Global-route congestion by layer and region of revision C's lane and revision E's, from their clock-tree
# databases
.PHONY: lane-e-congestion
lane-e-congestion: $(rbc_lane_e_BUILD)/4_cts.odb
	$(rbc_lane_c_ENV) LEVEL=lane $(call pnr_stage,flow/congestion.tcl,$(rbc_lane_e_BUILD)/congestion_rbc_lane_c.log)
	$(rbc_lane_e_ENV) LEVEL=lane $(call pnr_stage,flow/congestion.tcl,$(rbc_lane_e_BUILD)/congestion_rbc_lane_e.log)
	@grep -H -E '^Congestion' $(rbc_lane_e_BUILD)/congestion_*.log
