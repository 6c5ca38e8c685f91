# Checks of the project's own beside the sign-off command, each with a case that must fail

CHECKS_BUILD := build/checks

# The checks read the final layouts. While none exists, CHECK_STAGE=place has them read the placed ones.
CHECK_STAGE ?= final
check_stage_name = $(if $(filter place,$(CHECK_STAGE)),3_place,6_final)
LANE_CHECK_DEF = build/rbc_lane/$(check_stage_name).def
TOP_CHECK_DEF = build/rbc_top/$(check_stage_name).def

# Before routing, the placed databases give the netlists and parasitics estimated from placement.
# They are written afresh on every run, from whatever database the layout flow left.
ifeq ($(CHECK_STAGE),place)
CHECK_LANE := $(CHECKS_BUILD)/place/rbc_lane
CHECK_TOP := $(CHECKS_BUILD)/place/rbc_top
FLAT_CLOCK_TREE := 0
placed_netlists = \
  env DESIGN=rbc_lane DATABASE=build/rbc_lane/3_place.odb OUTPUT_DIR=$(CHECKS_BUILD)/place \
    MACRO_LIBS='$(call macro_libs,$(LANE_MACROS))' \
    $(call pnr_stage,flow/checks/placed_netlist.tcl,$(CHECKS_BUILD)/place/rbc_lane.log) && \
  env DESIGN=rbc_top DATABASE=build/rbc_top/3_place.odb OUTPUT_DIR=$(CHECKS_BUILD)/place \
    MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES)) $(LANE_VIEWS)/rbc_lane_SS.lib' \
    $(call pnr_stage,flow/checks/placed_netlist.tcl,$(CHECKS_BUILD)/place/rbc_top.log)
else
CHECK_LANE := build/rbc_lane/6_final
CHECK_TOP := build/rbc_top/6_final
FLAT_CLOCK_TREE := 1
placed_netlists = true
endif

# Each check runs even when one before it fails, and the aggregate closes with the count.
# The floorplan and scan targets of the placed levels join them.
OWN_CHECKS := check-floorplan
OWN_CHECK_CASES := check-floorplan-case

.PHONY: own-checks own-check-cases
own-checks own-check-cases:
	@passed=0; failed=0; for target in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECK_CASES)); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "--- $$target FAILED"; fi; \
	done; echo "$@: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# SLVT share of the cells at each level
SLVT_LIMIT_PCT := 25

.PHONY: check-slvt check-slvt-case
OWN_CHECKS += check-slvt
OWN_CHECK_CASES += check-slvt-case

check-slvt check-slvt-b check-slvt-c check-slvt-d check-slvt-e check-slvt-f check-slvt-g:
	python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(LANE_CHECK_DEF) $(TOP_CHECK_DEF)

check-slvt-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/slvt_cells.awk $(LANE_CHECK_DEF) > $(CHECKS_BUILD)/lane_slvt.def
	! python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/lane_slvt.def > $(CHECKS_BUILD)/lane_slvt.log
	grep 'FAIL .*lane_slvt.def: SLVT .*(limit 25%)' $(CHECKS_BUILD)/lane_slvt.log

# Static IR drop of both levels together, from whole sign-off runs
IR_LIMIT_PCT := 3.0

.PHONY: check-ir-sum check-ir-sum-case
OWN_CHECKS += check-ir-sum
OWN_CHECK_CASES += check-ir-sum-case

check-ir-sum:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) build/signoff/rbc_lane/report.json build/signoff/rbc_top/report.json

check-ir-sum-case:
	@mkdir -p $(CHECKS_BUILD)
	! python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) tests/cases/ir_lane_report.json tests/cases/ir_top_report.json \
	  > $(CHECKS_BUILD)/ir_sum.log
	grep 'FAIL IR drop, lane and top: 3.500%' $(CHECKS_BUILD)/ir_sum.log

# Lane outline in its layout and its abstract, against the outline fixed at RTL freeze
.PHONY: check-outline check-outline-case
OWN_CHECKS += check-outline
OWN_CHECK_CASES += check-outline-case

check-outline:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(LANE_CHECK_DEF) build/rbc_lane/views/rbc_lane.lef

check-outline-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/lane_taller_die.awk $(LANE_CHECK_DEF) > $(CHECKS_BUILD)/lane_taller_die.def
	! python3 flow/checks/lane_outline.py tests/cases/lane_outline.tcl $(CHECKS_BUILD)/lane_taller_die.def \
	  build/rbc_lane/views/rbc_lane.lef > $(CHECKS_BUILD)/lane_outline.log
	grep 'FAIL .*lane_taller_die.def: .*height .*, recorded 89.100' $(CHECKS_BUILD)/lane_outline.log

# Flat timing of the top with its four lanes, each mode and corner in a session of its own
FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
FLAT_MACROS = $(LANE_MACROS) $(TOP_MEMORIES)
FLAT_ENV = env LIBS_SS='$(call kit_libs,SS)' LIBS_FF='$(call kit_libs,FF)' \
  MACRO_LIBS='$(call macro_libs,$(FLAT_MACROS))' LANE_NETLIST=$(CHECK_LANE).v LANE_SPEF=$(CHECK_LANE).spef \
  TOP_NETLIST=$(CHECK_TOP).v TOP_SPEF=$(CHECK_TOP).spef

.PHONY: check-flat-timing check-flat-timing-case
OWN_CHECKS += check-flat-timing
OWN_CHECK_CASES += check-flat-timing-case
check-flat-timing check-flat-timing-case check-flat-timing-eco check-flat-timing-eco-case check-flat-timing-b \
  check-flat-timing-c check-flat-timing-d check-flat-timing-d-case check-flat-timing-f check-flat-timing-g \
  check-flat-timing-g-case: \
  VT_FLAVOURS = RVT LVT SLVT

# Top constraints of each mode. A revision with constraints of its own sets them for its targets.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SDC_func = $(TOP_SDC)
FLAT_SDC_shift = $(TOP_SHIFT_SDC)

# Every session runs, and the check fails after the last if any failed.
flat_sessions = failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
  case $$mode in func) sdc=$(FLAT_SDC_func) ;; shift) sdc=$(FLAT_SDC_shift) ;; *) sdc= ;; esac; \
  rm -f $(FLAT_BUILD)/$${mode}_$$corner.rpt; \
  $(FLAT_ENV) MODE=$$mode CORNER=$$corner SDC=$$sdc CLOCK_TREE=$(FLAT_CLOCK_TREE) \
    REPORT=$(FLAT_BUILD)/$${mode}_$$corner.rpt \
    $(call pnr_stage,flow/checks/flat_timing.tcl,$(FLAT_BUILD)/$${mode}_$$corner.log) || failed=1; \
  sed -E '/^Flat .*: (PASS|FAIL)$$/q' $(FLAT_BUILD)/$${mode}_$$corner.rpt 2>/dev/null || \
    echo "FAIL flat $$mode $$corner: no report, see $(FLAT_BUILD)/$${mode}_$$corner.log"; \
done; done; exit $$failed

check-flat-timing check-flat-timing-eco check-flat-timing-b check-flat-timing-c check-flat-timing-d \
  check-flat-timing-e check-flat-timing-f check-flat-timing-g:
	@mkdir -p $(FLAT_BUILD) $(CHECKS_BUILD)/place
	$(placed_netlists)
	@$(flat_sessions)

# A 700 ps core clock must fail setup at SS.
check-flat-timing-case check-flat-timing-eco-case:
	@mkdir -p $(FLAT_BUILD) $(CHECKS_BUILD)/place
	$(placed_netlists)
	sed -f tests/cases/clock_700ps.sed constraints/rbc_top.func.sdc > $(FLAT_BUILD)/clock_700ps.sdc
	rm -f $(FLAT_BUILD)/clock_700ps.rpt
	! $(FLAT_ENV) MODE=func CORNER=SS SDC=$(FLAT_BUILD)/clock_700ps.sdc CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  REPORT=$(FLAT_BUILD)/clock_700ps.rpt $(call pnr_stage,flow/checks/flat_timing.tcl,$(FLAT_BUILD)/clock_700ps.log)
	grep 'FAIL flat func SS: setup slack -' $(FLAT_BUILD)/clock_700ps.rpt

# Scan shift through every chain of both levels' netlists, from X, with lengths and polarities as the stitch
# reported them in the placement logs
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_LANE_LOG := build/rbc_lane/3_place.log
SCAN_TOP_LOG := build/rbc_top/3_place.log
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
macro_models = $(foreach name,$(1),tb/macros/$(name).sv)

