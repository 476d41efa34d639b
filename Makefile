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
# Makes that run side by side may check one stamp at once, so each writes
# its own temporary file.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; cat $(filter-out FORCE,$^) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
SLICE_STAGE_SCRIPTS := flow/$(SLICE)/eco.tcl
LAYOUT_INPUTS_$(SLICE) := $(BUILD_DIR)/$(SLICE)/synth/netlist.v $(filter-out $(SLICE_STAGE_SCRIPTS),$(wildcard flow/$(SLICE)/*.tcl)) \
  constraints/$(SLICE).sdc
TOP_STAGE_SCRIPTS := flow/$(TOP)/clock.tcl flow/$(TOP)/clock_groups.tcl flow/$(TOP)/global_place.tcl flow/$(TOP)/eco.tcl
LAYOUT_INPUTS_$(TOP) := $(BUILD_DIR)/$(TOP)/synth/netlist.v $(filter-out $(TOP_STAGE_SCRIPTS),$(wildcard flow/$(TOP)/*.tcl)) \
  flow/$(TOP)/release-1.2.pins.def constraints/$(TOP).sdc \
  $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef $(BUILD_DIR)/$(SLICE)/views/$(SLICE)_slow.lib

STAGE_INPUTS_global_place := flow/spares.tcl
STAGE_INPUTS_eco := flow/rule_spacing.tcl flow/hold_trim.tcl
# the top's own steps, each read only from its stage on: the trunk, the AXI
# read registers beside their pins, and the group balance and hold buffer
# trim on the extracted wires
STAGE_INPUTS_$(TOP)_cts := flow/$(TOP)/clock.tcl flow/$(TOP)/clock_groups.tcl
STAGE_INPUTS_$(TOP)_global_place := flow/$(TOP)/global_place.tcl
STAGE_INPUTS_$(TOP)_eco := flow/$(TOP)/eco.tcl flow/$(TOP)/clock_groups.tcl
# the slice's hold buffer trim on the extracted wires
STAGE_INPUTS_$(SLICE)_eco := flow/$(SLICE)/eco.tcl

# stage LEVEL NUMBER_NAME SCRIPT PREVIOUS
define layout_stage
$(STAMPS)/$(1)/$(2).layout: $(LAYOUT_INPUTS_$(1)) flow/$(3).tcl $(STAGE_INPUTS_$(3)) $(STAGE_INPUTS_$(1)_$(3)) $(FLOW_COMMON) $(if $(4),$(STAMPS)/$(1)/$(4).layout) FORCE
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
VIEW_STAGE ?= final
$(BUILD_DIR)/$(SLICE)/views/$(SLICE)_slow.lib $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef: \
    $(BUILD_DIR)/$(SLICE)/layout/$(VIEW_STAGE).odb flow/views.tcl
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=$(SLICE) STAGE=$(VIEW_STAGE) CORNER=$$corner $(PNR) flow/views.tcl \
	    > $(BUILD_DIR)/$(SLICE)/views/$$corner.log 2>&1 || exit 1; \
	done

# Release 1.2's pins
# The top's floorplan places every signal pin from this file, and sign-off's
# frozen check compares the final layout's ports, pins, pin order and
# outline with it. The file holds the macros too, because the check reads
# no start without cells. It was written from the
# Release 1.2 top, rebuilt from its own commit:
# make release-pins PINS_SOURCE=<that build>/node_addresser/layout/final.def
PINS_SOURCE ?=
release-pins: scripts/pins_def.py
	@test -n "$(PINS_SOURCE)" || (echo "release-pins needs PINS_SOURCE"; false)
	python3 scripts/pins_def.py $(PINS_SOURCE) flow/$(TOP)/release-1.2.pins.def \
	  --title "Release 1.2 (4de5adb): the top's outline, rows, macros and pins, which Release 1.1 placed and its metal-only ECO kept"

.PHONY: release-pins

# pictures
picture-%: $(BUILD_DIR)/%/layout/5_detail_place.odb
	DESIGN=$* STAGE=5_detail_place IMAGE=$(BUILD_DIR)/$*/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1

# the small placed pictures in runs/: cells vanish at a coarse resolution, so
# the level is drawn at 0.2 um a pixel and scaled down (ImageMagick)
PLACED_PICTURE_WIDTH_$(SLICE) := 400
PLACED_PICTURE_WIDTH_$(TOP) := 526
placed-picture-%: $(BUILD_DIR)/%/layout/5_detail_place.odb flow/picture.tcl
	DESIGN=$* STAGE=5_detail_place RESOLUTION=0.2 IMAGE=$(BUILD_DIR)/$*/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1
	convert $(BUILD_DIR)/$*/placed_full.png -resize $(PLACED_PICTURE_WIDTH_$*)x $(BUILD_DIR)/$*/placed_small.png

# the small pictures of the routed levels in runs/, without the supply meshes
PICTURE_RESOLUTION_$(SLICE) := 0.45
PICTURE_RESOLUTION_$(TOP) := 0.74
routed-picture-%: $(BUILD_DIR)/%/layout/final.odb flow/picture.tcl
	DESIGN=$* STAGE=final RESOLUTION=$(PICTURE_RESOLUTION_$*) IMAGE=$(BUILD_DIR)/$*/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1

FORCE:

.PHONY: synth FORCE

# top under check
# The own checks of the final layouts read the top from the folder that
# TOP_LEVEL names: the released top by default, or a metal-only ECO of it
# such as node_addresser_eco2, whose module is still node_addresser. The
# outputs of an ECO go to folders with its suffix (flat_timing_eco2) beside
# those of the released top. Its bench runs take the patched RTL and
# testbench that make eco-src ECO=eco2 writes into the ECO's folder, and
# still run from the project's root, where the patched testbench looks for
# its cases.
TOP_LEVEL ?= $(TOP)
ifeq ($(filter $(TOP) $(TOP)_%,$(TOP_LEVEL)),)
$(error TOP_LEVEL=$(TOP_LEVEL) is not a folder of the top $(TOP))
endif
TOP_SUFFIX := $(TOP_LEVEL:$(TOP)%=%)
CHECK_LEVELS := $(SLICE) $(TOP_LEVEL)
CHECK_SOURCES := $(if $(TOP_SUFFIX),$(BUILD_DIR)/$(TOP_LEVEL)/src/)
CHECK_SOURCES_READY := $(if $(TOP_SUFFIX),$(CHECK_SOURCES)applied)

# four-state runs
# Every bench run in the four-state simulator, the reset run among them, in
# which no control output may be unknown once the reset has acted.
FOUR_STATE_DIR = $(BUILD_DIR)/four_state$(TOP_SUFFIX)
four-state: $(TB_FILES) $(TB_MODELS) $(wildcard rtl/*.v rtl/*.vh) $(CHECK_SOURCES_READY)
	@mkdir -p $(FOUR_STATE_DIR)
	@for run in $(TB_RUNS); do \
	  $(SIM) $(SIM_TOP) $(TB_TOP) +incdir+$(CHECK_SOURCES)rtl $(addprefix $(CHECK_SOURCES),$(TB_FILES)) \
	    $(wildcard $(CHECK_SOURCES)rtl/*.v) $(addprefix $(CHECK_SOURCES),$(TB_MODELS)) \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $(FOUR_STATE_DIR)/$$run.log 2>&1; \
	  tail -1 $(FOUR_STATE_DIR)/$$run.log | sed "s/^/$$run: /"; \
	done
	@for run in $(TB_RUNS); do tail -1 $(FOUR_STATE_DIR)/$$run.log | grep -qx "BENCH PASS" || exit 1; done

# The same runs on the final netlists of the slice and the top in place of
# the RTL, with the kit's cell models and the SRAM models. The scan ports
# stay as the testbench holds them, scan_en, test_mode and scan_in at 0.
FOUR_STATE_NETLIST_DIR = $(BUILD_DIR)/four_state_netlist$(TOP_SUFFIX)
FOUR_STATE_NETLIST = SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" TB_TOP=$(TB_TOP) TB_FILES="$(TB_FILES)" \
  TB_RUNS="$(TB_RUNS)" TB_CASE_NAMES="$(TB_CASE_NAMES)" TB_PERIOD_NS=$(TB_PERIOD_NS) \
  BUILD_DIR=$(BUILD_DIR) TOP_LEVEL=$(TOP_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) \
  python3 scripts/four_state_netlist.py --bench $(or $(CHECK_SOURCES),.)

four-state-netlist: scripts/four_state_netlist.py scripts/scan_flush.py $(CHECK_SOURCES_READY)
	@mkdir -p $(FOUR_STATE_NETLIST_DIR)
	@$(FOUR_STATE_NETLIST) > $(FOUR_STATE_NETLIST_DIR)/four_state_netlist.log 2>&1; status=$$?; \
	cat $(FOUR_STATE_NETLIST_DIR)/four_state_netlist.log; exit $$status

# The registers run must fail on a copy of the top's netlist in which one
# gate of the register read path has another function.
four-state-netlist-faults: scripts/four_state_netlist.py scripts/scan_flush.py $(CHECK_SOURCES_READY)
	@mkdir -p $(FOUR_STATE_NETLIST_DIR)
	@if $(FOUR_STATE_NETLIST) --fault register_gate > $(FOUR_STATE_NETLIST_DIR)/register_gate.log 2>&1; then \
	  echo "register_gate: passed on a broken netlist"; exit 1; fi
	@grep -q '^registers: FAIL (.*BENCH FAIL' $(FOUR_STATE_NETLIST_DIR)/register_gate.log \
	  || (tail -5 $(FOUR_STATE_NETLIST_DIR)/register_gate.log; exit 1)
	@grep -m1 '^fault register_gate:' $(FOUR_STATE_NETLIST_DIR)/register_gate.log
	@echo "register_gate: fails as it should ($$(grep -m1 '^registers: FAIL' $(FOUR_STATE_NETLIST_DIR)/register_gate.log))"

.PHONY: four-state four-state-netlist four-state-netlist-faults

# checks of the placed design and CI
# ci-flow builds the slice through detailed placement, checks its constraints,
# macros and supplies on the stitched database, holds both placed stages to
# the specification's targets and proves the stitched netlist equal to the RTL.
ci-flow: place-$(SLICE) targets-$(SLICE) equivalence-placed-$(SLICE)

TARGET_STAGES := 4_scan_stitch 5_detail_place
targets-%: $(BUILD_DIR)/%/layout/5_detail_place.odb flow/targets.tcl
	@status=0; \
	for stage in $(TARGET_STAGES); do \
	  log=$(BUILD_DIR)/$*/layout/$$stage.targets.log; \
	  if ! DESIGN=$* STAGE=$$stage $(PNR) flow/targets.tcl > $$log 2>&1; then \
	    status=1; \
	    grep -q '^utilization' $$log || tail -20 $$log; \
	  fi; \
	  sed -n '/^utilization/,$$p' $$log; \
	done; \
	exit $$status

define netlist_rule
$(BUILD_DIR)/$(1)/layout/%.v: $(BUILD_DIR)/$(1)/layout/%.odb flow/netlist.tcl
	DESIGN=$(1) STAGE=$$* $$(PNR) flow/netlist.tcl > $$(@D)/$$*.netlist.log 2>&1 || (tail -20 $$(@D)/$$*.netlist.log; false)
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))
.PRECIOUS: $(LEVELS:%=$(BUILD_DIR)/%/layout/%.v)

# placed equivalence LEVEL NETLIST FOLDER
# Registers are paired by name with those of the RTL. The scan enable is held
# low and the chain outputs leave both sides, so the proof covers the function
# that the scan swap, stitching and repair kept. The budget ends an undecided
# proof as a failure, at about forty times the time of a pass.
EQUIVALENCE_BUDGET_S := 300
placed_equivalence = RTL_INCLUDE="$(INCLUDE_$(1))" RTL_DEFINES="$(DEFINES_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
  MACRO_LIBERTY_FILES="$(SRAM_LIBERTY_FILES) $(MACRO_LIBS_$(1))" STAGES=$(BUILD_DIR)/$(1)/synth/stages \
  CONSTANTS="scan_en=0" REMOVE_PORTS="scan_out" BUDGET_WALL_S=$(EQUIVALENCE_BUDGET_S) \
  $(EQCHECK) $(1) $(2) $(3) $(RTL_$(1)) > $(3).log 2>&1

equivalence-placed-%: $(BUILD_DIR)/%/layout/4_scan_stitch.v
	@start=$$(date +%s); \
	$(call placed_equivalence,$*,$<,$(BUILD_DIR)/$*/layout/equivalence); \
	status=$$?; \
	tail -5 $(BUILD_DIR)/$*/layout/equivalence.log; \
	echo "equivalence of $* after 4_scan_stitch: exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The proof must fail on a copy of the stitched slice in which one gate before
# a flop's data pin has another function, and must name that gate.
EQUIVALENCE_FAULT_DIR = $(BUILD_DIR)/faults/gate_changed
check-equivalence-faults: tests/cases/faults/database/gate_changed.tcl tools/eqcheck.sh \
    $(BUILD_DIR)/$(SLICE)/layout/4_scan_stitch.odb
	@rm -rf $(EQUIVALENCE_FAULT_DIR)
	@mkdir -p $(EQUIVALENCE_FAULT_DIR)/$(SLICE)/layout
	@SOURCE=$(BUILD_DIR)/$(SLICE)/layout/4_scan_stitch.odb TARGET=$(EQUIVALENCE_FAULT_DIR)/$(SLICE)/layout/4_scan_stitch.odb \
	  $(PNR) $< > $(EQUIVALENCE_FAULT_DIR)/input.log 2>&1 || (tail -5 $(EQUIVALENCE_FAULT_DIR)/input.log; false)
	@DESIGN=$(SLICE) STAGE=4_scan_stitch BUILD_DIR=$(EQUIVALENCE_FAULT_DIR) $(PNR) flow/netlist.tcl \
	  > $(EQUIVALENCE_FAULT_DIR)/netlist.log 2>&1 || (tail -5 $(EQUIVALENCE_FAULT_DIR)/netlist.log; false)
	@gate=$$(sed -n 's/^changed: \([^ ]*\) .*/\1/p' $(EQUIVALENCE_FAULT_DIR)/input.log); \
	start=$$(date +%s); \
	if $(call placed_equivalence,$(SLICE),$(EQUIVALENCE_FAULT_DIR)/$(SLICE)/layout/4_scan_stitch.v,$(EQUIVALENCE_FAULT_DIR)/equivalence); then \
	  echo "gate_changed: the proof passed with $$gate changed"; exit 1; \
	fi; \
	grep -qF -- "$$gate " $(EQUIVALENCE_FAULT_DIR)/equivalence.log || (tail -5 $(EQUIVALENCE_FAULT_DIR)/equivalence.log; exit 1); \
	echo "gate_changed: fails as it should in $$(( $$(date +%s) - start )) s ($$(grep -m1 -F -- "$$gate " $(EQUIVALENCE_FAULT_DIR)/equivalence.log | cut -c1-160))"

# sign-off's early checks of the stitched databases, both levels side by side
early: $(LEVELS:%=$(BUILD_DIR)/%/layout/4_scan_stitch.odb)
	@mkdir -p $(BUILD_DIR)/early
	@start=$$(date +%s); \
	for level in $(LEVELS); do \
	  { signoff run signoff/$$level.toml -j $(THREADS) --early $(BUILD_DIR)/$$level/layout/4_scan_stitch.def \
	      > $(BUILD_DIR)/early/$$level.log 2>&1; echo $$? > $(BUILD_DIR)/early/$$level.status; } & \
	done; \
	wait; \
	status=0; \
	for level in $(LEVELS); do \
	  cat $(BUILD_DIR)/early/$$level.log; \
	  test "$$(cat $(BUILD_DIR)/early/$$level.status)" = 0 || status=1; \
	done; \
	echo "early checks of both levels: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# faults
# Each row of the list names a broken input on which the check must fail
# with the line given.
define run_faults
	@passed=0; failed=0; \
	while read -r name level stage input expected; do \
	  case $$name in ''|'#'*) continue;; esac; \
	  if PNR="$(PNR)" tests/run_faults.sh $$name $(1) $$level $$stage $$input "$$expected" < /dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $<; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

