# FOUR-STATE AND SCAN SHIFT SIMULATIONS
# Included after tools.mk and flow/flow.mk, whose variables name the RTL, the netlists and the chain file.
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_SEED ?= 1
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODEL ?= model/$(MACRO).v
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.csv
XCHECK_BENCH ?= tb/nle_xcheck_tb.sv

CHECKS_SIM = $(SIM) sim --seed $(CHECKS_SEED) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
CELL_PRIMITIVES = $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CELL_SEQUENTIAL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_SIMPLE = $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
CELL_MODELS = $(CELL_PRIMITIVES) $(CELL_SEQUENTIAL) $(CELL_MODEL_DIR)/empty.v $(CELL_SIMPLE) \
    $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v)

# The RTL instantiates kit cells (the clock gate's ICG and the release number's tie cells), so its
# simulations read these model files as libraries.
RTL_CELL_LIBRARIES = "-v $(CELL_PRIMITIVES)" "-v $(CELL_SEQUENTIAL)" "-v $(CELL_SIMPLE)"
THRESHOLD_MODELS = $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v

# The kit models its RVT cells only. LVT and SLVT cells have the same functions, so run-time copies give
# the models their names, and the primitives they share stay in the RVT file alone.
$(THRESHOLD_MODELS) &: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	for threshold in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(CELL_MODELS) \
	        > $(CHECKS_DIR)/cells_$$threshold.v || exit 1; \
	done

# Runs one bench and passes only on exit code 0 with the bench's own PASS line.
# $(1) file list, $(2) top, $(3) log, $(4) more options
define checks_run
$(CHECKS_SIM) -f $(1) --top $(2) $(4) > $(3) 2>&1; status=$$?; \
grep -E '^(xcheck|scan): |^[0-9]+ passed' $(3) | tail -24; \
if [ $$status -ne 0 ] || ! grep -qE '^(xcheck: PASS|scan: SHIFT PASS)$$' $(3); then \
    echo "$(2): FAIL (exit $$status), log $(3)"; exit 1; \
fi
endef

.PHONY: xcheck xcheck-netlist xcheck-fault scan-shift scan-shift-fault

# FOUR-STATE RESET CHECK
xcheck:
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(RTL_CELL_LIBRARIES) $(MACRO_MODEL) $(RTL_FILES) \
	    $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck_rtl.f
	@$(call checks_run,$(CHECKS_DIR)/xcheck_rtl.f,nle_xcheck_tb,$(CHECKS_DIR)/xcheck_rtl.log)

xcheck-netlist: $(XCHECK_NETLIST) $(THRESHOLD_MODELS)
	@printf '%s\n' $(CELL_MODELS) $(THRESHOLD_MODELS) $(MACRO_MODEL) $(XCHECK_NETLIST) \
	    $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck_netlist.f
	@$(call checks_run,$(CHECKS_DIR)/xcheck_netlist.f,nle_xcheck_tb,$(CHECKS_DIR)/xcheck_netlist.log,-nospecify)

# The check must fail on a copy of the RTL with one reset removed.
XCHECK_FAULT ?= tests/cases/xcheck/bvalid_reset_removed.patch

xcheck-fault:
	@rm -rf $(CHECKS_DIR)/fault && mkdir -p $(CHECKS_DIR)/fault
	@cp --parents $(RTL_FILES) $(CHECKS_DIR)/fault/
	patch -p1 -d $(CHECKS_DIR)/fault < $(XCHECK_FAULT)
	@printf '%s\n' $(RTL_CELL_LIBRARIES) $(MACRO_MODEL) \
	    $(addprefix $(CHECKS_DIR)/fault/,$(RTL_FILES)) $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck_fault.f
	@if ( $(call checks_run,$(CHECKS_DIR)/xcheck_fault.f,nle_xcheck_tb,$(CHECKS_DIR)/xcheck_fault.log) ); then \
	    echo "xcheck-fault: the check passed the faulty RTL"; exit 1; \
	fi
	@grep -q '^xcheck: cycle .* unknown' $(CHECKS_DIR)/xcheck_fault.log \
	    || { echo "xcheck-fault: the check failed without naming an unknown output"; exit 1; }
	@echo "xcheck-fault: the check failed on the faulty RTL, as it must"