# The kit models its RVT cells only. LVT and SLVT cells have the same function, so the netlist copies
# take the RVT names.
scan_netlist = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

scan_lane_files = printf '%s\n' $(KIT_MODELS) $(call macro_models,$(LANE_MACROS)) $(1) \
  tests/scan_shifter.sv tests/scan_lane_tb.sv > $(SCAN_BUILD)/lane.f

.PHONY: check-scan-shift check-scan-shift-case
OWN_CHECKS += check-scan-shift
OWN_CHECK_CASES += check-scan-shift-case

check-scan-shift check-scan-shift-b check-scan-shift-c check-scan-shift-d check-scan-shift-e \
  check-scan-shift-f check-scan-shift-g:
	@mkdir -p $(SCAN_BUILD) $(CHECKS_BUILD)/place
	$(placed_netlists)
	$(call scan_netlist,$(CHECK_LANE).v,$(SCAN_BUILD)/rbc_lane.v)
	$(call scan_netlist,$(CHECK_TOP).v,$(SCAN_BUILD)/rbc_top.v)
	awk -v level=rbc_lane -f flow/checks/scan_lengths.awk $(SCAN_LANE_LOG) > $(SCAN_BUILD)/lane.args
	awk -v level=rbc_top -f flow/checks/scan_lengths.awk $(SCAN_LANE_LOG) $(SCAN_TOP_LOG) > $(SCAN_BUILD)/top.args
	$(call scan_lane_files,$(SCAN_BUILD)/rbc_lane.v)
	printf '%s\n' $(KIT_MODELS) $(call macro_models,$(LANE_MACROS) $(TOP_MEMORIES)) $(SCAN_BUILD)/rbc_lane.v \
	  $(SCAN_BUILD)/rbc_top.v tests/scan_shifter.sv tests/scan_top_tb.sv > $(SCAN_BUILD)/top.f
	@failed=0; for level in lane top; do \
	  log=$(SCAN_BUILD)/$$level.log; \
	  $(call simulate_netlist,$(SCAN_BUILD)/$$level.f,scan_$${level}_tb,$$(cat $(SCAN_BUILD)/$$level.args),$$log) && \
	    grep -q '^SCAN PASS' $$log || failed=1; \
	  grep -E '^(SCAN|ERROR)' $$log || echo "FAIL scan $$level: no result, see $$log"; \
	done; exit $$failed

# A lane netlist with one chain cut must fail on that chain alone.
check-scan-shift-case:
	@mkdir -p $(SCAN_BUILD) $(CHECKS_BUILD)/place
	$(placed_netlists)
	awk -f tests/cases/broken_chain.awk $(CHECK_LANE).v > $(SCAN_BUILD)/broken_chain.v
	$(call scan_netlist,$(SCAN_BUILD)/broken_chain.v,$(SCAN_BUILD)/rbc_lane_broken.v)
	awk -v level=rbc_lane -f flow/checks/scan_lengths.awk $(SCAN_LANE_LOG) > $(SCAN_BUILD)/lane.args
	$(call scan_lane_files,$(SCAN_BUILD)/rbc_lane_broken.v)
	! $(call simulate_netlist,$(SCAN_BUILD)/lane.f,scan_lane_tb,$$(cat $(SCAN_BUILD)/lane.args),$(SCAN_BUILD)/cut.log)
	grep '^SCAN FAIL, 1 chains' $(SCAN_BUILD)/cut.log

# Four-state runs of both levels' RTL from X, with light traffic: every control output is known in every
# cycle after reset
XPROP_BUILD := $(CHECKS_BUILD)/xprop
XPROP_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_TOP_RTL := $(shell jq -r '.files[]' designs/rbc_top.json)
XPROP_LANE_RTL = $(LANE_RTL)

xprop_lane_files = printf '%s\n' $(1) $(XPROP_MODELS) $(call macro_models,$(LANE_MACROS)) tests/xprop_lane_tb.sv \
  > $(XPROP_BUILD)/$(2).f

.PHONY: check-xprop check-xprop-case
OWN_CHECKS += check-xprop
check-xprop: mend-tree
OWN_CHECK_CASES += check-xprop-case

check-xprop check-xprop-b check-xprop-c check-xprop-d check-xprop-e check-xprop-f \
  check-xprop-g:
	@mkdir -p $(XPROP_BUILD)
	$(call xprop_lane_files,$(XPROP_LANE_RTL),lane)
	printf '%s\n' $(XPROP_TOP_RTL) $(XPROP_MODELS) \
	  $(call macro_models,$(LANE_MACROS) $(TOP_MEMORIES)) tests/xprop_top_tb.sv > $(XPROP_BUILD)/top.f
	@failed=0; for level in lane top; do \
	  $(call simulate,$(XPROP_BUILD)/$$level.f,xprop_$${level}_tb,,$(XPROP_BUILD)/$$level.log) && \
	    grep -q '^XPROP PASS' $(XPROP_BUILD)/$$level.log || failed=1; \
	  grep -E '^(ERROR|XPROP|[a-z]+ traffic)' $(XPROP_BUILD)/$$level.log || \
	    echo "FAIL xprop $$level: no result, see $(XPROP_BUILD)/$$level.log"; \
	done; exit $$failed

# A lane whose tile flag has no reset must fail on swap_ready.
check-xprop-case:
	@mkdir -p $(XPROP_BUILD)
	sed -f tests/cases/lane_ctrl_no_reset.sed rtl/rbc_lane_ctrl.sv > $(XPROP_BUILD)/rbc_lane_ctrl.sv
	$(call xprop_lane_files,$(patsubst rtl/rbc_lane_ctrl.sv,$(XPROP_BUILD)/rbc_lane_ctrl.sv,$(LANE_RTL)),no_reset)
	! $(call simulate,$(XPROP_BUILD)/no_reset.f,xprop_lane_tb,,$(XPROP_BUILD)/no_reset.log)
	grep 'swap_ready x' $(XPROP_BUILD)/no_reset.log | head -n 1
	grep '^XPROP FAIL: a control output was unknown' $(XPROP_BUILD)/no_reset.log

# The ECO design: the same checks on the ECO lane and the ECO top, from their final layouts, with the
# ECO lane's extracted parasitics and both ECO levels' whole sign-off runs. TOP_ECO_LANE names the
# lane build, as for the top's ECO stage.
ECO_LANE_CHECK = $(TOP_ECO_LANE)/6_final
ECO_TOP_CHECK = $(TOP_ECO_BUILD)/6_final
ECO_LANE_CHECK_LEF = $(TOP_ECO_LANE)/views/rbc_lane.lef

.PHONY: check-flat-timing-eco check-flat-timing-eco-case check-ir-sum-eco check-outline-eco check-outline-eco-case \
  check-floorplan-eco check-floorplan-eco-case check-slvt-eco check-slvt-eco-case
OWN_CHECKS += check-flat-timing-eco check-ir-sum-eco check-outline-eco check-floorplan-eco check-slvt-eco
OWN_CHECK_CASES += check-flat-timing-eco-case check-outline-eco-case check-floorplan-eco-case check-slvt-eco-case

# Flat timing, with the recipes of the frozen design's check
check-flat-timing-eco check-flat-timing-eco-case: CHECK_LANE = $(ECO_LANE_CHECK)
check-flat-timing-eco check-flat-timing-eco-case: CHECK_TOP = $(ECO_TOP_CHECK)
check-flat-timing-eco check-flat-timing-eco-case: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_eco
check-flat-timing-eco check-flat-timing-eco-case: FLAT_CLOCK_TREE = 1
check-flat-timing-eco check-flat-timing-eco-case: placed_netlists = true

# The IR sum's own case does not depend on the design.
check-ir-sum-eco:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) build/signoff/rbc_lane_eco/report.json \
	  build/signoff/rbc_top_eco/report.json

check-outline-eco:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(ECO_LANE_CHECK).def $(ECO_LANE_CHECK_LEF)

check-outline-eco-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/lane_taller_die.awk $(ECO_LANE_CHECK).def > $(CHECKS_BUILD)/lane_eco_taller_die.def
	! python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(CHECKS_BUILD)/lane_eco_taller_die.def \
	  $(ECO_LANE_CHECK_LEF) > $(CHECKS_BUILD)/lane_eco_outline.log
	grep 'FAIL .*lane_eco_taller_die.def: .*height .*, recorded 89.100' $(CHECKS_BUILD)/lane_eco_outline.log

