DESIGN := pucch_rx

# the part: empty for the part at 1.0625 GHz (release 1.4's layout), 1200 for the part at 1.2 GHz, which is
# implemented from release 1.4's sources with the core period at 833 ps, and compact for the compact part, the same
# sources at 941 ps in an outline of its own, and ram128 for the part with 128-word memories, the same sources with
# another memory wrapper at 941 ps in release 1.4's footprint. Each of the three is built from synthesis on in a build
# folder of its own. Every part then takes release 1.8's change of the capture handshake in metal only.
# Targets that serve every part (signoff, release, views-all) run this Makefile once for each.
GRADE ?=
BASE_BUILD ?= build/$(DESIGN)
ifeq ($(GRADE),)
BUILD ?= $(BASE_BUILD)
CORE_PERIOD_PS := 941
else ifeq ($(GRADE),1200)
BUILD ?= $(BASE_BUILD)_1200
CORE_PERIOD_PS := 833
else ifeq ($(GRADE),compact)
BUILD ?= $(BASE_BUILD)_compact
CORE_PERIOD_PS := 941
else ifeq ($(GRADE),ram128)
BUILD ?= $(BASE_BUILD)_ram128
CORE_PERIOD_PS := 941
else
$(error GRADE is empty, 1200, compact or ram128, not $(GRADE))
endif
export GRADE CORE_PERIOD_PS

# the part's SRAM macro and its count: the part with 128-word memories builds each 256x64 memory from two halves
RAM128 := $(filter ram128,$(GRADE))
SRAM_CELL := $(if $(RAM128),fakeram7_128x64,fakeram_256x64)
SRAM_COUNT := $(if $(RAM128),16,8)
export SRAM_CELL SRAM_COUNT
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')
# the part's settings beside the frozen ones, and what its stamps add to the command
GRADE_SETTINGS := $(if $(GRADE),flow/settings_$(GRADE).tcl)
GRADE_ECO_SETTINGS := $(if $(GRADE),eco/settings_$(GRADE).tcl)
GRADE_TAG := $(if $(GRADE), GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS))
BUILD_DIR := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR FLOW_HOME

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the part with 128-word memories takes its own memory wrapper in place of today's
RAM128_WRAPPER := rtl/ram128/sram_256x64.sv
PART_RTL := $(if $(RAM128),$(patsubst rtl/sram_256x64.sv,$(RAM128_WRAPPER),$(RTL)),$(RTL))

# release 1.8's sources: the frozen ones with the patches of eco/, in a copy that make eco-copy writes below
ECO_COPY := build/$(DESIGN)/eco_copy
ECO_SOURCE_PATCHES := eco/rtl.patch eco/capture.patch eco/model.patch eco/cases.patch eco/tb.patch
ECO_RTL := $(addprefix $(ECO_COPY)/,$(PART_RTL))

# release 1.4's RTL, from which the parts at 1.2 GHz, compact and with 128-word memories were laid out before
# release 1.8's metal change
BASE_COPY := build/$(DESIGN)/base_copy
BASE_SOURCE_PATCHES := eco/rtl.patch
BASE_RTL := $(addprefix $(BASE_COPY)/,$(PART_RTL))

include tools/tools.mk

.PHONY: all synth floorplan scan_swap slice_place pdn global_place scan_stitch detail_place place cts route finish gds \
        check-floorplan check-floorplan-fault slice-moved check-vt-share clock-report clock-report-fault netlist \
        equivalence ci test picture congestion signoff release views check-views-fault slice-moved-fault pin-table \
        power-groups ir-condition frozen-pins footprint path-classes gcell-cuts route-trace eco_setup eco_hold eco_finish eco eco-timing eco-compare \
        part-signoff part-ir part-release base-layout views-all late-cones late-cones-fault gds-compare gds-compare-fault \
        eco_spare eco_spare_finish spare spare-hold-list eco_rehearsal rehearsal check-spares check-spares-fault check-scan-fault \
        spare-picture eco-copy eco-synth eco-match check-cases check-cases-fault change-picture FORCE
.DELETE_ON_ERROR:

all: views

# stamps
# a stage runs again when the content of its inputs or its command changes, never for a date alone: each stamp
# holds the hashes of the inputs and is rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
# the parts after the first synthesize release 1.4's RTL, the base copy above, with the same script
SYNTH_RTL = $(if $(GRADE),$(BASE_RTL),$(RTL))
SYNTH_PREREQ = $(if $(GRADE),$(BASE_COPY)/copied)

$(BUILD_DIR)/synth/inputs.sha: $(SYNTH_PREREQ) FORCE
	$(call stamp,$(SYNTH_RTL) tools/synth.tcl constraints/pucch_rx.sdc,$(synth_run)$(GRADE_TAG))

$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth/inputs.sha
	$(synth_run)

synth: $(BUILD_DIR)/synth/$(DESIGN).v

# layout stages, each from the database of the one before
LAYOUT_INPUTS = flow/settings.tcl constraints/pucch_rx.sdc tools/stage.tcl $(GRADE_SETTINGS)

define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$(LAYOUT_INPUTS) flow/$(1).tcl $(2),$$(call layout_run,$(1))$(GRADE_TAG))

$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(BUILD_DIR)/$(1)/inputs.sha
	$$(call layout_run,$(1))

$(1): $(BUILD_DIR)/$(1)/$(DESIGN).odb
endef

# the compact part keeps release 1.0's pins in their order along each edge, spaced for its own die
FLOORPLAN_PINS := flow/pins_1.0.tcl $(if $(filter compact,$(GRADE)),flow/pins_respace.tcl)

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth/$(DESIGN).v $(FLOORPLAN_PINS)))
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

# timing-margin ECO on release 1.1's routed layout, which the stages above rebuild exactly: Vt swaps for setup at
# SS, delay cells for hold at FF with their routes, then fill. Each stage writes a folder of its own.
ECO_INPUTS = flow/settings.tcl eco/settings.tcl constraints/func.sdc constraints/shift.sdc constraints/pucch_rx.sdc \
    tools/eco_stage.tcl $(GRADE_SETTINGS) $(GRADE_ECO_SETTINGS)

