# OWN CHECKS OF THE ECO LAYOUT
# Included after flow/eco.mk and the patch's rules. The scripts of the base layout's checks run on the ECO's files:
# the patched netlist, the final DEF and netlist of the ECO, the base plan and the chain table, which the
# ECO keeps.
ECO_PATCH ?= $(ECO_BUILD)/patch
ECO_CHECKS_DIR = $(ECO_BUILD)/checks
ECO_PATCHED_NETLIST = $(ECO_PATCH)/nle.patched.v
ECO_BINDING = $(ECO_PATCH)/binding.csv
ECO_FINAL_DEF = $(ECO_BUILD)/final.def
ECO_FINAL_NETLIST = $(ECO_BUILD)/nle.final.v
ECO_CHAINS = $(ECO_BUILD)/scan_chains.csv
ECO_BOUND = $(ECO_BUILD)/bound.txt
ECO_LEFS = $(PNR_LEFS) $(MACRO_LEF)

.PHONY: eco-checks eco-check-faults eco-bound eco-bound-fault eco-cells eco-floorplan eco-spares eco-spares-fault \
    eco-xcheck-rtl eco-xcheck eco-macro-clocks eco-scan-shift eco-scan-shift-fault eco-equiv-placed \
    eco-equiv-placed-fault eco-clock-report eco-clock-fault spare-use

# BOUND ON REROUTED NETS
# The sign-off configuration states the bound as a number, so that a run outside make judges the same
# figure. It must equal the count of the bound that the layout wrote before its route.
# $(1) bound file
define eco_bound_check
$(PYTHON) -c "import sys, tomllib; \
    goals = [goal for goal in tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb')).get('goal', []) \
             if goal.get('figure') == 'nets_rerouted' and 'value' not in goal]; \
    nets = {line.strip() for line in open('$(1)') if line.strip()}; \
    stated = [goal.get('max') for goal in goals]; \
    print(f'eco bound: {len(nets)} nets in $(1), nets_rerouted at most {stated} in $(SIGNOFF_CONFIG)'); \
    sys.exit(0 if stated == [len(nets)] else 1)"
endef

eco-bound: $(ECO_BOUND)
	@$(call eco_bound_check,$(ECO_BOUND)) || { echo "eco-bound: give the goal nets_rerouted the bound's count"; exit 1; }

# The check must refuse a bound with one net more than the configuration states.
eco-bound-fault: $(ECO_BOUND)
	@mkdir -p $(ECO_CHECKS_DIR)/faults
	{ cat $(ECO_BOUND); echo eco_bound_fault_net; } > $(ECO_CHECKS_DIR)/faults/bound.txt
	@if $(call eco_bound_check,$(ECO_CHECKS_DIR)/faults/bound.txt) > $(ECO_CHECKS_DIR)/faults/bound.log 2>&1; then \
	    echo "eco-bound-fault: the check passed a bound of another count"; exit 1; fi
	@grep "^eco bound: " $(ECO_CHECKS_DIR)/faults/bound.log \
	    || { echo "eco-bound-fault: the check failed without reading both"; cat $(ECO_CHECKS_DIR)/faults/bound.log; exit 1; }
	@echo "eco-bound-fault: the check refused a bound of another count, as it must"

# CELLS
eco-cells: $(ECO_PATCHED_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF) $(CELL_CLASSES)
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(ECO_PATCHED_NETLIST)
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(ECO_FINAL_NETLIST)
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) --planned $(PLANNED_CELLS) $(ECO_FINAL_DEF)

# FLOORPLAN
eco-floorplan: $(ECO_FINAL_DEF) $(ECO_CHAINS)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --plan $(PNR_DIR)/plan.json \
	    --chains $(ECO_CHAINS) --pin-order $(PIN_ORDER) --lef $(ECO_LEFS)

# SPARES
# The islands as the start layout placed them, with the bound gates in use and every other spare still tied and
# unloaded; the report gives the gates used and free in each island, and the free pins still covered.
eco-spares: $(ECO_FINAL_DEF) $(ECO_CHAINS) $(ECO_BINDING)
	$(SPARE_CHECK) --def $(ECO_FINAL_DEF) --chains $(ECO_CHAINS) --binding $(ECO_BINDING) --covered