check-floorplan-eco:
	python3 flow/check_floorplan.py rbc_lane $(ECO_LANE_CHECK).def $(TOP_CHECK_LEFS) $(call macro_lefs,$(LANE_MEMORIES))
	python3 flow/check_floorplan.py rbc_top $(ECO_TOP_CHECK).def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(ECO_LANE_CHECK_LEF)

# The ECO top with one bus pin moved off its lane's track must fail on that pin.
check-floorplan-eco-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/top_moved_bus_pin.awk $(ECO_TOP_CHECK).def > $(CHECKS_BUILD)/eco_moved_bus_pin.def
	! python3 flow/check_floorplan.py rbc_top $(CHECKS_BUILD)/eco_moved_bus_pin.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(ECO_LANE_CHECK_LEF) > $(CHECKS_BUILD)/eco_moved_bus_pin.log
	grep 'FAIL pins: pt_in\[7\]' $(CHECKS_BUILD)/eco_moved_bus_pin.log

check-slvt-eco:
	python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(ECO_LANE_CHECK).def $(ECO_TOP_CHECK).def

check-slvt-eco-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/slvt_cells.awk $(ECO_LANE_CHECK).def > $(CHECKS_BUILD)/lane_eco_slvt.def
	! python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/lane_eco_slvt.def \
	  > $(CHECKS_BUILD)/lane_eco_slvt.log
	grep 'FAIL .*lane_eco_slvt.def: SLVT .*(limit 25%)' $(CHECKS_BUILD)/lane_eco_slvt.log

# The ECO top against the signed-off top. While the top's ECO stage changes none of its own cells,
# its layout equals the signed-off one, which sign-off's frozen check refuses to compare, so this
# check shows the equality instead. It fails once the two differ, since sign-off then judges them.
.PHONY: check-top-eco-unchanged check-top-eco-unchanged-case
OWN_CHECKS += check-top-eco-unchanged
OWN_CHECK_CASES += check-top-eco-unchanged-case

check-top-eco-unchanged:
	python3 flow/checks/same_layout.py build/rbc_top/6_final.def $(ECO_TOP_CHECK).def

check-top-eco-unchanged-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/top_moved_bus_pin.awk $(ECO_TOP_CHECK).def > $(CHECKS_BUILD)/eco_top_changed.def
	! python3 flow/checks/same_layout.py build/rbc_top/6_final.def $(CHECKS_BUILD)/eco_top_changed.def \
	  > $(CHECKS_BUILD)/eco_top_changed.log
	grep 'FAIL .*eco_top_changed.def differs from .*6_final.def at line' $(CHECKS_BUILD)/eco_top_changed.log

# Revision B: the same checks on revision B's lane and top, from their final layouts and whole sign-off
# runs, and the check that both levels keep release 1.0's floorplan
REVB_LANE := build/rbc_lane_b
REVB_TOP := build/rbc_top_b

.PHONY: check-flat-timing-b check-scan-shift-b check-xprop-b check-slvt-b check-ir-sum-b check-outline-b \
  check-floorplan-b check-floorplan-b-case check-same-floorplan check-same-floorplan-case
OWN_CHECKS += check-flat-timing-b check-scan-shift-b check-xprop-b check-slvt-b check-ir-sum-b check-outline-b \
  check-floorplan-b check-same-floorplan
OWN_CHECK_CASES += check-floorplan-b-case check-same-floorplan-case

check-flat-timing-b check-scan-shift-b: CHECK_LANE = $(REVB_LANE)/6_final
check-flat-timing-b check-scan-shift-b: CHECK_TOP = $(REVB_TOP)/6_final
check-flat-timing-b check-scan-shift-b: placed_netlists = true
check-flat-timing-b: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_b
check-flat-timing-b: FLAT_CLOCK_TREE = 1
check-scan-shift-b: SCAN_BUILD = $(CHECKS_BUILD)/scan_b
check-scan-shift-b: SCAN_LANE_LOG = $(REVB_LANE)/3_place.log
check-scan-shift-b: SCAN_TOP_LOG = $(REVB_TOP)/3_place.log
check-xprop-b: XPROP_BUILD = $(CHECKS_BUILD)/xprop_b
check-xprop-b: XPROP_LANE_RTL = $(rbc_lane_b_RTL)
check-xprop-b: XPROP_TOP_RTL = $(shell jq -r '.files[]' designs/rbc_top_b.json)
check-xprop-b: eco-tree mend-tree
check-slvt-b: LANE_CHECK_DEF = $(REVB_LANE)/6_final.def
check-slvt-b: TOP_CHECK_DEF = $(REVB_TOP)/6_final.def

check-ir-sum-b:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) build/signoff/rbc_lane_b/report.json build/signoff/rbc_top_b/report.json

check-outline-b:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(REVB_LANE)/6_final.def $(REVB_LANE)/views/rbc_lane.lef

check-floorplan-b:
	python3 flow/check_floorplan.py rbc_lane $(REVB_LANE)/3_place.def $(TOP_CHECK_LEFS) $(call macro_lefs,$(LANE_MEMORIES))
	python3 flow/check_floorplan.py rbc_top $(REVB_TOP)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVB_LANE)/views/rbc_lane.lef

# Revision B's top with one bus pin moved off its lane's track must fail on that pin.
check-floorplan-b-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/top_moved_bus_pin.awk $(REVB_TOP)/3_place.def > $(CHECKS_BUILD)/revb_moved_bus_pin.def
	! python3 flow/check_floorplan.py rbc_top $(CHECKS_BUILD)/revb_moved_bus_pin.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVB_LANE)/views/rbc_lane.lef > $(CHECKS_BUILD)/revb_moved_bus_pin.log
	grep 'FAIL pins: pt_in\[7\]' $(CHECKS_BUILD)/revb_moved_bus_pin.log

# Release 1.0's outline, pins, macro places, rows, regions and supply wiring in the placed DEFs of revisions
# B, C, D and F, and its abstracts' size and pins in theirs. The top's abstracts are those of the hand-off sets.
# Standard cells are no part of the comparison, so revision F's spare groups do not enter it.
SAME_FLOORPLAN_REVISIONS := b c d f

check-same-floorplan: build/handoff/frozen/rbc_top/rbc_top.lef \
  $(foreach revision,$(SAME_FLOORPLAN_REVISIONS),build/handoff/rev$(revision)/rbc_top/rbc_top.lef)
	@failed=0; for revision in $(SAME_FLOORPLAN_REVISIONS); do \
	  python3 flow/checks/same_floorplan.py --macros 'fakeregfile_.*' build/rbc_lane/3_place.def \
	    build/rbc_lane_$$revision/3_place.def build/rbc_lane/views/rbc_lane.lef \
	    build/rbc_lane_$$revision/views/rbc_lane.lef || failed=1; \
	  python3 flow/checks/same_floorplan.py --macros 'rbc_lane|fakeregfile_.*|fakeram7_.*' build/rbc_top/3_place.def \
	    build/rbc_top_$$revision/3_place.def build/handoff/frozen/rbc_top/rbc_top.lef \
	    build/handoff/rev$$revision/rbc_top/rbc_top.lef || failed=1; \
	done; exit $$failed

# Revision B's lane with one pin moved a track east must fail on that pin.
check-same-floorplan-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/lane_moved_pin.awk $(REVB_LANE)/3_place.def > $(CHECKS_BUILD)/revb_moved_pin.def
	! python3 flow/checks/same_floorplan.py --macros 'fakeregfile_.*' build/rbc_lane/3_place.def \
	  $(CHECKS_BUILD)/revb_moved_pin.def > $(CHECKS_BUILD)/revb_moved_pin.log
	grep 'FAIL floorplan: pin ev_credit differs' $(CHECKS_BUILD)/revb_moved_pin.log

# Revision C: the same checks on revision C's lane and top
REVC_LANE := build/rbc_lane_c
REVC_TOP := build/rbc_top_c

.PHONY: check-flat-timing-c check-scan-shift-c check-xprop-c check-slvt-c check-ir-sum-c check-outline-c \
  check-floorplan-c
OWN_CHECKS += check-flat-timing-c check-scan-shift-c check-xprop-c check-slvt-c check-ir-sum-c check-outline-c \
  check-floorplan-c

