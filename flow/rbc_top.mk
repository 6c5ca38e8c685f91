# Top levels: synthesis with hardened lanes, floorplan, placement, clock tree, routing and GDS
#
# A top level is set by its design description, its build folder, the make prefix of its targets, the
# lane build whose views and layout it takes, and its floorplan settings. Its layout scripts are the
# folder of the description's flow configuration, so every top level runs the same scripts.

TOP_SDC       := constraints/rbc_top.func.sdc
TOP_SHIFT_SDC := constraints/rbc_top.shift.sdc
TOP_MEMORIES  := fakeregfile_64x64 fakeram7_64x256
TOP_CELL_GDS   = $(call cell_gds,$(VT_FLAVOURS))

# The lanes enter as hardened blocks, so the lane's own units stay out of the top's sources.
# A scratch abstract serves release 1.0's top while the lane has no views:
# make top-place LANE_VIEWS=build/rbc_top/scratch
LANE_VIEWS ?= build/rbc_lane/views

# $(call top_level,LEVEL,PREFIX,LANE_LEVEL,LANE_VIEWS,SOURCES_TARGET,FLOORPLAN_FROM)
# A speed grade sets LEVEL_SDC, LEVEL_SHIFT_SDC, LEVEL_VT, LEVEL_REPAIR_ONLY, LEVEL_SETTINGS and LEVEL_SPARES
# ahead of the call, as for a lane level, a level with a floorplan of its own sets LEVEL_FLOORPLAN, a level
# that shares another's design description sets LEVEL_DESIGN, and a level with an ECO on its routed database
# sets LEVEL_ROUTE_ECO to the ECO's script, whose database the final stage then reads.
define top_level
$(1)_DESIGN      ?= designs/$(1).json
$(1)_SDC         ?= $(TOP_SDC)
$(1)_SHIFT_SDC   ?= $(TOP_SHIFT_SDC)
$(1)_VT          ?= $(VT_FLAVOURS)
$(1)_REPAIR_ONLY ?=
$(1)_SETTINGS    ?=
$(1)_SPARES      ?=
$(1)_FLOORPLAN   ?= $$($(1)_FLOW)/floorplan.tcl
$(1)_ROUTE_ECO   ?=
$(1)_ROUTED       = $$(if $$($(1)_ROUTE_ECO),5_eco,5_route)
$(1)_BUILD := build/$(1)
$(1)_LANE  := build/$(3)
$(1)_LANE_VIEWS := $(4)
$(1)_FLOW  := $$(patsubst %/,%,$$(dir $$(shell jq -r '.flow.config' $$($(1)_DESIGN))))
$(1)_LANE_UNITS := $$(filter-out %/rbc_pkg.sv %/rbc_clock_gate.sv,$$(shell jq -r '.files[]' designs/$(3).json))
$(1)_RTL   := $$(filter-out $$($(1)_LANE_UNITS),$$(shell jq -r '.files[]' $$($(1)_DESIGN)))
$(1)_VIEWS := $(4)/rbc_lane.lef $(4)/rbc_lane_SS.lib $(4)/rbc_lane_FF.lib
$(1)_TCL    = $$($(1)_VIEWS) flow/common.tcl $$($(1)_FLOW)/config.tcl $$($(1)_SDC) $$($(1)_SETTINGS) tools/tools.mk
$(1)_ENV    = env BUILD_DIR=$$($(1)_BUILD) LANE_VIEWS=$(4) $(if $(6),FLOORPLAN_FROM=$(6)) \
              MACRO_LEFS='$$(call macro_lefs,$(TOP_MEMORIES)) $(4)/rbc_lane.lef' \
              MACRO_LIBS='$$(call macro_libs,$(TOP_MEMORIES))' \
              FUNC_SDC=$$($(1)_SDC) SHIFT_SDC=$$($(1)_SHIFT_SDC) $$(call vt_env,$$($(1)_VT)) \
              REPAIR_ONLY_CELLS='$$($(1)_REPAIR_ONLY)' LEVEL_SETTINGS='$$($(1)_SETTINGS)'

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-final $(2)-gds $(2)-early
$(2)-synth: $$($(1)_BUILD)/1_synth.v
$(2)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(2)-place: $$($(1)_BUILD)/3_place.odb
$(2)-cts: $$($(1)_BUILD)/4_cts.odb
$(2)-route: $$($(1)_BUILD)/5_route.odb
$(2)-final: $$($(1)_BUILD)/6_final.odb
$(2)-gds: $$($(1)_BUILD)/6_final.gds
all: $(2)-place

