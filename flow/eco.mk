# RELEASE 1.1: ERROR MONITOR AS A FUNCTIONAL ECO
# The ECO starts from the routed and filled 1.0 layout that the rules above rebuild from the release's own
# files. eco/release_1_0.sha256 holds those files' hashes at the release commit and the hash of its final
# DEF, so a checkout or machine that no longer rebuilds release 1.0 stops here.
ECO_BUILD ?= $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/nle.synth.v
ECO_PATCH = $(ECO_BUILD)/patch
RELEASE_1_0 = eco/release_1_0.sha256
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SOURCES = $(RTL_FILES) $(wildcard tb/*.svh tb/*.sv tests/cases/k*/*) design.json

.PHONY: eco-start eco-source eco-synth eco-patch eco-place eco

$(ECO_BUILD)/start.ok: $(RELEASE_1_0) $(PNR_DIR)/final.def $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_BUILD)
	@grep -v ' $(PNR_DIR)/final.def$$' $(RELEASE_1_0) | sha256sum --check --quiet \
	    || { echo "eco: these files differ from release 1.0, which can't be rebuilt from this checkout"; exit 1; }
	@grep ' $(PNR_DIR)/final.def$$' $(RELEASE_1_0) | sha256sum --check --quiet \
	    || { echo "eco: the rebuilt 1.0 layout differs from release 1.0's"; exit 1; }
	@echo "eco: start database is release 1.0's, rebuilt from its own files"
	@touch $@

eco-start: $(ECO_BUILD)/start.ok

# SOURCES
# A copy of the sources takes the 1.1 patches; the 1.0 files stay as released.
$(ECO_SOURCE)/patched: $(ECO_SOURCES) eco/rtl.patch $(wildcard eco/tb.patch)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_SOURCES) $(ECO_SOURCE)/
	patch -p1 --quiet --directory $(ECO_SOURCE) < eco/rtl.patch
	$(if $(wildcard eco/tb.patch),patch -p1 --quiet --directory $(ECO_SOURCE) < eco/tb.patch)
	@touch $@

eco-source: $(ECO_SOURCE)/patched $(ECO_BUILD)/design.json

# The sign-off reads the copy through a design file whose paths lead into it.
$(ECO_BUILD)/design.json: $(ECO_SOURCE)/patched
	$(PYTHON) -c "import json, sys; d = json.load(open('$(ECO_SOURCE)/design.json')); \
	    at = lambda paths: ['$(ECO_SOURCE)/' + path for path in paths]; \
	    d['files'] = at(d['files']); d['inc'] = at(d['inc']); \
	    d['bench'].update(files=at(d['bench']['files']), inc=at(d['bench']['inc']), data=at(d['bench']['data'])); \
	    json.dump(d, open('$@', 'w'), indent=2)"

# SYNTHESIS
# The 1.1 RTL is synthesized with the 1.0 script and settings.
# The synthesis rule itself runs in a second make with the copy's files.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/patched tools/synth.tcl $(FUNC_SDC) $(FLOW_SDC) $(CELL_LIST)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# PATCH
# The new registers' cones come from the 1.1 netlist; the read data and response registers get the two
# words and the new decode at their inputs, and the 1.0 multiplexer stays.
$(ECO_PATCH)/patch.json $(ECO_PATCH)/patch.tcl $(ECO_PATCH)/nle.patched.v &: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_patch.py
	@mkdir -p $(ECO_PATCH)
	$(PYTHON) scripts/eco_patch.py --old $(SYNTH_NETLIST) --old-registers $(SYNTH_DIR)/registers.tsv \
	    --new $(ECO_SYNTH_NETLIST) --new-registers $(ECO_SYNTH_DIR)/registers.tsv --lef $(PNR_LEFS) $(MACRO_LEF) \
	    --json $(ECO_PATCH)/patch.json --tcl $(ECO_PATCH)/patch.tcl --netlist $(ECO_PATCH)/nle.patched.v

eco-patch: $(ECO_PATCH)/patch.json

# LAYOUT
ECO_ENV = $(PNR_ENV) ECO_BUILD=$(ECO_BUILD) ECO_START_DB=$(PNR_DIR)/final.odb ECO_PATCH=$(ECO_PATCH)/patch.tcl \
    ECO_CHAINS_IN=$(PNR_DIR)/scan_chains.csv ECO_ARRIVALS=$(ECO_BUILD)/arrivals/start_ss.tsv

