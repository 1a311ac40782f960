# the include may come ahead of the Makefile's first target, so the default goal is kept as it was
checks_default_goal := $(.DEFAULT_GOAL)

CHECK_DIR = $(BUILD_DIR)/checks
CHECK_SEED ?= 1
SYNTH_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v

# the simulations read the frozen sources, or those of a patched copy when BENCH_SOURCES names its folder (with a
# trailing /), which BENCH_PREREQ then builds
BENCH_SOURCES ?=
BENCH_PREREQ ?=
# the core period of the bench runs, in ns: each part's own
BENCH_PERIOD_NS ?= 0.941
BENCH_RTL = $(addprefix $(BENCH_SOURCES),$(PART_RTL))
BENCH_TB = $(BENCH_SOURCES)tb
# the project's model of the part's SRAM macro
SRAM_MODEL = $(BENCH_TB)/$(SRAM_CELL).sv
SCAN_NETLIST ?= $(BUILD_DIR)/$(EQ_STAGE)/$(DESIGN).v

.PHONY: check-reset-x check-scan check-bench-sim

# cell models
# the kit models only the RVT cells, so the LVT and SLVT names are given to copies of the same logic
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020

$(CHECK_DIR)/cells.f:
	@mkdir -p $(CHECK_DIR)/cells
	@for group in $(CELL_GROUPS); do \
	    echo "-v $(CELL_MODELS)/asap7sc7p5t_$$group.v"; \
	    for vt in L SL; do \
	        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(CELL_MODELS)/asap7sc7p5t_$$group.v > $(CHECK_DIR)/cells/$${group}_$$vt.v; \
	        echo "-v $(CHECK_DIR)/cells/$${group}_$$vt.v"; \
	    done; \
	done > $@.new
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS)/empty.v > $(CHECK_DIR)/cells/empty_L.v
	@echo "-v $(CELL_MODELS)/empty.v" >> $@.new
	@echo "-v $(CHECK_DIR)/cells/empty_L.v" >> $@.new
	@mv $@.new $@

# one run: exit 0 and the bench's own pass line, so that a bench which stops early fails
# $(1) file list, $(2) top, $(3) pass line, $(4) plusargs
poppy_sim = $(strip poppy sim -f $(1) --top $(2) --seed $(CHECK_SEED) -nospecify --threads 2 --build-threads 2 $(4))

define poppy_check
@echo '$(poppy_sim)'
@$(poppy_sim) > $(1:.f=.log) 2>&1; status=$$?; grep -E '^(XCHECK|SCAN) ' $(1:.f=.log); \
    if [ $$status -ne 0 ] || ! grep -qx '$(3)' $(1:.f=.log); then echo "see $(1:.f=.log)"; exit 1; fi
endef

# the top-level testbench in the simulator, every run of the part's design file, as sign-off runs it in Verilator
BENCH_DESIGN = $(BENCH_SOURCES)design$(if $(RAM128),_ram128).json
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

check-bench-sim: $(CHECK_DIR)/cells.f $(BENCH_PREREQ)
	@mkdir -p $(CHECK_DIR)/bench
	@printf '%s\n' $(BENCH_RTL) $(SRAM_MODEL) -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(BENCH_TB)/pucch_rx_port_check.sv $(BENCH_TB)/pucch_rx_tb.sv > $(CHECK_DIR)/bench/bench.f
	@status=0; for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    poppy sim -f $(CHECK_DIR)/bench/bench.f --top pucch_rx_tb --seed $(CHECK_SEED) --threads 2 --build-threads 2 \
	        $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $(CHECK_DIR)/bench/$$name.log 2>&1; rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/bench/$$name.log)" = "BENCH PASS" ]; then echo "PASS $$run"; \
	    else echo "FAIL $$run (see $(CHECK_DIR)/bench/$$name.log)"; status=1; fi; \
	done; exit $$status

# outputs known after each reset, on the RTL and on the synthesized netlist when there is one
check-reset-x: $(CHECK_DIR)/cells.f $(BENCH_PREREQ) $(wildcard $(SYNTH_NETLIST))
	@mkdir -p $(CHECK_DIR)/reset_x
	@printf '%s\n' $(BENCH_RTL) $(SRAM_MODEL) -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(BENCH_TB)/reset_x_tb.sv \
	    > $(CHECK_DIR)/reset_x/rtl.f
	$(call poppy_check,$(CHECK_DIR)/reset_x/rtl.f,reset_x_tb,XCHECK PASS)