# Synthesis, with the lane's slow view as the model of each lane
$$($(1)_BUILD)/1_synth.key: FORCE $(5) $$(if $$(filter build/$(3)/views,$(4)),$(4)/rbc_lane.lef)
	$$(call stage_key,$$@,tools/synth.tcl tools/tools.mk $$($(1)_RTL) $$($(1)_SDC) $$($(1)_VIEWS))

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/1_synth.key
	@mkdir -p $$($(1)_BUILD)/synth
	@printf '%s\n' $$($(1)_RTL) > $$($(1)_BUILD)/synth/files.f
	env SYNTH_DIR=$$($(1)_BUILD) MACRO_LEFS='$$(call macro_lefs,$(TOP_MEMORIES)) $(4)/rbc_lane.lef' \
	  MACRO_LIBS='$$(call macro_libs,$(TOP_MEMORIES)) $(4)/rbc_lane_SS.lib' \
	  FUNC_SDC=$$($(1)_SDC) $$(call vt_env,$$($(1)_VT)) REPAIR_ONLY_CELLS='$$($(1)_REPAIR_ONLY)' \
	  $$(call synthesize,rbc_top,$$($(1)_BUILD)/synth/files.f,$$($(1)_BUILD)/1_synth.log)

# Floorplan
$$($(1)_BUILD)/2_floorplan.key: $$($(1)_BUILD)/1_synth.v $(6) FORCE
	$$(call stage_key,$$@,$$< $(6) $$($(1)_TCL) $$($(1)_FLOORPLAN) $$($(1)_FLOW)/pdn.tcl \
	  flow/floorplan_from.tcl flow/scan_swap.tcl)

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/2_floorplan.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOORPLAN),$$($(1)_BUILD)/2_floorplan.log)

$$($(1)_BUILD)/2_floorplan.def: $$($(1)_BUILD)/2_floorplan.odb ;

# Placement
$$($(1)_BUILD)/3_place.key: $$($(1)_BUILD)/2_floorplan.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/2_floorplan.def $$($(1)_TCL) $$($(1)_FLOW)/place.tcl flow/memory_clock.tcl \
	  $$($(1)_SPARES))

$$($(1)_BUILD)/3_place.odb: $$($(1)_BUILD)/3_place.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/place.tcl,$$($(1)_BUILD)/3_place.log)
	@grep -E '^(Scan chain|Placed)' $$($(1)_BUILD)/3_place.log

$$($(1)_BUILD)/3_place.def: $$($(1)_BUILD)/3_place.odb ;

# Clock tree, port budgets from its arrival, setup and hold repair
$$($(1)_BUILD)/4_cts.key: $$($(1)_BUILD)/3_place.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/3_place.def $$($(1)_TCL) $$($(1)_FLOW)/cts.tcl flow/memory_clock.tcl $$($(1)_SHIFT_SDC) \
	  tools/pnr_options.tcl $$($(1)_SPARES))

$$($(1)_BUILD)/4_cts.odb: $$($(1)_BUILD)/4_cts.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/cts.tcl,$$($(1)_BUILD)/4_cts.log)
	@grep -E '^(Clock arrival|Lane clock)' $$($(1)_BUILD)/4_cts.log

