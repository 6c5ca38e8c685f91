# Size of the overflow change, each patched tree in a folder of its own
# make -f Makefile -f flow/eco/size.mk eco-size SIZE_RTL=build/eco/tree/rtl SIZE_DIR=build/eco_size/NAME

SIZE_RTL ?= $(ECO_TREE)/rtl
SIZE_DIR ?= build/eco_size/tree
SIZE_NET := $(SIZE_DIR)/build/rbc_lane/1_synth.v
SIZE_LIBS = $(LIBS_SS) $(call macro_libs,$(LANE_MACROS))
SIZE_COUNT = python3 flow/eco/count_change.py --liberty $(SIZE_LIBS) --tie scan_en=0 --base $(LANE_BUILD)/6_final.v

.PHONY: eco-size eco-size-synth eco-size-eq eco-size-eq-eco eco-size-cases eco-size-slack
eco-size: $(SIZE_DIR)/count_synth.txt $(SIZE_DIR)/count_final.txt

# Synthesis writes under build/rbc_lane of its working folder, so it runs inside SIZE_DIR.
eco-size-synth: $(SIZE_NET)
$(SIZE_NET): $(wildcard $(SIZE_RTL)/*.sv) $(LANE_SDC) tools/synth.tcl
	@mkdir -p $(SIZE_DIR)/build/rbc_lane/synth
	@ln -sfn $(CURDIR)/tools $(SIZE_DIR)/tools
	@ln -sfn $(CURDIR)/constraints $(SIZE_DIR)/constraints
	@printf '%s\n' $(abspath $(patsubst rtl/%,$(SIZE_RTL)/%,$(LANE_RTL))) > $(SIZE_DIR)/files.f
	cd $(SIZE_DIR) && $(LANE_ENV) $(call synthesize,rbc_lane,files.f,synth.log)

# Against the frozen synthesis, which the equivalence check of the ECO netlist reads, and against
# the routed database, which the ECO changes
$(SIZE_DIR)/count_synth.txt: $(SIZE_NET) $(LANE_BUILD)/1_synth.v $(wildcard flow/eco/*.py)
	$(SIZE_COUNT) --frozen $(LANE_BUILD)/1_synth.v --patched $< --report $@ --eco-netlist $(SIZE_DIR)/eco_synth.v

$(SIZE_DIR)/count_final.txt: $(SIZE_NET) $(LANE_BUILD)/6_final.v $(wildcard flow/eco/*.py)
	$(SIZE_COUNT) --frozen $(LANE_BUILD)/6_final.v --patched $< --report $@

# The patched netlist, and the frozen netlist with the change applied, against the patched RTL
eco-size-eq: $(SIZE_NET)
	python3 flow/eco/eq_netlist.py $< $(SIZE_DIR)/eq_patched.v scan_out
	cd $(SIZE_DIR) && $(LANE_ENV) $(call equivalence,rbc_lane,files.f,eq_patched.v,eq/patched)

eco-size-eq-eco: $(SIZE_DIR)/count_synth.txt
	python3 flow/eco/eq_netlist.py $(SIZE_DIR)/eco_synth.v $(SIZE_DIR)/eq_eco.v scan_out
	cd $(SIZE_DIR) && $(LANE_ENV) $(call equivalence,rbc_lane,files.f,eq_eco.v,eq/eco)

# Bad inputs that the count must refuse: a netlist cut short, one that lost a register's name,
# and a frozen netlist checked against the patched RTL
eco-size-cases: $(SIZE_NET)
	@mkdir -p $(SIZE_DIR)/cases
	head -c 400000 $< > $(SIZE_DIR)/cases/cut.v
	! $(SIZE_COUNT) --frozen $(LANE_BUILD)/1_synth.v --patched $(SIZE_DIR)/cases/cut.v > $(SIZE_DIR)/cases/cut.log 2>&1
	grep 'error: .*cut.v: the file ends early' $(SIZE_DIR)/cases/cut.log
	sed 's/u_scan\.row_base\[3\]\$$/u_scan.row_carry[3]$$/' $< > $(SIZE_DIR)/cases/renamed.v
	! $(SIZE_COUNT) --frozen $(LANE_BUILD)/1_synth.v --patched $(SIZE_DIR)/cases/renamed.v > $(SIZE_DIR)/cases/renamed.log 2>&1
	grep 'error: registers of the frozen netlist are gone from the patched one: u_scan.row_base\[3\]' \
	  $(SIZE_DIR)/cases/renamed.log
	python3 flow/eco/eq_netlist.py $(LANE_BUILD)/1_synth.v $(SIZE_DIR)/cases/eq_frozen.v scan_out
	! (cd $(SIZE_DIR) && $(LANE_ENV) $(call equivalence,rbc_lane,files.f,cases/eq_frozen.v,eq/frozen)) \
	  > $(SIZE_DIR)/cases/eq_frozen.log 2>&1

# Setup slack of the loops that the change lengthens, in the frozen, patched and ECO netlists with
# ideal clocks and wires, beside the routed database's
eco-size-slack: $(SIZE_DIR)/count_synth.txt
	$(LANE_ENV) STAGE=6_final $(call pnr_stage,flow/eco/loop_slack.tcl,$(SIZE_DIR)/slack_routed.log)
	$(LANE_ENV) NETLIST=$(LANE_BUILD)/1_synth.v $(call pnr_stage,flow/eco/loop_slack.tcl,$(SIZE_DIR)/slack_frozen.log)
	$(LANE_ENV) NETLIST=$(SIZE_NET) $(call pnr_stage,flow/eco/loop_slack.tcl,$(SIZE_DIR)/slack_patched.log)
	$(LANE_ENV) NETLIST=$(SIZE_DIR)/eco_synth.v $(call pnr_stage,flow/eco/loop_slack.tcl,$(SIZE_DIR)/slack_eco.log)
	@grep -H '^Group' $(SIZE_DIR)/slack_routed.log $(SIZE_DIR)/slack_frozen.log $(SIZE_DIR)/slack_patched.log \
	  $(SIZE_DIR)/slack_eco.log