check-targets-faults: tests/cases/faults/targets.txt flow/targets.tcl \
    $(BUILD_DIR)/$(SLICE)/layout/5_detail_place.odb $(BUILD_DIR)/$(TOP)/layout/4_scan_stitch.odb
	$(call run_faults,targets)

check-flow-faults: tests/cases/faults/check.txt flow/check.tcl $(BUILD_DIR)/$(SLICE)/layout/4_scan_stitch.odb
	$(call run_faults,check)

.PHONY: ci-flow early check-targets-faults check-flow-faults check-equivalence-faults

# layout from the clock tree to the final database
# The router and placer run on ROUTE_THREADS from here on, whatever the
# caller's THREADS, so that a run repeats exactly at a given count. The stage
# rules take the value when they are defined.
ROUTE_THREADS ?= 8
CALLER_THREADS := $(THREADS)
override THREADS := $(ROUTE_THREADS)
$(foreach level,$(LEVELS),\
  $(eval $(call layout_stage,$(level),6_cts,cts,5_detail_place))\
  $(eval $(call layout_stage,$(level),7_global_route,global_route,6_cts))\
  $(eval $(call layout_stage,$(level),8_detail_route,detail_route,7_global_route))\
  $(eval $(call layout_stage,$(level),9_eco,eco,8_detail_route))\
  $(eval $(call layout_stage,$(level),final,finish,9_eco)))
