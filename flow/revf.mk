# Revision F's released layout: checksums of both levels' final DEF and GDS layers, which a rebuilt F must match
# before revision G changes its metal (the design review, DR21)

REVF_CHECKSUMS := handoff/revf/checksums.txt
REVF_CASE      := $(CHECKS_BUILD)/revf_checksums

revf_level = --level $(1) --def $($(1)_BUILD)/6_final.def --gds $($(1)_BUILD)/6_final.gds
REVF_LEVELS = $(call revf_level,rbc_lane_f) $(call revf_level,rbc_top_f)

.PHONY: revf-checksums check-revf-checksums check-revf-checksums-case

revf-checksums:
	@mkdir -p $(dir $(REVF_CHECKSUMS))
	$(LAYOUT_PYTHON) flow/layout_checksums.py write $(REVF_LEVELS) --target $@ --out $(REVF_CHECKSUMS)

check-revf-checksums:
	$(LAYOUT_PYTHON) flow/layout_checksums.py check $(REVF_CHECKSUMS) $(REVF_LEVELS)

# Moved cell: the first placed AO32x1 outside the spare groups, one site east
REVF_CASE_MASTER  := AO32x1_ASAP7_75t_R
REVF_CASE_STEP_UM := 0.054

# The lane's GDS is written again with the lane's own GDS recipe. Its layer count must equal the released
# one, because a GDS without the kit's cells would also fail the check.
check-revf-checksums-case:
	@mkdir -p $(REVF_CASE)
	awk -v master=$(REVF_CASE_MASTER) -v step_um=$(REVF_CASE_STEP_UM) ' \
	  /^UNITS DISTANCE MICRONS/ { step = int(step_um * $$4 + 0.5) } \
	  /^COMPONENTS/ { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$1 == "-" && $$3 == master && $$2 !~ /^spare_/ { \
	    for (field = 4; field < NF; field++) if ($$field == "PLACED" && $$(field + 1) == "(") break; \
	    if (field < NF && step > 0) { \
	      $$(field + 2) += step; moved = $$2; print "moved " $$2 " by " step " units" > "/dev/stderr" } } \
	  { print } \
	  END { if (!moved) { print "no placed " master " to move" > "/dev/stderr"; exit 1 } }' \
	  $(rbc_lane_f_BUILD)/6_final.def > $(REVF_CASE)/moved_cell.def
	$(LAYOUT_PYTHON) flow/gds.py --def $(REVF_CASE)/moved_cell.def --top rbc_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(call cell_lefs,$(rbc_lane_f_VT)) $(call macro_lefs,$(rbc_lane_f_MACROS)) \
	  --cells $(call cell_gds,$(rbc_lane_f_VT)) --allow-empty 'fakeregfile_.*' --out $(REVF_CASE)/moved_cell.gds
	! $(LAYOUT_PYTHON) flow/layout_checksums.py check $(REVF_CHECKSUMS) --level rbc_lane_f \
	  --def $(REVF_CASE)/moved_cell.def --gds $(REVF_CASE)/moved_cell.gds $(call revf_level,rbc_top_f) \
	  > $(REVF_CASE)/moved_cell.log
	@released=$$(grep -c '^rbc_lane_f layer ' $(REVF_CHECKSUMS)); \
	  rebuilt=$$(sed -n 's/^rbc_lane_f: \([0-9]*\) layers in .*moved_cell\.gds.*/\1/p' $(REVF_CASE)/moved_cell.log); \
	  echo "rbc_lane_f layers: $$rebuilt in the moved-cell GDS, $$released released"; \
	  test -n "$$rebuilt" && test "$$rebuilt" -eq "$$released"
	grep 'FAIL checksums: rbc_lane_f def differs' $(REVF_CASE)/moved_cell.log
	grep 'FAIL checksums: rbc_lane_f layer 19/0 differs' $(REVF_CASE)/moved_cell.log
	! grep 'FAIL checksums: rbc_top_f' $(REVF_CASE)/moved_cell.log

OWN_CHECKS += check-revf-checksums
OWN_CHECK_CASES += check-revf-checksums-case
