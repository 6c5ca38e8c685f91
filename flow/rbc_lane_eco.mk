# rbc_lane overflow ECO: the patched RTL synthesized, and the change laid into the signed-off lane

ECO_LANE      := build/rbc_lane_eco
ECO_LANE_WORK := $(ECO_LANE)/work
ECO_LANE_RTL   = $(shell jq -r '.files[]' designs/rbc_lane_eco.json)
ECO_LANE_ENV   = env BUILD_DIR=$(ECO_LANE) FROZEN_DIR=$(LANE_BUILD) \
                 MACRO_LEFS='$(call macro_lefs,$(LANE_MACROS))' MACRO_LIBS='$(call macro_libs,$(LANE_MACROS))'
ECO_LANE_TCL   = flow/common.tcl flow/rbc_lane/config.tcl flow/rbc_lane_eco/common.tcl tools/tools.mk

.PHONY: lane-eco lane-eco-synth lane-eco-change lane-eco-place lane-eco-route lane-eco-repair lane-eco-final \
  lane-eco-views eq-lane-eco lane-eco-slack check-scan-shift-eco check-scan-shift-eco-case
lane-eco: $(ECO_LANE)/6_final.gds $(ECO_LANE)/views/rbc_lane.lef
lane-eco-synth: $(ECO_LANE)/1_synth.v
lane-eco-change: $(ECO_LANE)/2_change.tsv
lane-eco-place: $(ECO_LANE)/3_place.odb
lane-eco-route: $(ECO_LANE)/4_route.odb
lane-eco-repair: $(ECO_LANE)/5_repair.odb
lane-eco-final: $(ECO_LANE)/6_final.odb
lane-eco-views: $(ECO_LANE)/views/rbc_lane.lef

# Synthesis of the patched RTL
# The synthesis script writes under build/rbc_lane of its working folder, so it runs in a folder
# of its own, which the equivalence check later reads for the synthesis stages.
$(ECO_LANE)/1_synth.key: eco-tree FORCE
	$(call stage_key,$@,tools/synth.tcl tools/tools.mk $(ECO_LANE_RTL) $(LANE_SDC))

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/1_synth.key
	@mkdir -p $(ECO_LANE_WORK)/build/rbc_lane/synth
	@ln -sfn $(CURDIR)/tools $(ECO_LANE_WORK)/tools
	@ln -sfn $(CURDIR)/constraints $(ECO_LANE_WORK)/constraints
	@printf '%s\n' $(abspath $(ECO_LANE_RTL)) > $(ECO_LANE_WORK)/files.f
	cd $(ECO_LANE_WORK) && $(ECO_LANE_ENV) $(call synthesize,rbc_lane,files.f,synth.log)
	cp $(ECO_LANE_WORK)/build/rbc_lane/1_synth.v $@

