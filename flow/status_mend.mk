# Revision F's top with the STATUS mend (eco/mend/) made in metal on release 1.5's final database, as revision G's
# change is: the mended sources are synthesized, the patch finder writes the difference from revision F's final
# netlist in spare kinds, and revision G's ECO stage rewires free spares and routes the changed nets on M1 to M4.
# The signed-off revision F is this level. Release 1.5's layout stays the start of revision G and of this level,
# and must still match its checksums.

rbc_top_f_mend_BUILD := build/rbc_top_f_mend
rbc_top_f_mend_RTL    = $(subst build/revc/tree/rtl/rbc_apb_regs.sv,build/mend/tree/rtl/rbc_apb_regs.sv,$(rbc_top_f_RTL))
rbc_top_f_mend_ENV    = $(patsubst BUILD_DIR=build/rbc_top_f,BUILD_DIR=$(rbc_top_f_mend_BUILD),$(rbc_top_f_ENV))
rbc_top_f_mend_VIEWS := $(rbc_top_f_VIEWS)
rbc_top_f_mend_VT        = $(rbc_top_f_VT)
rbc_top_f_mend_SDC       = $(rbc_top_f_SDC)
rbc_top_f_mend_SHIFT_SDC = $(rbc_top_f_SHIFT_SDC)
TOP_F_MEND_PATCH     := $(rbc_top_f_mend_BUILD)/patch

# Synthesis of the mended sources with revision F's settings and lane views
$(rbc_top_f_mend_BUILD)/1_synth.key: revc-tree mend-tree $(rbc_top_f_mend_VIEWS) FORCE
	$(call stage_key,$@,tools/synth.tcl tools/tools.mk $(rbc_top_f_mend_RTL) $(rbc_top_f_SDC) $(rbc_top_f_mend_VIEWS))

$(rbc_top_f_mend_BUILD)/1_synth.v: $(rbc_top_f_mend_BUILD)/1_synth.key
	@mkdir -p $(rbc_top_f_mend_BUILD)/synth
	@printf '%s\n' $(rbc_top_f_mend_RTL) > $(rbc_top_f_mend_BUILD)/synth/files.f
	env SYNTH_DIR=$(rbc_top_f_mend_BUILD) \
	  MACRO_LEFS='$(call macro_lefs,$(TOP_MEMORIES)) build/rbc_lane_f/views/rbc_lane.lef' \
	  MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES)) build/rbc_lane_f/views/rbc_lane_SS.lib' \
	  FUNC_SDC=$(rbc_top_f_SDC) $(call vt_env,$(rbc_top_f_VT)) REPAIR_ONLY_CELLS='$(rbc_top_f_REPAIR_ONLY)' \
	  $(call synthesize,rbc_top,$(rbc_top_f_mend_BUILD)/synth/files.f,$(rbc_top_f_mend_BUILD)/1_synth.log)

# The patch in spare kinds against revision F's final netlist, with its proof
$(TOP_F_MEND_PATCH)/frozen.key: FORCE
	$(call frozen_key,$(rbc_top_f_BUILD)/6_final.v,$@)

$(TOP_F_MEND_PATCH)/patch.json: $(rbc_top_f_mend_BUILD)/1_synth.v $(TOP_F_MEND_PATCH)/frozen.key $(REVG_PATCH_SCRIPTS)
	@mkdir -p $(TOP_F_MEND_PATCH)
	$(call find_patch,rbc_top_f_mend,$(rbc_top_f_BUILD)/6_final.v,$<,$(TOP_G_PATCH_LIBS)) \
	  --report $(TOP_F_MEND_PATCH)/report.txt --netlist $(TOP_F_MEND_PATCH)/patched.v --json $@

$(TOP_F_MEND_PATCH)/report.txt $(TOP_F_MEND_PATCH)/patched.v: $(TOP_F_MEND_PATCH)/patch.json ;

# Spares rewired and the changed nets routed on release 1.5's final database, as for revision G
$(eval $(call revg_eco,rbc_top_f_mend,top,rbc_top_f,M7,$(rbc_top_f_mend_VIEWS)))

# GDS with revision F's lane merged in
$(rbc_top_f_mend_BUILD)/6_final.gds: $(rbc_top_f_mend_BUILD)/6_final.def flow/gds.py $(rbc_lane_f_BUILD)/6_final.gds
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top rbc_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(call cell_lefs,$(rbc_top_f_VT)) $(call macro_lefs,$(TOP_MEMORIES)) \
	  $(abspath build/rbc_lane_f/views/rbc_lane.lef) --cells $(call cell_gds,$(rbc_top_f_VT)) \
	  --blocks $(rbc_lane_f_BUILD)/6_final.gds --allow-empty 'fakeregfile_.*|fakeram7_.*' --out $@

.PHONY: top-f-mend-synth top-f-mend-patch top-f-mend
top-f-mend-synth: $(rbc_top_f_mend_BUILD)/1_synth.v
top-f-mend-patch: $(TOP_F_MEND_PATCH)/patch.json
top-f-mend: $(rbc_top_f_mend_BUILD)/6_final.gds
