# Revision G: the architects' change made on revision F's routed databases by metal alone (Cardston-RBC plan,
# Revision G). Each G level's synthesis is the patched RTL's; its layout is revision F's final database with
# free spares rewired by the ECO stage. The lane comes first, then the top with the G lane's views.

# $(call revg_synth,LEVEL,TOP,F_LEVEL,EXTRA_KEY_FILES,SYNTH_ENV)
define revg_synth
$(1)_BUILD := build/$(1)
$(1)_F     := $(3)
$(1)_RTL_ALL := $$(shell jq -r '.files[]' designs/$(1).json)

$$($(1)_BUILD)/1_synth.key: revg-tree $(4) FORCE
	$$(call stage_key,$$@,tools/synth.tcl tools/tools.mk $$($(1)_RTL) $$($(3)_SDC) $(4))

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/1_synth.key
	@mkdir -p $$($(1)_BUILD)/synth
	@printf '%s\n' $$($(1)_RTL) > $$($(1)_BUILD)/synth/files.f
	$(5) $$(call synthesize,$(2),$$($(1)_BUILD)/synth/files.f,$$($(1)_BUILD)/1_synth.log)
endef

# Lane: revision F's settings and macros, the patched sources
rbc_lane_g_RTL = $(rbc_lane_g_RTL_ALL)
rbc_lane_g_ENV = $(subst build/rbc_lane_f,build/rbc_lane_g,$(rbc_lane_f_ENV))
$(eval $(call revg_synth,rbc_lane_g,rbc_lane,rbc_lane_f,,$$(rbc_lane_g_ENV)))

# Top: the patched sources without the lane's units, with the G lane's slow view as each lane's model
rbc_top_g_LANE_VIEWS := build/rbc_lane_g/views
rbc_top_g_RTL = $(filter-out $(filter-out %/rbc_pkg.sv %/rbc_clock_gate.sv,$(rbc_lane_g_RTL_ALL)),$(rbc_top_g_RTL_ALL))
rbc_top_g_VIEWS := $(rbc_top_g_LANE_VIEWS)/rbc_lane.lef $(rbc_top_g_LANE_VIEWS)/rbc_lane_SS.lib $(rbc_top_g_LANE_VIEWS)/rbc_lane_FF.lib
rbc_top_g_ENV = $(subst build/rbc_lane_f/views,$(rbc_top_g_LANE_VIEWS),$(patsubst BUILD_DIR=build/rbc_top_f,BUILD_DIR=build/rbc_top_g,$(rbc_top_f_ENV)))
rbc_top_g_SYNTH_ENV = env SYNTH_DIR=$(rbc_top_g_BUILD) \
  MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES)) $(rbc_top_g_LANE_VIEWS)/rbc_lane.lef' \
  MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES)) $(rbc_top_g_LANE_VIEWS)/rbc_lane_SS.lib' \
  FUNC_SDC=$(rbc_top_f_SDC) $(call vt_env,$(rbc_top_f_VT)) REPAIR_ONLY_CELLS='$(rbc_top_f_REPAIR_ONLY)'
$(eval $(call revg_synth,rbc_top_g,rbc_top,rbc_top_f,$(rbc_top_g_VIEWS),$$(rbc_top_g_SYNTH_ENV)))

.PHONY: lane-g-synth top-g-synth
lane-g-synth: $(rbc_lane_g_BUILD)/1_synth.v
top-g-synth: $(rbc_top_g_BUILD)/1_synth.v

# Revision F as rebuilt must be the layout that release 1.5 made (the design review, DR21) before any G
# metal goes onto it
REVG_REVF_STAMP := build/revg/revf_match.ok
$(REVG_REVF_STAMP): $(rbc_lane_f_BUILD)/6_final.def $(rbc_lane_f_BUILD)/6_final.gds $(rbc_top_f_BUILD)/6_final.def \
  $(rbc_top_f_BUILD)/6_final.gds $(REVF_CHECKSUMS)
	@mkdir -p $(dir $@)
	$(LAYOUT_PYTHON) flow/layout_checksums.py check $(REVF_CHECKSUMS) $(REVF_LEVELS) > $@.log || \
	  { cat $@.log; echo "revision F as rebuilt differs from release 1.5's: revision G stops here" >&2; exit 1; }
	@tail -1 $@.log
	@sha256sum $(filter-out $(REVF_CHECKSUMS),$^) > $@