# The spare check must fail on a binding whose first gate names the spare of the same kind in another
# island, which the layout leaves unused.
eco-spares-fault: $(ECO_FINAL_DEF) $(ECO_CHAINS) $(ECO_BINDING)
	@mkdir -p $(ECO_CHECKS_DIR)/faults
	$(PYTHON) -c "import csv, re; rows = list(csv.DictReader(open('$(ECO_BINDING)'))); \
	    spares = set(re.findall(r'^ *- (spare_\S+) ', open('$(ECO_FINAL_DEF)').read(), re.M)); \
	    island, rest = re.match(r'spare_(i\d+)_(.+)', rows[0]['instance']).groups(); \
	    free = sorted(name for name in spares - {row['instance'] for row in rows} \
	                  if name.endswith('_' + rest) and not name.startswith(f'spare_{island}_')); \
	    rows[0].update(instance=free[0], island=free[0].split('_')[1]); \
	    writer = csv.DictWriter(open('$(ECO_CHECKS_DIR)/faults/binding.csv', 'w'), fieldnames=list(rows[0])); \
	    writer.writeheader(); writer.writerows(rows); print('eco-spares-fault:', rows[0]['gate'], 'on', free[0])"
	@if $(SPARE_CHECK) --def $(ECO_FINAL_DEF) --chains $(ECO_CHAINS) --binding $(ECO_CHECKS_DIR)/faults/binding.csv \
	    > $(ECO_CHECKS_DIR)/faults/spares.log 2>&1; then \
	    echo "eco-spares-fault: the check passed a binding that the layout does not follow"; exit 1; fi
	@grep -E "^FAIL (bound spares|unloaded outputs|tied inputs):" $(ECO_CHECKS_DIR)/faults/spares.log \
	    || { echo "eco-spares-fault: the check failed for another reason"; tail -5 $(ECO_CHECKS_DIR)/faults/spares.log; exit 1; }
	@echo "eco-spares-fault: the check failed on the changed binding, as it must"

# The use of the spares by island for the integration notes, written from the ECO layout and checked
# against the binding.
spare-use: $(ECO_FINAL_DEF) $(ECO_BINDING)
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/spare_table.py --def $(ECO_FINAL_DEF) --out $(ECO_CHECKS_DIR)/spare_cells.csv \
	    --binding $(ECO_BINDING) --use-out doc/spare_use.csv

# FOUR-STATE AND SCAN SHIFT SIMULATIONS
# On the patched RTL and the ECO's routed netlist, with the patched copy's bench. The bench checks every
# output after reset, so the routed netlist runs inside a view whose scan outputs read low as in the
# RTL: a chain's last register may have no reset.
ECO_XCHECK_NETLIST = $(ECO_CHECKS_DIR)/nle.stitched.v
ECO_XCHECK_VIEW = tests/cases/xcheck/nle_functional.sv

$(ECO_XCHECK_NETLIST): $(ECO_FINAL_NETLIST)
	@mkdir -p $(@D)
	sed 's/^module nle (/module nle_stitched (/' $< > $@
	@grep -q '^module nle_stitched (' $@ || { echo "eco: no module nle in $<"; exit 1; }

eco-xcheck-rtl: $(ECO_SOURCE)/patched
	@mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_BENCH=$(ECO_SOURCE)/tb/nle_xcheck_tb.sv \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-xcheck: eco-xcheck-rtl $(ECO_XCHECK_NETLIST)
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST="$(ECO_XCHECK_NETLIST) $(ECO_XCHECK_VIEW)" \
	    XCHECK_BENCH=$(ECO_SOURCE)/tb/nle_xcheck_tb.sv CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-scan-shift: $(ECO_FINAL_NETLIST) $(ECO_CHAINS)
	@mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-scan-shift-fault: $(ECO_FINAL_NETLIST) $(ECO_CHAINS)
	@mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory scan-shift-fault SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)

# MACRO CLOCKS
# The bench's runs with the probe in each macro, on the patched sources and bench.
eco-macro-clocks: $(ECO_SOURCE)/patched $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory macro-clocks RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_SOURCE)/tb \
	    DESIGN_JSON=$(ECO_BUILD)/design.json CHECKS_DIR=$(ECO_CHECKS_DIR)

# PLACED EQUIVALENCE
# The ECO's routed netlist against the patched RTL, with the hints of the patched RTL's synthesis. The routed start
# netlist must fail the same proof. Each netlist goes by a copy, since the rule for the placed netlist
# would take over a layout's own name.
ECO_EQUIV_PLACED = PLACED_RTL_FILES="$(ECO_RTL_FILES)" PLACED_HINTS=$(ECO_SYNTH_DIR)/stages

eco-equiv-placed: $(ECO_SOURCE)/patched $(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST)
	@mkdir -p $(ECO_CHECKS_DIR)
	cp $(ECO_FINAL_NETLIST) $(ECO_CHECKS_DIR)/nle.release_2_1.v
	$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(ECO_CHECKS_DIR)/nle.release_2_1.v $(ECO_EQUIV_PLACED) \
	    PLACED_EQUIV_DIR=$(ECO_CHECKS_DIR)/equiv_placed

eco-equiv-placed-fault: $(ECO_SOURCE)/patched $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST)
	@mkdir -p $(ECO_CHECKS_DIR)/faults
	cp $(FINAL_NETLIST) $(ECO_CHECKS_DIR)/faults/nle.release_2_0.v
	$(MAKE) --no-print-directory equiv-placed-fault PLACED_NETLIST=$(ECO_CHECKS_DIR)/faults/nle.release_2_0.v \
	    $(ECO_EQUIV_PLACED) PLACED_EQUIV_DIR=$(ECO_CHECKS_DIR)/equiv_placed_fault

