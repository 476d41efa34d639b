BUILD_DIR ?= build
THREADS ?= 4
export BUILD_DIR

include tools/tools.mk
include tb/Makefile.inc

SLICE := traversal_slice
TOP := node_addresser
LEVELS := $(SLICE) $(TOP)

SLICE_RTL := rtl/traversal_slice.v $(sort $(wildcard rtl/slice_*.v)) rtl/cache_bank.v \
  rtl/sram_256x128.v rtl/sram_256x64.v rtl/sram_128x64.v rtl/clock_gate.v
TOP_RTL := rtl/node_addresser.v $(sort $(wildcard rtl/top_*.v)) \
  rtl/sram_128x64.v rtl/sram_64x256.v rtl/clock_gate.v

# content stamps
# A stamp is rewritten only when the hash of what it lists changes, so a
# fresh checkout with new file dates redoes no stage whose inputs are the
# same.
STAMPS := $(BUILD_DIR)/stamps
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
RTL_$(SLICE) := $(SLICE_RTL)
SDC_$(SLICE) := constraints/$(SLICE).sdc
INCLUDE_$(SLICE) := rtl

# the slice is a hardened partition: the top reads its ports from the RTL
RTL_$(TOP) := $(TOP_RTL) rtl/traversal_slice.v
SDC_$(TOP) := constraints/$(TOP).sdc
INCLUDE_$(TOP) := rtl
BLACKBOXES_$(TOP) := $(SLICE)

CONSTRAINTS := constraints/common.sdc
SYNTH_STAMP_$(SLICE) := $(SLICE_RTL) rtl/rays.vh $(CONSTRAINTS) $(SDC_$(SLICE)) $(wildcard tools/*)
SYNTH_STAMP_$(TOP) := $(RTL_$(TOP)) rtl/rays.vh $(CONSTRAINTS) $(SDC_$(TOP)) $(wildcard tools/*)

.SECONDEXPANSION:

$(STAMPS)/%.synth: $$(SYNTH_STAMP_$$*) FORCE
	$(stamp)

SYNTH_INPUTS_$(SLICE) := $(STAMPS)/$(SLICE).synth
SYNTH_INPUTS_$(TOP) := $(STAMPS)/$(TOP).synth

synth: $(LEVELS:%=$(BUILD_DIR)/%/synth/netlist.v)

# layout through placement
# Each stage reads the database of the one before it and saves its own.
FLOW_COMMON := flow/common.tcl $(CONSTRAINTS)
LAYOUT_INPUTS_$(SLICE) := $(BUILD_DIR)/$(SLICE)/synth/netlist.v $(wildcard flow/$(SLICE)/*.tcl) constraints/$(SLICE).sdc
LAYOUT_INPUTS_$(TOP) := $(BUILD_DIR)/$(TOP)/synth/netlist.v $(wildcard flow/$(TOP)/*.tcl) constraints/$(TOP).sdc \
  $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef $(BUILD_DIR)/$(SLICE)/views/$(SLICE)_slow.lib

# stage LEVEL NUMBER_NAME SCRIPT PREVIOUS
define layout_stage
$(STAMPS)/$(1)/$(2).layout: $(LAYOUT_INPUTS_$(1)) flow/$(3).tcl $(FLOW_COMMON) $(if $(4),$(STAMPS)/$(1)/$(4).layout) FORCE
	$$(stamp)

$(BUILD_DIR)/$(1)/layout/$(2).odb: $(STAMPS)/$(1)/$(2).layout | $(if $(4),$(BUILD_DIR)/$(1)/layout/$(4).odb)
	@mkdir -p $$(@D)
	DESIGN=$(1) $(PNR) flow/$(3).tcl > $$(@D)/$(2).log 2>&1 || (tail -20 $$(@D)/$(2).log; false)
endef

$(foreach level,$(LEVELS),\
  $(eval $(call layout_stage,$(level),1_floorplan,floorplan,))\
  $(eval $(call layout_stage,$(level),2_scan_swap,scan_swap,1_floorplan))\
  $(eval $(call layout_stage,$(level),3_global_place,global_place,2_scan_swap))\
  $(eval $(call layout_stage,$(level),4_scan_stitch,scan_stitch,3_global_place))\
  $(eval $(call layout_stage,$(level),5_detail_place,detail_place,4_scan_stitch)))

place-%: $(BUILD_DIR)/%/layout/5_detail_place.odb
	DESIGN=$* STAGE=4_scan_stitch $(PNR) flow/check.tcl > $(BUILD_DIR)/$*/layout/check.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$*/layout/check.log; false)

# partition views, one corner a session
VIEW_CORNERS := slow typical fast
VIEW_STAGE ?= 5_detail_place
$(BUILD_DIR)/$(SLICE)/views/$(SLICE)_slow.lib $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef: \
    $(BUILD_DIR)/$(SLICE)/layout/$(VIEW_STAGE).odb flow/views.tcl
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=$(SLICE) STAGE=$(VIEW_STAGE) CORNER=$$corner $(PNR) flow/views.tcl \
	    > $(BUILD_DIR)/$(SLICE)/views/$$corner.log 2>&1 || exit 1; \
	done

# pictures
picture-%: $(BUILD_DIR)/%/layout/5_detail_place.odb
	DESIGN=$* STAGE=5_detail_place IMAGE=$(BUILD_DIR)/$*/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1

FORCE:

.PHONY: synth FORCE

# four-state runs
# Every bench run in the four-state simulator, the reset run among them, in
# which no control output may be unknown once the reset has acted.
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
four-state: $(TB_FILES) $(TB_MODELS) $(wildcard rtl/*.v rtl/*.vh)
	@mkdir -p $(FOUR_STATE_DIR)
	@for run in $(TB_RUNS); do \
	  $(SIM) $(SIM_TOP) $(TB_TOP) +incdir+rtl $(TB_FILES) $(wildcard rtl/*.v) $(TB_MODELS) \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $(FOUR_STATE_DIR)/$$run.log 2>&1; \
	  tail -1 $(FOUR_STATE_DIR)/$$run.log | sed "s/^/$$run: /"; \
	done
	@for run in $(TB_RUNS); do tail -1 $(FOUR_STATE_DIR)/$$run.log | grep -qx "BENCH PASS" || exit 1; done

.PHONY: four-state