# SCAN SHIFT
# The chain table is written on every run, because the chain file may be given from another layout.
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(THRESHOLD_MODELS)
	$(PYTHON) scripts/scan_vectors.py --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_chains.mem
	@printf '%s\n' $(CELL_MODELS) $(THRESHOLD_MODELS) $(MACRO_MODEL) $(SCAN_NETLIST) \
	    tb/nle_scan_tb.sv > $(CHECKS_DIR)/scan.f
	@$(call checks_run,$(CHECKS_DIR)/scan.f,nle_scan_tb,$(CHECKS_DIR)/scan.log,-nospecify +chains=$(CHECKS_DIR)/scan_chains.mem)

# The bench must fail when the chain table drops the last flop of chain 5.
scan-shift-fault: $(SCAN_NETLIST) $(SCAN_CHAINS) $(THRESHOLD_MODELS)
	awk -F, 'NR == FNR { if ($$1 == "5") last = FNR; next } FNR != last' $(SCAN_CHAINS) $(SCAN_CHAINS) \
	    > $(CHECKS_DIR)/scan_chains_fault.csv
	$(PYTHON) scripts/scan_vectors.py --chains $(CHECKS_DIR)/scan_chains_fault.csv --out $(CHECKS_DIR)/scan_chains_fault.mem
	@printf '%s\n' $(CELL_MODELS) $(THRESHOLD_MODELS) $(MACRO_MODEL) $(SCAN_NETLIST) \
	    tb/nle_scan_tb.sv > $(CHECKS_DIR)/scan_fault.f
	@if ( $(call checks_run,$(CHECKS_DIR)/scan_fault.f,nle_scan_tb,$(CHECKS_DIR)/scan_fault.log,-nospecify +chains=$(CHECKS_DIR)/scan_chains_fault.mem) ); then \
	    echo "scan-shift-fault: the bench passed a chain table with a flop missing"; exit 1; \
	fi
	@grep -qE '^scan: chain  5 .* [1-9][0-9]* wrong$$' $(CHECKS_DIR)/scan_fault.log \
	    || { echo "scan-shift-fault: the bench failed elsewhere than chain 5"; exit 1; }
	@echo "scan-shift-fault: the bench failed on the faulty chain table, as it must"