check-flat-timing-c check-scan-shift-c: CHECK_LANE = $(REVC_LANE)/6_final
check-flat-timing-c check-scan-shift-c: CHECK_TOP = $(REVC_TOP)/6_final
check-flat-timing-c check-scan-shift-c: placed_netlists = true
check-flat-timing-c: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_c
check-flat-timing-c: FLAT_CLOCK_TREE = 1
check-scan-shift-c: SCAN_BUILD = $(CHECKS_BUILD)/scan_c
check-scan-shift-c: SCAN_LANE_LOG = $(REVC_LANE)/3_place.log
check-scan-shift-c: SCAN_TOP_LOG = $(REVC_TOP)/3_place.log
check-xprop-c: XPROP_BUILD = $(CHECKS_BUILD)/xprop_c
check-xprop-c: XPROP_LANE_RTL = $(rbc_lane_c_RTL)
check-xprop-c: XPROP_TOP_RTL = $(shell jq -r '.files[]' designs/rbc_top_c.json)
check-xprop-c: revc-tree mend-tree
check-slvt-c: LANE_CHECK_DEF = $(REVC_LANE)/6_final.def
check-slvt-c: TOP_CHECK_DEF = $(REVC_TOP)/6_final.def

check-ir-sum-c:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) build/signoff/rbc_lane_c/report.json build/signoff/rbc_top_c/report.json

check-outline-c:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(REVC_LANE)/6_final.def $(REVC_LANE)/views/rbc_lane.lef

check-floorplan-c:
	python3 flow/check_floorplan.py rbc_lane $(REVC_LANE)/3_place.def $(TOP_CHECK_LEFS) $(call macro_lefs,$(LANE_MEMORIES))
	python3 flow/check_floorplan.py rbc_top $(REVC_TOP)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVC_LANE)/views/rbc_lane.lef

# Revision D: the same checks on revision D's lane and top, the flat timing with revision D's top
# constraints, and the drop of both levels at the memory power scaled to 800 ps
REVD_LANE := build/rbc_lane_d
REVD_TOP := build/rbc_top_d
REVD_LANE_RUN := build/signoff/rbc_lane_d
REVD_TOP_RUN := build/signoff/rbc_top_d
REVD_TOP_SDC = $(rbc_top_d_SDC)
REVD_TOP_SHIFT_SDC = $(rbc_top_d_SHIFT_SDC)

.PHONY: check-flat-timing-d check-flat-timing-d-case check-scan-shift-d check-xprop-d check-slvt-d check-ir-sum-d \
  check-outline-d check-floorplan-d
OWN_CHECKS += check-flat-timing-d check-scan-shift-d check-xprop-d check-slvt-d check-ir-sum-d check-outline-d \
  check-floorplan-d
OWN_CHECK_CASES += check-flat-timing-d-case

check-flat-timing-d check-flat-timing-d-case check-scan-shift-d: CHECK_LANE = $(REVD_LANE)/6_final
check-flat-timing-d check-flat-timing-d-case check-scan-shift-d: CHECK_TOP = $(REVD_TOP)/6_final
check-flat-timing-d check-flat-timing-d-case check-scan-shift-d: placed_netlists = true
check-flat-timing-d check-flat-timing-d-case: FLAT_CLOCK_TREE = 1
check-flat-timing-d check-flat-timing-d-case: FLAT_SDC_shift = $(REVD_TOP_SHIFT_SDC)
check-flat-timing-d: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_d
check-flat-timing-d: FLAT_SDC_func = $(REVD_TOP_SDC)
check-scan-shift-d: SCAN_BUILD = $(CHECKS_BUILD)/scan_d
check-scan-shift-d: SCAN_LANE_LOG = $(REVD_LANE)/3_place.log
check-scan-shift-d: SCAN_TOP_LOG = $(REVD_TOP)/3_place.log
check-xprop-d: XPROP_BUILD = $(CHECKS_BUILD)/xprop_d
check-xprop-d: XPROP_LANE_RTL = $(rbc_lane_d_RTL)
check-xprop-d: XPROP_TOP_RTL = $(shell jq -r '.files[]' designs/rbc_top_d.json)
check-xprop-d: revc-tree mend-tree
check-slvt-d: LANE_CHECK_DEF = $(REVD_LANE)/6_final.def
check-slvt-d: TOP_CHECK_DEF = $(REVD_TOP)/6_final.def
check-floorplan-d: TOP_CHECK_LEFS = $(TECH_LEF) $(call cell_lefs,RVT LVT SLVT)

# Revision D's layout with its own top constraints, the core clock at 700 ps, must fail setup at SS.
check-flat-timing-d-case: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_d_case
check-flat-timing-d-case: FLAT_MODES = func
check-flat-timing-d-case: FLAT_CORNERS = SS
check-flat-timing-d-case: FLAT_SDC_func = $(CHECKS_BUILD)/flat_timing_d_case/clock_700ps.sdc

check-flat-timing-d-case:
	@mkdir -p $(FLAT_BUILD)
	sed -f tests/cases/core_clock_700ps.sed $(REVD_TOP_SDC) > $(FLAT_SDC_func)
	grep -q 'create_clock -name clk -period 700 ' $(FLAT_SDC_func)
	! ( $(flat_sessions) )
	grep 'FAIL flat func SS: setup slack -' $(FLAT_BUILD)/func_SS.rpt

check-ir-sum-d:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) $(REVD_LANE_RUN)/report.json $(REVD_TOP_RUN)/report.json

check-outline-d:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(REVD_LANE)/6_final.def $(REVD_LANE)/views/rbc_lane.lef

check-floorplan-d:
	python3 flow/check_floorplan.py rbc_lane $(REVD_LANE)/3_place.def $(TOP_CHECK_LEFS) $(call macro_lefs,$(LANE_MEMORIES))
	python3 flow/check_floorplan.py rbc_top $(REVD_TOP)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVD_LANE)/views/rbc_lane.lef

# Revision E: revision C's sources and top constraints on revision E's lane and top, laid out again for
# the slot of 200 x 240 um with RVT and LVT cells only. The top's die is held to the slot, and the lane's
# core to the fewest whole rows at 52% of its first synthesized area.
REVE_LANE := build/rbc_lane_e
REVE_TOP := build/rbc_top_e
REVE_LANE_SETTINGS := flow/rbc_lane/reve.tcl flow/rbc_lane/config.tcl
SLOT_WIDTH := 200.0
SLOT_HEIGHT := 240.0
LANE_START_PCT := 52

.PHONY: check-flat-timing-e check-scan-shift-e check-xprop-e check-slvt-e check-ir-sum-e check-outline-e \
  check-outline-e-case check-floorplan-e check-floorplan-e-case check-slot-e check-slot-e-case check-lane-start-e \
  check-lane-start-e-case
OWN_CHECKS += check-flat-timing-e check-scan-shift-e check-xprop-e check-slvt-e check-ir-sum-e check-outline-e \
  check-floorplan-e check-slot-e check-lane-start-e
OWN_CHECK_CASES += check-outline-e-case check-floorplan-e-case check-slot-e-case check-lane-start-e-case

check-flat-timing-e check-scan-shift-e: CHECK_LANE = $(REVE_LANE)/6_final
check-flat-timing-e check-scan-shift-e: CHECK_TOP = $(REVE_TOP)/6_final
check-flat-timing-e check-scan-shift-e: placed_netlists = true
check-flat-timing-e: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_e
check-flat-timing-e: FLAT_CLOCK_TREE = 1
check-flat-timing-e: VT_FLAVOURS = RVT LVT
check-scan-shift-e: SCAN_BUILD = $(CHECKS_BUILD)/scan_e
check-scan-shift-e: SCAN_LANE_LOG = $(REVE_LANE)/3_place.log
check-scan-shift-e: SCAN_TOP_LOG = $(REVE_TOP)/3_place.log
check-xprop-e: XPROP_BUILD = $(CHECKS_BUILD)/xprop_e
check-xprop-e: XPROP_LANE_RTL = $(rbc_lane_e_RTL)
check-xprop-e: XPROP_TOP_RTL = $(shell jq -r '.files[]' designs/rbc_top_e.json)
check-xprop-e: revc-tree mend-tree
check-slvt-e: LANE_CHECK_DEF = $(REVE_LANE)/6_final.def
check-slvt-e: TOP_CHECK_DEF = $(REVE_TOP)/6_final.def

check-ir-sum-e:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) build/signoff/rbc_lane_e/report.json build/signoff/rbc_top_e/report.json

check-outline-e:
	python3 flow/checks/lane_outline.py flow/rbc_lane/reve.tcl $(REVE_LANE)/6_final.def $(REVE_LANE)/views/rbc_lane.lef