# $(1) stage, $(2) inputs, $(3) script of eco/ when it is not named after the stage, $(4) settings of the run
define eco_stage
$(BUILD_DIR)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$(ECO_INPUTS) eco/$(or $(3),$(subst eco_,,$(1))).tcl $(2),$$(call eco_run,$(1),$(if $(3),ECO_SCRIPT=$(3) )$(4))$(GRADE_TAG))

$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(BUILD_DIR)/$(1)/inputs.sha
	$$(call eco_run,$(1),$(if $(3),ECO_SCRIPT=$(3) )$(4))

$(1): $(BUILD_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call eco_stage,eco_setup,$(BUILD_DIR)/route/$(DESIGN).odb))
$(eval $(call eco_stage,eco_hold,$(BUILD_DIR)/eco_setup/$(DESIGN).odb))
$(eval $(call eco_stage,eco_finish,$(BUILD_DIR)/eco_hold/$(DESIGN).odb))

eco: eco_finish

# spare cells on release 1.2's layout before fill (release 1.3): the groups are planned on its free sites, then
# placed, tied, clocked and routed, and the layout is finished in a stage of its own, so that eco_finish still
# rebuilds release 1.2
SPARE_HOLD_LIST := eco/spare_hold$(GRADE_SUFFIX).tsv
SPARE_INPUTS = eco/spare_settings.tcl $(SPARE_HOLD_LIST) scripts/spare_plan.py flow/clock_tree.tcl \
    $(BUILD_DIR)/eco_hold/$(DESIGN).odb $(BUILD_DIR)/eco_hold/$(DESIGN).def $(BUILD_DIR)/route/$(DESIGN).def

# the compact part's west strip has no free window within 10 um of its south-west corner, so its search reaches 14
spare_plan_run = mkdir -p $(BUILD_DIR)/eco_spare && python3 scripts/spare_plan.py $(BUILD_DIR)/eco_hold/$(DESIGN).def \
    --swapped-from $(BUILD_DIR)/route/$(DESIGN).def -o $(BUILD_DIR)/eco_spare/spares.tsv --log $(BUILD_DIR)/eco_spare/plan.rpt$(if \
    $(filter compact,$(GRADE)), --search 14)

$(BUILD_DIR)/eco_spare/inputs.sha: $(SPARE_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS) eco/spare.tcl $(SPARE_INPUTS),$(spare_plan_run) && $(call eco_run,eco_spare))

$(BUILD_DIR)/eco_spare/$(DESIGN).odb: $(BUILD_DIR)/eco_spare/inputs.sha
	$(spare_plan_run)
	$(call eco_run,eco_spare)

eco_spare: $(BUILD_DIR)/eco_spare/$(DESIGN).odb

$(eval $(call eco_stage,eco_spare_finish,$(BUILD_DIR)/eco_spare/$(DESIGN).odb,finish,FINISH_INPUT=eco_spare))

spare: eco_spare_finish

# a metal-only change: a patch of eco/patches on a finished layout, in a stage of its own that routes only the nets
# whose pins change and holds every other net's wiring, M6 to M9 and the vias above M5, then a stage that finishes it
# for sign-off and the views, its GDS, and the sign-off items of a metal change (frozen base layers, equivalence and
# timing) in a run of their own
METAL_SCRIPTS := eco/metal_settings.tcl eco/metal_patch.tcl eco/metal_route.tcl scripts/metal_def.py scripts/metal_diff.py

# $(1) stage, $(2) patch, $(3) the finished stage that it changes
define metal_stages
$(call eco_stage,$(1),$(addprefix $(BUILD_DIR)/$(3)/$(DESIGN),.odb .def) $(METAL_SCRIPTS) $(2),metal,METAL_BASE=$(3) METAL_PATCH=$(2))
$(call eco_stage,$(1)_finish,$(BUILD_DIR)/$(1)/$(DESIGN).odb,metal_finish,FINISH_INPUT=$(1))
endef

$(eval $(call metal_stages,eco_rehearsal,eco/patches/rehearsal.eco,eco_spare_finish))

# release 1.4's change of report word 0 bit 7, in metal only
$(eval $(call metal_stages,eco_n_floor,eco/patches/n_floor.eco,eco_spare_finish))

# release 1.8's change of the capture handshake, in metal only on each part's finished layout: release 1.4's for the
# part at 1.0625 GHz and the spare stage's for the others. Each part's netlist has its own names, so each has its own
# patch.
CAPTURE_BASE := $(if $(GRADE),eco_spare_finish,eco_n_floor_finish)
CAPTURE_PATCH := eco/patches/capture$(GRADE_SUFFIX).eco
$(eval $(call metal_stages,eco_capture,$(CAPTURE_PATCH),$(CAPTURE_BASE)))

REHEARSAL_OUT ?= $(BUILD_DIR)/signoff_rehearsal

rehearsal: eco_rehearsal_finish
	$(MAKE) --no-print-directory BUILD=$(BUILD) FINAL_STAGE=eco_rehearsal_finish gds
	signoff run signoff/pucch_rx_rehearsal.toml -D build=$(BUILD_DIR) --only frozen,equiv,timing -j 8 --out $(REHEARSAL_OUT)

.PHONY: eco_rehearsal_finish metal-diff-fault eco_n_floor eco_n_floor_finish eco_capture eco_capture_finish base-copy

# releases 1.4 and 1.8 change the function in metal only. The frozen RTL, bench, model and cases stay as they are, so
# that release 1.3 still rebuilds; the patches of eco/ go onto a copy, whose cases the patched model generates again
# and whose design file every part's sign-off reads. The patched bench names the copy's cases from the project's
# root, so the copy always stands in the default build folder, whatever BUILD is.

