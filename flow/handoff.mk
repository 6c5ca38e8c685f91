# Views of both levels for chip integration, one set for each set of layouts

HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SUFFIXES := .gds .lef _SS.lib _TT.lib _FF.lib .v _SS.spef _TT.spef _FF.spef .func.sdc .shift.sdc
HANDOFF_SETS :=

# The sets read what the layout flow has built and never start it. Each set's key holds the hashes of
# its sources, so a set is written again only when one of them changes.
handoff_session = openroad -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null && \
  tools/hooks/check_stage_log.sh $(2)

# The kit's sequential Liberty for OpenSTA, without the condition on each clock gate's falling arc. With
# the condition, a gate whose SE pin scan_en holds at 1 loses its rising arc in shift mode, and every
# register behind it is clocked by the falling edge alone. The sign-off reads the kit the same way.
HANDOFF_LIBERTY := build/handoff_liberty
handoff_libs = $(foreach lib,$(call kit_libs,$(1),$(2)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
handoff_seq_libs = $(filter $(HANDOFF_LIBERTY)/%,$(foreach corner,SS TT FF,$(call handoff_libs,$(corner),$(1))))
handoff_corner_libs = LIBS_SS='$(call handoff_libs,SS,$(1))' LIBS_TT='$(call handoff_libs,TT,$(1))' \
  LIBS_FF='$(call handoff_libs,FF,$(1))' CELL_LEFS='$(call cell_lefs,$(or $(1),$(VT_FLAVOURS)))'

# A set reads the cells of every threshold flavour that its levels use, the lane's first:
# $(call handoff_vt,LANE_BUILD,TOP_BUILD)
handoff_level_vt = $(or $($(notdir $(1))_VT),$(VT_FLAVOURS))
handoff_vt = $(call handoff_level_vt,$(1)) $(filter-out $(call handoff_level_vt,$(1)),$(call handoff_level_vt,$(2)))

# The levels' make files are read after this one, so whatever comes from them reaches a prerequisite
# list by a second expansion.
.SECONDEXPANSION:

$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib flow/handoff/clock_gate_arcs.awk
	@mkdir -p $(@D)
	awk -f flow/handoff/clock_gate_arcs.awk $< > $@

# A level's own constraints in one mode, release 1.0's where its make files name none:
# $(call handoff_level_sdc,LAYOUT_BUILD,LEVEL,MODE)
handoff_level_sdc = $(or $($(notdir $(1))_$(if $(filter shift,$(3)),SHIFT_)SDC),constraints/$(2).$(3).sdc)

# Standalone SDC of one level and mode, with the clock references of the set's layout in place of the
# SDC helper: $(call handoff_sdc,SET,LEVEL,MODE,LAYOUT_BUILD,MACRO_LEFS,MACRO_LIBS[,LANE_VIEWS])
handoff_sdc = env $(call handoff_corner_libs,$(HANDOFF_VT_$(1))) LEVEL=$(2) DEF=$(4)/6_final.def \
  MACRO_LEFS='$(5)' MACRO_LIBS='$(6)' $(if $(7),LANE_VIEWS=$(7)) \
  VIEWS=$(HANDOFF)/$(1)/$(2) SDC=$(call handoff_level_sdc,$(4),$(2),$(3)) OUTPUT=$(HANDOFF)/$(1)/$(2)/$(2).$(3).sdc \
  WORK_SDC=$(HANDOFF_LOGS)/$(1)/$(2).$(3).ideal.sdc \
  $(call handoff_session,flow/handoff/standalone_sdc.tcl,$(HANDOFF_LOGS)/$(1)/$(2).$(3)_sdc.log)

# One corner's view of the top: $(call handoff_top_view,SET,LANE_BUILD,TOP_BUILD,CORNER)
handoff_top_view = env TOP_BUILD=$(3) LANE_VIEWS=$(2)/views CORNERS=$(4) $(call vt_env,$(HANDOFF_VT_$(1))) \
  FUNC_SDC=$(call handoff_level_sdc,$(3),rbc_top,func) \
  MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES)) $(2)/views/rbc_lane.lef' MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES))' \
  SPEF=$(HANDOFF)/$(1)/rbc_top/rbc_top_SS.spef OUTPUT_DIR=$(HANDOFF)/$(1)/rbc_top \
  VIEWS_SDC=$(HANDOFF_LOGS)/$(1)/rbc_top.views.sdc \
  $(call pnr_stage,flow/handoff/top_views.tcl,$(HANDOFF_LOGS)/$(1)/rbc_top.views_$(4).log)

# One set: $(call handoff_set,NAME,LANE_BUILD,TOP_BUILD[,TOP_SIGNOFF]), where TOP_SIGNOFF names the top's sign-off
# when its build folder does not
define handoff_set
HANDOFF_SETS += $(1)
HANDOFF_LANE_BUILD_$(1) := $(2)
HANDOFF_SIGNOFF_$(1) := $(notdir $(2)) $(or $(4),$(notdir $(3)))
HANDOFF_VT_$(1) = $$(call handoff_vt,$(2),$(3))
HANDOFF_FILES_$(1) := $(foreach level,rbc_lane rbc_top,$(addprefix $(1)/$(level)/$(level),$(HANDOFF_SUFFIXES)))
$(call handoff_lane,$(1),$(2))
$(call handoff_top,$(1),$(2),$(3))
endef

