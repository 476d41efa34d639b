# metal-only ECO stages, included by the Makefile

# A metal-only change is named by ECO, its folder of patches under eco/ (make
# eco-route ECO=eco2). No other target names one, so make, make ci and make
# signoff apply none.
ECO ?=
ECO_TARGETS := eco-src eco-synth eco-patch eco-spares eco-route eco-gds eco-proof eco-proof-faults \
  eco-layers-faults eco-connection-faults eco-spacing-faults eco-masks eco-masks-faults eco-picture

.PHONY: $(ECO_TARGETS)

ifeq ($(ECO),)
$(ECO_TARGETS):
	@echo "$@: ECO must name the change, a folder of patches under eco/ (make $@ ECO=eco2)"; exit 1
else

ECO_LEVEL := $(TOP)_$(ECO)
ECO_DIR := $(BUILD_DIR)/$(ECO_LEVEL)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ifeq ($(ECO_PATCHES),)
$(error ECO=$(ECO): eco/$(ECO) holds no patch)
endif

# start
# The start is a routed top and its slice's views, read where they stand
# and never made here: as prerequisites, a newer flow script would route
# both levels anew before the ECO. A hash of them stands in, and stops the
# ECO when one is missing.
ECO_START ?= $(BUILD_DIR)/$(TOP)/layout/final.odb
ECO_START_DEF = $(ECO_START:.odb=.def)
ECO_START_NETLIST = $(ECO_START:.odb=.v)
ECO_START_GDS = $(ECO_START:.odb=.gds)
ECO_SLICE_LEF = $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef
ECO_START_FILES = $(ECO_START) $(ECO_START_DEF) $(ECO_START_NETLIST) $(ECO_SLICE_LEF) $(MACRO_LIBS_$(TOP))