define eco_stage
@echo "eco: $(1)"
@mkdir -p $(ECO_BUILD)/logs
@$(ECO_ENV) $(PNR) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

$(ECO_BUILD)/1_place.odb $(ECO_BUILD)/1_place.def &: $(ECO_BUILD)/start.ok $(ECO_PATCH)/patch.tcl flow/eco_place.tcl \
        $(ECO_BUILD)/arrivals/start_ss.tsv
	$(call eco_stage,eco_place)

eco-place: $(ECO_BUILD)/1_place.odb

# ROUTE
# Only the changed nets are routed; every other net is held as it was in 1.0, and the check fails on any
# held net whose wiring differs.
$(ECO_BUILD)/2_route.odb $(ECO_BUILD)/2_route.def $(ECO_BUILD)/2_route_nets.txt &: $(ECO_BUILD)/1_place.odb \
        flow/eco_route.tcl flow/eco_wiring.tcl scripts/eco_wiring.py
	$(call eco_stage,eco_route)
	@grep "^eco" $(ECO_BUILD)/logs/eco_route.log
	$(PYTHON) scripts/eco_wiring.py --start $(PNR_DIR)/final.def --base $(ECO_BUILD)/1_place.def \
	    --routed $(ECO_BUILD)/2_route.def --nets $(ECO_BUILD)/2_route_nets.txt --report $(ECO_BUILD)/reports/2_route_wiring.rpt

# TIMING REPAIR
# Each round extracts the layout as the sign-off does, vias included, times both modes (setup at SS,
# hold at FF) and repairs what misses, with the start cells locked; the nets it changes are routed by
# the route stage's method. The fourth round only checks.
PARASITICS_TOOL ?= openroad -no_init -no_splash -exit -threads 1
ECO_LEFS = $(PNR_LEFS) $(MACRO_LEF)

# $(1) stage
define eco_parasitics
mkdir -p $(ECO_BUILD)/$(1)_parasitics && HANDOFF_LEFS="$(ECO_LEFS)" HANDOFF_DEF=$(ECO_BUILD)/$(1).def \
    HANDOFF_LIBS="$(PNR_LIBS)" HANDOFF_RC=$(KIT_DIR)/setRC.tcl HANDOFF_RC_RULES=$(KIT_DIR)/rcx_patterns.rules \
    HANDOFF_DIR=$(ECO_BUILD)/$(1)_parasitics $(PARASITICS_TOOL) flow/handoff_parasitics.tcl \
    > $(ECO_BUILD)/logs/parasitics_$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/parasitics_$(1).log; exit 1; }
endef

# $(1) stage; the sign-off's slack in both modes at SS and FF, four sessions side by side
define eco_slack
for mode in func shift; do for corner in SS FF; do \
    libs="$(PNR_LIBS)"; [ $$corner = FF ] && libs="$(PNR_FAST_LIBS)"; \
    sdc="$(FUNC_SDC)"; [ $$mode = shift ] && sdc=constraints/nle_shift.sdc; \
    ECO_SLACK_LEFS="$(ECO_LEFS)" ECO_SLACK_DEF=$(ECO_BUILD)/$(1).def ECO_SLACK_LIBS="$$libs" \
        ECO_SLACK_PARASITICS=$(ECO_BUILD)/$(1)_parasitics/nle.spef ECO_SLACK_SDC="$$sdc" ECO_SLACK_MODE=$$mode \
        ECO_SLACK_CORNER=$$corner ECO_SLACK_REPORT=$(ECO_BUILD)/reports/$(1)_slack_$${mode}_$$corner.rpt \
        $(PARASITICS_TOOL) flow/eco_slack.tcl > $(ECO_BUILD)/logs/slack_$(1)_$${mode}_$$corner.log 2>&1 & \
done; done; wait; \
for report in $(ECO_BUILD)/reports/$(1)_slack_*.rpt; do head -1 $$report | sed "s/^/$(1) sign-off timing: /"; done
endef

# The sign-off's own figures (eco_slack, on the sign-off's extraction) decide whether a round of repair
# is needed, since the router's timer read up to 190 ps away from them on the ECO layouts.
define eco_slack_met
awk 'FNR == 1 { if ($$4 < 0 || $$7 < 0) missed = 1 } END { exit missed }' $(ECO_BUILD)/reports/$(1)_slack_*.rpt
endef