# Lane: layout and views as the flow wrote them, netlist and parasitics extracted again, and the
# standalone constraints
# $(call handoff_lane,SET,LANE_BUILD)
define handoff_lane
$(HANDOFF_LOGS)/$(1)/rbc_lane.key: FORCE
	$$(call stage_key,$$@,$(2)/6_final.def $(2)/6_final.gds $(2)/views/rbc_lane.lef \
	  $(2)/views/rbc_lane_SS.lib $(2)/views/rbc_lane_TT.lib $(2)/views/rbc_lane_FF.lib \
	  $$(call handoff_level_sdc,$(2),rbc_lane,func) $$(call handoff_level_sdc,$(2),rbc_lane,shift) flow/handoff/extract.tcl \
	  flow/handoff/standalone_sdc.tcl)

$(HANDOFF)/$(1)/rbc_lane/rbc_lane.gds: $(HANDOFF_LOGS)/$(1)/rbc_lane.key
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@
	cp $(2)/views/rbc_lane.lef $(2)/views/rbc_lane_SS.lib $(2)/views/rbc_lane_TT.lib \
	  $(2)/views/rbc_lane_FF.lib $$(@D)/

$(addprefix $(HANDOFF)/$(1)/rbc_lane/rbc_lane,.lef _SS.lib _TT.lib _FF.lib): $(HANDOFF)/$(1)/rbc_lane/rbc_lane.gds ;

$(HANDOFF)/$(1)/rbc_lane/rbc_lane.v: $(HANDOFF_LOGS)/$(1)/rbc_lane.key
	@mkdir -p $$(@D)
	env DEF=$(2)/6_final.def CELL_LEFS='$$(call cell_lefs,$$(HANDOFF_VT_$(1)))' \
	  MACRO_LEFS='$$(call macro_lefs,$$(LANE_MACROS))' NETLIST=$$@ \
	  SPEF=$$(@D)/rbc_lane_SS.spef $$(call handoff_session,flow/handoff/extract.tcl,$(HANDOFF_LOGS)/$(1)/rbc_lane.extract.log)
	cp $$(@D)/rbc_lane_SS.spef $$(@D)/rbc_lane_TT.spef
	cp $$(@D)/rbc_lane_SS.spef $$(@D)/rbc_lane_FF.spef

$(addprefix $(HANDOFF)/$(1)/rbc_lane/rbc_lane,_SS.spef _TT.spef _FF.spef): $(HANDOFF)/$(1)/rbc_lane/rbc_lane.v ;

$(HANDOFF)/$(1)/rbc_lane/rbc_lane.func.sdc $(HANDOFF)/$(1)/rbc_lane/rbc_lane.shift.sdc: \
  $(HANDOFF)/$(1)/rbc_lane/rbc_lane.%.sdc: $(HANDOFF)/$(1)/rbc_lane/rbc_lane.v $$$$(call handoff_seq_libs,$$$$(HANDOFF_VT_$(1)))
	$$(call handoff_sdc,$(1),rbc_lane,$$*,$(2),$$(call macro_lefs,$$(LANE_MACROS)),$$(call macro_libs,$$(LANE_MACROS)))
endef

# Top: layout as the flow wrote it, netlist and parasitics extracted again, and the views and
# standalone constraints written here with the set's lane views
# $(call handoff_top,SET,LANE_BUILD,TOP_BUILD)
define handoff_top
$(HANDOFF_LOGS)/$(1)/rbc_top.key: FORCE
	$$(call stage_key,$$@,$(3)/6_final.def $(3)/6_final.odb $(3)/6_final.gds $(2)/views/rbc_lane.lef \
	  $(2)/views/rbc_lane_SS.lib $(2)/views/rbc_lane_TT.lib $(2)/views/rbc_lane_FF.lib \
	  $$(call handoff_level_sdc,$(3),rbc_top,func) $$(call handoff_level_sdc,$(3),rbc_top,shift) flow/handoff/extract.tcl \
	  flow/handoff/top_views.tcl flow/handoff/standalone_sdc.tcl flow/common.tcl flow/rbc_top/config.tcl tools/tools.mk)

$(HANDOFF)/$(1)/rbc_top/rbc_top.gds: $(HANDOFF_LOGS)/$(1)/rbc_top.key
	@mkdir -p $$(@D)
	cp $(3)/6_final.gds $$@

$(HANDOFF)/$(1)/rbc_top/rbc_top.v: $(HANDOFF_LOGS)/$(1)/rbc_top.key
	@mkdir -p $$(@D)
	env DEF=$(3)/6_final.def CELL_LEFS='$$(call cell_lefs,$$(HANDOFF_VT_$(1)))' \
	  MACRO_LEFS='$$(call macro_lefs,$$(TOP_MEMORIES)) $(2)/views/rbc_lane.lef' NETLIST=$$@ \
	  SPEF=$$(@D)/rbc_top_SS.spef $$(call handoff_session,flow/handoff/extract.tcl,$(HANDOFF_LOGS)/$(1)/rbc_top.extract.log)
	cp $$(@D)/rbc_top_SS.spef $$(@D)/rbc_top_TT.spef
	cp $$(@D)/rbc_top_SS.spef $$(@D)/rbc_top_FF.spef

