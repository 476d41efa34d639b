# metal-only ECO stages, included by the Makefile

# metal-only ECO 1
# The frozen design's sources stay as released. The change to the RTL, the
# testbench and the reference model are patches under eco/eco1, applied to a
# copy in $(ECO1_SRC), whose cases the patched model writes anew. A patch
# that no longer applies stops the build.
ECO1 := eco/eco1
ECO1_SRC = $(BUILD_DIR)/eco1/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))
ECO1_COPIED := rtl tb model tests/cases
ECO1_SOURCES := $(sort $(shell find $(ECO1_COPIED) -type f))

$(STAMPS)/eco1.src: $(ECO1_PATCHES) $(ECO1_SOURCES) FORCE
	$(stamp)

$(ECO1_SRC)/applied: $(STAMPS)/eco1.src
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/ && cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	    || { echo "$$patch no longer applies"; exit 1; }; \
	done
	@python3 $(ECO1_SRC)/model/refmodel.py > $(ECO1_SRC)/refmodel.log 2>&1 || (tail -5 $(ECO1_SRC)/refmodel.log; false)
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"
	@touch $@

eco1-src: $(ECO1_SRC)/applied

.PHONY: eco1-src

# the patched RTL, synthesized as the top is, against which the ECO's
# netlist is proved
ECO1_LEVEL := $(TOP)_eco1
MODULE_$(ECO1_LEVEL) := $(TOP)
RTL_$(ECO1_LEVEL) = $(addprefix $(ECO1_SRC)/,$(RTL_$(TOP)))
SDC_$(ECO1_LEVEL) := $(SDC_$(TOP))
INCLUDE_$(ECO1_LEVEL) = $(ECO1_SRC)/rtl
BLACKBOXES_$(ECO1_LEVEL) := $(SLICE)
MACRO_LIBS_$(ECO1_LEVEL) := $(MACRO_LIBS_$(TOP))
SYNTH_INPUTS_$(ECO1_LEVEL) := $(STAMPS)/$(ECO1_LEVEL).synth
SYNTH_STAMP_$(ECO1_LEVEL) := $(STAMPS)/eco1.src $(CONSTRAINTS) $(SDC_$(TOP)) $(wildcard tools/*) $(MACRO_LIBS_$(TOP))

$(BUILD_DIR)/$(ECO1_LEVEL)/synth/netlist.v: | $(ECO1_SRC)/applied

eco1-synth: $(BUILD_DIR)/$(ECO1_LEVEL)/synth/netlist.v

.PHONY: eco1-synth

# the change against the released netlist, mapped onto the spare cells'
# masters
ECO1_DIR = $(BUILD_DIR)/$(ECO1_LEVEL)
$(ECO1_DIR)/eco/patch.json: $(ECO1_DIR)/synth/netlist.v $(BUILD_DIR)/$(TOP)/layout/final.v \
    scripts/eco_patch.py tools/patch_synth.sh tools/eqcheck_points.sh
	@mkdir -p $(@D)
	@$(ECO_TOOLS_ENV) MACRO_LIBERTY_FILES="$(SRAM_LIBERTY_FILES) $(MACRO_LIBS_$(TOP))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  python3 scripts/eco_patch.py \
	  --released $(BUILD_DIR)/$(TOP)/layout/final.v --released-def $(BUILD_DIR)/$(TOP)/layout/final.def \
	  --patched $< --slice-lef $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef --out $(@D) > $(@D)/patch.log 2>&1; \
	  status=$$?; cat $(@D)/patch.log; exit $$status

eco1-patch: $(ECO1_DIR)/eco/patch.json

.PHONY: eco1-patch

# a free spare for each gate of the patch, the register port's first
$(ECO1_DIR)/eco/connections.tsv: $(ECO1_DIR)/eco/patch.json $(BUILD_DIR)/$(TOP)/layout/final.odb flow/eco_spares.tcl
	START=$(BUILD_DIR)/$(TOP)/layout/final.odb PATCH=$(@D)/patch.tcl CONNECTIONS=$@ NET_PREFIX=eco1_ \
	  FIRST_REGION=registers $(PNR) flow/eco_spares.tcl > $(@D)/spares.log 2>&1 || (tail -5 $(@D)/spares.log; false)
	@grep '^spare used\|^connections' $(@D)/spares.log

eco1-spares: $(ECO1_DIR)/eco/connections.tsv

.PHONY: eco1-spares

# Release 1.1 as rebuilt
# The ECO starts from the frozen design rebuilt from its own sources, which
# must give the layouts that Release 1.1 signed off, byte for byte.
RELEASE_1_1_FILES := $(foreach level,$(LEVELS),build/$(level)/synth/netlist.v build/$(level)/layout/final.def \
  build/$(level)/layout/final.gds)
release-1.1-hashes:
	@{ echo "# Release 1.1 (1648425): the layouts that signoff-7 signed off, written by"; \
	  echo "# make release-1.1-hashes in that build; make release-1.1-check compares a"; \
	  echo "# rebuild with them"; sha256sum $(RELEASE_1_1_FILES); } > eco/release-1.1.sha256

release-1.1-check: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/layout/final.gds)
	@sha256sum -c eco/release-1.1.sha256

.PHONY: release-1.1-hashes release-1.1-check

# The ECO's netlist is proved equal to the patched netlist, register by
# register, before the sign-off run does it again. The released netlist,
# which lacks the change, must fail the same proof.
ECO1_PATCH = $(ECO_TOOLS_ENV) MACRO_LIBERTY_FILES="$(SRAM_LIBERTY_FILES) $(MACRO_LIBS_$(TOP))" \
  PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/eco_patch.py \
  --released $(BUILD_DIR)/$(TOP)/layout/final.v --released-def $(BUILD_DIR)/$(TOP)/layout/final.def \
  --patched $(ECO1_DIR)/synth/netlist.v --slice-lef $(BUILD_DIR)/$(SLICE)/views/$(SLICE).lef

eco1-proof: $(ECO1_DIR)/layout/final.v $(ECO1_DIR)/synth/netlist.v scripts/eco_patch.py tools/eqcheck_points.sh
	@$(ECO1_PATCH) --out $(ECO1_DIR)/eco --verify $< > $(ECO1_DIR)/eco/proof.log 2>&1; status=$$?; \
	cat $(ECO1_DIR)/eco/proof.log; exit $$status

eco1-proof-faults: $(BUILD_DIR)/$(TOP)/layout/final.v $(ECO1_DIR)/synth/netlist.v scripts/eco_patch.py
	@mkdir -p $(BUILD_DIR)/faults/eco1_proof
	@if $(ECO1_PATCH) --out $(BUILD_DIR)/faults/eco1_proof --verify $< > $(BUILD_DIR)/faults/eco1_proof.log 2>&1; then \
	  echo "released_netlist: the proof passed without the change"; exit 1; fi
	@grep -q '^ECO PROOF FAIL: .*u_registers.enable' $(BUILD_DIR)/faults/eco1_proof.log \
	  || (tail -5 $(BUILD_DIR)/faults/eco1_proof.log; exit 1)
	@echo "released_netlist: fails as it should ($$(cut -c1-160 $(BUILD_DIR)/faults/eco1_proof.log))"

.PHONY: eco1-proof eco1-proof-faults

# metal-only ECO 1: layout
# The spares are wired into the routed top of Release 1.1, and only the nets
# that change are routed again. The connections come from the ECO's logic
# step, one pin a line.
ECO1_LAYOUT = $(BUILD_DIR)/$(ECO1_LEVEL)/layout
ECO1_START ?= $(BUILD_DIR)/$(TOP)/layout/final.odb
ECO1_CONNECTIONS ?= $(BUILD_DIR)/$(ECO1_LEVEL)/eco/connections.tsv
ECO1_OUTPUTS = $(addprefix $(ECO1_LAYOUT)/,9_eco.odb final.odb final.def final.v final.sdc eco.txt eco.nets)

# The start is a released layout and is never made here, so it is no
# prerequisite: a newer flow script would otherwise route the whole top anew
# before the ECO. The stage stops if the start is missing.
$(ECO1_OUTPUTS) &: $(ECO1_CONNECTIONS) flow/metal_eco.tcl flow/$(ECO1_LEVEL)/settings.tcl \
    flow/$(TOP)/settings.tcl $(FLOW_COMMON) scripts/eco_layers.py
	@mkdir -p $(ECO1_LAYOUT)
	DESIGN=$(ECO1_LEVEL) START=$(ECO1_START) CONNECTIONS=$(ECO1_CONNECTIONS) $(PNR) flow/metal_eco.tcl \
	  > $(ECO1_LAYOUT)/9_eco.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/9_eco.log; false)

eco1-route: $(ECO1_LAYOUT)/final.odb

# the ECO's GDS is merged as the top's
GDS_LEFS_$(ECO1_LEVEL) = $(GDS_LEFS_$(TOP))
GDS_CELLS_$(ECO1_LEVEL) = $(GDS_CELLS_$(TOP))

eco1-gds: $(ECO1_LAYOUT)/final.gds

# The layer comparison must fail on a copy of the ECO's DEF with one M1 rail
# moved by a site, and on one with a V1 via of a net outside the ECO moved.
ECO1_LAYER_FAULTS = $(BUILD_DIR)/faults/eco_layers
ECO1_M1_MOVED = !moved && $$1 == "NEW" && $$2 == "M1" && $$6 == "FOLLOWPIN" { $$8 += 54; $$12 += 54; moved = 1 }
ECO1_V1_MOVED = !moved && $$1 == "NEW" && $$2 == "M1" && $$3 == "(" && $$7 == "VIA12" { $$4 += 54; moved = 1 }

# fault NAME AWK_RULE EXPECTED
define eco1_layer_fault
	@awk '$(2) 1; END { exit !moved }' $(ECO1_LAYOUT)/final.def > $(ECO1_LAYER_FAULTS)/$(1).def \
	  || (echo "$(1): nothing to move in $(ECO1_LAYOUT)/final.def"; exit 1)
	@python3 scripts/eco_layers.py --nets $(ECO1_LAYOUT)/eco.nets $(ECO1_START:.odb=.def) \
	  $(ECO1_LAYER_FAULTS)/$(1).def > $(ECO1_LAYER_FAULTS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(3)' $(ECO1_LAYER_FAULTS)/$(1).log; then \
	  tail -5 $(ECO1_LAYER_FAULTS)/$(1).log; echo "$(1): exit $$status, no '$(3)'"; exit 1; fi
	@echo "$(1): fails as it should ($$(grep -m1 '$(3)' $(ECO1_LAYER_FAULTS)/$(1).log | sed 's/^ *//'))"
	@rm $(ECO1_LAYER_FAULTS)/$(1).def
endef

eco1-layers-faults: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/eco.nets scripts/eco_layers.py
	@mkdir -p $(ECO1_LAYER_FAULTS)
	$(call eco1_layer_fault,m1_rail_moved,$(ECO1_M1_MOVED),^  M1: .* changed)
	$(call eco1_layer_fault,v1_via_moved,$(ECO1_V1_MOVED),^  V1: .* changed)

# Each bad file of connections must stop the stage before anything is
# routed, with its own message.
ECO1_CONNECTION_FAULTS = $(BUILD_DIR)/faults/eco_connections

# fault NAME LINE EXPECTED
define eco1_connection_fault
	@printf '$(2)\n' > $(ECO1_CONNECTION_FAULTS)/$(1).tsv
	@if DESIGN=$(ECO1_LEVEL) BUILD_DIR=$(ECO1_CONNECTION_FAULTS) START=$(abspath $(ECO1_START)) \
	    CONNECTIONS=$(ECO1_CONNECTION_FAULTS)/$(1).tsv $(PNR) flow/metal_eco.tcl > $(ECO1_CONNECTION_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): the stage ran"; exit 1; fi
	@grep -q '$(3)' $(ECO1_CONNECTION_FAULTS)/$(1).log \
	  || (tail -3 $(ECO1_CONNECTION_FAULTS)/$(1).log; echo "$(1): no '$(3)'"; exit 1)
	@echo "$(1): fails as it should ($$(grep -m1 -o '$(3).*' $(ECO1_CONNECTION_FAULTS)/$(1).log))"
endef

eco1-connection-faults: flow/metal_eco.tcl
	@mkdir -p $(ECO1_CONNECTION_FAULTS)/$(SLICE)
	@ln -sfn $(abspath $(BUILD_DIR))/$(SLICE)/views $(ECO1_CONNECTION_FAULTS)/$(SLICE)/views
	$(call eco1_connection_fault,no_instance,spare_registers_0_nand9_0\tA\teco1_fault,no instance)
	$(call eco1_connection_fault,no_pin,spare_registers_0_nand2_0\tC\teco1_fault,has no signal pin)
	$(call eco1_connection_fault,no_net,spare_registers_0_nand2_0\tA\tfault_net,no net fault_net)
	$(call eco1_connection_fault,no_tabs,spare_registers_0_nand2_0 A eco1_fault,separated by tabs)

.PHONY: eco1-route eco1-gds eco1-layers-faults eco1-connection-faults


# Every mask of the ECO's GDS is compared with Release 1.1's: only the
# signal layers and vias that the metal-only rule allows may differ.
ECO1_MASKS = klayout -zz -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allowed="M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6" \
  -rd threads=$(THREADS) -r scripts/mask_diff.py

eco1-masks: $(ECO1_DIR)/layout/final.gds $(BUILD_DIR)/$(TOP)/layout/final.gds scripts/mask_diff.py
	@mkdir -p $(ECO1_DIR)/masks
	@$(ECO1_MASKS) -rd start=$(BUILD_DIR)/$(TOP)/layout/final.gds -rd eco=$< -rd out=$(ECO1_DIR)/masks/diff.txt \
	  > $(ECO1_DIR)/masks/diff.log 2>&1; status=$$?; \
	grep ' changed \|MASK DIFF' $(ECO1_DIR)/masks/diff.log; exit $$status

# The comparison must fail on a copy of the slice's GDS with one M1 box
# added.
eco1-masks-faults: $(BUILD_DIR)/$(SLICE)/layout/final.gds scripts/mask_diff.py tests/cases/faults/gds/m1_box.py
	@mkdir -p $(BUILD_DIR)/faults/masks
	@klayout -zz -rd source=$< -rd target=$(BUILD_DIR)/faults/masks/m1_box.gds -r tests/cases/faults/gds/m1_box.py \
	  > $(BUILD_DIR)/faults/masks/m1_box.log 2>&1 || (tail -5 $(BUILD_DIR)/faults/masks/m1_box.log; false)
	@if $(ECO1_MASKS) -rd start=$< -rd eco=$(BUILD_DIR)/faults/masks/m1_box.gds -rd out=$(BUILD_DIR)/faults/masks/diff.txt \
	    > $(BUILD_DIR)/faults/masks/diff.log 2>&1; then echo "m1_box: passed with an M1 box added"; exit 1; fi
	@grep -q 'MASK DIFF FAIL: changed outside the allowed layers: M1$$' $(BUILD_DIR)/faults/masks/diff.log \
	  || (tail -5 $(BUILD_DIR)/faults/masks/diff.log; exit 1)
	@echo "m1_box: fails as it should ($$(grep 'MASK DIFF FAIL' $(BUILD_DIR)/faults/masks/diff.log))"
	@rm $(BUILD_DIR)/faults/masks/m1_box.gds

.PHONY: eco1-masks eco1-masks-faults

# the change's region of the ECO top, its nets highlighted and the other
# routing hidden
eco1-picture: $(ECO1_DIR)/layout/final.def flow/eco_picture.tcl
	DESIGN=$(ECO1_LEVEL) RESOLUTION=0.16 AREA="40 200 135 240" IMAGE=$(ECO1_DIR)/change.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/eco_picture.tcl > $(ECO1_DIR)/picture.log 2>&1

.PHONY: eco1-picture
