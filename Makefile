DESIGN := pucch_rx
BUILD ?= build/$(DESIGN)
BUILD_DIR := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR FLOW_HOME

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

.PHONY: all synth floorplan scan_swap slice_place pdn global_place scan_stitch detail_place place cts route finish gds \
        check-floorplan check-floorplan-fault slice-moved check-vt-share clock-report clock-report-fault netlist \
        equivalence ci test picture congestion signoff FORCE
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
$(eval $(call layout_stage,cts,$(BUILD_DIR)/detail_place/$(DESIGN).odb flow/clock_tree.tcl))
$(eval $(call layout_stage,route,$(BUILD_DIR)/cts/$(DESIGN).odb))
$(eval $(call layout_stage,finish,$(BUILD_DIR)/route/$(DESIGN).odb))

place: detail_place

$(BUILD_DIR)/route/overflow.rpt: $(BUILD_DIR)/route/$(DESIGN).odb
	$(call overflow_report_run,$@)

route: $(BUILD_DIR)/route/overflow.rpt

# layout stream
# KLayout lays the cells' own layouts under the final DEF with the platform's layer map. Its technology file names
# the LEFs relative to the DEF's folder, so a copy is made there. The SRAMs have no layout and stay black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/finish/klayout.lyt: $(BUILD_DIR)/finish/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)/finish

$(BUILD_DIR)/finish/$(DESIGN).gds: $(BUILD_DIR)/finish/$(DESIGN).odb $(BUILD_DIR)/finish/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/finish/$(DESIGN).def \
	    -rd in_files="$(STREAM_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(BUILD_DIR)/finish/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/finish/stream.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/finish/stream.log; exit 1; }

gds: $(BUILD_DIR)/finish/$(DESIGN).gds

# checks
CHECK_STAGE ?= detail_place

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def --chains

# the check must fail on a floorplan with a mirrored bank
check-floorplan-fault: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	! python3 scripts/check_floorplan.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def --fault orientation

slice-moved: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	tclsh flow/slice_moved.tcl $(BUILD_DIR)/slice_place/$(DESIGN).def $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def

check-vt-share: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	python3 scripts/check_vt_share.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def

# insertion delay, skew and SRAM leads of a stage with clock trees, and a report that must fail on a stage without
CLOCK_STAGE ?= cts

clock-report: $(BUILD_DIR)/$(CLOCK_STAGE)/$(DESIGN).odb
	$(call clock_report_run,$(CLOCK_STAGE))
	@cat $(BUILD_DIR)/$(CLOCK_STAGE)/clock_tree.rpt

clock-report-fault: $(BUILD_DIR)/detail_place/$(DESIGN).odb
	! $(call clock_report_run,detail_place)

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

# sign-off from a clean checkout: the layout to GDS, the project's own checks on the finished layout, then the whole
# sign-off run in both modes at every corner. Every part runs, and the target fails if any part does.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
SIGNOFF_ARGS ?=
FINAL_CHECKS := check-floorplan slice-moved check-vt-share clock-report check-reset-x check-scan

signoff: gds
	@status=0; \
	for check in $(FINAL_CHECKS); do \
	    $(MAKE) --no-print-directory BUILD=$(BUILD) CHECK_STAGE=finish EQ_STAGE=finish CLOCK_STAGE=finish $$check \
	        || { echo "FAIL $$check"; status=1; }; \
	done; \
	signoff run signoff/pucch_rx.toml -D build=$(BUILD_DIR) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# a picture of a stage's layout, drawn by OpenROAD
PICTURE_STAGE ?= detail_place
PICTURE_FILE ?= $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).png
PICTURE_RESOLUTION ?= 0.35

picture: $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).odb flow/picture.tcl
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=$(abspath $(PICTURE_FILE)) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# the congestion map of the placed layout with its trees, by OpenROAD's own global router
congestion: $(BUILD_DIR)/cts/$(DESIGN).odb flow/congestion_picture.tcl
	PICTURE_STAGE=cts PICTURE_FILE=$(BUILD_DIR)/cts/congestion.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/congestion_picture.tcl > $(BUILD_DIR)/congestion.log 2>&1

# the simulation checks read the netlists of the stages above
include tools/checks.mk
