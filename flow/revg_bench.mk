# Revision G's model and benches on revision F's RTL: each new test must fail there, on a line that shows the
# old behaviour, and pass on the patched RTL, so that the failure comes from the change alone

REVG_BENCH_CASE  := $(CHECKS_BUILD)/revg_bench
REVG_BENCH_CELLS  = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# File list of a level's G bench on the RTL of a tree: $(call revg_bench_files,LEVEL,TREE,MACROS,LIST)
revg_bench_files = jq -r '.files[]' designs/$(1)_g.json | sed 's|^$(REVG_TREE)/rtl/|$(2)/rtl/|' > $(4) && \
  printf '%s\n' $(REVG_BENCH_CELLS) $(call macro_models,$(3)) \
    $(REVG_TREE)/model/rbc_model.sv $(REVG_TREE)/tb/$(1)_tb.sv >> $(4)

# One test on both trees, failing on F and passing on G: $(call revg_bench_run,LEVEL,TEST,SEED)
revg_bench_last = grep '^BENCH' $(REVG_BENCH_CASE)/$(1).log | tail -n 1
revg_bench_run = \
  $(call simulate,$(REVG_BENCH_CASE)/$(1)_f.f,$(1)_tb,+test=$(2) +seed=$(3),$(REVG_BENCH_CASE)/$(2)_f.log) && \
  $(call simulate,$(REVG_BENCH_CASE)/$(1)_g.f,$(1)_tb,+test=$(2) +seed=$(3),$(REVG_BENCH_CASE)/$(2)_g.log) && \
  echo "$(2): revision F $$($(call revg_bench_last,$(2)_f)), revision G $$($(call revg_bench_last,$(2)_g))" && \
  test "$$($(call revg_bench_last,$(2)_f))" = "BENCH FAIL" && test "$$($(call revg_bench_last,$(2)_g))" = "BENCH PASS"

.PHONY: check-revg-bench-case
OWN_CHECK_CASES += check-revg-bench-case

check-revg-bench-case: revg-tree revc-tree
	@mkdir -p $(REVG_BENCH_CASE)
	$(call revg_bench_files,rbc_lane,$(REVC_TREE),$(LANE_MACROS),$(REVG_BENCH_CASE)/rbc_lane_f.f)
	$(call revg_bench_files,rbc_lane,$(REVG_TREE),$(LANE_MACROS),$(REVG_BENCH_CASE)/rbc_lane_g.f)
	$(call revg_bench_files,rbc_top,$(REVC_TREE),$(LANE_MACROS) $(TOP_MEMORIES),$(REVG_BENCH_CASE)/rbc_top_f.f)
	$(call revg_bench_files,rbc_top,$(REVG_TREE),$(LANE_MACROS) $(TOP_MEMORIES),$(REVG_BENCH_CASE)/rbc_top_g.f)
	$(call revg_bench_run,rbc_lane,sat_example,11)
	$(call revg_bench_run,rbc_lane,sat_forward,11)
	$(call revg_bench_run,rbc_top,ro_writes,4)
	$(call revg_bench_run,rbc_top,first_access,4)
	grep -m 1 'SATURATIONS example at spacing 0: 1 sat_event pulses, model 3, expected 3' \
	  $(REVG_BENCH_CASE)/sat_example_f.log
	grep -m 1 'no sat_event 2 cycles after the credit of a saturating update' $(REVG_BENCH_CASE)/sat_forward_f.log
	grep -m 1 'APB write to 000: pslverr 0' $(REVG_BENCH_CASE)/ro_writes_f.log
	grep -m 1 'ID after a write of all ones reads 52424301, expected 52424302' $(REVG_BENCH_CASE)/ro_writes_f.log
	grep -m 1 'write of 0[0-9a-f]* in the first pclk cycle after apb_presetn: pslverr 0' \
	  $(REVG_BENCH_CASE)/first_access_f.log
	grep -m 1 'write of 0[0-9a-f]* in the first pclk cycle after rst_n: pslverr 0' \
	  $(REVG_BENCH_CASE)/first_access_f.log
	grep -m 1 'read of 000 in the first pclk cycle after .*: 52424301 pslverr 0, expected 52424302' \
	  $(REVG_BENCH_CASE)/first_access_f.log
