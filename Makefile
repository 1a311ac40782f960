DESIGN := pucch_rx
BUILD ?= build/$(DESIGN)
BUILD_DIR := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR FLOW_HOME

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

.PHONY: all synth floorplan scan_swap slice_place pdn global_place scan_stitch detail_place place \
        check-floorplan check-floorplan-fault slice-moved netlist equivalence ci test picture FORCE
.DELETE_ON_ERROR:

all: place

# stamps
# a stage runs again when the content of its inputs or its command changes, never for a date alone: each stamp
# holds the hashes of the inputs and is rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD_DIR)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/pucch_rx.sdc,$(synth_run))

$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth/inputs.sha
	$(synth_run)

synth: $(BUILD_DIR)/synth/$(DESIGN).v

# layout stages, each from the database of the one before
LAYOUT_INPUTS = flow/settings.tcl constraints/pucch_rx.sdc tools/stage.tcl

define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$(LAYOUT_INPUTS) flow/$(1).tcl $(2),$$(call layout_run,$(1)))

$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(BUILD_DIR)/$(1)/inputs.sha
	$$(call layout_run,$(1))

$(1): $(BUILD_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth/$(DESIGN).v))
$(eval $(call layout_stage,scan_swap,$(BUILD_DIR)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,slice_place,$(BUILD_DIR)/scan_swap/$(DESIGN).odb))
$(eval $(call layout_stage,pdn,$(BUILD_DIR)/slice_place/$(DESIGN).odb))
$(eval $(call layout_stage,global_place,$(BUILD_DIR)/pdn/$(DESIGN).odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD_DIR)/global_place/$(DESIGN).odb))
$(eval $(call layout_stage,detail_place,$(BUILD_DIR)/scan_stitch/$(DESIGN).odb))

place: detail_place

# checks
CHECK_STAGE ?= detail_place

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def --chains

# the check must fail on a floorplan with a mirrored bank
check-floorplan-fault: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	! python3 scripts/check_floorplan.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def --fault orientation

slice-moved: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	tclsh flow/slice_moved.tcl $(BUILD_DIR)/slice_place/$(DESIGN).def $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def

# equivalence of the last netlist of a stage with the RTL
EQ_STAGE ?= detail_place

netlist: $(BUILD_DIR)/$(EQ_STAGE)/$(DESIGN).odb
	$(call netlist_run,$(EQ_STAGE))

equivalence: netlist $(BUILD_DIR)/synth/$(DESIGN).v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(BUILD_DIR)/synth/stages $(EQ_DIR)/in/stages
	python3 tools/remove_port.py $(BUILD_DIR)/$(EQ_STAGE)/$(DESIGN).v $(EQ_DIR)/in/net.v scan_out
	$(reference_run)
	$(equivalence_run)

# the flow that runs on every landing goes through detailed placement, because keep-outs hold only once the cells
# are legal, and ends with its checks and the proof of its netlist
ci: check-floorplan check-floorplan-fault slice-moved equivalence

# every landing: the model, the bench with coverage and mutants, this flow and the early sign-off of its layout
test:
	BUILD=$(BUILD) scripts/ci.sh

# a picture of a stage's layout, drawn by OpenROAD
PICTURE_STAGE ?= detail_place
PICTURE_FILE ?= $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).png
PICTURE_RESOLUTION ?= 0.35

picture: $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).odb flow/picture.tcl
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=$(abspath $(PICTURE_FILE)) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# the simulation checks read the netlists of the stages above
include tools/checks.mk
