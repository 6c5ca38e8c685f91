# Hand-made mutants of revision H's changed lines on the locked top bench and the output buffer's unit bench

REVH_MUTANTS_BUILD   := build/revh/mutants
REVH_MUTANTS_CASE    := build/revh/mutants_case
REVH_MUTANT_LIST     := tests/revh_mutants.txt
REVH_MUTANT_SURVIVORS := tests/revh_mutants_survivors.txt
REVH_DESIGN          := designs/rbc_top_h.json
REVH_BENCH_MACROS     = $(LANE_MACROS) fakeregfile_64x64
REVH_MUTANT_JOBS     := 8
REVH_MUTANT_TIMEOUT  := 600

.PHONY: check-revh-mutants check-revh-mutants-case
OWN_CHECKS += check-revh-mutants
OWN_CHECK_CASES += check-revh-mutants-case

# List entries: $(call revh_entries,LIST)
revh_entries = grep -Ev '^[[:space:]]*(\#|$$)' $(1)

# The design's bench runs at sign-off's clock period, all or the first COUNT: $(call revh_runs,FILE[,COUNT])
revh_runs = jq -r '(.clocks[] | select(.port == "clk") | .period_ns) as $$period | .bench.plusargs[] | \
  "\(.) +period_ns=\($$period)"' $(REVH_DESIGN) $(if $(2),| head -n $(2)) > $(1)

# The unit bench runs at its seeds, all or the first COUNT: $(call revh_unit_runs,FILE[,COUNT])
revh_unit_runs = printf '+seed=%s\n' $(REVH_BUFFER_SEEDS) $(if $(2),| head -n $(2)) > $(1)

# Copy and file lists of one mutant, top.f for the top bench and unit.f for the unit bench:
# $(call revh_lay,DIR,FILE,SED_SCRIPT)
# An edit that changes nothing marks the copy, which is then not run and has no result.
revh_lay = rm -rf $(1) && mkdir -p $(1) && cp -r $(REVH_TREE) $(1)/tree && \
  if [ -n "$(2)" ]; then \
    sed -e "$(3)" $(REVH_TREE)/rtl/$(2) > $(1)/tree/rtl/$(2) || exit 1; \
    if cmp -s $(REVH_TREE)/rtl/$(2) $(1)/tree/rtl/$(2); then touch $(1)/same_source; \
    else diff -u $(REVH_TREE)/rtl/$(2) $(1)/tree/rtl/$(2) > $(1)/change.diff || true; fi; \
  fi && \
  { jq -r '.files[]' $(REVH_DESIGN) | sed "s|^$(REVH_TREE)/rtl/|$(1)/tree/rtl/|"; \
    printf '%s\n' $(REVG_BENCH_CELLS) $(call macro_models,$(REVH_BENCH_MACROS)); \
    jq -r '.bench.files[]' $(REVH_DESIGN); } > $(1)/top.f && \
  $(call revh_buffer_files,$(1)/tree,$(1)/unit.f) && \
  ! grep -q '^$(REVH_TREE)/rtl/' $(1)/top.f $(1)/unit.f

# One run: sh -c '$(revh_run)' sh DIR RUN PLUSARGS, where RUN is runN on the top bench or unitN on the unit bench
revh_run = case $$2 in run*) list=top.f bench=rbc_top_tb;; *) list=unit.f bench=revh_buffer_tb;; esac; \
  timeout $(REVH_MUTANT_TIMEOUT) $(call simulate,$$1/$$list,$$bench,$$3,$$1/$$2.log); \
  echo $$? > $$1/$$2.status

