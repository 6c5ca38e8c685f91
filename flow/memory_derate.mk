# Memory paths of every routed level with the memories derated by the kit's own corner ratios (the plan,
# Timing closure). Each level's misses must stand in signoff/pending under memory_derate.LEVEL, and each
# such row must have a miss under it.

MEMORY_DERATE := build/memory_derate
MEMORY_DERATE_RATIOS := $(MEMORY_DERATE)/kit_ratios.tcl

# Levels with the make variables that set their stages' environment, lanes first; revision F's top is the
# signed-off one, with the STATUS mend in metal
MEMORY_DERATE_LANES := rbc_lane rbc_lane_eco rbc_lane_b rbc_lane_c rbc_lane_d rbc_lane_e rbc_lane_f rbc_lane_g
MEMORY_DERATE_TOPS  := rbc_top rbc_top_eco rbc_top_b rbc_top_c rbc_top_d rbc_top_e rbc_top_f_mend rbc_top_g rbc_top_h
memory_derate_env = $(or $($(1)_ENV),$(if $(filter rbc_lane_eco,$(1)),$(ECO_LANE_ENV)),$(if \
  $(filter rbc_top_eco,$(1)),$(TOP_ECO_ENV) BUILD_DIR=$(TOP_ECO_BUILD)))

.PHONY: memory-derate check-memory-derate-case $(addprefix memory-derate-,$(MEMORY_DERATE_LANES) $(MEMORY_DERATE_TOPS))
OWN_CHECK_CASES += check-memory-derate-case

$(MEMORY_DERATE_RATIOS): flow/kit_ratios.py $(call kit_libs,SS,RVT) $(call kit_libs,TT,RVT) $(call kit_libs,FF,RVT)
	@mkdir -p $(@D)
	python3 flow/kit_ratios.py --ss $(filter %_SEQ_RVT_SS_nldm_220123.lib,$^) \
	  --tt $(filter %_SEQ_RVT_TT_nldm_220123.lib,$^) --ff $(filter %_SEQ_RVT_FF_nldm_220123.lib,$^) \
	  --tcl $@ > $(MEMORY_DERATE)/kit_ratios.log
	@cat $(MEMORY_DERATE)/kit_ratios.log

# One level's routed database, which its own build must have made
$(addprefix memory-derate-,$(MEMORY_DERATE_LANES) $(MEMORY_DERATE_TOPS)): memory-derate-%: $(MEMORY_DERATE_RATIOS)
	@test -f build/$*/6_final.odb || { echo "$*: no routed database build/$*/6_final.odb" >&2; exit 1; }
	$(call memory_derate_env,$*) BUILD_DIR=build/$* STAGE=6_final KIT_RATIOS=$(MEMORY_DERATE_RATIOS) \
	  LEVEL=$(if $(filter rbc_lane%,$*),lane,top) \
	  $(call pnr_stage,flow/memory_derate.tcl,$(MEMORY_DERATE)/$*.log)

# Every level, then the table and its match with the pending list
memory-derate: $(addprefix memory-derate-,$(MEMORY_DERATE_LANES) $(MEMORY_DERATE_TOPS))
	python3 flow/memory_derate_summary.py --pending signoff/pending \
	  $(foreach level,$(MEMORY_DERATE_LANES) $(MEMORY_DERATE_TOPS),$(MEMORY_DERATE)/$(level).log) \
	  | tee $(MEMORY_DERATE)/summary.txt

# The pending list without its memory_derate rows must fail the match on the levels' logs as they are.
check-memory-derate-case: memory-derate
	@mkdir -p $(MEMORY_DERATE)/case
	grep -v '^memory_derate\.' signoff/pending > $(MEMORY_DERATE)/case/pending
	! python3 flow/memory_derate_summary.py --pending $(MEMORY_DERATE)/case/pending \
	  $(foreach level,$(MEMORY_DERATE_LANES) $(MEMORY_DERATE_TOPS),$(MEMORY_DERATE)/$(level).log) \
	  > $(MEMORY_DERATE)/case/summary.txt 2>&1
	grep -m 1 '^memory_derate\.[a-z_]*: misses .* and no pending row' $(MEMORY_DERATE)/case/summary.txt