$(addprefix $(HANDOFF)/$(1)/rbc_top/rbc_top,_SS.spef _TT.spef _FF.spef): $(HANDOFF)/$(1)/rbc_top/rbc_top.v ;

$(HANDOFF)/$(1)/rbc_top/rbc_top.func.sdc $(HANDOFF)/$(1)/rbc_top/rbc_top.shift.sdc: \
  $(HANDOFF)/$(1)/rbc_top/rbc_top.%.sdc: $(HANDOFF)/$(1)/rbc_top/rbc_top.v $$$$(call handoff_seq_libs,$$$$(HANDOFF_VT_$(1)))
	$$(call handoff_sdc,$(1),rbc_top,$$*,$(3),$$(call macro_lefs,$$(TOP_MEMORIES)) $(2)/views/rbc_lane.lef,$$(call macro_libs,$$(TOP_MEMORIES)),$(2)/views)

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
$(eval $(call handoff_set,revb,build/rbc_lane_b,build/rbc_top_b))
$(eval $(call handoff_set,revc,build/rbc_lane_c,build/rbc_top_c))
$(eval $(call handoff_set,revd,build/rbc_lane_d,build/rbc_top_d))
$(eval $(call handoff_set,reve,build/rbc_lane_e,build/rbc_top_e))
$(eval $(call handoff_set,revf,build/rbc_lane_f,build/rbc_top_f_mend,rbc_top_f))
$(eval $(call handoff_set,revg,build/rbc_lane_g,build/rbc_top_g))

# A set of a top alone, whose lane is an earlier set's, unchanged: $(call handoff_top_set,NAME,LANE_SET,TOP_BUILD)
# The set lists the earlier set's lane files rather than copies, so the MANIFEST holds one copy of the lane
# and checks it for both sets. NAME/rbc_lane is a relative link to that lane folder, so the set reads as
# any other does.
define handoff_top_set
HANDOFF_SETS += $(1)
HANDOFF_LANE_BUILD_$(1) := $(HANDOFF_LANE_BUILD_$(2))
HANDOFF_SIGNOFF_$(1) := $(notdir $(HANDOFF_LANE_BUILD_$(2))) $(notdir $(3))
HANDOFF_VT_$(1) = $$(call handoff_vt,$(HANDOFF_LANE_BUILD_$(2)),$(3))
HANDOFF_FILES_$(1) := $(addprefix $(1)/rbc_top/rbc_top,$(HANDOFF_SUFFIXES)) $(addprefix $(2)/rbc_lane/rbc_lane,$(HANDOFF_SUFFIXES))
$(call handoff_top,$(1),$(HANDOFF_LANE_BUILD_$(2)),$(3))

$(HANDOFF)/$(1)/rbc_lane:
	@mkdir -p $$(@D)
	ln -sfn ../$(2)/rbc_lane $$@

$(addprefix $(HANDOFF)/$(1)/rbc_top/rbc_top,$(HANDOFF_SUFFIXES)): | $(HANDOFF)/$(1)/rbc_lane
endef

# Revision H: revision G's top with the output buffer in register files, on revision G's lane
$(eval $(call handoff_top_set,revh,revg,build/rbc_top_h))

# Revision F's set also holds its spare map, and revision G's its spare map and the list of masks that
# differ from F's. Both are committed and copied in unchanged (see below).
HANDOFF_FILES_revf += revf/spare_map.csv
HANDOFF_FILES_revg += revg/spare_map.csv revg/changed_masks.txt

# Revision H's set holds the top's spare map and the table of its pins against revision G's, both committed
HANDOFF_FILES_revh += revh/spare_map.csv revh/pins.csv

# SETS names the sets that the targets below take, every set unless given (make handoff SETS='frozen eco').
SETS ?= $(HANDOFF_SETS)
$(if $(filter-out $(HANDOFF_SETS),$(SETS)),$(error SETS: no hand-off set $(filter-out $(HANDOFF_SETS),$(SETS))))
HANDOFF_FILES := $(foreach set,$(SETS),$(HANDOFF_FILES_$(set)))
HANDOFF_SEQ_LIBS = $(sort $(foreach set,$(SETS),$(call handoff_seq_libs,$(HANDOFF_VT_$(set)))))

# The sets, then the manifest of the whole folder and the check of each set's files against it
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

