TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# slow corner libraries
# synthesis and the router pick each cell's threshold by cost, not by the order
# named here. The SLVT share is steered by leak_price in SYNTH_FIGURES, and
# vt_share.txt beside the netlist reports it.
VT_ORDER ?= RVT LVT SLVT
SYNTH_FIGURES ?=
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS := INVBUF SIMPLE AO OA SEQ
LIBERTY_FILES := $(foreach vt,$(VT_ORDER),$(foreach group,$(LIB_GROUPS),\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
SRAM_LIBERTY_FILES := $(SRAMS:%=$(LIB_DIR)/%.lib)

LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_ORDER),$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_*.lef))
SRAM_LEFS := $(SRAMS:%=$(LEF_DIR)/%.lef)

TOOL_ENV = THREADS=$(THREADS) \
  LIBERTY_FILES="$(LIBERTY_FILES)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)"

# tools
SYNTH = $(TOOL_ENV) gatesyn $(TOOLS_DIR)/synth.tcl
PNR = laypnr -no_splash -threads $(THREADS) -exit
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1
SIM_TOP = --top
VERILATE = poppy verilate
EQCHECK = $(TOOL_ENV) $(TOOLS_DIR)/eqcheck.sh

# per top, the calling makefile sets RTL_<top>, SDC_<top> and may set
# INCLUDE_<top>, DEFINES_<top>, BLACKBOXES_<top>, MACRO_LIBS_<top> and
# SYNTH_INPUTS_<top>, what the netlist depends on (by default the sources,
# constraints and views themselves)
.SECONDEXPANSION:

# a level whose folder is not named after its module sets MODULE_<level>
module_of = $(if $(MODULE_$(1)),$(MODULE_$(1)),$(1))

synth_inputs = $(if $(SYNTH_INPUTS_$(1)),$(SYNTH_INPUTS_$(1)),$(RTL_$(1)) $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(TOOLS_DIR)/synth.tcl)

$(BUILD_DIR)/%/synth/netlist.v: $$(call synth_inputs,$$*)
	@mkdir -p $(@D)
	TOP=$(call module_of,$*) BUILD_DIR=$(@D) NETLIST=$@ SDC_FILE=$(SDC_$*) RTL_FILES="$(RTL_$*)" \
	RTL_INCLUDE="$(INCLUDE_$*)" RTL_DEFINES="$(DEFINES_$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	MACRO_LIBERTY_FILES="$(SRAM_LIBERTY_FILES) $(MACRO_LIBS_$*)" SYNTH_FIGURES="$(SYNTH_FIGURES)" \
	$(SYNTH) > $(@D)/synth.log 2>&1

$(BUILD_DIR)/%/synth/eqcheck.pass: $(BUILD_DIR)/%/synth/netlist.v $(TOOLS_DIR)/eqcheck.sh
	RTL_INCLUDE="$(INCLUDE_$*)" RTL_DEFINES="$(DEFINES_$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	MACRO_LIBERTY_FILES="$(SRAM_LIBERTY_FILES) $(MACRO_LIBS_$*)" STAGES=$(<D)/stages \
	$(EQCHECK) $(call module_of,$*) $< $(@D)/eqcheck $(RTL_$*) > $(@D)/eqcheck.log 2>&1
	touch $@

# tools that an ECO script calls: the patch's mapping onto the spare cells'
# masters, the list of points where two netlists differ, and a SAT solver
ECO_TOOLS_ENV = $(TOOL_ENV) PATCH_SYNTH=$(TOOLS_DIR)/patch_synth.sh \
  EQUIVALENCE_POINTS=$(TOOLS_DIR)/eqcheck_points.sh SAT=$(TOOLS_DIR)/sat.sh

# the router's own check of the wiring by metal alone (opens, dead ends,
# rings), which the metal-only stage runs after its last round
ECO_WIRING_CHECK := check_wiring -verbose