# Revision E's lane with its die two rows taller than recorded must fail on its height.
check-outline-e-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/lane_taller_die.awk $(REVE_LANE)/6_final.def > $(CHECKS_BUILD)/lane_e_taller_die.def
	! python3 flow/checks/lane_outline.py flow/rbc_lane/reve.tcl $(CHECKS_BUILD)/lane_e_taller_die.def \
	  $(REVE_LANE)/views/rbc_lane.lef > $(CHECKS_BUILD)/lane_e_outline.log
	grep 'FAIL .*lane_e_taller_die.def: .*height .*, recorded 179.820' $(CHECKS_BUILD)/lane_e_outline.log

# Both levels are checked when the lane fails, and the target fails after the top.
check-floorplan-e:
	@failed=0; \
	python3 flow/check_floorplan.py rbc_lane_e $(REVE_LANE)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(LANE_MEMORIES)) || failed=1; \
	python3 flow/check_floorplan.py rbc_top_e $(REVE_TOP)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVE_LANE)/views/rbc_lane.lef || failed=1; \
	exit $$failed

# Revision E's top with one bus pin moved off its lane's track must fail on that pin.
check-floorplan-e-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/top_moved_bus_pin.awk $(REVE_TOP)/3_place.def > $(CHECKS_BUILD)/reve_moved_bus_pin.def
	! python3 flow/check_floorplan.py rbc_top_e $(CHECKS_BUILD)/reve_moved_bus_pin.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVE_LANE)/views/rbc_lane.lef > $(CHECKS_BUILD)/reve_moved_bus_pin.log
	grep 'FAIL pins: pt_in\[7\]' $(CHECKS_BUILD)/reve_moved_bus_pin.log

check-slot-e:
	python3 flow/checks/slot_outline.py $(SLOT_WIDTH) $(SLOT_HEIGHT) $(REVE_TOP)/6_final.def $(REVE_LANE)/6_final.def

# Revision E's top with its die ten rows taller must fail on its height.
check-slot-e-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/top_taller_die.awk $(REVE_TOP)/6_final.def > $(CHECKS_BUILD)/top_e_taller_die.def
	! python3 flow/checks/slot_outline.py $(SLOT_WIDTH) $(SLOT_HEIGHT) $(CHECKS_BUILD)/top_e_taller_die.def \
	  $(REVE_LANE)/6_final.def > $(CHECKS_BUILD)/top_e_slot.log
	grep 'FAIL top .*top_e_taller_die.def: .*height 241.380 um over 240.000' $(CHECKS_BUILD)/top_e_slot.log

# The lane's rows are fixed at the floorplan, from its first synthesis: $(call lane_start,DEF)
lane_start = python3 flow/checks/lane_start.py $(LANE_START_PCT) $(REVE_LANE)/1_synth.v $(1) \
  --settings $(REVE_LANE_SETTINGS) --lefs $(call cell_lefs,RVT LVT) $(call macro_lefs,$(rbc_lane_e_MACROS))

check-lane-start-e:
	$(call lane_start,$(REVE_LANE)/2_floorplan.def)

# Revision E's lane floorplan with two more rows must fail, since its core then starts more than a row
# under 52%.
check-lane-start-e-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/lane_extra_rows.awk $(REVE_LANE)/2_floorplan.def > $(CHECKS_BUILD)/lane_e_extra_rows.def
	! $(call lane_start,$(CHECKS_BUILD)/lane_e_extra_rows.def) > $(CHECKS_BUILD)/lane_e_extra_rows.log
	grep 'FAIL start utilization .* at 660 rows, .*: not the fewest rows at 52%' $(CHECKS_BUILD)/lane_e_extra_rows.log

# Revision F: revision C with spare cell groups, on release 1.0's floorplan. Revision C's checks on revision
# F's lane and top, and the spare check on both final databases.
REVF_LANE := build/rbc_lane_f
REVF_TOP := build/rbc_top_f
REVF_TOP_MEND := build/rbc_top_f_mend

.PHONY: check-flat-timing-f check-scan-shift-f check-xprop-f check-slvt-f check-ir-sum-f check-outline-f \
  check-floorplan-f check-spares-f check-spares-f-moved-case check-spares-f-untied-case check-spares-f-reach-case
OWN_CHECKS += check-flat-timing-f check-scan-shift-f check-xprop-f check-slvt-f check-ir-sum-f check-outline-f \
  check-floorplan-f check-spares-f
OWN_CHECK_CASES += check-spares-f-moved-case check-spares-f-untied-case check-spares-f-reach-case

check-flat-timing-f check-scan-shift-f: CHECK_LANE = $(REVF_LANE)/6_final
check-flat-timing-f check-scan-shift-f: CHECK_TOP = $(REVF_TOP_MEND)/6_final
check-flat-timing-f check-scan-shift-f: placed_netlists = true
check-flat-timing-f: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_f
check-flat-timing-f: FLAT_CLOCK_TREE = 1
check-scan-shift-f: SCAN_BUILD = $(CHECKS_BUILD)/scan_f
check-scan-shift-f: SCAN_LANE_LOG = $(REVF_LANE)/3_place.log
check-scan-shift-f: SCAN_TOP_LOG = $(REVF_TOP)/3_place.log
check-xprop-f: XPROP_BUILD = $(CHECKS_BUILD)/xprop_f
check-xprop-f: XPROP_LANE_RTL = $(rbc_lane_f_RTL)
check-xprop-f: XPROP_TOP_RTL = $(shell jq -r '.files[]' designs/rbc_top_f.json)
check-xprop-f: revc-tree mend-tree
check-slvt-f: LANE_CHECK_DEF = $(REVF_LANE)/6_final.def
check-slvt-f: TOP_CHECK_DEF = $(REVF_TOP_MEND)/6_final.def

check-ir-sum-f:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) build/signoff/rbc_lane_f/report.json build/signoff/rbc_top_f/report.json

check-outline-f:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(REVF_LANE)/6_final.def $(REVF_LANE)/views/rbc_lane.lef

check-floorplan-f:
	@failed=0; \
	python3 flow/check_floorplan.py rbc_lane $(REVF_LANE)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(LANE_MEMORIES)) || failed=1; \
	python3 flow/check_floorplan.py rbc_top $(REVF_TOP)/3_place.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVF_LANE)/views/rbc_lane.lef || failed=1; \
	exit $$failed

# Spare groups against their record: $(call spare_check,LEVEL,SETTINGS_FOLDER,ENV,LOG)
spare_check = $($(1)_ENV) LEVEL_CONFIG=flow/$(2)/config.tcl $(3) $(call pnr_stage,flow/checks/spare_check.tcl,$(4))
spare_result = grep -m 20 '^Spare check FAIL' $(1); grep -E '^Spare (reach|groups|check):' $(1) || \
  echo "FAIL spares: no result, see $(1)"

check-spares-f:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	$(call spare_check,rbc_lane_f,rbc_lane,,$(CHECKS_BUILD)/spares_rbc_lane_f.log) || failed=1; \
	$(call spare_result,$(CHECKS_BUILD)/spares_rbc_lane_f.log); \
	$(call spare_check,rbc_top_f,rbc_top,,$(CHECKS_BUILD)/spares_rbc_top_f.log) || failed=1; \
	$(call spare_result,$(CHECKS_BUILD)/spares_rbc_top_f.log); \
	exit $$failed

# The lane's placed database, for CI: the spares as inserted, before the tree makes the flops dont_touch
.PHONY: check-spares-f-place
check-spares-f-place:
	@mkdir -p $(CHECKS_BUILD)
	$(call spare_check,rbc_lane_f,rbc_lane,STAGE=3_place,$(CHECKS_BUILD)/spares_rbc_lane_f_place.log) || \
	  { $(call spare_result,$(CHECKS_BUILD)/spares_rbc_lane_f_place.log); exit 1; }
	@$(call spare_result,$(CHECKS_BUILD)/spares_rbc_lane_f_place.log)

# The lane's database with one spare a site east of its recorded place must fail on that spare.
check-spares-f-moved-case:
	@mkdir -p $(CHECKS_BUILD)
	$(rbc_lane_f_ENV) OUTPUT=$(CHECKS_BUILD)/spare_moved.odb \
	  $(call pnr_stage,tests/cases/spare_moved.tcl,$(CHECKS_BUILD)/spare_moved_write.log)
	! $(call spare_check,rbc_lane_f,rbc_lane,ODB=$(CHECKS_BUILD)/spare_moved.odb,$(CHECKS_BUILD)/spare_moved.log)
	grep 'Spare check FAIL: spare_g00_4_nand2x1 is at' $(CHECKS_BUILD)/spare_moved.log