# Timing of each set from its own files and the kit's, against the sign-off runs of its levels. The
# tolerance covers the reference registers. The sign-off times each corner alone and counts the port
# budgets from that corner's register nearest the mean, where a standalone SDC names one register for
# every corner, so a port path moves by the early or late offset between the two. The reference keeps
# the largest offset as small as one register can. Most references lie within 1.0 ps, and revision H's
# top has 1.00 ps on clk and 1.36 ps on pclk, so the tolerance stays at 1.5 ps rather than 1.0 ps.
# Revision E's lane clk reference is 1.77 ps off, but no worst slack of that lane moves by more than
# 0.25 ps (run release-1.9). Each SDC's comment gives its offset.
HANDOFF_TIMING := build/handoff_timing
HANDOFF_TIMING_CORNERS := SS TT FF
HANDOFF_TIMING_TOLERANCE_PS := 1.5
handoff_macros_rbc_lane = $(LANE_MACROS)
handoff_macros_rbc_top = $(TOP_MEMORIES)

# One session: $(call handoff_timing_session,SET_DIR,RESULT_DIR,LEVEL,MODE,CORNER,FLAVOURS)
handoff_timing_session = env $(call handoff_corner_libs,$(6)) SET_DIR=$(1) LEVEL=$(3) MODE=$(4) CORNER=$(5) RESULT=$(2)/$(3).$(4)_$(5).slack \
  MACRO_LEFS='$(call macro_lefs,$(handoff_macros_$(3)))' MACRO_LIBS='$(call macro_libs,$(handoff_macros_$(3)))' \
  $(call handoff_session,flow/handoff/timing.tcl,$(2)/$(3).$(4)_$(5).log)

# One set: $(call handoff_timing,SET_DIR,RESULT_DIR,SET,LANE_SIGNOFF,TOP_SIGNOFF[,FLAVOURS])
# Every session runs. A mode whose SDC reads another file is not timed, since its session would read more
# than the set. A session that fails leaves no figure, and the comparison fails on the missing ones.
handoff_timing = rm -rf $(2) && mkdir -p $(2) && \
  python3 flow/handoff/timing_check.py sdc $(1) > $(2)/sdc.log; cat $(2)/sdc.log; \
  $(foreach level,rbc_lane rbc_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
    if grep -q '/$(level)/$(level)\.$(mode)\.sdc ' $(2)/sdc.log; then echo "$(level) $(mode) $(corner): not timed"; \
    else $(call handoff_timing_session,$(1),$(2),$(level),$(mode),$(corner),$(6)) || { rm -f $(2)/$(level).$(mode)_$(corner).slack; \
      echo "FAIL handoff timing: $(level) $(mode) $(corner), see $(2)/$(level).$(mode)_$(corner).log"; }; fi;))) \
  python3 flow/handoff/timing_check.py compare $(HANDOFF_TIMING_TOLERANCE_PS) $(3) $(2) \
    build/signoff/$(4)/report.json build/signoff/$(5)/report.json > $(2)/compare.log; \
  status=$$?; cat $(2)/compare.log; [ $$status -eq 0 ]

.PHONY: handoff-timing handoff-timing-case $(addprefix handoff-timing-,$(HANDOFF_SETS))
handoff-timing: $$(HANDOFF_SEQ_LIBS)
	@failed=0; for set in $(SETS); do $(MAKE) --no-print-directory handoff-timing-$$set || failed=1; done; \
	  exit $$failed

$(foreach set,$(HANDOFF_SETS),handoff-timing-$(set)): handoff-timing-%: $$(call handoff_seq_libs,$$(HANDOFF_VT_$$*))
	$(call handoff_timing,$(HANDOFF)/$*,$(HANDOFF_TIMING)/$*,$*,$(word 1,$(HANDOFF_SIGNOFF_$*)),$(word 2,$(HANDOFF_SIGNOFF_$*)),$(HANDOFF_VT_$*))

# Clock references of a set's top against the register nearest the mean at each corner, grouped by
# clock gate, one session a corner (make handoff-references-revh)
HANDOFF_REFERENCES := $(HANDOFF_TIMING)/references

.PHONY: $(addprefix handoff-references-,$(HANDOFF_SETS))
$(foreach set,$(HANDOFF_SETS),handoff-references-$(set)): handoff-references-%: $$(call handoff_seq_libs,$$(HANDOFF_VT_$$*))
	@rm -rf $(HANDOFF_REFERENCES)/$* && mkdir -p $(HANDOFF_REFERENCES)/$*
	@for corner in $(HANDOFF_TIMING_CORNERS); do \
	  env $(call handoff_corner_libs,$(HANDOFF_VT_$*)) SET_DIR=$(HANDOFF)/$* CORNER=$$corner \
	    MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES))' MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES))' \
	    RESULT=$(HANDOFF_REFERENCES)/$*/arrivals_$$corner.tsv \
	    $(call handoff_session,flow/handoff/reference_arrivals.tcl,$(HANDOFF_REFERENCES)/$*/arrivals_$$corner.log) || exit 1; \
	done
	python3 flow/handoff/reference_summary.py --set $* --sdc $(HANDOFF)/$*/rbc_top/rbc_top.func.sdc \
	  --tolerance $(HANDOFF_TIMING_TOLERANCE_PS) $(foreach corner,$(HANDOFF_TIMING_CORNERS),--$(corner) \
	  $(HANDOFF_REFERENCES)/$*/arrivals_$(corner).tsv) | tee $(HANDOFF_REFERENCES)/$*/summary.txt

