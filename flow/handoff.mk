# Views of both levels for chip integration, one set for each set of layouts

HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SUFFIXES := .gds .lef _SS.lib _TT.lib _FF.lib .v _SS.spef _TT.spef _FF.spef .func.sdc .shift.sdc
HANDOFF_SETS :=

# The sets read what the layout flow has built and never start it. Each set's key holds the hashes of
# its sources, so a set is written again only when one of them changes.
handoff_extract = openroad -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null && \
  tools/hooks/check_stage_log.sh $(2)

# One corner's view of the top: $(call handoff_top_view,SET,LANE_BUILD,TOP_BUILD,CORNER)
handoff_top_view = env TOP_BUILD=$(3) LANE_VIEWS=$(2)/views CORNERS=$(4) \
  MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES)) $(2)/views/rbc_lane.lef' MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES))' \
  SPEF=$(HANDOFF)/$(1)/rbc_top/rbc_top_SS.spef OUTPUT_DIR=$(HANDOFF)/$(1)/rbc_top \
  VIEWS_SDC=$(HANDOFF_LOGS)/$(1)/rbc_top.views.sdc \
  $(call pnr_stage,flow/handoff/top_views.tcl,$(HANDOFF_LOGS)/$(1)/rbc_top.views_$(4).log)

# One set: $(call handoff_set,NAME,LANE_BUILD,TOP_BUILD)
define handoff_set
HANDOFF_SETS += $(1)
HANDOFF_FILES_$(1) := $(foreach level,rbc_lane rbc_top,$(addprefix $(1)/$(level)/$(level),$(HANDOFF_SUFFIXES)))

# Lane: layout, views and constraints as the flow wrote them, netlist and parasitics extracted again
$(HANDOFF_LOGS)/$(1)/rbc_lane.key: FORCE
	$$(call stage_key,$$@,$(2)/6_final.def $(2)/6_final.gds $(2)/views/rbc_lane.lef \
	  $(2)/views/rbc_lane_SS.lib $(2)/views/rbc_lane_TT.lib $(2)/views/rbc_lane_FF.lib \
	  constraints/rbc_lane.func.sdc constraints/rbc_lane.shift.sdc flow/handoff/extract.tcl)

$(HANDOFF)/$(1)/rbc_lane/rbc_lane.gds: $(HANDOFF_LOGS)/$(1)/rbc_lane.key
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@
	cp $(2)/views/rbc_lane.lef $(2)/views/rbc_lane_SS.lib $(2)/views/rbc_lane_TT.lib \
	  $(2)/views/rbc_lane_FF.lib constraints/rbc_lane.func.sdc constraints/rbc_lane.shift.sdc $$(@D)/

$(addprefix $(HANDOFF)/$(1)/rbc_lane/rbc_lane,.lef _SS.lib _TT.lib _FF.lib .func.sdc .shift.sdc): \
  $(HANDOFF)/$(1)/rbc_lane/rbc_lane.gds ;

$(HANDOFF)/$(1)/rbc_lane/rbc_lane.v: $(HANDOFF_LOGS)/$(1)/rbc_lane.key
	@mkdir -p $$(@D)
	env DEF=$(2)/6_final.def MACRO_LEFS='$$(call macro_lefs,$$(LANE_MACROS))' NETLIST=$$@ \
	  SPEF=$$(@D)/rbc_lane_SS.spef $$(call handoff_extract,flow/handoff/extract.tcl,$(HANDOFF_LOGS)/$(1)/rbc_lane.extract.log)
	cp $$(@D)/rbc_lane_SS.spef $$(@D)/rbc_lane_TT.spef
	cp $$(@D)/rbc_lane_SS.spef $$(@D)/rbc_lane_FF.spef

$(addprefix $(HANDOFF)/$(1)/rbc_lane/rbc_lane,_SS.spef _TT.spef _FF.spef): $(HANDOFF)/$(1)/rbc_lane/rbc_lane.v ;

# Top: layout and constraints as the flow wrote them, netlist and parasitics extracted again, and the
# views written here with the set's lane views
$(HANDOFF_LOGS)/$(1)/rbc_top.key: FORCE
	$$(call stage_key,$$@,$(3)/6_final.def $(3)/6_final.odb $(3)/6_final.gds $(2)/views/rbc_lane.lef \
	  $(2)/views/rbc_lane_SS.lib $(2)/views/rbc_lane_TT.lib $(2)/views/rbc_lane_FF.lib \
	  constraints/rbc_top.func.sdc constraints/rbc_top.shift.sdc flow/handoff/extract.tcl \
	  flow/handoff/top_views.tcl flow/common.tcl flow/rbc_top/config.tcl tools/tools.mk)

