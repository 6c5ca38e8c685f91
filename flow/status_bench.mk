# Testbench of STATUS.RULE_PENDING and CLEAR_PENDING on the top RTL of revisions G and H, and on revision C's

STATUS_BUILD   := build/status
STATUS_SEEDS   := 1 2 3
STATUS_TIMEOUT := 120
STATUS_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: check-status-pending check-status-pending-case
OWN_CHECKS += check-status-pending
OWN_CHECK_CASES += check-status-pending-case

# File list of the bench on one revision's top: $(call status_files,REVISION,LIST)
status_files = jq -r '.files[]' designs/rbc_top_$(1).json > $(2) && \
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

check-status-pending: revh-tree
	@rm -rf $(STATUS_BUILD)/revg $(STATUS_BUILD)/revh && mkdir -p $(STATUS_BUILD)/revg $(STATUS_BUILD)/revh
	@$(call status_files,g,$(STATUS_BUILD)/revg/bench.f)
	@$(call status_files,h,$(STATUS_BUILD)/revh/bench.f)
	@$(call status_runs,$(STATUS_BUILD)/revg)
	@$(call status_runs,$(STATUS_BUILD)/revh)
	@failed=0; \
	  $(call status_verdicts,$(STATUS_BUILD)/revg,revision G); \
	  $(call status_verdicts,$(STATUS_BUILD)/revh,revision H); \
	  [ $$failed -eq 0 ]

# Revision C raises RULE_PENDING on a CLEAR alone. Every seed must fail on that rule in scenario a,
# and every error it gives must be the same rule.
STATUS_CASE_ERROR := RULE_PENDING set with no RULE write or reset since it read 0

check-status-pending-case: revc-tree
	@rm -rf $(STATUS_BUILD)/revc && mkdir -p $(STATUS_BUILD)/revc
	@$(call status_files,c,$(STATUS_BUILD)/revc/bench.f)
	@$(call status_runs,$(STATUS_BUILD)/revc)
	@for seed in $(STATUS_SEEDS); do log=$(STATUS_BUILD)/revc/seed$$seed.log; \
	  grep -m 1 '^ERROR: .* a/[a-z-]*: STATUS 0x00000007 at +[0-9]* (pclk cycle [0-9]*): $(STATUS_CASE_ERROR)$$' $$log && \
	  [ "$$(grep '^BENCH' $$log)" = "BENCH FAIL" ] && [ "$$(cat $(STATUS_BUILD)/revc/seed$$seed.status)" != 0 ] && \
	  ! grep '^ERROR' $$log | grep -v ': $(STATUS_CASE_ERROR)$$' | grep -q . || \
	  { echo "FAIL seed $$seed: revision C's RULE_PENDING on a CLEAR was not caught as such, see $$log"; exit 1; }; \
	done