# A copy of the frozen set whose lane SDC still sources the SDC helper must fail on that line, and leave
# the lane's functional mode untimed.
HANDOFF_TIMING_CASE := $(HANDOFF_TIMING)/case

handoff-timing-case: $$(call handoff_seq_libs,$$(HANDOFF_VT_frozen))
	rm -rf $(HANDOFF_TIMING_CASE) && mkdir -p $(HANDOFF_TIMING_CASE)/frozen
	cp -rs $(abspath $(HANDOFF)/frozen/rbc_lane) $(abspath $(HANDOFF)/frozen/rbc_top) $(HANDOFF_TIMING_CASE)/frozen/
	rm $(HANDOFF_TIMING_CASE)/frozen/rbc_lane/rbc_lane.func.sdc
	cp constraints/rbc_lane.func.sdc $(HANDOFF_TIMING_CASE)/frozen/rbc_lane/
	! ( $(call handoff_timing,$(HANDOFF_TIMING_CASE)/frozen,$(HANDOFF_TIMING_CASE)/results,frozen,rbc_lane,rbc_top) ) \
	  > $(HANDOFF_TIMING_CASE)/case.log
	grep 'FAIL handoff timing: frozen/rbc_lane/rbc_lane.func.sdc line [0-9]* reads .*sdc.tcl by source' \
	  $(HANDOFF_TIMING_CASE)/case.log
	grep 'FAIL handoff timing: frozen rbc_lane func SS setup: no hand-off figure' $(HANDOFF_TIMING_CASE)/case.log
	grep 'handoff timing frozen: FAIL' $(HANDOFF_TIMING_CASE)/case.log

# Spare map of revision F: each spare of both levels, its place in the final DEF and whether it is used. The
# top's STATUS mend used exactly the spares of its ECO stage's record, and the lane's record of used spares is
# empty, since the lane has no metal change. The map is committed, so the set copies it rather than reading
# the layouts again.
REVF_SPARE_MAP := handoff/revf/spare_map.csv
REVF_LANE_NONE_USED := build/rbc_lane_f/spares_used_none.csv
REVF_SPARE_LEVELS := --level rbc_lane_f build/rbc_lane_f/6_final.def build/rbc_lane_f/spares.csv \
  --used rbc_lane_f $(REVF_LANE_NONE_USED) \
  --level rbc_top_f build/rbc_top_f_mend/6_final.def build/rbc_top_f/spares.csv \
  --used rbc_top_f build/rbc_top_f_mend/eco/spares_used.csv

$(REVF_LANE_NONE_USED):
	@mkdir -p $(@D)
	echo 'gate,kind,instance,group,x_um,y_um,target_x_um,target_y_um,distance_um' > $@
revf_spare_map = python3 flow/handoff/spare_map.py $(1) --lefs $(call cell_lefs,$(HANDOFF_VT_revf)) \
  $(call macro_lefs,$(rbc_lane_f_MACROS) $(TOP_MEMORIES)) build/rbc_lane_f/views/rbc_lane.lef $(2)

.PHONY: revf-spare-map revf-spare-map-case
revf-spare-map: $(REVF_LANE_NONE_USED)
	$(call revf_spare_map,$(REVF_SPARE_MAP),$(REVF_SPARE_LEVELS))

$(HANDOFF)/revf/spare_map.csv: $(REVF_SPARE_MAP)
	@mkdir -p $(@D)
	cp $< $@

# Two copies of the lane's final DEF: in one a spare NAND2 drives the first net of the design, which must
# make it used, and in the other a spare is removed, which must fail.
REVF_SPARE_CASE := $(CHECKS_BUILD)/revf_spare

revf-spare-map-case:
	@mkdir -p $(CHECKS_BUILD)
	rm -f $(REVF_SPARE_CASE)_*
	awk '/^NETS /{nets = 1} nets && !done && /^ *- /{sub(/^ *- [^ ]+ /, "&( spare_g03_4_nand2x1 Y ) "); done = 1} {print}' \
	  build/rbc_lane_f/6_final.def > $(REVF_SPARE_CASE)_driven.def
	$(call revf_spare_map,$(REVF_SPARE_CASE)_driven.csv,--level rbc_lane_f $(REVF_SPARE_CASE)_driven.def \
	  build/rbc_lane_f/spares.csv) > $(REVF_SPARE_CASE)_driven.log
	grep -E '^rbc_lane_f,g03,spare_g03_4_nand2x1,NAND2x1_ASAP7_75t_R,,[0-9.]+,[0-9.]+,[A-Z]+,used$$' \
	  $(REVF_SPARE_CASE)_driven.csv
	grep 'spare map rbc_lane_f: .*, 1 used$$' $(REVF_SPARE_CASE)_driven.log
	awk '/^COMPONENTS /{$$2 = $$2 - 1} /^ *- spare_g03_7_oai22x1 /{next} {print}' \
	  build/rbc_lane_f/6_final.def > $(REVF_SPARE_CASE)_removed.def
	! $(call revf_spare_map,$(REVF_SPARE_CASE)_removed.csv,--level rbc_lane_f $(REVF_SPARE_CASE)_removed.def \
	  build/rbc_lane_f/spares.csv) > $(REVF_SPARE_CASE)_removed.log
	grep 'FAIL spare map: spare_g03_7_oai22x1 of group g03 is missing from .*_removed.def' $(REVF_SPARE_CASE)_removed.log
	test ! -e $(REVF_SPARE_CASE)_removed.csv

