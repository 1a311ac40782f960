# the include may come ahead of the Makefile's first target, so the default goal is kept as it was
checks_default_goal := $(.DEFAULT_GOAL)

CHECK_DIR = $(BUILD_DIR)/checks
CHECK_SEED ?= 1
SYNTH_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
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

# the top-level testbench in the simulator, every run of design.json, as sign-off runs it in Verilator
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

check-bench-sim: $(CHECK_DIR)/cells.f
	@mkdir -p $(CHECK_DIR)/bench
	@printf '%s\n' $(RTL) tb/fakeram_256x64.sv -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v tb/pucch_rx_port_check.sv tb/pucch_rx_tb.sv > $(CHECK_DIR)/bench/bench.f
	@status=0; for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    poppy sim -f $(CHECK_DIR)/bench/bench.f --top pucch_rx_tb --seed $(CHECK_SEED) --threads 2 --build-threads 2 \
	        $$(echo $$run | tr ',' ' ') +period_ns=0.941 > $(CHECK_DIR)/bench/$$name.log 2>&1; rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/bench/$$name.log)" = "BENCH PASS" ]; then echo "PASS $$run"; \
	    else echo "FAIL $$run (see $(CHECK_DIR)/bench/$$name.log)"; status=1; fi; \
	done; exit $$status

# outputs known after each reset, on the RTL and on the synthesized netlist when there is one
check-reset-x: $(CHECK_DIR)/cells.f $(wildcard $(SYNTH_NETLIST))
	@mkdir -p $(CHECK_DIR)/reset_x
	@printf '%s\n' $(RTL) tb/fakeram_256x64.sv -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v tb/reset_x_tb.sv \
	    > $(CHECK_DIR)/reset_x/rtl.f
	$(call poppy_check,$(CHECK_DIR)/reset_x/rtl.f,reset_x_tb,XCHECK PASS)
ifneq ($(wildcard $(SYNTH_NETLIST)),)
	@{ cat $(CHECK_DIR)/cells.f; printf '%s\n' tb/fakeram_256x64.sv $(SYNTH_NETLIST) tb/reset_x_tb.sv; } \
	    > $(CHECK_DIR)/reset_x/netlist.f
	$(call poppy_check,$(CHECK_DIR)/reset_x/netlist.f,reset_x_tb,XCHECK PASS)
else
	@echo "no synthesized netlist at $(SYNTH_NETLIST), so the reset check ran on the RTL alone"
endif

# every chain of the stitched netlist shifts its pattern through
check-scan: $(SCAN_NETLIST) $(CHECK_DIR)/cells.f
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CHECK_DIR)/scan/chains.memh
	@{ cat $(CHECK_DIR)/cells.f; printf '%s\n' tb/fakeram_256x64.sv $(SCAN_NETLIST) tb/scan_shift_tb.sv; } \
	    > $(CHECK_DIR)/scan/netlist.f
	$(call poppy_check,$(CHECK_DIR)/scan/netlist.f,scan_shift_tb,SCAN PASS,+chains=$(CHECK_DIR)/scan/chains.memh)

.DEFAULT_GOAL := $(checks_default_goal)