# The change against the routed netlist, with its count
$(ECO_LANE)/2_change.key: $(ECO_LANE)/1_synth.v $(LANE_BUILD)/6_final.odb FORCE
	$(call stage_key,$@,$< $(LANE_BUILD)/6_final.v $(wildcard flow/eco/*.py))

$(ECO_LANE)/2_change.tsv: $(ECO_LANE)/2_change.key
	python3 flow/eco/count_change.py --liberty $(LIBS_SS) $(call macro_libs,$(LANE_MACROS)) --tie scan_en=0 \
	  --base $(LANE_BUILD)/6_final.v --frozen $(LANE_BUILD)/6_final.v --patched $(ECO_LANE)/1_synth.v \
	  --report $(ECO_LANE)/2_change.txt --change $@ > /dev/null
	@grep -E '^(Changed|New) registers|^Copied|^Dead|^Touched' $(ECO_LANE)/2_change.txt

# Cells placed and nets globally routed
$(ECO_LANE)/3_place.key: $(ECO_LANE)/2_change.tsv FORCE
	$(call stage_key,$@,$< $(LANE_BUILD)/6_final.def $(ECO_LANE_TCL) flow/rbc_lane_eco/3_place.tcl)

$(ECO_LANE)/3_place.odb: $(ECO_LANE)/3_place.key
	$(ECO_LANE_ENV) $(call pnr_stage,flow/rbc_lane_eco/3_place.tcl,$(ECO_LANE)/3_place.log)
	@grep -E '^(Change|Placement|Scan chain|Fill|Touched nets)' $(ECO_LANE)/3_place.log

$(ECO_LANE)/3_place.def $(ECO_LANE)/3_place.nets: $(ECO_LANE)/3_place.odb ;

# Detailed route
$(ECO_LANE)/4_route.key: $(ECO_LANE)/3_place.odb FORCE
	$(call stage_key,$@,$(ECO_LANE)/3_place.def $(ECO_LANE_TCL) flow/rbc_lane_eco/4_route.tcl)

$(ECO_LANE)/4_route.odb: $(ECO_LANE)/4_route.key
	$(ECO_LANE_ENV) $(call pnr_stage,flow/rbc_lane_eco/4_route.tcl,$(ECO_LANE)/4_route.log)

$(ECO_LANE)/4_route.def $(ECO_LANE)/4_route.spef: $(ECO_LANE)/4_route.odb ;

# Setup and hold repair on the routed lane, fill
$(ECO_LANE)/5_repair.key: $(ECO_LANE)/4_route.odb FORCE
	$(call stage_key,$@,$(ECO_LANE)/4_route.def $(ECO_LANE)/4_route.spef $(ECO_LANE)/3_place.nets \
	  $(ECO_LANE)/2_change.tsv $(ECO_LANE_TCL) flow/rbc_lane_eco/5_repair.tcl $(LANE_SDC))

$(ECO_LANE)/5_repair.odb: $(ECO_LANE)/5_repair.key
	$(ECO_LANE_ENV) $(call pnr_stage,flow/rbc_lane_eco/5_repair.tcl,$(ECO_LANE)/5_repair.log)
	@grep -E '^(Repair|Rerouted|Fill)' $(ECO_LANE)/5_repair.log

$(ECO_LANE)/5_repair.def: $(ECO_LANE)/5_repair.odb ;

# Final database, DEF, netlist and parasitics, then timing in each mode
$(ECO_LANE)/6_final.key: $(ECO_LANE)/5_repair.odb FORCE
	$(call stage_key,$@,$(ECO_LANE)/5_repair.def flow/common.tcl flow/rbc_lane_eco/6_final.tcl \
	  flow/rbc_lane/report.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) tools/tools.mk)

$(ECO_LANE)/6_final.odb: $(ECO_LANE)/6_final.key
	$(ECO_LANE_ENV) $(call pnr_stage,flow/rbc_lane_eco/6_final.tcl,$(ECO_LANE)/6_final.log)
	$(ECO_LANE_ENV) STAGE=6_final MODE=func $(call pnr_stage,flow/rbc_lane/report.tcl,$(ECO_LANE)/6_final_func.rpt)
	$(ECO_LANE_ENV) STAGE=6_final MODE=shift $(call pnr_stage,flow/rbc_lane/report.tcl,$(ECO_LANE)/6_final_shift.rpt)
	@grep -H -E '^(worst slack|tns)' $(ECO_LANE)/6_final_func.rpt $(ECO_LANE)/6_final_shift.rpt

$(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.v $(ECO_LANE)/6_final.spef: $(ECO_LANE)/6_final.odb ;

$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.def flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top rbc_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS)) --cells $(LANE_CELL_GDS) \
	  --allow-empty 'fakeregfile_.*' --out $@

# Abstract and timing views, each corner in a session of its own
$(ECO_LANE)/views.key: $(ECO_LANE)/6_final.odb FORCE
	$(call stage_key,$@,$(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.spef flow/common.tcl \
	  flow/rbc_lane/views.tcl $(LANE_SDC) tools/tools.mk)

$(ECO_LANE)/views/rbc_lane.lef: $(ECO_LANE)/views.key
	$(ECO_LANE_ENV) CORNERS=FF $(call pnr_stage,flow/rbc_lane/views.tcl,$(ECO_LANE)/views_FF.log)
	$(ECO_LANE_ENV) CORNERS=TT $(call pnr_stage,flow/rbc_lane/views.tcl,$(ECO_LANE)/views_TT.log)
	$(ECO_LANE_ENV) CORNERS=SS $(call pnr_stage,flow/rbc_lane/views.tcl,$(ECO_LANE)/views_SS.log)

$(ECO_LANE)/views/rbc_lane_SS.lib $(ECO_LANE)/views/rbc_lane_TT.lib $(ECO_LANE)/views/rbc_lane_FF.lib: \
  $(ECO_LANE)/views/rbc_lane.lef ;

# Equivalence of the final netlist, without the scan outputs and with scan_en at 0, with the patched
# RTL, guided by the patched synthesis
eq-lane-eco: $(ECO_LANE)/6_final.odb
	$(ECO_LANE_ENV) STAGE=6_final $(call pnr_stage,flow/rbc_lane/eq_netlist.tcl,$(ECO_LANE)/eq_netlist.log)
	cd $(ECO_LANE_WORK) && $(ECO_LANE_ENV) \
	  $(call equivalence,rbc_lane,files.f,$(CURDIR)/$(ECO_LANE)/eq/6_final.v,$(CURDIR)/$(ECO_LANE)/eq/run)

# Setup slack of the accumulate loop and the scan's stages, in the signed-off and the ECO lane
lane-eco-slack: $(ECO_LANE)/6_final.odb
	$(ECO_LANE_ENV) BUILD_DIR=$(LANE_BUILD) STAGE=6_final \
	  $(call pnr_stage,flow/eco/loop_slack.tcl,$(ECO_LANE)/loop_slack_frozen.log)
	$(ECO_LANE_ENV) STAGE=6_final $(call pnr_stage,flow/eco/loop_slack.tcl,$(ECO_LANE)/loop_slack_eco.log)
	@grep -H -E '^(Group|Kept)' $(ECO_LANE)/loop_slack_frozen.log $(ECO_LANE)/loop_slack_eco.log

# Scan shift through every chain of the ECO lane, with the lengths that its placement step reported
OWN_CHECKS += check-scan-shift-eco
OWN_CHECK_CASES += check-scan-shift-eco-case
check-scan-shift-eco: $(ECO_LANE)/6_final.odb
	@mkdir -p $(ECO_LANE)/scan
	$(call scan_netlist,$(ECO_LANE)/6_final.v,$(ECO_LANE)/scan/rbc_lane.v)
	awk -v level=rbc_lane -f flow/checks/scan_lengths.awk $(ECO_LANE)/3_place.log > $(ECO_LANE)/scan/lane.args
	printf '%s\n' $(KIT_MODELS) $(call macro_models,$(LANE_MACROS)) $(ECO_LANE)/scan/rbc_lane.v \
	  tests/scan_shifter.sv tests/scan_lane_tb.sv > $(ECO_LANE)/scan/lane.f
	$(call simulate_netlist,$(ECO_LANE)/scan/lane.f,scan_lane_tb,$$(cat $(ECO_LANE)/scan/lane.args),$(ECO_LANE)/scan/lane.log) && \
	  grep -q '^SCAN PASS' $(ECO_LANE)/scan/lane.log; status=$$?; \
	  grep -E '^(SCAN|ERROR)' $(ECO_LANE)/scan/lane.log || echo "FAIL scan eco lane: no result"; exit $$status

# Against the signed-off lane's chain lengths, the three chains that took new flops must fail.
check-scan-shift-eco-case: $(ECO_LANE)/6_final.odb
	@mkdir -p $(ECO_LANE)/scan
	$(call scan_netlist,$(ECO_LANE)/6_final.v,$(ECO_LANE)/scan/rbc_lane.v)
	awk -v level=rbc_lane -f flow/checks/scan_lengths.awk $(LANE_BUILD)/3_place.log > $(ECO_LANE)/scan/frozen.args
	printf '%s\n' $(KIT_MODELS) $(call macro_models,$(LANE_MACROS)) $(ECO_LANE)/scan/rbc_lane.v \
	  tests/scan_shifter.sv tests/scan_lane_tb.sv > $(ECO_LANE)/scan/lane.f
	! $(call simulate_netlist,$(ECO_LANE)/scan/lane.f,scan_lane_tb,$$(cat $(ECO_LANE)/scan/frozen.args),$(ECO_LANE)/scan/frozen.log)
	grep '^SCAN FAIL, 3 chains' $(ECO_LANE)/scan/frozen.log