override THREADS := $(CALLER_THREADS)

route-%: $(BUILD_DIR)/%/layout/final.odb ;

# GDS merge
# KLayout streams the final DEF with the platform's technology and fills
# each cell from the first GDS file that holds it. The SRAMs have no layout
# and stay empty.
GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
GDS_CELLS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
GDS_LEFS_$(SLICE) := $(GDS_LEFS)
GDS_CELLS_$(SLICE) := $(GDS_CELLS)
GDS_LEFS_$(TOP) := $(GDS_LEFS) $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef
GDS_CELLS_$(TOP) := $(GDS_CELLS) $(BUILD_DIR)/$(SLICE)/layout/final.gds

$(BUILD_DIR)/%/layout/final.gds: $(BUILD_DIR)/%/layout/final.odb flow/gds.py $$(GDS_CELLS_$$*)
	klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(@D)/final.def \
	  -rd lefs="$(GDS_LEFS_$*)" -rd cells="$(GDS_CELLS_$*)" -rd allow_empty='fakeram.*' \
	  -rd out=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; false)

gds-%: $(BUILD_DIR)/%/layout/final.gds ;
.PRECIOUS: $(BUILD_DIR)/%/layout/final.gds

# The top is synthesized with the routed slice's slow view.
MACRO_LIBS_$(TOP) := $(BUILD_DIR)/$(SLICE)/views/$(SLICE)_slow.lib
SYNTH_STAMP_$(TOP) += $(MACRO_LIBS_$(TOP))

# Murphi models of the miss protocol and the bank pipeline, outside CI
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model BUILD=$(abspath $(BUILD_DIR))/model

.PHONY: model

# clock gate test
# The gate must follow its enable in capture and be open in shift; the same
# test must fail on a wrapper that holds the gate open in capture.
CLOCK_GATE_DIR = $(BUILD_DIR)/clock_gate
define clock_gate_run
	@rm -rf $(CLOCK_GATE_DIR)/$(1)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_gate_tb \
	  tests/clock_gate_tb.sv $(2) tb/models/ICGx1_ASAP7_75t_R.v --Mdir $(CLOCK_GATE_DIR)/$(1) -o sim \
	  > $(CLOCK_GATE_DIR)/$(1).log 2>&1
	@$(CLOCK_GATE_DIR)/$(1)/sim | grep -v '^- ' > $(CLOCK_GATE_DIR)/$(1).out
endef

test-clock-gate: tests/clock_gate_tb.sv rtl/clock_gate.v tests/cases/faults/clock_gate_open.v
	@mkdir -p $(CLOCK_GATE_DIR)
	$(call clock_gate_run,design,rtl/clock_gate.v)
	$(call clock_gate_run,fault,tests/cases/faults/clock_gate_open.v)
	@cat $(CLOCK_GATE_DIR)/design.out
	@grep -qx 'CLOCK GATE PASS' $(CLOCK_GATE_DIR)/design.out
	@grep -q '^FAIL capture, enable low' $(CLOCK_GATE_DIR)/fault.out
	@echo "the open gate fails as it should"

# continuous integration
# The top is placed on views of the placed slice, so CI needs no routing.
# The sign-off command's function checks run on both levels side by side,
# seven cores each.
CI_CHECKS := lock,design,bench,coverage,mutants
ci:
	$(MAKE) -j 2 $(LEVELS:%=ci-function-%)
	$(MAKE) four-state test-clock-gate leaf-tag start-gate own-tests own-tests-faults
	$(MAKE) ci-flow
	$(MAKE) early check-flow-faults check-targets-faults check-equivalence-faults VIEW_STAGE=5_detail_place
	@echo "ci: 5 passed, 0 failed"

ci-function-%:
	@mkdir -p $(BUILD_DIR)/ci
	@start=$$(date +%s); \
	signoff run signoff/$*.toml -j 7 --only $(CI_CHECKS) > $(BUILD_DIR)/ci/$*.log 2>&1; status=$$?; \
	cat $(BUILD_DIR)/ci/$*.log; \
	echo "function checks of $*: $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: test-clock-gate ci

# leaf tag proof
# The leaf flag of a slot is proved for every cycle by induction, with the
# clock gates taken as enables. The copy with the queue's slot input on the
# wrong slot must fail, or the proof shows nothing.
LEAF_TAG_DIR = $(abspath $(BUILD_DIR))/leaf_tag
leaf-tag:
	@rm -rf $(LEAF_TAG_DIR) && mkdir -p $(LEAF_TAG_DIR)
	@cd tests/leaf_tag && sby -f -d $(LEAF_TAG_DIR)/induction leaf_tag.sby induction \
	  > $(LEAF_TAG_DIR)/induction.log 2>&1; \
	grep -q 'successful proof by k-induction' $(LEAF_TAG_DIR)/induction.log \
	  || { tail -5 $(LEAF_TAG_DIR)/induction.log; echo "leaf tag: proof not shown"; exit 1; }
	@cd tests/leaf_tag && sby -f -d $(LEAF_TAG_DIR)/wrong_slot leaf_tag.sby wrong_slot \
	  > $(LEAF_TAG_DIR)/wrong_slot.log 2>&1; \
	grep -q 'failed assertion' $(LEAF_TAG_DIR)/wrong_slot.log \
	  || { tail -5 $(LEAF_TAG_DIR)/wrong_slot.log; echo "leaf tag: the wrong-slot copy did not fail"; exit 1; }
	@echo "leaf tag: proved by induction; the wrong-slot copy fails as it should"

.PHONY: leaf-tag