# The lane's database with one spare gate input off its tie net must fail on that input.
check-spares-f-untied-case:
	@mkdir -p $(CHECKS_BUILD)
	$(rbc_lane_f_ENV) OUTPUT=$(CHECKS_BUILD)/spare_untied.odb \
	  $(call pnr_stage,tests/cases/spare_untied.tcl,$(CHECKS_BUILD)/spare_untied_write.log)
	! $(call spare_check,rbc_lane_f,rbc_lane,ODB=$(CHECKS_BUILD)/spare_untied.odb,$(CHECKS_BUILD)/spare_untied.log)
	grep 'Spare check FAIL: spare_g00_4_nand2x1/A is not tied' $(CHECKS_BUILD)/spare_untied.log

# The lane's record without group g00 must fail on that group's spares, and on the registers that no other
# group reaches.
check-spares-f-reach-case:
	@mkdir -p $(CHECKS_BUILD)
	grep -v '^g00,' $(REVF_LANE)/spares.csv > $(CHECKS_BUILD)/spare_reach.csv
	! $(call spare_check,rbc_lane_f,rbc_lane,RECORD=$(CHECKS_BUILD)/spare_reach.csv,$(CHECKS_BUILD)/spare_reach.log)
	grep -m 1 'Spare check FAIL: spare_g00_.* is a spare that the record lacks' $(CHECKS_BUILD)/spare_reach.log
	grep -m 1 'Spare check FAIL: register .* from the nearest group .*, over 20.0 um' $(CHECKS_BUILD)/spare_reach.log

# Revision G: revision F's layouts with the change of revision G made in metal alone. Revision F's checks on
# the G lane and top, from their final layouts. The scan chains are F's, as F's placement stitched them,
# since the change moves no cell. Every check comes with a case of its own on the G layouts.
REVG_LANE := build/rbc_lane_g
REVG_TOP := build/rbc_top_g

.PHONY: check-flat-timing-g check-flat-timing-g-case check-scan-shift-g check-scan-shift-g-case check-xprop-g \
  check-xprop-g-case check-slvt-g check-slvt-g-case check-ir-sum-g check-ir-sum-g-case check-outline-g \
  check-outline-g-case check-floorplan-g check-floorplan-g-case
OWN_CHECKS += check-flat-timing-g check-scan-shift-g check-xprop-g check-slvt-g check-ir-sum-g check-outline-g \
  check-floorplan-g
OWN_CHECK_CASES += check-flat-timing-g-case check-scan-shift-g-case check-xprop-g-case check-slvt-g-case \
  check-ir-sum-g-case check-outline-g-case check-floorplan-g-case

check-flat-timing-g check-flat-timing-g-case check-scan-shift-g check-scan-shift-g-case: CHECK_LANE = $(REVG_LANE)/6_final
check-flat-timing-g check-flat-timing-g-case check-scan-shift-g check-scan-shift-g-case: CHECK_TOP = $(REVG_TOP)/6_final
check-flat-timing-g check-flat-timing-g-case check-scan-shift-g check-scan-shift-g-case: placed_netlists = true
check-flat-timing-g check-flat-timing-g-case: FLAT_CLOCK_TREE = 1
check-flat-timing-g: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_g
check-scan-shift-g check-scan-shift-g-case: SCAN_BUILD = $(CHECKS_BUILD)/scan_g
check-scan-shift-g check-scan-shift-g-case: SCAN_LANE_LOG = $(REVF_LANE)/3_place.log
check-scan-shift-g: SCAN_TOP_LOG = $(REVF_TOP)/3_place.log
check-xprop-g check-xprop-g-case: XPROP_BUILD = $(CHECKS_BUILD)/xprop_g
check-xprop-g: XPROP_LANE_RTL = $(rbc_lane_g_RTL)
check-xprop-g: XPROP_TOP_RTL = $(shell jq -r '.files[]' designs/rbc_top_g.json)
check-xprop-g check-xprop-g-case: revg-tree
check-slvt-g: LANE_CHECK_DEF = $(REVG_LANE)/6_final.def
check-slvt-g: TOP_CHECK_DEF = $(REVG_TOP)/6_final.def

# The G layouts with the core clock at 700 ps must fail setup at SS.
check-flat-timing-g-case: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_g_case
check-flat-timing-g-case: FLAT_MODES = func
check-flat-timing-g-case: FLAT_CORNERS = SS
check-flat-timing-g-case: FLAT_SDC_func = $(CHECKS_BUILD)/flat_timing_g_case/clock_700ps.sdc

check-flat-timing-g-case:
	@mkdir -p $(FLAT_BUILD)
	sed -f tests/cases/core_clock_700ps.sed $(TOP_SDC) > $(FLAT_SDC_func)
	grep -q 'create_clock -name clk -period 700 ' $(FLAT_SDC_func)
	! ( $(flat_sessions) )
	grep 'FAIL flat func SS: setup slack -' $(FLAT_BUILD)/func_SS.rpt

# The G lane's netlist with one chain cut must fail on that chain alone.
check-scan-shift-g-case:
	@mkdir -p $(SCAN_BUILD)
	awk -f tests/cases/broken_chain.awk $(CHECK_LANE).v > $(SCAN_BUILD)/broken_chain.v
	$(call scan_netlist,$(SCAN_BUILD)/broken_chain.v,$(SCAN_BUILD)/rbc_lane_broken.v)
	awk -v level=rbc_lane -f flow/checks/scan_lengths.awk $(SCAN_LANE_LOG) > $(SCAN_BUILD)/lane.args
	$(call scan_lane_files,$(SCAN_BUILD)/rbc_lane_broken.v)
	! $(call simulate_netlist,$(SCAN_BUILD)/lane.f,scan_lane_tb,$$(cat $(SCAN_BUILD)/lane.args),$(SCAN_BUILD)/cut.log)
	grep '^SCAN FAIL, 1 chains' $(SCAN_BUILD)/cut.log

# The patched lane whose tile flag has no reset must fail on swap_ready.
check-xprop-g-case:
	@mkdir -p $(XPROP_BUILD)
	sed -f tests/cases/lane_ctrl_no_reset.sed $(REVG_TREE)/rtl/rbc_lane_ctrl.sv > $(XPROP_BUILD)/rbc_lane_ctrl.sv
	! cmp -s $(REVG_TREE)/rtl/rbc_lane_ctrl.sv $(XPROP_BUILD)/rbc_lane_ctrl.sv
	$(call xprop_lane_files,$(patsubst $(REVG_TREE)/rtl/rbc_lane_ctrl.sv,$(XPROP_BUILD)/rbc_lane_ctrl.sv,$(rbc_lane_g_RTL)),no_reset)
	! $(call simulate,$(XPROP_BUILD)/no_reset.f,xprop_lane_tb,,$(XPROP_BUILD)/no_reset.log)
	grep 'swap_ready x' $(XPROP_BUILD)/no_reset.log | head -n 1
	grep '^XPROP FAIL: a control output was unknown' $(XPROP_BUILD)/no_reset.log

check-slvt-g-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/slvt_cells.awk $(REVG_LANE)/6_final.def > $(CHECKS_BUILD)/lane_g_slvt.def
	! python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/lane_g_slvt.def > $(CHECKS_BUILD)/lane_g_slvt.log
	grep 'FAIL .*lane_g_slvt.def: SLVT .*(limit 25%)' $(CHECKS_BUILD)/lane_g_slvt.log

# The drop reads the G levels' whole sign-off runs, and fails while either report is missing.
REVG_LANE_RUN := build/signoff/rbc_lane_g
REVG_TOP_RUN := build/signoff/rbc_top_g

check-ir-sum-g:
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) $(REVG_LANE_RUN)/report.json $(REVG_TOP_RUN)/report.json

# A lane run without its report must fail on that report, whatever the top's gives.
check-ir-sum-g-case:
	@mkdir -p $(CHECKS_BUILD)/ir_sum_g_case
	rm -f $(CHECKS_BUILD)/ir_sum_g_case/report.json
	! python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) $(CHECKS_BUILD)/ir_sum_g_case/report.json \
	  tests/cases/ir_top_report.json > $(CHECKS_BUILD)/ir_sum_g_case.log
	grep 'FAIL lane .*ir_sum_g_case/report.json: .*No such file' $(CHECKS_BUILD)/ir_sum_g_case.log

check-outline-g:
	python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(REVG_LANE)/6_final.def $(REVG_LANE)/views/rbc_lane.lef