ifneq ($(wildcard $(SYNTH_NETLIST)),)
	@{ cat $(CHECK_DIR)/cells.f; printf '%s\n' $(SRAM_MODEL) $(SYNTH_NETLIST) $(BENCH_TB)/reset_x_tb.sv; } \
	    > $(CHECK_DIR)/reset_x/netlist.f
	$(call poppy_check,$(CHECK_DIR)/reset_x/netlist.f,reset_x_tb,XCHECK PASS)
else
	@echo "no synthesized netlist at $(SYNTH_NETLIST), so the reset check ran on the RTL alone"
endif

# every chain of the stitched netlist shifts its pattern through
check-scan: $(SCAN_NETLIST) $(CHECK_DIR)/cells.f $(BENCH_PREREQ)
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CHECK_DIR)/scan/chains.memh
	@{ cat $(CHECK_DIR)/cells.f; printf '%s\n' $(SRAM_MODEL) $(SCAN_NETLIST) $(BENCH_TB)/scan_shift_tb.sv; } \
	    > $(CHECK_DIR)/scan/netlist.f
	$(call poppy_check,$(CHECK_DIR)/scan/netlist.f,scan_shift_tb,SCAN PASS,+chains=$(CHECK_DIR)/scan/chains.memh)

# SRAM clocks edge by edge, on the RTL and on a netlist
SRAM_CLOCK_DIR = $(CHECK_DIR)/sram_clock
SRAM_CLOCK_NETLIST ?= $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).v
# the part's macro list and bind go ahead of the shared body
SRAM_CLOCK_TB = $(BENCH_TB)/pucch_rx_port_check.sv $(BENCH_TB)/pucch_rx_tb.sv $(BENCH_TB)/sram_clock_$(SRAM_CELL).sv \
    $(BENCH_TB)/sram_clock_tb.sv
SRAM_CLOCK_RUNS = directed full_list reset_core reset_both workload
# planted on the part's own memory wrapper, the early gate also for the main bench
SRAM_CLOCK_FAULTS = $(if $(RAM128),ram128_gate_open ram128_gate_early ram128_half_open,sram_gate_open sram_gate_early sram_gate_bypass)
SRAM_CLOCK_EARLY = $(if $(RAM128),ram128_gate_early,sram_gate_early)
# faults planted on a single macro, each with the macro that every violation must name
SRAM_CLOCK_FAULT_MACROS = $(if $(RAM128),ram128_half_open=u_bank[4].u_sram.u_ram0)

.PHONY: check-sram-clock check-sram-clock-rtl check-sram-clock-fault

# $(1) file list, $(2) log, $(3) test, $(4) more options
sram_clock_sim = poppy sim -f $(1) --top sram_clock_tb --seed $(CHECK_SEED) --threads 2 --build-threads 2 $(4) \
    +test=$(3) +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1

# a run passes on exit 0 with a line for each macro and two pass lines, the main bench's and the last. A fault is
# caught by a run that ends on the bench's own verdict after its macro lines and at least one violation of its own.
sram_clock_lines = [ "$$(grep -c '^sram clock u_' $(1))" -eq $(SRAM_COUNT) ]
sram_clock_passed = [ $$rc -eq 0 ] && $(call sram_clock_lines,$(1)) && [ "$$(grep -cx 'BENCH PASS' $(1))" -eq 2 ] \
    && ! grep -q '^BENCH FAIL' $(1) && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]
sram_clock_caught = $(call sram_clock_lines,$(1)) && grep -q '^BENCH FAIL sram clocks, ' $(1) \
    && tail -n 1 $(1) | grep -q '^BENCH FAIL [0-9]* sram clock violations'

sram_clock_rtl_list = printf '%s\n' $(addprefix $(2),$(PART_RTL)) $(SRAM_MODEL) \
    -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(3) > $(1)