# Outcome of one run (pass, caught or none): $(call revh_outcome,DIR,RUN)
# A run that prints a passing verdict and still exits with an error has failed an assertion, reported on
# an ERROR line. Without a verdict (no log, a source that does not compile, a crash or the time-out) the run
# has no result, never a catch.
revh_outcome = \
  verdict=$$(grep '^BENCH' $(1)/$(2).log 2>/dev/null | tail -n 1); status=$$(cat $(1)/$(2).status 2>/dev/null); \
  if [ -z "$$status" ] || [ -z "$$verdict" ]; then echo none; \
  elif [ "$$verdict" = "BENCH FAIL" ]; then echo caught; \
  elif [ "$$verdict" = "BENCH PASS" ] && [ "$$status" = 0 ]; then echo pass; \
  elif [ "$$verdict" = "BENCH PASS" ] && grep -q '^ERROR' $(1)/$(2).log; then echo caught; \
  else echo none; fi

# Every mutant of a list and an unmutated copy on the runs of both benches, all or the first COUNT of each:
# $(call revh_mutants_check,LIST,SURVIVORS,DIR[,COUNT])
# A mutant is killed when a run of either bench catches it. The check fails unless every run has a result,
# the unmutated copy passes both benches, and the survivors are exactly those that SURVIVORS names.
revh_mutants_check = { \
  rm -rf $(3) && mkdir -p $(3) && $(call revh_runs,$(3)/runs.txt,$(4)) && [ -s $(3)/runs.txt ] && \
  $(call revh_unit_runs,$(3)/unit_runs.txt,$(4)) && [ -s $(3)/unit_runs.txt ] && \
  { echo unmutated; $(call revh_entries,$(1)) | awk '{ print $$1 }'; } > $(3)/names.txt && \
  $(call revh_lay,$(3)/unmutated,,) && \
  $(call revh_entries,$(1)) | while read -r name file script; do \
    $(call revh_lay,$(3)/$$name,$$file,$$script) || { echo "FAIL $$name: its copy could not be laid"; exit 1; }; \
  done && \
  while read -r name; do \
    [ -e $(3)/$$name/same_source ] && continue; \
    n=0; while IFS= read -r args; do n=$$((n + 1)); echo "$(3)/$$name run$$n \"$$args\""; done < $(3)/runs.txt; \
    n=0; while IFS= read -r args; do n=$$((n + 1)); echo "$(3)/$$name unit$$n \"$$args\""; done < $(3)/unit_runs.txt; \
  done < $(3)/names.txt > $(3)/jobs.txt && \
  xargs -P $(REVH_MUTANT_JOBS) -n 3 sh -c '$(revh_run)' sh < $(3)/jobs.txt && { \
  failed=0; killed=0; total=0; : > $(3)/survivors.txt; \
  echo "mutant,outcome,runs caught,first run caught,unit runs caught,first unit run caught,caught by" > $(3)/results.csv; \
  while read -r name; do \
    dir=$(3)/$$name; caught=0; none=0; first=; n=0; unit_caught=0; unit_first=; unit_n=0; \
    [ -e $$dir/same_source ] || { \
      while IFS= read -r args; do n=$$((n + 1)); \
        outcome=$$($(call revh_outcome,$$dir,run$$n)); \
        [ $$outcome = none ] && { none=$$((none + 1)); echo "NO RESULT $$name: run $$n ($$args), see $$dir/run$$n.log"; }; \
        [ $$outcome = caught ] && { caught=$$((caught + 1)); [ -n "$$first" ] || first="$$args"; }; \
      done < $(3)/runs.txt; \
      while IFS= read -r args; do unit_n=$$((unit_n + 1)); \
        outcome=$$($(call revh_outcome,$$dir,unit$$unit_n)); \
        [ $$outcome = none ] && { none=$$((none + 1)); \
          echo "NO RESULT $$name: unit run $$unit_n ($$args), see $$dir/unit$$unit_n.log"; }; \
        [ $$outcome = caught ] && { unit_caught=$$((unit_caught + 1)); [ -n "$$unit_first" ] || unit_first="$$args"; }; \
      done < $(3)/unit_runs.txt; }; \
    by=; [ $$caught -gt 0 ] && by=top; [ $$unit_caught -gt 0 ] && by="$${by:+$$by and }unit"; \
    if [ -e $$dir/same_source ]; then echo "NO RESULT $$name: the edit changes nothing"; result=none; failed=1; \
    elif [ $$none -gt 0 ]; then result=none; failed=1; \
    elif [ $$name = unmutated ]; then \
      if [ $$caught -eq 0 ] && [ $$unit_caught -eq 0 ]; then result=pass; \
        echo "PASS unmutated tree: $$n of $$n runs, unit bench $$unit_n of $$unit_n runs"; \
      else result=fail; failed=1; \
        echo "FAIL unmutated tree: $$caught of $$n runs, unit bench $$unit_caught of $$unit_n runs, fail without a mutant"; \
      fi; \
    elif [ -n "$$by" ]; then result=killed; top_runs="$$caught of $$n runs$${first:+, first $$first}"; \
      echo "KILLED $$name: $$top_runs; unit bench $$unit_caught of $$unit_n runs$${unit_first:+, first $$unit_first}"; \
    else result=survived; echo $$name >> $(3)/survivors.txt; \
      echo "SURVIVED $$name: $$(grep -E "^$$name[[:space:]]" $(2) | sed -E 's/^[^[:space:]]+[[:space:]]+//')"; fi; \
    [ $$name = unmutated ] || { total=$$((total + 1)); [ $$result = killed ] && killed=$$((killed + 1)); }; \
    echo "$$name,$$result,$$caught,\"$$first\",$$unit_caught,\"$$unit_first\",$$by" >> $(3)/results.csv; \
  done < $(3)/names.txt; \
  $(call revh_entries,$(2)) | awk '{ print $$1 }' | sort > $(3)/survivors.expected; \
  sort -o $(3)/survivors.txt $(3)/survivors.txt; \
  if ! cmp -s $(3)/survivors.txt $(3)/survivors.expected; then failed=1; \
    echo "FAIL survivors differ from $(2):"; diff $(3)/survivors.expected $(3)/survivors.txt | grep '^[<>]'; fi; \
  echo "mutants: $$killed of $$total killed, $$(grep -c . $(3)/survivors.txt) survived, results in $(3)/results.csv"; \
  [ $$failed -eq 0 ]; }; }