# slice start gate proof
# A slice grants no start credit after reset until link_up has been high in a
# cycle with inv_busy low. The top holds ray starts until every sweep has
# ended, so this can only be seen at the slice's own ports. The copy with the
# gate open from reset must fail, or the proof shows nothing.
START_GATE_DIR = $(abspath $(BUILD_DIR))/start_gate
start-gate:
	@rm -rf $(START_GATE_DIR) && mkdir -p $(START_GATE_DIR)
	@cd tests/start_gate && timeout 600 sby -f -d $(START_GATE_DIR)/proof start_gate.sby proof \
	  > $(START_GATE_DIR)/proof.log 2>&1; \
	grep -q 'engine_0 (abc pdr) returned PASS' $(START_GATE_DIR)/proof.log \
	  || { tail -5 $(START_GATE_DIR)/proof.log; echo "start gate: proof not shown"; exit 1; }
	@cd tests/start_gate && timeout 600 sby -f -d $(START_GATE_DIR)/open_proof start_gate.sby open_proof \
	  > $(START_GATE_DIR)/open_proof.log 2>&1; \
	grep -q 'failed assertion' $(START_GATE_DIR)/open_proof.log \
	  || { tail -5 $(START_GATE_DIR)/open_proof.log; echo "start gate: the open-gate copy did not fail"; exit 1; }
	@echo "start gate: proved by PDR; the open-gate copy fails as it should"

.PHONY: start-gate

# own sign-off checks
# Scan shift, flat timing, SLVT share and flat static IR, each on whatever
# final databases, netlists and sign-off outputs the build holds. None of
# them rebuilds a layout, so each fails when an input is missing.
SCAN_FLUSH_DIR = $(BUILD_DIR)/scan_flush$(TOP_SUFFIX)
SCAN_FLUSH = SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" BUILD_DIR=$(BUILD_DIR) TOP_LEVEL=$(TOP_LEVEL) \
  PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_flush.py

scan-flush: scripts/scan_flush.py tests/scan_flush_tb.sv
	@mkdir -p $(SCAN_FLUSH_DIR)
	@$(SCAN_FLUSH) > $(SCAN_FLUSH_DIR)/scan_flush.log 2>&1; status=$$?; \
	cat $(SCAN_FLUSH_DIR)/scan_flush.log; exit $$status