# the RTL runs; a failing run names the bench's first complaint
sram_clock_rtl_runs = for test in $(SRAM_CLOCK_RUNS); do \
    log=$(SRAM_CLOCK_DIR)/rtl_$$test.log; \
    $(call sram_clock_sim,$(SRAM_CLOCK_DIR)/rtl.f,$$log,$$test); rc=$$?; \
    if $(call sram_clock_passed,$$log); then echo "PASS rtl $$test"; \
    else first=$$(grep -m 1 '^BENCH FAIL' $$log | cut -d ' ' -f 3-); \
        echo "FAIL rtl $$test$${first:+: $$first} (see $$log)"; status=1; fi; \
    done

check-sram-clock-rtl: $(CHECK_DIR)/cells.f $(BENCH_PREREQ)
	@mkdir -p $(SRAM_CLOCK_DIR)
	@$(call sram_clock_rtl_list,$(SRAM_CLOCK_DIR)/rtl.f,$(BENCH_SOURCES),$(SRAM_CLOCK_TB))
	@status=0; $(sram_clock_rtl_runs); exit $$status

check-sram-clock: $(CHECK_DIR)/cells.f $(BENCH_PREREQ)
	@mkdir -p $(SRAM_CLOCK_DIR)
	@$(call sram_clock_rtl_list,$(SRAM_CLOCK_DIR)/rtl.f,$(BENCH_SOURCES),$(SRAM_CLOCK_TB))
	@status=0; $(sram_clock_rtl_runs); \
	if [ ! -s $(SRAM_CLOCK_NETLIST) ]; then echo "FAIL no netlist at $(SRAM_CLOCK_NETLIST)"; exit 1; fi; \
	{ cat $(CHECK_DIR)/cells.f; printf '%s\n' $(SRAM_MODEL) $(SRAM_CLOCK_NETLIST) $(SRAM_CLOCK_TB); } \
	    > $(SRAM_CLOCK_DIR)/netlist.f; \
	for test in $(SRAM_CLOCK_RUNS); do \
	    log=$(SRAM_CLOCK_DIR)/netlist_$$test.log; \
	    $(call sram_clock_sim,$(SRAM_CLOCK_DIR)/netlist.f,$$log,$$test,-nospecify); rc=$$?; \
	    if $(call sram_clock_passed,$$log); then echo "PASS netlist $$test"; \
	    else echo "FAIL netlist $$test (see $$log)"; status=1; fi; \
	done; exit $$status

# the bench must fail on each planted fault, with a violation of its own and its verdict last. A fault planted on a
# single macro must name that macro in every violation line, which shows that the patch reached one instance only.
# The early gate loses the access in the last cycle of each run of accesses, so every run of the main bench must
# fail on that copy as well.
check-sram-clock-fault: $(BENCH_PREREQ)
	@mkdir -p $(SRAM_CLOCK_DIR)
	@status=0; for fault in $(SRAM_CLOCK_FAULTS); do \
	    copy=$(SRAM_CLOCK_DIR)/$$fault; log=$$copy/sram_clock.log; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(BENCH_SOURCES)rtl $$copy/ \
	        && patch -p1 --quiet -d $$copy < tests/faults/$$fault.patch \
	        || { echo "FAIL $$fault does not apply"; status=1; continue; }; \
	    $(call sram_clock_rtl_list,$$copy/bench.f,$$copy/,$(SRAM_CLOCK_TB)); \
	    $(call sram_clock_sim,$$copy/bench.f,$$log,directed); \
	    macro=$$(printf '%s\n' $(foreach pair,$(SRAM_CLOCK_FAULT_MACROS),'$(pair)') | sed -n "s/^$$fault=//p"); \
	    named=$$(sed -n 's/^BENCH FAIL sram clocks, cycle [0-9]*: \([^ ]*\) .*/\1/p' $$log | sort -u | tr '\n' ' '); \
	    if ! $(call sram_clock_caught,$$log); then echo "FAIL $$fault not caught (see $$log)"; status=1; \
	    elif [ -n "$$macro" ] && [ "$$named" != "$$macro " ]; then \
	        echo "FAIL $$fault is planted on $$macro, but the violations name $$named(see $$log)"; status=1; \
	    else echo "caught $$fault$${macro:+ on $$macro alone}: $$(grep -m 1 '^BENCH FAIL sram clocks, ' $$log | cut -d ' ' -f 5-)"; fi; \
	done; \
	copy=$(SRAM_CLOCK_DIR)/$(SRAM_CLOCK_EARLY); \
	$(call sram_clock_rtl_list,$$copy/main.f,$$copy/,$(BENCH_TB)/pucch_rx_port_check.sv $(BENCH_TB)/pucch_rx_tb.sv); \
	for run in $(BENCH_RUNS); do \
	    log=$$copy/main_$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	    poppy sim -f $$copy/main.f --top pucch_rx_tb --seed $(CHECK_SEED) --threads 2 --build-threads 2 \
	        $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    if grep -q '^BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log; \
	    then echo "main bench fails $$run on $(SRAM_CLOCK_EARLY): $$(grep -m 1 '^BENCH FAIL' $$log | cut -d ' ' -f 3-)"; \
	    else echo "FAIL the main bench does not fail $$run on $(SRAM_CLOCK_EARLY) (see $$log)"; status=1; fi; \
	done; exit $$status

