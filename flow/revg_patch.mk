# Revision G's patch in spare kinds: the registers and ports whose next state differs between revision F's
# final netlist and the patched RTL's synthesis, the gates that rebuild them, and the proofs

LANE_G_PATCH := build/rbc_lane_g/patch
TOP_G_PATCH  := build/rbc_top_g/patch

# The top's synthesis needs the G lane's views. A synthesis of the patched top with revision F's lane views
# can stand in: make top-g-patch TOP_G_SYNTH=DIR/1_synth.v (DIR/synth holds its file list and stages).
TOP_G_SYNTH ?= build/rbc_top_g/1_synth.v
TOP_G_SYNTH_DIR = $(patsubst %/,%,$(dir $(TOP_G_SYNTH)))

# The frozen top instantiates revision F's lanes, so their slow view models each lane.
REVG_PATCH_LANE_LIB := build/rbc_lane_f/views/rbc_lane_SS.lib
LANE_G_PATCH_LIBS = $(call kit_libs,SS,$(rbc_lane_f_VT)) $(call macro_libs,$(rbc_lane_f_MACROS))
TOP_G_PATCH_LIBS = $(call kit_libs,SS,$(rbc_top_f_VT)) $(call macro_libs,$(TOP_MEMORIES)) $(REVG_PATCH_LANE_LIB)

REVG_PATCH_SCRIPTS := $(addprefix flow/eco/,find_patch.py netlist.py prove.py count_change.py write_eco.py)

# $(call find_patch,LEVEL,FROZEN,PATCHED,LIBERTY)
find_patch = python3 flow/eco/find_patch.py --level $(1) --frozen $(2) --patched $(3) --liberty $(4) \
  --tie scan_en=0 --drop-port scan_out

# Revision F's netlists enter by checksum, so that neither a missing nor a changed one starts F's layout flow.
# $(call frozen_key,NETLIST,KEY)
define frozen_key
@test -f $(1) || { echo "error: $(1) is missing, and only revision F's layout flow writes it" >&2; exit 1; }
@mkdir -p $(dir $(2))
@sha256sum $(1) > $(2).new
@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); echo "$(2): frozen netlist changed"; fi
endef

.PHONY: lane-g-patch lane-g-patch-eq top-g-patch top-g-patch-eq check-revg-patch-case

# Lane
lane-g-patch: $(LANE_G_PATCH)/patch.json

$(LANE_G_PATCH)/frozen.key: FORCE
	$(call frozen_key,$(rbc_lane_f_BUILD)/6_final.v,$@)

$(LANE_G_PATCH)/patch.json: $(rbc_lane_g_BUILD)/1_synth.v $(LANE_G_PATCH)/frozen.key $(REVG_PATCH_SCRIPTS)
	$(call find_patch,rbc_lane_g,$(rbc_lane_f_BUILD)/6_final.v,$<,$(LANE_G_PATCH_LIBS)) \
	  --report $(LANE_G_PATCH)/report.txt --netlist $(LANE_G_PATCH)/patched.v --json $@

$(LANE_G_PATCH)/report.txt $(LANE_G_PATCH)/patched.v: $(LANE_G_PATCH)/patch.json ;

lane-g-patch-eq: $(LANE_G_PATCH)/patch.json
	python3 flow/eco/eq_netlist.py $(LANE_G_PATCH)/patched.v $(LANE_G_PATCH)/eq_patched.v scan_out
	$(rbc_lane_g_ENV) $(call equivalence,rbc_lane,$(rbc_lane_g_BUILD)/synth/files.f,$(LANE_G_PATCH)/eq_patched.v,$(LANE_G_PATCH)/eq)

# Top
top-g-patch: $(TOP_G_PATCH)/patch.json

$(TOP_G_PATCH)/frozen.key: FORCE
	$(call frozen_key,$(rbc_top_f_BUILD)/6_final.v,$@)