# The G lane with its die two rows taller than recorded must fail on its height.
check-outline-g-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/lane_taller_die.awk $(REVG_LANE)/6_final.def > $(CHECKS_BUILD)/lane_g_taller_die.def
	! python3 flow/checks/lane_outline.py flow/rbc_lane/config.tcl $(CHECKS_BUILD)/lane_g_taller_die.def \
	  $(REVG_LANE)/views/rbc_lane.lef > $(CHECKS_BUILD)/lane_g_outline.log
	grep 'FAIL .*lane_g_taller_die.def: .*height .*, recorded 89.100' $(CHECKS_BUILD)/lane_g_outline.log

# The G levels have no placed database of their own, so the final ones are read, as for the ECO design.
check-floorplan-g:
	@failed=0; \
	python3 flow/check_floorplan.py rbc_lane $(REVG_LANE)/6_final.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(LANE_MEMORIES)) || failed=1; \
	python3 flow/check_floorplan.py rbc_top $(REVG_TOP)/6_final.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVG_LANE)/views/rbc_lane.lef || failed=1; \
	exit $$failed

# The G top with one bus pin moved off its lane's track must fail on that pin.
check-floorplan-g-case:
	@mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/top_moved_bus_pin.awk $(REVG_TOP)/6_final.def > $(CHECKS_BUILD)/revg_moved_bus_pin.def
	! python3 flow/check_floorplan.py rbc_top $(CHECKS_BUILD)/revg_moved_bus_pin.def $(TOP_CHECK_LEFS) \
	  $(call macro_lefs,$(TOP_MEMORIES)) $(REVG_LANE)/views/rbc_lane.lef > $(CHECKS_BUILD)/revg_moved_bus_pin.log
	grep 'FAIL pins: pt_in\[7\]' $(CHECKS_BUILD)/revg_moved_bus_pin.log

# The hand-off sets: every file present and as listed, and each set timed from its own files against
# the sign-off runs of its levels
OWN_CHECKS += handoff-check handoff-timing
OWN_CHECK_CASES += handoff-check-case handoff-timing-case

# Revision H: revision G's top with the output buffer in eight register files on a lower die, and revision G's
# signed-off lane as its hard macro. Revision G's checks on the G lane and the H top from their final layouts,
# the floorplan check against the plan's derived floorplan, and revision F's spare check at the top. The
# lane's outline is checked once, by check-outline-g, since H reads the same layout and views.
REVH_LANE := $(REVG_LANE)
REVH_TOP := build/rbc_top_h

.PHONY: check-flat-timing-h check-flat-timing-h-case check-scan-shift-h check-scan-shift-h-case check-xprop-h \
  check-xprop-h-case check-slvt-h check-slvt-h-case check-ir-sum-h check-ir-sum-h-case check-floorplan-h \
  check-floorplan-h-case check-floorplan-h-lane-case check-spares-h check-spares-h-case
OWN_CHECKS += check-flat-timing-h check-scan-shift-h check-xprop-h check-slvt-h check-ir-sum-h check-floorplan-h \
  check-spares-h
OWN_CHECK_CASES += check-flat-timing-h-case check-scan-shift-h-case check-xprop-h-case check-slvt-h-case \
  check-ir-sum-h-case check-floorplan-h-case check-floorplan-h-lane-case check-spares-h-case

check-flat-timing-h check-flat-timing-h-case check-scan-shift-h check-scan-shift-h-case: CHECK_LANE = $(REVH_LANE)/6_final
check-flat-timing-h check-flat-timing-h-case check-scan-shift-h check-scan-shift-h-case: CHECK_TOP = $(REVH_TOP)/6_final
check-flat-timing-h check-flat-timing-h-case: FLAT_CLOCK_TREE = 1
check-flat-timing-h check-flat-timing-h-case: VT_FLAVOURS = RVT LVT SLVT
check-flat-timing-h check-flat-timing-h-case: FLAT_SDC_shift = $(rbc_top_h_SHIFT_SDC)
check-flat-timing-h: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_h
check-flat-timing-h: FLAT_SDC_func = $(rbc_top_h_SDC)
check-scan-shift-h check-scan-shift-h-case: SCAN_BUILD = $(CHECKS_BUILD)/scan_h
check-scan-shift-h check-scan-shift-h-case: SCAN_LANE_LOG = $(REVF_LANE)/3_place.log
check-scan-shift-h check-scan-shift-h-case: SCAN_TOP_LOG = $(REVH_TOP)/3_place.log
check-xprop-h check-xprop-h-case: XPROP_BUILD = $(CHECKS_BUILD)/xprop_h
check-xprop-h check-xprop-h-case: XPROP_LANE_RTL = $(rbc_lane_g_RTL)
check-xprop-h check-xprop-h-case: XPROP_TOP_RTL = $(shell jq -r '.files[]' designs/rbc_top_h.json)
check-xprop-h check-xprop-h-case: revh-tree

# Flat timing
check-flat-timing-h:
	@mkdir -p $(FLAT_BUILD)
	@$(flat_sessions)

# The H layouts with the core clock at 700 ps must fail setup at SS.
check-flat-timing-h-case: FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_h/clock_700ps
check-flat-timing-h-case: FLAT_MODES = func
check-flat-timing-h-case: FLAT_CORNERS = SS
check-flat-timing-h-case: FLAT_SDC_func = $(CHECKS_BUILD)/flat_timing_h/clock_700ps/clock_700ps.sdc

check-flat-timing-h-case:
	@mkdir -p $(FLAT_BUILD)
	sed -f tests/cases/core_clock_700ps.sed $(rbc_top_h_SDC) > $(FLAT_SDC_func)
	grep -q 'create_clock -name clk -period 700 ' $(FLAT_SDC_func)
	! ( $(flat_sessions) )
	grep 'FAIL flat func SS: setup slack -' $(FLAT_BUILD)/func_SS.rpt

# Scan shift. The lane's chains are revision F's, as F's placement stitched them; the top's are H's own.
scan_top_files = printf '%s\n' $(KIT_MODELS) $(call macro_models,$(LANE_MACROS) $(TOP_MEMORIES)) \
  $(SCAN_BUILD)/rbc_lane.v $(1) tests/scan_shifter.sv tests/scan_top_tb.sv > $(2)

check-scan-shift-h:
	@mkdir -p $(SCAN_BUILD)
	$(call scan_netlist,$(CHECK_LANE).v,$(SCAN_BUILD)/rbc_lane.v)
	$(call scan_netlist,$(CHECK_TOP).v,$(SCAN_BUILD)/rbc_top.v)
	awk -v level=rbc_lane -f flow/checks/scan_lengths.awk $(SCAN_LANE_LOG) > $(SCAN_BUILD)/lane.args
	awk -v level=rbc_top -f flow/checks/scan_lengths.awk $(SCAN_LANE_LOG) $(SCAN_TOP_LOG) > $(SCAN_BUILD)/top.args
	$(call scan_lane_files,$(SCAN_BUILD)/rbc_lane.v)
	$(call scan_top_files,$(SCAN_BUILD)/rbc_top.v,$(SCAN_BUILD)/top.f)
	@failed=0; for level in lane top; do \
	  log=$(SCAN_BUILD)/$$level.log; \
	  $(call simulate_netlist,$(SCAN_BUILD)/$$level.f,scan_$${level}_tb,$$(cat $(SCAN_BUILD)/$$level.args),$$log) && \
	    grep -q '^SCAN PASS' $$log || failed=1; \
	  grep -E '^(SCAN|ERROR)' $$log || echo "FAIL scan $$level: no result, see $$log"; \
	done; exit $$failed

# The H top's netlist with one of its own chains cut must fail on that chain alone. The lane's netlist is
# revision G's, whose case cuts a lane chain.
check-scan-shift-h-case:
	@mkdir -p $(SCAN_BUILD)
	awk -f tests/cases/broken_chain.awk $(CHECK_TOP).v > $(SCAN_BUILD)/broken_chain.v
	! cmp -s $(CHECK_TOP).v $(SCAN_BUILD)/broken_chain.v
	$(call scan_netlist,$(SCAN_BUILD)/broken_chain.v,$(SCAN_BUILD)/rbc_top_broken.v)
	$(call scan_netlist,$(CHECK_LANE).v,$(SCAN_BUILD)/rbc_lane.v)
	awk -v level=rbc_top -f flow/checks/scan_lengths.awk $(SCAN_LANE_LOG) $(SCAN_TOP_LOG) > $(SCAN_BUILD)/top.args
	$(call scan_top_files,$(SCAN_BUILD)/rbc_top_broken.v,$(SCAN_BUILD)/cut.f)
	! $(call simulate_netlist,$(SCAN_BUILD)/cut.f,scan_top_tb,$$(cat $(SCAN_BUILD)/top.args),$(SCAN_BUILD)/cut.log)
	grep -E '^(SCAN chain [0-9]+: FAIL|ERROR)' $(SCAN_BUILD)/cut.log | head -n 1
	grep '^SCAN FAIL, 1 chains' $(SCAN_BUILD)/cut.log