$(ECO_BUILD)/3_repair.odb $(ECO_BUILD)/3_repair.def &: $(ECO_BUILD)/2_route.odb flow/eco_repair.tcl flow/eco_slack.tcl \
        flow/handoff_parasitics.tcl
	@echo "eco: eco_repair"
	@mkdir -p $(ECO_BUILD)/reports
	@set -e; input=2_route; lists=$(ECO_BUILD)/2_route_nets.txt; \
	for round in 1 2 3 4; do \
	    $(call eco_parasitics,$${input}); \
	    $(call eco_slack,$${input}); \
	    if $(call eco_slack_met,$${input}); then break; fi; \
	    if [ $$round = 4 ]; then echo "eco: timing is still missed after three rounds of repair"; exit 1; fi; \
	    $(ECO_ENV) ECO_REPAIR_INPUT=$$input ECO_REPAIR_OUTPUT=3_repair_$$round ECO_KEEP_START_SIZES=1 \
	        $(PNR) flow/eco_repair.tcl > $(ECO_BUILD)/logs/eco_repair_$$round.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/logs/eco_repair_$$round.log; exit 1; }; \
	    grep "^eco" $(ECO_BUILD)/logs/eco_repair_$$round.log | grep -v "resized from" | cut -c1-300 || true; \
	    input=3_repair_$$round; lists="$$lists $(ECO_BUILD)/$${input}_nets.txt"; \
	done; \
	cp $(ECO_BUILD)/$$input.def $(ECO_BUILD)/3_repair.def; cp $(ECO_BUILD)/$$input.odb $(ECO_BUILD)/3_repair.odb; \
	$(PYTHON) scripts/eco_wiring.py --start $(PNR_DIR)/final.def --routed $(ECO_BUILD)/3_repair.def --nets $$lists \
	    --report $(ECO_BUILD)/reports/3_repair_wiring.rpt

# GRID FIX
# The macro grid's via stacks of 1.0 leave M7 pads wider than M7 allows; each is split over the same cuts.
$(ECO_BUILD)/4_grid.def: $(ECO_BUILD)/3_repair.def flow/eco_grid.tcl
	@echo "eco: eco_grid"
	@$(ECO_ENV) ECO_GRID_INPUT=$(ECO_BUILD)/3_repair.def ECO_GRID_OUTPUT=$@ ECO_GRID_REPORTS=$(ECO_BUILD)/reports \
	    ECO_GRID_THREADS=$(TOOL_THREADS) $(PNR) flow/eco_grid.tcl > $(ECO_BUILD)/logs/eco_grid.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/eco_grid.log; exit 1; }
	@grep "^eco" $(ECO_BUILD)/logs/eco_grid.log || true

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef $(ECO_BUILD)/nle.final.v &: \
        $(ECO_BUILD)/4_grid.def flow/eco_final.tcl flow/reports.tcl
	$(call eco_stage,eco_final)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	@echo "eco: GDS"
	@$(GDS_PYTHON) flow/gds.py --def $(ECO_BUILD)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(PNR_LEFS) $(MACRO_LEF) --cells $(CELL_GDS) \
	    --black-box $(MACRO) --top nle --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/gds.log; exit 1; }

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef

# OWN CHECKS OF THE ECO LAYOUT
# The same scripts as for release 1.0, on the 1.1 netlists, the ECO's DEF and its chain table.
ECO_CHECKS_DIR = $(ECO_BUILD)/checks
.PHONY: eco-checks eco-cells eco-floorplan eco-clock-report eco-scan-shift eco-scan-shift-fault eco-xcheck eco-macro-clocks
eco-cells: $(ECO_BUILD)/final.def $(ECO_BUILD)/nle.final.v $(ECO_SYNTH_NETLIST) $(ECO_PATCH)/nle.patched.v
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(ECO_SYNTH_NETLIST)
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(ECO_PATCH)/nle.patched.v
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(ECO_BUILD)/1_place.def
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(ECO_BUILD)/nle.final.v
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) --planned $(PLANNED_CELLS) $(ECO_BUILD)/final.def

eco-floorplan: $(ECO_BUILD)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --plan $(PNR_DIR)/plan.json \
	    --chains $(ECO_BUILD)/scan_chains.csv --pin-order $(PIN_ORDER) --lef $(PNR_LEFS) $(MACRO_LEF)