$(TOP_G_PATCH)/patch.json: $(TOP_G_SYNTH) $(TOP_G_PATCH)/frozen.key $(REVG_PATCH_SCRIPTS)
	$(call find_patch,rbc_top_g,$(rbc_top_f_BUILD)/6_final.v,$<,$(TOP_G_PATCH_LIBS)) \
	  --report $(TOP_G_PATCH)/report.txt --netlist $(TOP_G_PATCH)/patched.v --json $@

$(TOP_G_PATCH)/report.txt $(TOP_G_PATCH)/patched.v: $(TOP_G_PATCH)/patch.json ;

# The check's job is set up for the lane. At the top it ends without a verdict (exit 2), as revision F's
# final top against revision C's sources does.
top-g-patch-eq: $(TOP_G_PATCH)/patch.json
	python3 flow/eco/eq_netlist.py $(TOP_G_PATCH)/patched.v $(TOP_G_PATCH)/eq_patched.v scan_out
	env SYNTH_DIR=$(TOP_G_SYNTH_DIR) $(call vt_env,$(rbc_top_f_VT)) \
	  MACRO_LIBS='$(call macro_libs,$(TOP_MEMORIES)) $(abspath $(REVG_PATCH_LANE_LIB))' \
	  $(call equivalence,rbc_top,$(TOP_G_SYNTH_DIR)/synth/files.f,$(TOP_G_PATCH)/eq_patched.v,$(TOP_G_PATCH)/eq)

# A lane patch with its first NOR2 or NAND2 turned into the other kind must fail the proof at
# u_accum.sat_event and the equivalence check, while the patch as written passes the proof.
REVG_PATCH_CASE := $(CHECKS_BUILD)/revg_patch

check-revg-patch-case: $(LANE_G_PATCH)/patch.json
	@rm -rf $(REVG_PATCH_CASE) && mkdir -p $(REVG_PATCH_CASE)
	python3 -c 'import json, sys; \
	  patch = json.load(open(sys.argv[1])); \
	  gate = next(g for g in patch["gates"] if g["kind"] in ("NOR2x1", "NAND2x1")); \
	  print("swapped", gate["name"], gate["kind"], file=sys.stderr); \
	  gate["kind"] = {"NOR2x1": "NAND2x1", "NAND2x1": "NOR2x1"}[gate["kind"]]; \
	  json.dump(patch, open(sys.argv[2], "w"), indent=1)' $< $(REVG_PATCH_CASE)/swapped.json
	$(call find_patch,rbc_lane_g,$(rbc_lane_f_BUILD)/6_final.v,$(rbc_lane_g_BUILD)/1_synth.v,$(LANE_G_PATCH_LIBS)) \
	  --check --json $< --report $(REVG_PATCH_CASE)/written.txt > $(REVG_PATCH_CASE)/written.log 2>&1
	! $(call find_patch,rbc_lane_g,$(rbc_lane_f_BUILD)/6_final.v,$(rbc_lane_g_BUILD)/1_synth.v,$(LANE_G_PATCH_LIBS)) \
	  --check --json $(REVG_PATCH_CASE)/swapped.json --report $(REVG_PATCH_CASE)/swapped.txt \
	  --netlist $(REVG_PATCH_CASE)/swapped.v > $(REVG_PATCH_CASE)/swapped.log 2>&1
	grep '^  differs: u_accum.sat_event$$' $(REVG_PATCH_CASE)/swapped.txt
	grep '^FAIL patch rbc_lane_g$$' $(REVG_PATCH_CASE)/swapped.txt
	python3 flow/eco/eq_netlist.py $(REVG_PATCH_CASE)/swapped.v $(REVG_PATCH_CASE)/eq_swapped.v scan_out
	! $(rbc_lane_g_ENV) $(call equivalence,rbc_lane,$(rbc_lane_g_BUILD)/synth/files.f,$(REVG_PATCH_CASE)/eq_swapped.v,$(REVG_PATCH_CASE)/eq) \
	  > $(REVG_PATCH_CASE)/eq_swapped.log 2>&1

OWN_CHECK_CASES += check-revg-patch-case