# MACRO CLOCKS
# The bench's runs with a probe bound into each macro, which counts its clock pulses. The sign-off's
# bench must not look inside the design, so these runs stand apart from it.
BENCH_RUNS ?= $(shell $(PYTHON) -c "import json; print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
MACRO_CLOCK_FAULT ?= tests/cases/macro_clocks/write_gate_on.patch

BENCH_DIR ?= tb

# $(1) RTL files, $(2) folder
define macro_clock_runs
mkdir -p $(2); \
printf '%s\n' $(RTL_CELL_LIBRARIES) $(MACRO_MODEL) $(1) -I $(BENCH_DIR) \
    $(BENCH_DIR)/nle_tb_pkg.sv $(BENCH_DIR)/nle_tb.sv $(BENCH_DIR)/nle_tb_probe.sv > $(2)/files.f; \
failed=0; \
for run in $(BENCH_RUNS); do \
    $(CHECKS_SIM) -f $(2)/files.f --top nle_tb +test=$$run +macro_clocks > $(2)/$$run.log 2>&1; \
    if [ $$? -eq 0 ] && [ "$$(tail -1 $(2)/$$run.log)" = "BENCH PASS" ]; then \
        echo "macro clocks, test=$$run: pass"; \
    else \
        echo "macro clocks, test=$$run: FAIL, log $(2)/$$run.log"; failed=1; \
    fi; \
done; \
exit $$failed
endef

.PHONY: macro-clocks macro-clocks-fault
macro-clocks:
	@$(call macro_clock_runs,$(RTL_FILES),$(CHECKS_DIR)/macro_clocks)

# The runs must fail on a copy whose macro 5 write clock gate is held on, and name that clock.
macro-clocks-fault:
	@rm -rf $(CHECKS_DIR)/macro_clocks_fault && mkdir -p $(CHECKS_DIR)/macro_clocks_fault/source
	@cp --parents $(RTL_FILES) $(CHECKS_DIR)/macro_clocks_fault/source/
	patch -p1 -d $(CHECKS_DIR)/macro_clocks_fault/source < $(MACRO_CLOCK_FAULT)
	@if ( $(call macro_clock_runs,$(addprefix $(CHECKS_DIR)/macro_clocks_fault/source/,$(RTL_FILES)),$(CHECKS_DIR)/macro_clocks_fault) ); then \
	    echo "macro-clocks-fault: the runs passed a held-on write clock"; exit 1; \
	fi
	@grep -q "macro 5 write clock: unexpected pulse" $(CHECKS_DIR)/macro_clocks_fault/*.log \
	    || { echo "macro-clocks-fault: the runs failed without naming macro 5's write clock"; exit 1; }
	@echo "macro-clocks-fault: the runs failed on the held-on write clock, as it must"

# GATED CLOCKS
# The bench's runs with scripts/gate_probe.sv bound into every clock gate and the top level. The probe
# holds each gated group's pulses to the enable that it computes from the registers, and ends its own
# report with a PASS or FAIL line after the bench's.
GATE_CLOCK_PROBE ?= scripts/gate_probe.sv

# $(1) RTL files, $(2) folder
define gate_clock_runs
mkdir -p $(2); \
printf '%s\n' $(RTL_CELL_LIBRARIES) $(MACRO_MODEL) $(1) -I $(BENCH_DIR) \
    $(BENCH_DIR)/nle_tb_pkg.sv $(BENCH_DIR)/nle_tb.sv $(GATE_CLOCK_PROBE) > $(2)/files.f; \
failed=0; \
for run in $(BENCH_RUNS); do \
    $(CHECKS_SIM) -f $(2)/files.f --top nle_tb +test=$$run > $(2)/$$run.log 2>&1; status=$$?; \
    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(2)/$$run.log && grep -q "^gate_clocks: PASS" $(2)/$$run.log; then \
        echo "gated clocks, test=$$run: pass"; \
    else \
        echo "gated clocks, test=$$run: FAIL (exit $$status) $$(grep -E '^(gate_clocks|BENCH): FAIL|^BENCH FAIL' $(2)/$$run.log | paste -sd ';'), log $(2)/$$run.log"; \
        failed=1; \
    fi; \
done; \
exit $$failed
endef

# $(1) patch name, $(2) group that every mismatch must name, $(3) the mismatch that must appear
define gate_clock_fault
@rm -rf $(CHECKS_DIR)/gate_clocks_fault/$(1) && mkdir -p $(CHECKS_DIR)/gate_clocks_fault/$(1)/source
@cp --parents $(RTL_FILES) $(CHECKS_DIR)/gate_clocks_fault/$(1)/source/
patch -p1 -d $(CHECKS_DIR)/gate_clocks_fault/$(1)/source < tests/cases/gate_clocks/$(1).patch
@if ( $(call gate_clock_runs,$(addprefix $(CHECKS_DIR)/gate_clocks_fault/$(1)/source/,$(RTL_FILES)),$(CHECKS_DIR)/gate_clocks_fault/$(1)) ); then \
    echo "gate-clocks-fault: the runs passed $(1)"; exit 1; \
fi
@grep -q "^gate_clocks: edge [0-9]*, $(3)$$" $(CHECKS_DIR)/gate_clocks_fault/$(1)/*.log \
    || { echo "gate-clocks-fault: the runs on $(1) did not report '$(3)'"; exit 1; }
@! grep -h "^gate_clocks: edge " $(CHECKS_DIR)/gate_clocks_fault/$(1)/*.log | grep -v ", $(2) " \
    || { echo "gate-clocks-fault: the runs on $(1) named another group than $(2)"; exit 1; }
@echo "gate-clocks-fault: the runs failed on $(1) naming $(2), as they must"
endef

.PHONY: gate-clocks gate-clocks-fault
gate-clocks:
	@$(call gate_clock_runs,$(RTL_FILES),$(CHECKS_DIR)/gate_clocks)
	@grep -E '^gate_clocks: (group|tap|entry|cfg_clk|row|every)' $(CHECKS_DIR)/gate_clocks/workload.log \
	    > $(CHECKS_DIR)/gate_clocks/workload_duty.txt
	@echo "gated clocks, test=workload: duty in $(CHECKS_DIR)/gate_clocks/workload_duty.txt"

# The runs must fail on a copy with tap 4's north copy gate held open, on a copy whose tap 6 product
# gate misses the table entries' changes, and on a copy with the row write gate of slice 5 held open,
# each naming that group alone.
gate-clocks-fault:
	$(call gate_clock_fault,north_copy_gate_on,tap 4 north copy:,tap 4 north copy: unexpected pulse)
	$(call gate_clock_fault,product_gate_entries_lost,tap 6,tap 6 product: missing pulse)
	$(call gate_clock_fault,row_slice_gate_on,row write slice 5:,row write slice 5: unexpected pulse)