# Each broken copy of the slice netlist must fail on chain 3, where it was
# broken.
define scan_flush_fault
	@mkdir -p $(SCAN_FLUSH_DIR)
	@if $(SCAN_FLUSH) --fault $(1) > $(SCAN_FLUSH_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed on a broken netlist"; exit 1; fi
	@grep -q '$(2)' $(SCAN_FLUSH_DIR)/$(1).log || (tail -5 $(SCAN_FLUSH_DIR)/$(1).log; exit 1)
	@echo "$(1): fails as it should ($$(grep -m1 '$(2)' $(SCAN_FLUSH_DIR)/$(1).log))"
endef

scan-flush-faults: scripts/scan_flush.py tests/scan_flush_tb.sv
	$(call scan_flush_fault,cut_link,chain 3: not traced)
	$(call scan_flush_fault,scan_enable_low,chain 3: cycle)

# scan loads, each with one capture pulse and unloaded by the next load,
# each flop against the netlist's function as the Liberty gives it, until
# every clock gate has been captured open
SCAN_CAPTURE_DIR = $(BUILD_DIR)/scan_capture$(TOP_SUFFIX)
SCAN_CAPTURE = SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" BUILD_DIR=$(BUILD_DIR) TOP_LEVEL=$(TOP_LEVEL) \
  PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_capture.py

scan-capture: scripts/scan_capture.py scripts/scan_flush.py tests/scan_capture_tb.sv
	@mkdir -p $(SCAN_CAPTURE_DIR)
	@$(SCAN_CAPTURE) > $(SCAN_CAPTURE_DIR)/scan_capture.log 2>&1; status=$$?; \
	cat $(SCAN_CAPTURE_DIR)/scan_capture.log; exit $$status

# The prediction comes from the unbroken netlist, so a broken copy must fail
# with a mismatch on the flop that its fault line names.
define scan_capture_fault
	@mkdir -p $(SCAN_CAPTURE_DIR)
	@rm -f $(SCAN_CAPTURE_DIR)/$(1)/mismatches.txt
	@if $(SCAN_CAPTURE) --fault $(1) > $(SCAN_CAPTURE_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed on a broken netlist"; exit 1; fi
	@log=$(SCAN_CAPTURE_DIR)/$(1).log; \
	flop=$$(sed -n 's/^fault $(1): .*flop \([^ ,]*\).*/\1/p' $$log); \
	if [ -z "$$flop" ] || ! cut -d' ' -f1 $(SCAN_CAPTURE_DIR)/$(1)/mismatches.txt | grep -qxF "$$flop:"; then \
	  tail -5 $$log; echo "$(1): no mismatch names the broken flop"; exit 1; fi; \
	grep -m1 "^fault $(1):" $$log; \
	echo "$(1): fails as it should ($$(grep -m1 "mismatches [0-9]" $$log), $$(grep -m1 -F "$$flop: " $(SCAN_CAPTURE_DIR)/$(1)/mismatches.txt))"
endef

# A clock gate whose enable is tied low in the copy that is analysed must be
# named as never captured open.
define scan_capture_gate_fault
	@mkdir -p $(SCAN_CAPTURE_DIR)
	@if $(SCAN_CAPTURE) --fault $(1) > $(SCAN_CAPTURE_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed on a broken netlist"; exit 1; fi
	@log=$(SCAN_CAPTURE_DIR)/$(1).log; \
	gate=$$(sed -n 's/^fault $(1): clock gate \([^ ]*\) .*/\1/p' $$log); \
	if [ -z "$$gate" ] || ! grep -qF "clock gate $$gate never captured open, FAIL" $$log; then \
	  tail -5 $$log; echo "$(1): no line names the broken gate as never open"; exit 1; fi; \
	grep -m1 "^fault $(1):" $$log; \
	echo "$(1): fails as it should ($$(grep -m1 -F "clock gate $$gate never captured open" $$log))"
endef

scan-capture-faults: scripts/scan_capture.py scripts/scan_flush.py tests/scan_capture_tb.sv
	$(call scan_capture_fault,gate_function)
	$(call scan_capture_fault,scan_enable_high)
	$(call scan_capture_fault,clock_gate_open)
	$(call scan_capture_gate_fault,clock_gate_closed)

# flat timing, one mode and corner a session
FLAT_MODES := func capture shift
FLAT_CORNERS := SS FF
FLAT_TIMING_DIR = $(BUILD_DIR)/flat_timing$(TOP_SUFFIX)

flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/*.txt
	@for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level TOP_LEVEL=$(TOP_LEVEL) $(PNR) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$$level.log 2>&1 \
	    || { tail -20 $(FLAT_TIMING_DIR)/$$level.log; exit 1; }; \
	  grep ' parasitics: ' $(FLAT_TIMING_DIR)/$$level.log; \
	done
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    start=$$(date +%s); \
	    CORNER=$$corner MODE=$$mode TOP_LEVEL=$(TOP_LEVEL) $(PNR) scripts/flat_timing.tcl \
	      > $(FLAT_TIMING_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    test -s $(FLAT_TIMING_DIR)/$${mode}_$$corner.txt \
	      || { echo "$$mode $$corner did not finish"; tail -5 $(FLAT_TIMING_DIR)/$${mode}_$$corner.log; status=1; }; \
	    echo "$$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	{ echo "times in ps; skew is the spread of the late clock arrivals over the sinks"; \
	  echo "| mode    | corner | setup WNS | setup TNS | hold WNS | hold TNS | insertion max | insertion min |   skew | top ports | slice ports |  sinks | parasitics | result"; \
	  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    cat $(FLAT_TIMING_DIR)/$${mode}_$$corner.txt 2>/dev/null; done; done; } > $(FLAT_TIMING_DIR)/summary.txt; \
	cat $(FLAT_TIMING_DIR)/summary.txt; \
	exit $$status

# The port-register bar must fail a top port register 51 ps from its mean
# and pass one at 49 ps, at 1.000 ns: copies of the check with the measured
# spread replaced, in func mode at SS on the layouts that the build holds,
# with the netlists and parasitics that make flat-timing took.
FLAT_TIMING_FAULT_DIR = $(BUILD_DIR)/faults/flat_timing$(TOP_SUFFIX)
define flat_timing_fault
	@rm -rf $(FLAT_TIMING_FAULT_DIR)/$(1)
	@mkdir -p $(FLAT_TIMING_FAULT_DIR)/$(1)
	@cp $(FLAT_TIMING_DIR)/*.SS.source $(FLAT_TIMING_DIR)/*.v $(FLAT_TIMING_FAULT_DIR)/$(1)/ \
	  || { echo "$(1): run make flat-timing first"; exit 1; }
	@sed -e 's|^set root .*|set root $(abspath .)|' \
	  -e 's|^set results .*|set results $(abspath $(FLAT_TIMING_FAULT_DIR))/$(1)|' \
	  -e '/^set top_ports \[dict get/a set top_ports $(2)' scripts/flat_timing.tcl > $(FLAT_TIMING_FAULT_DIR)/$(1).tcl
	@grep -qx 'set top_ports $(2)' $(FLAT_TIMING_FAULT_DIR)/$(1).tcl \
	  || { echo "$(1): the copy does not set the spread"; exit 1; }
	@CORNER=SS MODE=func TOP_LEVEL=$(TOP_LEVEL) $(PNR) $(FLAT_TIMING_FAULT_DIR)/$(1).tcl \
	  > $(FLAT_TIMING_FAULT_DIR)/$(1).log 2>&1; true
	@test -s $(FLAT_TIMING_FAULT_DIR)/$(1)/func_SS.txt \
	  || { tail -5 $(FLAT_TIMING_FAULT_DIR)/$(1).log; echo "$(1): the check did not finish"; exit 1; }
	@grep -m 1 'port-register bar' $(FLAT_TIMING_FAULT_DIR)/$(1).log
endef

flat-timing-faults: scripts/flat_timing.tcl
	$(call flat_timing_fault,port_51,51.0)
	@grep -q 'FAIL.*port registers' $(FLAT_TIMING_FAULT_DIR)/port_51/func_SS.txt \
	  || { cat $(FLAT_TIMING_FAULT_DIR)/port_51/func_SS.txt; echo "port_51: passed a port register at 51 ps"; exit 1; }
	@echo "port_51: fails as it should: $$(cat $(FLAT_TIMING_FAULT_DIR)/port_51/func_SS.txt)"
	$(call flat_timing_fault,port_49,49.0)
	@! grep -q 'port registers' $(FLAT_TIMING_FAULT_DIR)/port_49/func_SS.txt \
	  || { cat $(FLAT_TIMING_FAULT_DIR)/port_49/func_SS.txt; echo "port_49: failed a port register at 49 ps"; exit 1; }
	@echo "port_49: passes the port-register bar: $$(cat $(FLAT_TIMING_FAULT_DIR)/port_49/func_SS.txt)"

# what each side of a partition crossing takes on the placed layouts, the
# basis of the slice's port budgets
PARTITION_BUDGETS_DIR = $(BUILD_DIR)/partition_budgets
partition-budgets: scripts/partition_budgets.tcl
	@mkdir -p $(PARTITION_BUDGETS_DIR)
	@for level in $(LEVELS); do \
	  BUDGETS_FILE=$(PARTITION_BUDGETS_DIR)/$$level.tsv DESIGN=$$level $(PNR) scripts/partition_budgets.tcl \
	    > $(PARTITION_BUDGETS_DIR)/$$level.log 2>&1 || { tail -5 $(PARTITION_BUDGETS_DIR)/$$level.log; exit 1; }; \
	  column -t -s "$$(printf '\t')" $(PARTITION_BUDGETS_DIR)/$$level.tsv; \
	done

.PHONY: partition-budgets

# SLVT share, the slice first because the top counts its copies
VT_SHARE_DIR = $(BUILD_DIR)/vt_share$(TOP_SUFFIX)
vt-share: scripts/vt_share.tcl
	@mkdir -p $(VT_SHARE_DIR)
	@rm -f $(VT_SHARE_DIR)/*.txt
	@for level in $(CHECK_LEVELS); do \
	  DESIGN=$$level TOP_LEVEL=$(TOP_LEVEL) $(PNR) scripts/vt_share.tcl > $(VT_SHARE_DIR)/$$level.log 2>&1; status=$$?; \
	  grep -E 'cells|PASS|FAIL|rror' $(VT_SHARE_DIR)/$$level.log; \
	  test $$status -eq 0 || exit 1; \
	done

# flat static IR through the slices, with sign-off's per-instance power and
# fixed SRAM estimates, under the sign-off workload and under the fill mix
FLAT_IR_MIX := fill_virus
FLAT_IR = PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) TOP_LEVEL=$(TOP_LEVEL) python3 scripts/flat_ir.py
flat-ir: scripts/flat_ir.py scripts/flat_ir.tcl signoff/$(TOP_LEVEL).toml signoff/$(TOP).common.toml
	@BUILD_DIR=$(BUILD_DIR) $(FLAT_IR) --mix $(FLAT_IR_MIX)

# The power virus is the worse of the virus and the fill mix at each cell,
# so the sign-off command also judges each level's power and drop under the
# fill mix, the slice first, each beside the level's own sign-off run. The
# slice's run is made in every build, an ECO's too, because the flat drop
# reads its table.
FILL_MIX_LEVELS = $(CHECK_LEVELS)
flat-ir-power:
	@for level in $(FILL_MIX_LEVELS); do \
	  start=$$(date +%s); \
	  signoff run signoff/$$level.toml --only power,ir -D workload=$(FLAT_IR_MIX) -j $(THREADS) \
	    --out $(BUILD_DIR)/signoff/$${level}_$(FLAT_IR_MIX) || exit 1; \
	  echo "power and drop of $$level under $(FLAT_IR_MIX): $$(( $$(date +%s) - start )) s"; \
	done

# The comparison must fail when the top's fill-mix table is scaled by 1.1,
# so that it no longer adds up to its run's figures, and when it is missing.
# Each copy of the build links to the real layouts and tables.
FLAT_IR_FAULT_DIR = $(BUILD_DIR)/faults/flat_ir$(TOP_SUFFIX)
FLAT_IR_FILL_TABLE = signoff/$(TOP_LEVEL)_$(FLAT_IR_MIX)/power/instances.tsv
define flat_ir_fault
	@rm -rf $(FLAT_IR_FAULT_DIR)/$(1)
	@mkdir -p $(FLAT_IR_FAULT_DIR)/$(1)/signoff/$(TOP_LEVEL)_$(FLAT_IR_MIX)/power
	@for level in $(CHECK_LEVELS); do \
	  mkdir -p $(FLAT_IR_FAULT_DIR)/$(1)/$$level; \
	  ln -s $(abspath $(BUILD_DIR))/$$level/layout $(FLAT_IR_FAULT_DIR)/$(1)/$$level/layout; \
	  ln -s $(abspath $(BUILD_DIR))/signoff/$$level $(FLAT_IR_FAULT_DIR)/$(1)/signoff/$$level; \
	done
	@ln -s $(abspath $(BUILD_DIR))/signoff/$(SLICE)_$(FLAT_IR_MIX) $(FLAT_IR_FAULT_DIR)/$(1)/signoff/
	@ln -s $(abspath $(BUILD_DIR))/signoff/$(TOP_LEVEL)_$(FLAT_IR_MIX)/report.json $(FLAT_IR_FAULT_DIR)/$(1)/signoff/$(TOP_LEVEL)_$(FLAT_IR_MIX)/
	$(2)
	@if BUILD_DIR=$(FLAT_IR_FAULT_DIR)/$(1) $(FLAT_IR) --mix $(FLAT_IR_MIX) > $(FLAT_IR_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed on a bad table"; exit 1; fi
	@grep -q '$(3)' $(FLAT_IR_FAULT_DIR)/$(1).log || (tail -5 $(FLAT_IR_FAULT_DIR)/$(1).log; exit 1)
	@echo "$(1): fails as it should ($$(grep -m1 '$(3)' $(FLAT_IR_FAULT_DIR)/$(1).log | cut -c1-200))"
endef

flat-ir-faults: scripts/flat_ir.py
	$(call flat_ir_fault,table_scaled,@awk 'BEGIN { FS = OFS = "\t" } NR > 1 { $$6 = 1.1 * $$6 } { print }' \
	  $(BUILD_DIR)/$(FLAT_IR_FILL_TABLE) > $(FLAT_IR_FAULT_DIR)/table_scaled/$(FLAT_IR_FILL_TABLE),adds up to)
	$(call flat_ir_fault,table_missing,,cannot read)

.PHONY: scan-flush scan-flush-faults scan-capture scan-capture-faults flat-timing flat-timing-faults vt-share flat-ir
.PHONY: flat-ir-power flat-ir-faults

# timing profile
# The ten worst path classes of each level alone and of the flat design, and
# every failing endpoint by class, in func and capture modes at SS at the
# committed core period, with hold at FF. TIMING_PROFILE_COMPARE adds other
# periods at SS, each with the port budgets at their shares of it. Three
# sessions run side by side, each on one thread.
TIMING_PROFILE_DIR = $(BUILD_DIR)/timing_profile
TIMING_PROFILE_VIEWS := flat top slice
TIMING_PROFILE_MODES := func capture
TIMING_PROFILE_RUN ?= timing-profile
TIMING_PROFILE_PERIOD := $(shell sed -n 's/^set core_period \([0-9][0-9]*\)$$/\1/p' constraints/common.sdc)
TIMING_PROFILE_COMPARE ?=

timing-profile: THREADS = 1
timing-profile: scripts/timing_profile.tcl scripts/timing_profile.py constraints/common.sdc
	@test -n "$(TIMING_PROFILE_PERIOD)" || { echo "constraints/common.sdc: no core_period"; exit 1; }
	@mkdir -p $(TIMING_PROFILE_DIR)
	@rm -rf $(TIMING_PROFILE_DIR)/*.tsv $(TIMING_PROFILE_DIR)/*.txt $(TIMING_PROFILE_DIR)/*.rpt \
	  $(TIMING_PROFILE_DIR)/*.ports $(TIMING_PROFILE_DIR)/*_[0-9]*.log $(TIMING_PROFILE_DIR)/profile.rst \
	  $(TIMING_PROFILE_DIR)/constraints_*
	@for level in $(LEVELS); do \
	  LEVEL=$$level $(PNR) scripts/timing_profile.tcl > $(TIMING_PROFILE_DIR)/$$level.log 2>&1 \
	    || { tail -20 $(TIMING_PROFILE_DIR)/$$level.log; exit 1; }; \
	  grep ' parasitics: ' $(TIMING_PROFILE_DIR)/$$level.log; \
	done
	@printf '%s\n' $(foreach view,$(TIMING_PROFILE_VIEWS),$(foreach mode,$(TIMING_PROFILE_MODES),$(view):$(mode))) \
	| xargs -P 3 -I {} sh -c 'view=$${1%:*}; mode=$${1#*:}; \
	  for session in $(TIMING_PROFILE_PERIOD):SS $(TIMING_PROFILE_COMPARE:%=%:SS) $(TIMING_PROFILE_PERIOD):FF; do \
	    period=$${session%:*}; corner=$${session#*:}; \
	    tag=$${view}_$${mode}_$$period$$(test $$corner = FF && echo _hold); \
	    VIEW=$$view MODE=$$mode PERIOD=$$period CORNER=$$corner $(PNR) scripts/timing_profile.tcl \
	      > $(TIMING_PROFILE_DIR)/$$tag.log 2>&1 && test -s $(TIMING_PROFILE_DIR)/$$tag.txt \
	      || { echo "$$tag failed"; tail -5 $(TIMING_PROFILE_DIR)/$$tag.log; exit 1; }; \
	  done' sh {}
	@RUN=$(TIMING_PROFILE_RUN) PERIODS="$(TIMING_PROFILE_PERIOD) $(TIMING_PROFILE_COMPARE)" \
	  COMMIT=$$(git rev-parse --short HEAD 2>/dev/null) python3 scripts/timing_profile.py

.PHONY: timing-profile

# sign-off of every level from a clean checkout, outside CI
# The slice is built to GDS and signed off whole first, because the top
# reads its views and its run. Each level's hand-off views are written
# ahead of its run, which compares them with those committed in views/.
# The top follows, signed off whole, and then
# the project's own checks of both final layouts. SIGNOFF_FLAGS passes
# options to every run, such as --release, or --record to renew
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
OWN_CHECKS := four-state four-state-netlist four-state-netlist-faults scan-flush scan-flush-faults scan-capture \
  scan-capture-faults flat-timing flat-timing-faults flat-skew vt-share flat-ir-power flat-ir flat-ir-faults targets-final \
  ndr-check ndr-check-faults

signoff:
	$(MAKE) gds-$(SLICE) $(BUILD_DIR)/$(SLICE)/views/$(SLICE)_slow.lib $(call handoff_files,$(SLICE))
	signoff run signoff/$(SLICE).toml $(SIGNOFF_FLAGS)
	$(MAKE) slice-power slice-power-faults
	$(MAKE) gds-$(TOP) $(call handoff_files,$(TOP))
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)
	$(MAKE) signoff-checks

# the project's own checks of both levels, on the layouts and sign-off runs
# that the build holds, with the bench's fault copies beside them
signoff-checks:
	@{ $(MAKE) -j 3 bench-faults BENCH_THREADS=1 > $(BUILD_DIR)/bench-faults.log 2>&1; \
	  echo $$? > $(BUILD_DIR)/bench-faults.status; } & \
	$(MAKE) $(OWN_CHECKS); status=$$?; \
	wait; cat $(BUILD_DIR)/bench-faults.log; \
	test $$status -eq 0 && test "$$(cat $(BUILD_DIR)/bench-faults.status)" = 0

.PHONY: signoff signoff-checks

# the floorplan targets on the final databases: utilization in the
# specification's window, channels, pin sides, chains and layers
# The logs of an ECO go to a folder of their own, so that the slice's log of
# the released top stays.
TARGETS_FINAL_DIR = $(BUILD_DIR)/targets_final$(TOP_SUFFIX)
TARGETS_FINAL_LOG = $(if $(TOP_SUFFIX),$(TARGETS_FINAL_DIR)/$$level.log,$(BUILD_DIR)/$$level/layout/final.targets.log)
targets-final: flow/targets.tcl
	$(if $(TOP_SUFFIX),@mkdir -p $(TARGETS_FINAL_DIR))
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  log=$(TARGETS_FINAL_LOG); \
	  DESIGN=$$level STAGE=final $(PNR) flow/targets.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^utilization/,$$p' $$log; \
	done; \
	exit $$status

.PHONY: targets-final

# slice power at the top
# The top counts each slice at a figure of its configuration, which must not
# lie below the power that the slice's own whole run measures. A copy of the
# configuration with the figure 10% under the measured one must fail.
SLICE_POWER_FAULT = $(BUILD_DIR)/faults/slice_power/$(TOP).common.toml
slice-power: scripts/slice_power.py signoff/$(TOP).common.toml
	@python3 scripts/slice_power.py

slice-power-faults: scripts/slice_power.py signoff/$(TOP).common.toml
	@mkdir -p $(dir $(SLICE_POWER_FAULT))
	@measured=$$(python3 -c 'import json; print(json.load(open("$(BUILD_DIR)/signoff/$(SLICE)/report.json"))["figures"]["power_mw"])'); \
	sed "s/^macro_mw.$(SLICE) = .*/macro_mw.$(SLICE) = $$(python3 -c "print(round(0.9 * $$measured, 3))")/" \
	  signoff/$(TOP).common.toml > $(SLICE_POWER_FAULT)
	@grep -q '^macro_mw.$(SLICE) = ' $(SLICE_POWER_FAULT) || (echo "slice power fault: no figure to lower"; exit 1)
	@if python3 scripts/slice_power.py --config $(SLICE_POWER_FAULT) > $(SLICE_POWER_FAULT).log 2>&1; then \
	  echo "slice_power_low: passed with the figure lowered"; exit 1; fi
	@grep -q ': FAIL$$' $(SLICE_POWER_FAULT).log || (cat $(SLICE_POWER_FAULT).log; exit 1)
	@echo "slice_power_low: fails as it should ($$(cat $(SLICE_POWER_FAULT).log))"

.PHONY: slice-power slice-power-faults

# hand-off views
# Both levels are handed off from their final databases: GDS, netlist,
# abstract, and Liberty and SPEF at each corner, written as the slice's
# views are, with one SDC a mode in which the reference registers' clock
# arrivals stand as numbers. Each level is then read back.
# The top is taken from the folder that TOP_LEVEL names. The hand-off of an
# ECO goes to a folder with its suffix (handoff_eco1), with the slice's views
# beside it, and its files keep the module's names.
HANDOFF_DIR = $(BUILD_DIR)/handoff$(TOP_SUFFIX)
HANDOFF_MODES := func capture shift
handoff_views = $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(call handoff_views,$(1)))

HANDOFF_ODB = $(BUILD_DIR)/$(TOP)/layout/final.odb
HANDOFF_GDS_$(SLICE) = $(BUILD_DIR)/$(SLICE)/layout/final.gds
HANDOFF_GDS_$(TOP) = $(BUILD_DIR)/$(TOP)/layout/final.gds

# ECO top
# The ECO's layout is taken as it stands and never made here, because its
# rule would route the top again whenever a source of the ECO is newer. A
# hash of its final database and GDS tells when the views must be written
# again, and stops the hand-off when either is missing.
# The view scripts name their files, libraries and constraints after the
# level's folder, so an ECO's views are written through a build folder of
# links. In it the ECO's layout and views stand under the module's name
# beside the slice's views, and the scripts run unchanged on the top's
# constraints.
ifneq ($(TOP_SUFFIX),)
HANDOFF_LINKS = $(HANDOFF_DIR)/links
HANDOFF_ODB = $(HANDOFF_DIR)/layout.sha256
HANDOFF_GDS_$(TOP) = $(HANDOFF_DIR)/layout.sha256

$(HANDOFF_DIR)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(BUILD_DIR)/$(TOP_LEVEL)/layout/final.odb $(BUILD_DIR)/$(TOP_LEVEL)/layout/final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_LINKS):
	@rm -rf $@.new
	@mkdir -p $(BUILD_DIR)/$(TOP_LEVEL)/views $@.new/$(TOP) $@.new/$(SLICE)
	ln -s $(abspath $(BUILD_DIR))/$(TOP_LEVEL)/layout $@.new/$(TOP)/layout
	ln -s $(abspath $(BUILD_DIR))/$(TOP_LEVEL)/views $@.new/$(TOP)/views
	ln -s $(abspath $(BUILD_DIR))/$(SLICE)/views $@.new/$(SLICE)/views
	@mv $@.new $@
endif

$(BUILD_DIR)/$(TOP_LEVEL)/views/$(TOP)_slow.lib $(BUILD_DIR)/$(TOP_LEVEL)/views/$(TOP).lef: \
    $(HANDOFF_ODB) $(BUILD_DIR)/$(SLICE)/views/$(SLICE)_slow.lib flow/views.tcl | $(HANDOFF_LINKS)
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  $(if $(HANDOFF_LINKS),BUILD_DIR=$(HANDOFF_LINKS) )DESIGN=$(TOP) STAGE=final CORNER=$$corner $(PNR) flow/views.tcl \
	    > $(BUILD_DIR)/$(TOP_LEVEL)/views/$$corner.log 2>&1 || exit 1; \
	done

# The netlist, SPEF and other corners are written with the slow view. Each
# mode's SDC reads the SPEF, at the fast corner first, because the slow
# session joins the two.
# handoff_level MODULE FOLDER LINKS
define handoff_level
$(foreach mode,$(HANDOFF_MODES),$(BUILD_DIR)/$(2)/views/$(1)_$(mode).sdc): $(BUILD_DIR)/$(2)/views/$(1)_%.sdc: \
    $(BUILD_DIR)/$(2)/views/$(1)_slow.lib flow/handoff.tcl constraints/$(1)_%.sdc constraints/$(1).sdc $(CONSTRAINTS)
	for corner in fast slow; do \
	  $(if $(3),BUILD_DIR=$(3) )DESIGN=$(1) MODE=$$* CORNER=$$$$corner $$(PNR) flow/handoff.tcl > $$(@D)/$$*_$$$$corner.sdc.log 2>&1 \
	    || { tail -20 $$(@D)/$$*_$$$$corner.sdc.log; exit 1; }; \
	done

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(2)/layout/final.gds $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): $(HANDOFF_DIR)/$(1)/%: $(BUILD_DIR)/$(2)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/,$(filter-out %.sdc,$(call handoff_views,$(1)))): $(HANDOFF_DIR)/$(1)/%: \
    $(BUILD_DIR)/$(2)/views/$(1)_slow.lib
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(2)/views/$$* $$@
endef
$(eval $(call handoff_level,$(SLICE),$(SLICE),))
$(eval $(call handoff_level,$(TOP),$(TOP_LEVEL),$(HANDOFF_LINKS)))