$(HANDOFF)/$(1)/rbc_top/rbc_top.gds: $(HANDOFF_LOGS)/$(1)/rbc_top.key
	@mkdir -p $$(@D)
	cp $(3)/6_final.gds $$@
	cp constraints/rbc_top.func.sdc constraints/rbc_top.shift.sdc $$(@D)/

$(addprefix $(HANDOFF)/$(1)/rbc_top/rbc_top,.func.sdc .shift.sdc): $(HANDOFF)/$(1)/rbc_top/rbc_top.gds ;

$(HANDOFF)/$(1)/rbc_top/rbc_top.v: $(HANDOFF_LOGS)/$(1)/rbc_top.key
	@mkdir -p $$(@D)
	env DEF=$(3)/6_final.def MACRO_LEFS='$$(call macro_lefs,$$(TOP_MEMORIES)) $(2)/views/rbc_lane.lef' NETLIST=$$@ \
	  SPEF=$$(@D)/rbc_top_SS.spef $$(call handoff_extract,flow/handoff/extract.tcl,$(HANDOFF_LOGS)/$(1)/rbc_top.extract.log)
	cp $$(@D)/rbc_top_SS.spef $$(@D)/rbc_top_TT.spef
	cp $$(@D)/rbc_top_SS.spef $$(@D)/rbc_top_FF.spef

$(addprefix $(HANDOFF)/$(1)/rbc_top/rbc_top,_SS.spef _TT.spef _FF.spef): $(HANDOFF)/$(1)/rbc_top/rbc_top.v ;

# Each corner's view in a session of its own: with several corners loaded, every view gets the slow
# corner's clock-to-output.
$(HANDOFF)/$(1)/rbc_top/rbc_top.lef: $(HANDOFF)/$(1)/rbc_top/rbc_top.v
	$$(call handoff_top_view,$(1),$(2),$(3),FF)
	$$(call handoff_top_view,$(1),$(2),$(3),TT)
	$$(call handoff_top_view,$(1),$(2),$(3),SS)

$(addprefix $(HANDOFF)/$(1)/rbc_top/rbc_top,_SS.lib _TT.lib _FF.lib): $(HANDOFF)/$(1)/rbc_top/rbc_top.lef ;
endef

$(eval $(call handoff_set,frozen,build/rbc_lane,build/rbc_top))
$(eval $(call handoff_set,eco,build/rbc_lane_eco,build/rbc_top_eco))

HANDOFF_FILES := $(foreach set,$(HANDOFF_SETS),$(HANDOFF_FILES_$(set)))

# Every set, then the manifest of the whole folder and the check of each set's files against it
.PHONY: handoff handoff-check handoff-check-case
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	python3 flow/handoff/manifest.py write $(HANDOFF)
	python3 flow/handoff/manifest.py check $(HANDOFF) $(HANDOFF_FILES)

handoff-check:
	python3 flow/handoff/manifest.py check $(HANDOFF) $(HANDOFF_FILES)

# A copy of the frozen set with one view removed and the lane netlist emptied must fail on both.
HANDOFF_CASE := $(HANDOFF)/case

handoff-check-case:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	cp -rs $(abspath $(HANDOFF)/frozen) $(abspath $(HANDOFF_LOGS)) $(HANDOFF_CASE)/
	cp $(HANDOFF)/MANIFEST $(HANDOFF_CASE)/MANIFEST
	rm $(HANDOFF_CASE)/frozen/rbc_top/rbc_top_FF.lib
	rm $(HANDOFF_CASE)/frozen/rbc_lane/rbc_lane.v && touch $(HANDOFF_CASE)/frozen/rbc_lane/rbc_lane.v
	python3 flow/handoff/manifest.py check $(HANDOFF_CASE) $(HANDOFF_FILES_frozen) > $(HANDOFF_LOGS)/case.log; \
	  status=$$?; rm -rf $(HANDOFF_CASE); [ $$status -ne 0 ]
	grep 'FAIL handoff: frozen/rbc_top/rbc_top_FF.lib is missing' $(HANDOFF_LOGS)/case.log
	grep 'FAIL handoff: frozen/rbc_lane/rbc_lane.v is empty' $(HANDOFF_LOGS)/case.log