# The committed spare map against one written afresh from the built layouts
.PHONY: check-revf-spare-map check-revf-spare-map-case
SPARE_MAP_COMMITTED ?= $(REVF_SPARE_MAP)
check-revf-spare-map: $(REVF_LANE_NONE_USED)
	@mkdir -p $(CHECKS_BUILD)
	$(call revf_spare_map,$(CHECKS_BUILD)/revf_spare_map.csv,$(REVF_SPARE_LEVELS))
	diff $(SPARE_MAP_COMMITTED) $(CHECKS_BUILD)/revf_spare_map.csv && \
	  echo "Spare map: $(SPARE_MAP_COMMITTED) equals the built layouts'"

# A copy of the committed map with the first spare marked used must fail.
check-revf-spare-map-case:
	@mkdir -p $(CHECKS_BUILD)
	sed '3s/,free,,$$/,used,,/' $(REVF_SPARE_MAP) > $(CHECKS_BUILD)/revf_spare_map_used.csv
	! $(MAKE) --no-print-directory check-revf-spare-map SPARE_MAP_COMMITTED=$(CHECKS_BUILD)/revf_spare_map_used.csv \
	  > $(CHECKS_BUILD)/revf_spare_map_case.log 2>&1
	grep '^< rbc_lane_f,g00,spare_g00_0_tielox1,.*,used,,$$' $(CHECKS_BUILD)/revf_spare_map_case.log

OWN_CHECKS += check-revf-spare-map
OWN_CHECK_CASES += revf-spare-map-case check-revf-spare-map-case

# Spare map of revision G: revision F's spares in G's final DEF, where exactly the spares of the ECO stage's
# record are used, each with its patch gate and the net that it drives now
REVG_SPARE_MAP := handoff/revg/spare_map.csv
REVG_SPARE_LEVELS := --level rbc_lane_g build/rbc_lane_g/6_final.def build/rbc_lane_f/spares.csv \
  --used rbc_lane_g build/rbc_lane_g/eco/spares_used.csv \
  --level rbc_top_g build/rbc_top_g/6_final.def build/rbc_top_f/spares.csv \
  --used rbc_top_g build/rbc_top_g/eco/spares_used.csv
revg_spare_map = python3 flow/handoff/spare_map.py $(1) --target revg-spare-map --lefs $(call cell_lefs,$(HANDOFF_VT_revg)) \
  $(call macro_lefs,$(rbc_lane_g_MACROS) $(TOP_MEMORIES)) build/rbc_lane_g/views/rbc_lane.lef $(2)

.PHONY: revg-spare-map revg-spare-map-case
revg-spare-map:
	$(call revg_spare_map,$(REVG_SPARE_MAP),$(REVG_SPARE_LEVELS))

$(HANDOFF)/revg/spare_map.csv: $(REVG_SPARE_MAP)
	@mkdir -p $(@D)
	cp $< $@

# The lane's ECO record without its first spare must fail on that spare, and with a free spare added on
# that one.
REVG_SPARE_CASE := $(CHECKS_BUILD)/revg_spare_case
REVG_SPARE_CASE_FREE := spare_g03_4_nand2x1

revg-spare-map-case:
	@mkdir -p $(CHECKS_BUILD)
	rm -f $(REVG_SPARE_CASE)_*
	sed 2d build/rbc_lane_g/eco/spares_used.csv > $(REVG_SPARE_CASE)_short.csv
	! $(call revg_spare_map,$(REVG_SPARE_CASE)_short_map.csv,--level rbc_lane_g build/rbc_lane_g/6_final.def \
	  build/rbc_lane_f/spares.csv --used rbc_lane_g $(REVG_SPARE_CASE)_short.csv) > $(REVG_SPARE_CASE)_short.log
	grep "FAIL spare map: $$(sed -n 2p build/rbc_lane_g/eco/spares_used.csv | cut -d, -f3) is used in .*, but .* does not list it" \
	  $(REVG_SPARE_CASE)_short.log
	{ cat build/rbc_lane_g/eco/spares_used.csv; echo "t99,NAND2x1,$(REVG_SPARE_CASE_FREE),g03,,,,,"; } \
	  > $(REVG_SPARE_CASE)_extra.csv
	! $(call revg_spare_map,$(REVG_SPARE_CASE)_extra_map.csv,--level rbc_lane_g build/rbc_lane_g/6_final.def \
	  build/rbc_lane_f/spares.csv --used rbc_lane_g $(REVG_SPARE_CASE)_extra.csv) > $(REVG_SPARE_CASE)_extra.log
	grep 'FAIL spare map: $(REVG_SPARE_CASE_FREE) (gate t99) is listed in .*, but free in ' $(REVG_SPARE_CASE)_extra.log
	test ! -e $(REVG_SPARE_CASE)_short_map.csv && test ! -e $(REVG_SPARE_CASE)_extra_map.csv

