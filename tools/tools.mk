# Tools, threads and kit paths of the flow

# Every run takes this many threads, so that a rerun gives the same result.
THREADS := 4
export THREADS

# Tools
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
EQUIV_TOOL   := eqcheck
SIGNOFF_TOOL := signoff
SIM_TOOL     := poppy

# Recorded in each stage key, so that a new tool version redoes the stage
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version)

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
export PLATFORM_DIR

# Threshold flavours that synthesis and repair may use
VT_FLAVOURS ?= RVT LVT

# Liberty of one corner, for the flavours given or VT_FLAVOURS: $(call kit_libs,CORNER[,FLAVOURS])
kit_libs = $(foreach vt,$(or $(2),$(VT_FLAVOURS)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIBS_SS := $(strip $(call kit_libs,SS))
export LIBS_FF := $(strip $(call kit_libs,FF))
export LIBS_TT := $(strip $(call kit_libs,TT))
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
cell_lefs = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
cell_gds = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
export CELL_LEFS := $(call cell_lefs,$(VT_FLAVOURS))

# A level with flavours of its own passes them to its stages: $(call vt_env,FLAVOURS)
vt_env = LIBS_SS='$(strip $(call kit_libs,SS,$(1)))' LIBS_FF='$(strip $(call kit_libs,FF,$(1)))' \
  LIBS_TT='$(strip $(call kit_libs,TT,$(1)))' CELL_LEFS='$(call cell_lefs,$(1))'

# Macros of the kit: LEF and a typical-only Liberty view in ns
macro_lefs = $(foreach name,$(1),$(LEF_DIR)/$(name).lef)
macro_libs = $(foreach name,$(1),$(LIB_DIR)/$(name).lib)

# Cells that no step may use: the platform's congested small cells, the flop without a scan
# twin, falling-edge flops and latches
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*

# Synthesis of one level: $(call synthesize,TOP,FILE_LIST,LOG)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(3) 2>&1 && tools/hooks/check_stage_log.sh $(3)

# The tool's own options that layout scripts add to stock commands
export PNR_OPTIONS := tools/pnr_options.tcl

# One place-and-route stage: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null && \
  tools/hooks/check_stage_log.sh $(2)

# Equivalence of a netlist with the RTL, scan_en held at 0: $(call equivalence,TOP,FILE_LIST,NETLIST,WORK_DIR)
equivalence = tools/hooks/equivalence.sh $(1) $(2) $(3) $(4)

# Four-state simulation, from X, of a file list: $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(THREADS) $(3) > $(4) 2>&1

# The same for a netlist with the kit's cell models, their timing off
simulate_netlist = $(SIM_TOOL) sim -f $(1) -nospecify --top $(2) --threads $(THREADS) $(3) > $(4) 2>&1

# The pin that a failed detailed route could not reach: $(call unreached_pin,LOG)
unreached_pin = tools/hooks/unreached_pin.sh $(1)