$(ECO_BUILD)/reports/clock_%.rpt: $(ECO_BUILD)/final.odb flow/clock_report.tcl
	@echo "eco: clock report, corner $*"
	@$(ECO_ENV) CLOCK_REPORT_CORNER=$* CLOCK_REPORT_LAYOUT=$(ECO_BUILD)/final.def \
	    CLOCK_REPORT_PARASITICS=$(ECO_BUILD)/final.spef \
	    CLOCK_REPORT_LIBS="$(if $(filter typical,$*),$(PNR_TYPICAL_LIBS),$(PNR_LIBS))" \
	    $(PNR) flow/clock_report.tcl > $(ECO_BUILD)/logs/clock_$*.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/clock_$*.log; exit 1; }
	@sed -n '/^clock arrival/,$$p' $(ECO_BUILD)/logs/clock_$*.log > $@
	@cat $@

eco-clock-report: $(ECO_BUILD)/reports/clock_slow.rpt $(ECO_BUILD)/reports/clock_typical.rpt

eco-scan-shift: $(ECO_BUILD)/nle.final.v
	@mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_BUILD)/nle.final.v \
	    SCAN_CHAINS=$(ECO_BUILD)/scan_chains.csv CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-scan-shift-fault: $(ECO_BUILD)/nle.final.v
	@mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory scan-shift-fault SCAN_NETLIST=$(ECO_BUILD)/nle.final.v \
	    SCAN_CHAINS=$(ECO_BUILD)/scan_chains.csv CHECKS_DIR=$(ECO_CHECKS_DIR)

# The four-state reset check on the 1.1 RTL and its synthesized netlist.
eco-xcheck: $(ECO_SOURCE)/patched $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory xcheck xcheck-netlist RTL_FILES="$(ECO_RTL_FILES)" XCHECK_NETLIST=$(ECO_SYNTH_NETLIST) \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)

# The bench's runs with the macro clock probe, on the 1.1 sources and bench.
eco-macro-clocks: $(ECO_SOURCE)/patched $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory macro-clocks RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_SOURCE)/tb \
	    DESIGN_JSON=$(ECO_BUILD)/design.json CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-checks: eco-cells eco-floorplan eco-clock-report eco-scan-shift eco-xcheck eco-macro-clocks

eco-checks: eco-equiv-final

# ECO REPORT
# Every net's wiring, every cell and every clock sink's arrival at SS and FF, against 1.0.
ARRIVALS_TOOL ?= openroad -no_init -no_splash -exit
ECO_UNIT_MAP = eco/units.txt

define arrivals_run
@mkdir -p $(dir $(1))
@$(PNR_ENV) ARRIVALS_LAYOUT=$(2) ARRIVALS_PARASITICS=$(3) ARRIVALS_LIBS="$(4)" ARRIVALS_SDC="$(FUNC_SDC)" \
    ARRIVALS_CORNER=$(5) ARRIVALS_OUT=$(1) $(ARRIVALS_TOOL) flow/eco_clock_arrivals.tcl > $(1).log 2>&1 \
    || { tail -20 $(1).log; exit 1; }
endef

$(ECO_BUILD)/arrivals/start_ss.tsv: $(PNR_DIR)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(PNR_DIR)/final.def,$(PNR_DIR)/final.spef,$(PNR_LIBS),ss)
$(ECO_BUILD)/arrivals/start_ff.tsv: $(PNR_DIR)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(PNR_DIR)/final.def,$(PNR_DIR)/final.spef,$(PNR_FAST_LIBS),ff)
$(ECO_BUILD)/arrivals/eco_ss.tsv: $(ECO_BUILD)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.spef,$(PNR_LIBS),ss)
$(ECO_BUILD)/arrivals/eco_ff.tsv: $(ECO_BUILD)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.spef,$(PNR_FAST_LIBS),ff)

$(ECO_BUILD)/reports/eco_%.rpt $(ECO_BUILD)/reports/eco_%.csv &: $(ECO_BUILD)/final.def \
        $(ECO_BUILD)/arrivals/start_%.tsv $(ECO_BUILD)/arrivals/eco_%.tsv scripts/eco_compare.py $(ECO_UNIT_MAP)
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON) scripts/eco_compare.py --before $(PNR_DIR)/final.def --after $(ECO_BUILD)/final.def \
	    --lef $(PNR_LEFS) $(MACRO_LEF) --unit-map $(ECO_UNIT_MAP) \
	    --arrivals-before $(ECO_BUILD)/arrivals/start_$*.tsv --arrivals-after $(ECO_BUILD)/arrivals/eco_$*.tsv \
	    --report $(ECO_BUILD)/reports/eco_$*.rpt --csv $(ECO_BUILD)/reports/eco_$*.csv