# The committed map against one written afresh from the built layouts
.PHONY: check-revg-spare-map check-revg-spare-map-case
REVG_SPARE_MAP_COMMITTED ?= $(REVG_SPARE_MAP)
check-revg-spare-map:
	@mkdir -p $(CHECKS_BUILD)
	$(call revg_spare_map,$(CHECKS_BUILD)/revg_spare_map.csv,$(REVG_SPARE_LEVELS))
	diff $(REVG_SPARE_MAP_COMMITTED) $(CHECKS_BUILD)/revg_spare_map.csv && \
	  echo "Spare map: $(REVG_SPARE_MAP_COMMITTED) equals the built layouts'"

# A copy of the committed map with its first used spare marked free must fail.
check-revg-spare-map-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -F, -v OFS=, '!done && $$9 == "used" { $$9 = "free"; done = 1 } { print }' $(REVG_SPARE_MAP) \
	  > $(CHECKS_BUILD)/revg_spare_map_free.csv
	! cmp -s $(REVG_SPARE_MAP) $(CHECKS_BUILD)/revg_spare_map_free.csv
	! $(MAKE) --no-print-directory check-revg-spare-map REVG_SPARE_MAP_COMMITTED=$(CHECKS_BUILD)/revg_spare_map_free.csv \
	  > $(CHECKS_BUILD)/revg_spare_map_case.log 2>&1
	grep '^< rbc_[a-z]*_g,g[0-9]*,spare_.*,free,' $(CHECKS_BUILD)/revg_spare_map_case.log

OWN_CHECKS += check-revg-spare-map
OWN_CHECK_CASES += revg-spare-map-case check-revg-spare-map-case

# Masks of revision G: the GDS layers of each G level that differ from revision F's. Only M1 to M4 and V1
# to V3 may be listed.
REVG_CHANGED_MASKS := handoff/revg/changed_masks.txt
REVG_MASKS_BUILD := $(CHECKS_BUILD)/revg_masks
REVG_MASKS_LEVELS := rbc_lane rbc_top

revg_changed_masks = mkdir -p $(REVG_MASKS_BUILD) $(dir $(1)) && \
  for level in $(REVG_MASKS_LEVELS); do \
    $(LAYOUT_PYTHON) flow/layout_checksums.py compare --gds build/$${level}_f/6_final.gds \
      --gds build/$${level}_g/6_final.gds > $(REVG_MASKS_BUILD)/$$level.txt || \
      { cat $(REVG_MASKS_BUILD)/$$level.txt; exit 1; }; \
  done && \
  { echo "\# Generated by make revg-changed-masks (flow/layout_checksums.py compare)"; \
    for level in $(REVG_MASKS_LEVELS); do sed "s/^/$${level}_g /" $(REVG_MASKS_BUILD)/$$level.txt; done; } > $(1)

.PHONY: revg-changed-masks check-revg-changed-masks check-revg-changed-masks-case
revg-changed-masks:
	$(call revg_changed_masks,$(REVG_CHANGED_MASKS))
	python3 flow/checks/changed_masks.py $(REVG_CHANGED_MASKS) $(REVG_MASKS_LEVELS:%=%_g)

$(HANDOFF)/revg/changed_masks.txt: $(REVG_CHANGED_MASKS)
	@mkdir -p $(@D)
	cp $< $@

# The list is written afresh from the built layouts, and fails on a layer outside the change's or on any
# difference from the committed one.
check-revg-changed-masks:
	$(call revg_changed_masks,$(REVG_MASKS_BUILD)/changed_masks.txt)
	@failed=0; \
	python3 flow/checks/changed_masks.py $(REVG_MASKS_BUILD)/changed_masks.txt $(REVG_MASKS_LEVELS:%=%_g) || failed=1; \
	diff $(REVG_CHANGED_MASKS) $(REVG_MASKS_BUILD)/changed_masks.txt && \
	  echo "Changed masks: $(REVG_CHANGED_MASKS) equals the built layouts'" || failed=1; \
	exit $$failed

# The committed list with an M5 line first for the lane and a V0 line first for the top must fail on both.
check-revg-changed-masks-case:
	@mkdir -p $(REVG_MASKS_BUILD)
	awk '/^rbc_lane_g / && !lane++ { print "rbc_lane_g 50/0 M5 drawing: differs (12 shapes, then 14)" } \
	  /^rbc_top_g / && !top++ { print "rbc_top_g 18/0 V0 drawing: differs (40 shapes, then 41)" } { print }' \
	  $(REVG_CHANGED_MASKS) > $(REVG_MASKS_BUILD)/case.txt
	! python3 flow/checks/changed_masks.py $(REVG_MASKS_BUILD)/case.txt $(REVG_MASKS_LEVELS:%=%_g) \
	  > $(REVG_MASKS_BUILD)/case.log
	grep 'FAIL changed masks: rbc_lane_g 50/0 M5 drawing differs, a frozen layer' $(REVG_MASKS_BUILD)/case.log
	grep 'FAIL changed masks: rbc_top_g 18/0 V0 drawing differs, a base layer' $(REVG_MASKS_BUILD)/case.log