# The ECO stage: the patch on revision F's final database, the changed nets routed alone on M2 to M4
# (pins on M1) with every other wire held, then the final database, netlist and parasitics. A new branch
# joins its net at the nearest old pin. Where the net's held wiring leaves that pin no access, or the
# router's check of the final database faults the branch, the route is tried again from the next one.
# $(call revg_eco,LEVEL,KIND,F_LEVEL,SIGNAL_TOP_LAYER,LANE_VIEWS_OF_A_TOP)
REVG_ECO_SCRIPTS   := flow/revg/eco.tcl flow/revg/eco_def.py flow/revg/route.tcl flow/revg/final.tcl flow/common.tcl \
  tools/tools.mk
REVG_FROZEN_LAYERS := M5 M6 M7 M8 M9 Pad V4 V5 V6 V7 V8 V9
REVG_ECO_LAYERS    := M1 M2 M3 M4 V0 V1 V2 V3

define revg_eco
$(1)_ECO := $$($(1)_BUILD)/eco

$$($(1)_BUILD)/6_final.key: $(REVG_REVF_STAMP) $$($(1)_BUILD)/patch/patch.json FORCE
	$$(call stage_key,$$@,$$($(3)_BUILD)/6_final.def $$($(1)_BUILD)/patch/patch.json $(REVG_ECO_SCRIPTS) \
	  $(5))

$$($(1)_BUILD)/6_final.odb: $$($(1)_BUILD)/6_final.key
	@mkdir -p $$($(1)_ECO)
	python3 flow/revg/eco_def.py patch-tcl --patch $$($(1)_BUILD)/patch/patch.json --out $$($(1)_ECO)/patch.tcl
	$$($(1)_ENV) ECO_DIR=$$($(1)_ECO) F_BUILD=$$($(3)_BUILD) PATCH_TCL=$$($(1)_ECO)/patch.tcl \
	  $$(call pnr_stage,flow/revg/eco.tcl,$$($(1)_ECO)/eco.log)
	@grep -E '^(Spare for|Rewired|Changed nets)' $$($(1)_ECO)/eco.log
	@rm -f $$($(1)_ECO)/unreached.txt && touch $$($(1)_ECO)/unreached.txt
	for attempt in 1 2 3 4 5 6 7 8; do \
	  python3 flow/revg/eco_def.py scratch --patched $$($(1)_ECO)/patched.def --changed $$($(1)_ECO)/changed_nets.txt \
	    --tech-lef $$(TECH_LEF) --frozen-layers $(REVG_FROZEN_LAYERS) --avoid $$($(1)_ECO)/unreached.txt \
	    --out $$($(1)_ECO)/scratch.def || exit 1; \
	  if ! $$($(1)_ENV) SCRATCH_DEF=$$($(1)_ECO)/scratch.def ROUTED_DEF=$$($(1)_ECO)/routed.def SIGNAL_TOP_LAYER=$(4) \
	    ROUTED_DRC=$$($(1)_ECO)/routed_drc.rpt $$(call pnr_stage,flow/revg/route.tcl,$$($(1)_ECO)/route.log); then \
	    test $$$$attempt -lt 8 || exit 1; \
	    pin=$$$$($$(call unreached_pin,$$($(1)_ECO)/route.log)) || exit 1; \
	    echo "route: no access to $$$$pin beside its held wiring; the branch goes to another old pin"; \
	    echo $$$$pin >> $$($(1)_ECO)/unreached.txt; \
	    continue; \
	  fi; \
	  python3 flow/revg/eco_def.py splice --patched $$($(1)_ECO)/patched.def --routed $$($(1)_ECO)/routed.def \
	    --changed $$($(1)_ECO)/changed_nets.txt --frozen $$($(3)_BUILD)/6_final.def --drc $$($(1)_ECO)/routed_drc.rpt \
	    --tech-lef $$(TECH_LEF) --frozen-layers $(REVG_FROZEN_LAYERS) --layers $(REVG_ECO_LAYERS) \
	    --avoid $$($(1)_ECO)/unreached.txt --anchors $$($(1)_ECO)/anchors.txt --out $$($(1)_ECO)/spliced.def \
	    > $$($(1)_ECO)/splice.log || { cat $$($(1)_ECO)/splice.log; exit 1; }; \
	  rm -f $$($(1)_BUILD)/6_final_drc.rpt; \
	  $$($(1)_ENV) LEVEL=$(2) SPLICED_DEF=$$($(1)_ECO)/spliced.def \
	    $$(call pnr_stage,flow/revg/final.tcl,$$($(1)_BUILD)/6_final.log) && break; \
	  test $$$$attempt -lt 8 -a -s $$($(1)_BUILD)/6_final_drc.rpt || exit 1; \
	  echo "final: the router's check faults a new branch; the branch goes to another old pin"; \
	  python3 flow/revg/eco_def.py avoid-anchors --anchors $$($(1)_ECO)/anchors.txt \
	    --drc $$($(1)_BUILD)/6_final_drc.rpt --avoid $$($(1)_ECO)/unreached.txt || exit 1; \
	done
	@cat $$($(1)_ECO)/splice.log
	for mode in func shift; do \
	  $$($(3)_ENV) LEVEL=$(2) MODE=$$$$mode PATCH_TCL=$$($(1)_ECO)/patch.tcl \
	    $$(call pnr_stage,flow/revg/timing.tcl,$$($(1)_BUILD)/timing_$(3)_$$$$mode.log) && \
	  $$($(1)_ENV) LEVEL=$(2) MODE=$$$$mode PATCH_TCL=$$($(1)_ECO)/patch.tcl \
	    $$(call pnr_stage,flow/revg/timing.tcl,$$($(1)_BUILD)/timing_$(1)_$$$$mode.log) || exit 1; \
	done
	@grep -H -E '^(Worst|Rewired)' $$($(1)_BUILD)/timing_*_func.log

