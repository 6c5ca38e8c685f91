# Unit testbench of revision H's output buffer on the RTL of the revision H tree

REVH_BUFFER_BUILD   := build/revh/buffer
REVH_BUFFER_CASE    := build/revh/buffer_case
REVH_BUFFER_RTL     := rbc_pkg rbc_clock_gate rbc_ram_64x64 rbc_out_asm rbc_out_read
REVH_BUFFER_SEEDS   := 1 2 3
REVH_BUFFER_TIMEOUT := 300

.PHONY: check-revh-buffer check-revh-buffer-case
OWN_CHECKS += check-revh-buffer
OWN_CHECK_CASES += check-revh-buffer-case

# File list of the bench on the RTL of a tree: $(call revh_buffer_files,TREE,LIST)
revh_buffer_files = printf '%s\n' $(foreach name,$(REVH_BUFFER_RTL),$(1)/rtl/$(name).sv) $(REVG_BENCH_CELLS) \
  $(call macro_models,fakeregfile_64x64) tests/revh_buffer_tb.sv > $(2)

# One run per seed, each with its log and exit status: $(call revh_buffer_runs,DIR)
revh_buffer_runs = for seed in $(REVH_BUFFER_SEEDS); do \
  timeout $(REVH_BUFFER_TIMEOUT) $(call simulate,$(1)/buffer.f,revh_buffer_tb,+seed=$$seed,$(1)/seed$$seed.log); \
  echo $$? > $(1)/seed$$seed.status; done

# A run passes only with exit 0 and BENCH PASS as its one verdict: $(call revh_buffer_verdicts,DIR)
revh_buffer_verdicts = failed=0; for seed in $(REVH_BUFFER_SEEDS); do \
  log=$(1)/seed$$seed.log; status=$$(cat $(1)/seed$$seed.status 2>/dev/null); \
  verdict=$$(grep '^BENCH' $$log 2>/dev/null | paste -sd ' ' -); \
  if [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
    echo "PASS seed $$seed: $$(grep '^FIGURE cycles' $$log)"; \
  else failed=1; echo "FAIL seed $$seed: exit $${status:-missing}, verdict $${verdict:-missing}, see $$log"; \
    grep '^ERROR' $$log 2>/dev/null | head -n 5; fi; \
  done

check-revh-buffer: revh-tree
	@rm -rf $(REVH_BUFFER_BUILD) && mkdir -p $(REVH_BUFFER_BUILD)
	@$(call revh_buffer_files,$(REVH_TREE),$(REVH_BUFFER_BUILD)/buffer.f)
	@$(call revh_buffer_runs,$(REVH_BUFFER_BUILD))
	@$(call revh_buffer_verdicts,$(REVH_BUFFER_BUILD)); [ $$failed -eq 0 ]

# A read clock gate held open must fail every seed on rule 2 and on nothing else.
check-revh-buffer-case: revh-tree
	@rm -rf $(REVH_BUFFER_CASE) && mkdir -p $(REVH_BUFFER_CASE)
	cp -r $(REVH_TREE) $(REVH_BUFFER_CASE)/tree
	sed -f tests/cases/read_gate_open_h.sed $(REVH_TREE)/rtl/rbc_out_asm.sv > $(REVH_BUFFER_CASE)/tree/rtl/rbc_out_asm.sv
	! cmp -s $(REVH_TREE)/rtl/rbc_out_asm.sv $(REVH_BUFFER_CASE)/tree/rtl/rbc_out_asm.sv
	@$(call revh_buffer_files,$(REVH_BUFFER_CASE)/tree,$(REVH_BUFFER_CASE)/buffer.f)
	@$(call revh_buffer_runs,$(REVH_BUFFER_CASE))
	@for seed in $(REVH_BUFFER_SEEDS); do log=$(REVH_BUFFER_CASE)/seed$$seed.log; \
	  grep -m 1 '^ERROR: .*read clock of file ([0-3], [01]) pulsed without its read enable' $$log && \
	  [ "$$(grep '^BENCH' $$log)" = "BENCH FAIL" ] && [ "$$(cat $(REVH_BUFFER_CASE)/seed$$seed.status)" != 0 ] && \
	  ! grep '^ERROR' $$log | grep -v 'pulsed without its read enable' | grep -q . || \
	  { echo "FAIL seed $$seed: the open read gate was not caught as such, see $$log"; exit 1; }; done