OWN_CHECKS += check-revg-changed-masks
OWN_CHECK_CASES += check-revg-changed-masks-case

# Spare map of revision H: the top's spares in its final DEF, placed afresh as in revision F. The lane's
# spares are revision G's, in revg's map.
REVH_SPARE_MAP := handoff/revh/spare_map.csv
REVH_SPARE_LEVELS := --level rbc_top_h build/rbc_top_h/6_final.def build/rbc_top_h/spares.csv
revh_spare_map = python3 flow/handoff/spare_map.py $(1) --target revh-spare-map --lefs $(call cell_lefs,$(HANDOFF_VT_revh)) \
  $(call macro_lefs,$(TOP_MEMORIES)) build/rbc_lane_g/views/rbc_lane.lef $(2)

.PHONY: revh-spare-map check-revh-spare-map check-revh-spare-map-case
revh-spare-map:
	$(call revh_spare_map,$(REVH_SPARE_MAP),$(REVH_SPARE_LEVELS))

$(HANDOFF)/revh/spare_map.csv: $(REVH_SPARE_MAP)
	@mkdir -p $(@D)
	cp $< $@

# The committed map against one written afresh from the built layout
REVH_SPARE_MAP_COMMITTED ?= $(REVH_SPARE_MAP)
check-revh-spare-map:
	@mkdir -p $(CHECKS_BUILD)
	$(call revh_spare_map,$(CHECKS_BUILD)/revh_spare_map.csv,$(REVH_SPARE_LEVELS))
	diff $(REVH_SPARE_MAP_COMMITTED) $(CHECKS_BUILD)/revh_spare_map.csv && \
	  echo "Spare map: $(REVH_SPARE_MAP_COMMITTED) equals the built layout's"

# A copy of the committed map with the first spare marked used must fail.
check-revh-spare-map-case:
	@mkdir -p $(CHECKS_BUILD)
	sed '3s/,free$$/,used/' $(REVH_SPARE_MAP) > $(CHECKS_BUILD)/revh_spare_map_used.csv
	! cmp -s $(REVH_SPARE_MAP) $(CHECKS_BUILD)/revh_spare_map_used.csv
	! $(MAKE) --no-print-directory check-revh-spare-map REVH_SPARE_MAP_COMMITTED=$(CHECKS_BUILD)/revh_spare_map_used.csv \
	  > $(CHECKS_BUILD)/revh_spare_map_case.log 2>&1
	grep '^< rbc_top_h,g00,spare_g00_0_[a-z0-9]*,.*,used$$' $(CHECKS_BUILD)/revh_spare_map_case.log

OWN_CHECKS += check-revh-spare-map
OWN_CHECK_CASES += check-revh-spare-map-case

# Pins of revision H's top against revision G's: each signal pin's layer, edge and centre in both final
# DEFs, and how far it moved
REVH_PINS := handoff/revh/pins.csv
revh_pins = python3 flow/handoff/pin_table.py --before rbc_top_g build/rbc_top_g/6_final.def \
  --after rbc_top_h build/rbc_top_h/6_final.def --target revh-pins --out $(1)

.PHONY: revh-pins check-revh-pins check-revh-pins-case
revh-pins:
	$(call revh_pins,$(REVH_PINS))

$(HANDOFF)/revh/pins.csv: $(REVH_PINS)
	@mkdir -p $(@D)
	cp $< $@

REVH_PINS_COMMITTED ?= $(REVH_PINS)
check-revh-pins:
	@mkdir -p $(CHECKS_BUILD)
	$(call revh_pins,$(CHECKS_BUILD)/revh_pins.csv)
	diff $(REVH_PINS_COMMITTED) $(CHECKS_BUILD)/revh_pins.csv && \
	  echo "Pin table: $(REVH_PINS_COMMITTED) equals the built layouts'"

# A copy of the committed table with the first bus pin kept where revision G had it must fail on that pin.
check-revh-pins-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -F, -v OFS=, '!done && /^pt_in\[/ { $$7 = $$5; $$8 = $$6; $$9 = "0.000"; $$10 = "0.000"; $$11 = "kept"; done = 1 } \
	  { print }' $(REVH_PINS) > $(CHECKS_BUILD)/revh_pins_kept.csv
	! cmp -s $(REVH_PINS) $(CHECKS_BUILD)/revh_pins_kept.csv
	! $(MAKE) --no-print-directory check-revh-pins REVH_PINS_COMMITTED=$(CHECKS_BUILD)/revh_pins_kept.csv \
	  > $(CHECKS_BUILD)/revh_pins_case.log 2>&1
	grep '^< pt_in\[0\],INPUT,M6,W,.*,0.000,0.000,kept$$' $(CHECKS_BUILD)/revh_pins_case.log

OWN_CHECKS += check-revh-pins
OWN_CHECK_CASES += check-revh-pins-case