$$($(1)_BUILD)/4_cts.def: $$($(1)_BUILD)/4_cts.odb ;

# Global route, repair on its wires, detailed route and fill
$$($(1)_BUILD)/5_route.key: $$($(1)_BUILD)/4_cts.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/4_cts.def $$($(1)_TCL) $$($(1)_FLOW)/route.tcl)

$$($(1)_BUILD)/5_route.odb: $$($(1)_BUILD)/5_route.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_FLOW)/route.tcl,$$($(1)_BUILD)/5_route.log)

$$($(1)_BUILD)/5_route.def: $$($(1)_BUILD)/5_route.odb ;

# ECO on the routed database, where the level has one
$$($(1)_BUILD)/5_eco.key: $$($(1)_BUILD)/5_route.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/5_route.def $$($(1)_TCL) $$($(1)_ROUTE_ECO))

$$($(1)_BUILD)/5_eco.odb: $$($(1)_BUILD)/5_eco.key
	$$($(1)_ENV) $$(call pnr_stage,$$($(1)_ROUTE_ECO),$$($(1)_BUILD)/5_eco.log)
	@grep -E '^ECO:' $$($(1)_BUILD)/5_eco.log

$$($(1)_BUILD)/5_eco.def: $$($(1)_BUILD)/5_eco.odb ;

# Final database, DEF and netlist, extraction and timing of both modes
$$($(1)_BUILD)/6_final.key: $$($(1)_BUILD)/$$($(1)_ROUTED).odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/$$($(1)_ROUTED).def $$($(1)_TCL) $$($(1)_FLOW)/final.tcl $$($(1)_SHIFT_SDC))

$$($(1)_BUILD)/6_final.odb: $$($(1)_BUILD)/6_final.key
	$$($(1)_ENV) ROUTED=$$($(1)_ROUTED) $$(call pnr_stage,$$($(1)_FLOW)/final.tcl,$$($(1)_BUILD)/6_final.log)
	@grep -E '^(Timing of mode|worst slack|tns|Bus buffers)' $$($(1)_BUILD)/6_final.log

$$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/6_final.v $$($(1)_BUILD)/6_final.spef: $$($(1)_BUILD)/6_final.odb ;

# GDS with the lane's layout merged in. The memories have no layout and stay black boxes. The DEF reader
# takes LEF paths from the DEF's folder, so the lane's abstract goes in by its full path.
$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/6_final.def flow/gds.py $$($(1)_LANE)/6_final.gds
	$$(LAYOUT_PYTHON) flow/gds.py --def $$< --top rbc_top --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(TECH_LEF) $$(call cell_lefs,$$($(1)_VT)) $$(call macro_lefs,$(TOP_MEMORIES)) $$(abspath $(4)/rbc_lane.lef) \
	  --cells $$(call cell_gds,$$($(1)_VT)) --blocks $$($(1)_LANE)/6_final.gds --allow-empty 'fakeregfile_.*|fakeram7_.*' \
	  --out $$@

$(2)-early: $$($(1)_BUILD)/3_place.def
	$$(SIGNOFF_TOOL) run signoff/$(1).toml --early $$< --out build/signoff/$(1).early
endef

# Release 1.0's frozen top, from the frozen sources alone. Its outline and signal pins are release 1.0's, and
# every top on release 1.0's outline takes them from its floorplan, since the pin placer's choice follows the
# netlist. The layout stages after the floorplan stay as targets of their own.
rbc_top_frozen_DESIGN := designs/rbc_top.json
$(eval $(call top_level,rbc_top_frozen,top-frozen,rbc_lane,$(LANE_VIEWS),,))
rbc_top_frozen_RTL := $(subst build/mend/tree/rtl/,rtl/,$(rbc_top_frozen_RTL))
TOP_PINS_FROM := build/rbc_top_frozen/2_floorplan.def