$$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/6_final.v $$($(1)_BUILD)/6_final.spef: $$($(1)_BUILD)/6_final.odb ;
endef

$(eval $(call revg_eco,rbc_lane_g,lane,rbc_lane_f,M6))
$(eval $(call revg_eco,rbc_top_g,top,rbc_top_f,M7,$(rbc_top_g_VIEWS)))

# Lane GDS and views, as for every lane level
rbc_lane_g_VT     := $(rbc_lane_f_VT)
rbc_lane_g_MACROS := $(rbc_lane_f_MACROS)
$(rbc_lane_g_BUILD)/6_final.gds: $(rbc_lane_g_BUILD)/6_final.def flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top rbc_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(call cell_lefs,$(rbc_lane_g_VT)) $(call macro_lefs,$(rbc_lane_g_MACROS)) \
	  --cells $(call cell_gds,$(rbc_lane_g_VT)) --allow-empty 'fakeregfile_.*' --out $@

$(rbc_lane_g_BUILD)/views.key: $(rbc_lane_g_BUILD)/6_final.odb FORCE
	$(call stage_key,$@,$(rbc_lane_g_BUILD)/6_final.def $(rbc_lane_g_BUILD)/6_final.spef flow/common.tcl \
	  flow/rbc_lane/views.tcl $(rbc_lane_f_SDC) tools/tools.mk)

$(rbc_lane_g_BUILD)/views/rbc_lane.lef: $(rbc_lane_g_BUILD)/views.key
	$(rbc_lane_g_ENV) CORNERS=FF $(call pnr_stage,flow/rbc_lane/views.tcl,$(rbc_lane_g_BUILD)/views_FF.log)
	$(rbc_lane_g_ENV) CORNERS=TT $(call pnr_stage,flow/rbc_lane/views.tcl,$(rbc_lane_g_BUILD)/views_TT.log)
	$(rbc_lane_g_ENV) CORNERS=SS $(call pnr_stage,flow/rbc_lane/views.tcl,$(rbc_lane_g_BUILD)/views_SS.log)

$(rbc_lane_g_BUILD)/views/rbc_lane_SS.lib $(rbc_lane_g_BUILD)/views/rbc_lane_TT.lib \
  $(rbc_lane_g_BUILD)/views/rbc_lane_FF.lib: $(rbc_lane_g_BUILD)/views/rbc_lane.lef ;

# Top GDS with the G lane's layout merged in
$(rbc_top_g_BUILD)/6_final.gds: $(rbc_top_g_BUILD)/6_final.def flow/gds.py $(rbc_lane_g_BUILD)/6_final.gds
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top rbc_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(call cell_lefs,$(rbc_top_f_VT)) $(call macro_lefs,$(TOP_MEMORIES)) \
	  $(abspath $(rbc_top_g_LANE_VIEWS)/rbc_lane.lef) --cells $(call cell_gds,$(rbc_top_f_VT)) \
	  --blocks $(rbc_lane_g_BUILD)/6_final.gds --allow-empty 'fakeregfile_.*|fakeram7_.*' --out $@

.PHONY: lane-g-final lane-g-views top-g-final
lane-g-final: $(rbc_lane_g_BUILD)/6_final.gds $(rbc_lane_g_BUILD)/views/rbc_lane.lef
lane-g-views: $(rbc_lane_g_BUILD)/views/rbc_lane.lef
top-g-final: $(rbc_top_g_BUILD)/6_final.gds