# A hand-off from placed views would be wrong, so VIEW_STAGE must stay final.
handoff: $$(if $$(filter-out final,$$(VIEW_STAGE)),$$(error the hand-off needs VIEW_STAGE=final)) \
    $(foreach level,$(LEVELS),$(call handoff_files,$(level))) scripts/handoff_check.tcl
	@status=0; \
	for level in $(LEVELS); do \
	  start=$$(date +%s); \
	  LEVEL=$$level HANDOFF=$(HANDOFF_DIR) $(PNR) scripts/handoff_check.tcl > $(HANDOFF_DIR)/$$level.check.log 2>&1 || status=1; \
	  grep '^FAULT' $(HANDOFF_DIR)/$$level.check.log; \
	  echo "$$(tail -1 $(HANDOFF_DIR)/$$level.check.log) in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# Each broken copy of a view must fail the read-back with the line given.
# The last one takes every timing group off an output that is not tied off.
# The copies of an ECO's hand-off are made inside its own folder.
HANDOFF_FAULTS_DIR = $(if $(TOP_SUFFIX),$(HANDOFF_DIR)/faults,$(BUILD_DIR)/handoff_faults)
comma := ,
HANDOFF_UNTIMED = awk '/ pin\(/ { pin = index($$0, "\"axi_arvalid\"") } \
  pin && /timing\(\)/ { skip = 1; depth = 0 } \
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } { print }'