# Four-state runs: the G lane's sources, and H's top with the G lane's units from revision H's tree
xprop_top_files = printf '%s\n' $(1) $(XPROP_MODELS) $(call macro_models,$(LANE_MACROS) $(TOP_MEMORIES)) \
  tests/xprop_top_tb.sv > $(XPROP_BUILD)/$(2).f

check-xprop-h:
	@mkdir -p $(XPROP_BUILD)
	$(call xprop_lane_files,$(XPROP_LANE_RTL),lane)
	$(call xprop_top_files,$(XPROP_TOP_RTL),top)
	@failed=0; for level in lane top; do \
	  $(call simulate,$(XPROP_BUILD)/$$level.f,xprop_$${level}_tb,,$(XPROP_BUILD)/$$level.log) && \
	    grep -q '^XPROP PASS' $(XPROP_BUILD)/$$level.log || failed=1; \
	  grep -E '^(ERROR|XPROP|[a-z]+ traffic)' $(XPROP_BUILD)/$$level.log || \
	    echo "FAIL xprop $$level: no result, see $(XPROP_BUILD)/$$level.log"; \
	done; exit $$failed

# H's output reader without the reset of bm_valid must fail on bm_valid.
check-xprop-h-case:
	@mkdir -p $(XPROP_BUILD)
	sed -f tests/cases/read_no_reset_h.sed $(REVH_TREE)/rtl/rbc_out_read.sv > $(XPROP_BUILD)/rbc_out_read.sv
	! cmp -s $(REVH_TREE)/rtl/rbc_out_read.sv $(XPROP_BUILD)/rbc_out_read.sv
	$(call xprop_top_files,$(patsubst $(REVH_TREE)/rtl/rbc_out_read.sv,$(XPROP_BUILD)/rbc_out_read.sv,$(XPROP_TOP_RTL)),no_reset)
	! $(call simulate,$(XPROP_BUILD)/no_reset.f,xprop_top_tb,,$(XPROP_BUILD)/no_reset.log)
	grep 'bm_valid x' $(XPROP_BUILD)/no_reset.log | head -n 1
	grep '^XPROP FAIL: a control output was unknown' $(XPROP_BUILD)/no_reset.log

# SLVT share
check-slvt-h:
	@mkdir -p $(CHECKS_BUILD)/slvt_h
	python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(REVH_LANE)/6_final.def $(REVH_TOP)/6_final.def \
	  > $(CHECKS_BUILD)/slvt_h/share.log; status=$$?; cat $(CHECKS_BUILD)/slvt_h/share.log; exit $$status

# The H top with every second logic cell moved to its SLVT twin must fail on its share.
check-slvt-h-case:
	@mkdir -p $(CHECKS_BUILD)/slvt_h
	awk -f tests/cases/slvt_cells.awk $(REVH_TOP)/6_final.def > $(CHECKS_BUILD)/slvt_h/top_h_slvt.def
	! python3 flow/checks/slvt_share.py $(SLVT_LIMIT_PCT) $(CHECKS_BUILD)/slvt_h/top_h_slvt.def \
	  > $(CHECKS_BUILD)/slvt_h/top_h_slvt.log
	grep 'FAIL .*top_h_slvt.def: SLVT .*(limit 25%)' $(CHECKS_BUILD)/slvt_h/top_h_slvt.log

# Drop of the G lane's sign-off run and the H top's, added net by net. It fails while either report is missing.
REVH_TOP_RUN := build/signoff/rbc_top_h

check-ir-sum-h:
	@mkdir -p $(CHECKS_BUILD)/ir_sum_h
	python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) $(REVG_LANE_RUN)/report.json $(REVH_TOP_RUN)/report.json \
	  > $(CHECKS_BUILD)/ir_sum_h/sum.log; status=$$?; cat $(CHECKS_BUILD)/ir_sum_h/sum.log; exit $$status

# A top at 2.75% on VSS, over its own limit of 2.4%, must fail beside the G lane's run.
check-ir-sum-h-case:
	@mkdir -p $(CHECKS_BUILD)/ir_sum_h
	! python3 flow/checks/ir_sum.py $(IR_LIMIT_PCT) $(REVG_LANE_RUN)/report.json tests/cases/ir_top_report_h.json \
	  > $(CHECKS_BUILD)/ir_sum_h/case.log
	grep 'FAIL IR drop, lane and top: 3\.0[0-9]*% on VSS (limit 3%)' $(CHECKS_BUILD)/ir_sum_h/case.log

# Floorplan of the built top against the plan's derived one, from its final layout (CHECK_STAGE=place reads
# the placed one), with every pin besides the bus where revision G's layout has it
REVH_FLOORPLAN_DEF = $(REVH_TOP)/$(check_stage_name).def
REVH_PINS_FROM := $(REVG_TOP)/6_final.def
floorplan_h = python3 flow/check_floorplan.py rbc_top_h $(1) $(TECH_LEF) $(call cell_lefs,$(rbc_top_h_VT)) \
  $(call macro_lefs,$(TOP_MEMORIES)) $(REVH_LANE)/views/rbc_lane.lef --pins-from $(REVH_PINS_FROM) > $(2)

check-floorplan-h:
	@mkdir -p $(CHECKS_BUILD)/floorplan_h
	$(call floorplan_h,$(REVH_FLOORPLAN_DEF),$(CHECKS_BUILD)/floorplan_h/floorplan.log); status=$$?; \
	  cat $(CHECKS_BUILD)/floorplan_h/floorplan.log; exit $$status

# The H top with lane 1's file 1 mirrored must fail on that file.
check-floorplan-h-case:
	@mkdir -p $(CHECKS_BUILD)/floorplan_h
	awk -f tests/cases/file_flipped_h.awk $(REVH_FLOORPLAN_DEF) > $(CHECKS_BUILD)/floorplan_h/file_flipped.def
	! $(call floorplan_h,$(CHECKS_BUILD)/floorplan_h/file_flipped.def,$(CHECKS_BUILD)/floorplan_h/file_flipped.log)
	grep 'FAIL macro row: u_out_asm.g_lane\[1\].g_file\[1\].u_file.u_macro is placed FN, not N' \
	  $(CHECKS_BUILD)/floorplan_h/file_flipped.log

# The H top with u_lane2 one lane step east must fail on that lane.
check-floorplan-h-lane-case:
	@mkdir -p $(CHECKS_BUILD)/floorplan_h
	awk -f tests/cases/lane_step_h.awk $(REVH_FLOORPLAN_DEF) > $(CHECKS_BUILD)/floorplan_h/lane_step.def
	! $(call floorplan_h,$(CHECKS_BUILD)/floorplan_h/lane_step.def,$(CHECKS_BUILD)/floorplan_h/lane_step.log)
	grep 'FAIL lanes: u_lane2 at (169.344, 37.440) N, planned u_lane2 at (168.768, 37.440) N' \
	  $(CHECKS_BUILD)/floorplan_h/lane_step.log

# Spare groups of the H top against its record
check-spares-h:
	@mkdir -p $(CHECKS_BUILD)/spares_h
	@failed=0; \
	$(call spare_check,rbc_top_h,rbc_top,,$(CHECKS_BUILD)/spares_h/rbc_top_h.log) || failed=1; \
	$(call spare_result,$(CHECKS_BUILD)/spares_h/rbc_top_h.log); \
	exit $$failed

# The H top's record without its first pclk group must fail on that group's spares. Which registers lose their
# reach with it depends on the placement, so the case does not look for them.
check-spares-h-case:
	@mkdir -p $(CHECKS_BUILD)/spares_h
	grep -q '^g00,.*,apb_pclk,' $(REVH_TOP)/spares.csv
	grep -v '^g00,' $(REVH_TOP)/spares.csv > $(CHECKS_BUILD)/spares_h/no_g00.csv
	! $(call spare_check,rbc_top_h,rbc_top,RECORD=$(CHECKS_BUILD)/spares_h/no_g00.csv,$(CHECKS_BUILD)/spares_h/no_g00.log)
	grep -m 1 'Spare check FAIL: spare_g00_.* is a spare that the record lacks' $(CHECKS_BUILD)/spares_h/no_g00.log