# Release 1.0's top with the STATUS mend, laid out on the frozen top's outline and pins, and revision B's with
# revision B's lanes
$(eval $(call top_level,rbc_top,top,rbc_lane,$(LANE_VIEWS),mend-tree,$(TOP_PINS_FROM)))
$(eval $(call top_level,rbc_top_b,top-b,rbc_lane_b,build/rbc_lane_b/views,eco-tree mend-tree,$(TOP_PINS_FROM)))
# Revision C's top takes an ECO on its routed database, which sets its crossbar's head gate in LVT so that the
# hand-off's clock reference follows the sign-off's at every corner (flow/rbc_top/revc_eco.tcl).
rbc_top_c_ROUTE_ECO := flow/rbc_top/revc_eco.tcl
$(eval $(call top_level,rbc_top_c,top-c,rbc_lane_c,build/rbc_lane_c/views,revc-tree mend-tree,$(TOP_PINS_FROM)))

# Revision D: revision C's sources at 800 ps with revision D's lanes, SLVT for setup repair
rbc_top_d_SDC         := constraints/rbc_top_d.func.sdc
rbc_top_d_SHIFT_SDC   := constraints/rbc_top_d.shift.sdc
rbc_top_d_VT          := RVT LVT SLVT
rbc_top_d_REPAIR_ONLY := *_ASAP7_75t_SL
rbc_top_d_SETTINGS    := flow/rbc_top/revd.tcl
$(eval $(call top_level,rbc_top_d,top-d,rbc_lane_d,build/rbc_lane_d/views,revc-tree mend-tree,$(TOP_PINS_FROM)))

# Revision E: revision C's sources at 943 ps with revision E's lanes, on a floorplan of its own in the
# 200 x 240 um slot
rbc_top_e_SETTINGS := flow/rbc_top/reve.tcl
$(eval $(call top_level,rbc_top_e,top-e,rbc_lane_e,build/rbc_lane_e/views,revc-tree mend-tree,))

# Revision F: revision C with spare cell groups and revision F's lanes, on release 1.0's outline and pins
rbc_top_f_SETTINGS := flow/rbc_top/revf.tcl
rbc_top_f_SPARES   := flow/spares.tcl
$(eval $(call top_level,rbc_top_f,top-f,rbc_lane_f,build/rbc_lane_f/views,revc-tree,$(TOP_PINS_FROM)))
# This is release 1.5's layout, which revision G's metal goes onto, so it keeps release 1.5's sources: revision C's
# tree without the STATUS mend. The signed-off revision F is this layout with the mend in metal (flow/revf_mend.mk).
rbc_top_f_RTL := $(subst build/mend/tree/rtl/,build/revc/tree/rtl/,$(rbc_top_f_RTL))

# Names that the other make files use for release 1.0's top
TOP_BUILD := $(rbc_top_BUILD)
TOP_RTL   := $(rbc_top_RTL)
TOP_ENV    = $(rbc_top_ENV)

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


# Memory timing of revision B's and revision C's top after the clock tree and after routing: read data,
# memory and gate enables, the FIFO's pop, hold into the memories and the memory clock arrival
.PHONY: top-c-memory-timing
top-c-memory-timing: $(rbc_top_b_BUILD)/6_final.odb $(rbc_top_c_BUILD)/6_final.odb
	@for stage in 4_cts 6_final; do \
	  $(rbc_top_b_ENV) LEVEL=top STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_top_c_BUILD)/memory_timing_rbc_top_b_$$stage.log) || exit 1; \
	  $(rbc_top_c_ENV) LEVEL=top STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_top_c_BUILD)/memory_timing_rbc_top_c_$$stage.log) || exit 1; \
	done
	@grep -H -E '^(Setup|Hold|Clock arrival|Clock gate|Register mean|Memories)' $(rbc_top_c_BUILD)/memory_timing_*.log

