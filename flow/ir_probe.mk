# Drop probe of the top, a diagnostic ahead of sign-off:
# make top-ir-probe PROBE=NAME [PROBE_ODB=...] [REGRID=1 [SHIFT=FRACTION]] [PROBE_DIR=...]
# Instance powers come from the last whole sign-off run of each level.

PROBE ?= probe
PROBE_ODB ?= build/rbc_top/6_final.odb
PROBE_DIR ?= build/ir_probe/$(PROBE)
PROBE_SOURCE_SIZE ?= 1.6

# The solver is OpenROAD's, as in sign-off: on the same layout and powers the router's own read 27.1 mV
# on VDD where sign-off read 43.7 mV.
PROBE_SOLVER := openroad

.PHONY: top-ir-probe
top-ir-probe:
	@mkdir -p $(PROBE_DIR)
	$(TOP_ENV) CORNERS=SS ODB=$(PROBE_ODB) OUT=$(PROBE_DIR) $(if $(REGRID),REGRID=1) $(if $(SHIFT),SHIFT=$(SHIFT)) \
	  $(call pnr_stage,flow/ir_probe/regrid.tcl,$(PROBE_DIR)/regrid.log)
	python3 flow/bump_sources.py $(PROBE_DIR)/grid.def $(PROBE_DIR)/bumps.toml
	python3 flow/ir_probe/inputs.py build/signoff/rbc_top build/signoff/rbc_lane signoff/rbc_top.limits.toml \
	  $(PROBE_DIR)/bumps.toml $(PROBE_DIR)/powers.tcl $(PROBE_DIR)/ $(PROBE_SOURCE_SIZE)
	$(TOP_ENV) CORNERS=SS LAYOUT=$(PROBE_DIR)/grid.def OUT=$(PROBE_DIR) \
	  $(PROBE_SOLVER) -threads 1 -no_splash -no_init -exit -log $(PROBE_DIR)/probe.log flow/ir_probe/probe.tcl > $(PROBE_DIR)/probe.out 2>&1
	python3 flow/ir_probe/summary.py $(PROBE_DIR)