$(ECO_DIR)/start.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	sha256sum $(ECO_START_FILES) > $$new || { rm -f $$new; echo "$(ECO): the start is incomplete"; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# patched sources
# The RTL, testbench, model and cases are copied to $(ECO_SRC), where the
# patches are applied with no fuzz and the patched model writes the cases
# anew. A patch that no longer applies stops the build.
ECO_SRC = $(ECO_DIR)/src
ECO_COPIED := rtl tb model tests/cases
ECO_SOURCES := $(sort $(shell find $(ECO_COPIED) -type f))

$(STAMPS)/$(ECO_LEVEL).src: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(STAMPS)/$(ECO_LEVEL).src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	    || { echo "$$patch no longer applies"; exit 1; }; \
	done
	@python3 $(ECO_SRC)/model/refmodel.py > $(ECO_SRC)/refmodel.log 2>&1 || (tail -5 $(ECO_SRC)/refmodel.log; false)
	@echo "$(ECO): $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/applied

# the patched RTL, synthesized as the top is, against which the ECO's
# netlist is proved
MODULE_$(ECO_LEVEL) := $(TOP)
RTL_$(ECO_LEVEL) = $(addprefix $(ECO_SRC)/,$(RTL_$(TOP)))
SDC_$(ECO_LEVEL) := $(SDC_$(TOP))
INCLUDE_$(ECO_LEVEL) = $(ECO_SRC)/rtl
BLACKBOXES_$(ECO_LEVEL) := $(SLICE)
MACRO_LIBS_$(ECO_LEVEL) := $(MACRO_LIBS_$(TOP))
SYNTH_INPUTS_$(ECO_LEVEL) := $(STAMPS)/$(ECO_LEVEL).synth

$(STAMPS)/$(ECO_LEVEL).synth: $(STAMPS)/$(ECO_LEVEL).src $(CONSTRAINTS) $(SDC_$(TOP)) $(wildcard tools/*) \
    $(ECO_DIR)/start.sha256 FORCE
	$(stamp)

$(ECO_DIR)/synth/netlist.v: | $(ECO_SRC)/applied

eco-synth: $(ECO_DIR)/synth/netlist.v

# the change against the start's netlist, mapped onto the spare cells'
# masters
ECO_PATCH = $(ECO_TOOLS_ENV) MACRO_LIBERTY_FILES="$(SRAM_LIBERTY_FILES) $(MACRO_LIBS_$(TOP))" \
  PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/eco_patch.py \
  --released $(ECO_START_NETLIST) --released-def $(ECO_START_DEF) \
  --patched $(ECO_DIR)/synth/netlist.v --slice-lef $(ECO_SLICE_LEF)

$(ECO_DIR)/eco/patch.json: $(ECO_DIR)/synth/netlist.v $(ECO_DIR)/start.sha256 scripts/eco_patch.py \
    tools/patch_synth.sh tools/eqcheck_points.sh tools/sat.sh
	@mkdir -p $(@D)
	@rm -f $@
	@$(ECO_PATCH) --out $(@D) > $(@D)/patch.log 2>&1; status=$$?; cat $(@D)/patch.log; exit $$status

eco-patch: $(ECO_DIR)/eco/patch.json

# a free spare for each gate of the patch, those of ECO_SPARE_REGION first
ECO_SPARE_REGION ?= registers

$(ECO_DIR)/eco/connections.tsv: $(ECO_DIR)/eco/patch.json flow/eco_spares.tcl
	START=$(ECO_START) PATCH=$(@D)/patch.tcl CONNECTIONS=$@ NET_PREFIX=$(ECO)_ FIRST_REGION=$(ECO_SPARE_REGION) \
	  $(PNR) flow/eco_spares.tcl > $(@D)/spares.log 2>&1 || (tail -5 $(@D)/spares.log; false)
	@grep '^spare used\|^connections' $(@D)/spares.log

eco-spares: $(ECO_DIR)/eco/connections.tsv

# layout
# The spares are wired into the start, and only the nets that change are
# routed again, lowest layers first. The connections come from eco-spares,
# one pin a line, or from ECO_CONNECTIONS.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_CONNECTIONS ?= $(ECO_DIR)/eco/connections.tsv
ECO_OUTPUTS = $(addprefix $(ECO_LAYOUT)/,9_eco.odb final.odb final.def final.v final.sdc eco.txt eco.nets)
ECO_ROUTE = DESIGN=$(TOP) ECO=$(ECO) WIRING_CHECK="$(ECO_WIRING_CHECK)"

$(ECO_OUTPUTS) &: $(ECO_CONNECTIONS) $(ECO_DIR)/start.sha256 flow/metal_eco.tcl flow/$(TOP)/settings.tcl \
    $(FLOW_COMMON) scripts/eco_layers.py
	@mkdir -p $(ECO_LAYOUT)
	$(ECO_ROUTE) START=$(ECO_START) CONNECTIONS=$(ECO_CONNECTIONS) $(PNR) flow/metal_eco.tcl \
	  > $(ECO_LAYOUT)/9_eco.log 2>&1 || (tail -20 $(ECO_LAYOUT)/9_eco.log; false)
	@sed -n '/^Routing rounds/,/^Spares used/p' $(ECO_LAYOUT)/eco.txt
	@grep '^masks' $(ECO_LAYOUT)/eco.txt

eco-route: $(ECO_LAYOUT)/final.odb

# The ECO's GDS is merged as the top's, with the slice's GDS of the build,
# which is read where it stands.
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/gds.py
	klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(@D)/final.def \
	  -rd lefs="$(GDS_LEFS_$(TOP))" -rd cells="$(GDS_CELLS_$(TOP))" -rd allow_empty='fakeram.*' \
	  -rd out=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; false)

eco-gds: $(ECO_LAYOUT)/final.gds

# proof
# The ECO's netlist is proved equal to the patched netlist, register by
# register, before the sign-off run does it again. The start's netlist,
# which lacks the change, must fail the same proof on a register that the
# patch changes.
ECO_FAULTS = $(ECO_DIR)/faults

eco-proof: $(ECO_LAYOUT)/final.v $(ECO_DIR)/synth/netlist.v scripts/eco_patch.py tools/eqcheck_points.sh
	@$(ECO_PATCH) --out $(ECO_DIR)/eco --verify $< > $(ECO_DIR)/eco/proof.log 2>&1; status=$$?; \
	cat $(ECO_DIR)/eco/proof.log; exit $$status

eco-proof-faults: $(ECO_DIR)/eco/patch.json $(ECO_DIR)/synth/netlist.v scripts/eco_patch.py
	@mkdir -p $(ECO_FAULTS)/proof
	@if $(ECO_PATCH) --out $(ECO_FAULTS)/proof --verify $(ECO_START_NETLIST) > $(ECO_FAULTS)/proof.log 2>&1; then \
	  echo "start_netlist: the proof passed without the change"; exit 1; fi
	@register=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["differing"][0].split(" ", 1)[1])' $<); \
	grep '^ECO PROOF FAIL: ' $(ECO_FAULTS)/proof.log | grep -qF "$$register" \
	  || { tail -5 $(ECO_FAULTS)/proof.log; echo "start_netlist: no failure names $$register"; exit 1; }
	@echo "start_netlist: fails as it should ($$(grep -m1 '^ECO PROOF FAIL' $(ECO_FAULTS)/proof.log | cut -c1-160))"

# The layer comparison must fail on a copy of the ECO's DEF with one M1 rail
# moved by a site, and on one with a V1 via of a net outside the ECO moved.
ECO_M1_MOVED = !moved && $$1 == "NEW" && $$2 == "M1" && $$6 == "FOLLOWPIN" { $$8 += 54; $$12 += 54; moved = 1 }
ECO_V1_MOVED = !moved && $$1 == "NEW" && $$2 == "M1" && $$3 == "(" && $$7 == "VIA12" { $$4 += 54; moved = 1 }

# fault NAME AWK_RULE EXPECTED
define eco_layer_fault
	@awk '$(2) 1; END { exit !moved }' $(ECO_LAYOUT)/final.def > $(ECO_FAULTS)/layers/$(1).def \
	  || (echo "$(1): nothing to move in $(ECO_LAYOUT)/final.def"; exit 1)
	@python3 scripts/eco_layers.py --nets $(ECO_LAYOUT)/eco.nets $(ECO_START_DEF) \
	  $(ECO_FAULTS)/layers/$(1).def > $(ECO_FAULTS)/layers/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(3)' $(ECO_FAULTS)/layers/$(1).log; then \
	  tail -5 $(ECO_FAULTS)/layers/$(1).log; echo "$(1): exit $$status, no '$(3)'"; exit 1; fi
	@echo "$(1): fails as it should ($$(grep -m1 '$(3)' $(ECO_FAULTS)/layers/$(1).log | sed 's/^ *//'))"
	@rm $(ECO_FAULTS)/layers/$(1).def
endef

eco-layers-faults: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco.nets scripts/eco_layers.py
	@mkdir -p $(ECO_FAULTS)/layers
	$(call eco_layer_fault,m1_rail_moved,$(ECO_M1_MOVED),^  M1: .* changed)
	$(call eco_layer_fault,v1_via_moved,$(ECO_V1_MOVED),^  V1: .* changed)

# Each bad file of connections must stop the stage before anything is
# routed, with its own message.
ECO_CONNECTION_FAULTS = $(ECO_FAULTS)/connections

# fault NAME LINE EXPECTED
define eco_connection_fault
	@printf '$(2)\n' > $(ECO_CONNECTION_FAULTS)/$(1).tsv
	@if $(ECO_ROUTE) BUILD_DIR=$(ECO_CONNECTION_FAULTS) START=$(abspath $(ECO_START)) \
	    CONNECTIONS=$(ECO_CONNECTION_FAULTS)/$(1).tsv $(PNR) flow/metal_eco.tcl > $(ECO_CONNECTION_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): the stage ran"; exit 1; fi
	@grep -q '$(3)' $(ECO_CONNECTION_FAULTS)/$(1).log \
	  || (tail -3 $(ECO_CONNECTION_FAULTS)/$(1).log; echo "$(1): no '$(3)'"; exit 1)
	@echo "$(1): fails as it should ($$(grep -m1 -o '$(3).*' $(ECO_CONNECTION_FAULTS)/$(1).log))"
endef

eco-connection-faults: flow/metal_eco.tcl
	@mkdir -p $(ECO_CONNECTION_FAULTS)/$(SLICE)
	@ln -sfn $(abspath $(BUILD_DIR))/$(SLICE)/views $(ECO_CONNECTION_FAULTS)/$(SLICE)/views
	$(call eco_connection_fault,no_instance,spare_registers_0_nand9_0\tA\t$(ECO)_fault,no instance)
	$(call eco_connection_fault,no_pin,spare_registers_0_nand2_0\tC\t$(ECO)_fault,has no signal pin)
	$(call eco_connection_fault,no_net,spare_registers_0_nand2_0\tA\tfault_net,no net fault_net)
	$(call eco_connection_fault,no_tabs,spare_registers_0_nand2_0 A $(ECO)_fault,separated by tabs)

# The spacing check must fail on the ECO's route with one changed net's wire
# replaced by a segment at the layer's least spacing beside a net with a
# wider rule.
eco-spacing-faults: $(ECO_CONNECTIONS) flow/metal_eco.tcl
	@mkdir -p $(ECO_FAULTS)/spacing/$(SLICE)
	@ln -sfn $(abspath $(BUILD_DIR))/$(SLICE)/views $(ECO_FAULTS)/spacing/$(SLICE)/views
	@if $(ECO_ROUTE) SPACING_FAULT=1 BUILD_DIR=$(ECO_FAULTS)/spacing START=$(abspath $(ECO_START)) \
	    CONNECTIONS=$(abspath $(ECO_CONNECTIONS)) $(PNR) flow/metal_eco.tcl > $(ECO_FAULTS)/spacing.log 2>&1; then \
	  echo "close_wire: the stage passed"; exit 1; fi
	@grep -q 'closer to another net than their rules ask' $(ECO_FAULTS)/spacing.log \
	  || (tail -5 $(ECO_FAULTS)/spacing.log; echo "close_wire: no place reported"; exit 1)
	@grep -m1 '^SPACING_FAULT' $(ECO_FAULTS)/spacing.log
	@echo "close_wire: fails as it should ($$(grep -m1 -o '[0-9]* places where.*' $(ECO_FAULTS)/spacing.log | cut -c1-160))"

# masks
# Every mask of the ECO's GDS is compared with the start's: only the signal
# layers and vias that the metal-only rule allows may differ, and the report
# lists those that do.
ECO_MASKS = klayout -zz -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allowed="M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6" \
  -rd threads=$(THREADS) -r scripts/mask_diff.py

eco-masks: $(ECO_LAYOUT)/final.gds scripts/mask_diff.py
	@mkdir -p $(ECO_DIR)/masks
	@test -f $(ECO_START_GDS) || { echo "$(ECO): no $(ECO_START_GDS)"; exit 1; }
	@$(ECO_MASKS) -rd start=$(ECO_START_GDS) -rd eco=$< -rd out=$(ECO_DIR)/masks/diff.txt \
	  > $(ECO_DIR)/masks/diff.log 2>&1; status=$$?; \
	grep ' changed \|MASK DIFF' $(ECO_DIR)/masks/diff.log; exit $$status

# The comparison must fail on a copy of the slice's GDS with one M1 box
# added.
ECO_SLICE_GDS = $(BUILD_DIR)/$(SLICE)/layout/final.gds

eco-masks-faults: scripts/mask_diff.py tests/cases/faults/gds/m1_box.py
	@mkdir -p $(ECO_FAULTS)/masks
	@klayout -zz -rd source=$(ECO_SLICE_GDS) -rd target=$(ECO_FAULTS)/masks/m1_box.gds \
	  -r tests/cases/faults/gds/m1_box.py > $(ECO_FAULTS)/masks/m1_box.log 2>&1 \
	  || (tail -5 $(ECO_FAULTS)/masks/m1_box.log; false)
	@if $(ECO_MASKS) -rd start=$(ECO_SLICE_GDS) -rd eco=$(ECO_FAULTS)/masks/m1_box.gds -rd out=$(ECO_FAULTS)/masks/diff.txt \
	    > $(ECO_FAULTS)/masks/diff.log 2>&1; then echo "m1_box: passed with an M1 box added"; exit 1; fi
	@grep -q 'MASK DIFF FAIL: changed outside the allowed layers: M1$$' $(ECO_FAULTS)/masks/diff.log \
	  || (tail -5 $(ECO_FAULTS)/masks/diff.log; exit 1)
	@echo "m1_box: fails as it should ($$(grep 'MASK DIFF FAIL' $(ECO_FAULTS)/masks/diff.log))"
	@rm $(ECO_FAULTS)/masks/m1_box.gds

# the change's region of the ECO top, its nets highlighted and the other
# routing hidden
eco-picture: $(ECO_LAYOUT)/final.def flow/eco_picture.tcl
	DESIGN=$(TOP) ECO=$(ECO) IMAGE=$(ECO_DIR)/change.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1

endif
