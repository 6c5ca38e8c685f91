# Testbench of STATUS.RULE_PENDING and CLEAR_PENDING on the top RTL of every top level, each with the STATUS
# mend, and on the sources of each mended level as they were before the mend, where it must fail.

STATUS_BUILD   := build/status
STATUS_SEEDS   := 1 2 3
STATUS_TIMEOUT := 120
STATUS_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Every top level's design description, and the APB register file that each mended level had before the mend:
# release 1.0's frozen sources, revision B's tree (the ECO top's too) and revision C's tree (revisions C to F)
STATUS_LEVELS  := rbc_top rbc_top_eco rbc_top_b rbc_top_c rbc_top_d rbc_top_e rbc_top_f rbc_top_g rbc_top_h
STATUS_MENDED  := rbc_top rbc_top_eco rbc_top_b rbc_top_c rbc_top_d rbc_top_e rbc_top_f
STATUS_MEND_FILE := build/mend/tree/rtl/rbc_apb_regs.sv
status_unmended_file = $(if $(filter rbc_top,$(1)),rtl,$(if $(filter rbc_top_eco rbc_top_b,$(1)),build/eco/tree/rtl,build/revc/tree/rtl))/rbc_apb_regs.sv

.PHONY: check-status-pending check-status-pending-case
OWN_CHECKS += check-status-pending
OWN_CHECK_CASES += check-status-pending-case

# File list of the bench on one level's top, with the APB register file replaced where a second file is given:
# $(call status_files,LEVEL,LIST[,APB_FILE])
status_files = jq -r '.files[]' designs/$(1).json $(if $(3),| sed 's|^$(STATUS_MEND_FILE)$$|$(3)|') > $(2) && \
  printf '%s\n' $(STATUS_CELLS) $(call macro_models,$(LANE_MACROS) $(TOP_MEMORIES)) \
    tests/status_pending_tb.sv >> $(2)

# One run per seed, each with its log and exit status: $(call status_runs,DIR)
status_runs = for seed in $(STATUS_SEEDS); do \
  timeout $(STATUS_TIMEOUT) $(call simulate,$(1)/bench.f,status_pending_tb,+seed=$$seed,$(1)/seed$$seed.log); \
  echo $$? > $(1)/seed$$seed.status; done

# A run passes only with exit 0 and BENCH PASS as its one verdict: $(call status_verdicts,DIR,NAME)
status_verdicts = for seed in $(STATUS_SEEDS); do \
  log=$(1)/seed$$seed.log; status=$$(cat $(1)/seed$$seed.status 2>/dev/null); \
  verdict=$$(grep '^BENCH' $$log 2>/dev/null | paste -sd ' ' -); \
  if [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
    echo "PASS $(2) seed $$seed: $$(grep '^FIGURE reads' $$log)"; \
  else failed=1; echo "FAIL $(2) seed $$seed: exit $${status:-missing}, verdict $${verdict:-missing}, see $$log"; \
    grep '^ERROR' $$log 2>/dev/null | head -n 5; fi; \
  done

check-status-pending: mend-tree revh-tree
	@rm -rf $(STATUS_BUILD)/pass && mkdir -p $(addprefix $(STATUS_BUILD)/pass/,$(STATUS_LEVELS))
	@$(foreach level,$(STATUS_LEVELS),$(call status_files,$(level),$(STATUS_BUILD)/pass/$(level)/bench.f) && \
	  grep -qx '$(if $(filter $(level),$(STATUS_MENDED)),$(STATUS_MEND_FILE),build/rev$(subst rbc_top_,,$(level))/tree/rtl/rbc_apb_regs.sv)' \
	    $(STATUS_BUILD)/pass/$(level)/bench.f || { echo "FAIL $(level): not the mended APB register file"; exit 1; };)
	@$(foreach level,$(STATUS_LEVELS),$(call status_runs,$(STATUS_BUILD)/pass/$(level));)
	@failed=0; \
	  $(foreach level,$(STATUS_LEVELS),$(call status_verdicts,$(STATUS_BUILD)/pass/$(level),$(level));) \
	  [ $$failed -eq 0 ]

# Each mended level's sources before the mend raise RULE_PENDING on a CLEAR alone. Every seed must fail on that
# rule in scenario a, and every error it gives must be the same rule.
STATUS_CASE_ERROR := RULE_PENDING set with no RULE write or reset since it read 0

check-status-pending-case: mend-tree revc-tree
	@rm -rf $(STATUS_BUILD)/before && mkdir -p $(addprefix $(STATUS_BUILD)/before/,$(STATUS_MENDED))
	@$(foreach level,$(STATUS_MENDED),$(call status_files,$(level),$(STATUS_BUILD)/before/$(level)/bench.f,$(call status_unmended_file,$(level))) && \
	  grep -qx '$(call status_unmended_file,$(level))' $(STATUS_BUILD)/before/$(level)/bench.f && \
	  ! grep -q '^build/mend/' $(STATUS_BUILD)/before/$(level)/bench.f || \
	  { echo "FAIL $(level): the list does not hold the APB register file from before the mend"; exit 1; };)
	@$(foreach level,$(STATUS_MENDED),$(call status_runs,$(STATUS_BUILD)/before/$(level));)
	@for level in $(STATUS_MENDED); do for seed in $(STATUS_SEEDS); do log=$(STATUS_BUILD)/before/$$level/seed$$seed.log; \
	  grep -m 1 '^ERROR: .* a/[a-z-]*: STATUS 0x00000007 at +[0-9]* (pclk cycle [0-9]*): $(STATUS_CASE_ERROR)$$' $$log >/dev/null && \
	  [ "$$(grep '^BENCH' $$log)" = "BENCH FAIL" ] && [ "$$(cat $(STATUS_BUILD)/before/$$level/seed$$seed.status)" != 0 ] && \
	  ! grep '^ERROR' $$log | grep -v ': $(STATUS_CASE_ERROR)$$' | grep -q . || \
	  { echo "FAIL $$level seed $$seed: RULE_PENDING on a CLEAR before the mend was not caught as such, see $$log"; exit 1; }; \
	  echo "$$level seed $$seed before the mend: $$(grep -c '^ERROR' $$log) errors, first $$(grep -m 1 -o 'STATUS 0x00000007 at +[0-9]*' $$log)"; \
	done; done