# fault NAME LEVEL FILE COMMAND LINE
define handoff_fault
	@rm -rf $(HANDOFF_FAULTS_DIR)/$(1)
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_FAULTS_DIR)/$(1)/$$level; \
	  ln -s $(abspath $(HANDOFF_DIR))/$$level/* $(HANDOFF_FAULTS_DIR)/$(1)/$$level/; \
	done
	@rm $(HANDOFF_FAULTS_DIR)/$(1)/$(2)/$(3)
	@$(4) $(HANDOFF_DIR)/$(2)/$(3) > $(HANDOFF_FAULTS_DIR)/$(1)/$(2)/$(3)
	@if LEVEL=$(2) HANDOFF=$(HANDOFF_FAULTS_DIR)/$(1) $(PNR) scripts/handoff_check.tcl \
	    > $(HANDOFF_FAULTS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed on a broken view"; exit 1; fi
	@grep -q '$(5)' $(HANDOFF_FAULTS_DIR)/$(1).log || (tail -5 $(HANDOFF_FAULTS_DIR)/$(1).log; exit 1)
	@echo "$(1): fails as it should ($$(grep -m1 '$(5)' $(HANDOFF_FAULTS_DIR)/$(1).log | cut -c1-160))"
endef

handoff-faults: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) scripts/handoff_check.tcl
	$(call handoff_fault,sdc_port,$(SLICE),$(SLICE)_func.sdc,sed 's/bt_hit_key\[0\]/bt_hit_key[9]/',FAULT $(SLICE)_func.sdc)
	$(call handoff_fault,sdc_port_shift,$(SLICE),$(SLICE)_shift.sdc,sed 's/bt_hit_key\[0\]/bt_hit_key[9]/',FAULT $(SLICE)_shift.sdc)
	$(call handoff_fault,lef_pin,$(SLICE),$(SLICE).lef,sed '/^  PIN bt_hit_valid$$/$(comma)/^  END bt_hit_valid$$/d',FAULT $(SLICE).lef)
	$(call handoff_fault,liberty_cut,$(SLICE),$(SLICE)_typical.lib,head -n 20000,FAULT $(SLICE)_typical.lib)
	$(call handoff_fault,untimed_output,$(TOP),$(TOP)_slow.lib,$(HANDOFF_UNTIMED),FAULT $(TOP)_slow.lib)

.PHONY: handoff handoff-faults


# flat skew, sink by sink
# FLAT_SKEW_REFERENCE names the folder of an earlier run, whose sinks are
# then compared by name with this run's.
FLAT_SKEW_DIR ?= $(BUILD_DIR)/flat_skew
FLAT_SKEW_MODE ?= func
FLAT_SKEW_REFERENCE ?=

flat-skew: scripts/flat_skew.tcl
	@mkdir -p $(FLAT_SKEW_DIR)
	@rm -f $(FLAT_SKEW_DIR)/*.txt $(FLAT_SKEW_DIR)/*.tsv
	@for level in $(LEVELS); do \
	  LEVEL=$$level FLAT_SKEW_DIR=$(FLAT_SKEW_DIR) $(PNR) scripts/flat_skew.tcl > $(FLAT_SKEW_DIR)/$$level.log 2>&1 \
	    || { tail -5 $(FLAT_SKEW_DIR)/$$level.log; exit 1; }; \
	  grep -E ' parasitics: | clock tree: ' $(FLAT_SKEW_DIR)/$$level.log; \
	done
	@for corner in $(FLAT_CORNERS); do \
	  tag=$(FLAT_SKEW_MODE)_$$corner; \
	  CORNER=$$corner MODE=$(FLAT_SKEW_MODE) REFERENCE=$(FLAT_SKEW_REFERENCE) FLAT_SKEW_DIR=$(FLAT_SKEW_DIR) \
	    $(PNR) scripts/flat_skew.tcl > $(FLAT_SKEW_DIR)/$$tag.log 2>&1 \
	    || { tail -5 $(FLAT_SKEW_DIR)/$$tag.log; exit 1; }; \
	  test -s $(FLAT_SKEW_DIR)/$$tag.txt || { echo "$$tag wrote no report"; exit 1; }; \
	done
	@for corner in $(FLAT_CORNERS); do \
	  cat $(FLAT_SKEW_DIR)/$(FLAT_SKEW_MODE)_$$corner.txt; echo; \
	  if [ -n "$(FLAT_SKEW_REFERENCE)" ]; then cat $(FLAT_SKEW_DIR)/$(FLAT_SKEW_MODE)_$$corner.compare.txt; echo; fi; \
	done > $(FLAT_SKEW_DIR)/summary.txt
	@for corner in $(FLAT_CORNERS); do head -1 $(FLAT_SKEW_DIR)/$(FLAT_SKEW_MODE)_$$corner.txt; done

.PHONY: flat-skew

# a level's own clock spread on its final layout, at SS and FF
CLOCK_SPREAD_LEVEL ?= $(SLICE)
clock-spread: scripts/clock_spread.tcl
	@for corner in slow fast; do \
	  DESIGN=$(CLOCK_SPREAD_LEVEL) CORNER=$$corner $(PNR) scripts/clock_spread.tcl \
	    > $(BUILD_DIR)/$(CLOCK_SPREAD_LEVEL)/layout/clock_spread_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/$(CLOCK_SPREAD_LEVEL)/layout/clock_spread_$$corner.log; exit 1; }; \
	  sed -n '/: spread /,$$p' $(BUILD_DIR)/$(CLOCK_SPREAD_LEVEL)/layout/clock_spread_$$corner.log; \
	done

.PHONY: clock-spread

# non-default rules on the final layouts
# Every routed net under a rule must keep its width and its spacing to every
# other net. The copy of the slice with a piece of clock wire laid at the
# layer's own spacing beside a signal wire must fail at that place.
NDR_CHECK_DIR = $(BUILD_DIR)/ndr_check$(TOP_SUFFIX)
ndr-check: scripts/ndr_check.tcl
	@mkdir -p $(NDR_CHECK_DIR)
	@status=0; \
	for level in $(SLICE):$(SLICE) $(TOP):$(TOP_LEVEL); do \
	  design=$${level%:*}; folder=$${level#*:}; \
	  DESIGN=$$design LAYOUT=$(BUILD_DIR)/$$folder/layout/final.odb NDR_REPORT=$(NDR_CHECK_DIR)/$$folder.tsv \
	    $(PNR) scripts/ndr_check.tcl > $(NDR_CHECK_DIR)/$$folder.log 2>&1 || status=1; \
	  grep -q '^NDR CHECK' $(NDR_CHECK_DIR)/$$folder.log || tail -5 $(NDR_CHECK_DIR)/$$folder.log; \
	  sed -n '/^ndr check/,$$p' $(NDR_CHECK_DIR)/$$folder.log; \
	done; \
	exit $$status

NDR_FAULT_DIR = $(BUILD_DIR)/faults/ndr
ndr-check-faults: scripts/ndr_check.tcl scripts/ndr_fault.tcl
	@mkdir -p $(NDR_FAULT_DIR)
	@DESIGN=$(SLICE) FAULT_LAYOUT=$(NDR_FAULT_DIR)/$(SLICE).odb $(PNR) scripts/ndr_fault.tcl \
	  > $(NDR_FAULT_DIR)/fault.log 2>&1 || { tail -5 $(NDR_FAULT_DIR)/fault.log; exit 1; }
	@if DESIGN=$(SLICE) LAYOUT=$(NDR_FAULT_DIR)/$(SLICE).odb NDR_REPORT=$(NDR_FAULT_DIR)/$(SLICE).tsv \
	    $(PNR) scripts/ndr_check.tcl > $(NDR_FAULT_DIR)/check.log 2>&1; then \
	  echo "clock_wire_beside_signal: passed on a bad layout"; exit 1; fi
	@set -- $$(sed -n 's/^fault: \([^ ]*\) laid beside \([^ ]*\) on \([^ ]*\) .*/\1 \2 \3/p' $(NDR_FAULT_DIR)/fault.log); \
	if [ $$# -ne 3 ] || ! awk -F'\t' -v net=$$1 -v other=$$2 -v layer=$$3 \
	    '$$1 == net && $$2 == other && $$4 == layer { found = 1 } END { exit !found }' $(NDR_FAULT_DIR)/$(SLICE).tsv; then \
	  tail -5 $(NDR_FAULT_DIR)/check.log; echo "clock_wire_beside_signal: no failure at the planted wire"; exit 1; fi
	@grep -m1 '^fault:' $(NDR_FAULT_DIR)/fault.log
	@echo "clock_wire_beside_signal: fails as it should ($$(grep -m1 'places under' $(NDR_FAULT_DIR)/check.log | sed 's/^ *//'))"

.PHONY: ndr-check ndr-check-faults

# own testbenches of the units that the 1.0 GHz grade changed
include tests/own_tests.mk

# metal-only ECO stages
include eco/eco.mk