# the memory wrapper of the part with 128-word memories against today's, side by side on random accesses. Both are
# named sram_256x64, so today's enters from a copy renamed here.
WRAPPER_DIR = $(CHECK_DIR)/wrapper
WRAPPER_REF = $(BUILD_DIR)/ref/sram_256x64_ref.sv
WRAPPER_SEEDS = 1 2 3 4
WRAPPER_FAULTS = ram128_select_late ram128_gate_scan
# faults that only an idle scan edge shows, where every mismatch must follow such an edge
WRAPPER_SCAN_FAULTS = ram128_gate_scan

.PHONY: check-wrapper check-wrapper-fault

$(WRAPPER_REF): rtl/sram_256x64.sv
	@mkdir -p $(@D)
	sed 's/^module sram_256x64 (/module sram_256x64_ref (/' $< > $@.new
	@grep -q '^module sram_256x64_ref (' $@.new || { echo "FAIL no module sram_256x64 to rename in $<"; exit 1; }
	@mv $@.new $@

# $(1) file list, $(2) folder of the rtl copy
wrapper_list = printf '%s\n' $(addprefix $(2),$(PART_RTL)) $(SRAM_MODEL) $(BENCH_TB)/fakeram_256x64.sv $(WRAPPER_REF) \
    -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
    $(BENCH_TB)/sram_wrapper_tb.sv > $(1)

# $(1) file list, $(2) log, $(3) seed
wrapper_sim = poppy sim -f $(1) --top sram_wrapper_tb --seed $(CHECK_SEED) --threads 2 --build-threads 2 \
    +seed=$(3) +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1

# only this part compiles a wrapper that differs from today's
wrapper_part = $(if $(RAM128),true,echo "FAIL the wrapper bench needs GRADE=ram128"; exit 1)

check-wrapper: $(WRAPPER_REF) $(BENCH_PREREQ)
	@$(wrapper_part)
	@mkdir -p $(WRAPPER_DIR)
	@$(call wrapper_list,$(WRAPPER_DIR)/rtl.f,$(BENCH_SOURCES))
	@status=0; for seed in $(WRAPPER_SEEDS); do \
	    log=$(WRAPPER_DIR)/seed_$$seed.log; \
	    $(call wrapper_sim,$(WRAPPER_DIR)/rtl.f,$$log,$$seed); rc=$$?; \
	    if [ $$rc -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; \
	    then echo "PASS seed $$seed: $$(grep -m 1 '^reads after' $$log); $$(grep -m 1 '^scan cycles' $$log)"; \
	    else first=$$(grep -m 1 '^BENCH FAIL' $$log | cut -d ' ' -f 3-); \
	        echo "FAIL seed $$seed$${first:+: $$first} (see $$log)"; status=1; fi; \
	done; exit $$status

# every seed must end on a mismatch of the read data
check-wrapper-fault: $(WRAPPER_REF) $(BENCH_PREREQ)
	@$(wrapper_part)
	@mkdir -p $(WRAPPER_DIR)
	@status=0; for fault in $(WRAPPER_FAULTS); do \
	    copy=$(WRAPPER_DIR)/$$fault; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(BENCH_SOURCES)rtl $$copy/ \
	        && patch -p1 --quiet -d $$copy < tests/faults/$$fault.patch \
	        || { echo "FAIL $$fault does not apply"; status=1; continue; }; \
	    $(call wrapper_list,$$copy/bench.f,$$copy/); \
	    for seed in $(WRAPPER_SEEDS); do \
	        log=$$copy/seed_$$seed.log; \
	        $(call wrapper_sim,$$copy/bench.f,$$log,$$seed); \
	        if grep -q '^BENCH FAIL cycle [0-9]*: new wrapper reads' $$log \
	            && tail -n 1 $$log | grep -q '^BENCH FAIL [0-9]* read data mismatches'; \
	        then :; else echo "FAIL $$fault not caught by seed $$seed (see $$log)"; status=1; continue; fi; \
	        case " $(WRAPPER_SCAN_FAULTS) " in *" $$fault "*) \
	            if grep '^BENCH FAIL cycle [0-9]*: new wrapper reads' $$log | grep -qv ' after an idle scan edge '; \
	            then echo "FAIL $$fault shows outside scan in seed $$seed (see $$log)"; status=1; continue; fi;; \
	        esac; \
	        echo "caught $$fault, seed $$seed: $$(grep -m 1 '^BENCH FAIL cycle' $$log | cut -d ' ' -f 3-)"; \
	    done; \
	done; exit $$status

