# Checks of the project's own beside the sign-off command, each with a case that must fail

CHECKS_BUILD := build/checks

# The checks read the final layouts. While none exists, CHECK_STAGE=place has them read the placed ones.
CHECK_STAGE ?= final
check_stage_name = $(if $(filter place,$(CHECK_STAGE)),3_place,6_final)
LANE_CHECK_DEF = build/rbc_lane/$(check_stage_name).def
TOP_CHECK_DEF = build/rbc_top/$(check_stage_name).def

.PHONY: own-checks own-check-cases
own-checks:
own-check-cases:

# SLVT share of the cells at each level
SLVT_LIMIT_PCT := 25

.PHONY: check-slvt check-slvt-case
own-checks: check-slvt
own-check-cases: check-slvt-case

check-slvt:
	python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(LANE_CHECK_DEF) $(TOP_CHECK_DEF)

check-slvt-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/slvt_cells.awk $(LANE_CHECK_DEF) > $(CHECKS_BUILD)/lane_slvt.def
	! python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/lane_slvt.def > $(CHECKS_BUILD)/lane_slvt.log
	grep 'FAIL .*lane_slvt.def: SLVT .*(limit 25%)' $(CHECKS_BUILD)/lane_slvt.log

# Static IR drop of both levels together, from whole sign-off runs
IR_LIMIT_PCT := 3.0

.PHONY: check-ir-sum check-ir-sum-case
own-checks: check-ir-sum
own-check-cases: check-ir-sum-case

check-ir-sum:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) build/signoff/rbc_lane/report.json build/signoff/rbc_top/report.json

check-ir-sum-case:
	@mkdir -p $(CHECKS_BUILD)
	! python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) tests/cases/ir_lane_report.json tests/cases/ir_top_report.json \
	  > $(CHECKS_BUILD)/ir_sum.log
	grep 'FAIL IR drop, lane and top: 3.500%' $(CHECKS_BUILD)/ir_sum.log

# Lane outline in its layout and its abstract, against the outline fixed at RTL freeze
.PHONY: check-outline check-outline-case
own-checks: check-outline
own-check-cases: check-outline-case

check-outline:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(LANE_CHECK_DEF) build/rbc_lane/views/rbc_lane.lef

check-outline-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/lane_taller_die.awk $(LANE_CHECK_DEF) > $(CHECKS_BUILD)/lane_taller_die.def
	! python3 flow/checks/lane_outline.py tests/cases/lane_outline.tcl $(CHECKS_BUILD)/lane_taller_die.def \
	  build/rbc_lane/views/rbc_lane.lef > $(CHECKS_BUILD)/lane_outline.log
	grep 'FAIL .*lane_taller_die.def: .*height .*, recorded 89.100' $(CHECKS_BUILD)/lane_outline.log
