# gatesyn 0.19.0 synthesizes, laypnr 0.25.0 places, eqcheck 0.14.0 proves the netlists

# $(1) output folder, $(2) RTL files
synth_command = gatesyn tools/synth.tcl $(1) constraints/pucch_rx.sdc $(2) > $(1)/synth.log 2>&1

synth_run = $(call synth_command,$(BUILD_DIR)/synth,$(or $(SYNTH_RTL),$(RTL)))

# a layout stage stops at a constraint that matches nothing or a value that is guessed, and ends on its checks:
# registers clocked everywhere, and every endpoint timed except while the scan inputs wait for their chains
stage_checks = $(strip $(if $(filter scan_swap slice_place pdn global_place,$(1)),clocked,clocked timed) \
    $(if $(filter route,$(1)),routed) $(if $(filter finish,$(1)),placement routed))

layout_run = STAGE=$(1) STAGE_CHECKS="$(call stage_checks,$(1))" laypnr --no-guess -threads 8 -no_splash \
    -log $(BUILD_DIR)/$(1)/$(1).log -exit tools/stage.tcl > /dev/null

# the ECO's stages run as the layout stages do, with the same checks at their end; $(2) sets the script of eco/
# and its input stage where the stage name does not give them
eco_checks = $(strip clocked timed $(if $(filter eco_hold eco_spare,$(1)),routed) $(if $(filter eco_finish eco_spare_finish \
    eco_rehearsal eco_rehearsal_finish eco_n_floor eco_n_floor_finish \
    eco_capture eco_capture_finish,$(1)),placement routed))

eco_run = $(if $(2),$(2) )STAGE=$(1) STAGE_CHECKS="$(call eco_checks,$(1))" laypnr --no-guess -threads 8 -no_splash \
    -log $(BUILD_DIR)/$(1)/$(1).log -exit tools/eco_stage.tcl > /dev/null

# a stage's parasitics and its timing in one mode and corner, as the ECO measures them
eco_extract_run = TIMING_STAGE=$(1) laypnr -threads 8 -no_splash -log $(BUILD_DIR)/$(1)/extract.log -exit eco/extract.tcl > /dev/null

eco_timing_run = TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) laypnr -threads 8 -no_splash \
    -log $(BUILD_DIR)/$(1)/timing_$(2)_$(3).log -exit eco/timing.tcl > /dev/null

# the router's own overflow and congestion tables at global route, taken from the stage's log
overflow_report_run = awk '/Routing resources analysis/,/Total wirelength/' $(BUILD_DIR)/route/route.log > $(1) \
    && grep -q 'Final congestion report' $(1)

clock_report_run = CLOCK_STAGE=$(1) laypnr -threads 8 -no_splash -log $(BUILD_DIR)/$(1)/clock_report.log \
    -exit flow/clock_report.tcl > /dev/null

netlist_run = NETLIST_STAGE=$(1) laypnr -threads 8 -no_splash -log $(BUILD_DIR)/$(1)/netlist.log -exit flow/netlist.tcl > /dev/null

# hand-off views of the finished layout, one session for the abstract, one for each corner's timing model and one
# for each mode's constraints. The model leaves out the exceptions that end at the reset-gated ports or between the
# clocks (LPN-0006), which can only make it tighter at the top level, so that message passes. The constraints'
# session loads both corners, where the kit's FF libraries lack a few XOR and XNOR arcs of the SS ones (STA-1122).
views_run = VIEW=$(1) laypnr --no-guess --allow LPN-0006 $(if $(filter sdc_%,$(1)),--allow STA-1122) -threads 4 \
    -no_splash -log $(VIEWS_WORK)/$(1).log -exit flow/views.tcl > /dev/null

# equivalence of a placed netlist with the RTL
# the scan outputs come off both sides and scan_en is held at 0; with two clocks the glitch rule is off, and
# since the RTL reads some arrays past their end, an x of the reference lets the netlist take any value
empty :=
space := $(empty) $(empty)
comma := ,
EQ_DIR = $(or $(realpath $(BUILD_DIR)),$(error $(BUILD_DIR) does not exist))/eqcheck
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM_CELL).lib

reference_run = gatesyn ref --top pucch_rx $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
    -o $(EQ_DIR)/in/ref.v $(or $(SYNTH_RTL),$(RTL)) > $(EQ_DIR)/ref.log 2>&1

define eqcheck_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pucch_rx'
verilog_design2_top: 'pucch_rx'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_ring_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 3600
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export eqcheck_job

equivalence_run = printf '%s\n' "$$eqcheck_job" > $(EQ_DIR)/job.yaml && cd $(EQ_DIR) && eqcheck --config job.yaml

# a stage's worst paths by class, and the global router's per-gcell usage at the track budget's cuts
path_classes_run = PATH_STAGE=$(1) laypnr -threads 4 -no_splash -log $(BUILD_DIR)/$(1)/path_classes.log \
    -exit flow/path_classes.tcl > /dev/null

gcell_cuts_run = GCELL_DB=$(BUILD_DIR)/route/global_route.odb GCELL_REPORT=$(1) laypnr -threads 4 -no_splash \
    -log $(BUILD_DIR)/route/gcell_cuts.log -exit flow/gcell_cuts.tcl > /dev/null

# the route stage's global route replayed from the tree stage, in a session of its own
route_trace_run = TRACE_DIR=$(1) laypnr -threads 4 -no_splash -log $(1)/route_trace.log -exit flow/route_trace.tcl > /dev/null

# the grid stage must stop on a planted fault and name the macro: the M4-M5 vias over bank 0's macro (its outer half
# on the part with 128-word memories) taken out, and that macro's VDD pin taken off its net. Each fault runs in a
# folder of its own under grid_fault, so pdn stays as it is, and the include comes ahead of the Makefile's first
# target, so the default goal is kept as it was.
grid_fault_default_goal := $(.DEFAULT_GOAL)
GRID_FAULT_DIR = $(BUILD_DIR)/grid_fault
GRID_FAULT_MACRO = u_bank[0].u_sram.u_ram$(if $(RAM128),1)

.PHONY: check-grid-fault
check-grid-fault: $(BUILD_DIR)/slice_place/$(DESIGN).odb
	@for fault in macro_cut pin_off; do \
	    case $$fault in \
	        macro_cut) caught='supply grid: $(GRID_FAULT_MACRO) is cut off from VDD' ;; \
	        pin_off) caught='supply pins: pin VDD of $(GRID_FAULT_MACRO) is not on VDD' ;; \
	    esac; \
	    rm -rf $(GRID_FAULT_DIR)/$$fault && mkdir -p $(GRID_FAULT_DIR)/$$fault; \
	    log=$(GRID_FAULT_DIR)/$$fault/pdn.log; \
	    if STAGE=pdn STAGE_CHECKS="$(call stage_checks,pdn)" PDN_FAULT=$$fault PDN_FAULT_MACRO='$(GRID_FAULT_MACRO)' \
	        laypnr --no-guess -threads 8 -no_splash -log $$log -exit tools/stage.tcl > /dev/null 2>&1; then \
	        echo "FAIL the grid stage passes with the $$fault fault on $(GRID_FAULT_MACRO)"; exit 1; \
	    fi; \
	    grep '^Error' $$log | grep -m 1 -F "$$caught" | sed "s/^Error: [^ ]* [0-9]* /caught the $$fault fault: /" | grep . \
	        || { echo "FAIL the grid stage stops on the $$fault fault without naming $(GRID_FAULT_MACRO) (see $$log)"; exit 1; }; \
	done

.DEFAULT_GOAL := $(grid_fault_default_goal)