check-revh-mutants: revh-tree
	@$(call revh_mutants_check,$(REVH_MUTANT_LIST),$(REVH_MUTANT_SURVIVORS),$(REVH_MUTANTS_BUILD))

# The case list (a known-bad change, an edit that breaks the source, one that changes nothing) is also
# given as its own list of survivors. The check must then fail, name the first one killed by both benches,
# and count neither of the others as killed.
check-revh-mutants-case: revh-tree
	@mkdir -p $(REVH_MUTANTS_CASE)
	@echo "check-revh-mutants on tests/cases/revh_mutants.txt, log in $(REVH_MUTANTS_CASE)/check.log"
	@! $(call revh_mutants_check,tests/cases/revh_mutants.txt,tests/cases/revh_mutants.txt,$(REVH_MUTANTS_CASE)/run,1) \
	  > $(REVH_MUTANTS_CASE)/check.log 2>&1
	cat $(REVH_MUTANTS_CASE)/check.log
	grep -q '^KILLED read_half_stuck: 1 of 1 runs' $(REVH_MUTANTS_CASE)/check.log
	grep -q '^KILLED read_half_stuck: .*; unit bench 1 of 1 runs' $(REVH_MUTANTS_CASE)/check.log
	grep -q '^NO RESULT broken_source: run 1 ' $(REVH_MUTANTS_CASE)/check.log
	grep -q '^NO RESULT broken_source: unit run 1 ' $(REVH_MUTANTS_CASE)/check.log
	grep -q '^NO RESULT no_change: the edit changes nothing' $(REVH_MUTANTS_CASE)/check.log
	grep -q '^FAIL survivors differ' $(REVH_MUTANTS_CASE)/check.log
	grep -q '^< read_half_stuck$$' $(REVH_MUTANTS_CASE)/check.log
	! grep -Eq '^(KILLED|SURVIVED) (broken_source|no_change)' $(REVH_MUTANTS_CASE)/check.log