# the capture bench with the status hold checker bound into the design, on the copy's RTL at the part's period. A run
# passes on exit 0 with the bench's pass line last and no failure line.
CAPTURE_DIR = $(CHECK_DIR)/capture
CAPTURE_RUNS = in_reset before_ack after_ack

.PHONY: check-capture check-capture-fault

# $(1) file list, $(2) folder of the rtl copy
capture_list = printf '%s\n' $(addprefix $(2),$(PART_RTL)) $(SRAM_MODEL) \
    -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
    $(BENCH_TB)/capture_reset_tb.sv $(BENCH_TB)/capture_hold_check.sv > $(1)

# $(1) file list, $(2) log, $(3) test
capture_sim = poppy sim -f $(1) --top capture_reset_tb --seed $(CHECK_SEED) --threads 2 --build-threads 2 \
    +test=$(3) +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1

check-capture: $(BENCH_PREREQ)
	@mkdir -p $(CAPTURE_DIR)
	@$(call capture_list,$(CAPTURE_DIR)/rtl.f,$(BENCH_SOURCES))
	@status=0; for test in $(CAPTURE_RUNS); do \
	    log=$(CAPTURE_DIR)/rtl_$$test.log; \
	    $(call capture_sim,$(CAPTURE_DIR)/rtl.f,$$log,$$test); rc=$$?; \
	    if [ $$rc -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "PASS $$(grep -m 1 '^[a-z_]*: [0-9]* scenarios' $$log)"; \
	    else first=$$(grep -m 1 '^BENCH FAIL' $$log | cut -d ' ' -f 3-); \
	        echo "FAIL $$test$${first:+: $$first} (see $$log)"; status=1; fi; \
	done; exit $$status

# and must fail on release 1.4's RTL, whose core reset clears the core half of the handshake: the bench alone in the
# runs that reset the core before the acknowledge, and with the hold checker in the run that resets it after. A
# crash is no catch, so each failing run must end on a failure line of the bench or the checker.
CAPTURE_FAULT_RUNS = in_reset:bench before_ack:bench after_ack:hold

check-capture-fault: $(BENCH_PREREQ) $(BASE_COPY)/copied
	@mkdir -p $(CAPTURE_DIR)/release_1.4
	@$(call capture_list,$(CAPTURE_DIR)/release_1.4/rtl.f,$(BASE_COPY)/)
	@status=0; for run in $(CAPTURE_FAULT_RUNS); do \
	    test=$${run%%:*}; by=$${run##*:}; log=$(CAPTURE_DIR)/release_1.4/$$test.log; \
	    $(call capture_sim,$(CAPTURE_DIR)/release_1.4/rtl.f,$$log,$$test); rc=$$?; \
	    case $$by in bench) pattern='^BENCH FAIL scenario';; hold) pattern='^BENCH FAIL capture hold';; esac; \
	    if [ $$rc -ne 0 ] && grep -q "$$pattern" $$log; then \
	        echo "caught release 1.4 in $$test: $$(grep -m 1 "$$pattern" $$log | cut -d ' ' -f 3-)"; \
	    else echo "FAIL the capture bench passes release 1.4 in $$test, or stops without a $$by failure (see $$log)"; status=1; fi; \
	done; exit $$status

.DEFAULT_GOAL := $(checks_default_goal)