$(ECO_COPY)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(RAM128_WRAPPER) $(sort $(wildcard tb/*.sv model/*.py)) design.json scripts/eco_design.py $(ECO_SOURCE_PATCHES),copy)

$(ECO_COPY)/design.json: $(ECO_COPY)/inputs.sha
	rm -rf $(addprefix $(ECO_COPY)/,rtl tb model tests)
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl tb model $(ECO_COPY)/
	for patch in $(ECO_SOURCE_PATCHES); do \
	    patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO_COPY)/model/gen_cases.py --out $(ECO_COPY)/tests/cases
	python3 scripts/eco_design.py design.json $(ECO_COPY) -o $@
	python3 scripts/eco_design.py design.json $(ECO_COPY) --period-ns 0.833 -o $(ECO_COPY)/design_1200.json
	python3 scripts/eco_design.py design.json $(ECO_COPY) --replace rtl/sram_256x64.sv=$(RAM128_WRAPPER) \
	    --macro fakeram7_128x64 -o $(ECO_COPY)/design_ram128.json

eco-copy: $(ECO_COPY)/design.json

$(BASE_COPY)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(RAM128_WRAPPER) $(BASE_SOURCE_PATCHES),copy)

$(BASE_COPY)/copied: $(BASE_COPY)/inputs.sha
	rm -rf $(BASE_COPY)/rtl && cp -r rtl $(BASE_COPY)/
	for patch in $(BASE_SOURCE_PATCHES); do \
	    patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d $(BASE_COPY) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

base-copy: $(BASE_COPY)/copied

# the copy's cases against the locked ones: the locked stimulus a prefix of the copy's, the locked reports the same
# but for report word 0 bit 7, and bit 7 both 1 and 0 in every run
CASES_CHECK = $(BUILD_DIR)/checks/cases
compare_cases = python3 scripts/compare_cases.py --locked tests/cases --copy $(ECO_COPY)/tests/cases

check-cases: $(ECO_COPY)/design.json
	@mkdir -p $(CASES_CHECK)
	@$(compare_cases) > $(CASES_CHECK)/compare.log; status=$$?; cat $(CASES_CHECK)/compare.log; exit $$status

# and must fail on a copied word with another bit changed, and on a run whose bit 7 is always 0; a crash is no
# catch, so the exit code and the reason are both read
check-cases-fault: $(ECO_COPY)/design.json
	@mkdir -p $(CASES_CHECK)
	@$(compare_cases) --fault other_bit > $(CASES_CHECK)/other_bit.log; test $$? -eq 1 \
	    && grep -m 1 '^FAIL decisions: report 0 word 0 differs in bit 6 as well' $(CASES_CHECK)/other_bit.log \
	    || { echo "FAIL the case comparison does not fail on a copied word with bit 6 changed"; exit 1; }
	@$(compare_cases) --fault no_floor > $(CASES_CHECK)/no_floor.log; test $$? -eq 1 \
	    && grep -m 1 '^FAIL workload: bit 7 is 0 in all of its' $(CASES_CHECK)/no_floor.log \
	    || { echo "FAIL the case comparison does not fail on a run whose bit 7 is always 0"; exit 1; }

# the copy synthesized as the frozen design is, by the same script with the same settings
$(BUILD_DIR)/eco_synth/inputs.sha: $(ECO_COPY)/design.json FORCE
	$(call stamp,$(ECO_RTL) tools/synth.tcl constraints/pucch_rx.sdc,$(call synth_command,$(BUILD_DIR)/eco_synth,$(ECO_RTL)))

$(BUILD_DIR)/eco_synth/$(DESIGN).v: $(BUILD_DIR)/eco_synth/inputs.sha
	$(call synth_command,$(BUILD_DIR)/eco_synth,$(ECO_RTL))

eco-synth: $(BUILD_DIR)/eco_synth/$(DESIGN).v

# the netlist patch's own check ahead of sign-off's proof: the part's finished netlist before release 1.8's change
# with the patch applied, against the copy's synthesis, register input by register input on the same random
# register values, with Nocc's upper bits held at 0 in half of them so that the floor compare goes both ways.
# Without the patch it must fail.
eco_match = python3 scripts/netlist_match.py $(BUILD_DIR)/$(CAPTURE_BASE)/$(DESIGN).v $(BUILD_DIR)/eco_synth/$(DESIGN).v \
    --zero u_detector.nocc:32:8-31

eco-match: $(BUILD_DIR)/eco_synth/$(DESIGN).v $(BUILD_DIR)/$(CAPTURE_BASE)/$(DESIGN).odb
	$(eco_match) --patch $(CAPTURE_PATCH)
	@if $(eco_match) > $(BUILD_DIR)/eco_synth/match_unpatched.log; then echo "FAIL the match passes without the patch"; exit 1; fi
	@grep -m 1 '^FAIL' $(BUILD_DIR)/eco_synth/match_unpatched.log | sed 's/^FAIL/without the patch: FAIL/'

# the registers that release 1.2's sign-off holds under the spare clocks' floor at FF, from a sign-off run's timing
# folder (SIGNOFF_TIMING) and its name (RUN). The part at 1.2 GHz takes its list from its own layout before fill,
# timed by eco-timing, since no sign-off run times that layout.
ifeq ($(GRADE),)
spare-hold-list:
	python3 scripts/spare_hold_list.py $(or $(SIGNOFF_TIMING),$(error give SIGNOFF_TIMING=FOLDER of a sign-off run's timing)) \
	    --run $(or $(RUN),$(error give RUN=NAME of the run)) -o $(SPARE_HOLD_LIST)
else
spare-hold-list:
	$(MAKE) --no-print-directory TIMING_STAGE=eco_hold eco-timing
	python3 scripts/spare_hold_list.py $(BUILD_DIR)/eco_hold/timing --stage eco_hold \
	    --run $(or $(RUN),$(error give RUN=NAME of the run)) -o $(SPARE_HOLD_LIST)
endif

# setup endpoints at SS under the margin of the part at 833 ps, and the cells of their cones, from a sign-off run's
# timing folder (SIGNOFF_TIMING) and its netlist (NETLIST)
LATE_CONES_MARGIN ?= 108
late_cones = python3 scripts/late_cones.py \
    $(or $(SIGNOFF_TIMING),$(error give SIGNOFF_TIMING=FOLDER of a sign-off run's timing))/func/SS/sta.tsv \
    $(or $(NETLIST),$(error give NETLIST=FILE of that run's final netlist)) --margin $(LATE_CONES_MARGIN)

late-cones:
	@mkdir -p $(BUILD_DIR)/checks
	$(late_cones) -o $(BUILD_DIR)/checks/late_cones.tsv

# and must fail on an endpoint that is not in the netlist; a crash is no catch, so the exit code and the reason are
# both read
late-cones-fault:
	@mkdir -p $(BUILD_DIR)/checks
	@$(late_cones) --fault unknown_endpoint > $(BUILD_DIR)/checks/late_cones_fault.log 2>&1; test $$? -eq 1 \
	    && grep -m 1 '^FAIL endpoint .*_renamed/D: no instance ' $(BUILD_DIR)/checks/late_cones_fault.log \
	    || { echo "FAIL the cone count does not fail on an endpoint missing from the netlist"; exit 1; }

# the layout that is streamed, checked, signed off and handed over: release 1.8's metal change on every part
FINAL_STAGE ?= eco_capture_finish
export FINAL_STAGE
FINAL_DIR := $(BUILD_DIR)/$(FINAL_STAGE)

# a layout with a metal change is simulated and signed off with the patched copy: its RTL, bench and cases, and its
# synthesized netlist
ECO_FINAL := $(filter eco_n_floor% eco_capture%,$(FINAL_STAGE))
COPY_SOURCES := $(or $(ECO_FINAL),$(GRADE))
BENCH_SOURCES := $(if $(COPY_SOURCES),$(ECO_COPY)/)
BENCH_PREREQ := $(if $(COPY_SOURCES),$(ECO_COPY)/design.json)
SYNTH_NETLIST ?= $(if $(ECO_FINAL),$(BUILD_DIR)/eco_synth/$(DESIGN).v,$(BUILD_DIR)/synth/$(DESIGN).v)
# the wrapper bench of the part with 128-word memories reads today's wrapper from a renamed copy in the build folder
SIGNOFF_SOURCES := $(if $(ECO_FINAL),eco-copy eco-synth,$(if $(GRADE),eco-copy)) $(if $(RAM128),$(BUILD_DIR)/ref/sram_256x64_ref.sv)
BENCH_PERIOD_NS := $(CORE_PERIOD_NS)

# the comparison with the base must fail on a metal stage's layout with one segment of a held net moved
METAL_STAGE ?= $(if $(ECO_FINAL),eco_capture,eco_rehearsal)
METAL_STAGE_BASE := $(if $(filter eco_capture,$(METAL_STAGE)),$(CAPTURE_BASE),eco_spare_finish)
METAL_HELD = $(or $(shell sed -n 's/^set held_layers {\(.*\)}$$/\1/p' eco/metal_settings.tcl),$(error no held_layers in eco/metal_settings.tcl))

metal-diff-fault: $(BUILD_DIR)/$(METAL_STAGE)/$(DESIGN).odb
	@mkdir -p $(BUILD_DIR)/checks/metal
	@python3 scripts/metal_diff.py $(BUILD_DIR)/$(METAL_STAGE_BASE)/$(DESIGN).def $(BUILD_DIR)/$(METAL_STAGE)/$(DESIGN).def \
	    $(BUILD_DIR)/$(METAL_STAGE)/touched.txt --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --hold "$(METAL_HELD)" \
	    --fault segment_moved > $(BUILD_DIR)/checks/metal/segment_moved.log; test $$? -eq 1 \
	    && grep -q '^FAIL held nets with other wiring' $(BUILD_DIR)/checks/metal/segment_moved.log \
	    || { echo "FAIL the comparison with the base passes with a held net's segment moved"; exit 1; }
	@grep -h -m 1 '^FAIL held nets with other wiring' $(BUILD_DIR)/checks/metal/segment_moved.log | sed 's/^FAIL/caught the moved segment:/'

# a stage's own timing as sign-off times it, one session for each mode and corner, and the endpoint slack beside a
# sign-off run's timing folder (SIGNOFF_TIMING), such as build/pucch_rx/signoff/timing
TIMING_STAGE ?= $(FINAL_STAGE)
TIMING_DIR = $(BUILD_DIR)/$(TIMING_STAGE)/timing

eco-timing: $(BUILD_DIR)/$(TIMING_STAGE)/$(DESIGN).odb
	@rm -f $(BUILD_DIR)/$(TIMING_STAGE)/signoff.spef && mkdir -p $(TIMING_DIR)
	$(call eco_extract_run,$(TIMING_STAGE))
	@for mode in func shift; do for corner in slow fast; do \
	    $(call eco_timing_run,$(TIMING_STAGE),$$mode,$$corner) || exit 1; \
	    cat $(TIMING_DIR)/$${mode}_$$corner.summary; \
	done; done | tee $(TIMING_DIR)/summary.rpt

eco-compare:
	@test -d "$(SIGNOFF_TIMING)" || { echo "give SIGNOFF_TIMING=FOLDER of a sign-off run's timing"; exit 1; }
	@for run in "setup func slow SS 50" "hold func fast FF 20" "hold shift fast FF 20" "hold func slow SS 30"; do \
	    set -- $$run; \
	    python3 scripts/eco_compare.py $(TIMING_DIR)/$$2_$$3.tsv $(SIGNOFF_TIMING)/$$2/$$4/sta.tsv --check $$1 --below $$5 \
	        --title "$$1 slack, $$2 mode at $$4, own timing beside sign-off's" || exit 1; echo; \
	done | tee $(TIMING_DIR)/compare.rpt

$(BUILD_DIR)/route/overflow.rpt: $(BUILD_DIR)/route/$(DESIGN).odb
	$(call overflow_report_run,$@)

route: $(BUILD_DIR)/route/overflow.rpt

# layout stream
# KLayout lays the cells' own layouts under the final DEF with the platform's layer map. Its technology file names
# the LEFs relative to the DEF's folder, so a copy is made there. The SRAMs have no layout and stay black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef
STREAM_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/klayout.lyt: $(FINAL_DIR)/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(STREAM_LEFS) --reference-dir $(FINAL_DIR)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(SRAM_CELL)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	    -rd in_files="$(STREAM_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(FINAL_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/stream.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/stream.log; exit 1; }
	python3 scripts/gds_clear_dates.py $@ >> $(FINAL_DIR)/stream.log 2>&1 || { tail -5 $(FINAL_DIR)/stream.log; rm -f $@; exit 1; }

gds: $(FINAL_DIR)/$(DESIGN).gds

# KLayout dates the library and every structure when it streams, so two streams of one layout differ in those fields
# alone; the stream above clears them. The comparison tells date fields from content and must fail on a stream with
# one coordinate moved. GDS_OTHER names the stream to compare with, such as an earlier run's.
gds-compare: $(FINAL_DIR)/$(DESIGN).gds
	python3 scripts/gds_compare.py $(FINAL_DIR)/$(DESIGN).gds $(or $(GDS_OTHER),$(error give GDS_OTHER=FILE of the other stream))

gds-compare-fault: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(BUILD_DIR)/checks
	@python3 scripts/gds_compare.py $< $< --fault coordinate > $(BUILD_DIR)/checks/gds_coordinate.log; test $$? -eq 1 \
	    && grep -m 1 '^FAIL content: XY record' $(BUILD_DIR)/checks/gds_coordinate.log \
	    || { echo "FAIL the stream comparison passes with a coordinate moved"; exit 1; }

# hand-off views, taken from the final layout, which make builds first if it is missing or out of date
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_work
VIEW_CORNERS := SS TT FF
FINISH_FILES := $(addprefix $(FINAL_DIR)/$(DESIGN),.odb .v .spef .gds)
SIGNOFF_SDC := constraints/func.sdc constraints/shift.sdc constraints/pucch_rx.sdc
HANDOFF_MODES := func shift
# layouts from release 1.3 on carry spare cells, whose list goes with the views
SPARE_VIEW := $(if $(filter finish eco_finish,$(FINAL_STAGE)),,_spares.tsv)
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef $(VIEW_CORNERS:%=_%.lib) .v .spef .gds $(SPARE_VIEW)) \
    $(HANDOFF_MODES:%=$(VIEWS_DIR)/%.sdc)

$(VIEWS_WORK)/inputs.sha: $(FINAL_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(FINISH_FILES) flow/settings.tcl flow/views.tcl $(SIGNOFF_SDC),$(call views_run,VIEW) $(FINAL_STAGE))

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_WORK)/inputs.sha
	$(call views_run,abstract)

# the timing models read the functional constraints without the ports' driving cells, so that the top level's own
# drivers are the only ones counted
$(VIEWS_WORK)/sdc/func.sdc: constraints/func.sdc constraints/pucch_rx.sdc
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell\b' constraints/pucch_rx.sdc > $(@D)/pucch_rx.sdc
	! grep -n set_driving_cell $(@D)/pucch_rx.sdc
	cp constraints/func.sdc $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/inputs.sha $(VIEWS_WORK)/sdc/func.sdc
	$(call views_run,$*)

$(addprefix $(VIEWS_DIR)/$(DESIGN),.v .spef .gds): $(VIEWS_DIR)/%: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

# the spare cells of the final layout, one line each, with the run that RUN names
$(VIEWS_DIR)/$(DESIGN)_spares.tsv: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(@D)
	python3 scripts/spare_list.py write $(FINAL_DIR)/$(DESIGN).def -o $@ --run $(or $(RUN),unnamed)

# the hand-off constraints of each mode, which stand alone, with the port budgets against reference pins of the
# finished layout
$(VIEWS_DIR)/%.sdc: $(VIEWS_WORK)/inputs.sha
	$(call views_run,sdc_$*)

# each view reads back before it is handed over: the abstract in OpenROAD with the technology LEF, with a pin for
# every port of the final netlist and M7 free over the bands, and the timing models in OpenSTA, with every port and
# each clock's minimum period and each clocked output's delay greater at SS than at TT and at TT than at FF
check_views = VIEWS_DIR=$(1) VIEW_CHECK=abstract openroad -no_splash -exit flow/check_views.tcl \
    && VIEWS_DIR=$(1) VIEW_CHECK=models sta -no_splash -exit flow/check_views.tcl

# the hand-off constraints read back in OpenSTA with the final netlist and its SPEF, at SS and FF, in a session each
# that has no CORE_PERIOD_PS, with clk_core at the part's period in functional mode and at 10 ns in shift mode
HANDOFF_CORNERS := SS FF
check_handoff = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    period=$$([ $$mode = func ] && echo $(CORE_PERIOD_PS) || echo 10000); \
    env -u CORE_PERIOD_PS VIEWS_DIR=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_PERIOD_PS=$$period \
    sta -no_splash -exit flow/check_handoff.tcl \
    > $(2)/handoff_$${mode}_$$corner.log 2>&1 || { grep -h '^FAIL\|Error' $(2)/handoff_$${mode}_$$corner.log; exit 1; }; \
    grep -h '^hand-off' $(2)/handoff_$${mode}_$$corner.log; done; done

views: $(VIEWS)
	$(call check_views,$(VIEWS_DIR))
	$(if $(SPARE_VIEW),python3 scripts/spare_list.py check $(VIEWS_DIR)/$(DESIGN)_spares.tsv $(FINAL_DIR)/$(DESIGN).def)
	@( $(call check_handoff,$(VIEWS_DIR),$(VIEWS_WORK)) ) > $(VIEWS_WORK)/handoff.rpt || { cat $(VIEWS_WORK)/handoff.rpt; exit 1; }
	@cat $(VIEWS_WORK)/handoff.rpt

# the checks must fail on the abstract as first written, with M7 blocked over the bands, on an abstract and a
# model without one pin, on a fast model with the slow times, and on one with a slow minimum period alone
FAULT_DIR := $(VIEWS_WORK)/fault

check-views-fault: views
	@for fault in bands lef-pin lib-pin corner period; do \
	    rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR) && cp $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/$(DESIGN).v $(FAULT_DIR); \
	    case $$fault in \
	    bands) cp $(VIEWS_WORK)/$(DESIGN).lef $(FAULT_DIR);; \
	    lef-pin) sed '/^  PIN rpt_valid$$/,/^  END rpt_valid$$/d' $(VIEWS_DIR)/$(DESIGN).lef > $(FAULT_DIR)/$(DESIGN).lef;; \
	    lib-pin) sed '/^    pin("rpt_valid") {$$/,/^    }$$/d' $(VIEWS_DIR)/$(DESIGN)_TT.lib > $(FAULT_DIR)/$(DESIGN)_TT.lib;; \
	    corner) sed 's/^library ($(DESIGN)$(GRADE_SUFFIX)_SS)/library ($(DESIGN)$(GRADE_SUFFIX)_FF)/' $(VIEWS_DIR)/$(DESIGN)_SS.lib > $(FAULT_DIR)/$(DESIGN)_FF.lib;; \
	    period) sed '/timing_type : minimum_period;/,/^      }$$/ s/values("[0-9.]*")/values("9999")/' \
	        $(VIEWS_DIR)/$(DESIGN)_FF.lib > $(FAULT_DIR)/$(DESIGN)_FF.lib;; \
	    esac; \
	    if ( $(call check_views,$(FAULT_DIR)) ) > $(VIEWS_WORK)/fault_$$fault.log 2>&1; then \
	        echo "FAIL the view checks pass with the $$fault fault"; exit 1; \
	    fi; \
	    grep -q '^FAIL' $(VIEWS_WORK)/fault_$$fault.log || { echo "FAIL the view checks stop on the $$fault fault without naming it"; exit 1; }; \
	    grep -h -m 1 '^FAIL' $(VIEWS_WORK)/fault_$$fault.log | sed "s/^FAIL/caught the $$fault fault:/"; \
	done
	@for fault in $(if $(SPARE_VIEW),line_removed spare_moved state_changed); do \
	    python3 scripts/spare_list.py check $(VIEWS_DIR)/$(DESIGN)_spares.tsv $(FINAL_DIR)/$(DESIGN).def --fault $$fault \
	        > $(VIEWS_WORK)/fault_$$fault.log; test $$? -eq 1 || { echo "FAIL the spare list check passes with $$fault"; exit 1; }; \
	    grep -h -m 1 '^FAIL' $(VIEWS_WORK)/fault_$$fault.log | sed "s/^FAIL/caught the $$fault fault:/"; \
	done
	@for fault in sdc-name sdc-source sdc-period; do \
	    rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR) && cp $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/*.sdc $(FAULT_DIR); \
	    case $$fault in \
	    sdc-name) sed 's/get_ports rpt_ready\]/get_ports rpt_redy]/' $(VIEWS_DIR)/func.sdc > $(FAULT_DIR)/func.sdc;; \
	    sdc-source) sed '1i source /opt/signoff/sdc.tcl' $(VIEWS_DIR)/func.sdc > $(FAULT_DIR)/func.sdc;; \
	    sdc-period) sed '/^if {\[info exists CORE_PERIOD_PS\]} {$$/i set CORE_PERIOD_PS 900' $(VIEWS_DIR)/func.sdc > $(FAULT_DIR)/func.sdc;; \
	    esac; \
	    if ( $(call check_handoff,$(FAULT_DIR),$(FAULT_DIR)) ) > $(VIEWS_WORK)/fault_$$fault.log 2>&1; then \
	        echo "FAIL the hand-off check passes with the $$fault fault"; exit 1; \
	    fi; \
	    grep -q '^FAIL' $(VIEWS_WORK)/fault_$$fault.log || { echo "FAIL the hand-off check stops on the $$fault fault without naming it"; exit 1; }; \
	    grep -h -m 1 '^FAIL' $(VIEWS_WORK)/fault_$$fault.log | sed "s/^FAIL/caught the $$fault fault:/"; \
	done

# checks
CHECK_STAGE ?= detail_place

# the settings of the compact part and of the part with 128-word memories stand complete in a file of their own,
# which the check reads alone
check_floorplan = python3 scripts/check_floorplan.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def \
    $(if $(filter compact ram128,$(GRADE)),--settings flow/settings_$(GRADE).tcl --limits signoff/pucch_rx_$(GRADE).limits.toml)

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	$(check_floorplan) --chains

# the check must fail on a floorplan with a mirrored bank, on the die of the outline first frozen, on a pin
# moved from where release 1.0 put it (on the compact part, two pins swapped along their edge), and on a chain
# that bypasses one of its flops
PIN_FAULT := $(if $(filter compact,$(GRADE)),pin_swapped,pin_moved)

check-floorplan-fault: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	! $(check_floorplan) --fault orientation
	! $(check_floorplan) --fault outline
	! $(check_floorplan) --fault $(PIN_FAULT)
	! $(check_floorplan) --chains --fault unlink

slice-moved: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	tclsh flow/slice_moved.tcl $(BUILD_DIR)/slice_place/$(DESIGN).def $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def

# the count must fail on a layout in which one crossbar output register is moved to the bottom row
slice-moved-fault: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	sed -E '0,/xbar_q.*FIXED \( [0-9]+ [0-9]+ \)/s/(xbar_q.*FIXED \( [0-9]+ )[0-9]+/\10/' \
	    $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def > $(BUILD_DIR)/$(CHECK_STAGE)/moved.def
	! tclsh flow/slice_moved.tcl $(BUILD_DIR)/slice_place/$(DESIGN).def $(BUILD_DIR)/$(CHECK_STAGE)/moved.def

check-vt-share: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb
	python3 scripts/check_vt_share.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def

# spare cells of release 1.3's final layout, against the stage's plan and release 1.2's layout before fill; the
# delay cells of the spare stage's hold step are the only other cells it may add
SPARE_FINAL = $(BUILD_DIR)/eco_spare_finish/$(DESIGN).def
spare_check = python3 scripts/spare_check.py $(SPARE_FINAL) --start $(BUILD_DIR)/eco_hold/$(DESIGN).def \
    --plan $(BUILD_DIR)/eco_spare/spares.tsv --allow-added '^eco_spare_hold_'

check-spares: $(BUILD_DIR)/eco_spare_finish/$(DESIGN).odb
	$(spare_check)

# and must fail with one group taken out; a crash is no catch, so the exit code and the reason are both read
check-spares-fault: $(BUILD_DIR)/eco_spare_finish/$(DESIGN).odb
	@mkdir -p $(BUILD_DIR)/checks/spares
	@$(spare_check) --fault group_removed > $(BUILD_DIR)/checks/spares/group_removed.log; test $$? -eq 1 \
	    && grep -m 1 'planned spares are not in the layout' $(BUILD_DIR)/checks/spares/group_removed.log \
	    || { echo "FAIL the spare check does not fail with a group removed"; exit 1; }

# the scan trace must fail on a chain that bypasses one of its flops, which the spare exception must not pass
check-scan-fault: $(BUILD_DIR)/$(EQ_STAGE)/$(DESIGN).v
	@mkdir -p $(BUILD_DIR)/checks/scan
	@python3 scripts/scan_chains.py $(BUILD_DIR)/$(EQ_STAGE)/$(DESIGN).v $(BUILD_DIR)/checks/scan/unlink.memh --fault unlink \
	    > $(BUILD_DIR)/checks/scan/unlink.log; test $$? -eq 1 \
	    && grep -m 1 '^SCAN FAIL .* on no chain, among them' $(BUILD_DIR)/checks/scan/unlink.log \
	    || { echo "FAIL the scan trace does not fail on an unlinked flop"; exit 1; }

# the groups over the final layout, drawn by OpenROAD
spare-picture: $(BUILD_DIR)/eco_spare_finish/$(DESIGN).odb flow/spare_picture.tcl
	@rm -f $(BUILD_DIR)/eco_spare_finish/spares.png
	PICTURE_STAGE=eco_spare_finish PICTURE_FILE=$(BUILD_DIR)/eco_spare_finish/spares.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/spare_picture.tcl > $(BUILD_DIR)/spare_picture.log 2>&1
	@test -s $(BUILD_DIR)/eco_spare_finish/spares.png || { echo "no picture written"; exit 1; }

# a metal change's changed nets, used spares and tied gates over the cells around them, drawn by OpenROAD: release
# 1.8's by default, release 1.4's with CHANGE_STAGE=eco_n_floor
CHANGE_STAGE ?= eco_capture
CHANGE_DIR = $(BUILD_DIR)/$(CHANGE_STAGE)_finish

change-picture: $(CHANGE_DIR)/$(DESIGN).odb flow/change_picture.tcl scripts/change_shapes.py
	@rm -f $(CHANGE_DIR)/change.png
	python3 scripts/change_shapes.py $(CHANGE_DIR)/$(DESIGN).def $(BUILD_DIR)/$(CHANGE_STAGE)/touched.txt \
	    $(BUILD_DIR)/$(CHANGE_STAGE)/eco.rpt --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef -o $(CHANGE_DIR)/change.tcl
	PICTURE_STAGE=$(CHANGE_STAGE)_finish PICTURE_SHAPES=$(CHANGE_DIR)/change.tcl \
	    PICTURE_FILE=$(CHANGE_DIR)/change.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads 4 -exit flow/change_picture.tcl > $(BUILD_DIR)/change_picture.log 2>&1
	@test -s $(CHANGE_DIR)/change.png || { echo "no picture written"; exit 1; }

# insertion delay, skew and SRAM leads of a stage with clock trees, and a report that must fail on a stage without
CLOCK_STAGE ?= cts

clock-report: $(BUILD_DIR)/$(CLOCK_STAGE)/$(DESIGN).odb
	$(call clock_report_run,$(CLOCK_STAGE))
	@cat $(BUILD_DIR)/$(CLOCK_STAGE)/clock_tree.rpt

# and on a stage with trees where one SRAM's clock pin bypasses its gate, or where a hold buffer drives an SRAM input
clock-report-fault: $(BUILD_DIR)/detail_place/$(DESIGN).odb $(BUILD_DIR)/$(CLOCK_STAGE)/$(DESIGN).odb
	! $(call clock_report_run,detail_place)
	! CLOCK_FAULT=ungated $(call clock_report_run,$(CLOCK_STAGE))
	grep -m 1 'is not driven by a clock gate' $(BUILD_DIR)/$(CLOCK_STAGE)/clock_report.log
	! CLOCK_FAULT=held $(call clock_report_run,$(CLOCK_STAGE))
	grep -m 1 'hold buffers drive SRAM inputs' $(BUILD_DIR)/$(CLOCK_STAGE)/clock_report.log

# the worst paths of a stage by class (into and out of each SRAM, and by unit), and the global router's usage gcell
# by gcell at the track budget's cuts
PATH_STAGE ?= $(FINAL_STAGE)

path-classes: $(BUILD_DIR)/$(PATH_STAGE)/$(DESIGN).odb
	$(call path_classes_run,$(PATH_STAGE))
	@cat $(BUILD_DIR)/$(PATH_STAGE)/path_classes.rpt $(BUILD_DIR)/$(PATH_STAGE)/path_units.rpt

gcell-cuts: $(BUILD_DIR)/route/$(DESIGN).odb
	$(call gcell_cuts_run,$(BUILD_DIR)/route/gcell_cuts.txt)
	@cat $(BUILD_DIR)/route/gcell_cuts.txt

# each gcell edge that the route stage's first global route marks over its adjusted capacity, measured layer by layer
# in a replay from the tree stage, with what takes the layer there and the nets that cross it
route-trace: $(BUILD_DIR)/cts/$(DESIGN).odb
	@rm -rf $(BUILD_DIR)/route_trace && mkdir -p $(BUILD_DIR)/route_trace
	$(call route_trace_run,$(BUILD_DIR)/route_trace)
	@cat $(BUILD_DIR)/route_trace/trace.rpt

# equivalence of the last netlist of a stage with the RTL
EQ_STAGE ?= detail_place

netlist: $(BUILD_DIR)/$(EQ_STAGE)/$(DESIGN).odb
	$(call netlist_run,$(EQ_STAGE))

# the placed netlist that the scan check reads when it runs alone on a landing's build
$(BUILD_DIR)/detail_place/$(DESIGN).v: $(BUILD_DIR)/detail_place/$(DESIGN).odb
	$(call netlist_run,detail_place)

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

# sign-off from a clean checkout: for each part, the layout to GDS, the project's own checks on the finished layout,
# then the whole sign-off run in both modes at every corner, each part in its own build folder. Every part runs, and
# the target fails if any part does.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG := signoff/$(DESIGN)$(GRADE_SUFFIX).toml
FINAL_CHECKS := check-floorplan slice-moved check-vt-share clock-report check-reset-x check-scan check-sram-clock \
    check-capture check-capture-fault check-spares check-spares-fault check-scan-fault gds-compare-fault $(if $(ECO_FINAL),eco-match check-cases check-cases-fault metal-diff-fault) \
    $(if $(RAM128),check-wrapper check-wrapper-fault)

# the part at 1.2 GHz keeps the footprint of release 1.4's layout, which sign-off compares it with
BASE_BUILD_DIR := $(abspath $(BASE_BUILD))
BASE_LAYOUT := $(if $(GRADE),base-layout)
SIGNOFF_VARS := -D build=$(BUILD_DIR) $(if $(GRADE),-D base_build=$(BASE_BUILD_DIR))

base-layout:
	$(MAKE) --no-print-directory GRADE= BUILD=$(BASE_BUILD) eco_n_floor_finish

# the part with 128-word memories cannot read release 1.4's macro, so its frozen check starts from release 1.4's
# layout without those instances; the script must fail on a layout that has none
FOOTPRINT_DEF := $(BUILD_DIR)/footprint/$(DESIGN).def

footprint: base-layout
	@mkdir -p $(dir $(FOOTPRINT_DEF))
	python3 scripts/footprint_def.py $(BASE_BUILD_DIR)/eco_n_floor_finish/$(DESIGN).def -o $(FOOTPRINT_DEF)
	! python3 scripts/footprint_def.py $(FOOTPRINT_DEF) -o $(FOOTPRINT_DEF).fault

# the parts after the first hold their footprint to release 1.4's in their whole run, so release 1.8's metal change
# is held to the part's own layout before it in a run of the frozen check alone
METAL_SIGNOFF := $(if $(and $(GRADE),$(filter eco_capture_finish,$(FINAL_STAGE))),signoff/$(DESIGN)$(GRADE_SUFFIX)_metal.toml)
METAL_OUT ?= $(BUILD_DIR)/signoff_metal

part-signoff: gds $(SIGNOFF_SOURCES) $(BASE_LAYOUT) $(if $(RAM128),footprint)
	@status=0; \
	for check in $(FINAL_CHECKS); do \
	    $(MAKE) --no-print-directory BUILD=$(BUILD) CHECK_STAGE=$(FINAL_STAGE) EQ_STAGE=$(FINAL_STAGE) CLOCK_STAGE=$(FINAL_STAGE) $$check \
	        || { echo "FAIL $$check"; status=1; }; \
	done; \
	$(if $(METAL_SIGNOFF),signoff run $(METAL_SIGNOFF) -D build=$(BUILD_DIR) --only frozen -j 8 --out $(METAL_OUT) || status=1;) \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the static drop at the specification's IR condition, in a sign-off run of its own in which every SRAM draws 1.2 mW
# more than its workload power
IR_OUT ?= $(BUILD_DIR)/signoff_ir

part-ir: gds $(SIGNOFF_SOURCES)
	signoff run signoff/$(DESIGN)$(GRADE_SUFFIX)_ir.toml $(SIGNOFF_VARS) --only power,ir -j 8 --out $(IR_OUT)

# a part's release: the whole sign-off with the release bars, under which nothing may stay open, then the drop at
# the IR condition, the views and the power split
part-release:
	$(MAKE) --no-print-directory BUILD=$(BUILD) SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)" part-signoff
	$(MAKE) --no-print-directory BUILD=$(BUILD) part-ir
	$(MAKE) --no-print-directory BUILD=$(BUILD) views
	$(MAKE) --no-print-directory BUILD=$(BUILD) power-groups

# every part, release 1.4's layout at 1.0625 GHz first, since the part at 1.2 GHz and the part with 128-word memories
# are held to its footprint and the compact part to its pin order. Each part's make takes its final stage from its
# own part, not from this one's environment.
PART_BUILDS := $(BASE_BUILD):: $(BASE_BUILD)_1200:1200 $(BASE_BUILD)_compact:compact $(BASE_BUILD)_ram128:ram128
for_each_part = status=0; for part in $(PART_BUILDS); do \
    build=$${part%%:*}; grade=$${part\#\#*:}; \
    echo "== part $${grade:-1062} ($$build): $(1)"; \
    env -u FINAL_STAGE $(MAKE) --no-print-directory GRADE=$$grade BUILD=$$build $(1) || status=1; \
    done; exit $$status

signoff:
	@$(call for_each_part,part-signoff)

ir-condition:
	@$(call for_each_part,part-ir)

release:
	@$(call for_each_part,part-release)

views-all:
	@$(call for_each_part,views)

# power by group and the SRAMs' access duty, from the power check of a finished sign-off run
power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_OUT) --period-ns $(CORE_PERIOD_NS) --cell $(SRAM_CELL) --count $(SRAM_COUNT) \
	    $(if $(RUN),--name $(RUN))

# release 1.0's pins as place_pin commands, which the floorplan of later releases sources; PINS_DEF names a DEF of
# release 1.0's layout, such as its floorplan rebuilt from commit 6ab62c8
frozen-pins:
	python3 scripts/frozen_pins.py $(or $(PINS_DEF),$(error give PINS_DEF=FILE of release 1.0's layout)) \
	    --source "$(or $(PINS_SOURCE),$(PINS_DEF))" -o flow/pins_1.0.tcl

# the pin table of the integration notes, from the abstract of the views; RUN names the run that built them
# The compact part's pins, and those of the part with 128-word memories, stand in tables of their own.
PIN_TABLE := doc/pins$(if $(filter compact ram128,$(GRADE)),_$(GRADE)).rst
PIN_TITLE := Pin positions$(if $(filter compact,$(GRADE)), of the compact part)$(if $(RAM128), of the part with 128-word memories)

pin-table: $(VIEWS_DIR)/$(DESIGN).lef
	python3 scripts/pin_table.py $< --run $(or $(RUN),$(error give RUN=NAME of the run)) -o $(PIN_TABLE) --title "$(PIN_TITLE)"

# a picture of a stage's layout, drawn by OpenROAD
PICTURE_STAGE ?= detail_place
PICTURE_FILE ?= $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).png
PICTURE_RESOLUTION ?= 0.35

picture: $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).odb flow/picture.tcl
	@mkdir -p $(dir $(abspath $(PICTURE_FILE))) && rm -f $(PICTURE_FILE)
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=$(abspath $(PICTURE_FILE)) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	@test -s $(PICTURE_FILE) || { echo "no picture written: $(PICTURE_FILE)"; exit 1; }

# the congestion map of the placed layout with its trees, by OpenROAD's own global router
congestion: $(BUILD_DIR)/cts/$(DESIGN).odb flow/congestion_picture.tcl
	@rm -f $(BUILD_DIR)/cts/congestion.png
	PICTURE_STAGE=cts PICTURE_FILE=$(BUILD_DIR)/cts/congestion.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/congestion_picture.tcl > $(BUILD_DIR)/congestion.log 2>&1
	@test -s $(BUILD_DIR)/cts/congestion.png || { echo "no picture written: $(BUILD_DIR)/cts/congestion.png"; exit 1; }

# the simulation checks read the netlists of the stages above
include tools/checks.mk