# Memory timing of revision C's top beside revision D's after the clock tree and after routing, each
# with its own constraints. Revision C's layout is only read, so it is no prerequisite and is never
# redone here.
.PHONY: top-d-memory-timing
top-d-memory-timing: $(rbc_top_d_BUILD)/6_final.odb
	@for stage in 4_cts 6_final; do \
	  $(rbc_top_c_ENV) LEVEL=top STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_top_d_BUILD)/memory_timing_rbc_top_c_$$stage.log) || exit 1; \
	  $(rbc_top_d_ENV) LEVEL=top STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_top_d_BUILD)/memory_timing_rbc_top_d_$$stage.log) || exit 1; \
	done
	@grep -H -E '^(Setup|Hold|Clock arrival|Clock gate|Register mean|Memories)' $(rbc_top_d_BUILD)/memory_timing_*.log

# Setup at SS by path class of revision D's top, at each of the placed, clock tree and routed stages
# that exist. LEVEL_BUILD points it at another top level and STAGES at other stages, each of which
# must exist: make top-d-path-classes LEVEL_BUILD=build/rbc_top_c STAGES=4_cts
.PHONY: top-d-path-classes
top-d-path-classes: level = $(notdir $(or $(LEVEL_BUILD),$(rbc_top_d_BUILD)))
top-d-path-classes: stages = $(or $(STAGES),$(basename $(notdir $(wildcard \
  $(foreach stage,3_place 4_cts 6_final,build/$(level)/$(stage).odb)))))
top-d-path-classes:
	@test -n "$(filter rbc_top%,$(level))" -a -n "$($(level)_ENV)" || { echo "$(level): not a top level" >&2; exit 1; }
	@test -n "$(stages)" || { echo "$(level): no placed stage" >&2; exit 1; }
	@mkdir -p $(rbc_top_d_BUILD)
	@first=1; for stage in $(stages); do \
	  log=$(rbc_top_d_BUILD)/path_classes_$(level)_$$stage.log; \
	  $($(level)_ENV) LEVEL=top STAGE=$$stage $(call pnr_stage,flow/path_classes.tcl,$$log) || \
	    { grep -E '^(Path classes|Pattern .*: no|Error)' $$log >&2; exit 1; }; \
	  if [ $$first = 1 ]; then grep '^Pattern' $$log; first=0; fi; \
	  grep -E '^(Level|Class|Total|Endpoints|SLVT)' $$log; \
	done

# Memory timing of revision C's top beside revision E's after the clock tree and after routing
.PHONY: top-e-memory-timing
top-e-memory-timing: $(rbc_top_e_BUILD)/6_final.odb
	@for stage in 4_cts 6_final; do \
	  $(rbc_top_c_ENV) LEVEL=top STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_top_e_BUILD)/memory_timing_rbc_top_c_$$stage.log) || exit 1; \
	  $(rbc_top_e_ENV) LEVEL=top STAGE=$$stage \
	    $(call pnr_stage,flow/memory_timing.tcl,$(rbc_top_e_BUILD)/memory_timing_rbc_top_e_$$stage.log) || exit 1; \
	done
	@grep -H -E '^(Setup|Hold|Clock arrival|Clock gate|Register mean|Memories|Lane clock)' $(rbc_top_e_BUILD)/memory_timing_*.log

# Global-route congestion by layer and region of revision C's top and revision E's, from their clock-tree
# databases
.PHONY: top-e-congestion
top-e-congestion: $(rbc_top_e_BUILD)/4_cts.odb
	$(rbc_top_c_ENV) LEVEL=top $(call pnr_stage,flow/congestion.tcl,$(rbc_top_e_BUILD)/congestion_rbc_top_c.log)
	$(rbc_top_e_ENV) LEVEL=top $(call pnr_stage,flow/congestion.tcl,$(rbc_top_e_BUILD)/congestion_rbc_top_e.log)
	@grep -H -E '^Congestion' $(rbc_top_e_BUILD)/congestion_*.log