.PHONY: eco-report
eco-report: $(ECO_BUILD)/reports/eco_ss.rpt $(ECO_BUILD)/reports/eco_ff.rpt

# The ECO's cells and rerouted nets over the 1.0 layout.
$(ECO_BUILD)/reports/eco.png: $(ECO_BUILD)/reports/eco_ss.csv scripts/eco_picture.py
	$(GDS_PYTHON) scripts/eco_picture.py --before $(PNR_DIR)/final.def --after $(ECO_BUILD)/final.def \
	    --lef $(PNR_LEFS) $(MACRO_LEF) --csv $(ECO_BUILD)/reports/eco_ss.csv --png $@

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/reports/eco.png
	convert $(ECO_BUILD)/reports/eco.png -colors 64 -strip PNG8:doc/eco.png

# FAULTS OF THE ECO'S OWN CHECKS
# Each check must fail on a copy with one planted fault.
ECO_FAULT_DIR = $(ECO_BUILD)/faults
.PHONY: eco-faults eco-wiring-fault eco-start-fault

# The wiring check must fail when one held net's first routed point moves by one track.
eco-wiring-fault: $(ECO_BUILD)/3_repair.def
	@mkdir -p $(ECO_FAULT_DIR)
	cat $(ECO_BUILD)/2_route_nets.txt $(wildcard $(ECO_BUILD)/3_repair_*_nets.txt) > $(ECO_FAULT_DIR)/routed_nets.txt
	awk 'NR == FNR { routed[$$1] = 1; next } \
	    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && /^ *- / { name = $$2; held = !(name in routed) } \
	    nets && held && !done && match($$0, /ROUTED M[2-7] \( [0-9]+ /) { \
	        split(substr($$0, RSTART, RLENGTH), part, " "); \
	        sub("ROUTED " part[2] " \\( " part[4] " ", "ROUTED " part[2] " ( " part[4] + 54 " "); \
	        done = 1; print name > "$(ECO_FAULT_DIR)/moved_net.txt" } \
	    { print }' $(ECO_FAULT_DIR)/routed_nets.txt $(ECO_BUILD)/3_repair.def > $(ECO_FAULT_DIR)/moved.def
	@test -s $(ECO_FAULT_DIR)/moved_net.txt || { echo "eco-wiring-fault: no held net was moved"; exit 1; }
	@if $(PYTHON) scripts/eco_wiring.py --start $(PNR_DIR)/final.def --routed $(ECO_FAULT_DIR)/moved.def \
	    --nets $(ECO_FAULT_DIR)/routed_nets.txt --report $(ECO_FAULT_DIR)/wiring.rpt > $(ECO_FAULT_DIR)/wiring.log 2>&1; then \
	    echo "eco-wiring-fault: the check passed a moved held net"; exit 1; \
	fi
	@grep -q "held nets differ from the start layout, first $$(cat $(ECO_FAULT_DIR)/moved_net.txt)" $(ECO_FAULT_DIR)/wiring.log \
	    || { echo "eco-wiring-fault: the check failed without naming the moved net"; cat $(ECO_FAULT_DIR)/wiring.log; exit 1; }
	@echo "eco-wiring-fault: the check failed on the moved held net $$(cat $(ECO_FAULT_DIR)/moved_net.txt), as it must"

# The start check must refuse a source that differs from release 1.0's.
eco-start-fault: $(RELEASE_1_0)
	@mkdir -p $(ECO_FAULT_DIR)/start/rtl
	cp rtl/nle_regs.sv $(ECO_FAULT_DIR)/start/rtl/
	echo "// changed" >> $(ECO_FAULT_DIR)/start/rtl/nle_regs.sv
	@if (cd $(ECO_FAULT_DIR)/start && grep ' rtl/nle_regs.sv$$' $(CURDIR)/$(RELEASE_1_0) | sha256sum --check --quiet) \
	    > /dev/null 2>&1; then echo "eco-start-fault: a changed 1.0 source passed the check"; exit 1; fi
	@echo "eco-start-fault: the check refused a changed 1.0 source, as it must"

eco-faults: eco-wiring-fault eco-start-fault eco-scan-shift-fault eco-equiv-fault

# The layout picture of release 1.1.
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/picture.tcl
	@echo "eco: final picture"
	@$(PNR_ENV) PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(ECO_BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/final_picture.log; exit 1; }