# CLOCK REPORT
# Clock arrival at the registers at each corner, on the start layout and on the ECO's, each with its own
# extracted wires. The ECO changes no clock net, so the insertion delay of each clock must equal the start's
# to the report's step of 0.1 ps.
ECO_CLOCK_CORNERS = ss tt ff
ECO_CLOCK_COMPARE = $(PYTHON) scripts/compare_clock_reports.py
eco_clock_libs_ss = $(PNR_LIBS)
eco_clock_libs_tt = $(PNR_TYPICAL_LIBS)
eco_clock_libs_ff = $(PNR_FAST_LIBS)
eco_clock_layout_2_0 = $(PNR_DIR)/final
eco_clock_layout_2_1 = $(ECO_BUILD)/final

# $(1) release, $(2) corner
define eco_clock_rule
$(ECO_CHECKS_DIR)/clock_$(1)_$(2).rpt: $(eco_clock_layout_$(1)).def $(eco_clock_layout_$(1)).spef flow/clock_report.tcl
	@echo "eco: clock report of release $(subst _,.,$(1)), corner $(2)"
	@mkdir -p $(ECO_CHECKS_DIR)
	@$$(PNR_ENV) CLOCK_REPORT_CORNER=$(2) CLOCK_REPORT_LAYOUT=$(eco_clock_layout_$(1)).def \
	    CLOCK_REPORT_PARASITICS=$(eco_clock_layout_$(1)).spef CLOCK_REPORT_LIBS="$$(eco_clock_libs_$(2))" \
	    $$(PNR) flow/clock_report.tcl > $$@.log 2>&1 || { tail -30 $$@.log; exit 1; }
	@sed -n '/^clock arrival/,$$$$p' $$@.log > $$@
endef
$(foreach release,2_0 2_1,$(foreach corner,$(ECO_CLOCK_CORNERS),$(eval $(call eco_clock_rule,$(release),$(corner)))))

ECO_CLOCK_REPORTS = $(foreach release,2_0 2_1,$(foreach corner,$(ECO_CLOCK_CORNERS),$(ECO_CHECKS_DIR)/clock_$(release)_$(corner).rpt))

eco-clock-report: $(ECO_CLOCK_REPORTS) scripts/compare_clock_reports.py
	@failed=0; for corner in $(ECO_CLOCK_CORNERS); do \
	    cat $(ECO_CHECKS_DIR)/clock_2_1_$$corner.rpt; \
	    $(ECO_CLOCK_COMPARE) --before $(ECO_CHECKS_DIR)/clock_2_0_$$corner.rpt \
	        --after $(ECO_CHECKS_DIR)/clock_2_1_$$corner.rpt || failed=1; \
	done; exit $$failed

# The comparison must fail on a copy of the ECO's SS report with the mean arrival of clk two steps later.
eco-clock-fault: $(ECO_CHECKS_DIR)/clock_2_0_ss.rpt $(ECO_CHECKS_DIR)/clock_2_1_ss.rpt scripts/compare_clock_reports.py
	@mkdir -p $(ECO_CHECKS_DIR)/faults
	awk '!done && $$1 == "all" && $$2 == "clk" { sub(" " $$4 " ", sprintf(" %.1f ", $$4 + 0.2)); done = 1 } { print }' \
	    $(ECO_CHECKS_DIR)/clock_2_1_ss.rpt > $(ECO_CHECKS_DIR)/faults/clock_ss.rpt
	@! cmp -s $(ECO_CHECKS_DIR)/clock_2_1_ss.rpt $(ECO_CHECKS_DIR)/faults/clock_ss.rpt \
	    || { echo "eco-clock-fault: nothing changed"; exit 1; }
	@$(ECO_CLOCK_COMPARE) --before $(ECO_CHECKS_DIR)/clock_2_0_ss.rpt --after $(ECO_CHECKS_DIR)/faults/clock_ss.rpt \
	    > $(ECO_CHECKS_DIR)/faults/clock.log; status=$$?; \
	if [ $$status -ne 1 ] || ! grep "^FAIL insertion delay of clk:" $(ECO_CHECKS_DIR)/faults/clock.log; then \
	    echo "eco-clock-fault: exit $$status without failing the delay of clk"; cat $(ECO_CHECKS_DIR)/faults/clock.log; exit 1; fi
	@echo "eco-clock-fault: the comparison failed on the later mean arrival, as it must"

# ALL OWN CHECKS
eco-checks: eco-cells eco-floorplan eco-spares eco-xcheck eco-macro-clocks eco-scan-shift eco-equiv-placed \
    eco-clock-report

eco-check-faults: eco-bound-fault eco-spares-fault eco-scan-shift-fault eco-equiv-placed-fault eco-clock-fault \
    eco-layout-faults eco-equiv-fault
