PYTHON ?= python3
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/nle.toml
SIGNOFF_CORES ?= 8
PLANNED_CELLS ?= 50000

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco_patch.mk
include tools/eco.mk
include tools/checks.mk
include flow/handoff.mk
include flow/drc.mk
include flow/eco_checks.mk
include flow/power.mk
include tools/power.mk

.PHONY: all ci model-test cases cells cells-fault floorplan-fault check-faults bench early signoff release picture clean \
    cells-final floorplan-final own-checks ci-steps spares spares-fault spares-final spare-table pin-table dropin \
    dropin-final dropin-fault grid-fault revision-ties revision-ties-fault revision-ties-final

all: place

# MODEL
model-test:
	$(PYTHON) -m pytest -q model/test_nle_model.py

cases:
	$(PYTHON) model/make_cases.py --taps 9

# CELL LIST
$(CELL_LIST) $(DONT_USE_LIST) $(SLOW_LIBERTY_LIST) $(LEF_LIST) $(CELL_CLASSES) &: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --out $(LIB_DIR)

cells: $(SYNTH_NETLIST) $(PNR_DIR)/7_place.odb
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(PNR_DIR)/7_place.def

# Each check of the project's own must fail on its bad input.
cells-fault: $(CELL_CLASSES)
	@if $(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) tests/cases/check_cells/off_list.v; then \
	    echo "cells-fault: the cell check passed an off-list netlist"; exit 1; fi

# The second case moves the placed layout's M6 blockage back to the keep-out, as release 2.0 drew it,
# off the clear corner of the released abstracts.
FLOORPLAN_FAULT_DIR = $(CHECKS_DIR)/floorplan_fault

floorplan-fault: $(LEF_LIST) $(PNR_DIR)/7_place.odb
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/check_floorplan/bad.def \
	    --plan tests/cases/check_floorplan/plan.json --chains tests/cases/check_floorplan/chains.csv \
	    --pin-order $(PIN_ORDER) --lef $(PNR_LEFS) $(MACRO_LEF); then \
	    echo "floorplan-fault: the floorplan check passed a bad layout"; exit 1; fi
	@rm -rf $(FLOORPLAN_FAULT_DIR) && mkdir -p $(FLOORPLAN_FAULT_DIR)
	sed -f tests/cases/check_floorplan/keepout_m6.def.sed $(PNR_DIR)/7_place.def > $(FLOORPLAN_FAULT_DIR)/keepout_m6.def
	@if cmp -s $(PNR_DIR)/7_place.def $(FLOORPLAN_FAULT_DIR)/keepout_m6.def; then \
	    echo "floorplan-fault: keepout_m6 changed nothing"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_FAULT_DIR)/keepout_m6.def --plan $(PNR_DIR)/plan.json \
	    --chains $(PNR_DIR)/scan_chains.csv --pin-order $(PIN_ORDER) --lef $(PNR_LEFS) $(MACRO_LEF) \
	    > $(FLOORPLAN_FAULT_DIR)/keepout_m6.log 2>&1; then \
	    echo "floorplan-fault: the floorplan check passed an M6 blockage off the clear corner"; exit 1; fi
	@grep "^$$(sed -n '1s/^# //p' tests/cases/check_floorplan/keepout_m6.def.sed):" $(FLOORPLAN_FAULT_DIR)/keepout_m6.log \
	    || { echo "floorplan-fault: keepout_m6 failed without naming the clear corner"; exit 1; }

# SPARE CELLS
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(PNR_LEFS) $(MACRO_LEF)
SPARE_FAULTS = $(wildcard tests/cases/check_spares/*.sed tests/cases/check_spares/*.binding.csv)
SPARE_FAULT_DIR = $(CHECKS_DIR)/spares_fault

spares: $(PNR_DIR)/7_place.odb
	$(SPARE_CHECK) --def $(PNR_DIR)/7_place.def --chains $(PNR_DIR)/scan_chains.csv

# On the routed layout the check also counts the spare pins that other nets' wires cover.
spares-final: $(PNR_DIR)/final.def
	$(SPARE_CHECK) --def $(PNR_DIR)/final.def --chains $(PNR_DIR)/scan_chains.csv --covered

# Each case plants one fault in a copy of the placed DEF (NAME.def.sed) or of the chain table
# (NAME.chains.sed), or binds a patch's gate wrongly (NAME.binding.csv). The check must fail on it,
# naming the item given in the case's first line.
spares-fault: $(PNR_DIR)/7_place.odb
	@test -n "$(SPARE_FAULTS)" || { echo "spares-fault: no fault cases"; exit 1; }
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	@failed=0; for file in $(SPARE_FAULTS); do \
	    name=$$(basename $$file .sed); def=$(PNR_DIR)/7_place.def; chains=$(PNR_DIR)/scan_chains.csv; binding=; \
	    case $$name in \
	        *.def) original=$$def; def=$(SPARE_FAULT_DIR)/$$name;; \
	        *.chains) original=$$chains; chains=$(SPARE_FAULT_DIR)/$$name;; \
	        *.binding.csv) binding="--binding $$file";; \
	        *) echo "spares-fault: $$file names neither a DEF, a chain table nor a binding"; failed=1; continue;; \
	    esac; \
	    if [ -z "$$binding" ]; then \
	        sed -f $$file $$original > $(SPARE_FAULT_DIR)/$$name; \
	        if cmp -s $$original $(SPARE_FAULT_DIR)/$$name; then \
	            echo "spares-fault, $$name: the case changed nothing"; failed=1; continue; fi; \
	    fi; \
	    expected=$$(sed -n '1s/^# //p' $$file); \
	    $(SPARE_CHECK) --def $$def --chains $$chains $$binding > $(SPARE_FAULT_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -q "^$$expected:" $(SPARE_FAULT_DIR)/$$name.log; then \
	        echo "spares-fault, $$name: $$expected, as it must"; \
	    else \
	        echo "spares-fault, $$name: exit $$status without '$$expected', log $(SPARE_FAULT_DIR)/$$name.log"; failed=1; \
	    fi; \
	done; exit $$failed

# The table in the plan is written from the routed layout.
spare-table: $(PNR_DIR)/final.def
	$(PYTHON) scripts/spare_table.py --def $(PNR_DIR)/final.def --out doc/spare_cells.csv

# REVISION TIE PAIRS
# The release number is read from the RTL, and every bit's net must be on the cell of its value.
REVISION_VALUE = $(shell sed -n "s/.*RELEASE_NUMBER *= *16'h\([0-9A-Fa-f]*\);.*/0x\1/p" rtl/nle_regs.sv)
REVISION_CHECK = $(PYTHON) scripts/check_revision_ties.py --lef $(PNR_LEFS) $(MACRO_LEF) --value=$(REVISION_VALUE)
REVISION_FAULTS = $(wildcard tests/cases/revision_ties/*.def.sed)
REVISION_FAULT_DIR = $(CHECKS_DIR)/revision_ties_fault

revision-ties: $(PNR_DIR)/7_place.odb
	$(REVISION_CHECK) --def $(PNR_DIR)/7_place.def

# The same check on the routed layout, where the bit nets are wired.
revision-ties-final: $(PNR_DIR)/final.def
	$(REVISION_CHECK) --def $(PNR_DIR)/final.def

# Each case plants one fault in a copy of the placed DEF. The check must fail on it, naming the item
# given in the case's first line.
revision-ties-fault: $(PNR_DIR)/7_place.odb
	@test -n "$(REVISION_FAULTS)" || { echo "revision-ties-fault: no fault cases"; exit 1; }
	@rm -rf $(REVISION_FAULT_DIR) && mkdir -p $(REVISION_FAULT_DIR)
	@failed=0; for file in $(REVISION_FAULTS); do \
	    name=$$(basename $$file .sed); \
	    sed -f $$file $(PNR_DIR)/7_place.def > $(REVISION_FAULT_DIR)/$$name; \
	    if cmp -s $(PNR_DIR)/7_place.def $(REVISION_FAULT_DIR)/$$name; then \
	        echo "revision-ties-fault, $$name: the case changed nothing"; failed=1; continue; fi; \
	    expected=$$(sed -n '1s/^# //p' $$file); \
	    $(REVISION_CHECK) --def $(REVISION_FAULT_DIR)/$$name > $(REVISION_FAULT_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -q "^$$expected:" $(REVISION_FAULT_DIR)/$$name.log; then \
	        echo "revision-ties-fault, $$name: $$expected, as it must"; \
	    else \
	        echo "revision-ties-fault, $$name: exit $$status without '$$expected', log $(REVISION_FAULT_DIR)/$$name.log"; \
	        failed=1; \
	    fi; \
	done; exit $$failed

# The grid must stop on copies of its script that draw the M7 pads of release 1.0, 0.872 um across, and
# the rails' M8 pieces that the grid generator drew in release 2.0, 0.188 x 0.040 um.
GRID_FAULT_DIR = $(PNR_DIR)/grid_fault

define grid_fault
	@rm -rf $(GRID_FAULT_DIR)/$(1) && mkdir -p $(GRID_FAULT_DIR)/$(1)/flow
	cp flow/grid.tcl $(GRID_FAULT_DIR)/$(1)/flow/
	patch -p1 -d $(GRID_FAULT_DIR)/$(1) < tests/cases/grid/$(1).patch
	ln -s $(abspath $(PNR_DIR)/4_pins.odb $(PNR_DIR)/plan.tcl) $(GRID_FAULT_DIR)/$(1)/
	@if $(PNR_ENV) PNR_BUILD=$(GRID_FAULT_DIR)/$(1) $(PNR) $(GRID_FAULT_DIR)/$(1)/flow/grid.tcl \
	    > $(GRID_FAULT_DIR)/$(1)/grid.log 2>&1; then echo "grid-fault: the grid passed $(2)"; exit 1; fi
	@grep "breaks $(3)" $(GRID_FAULT_DIR)/$(1)/grid.log \
	    || { echo "grid-fault: the grid stopped without naming $(3)"; tail -5 $(GRID_FAULT_DIR)/$(1)/grid.log; exit 1; }
	@echo "grid-fault: the grid stopped on $(2) as it must"
endef

grid-fault: $(PNR_DIR)/4_pins.odb $(PNR_DIR)/plan.tcl
	$(call grid_fault,wide_m7_pads,the macro stacks' wide M7 pads,M7.W.2)
	$(call grid_fault,thin_core_m8,the rail stacks' thin M8 pieces,M8.W.2)

check-faults: cells-fault floorplan-fault xcheck-fault scan-shift-fault macro-clocks-fault gate-clocks-fault \
    spares-fault grid-fault dropin-fault revision-ties-fault

# DROP-IN
# The abstract must replace those of releases 1.1 and 2.1 (DROPIN_TABLES), so it is held to the pin table
# of each. pin-table writes a table again from its release's hand-off abstract, which make release builds
# in a clean clone of the release commit. The faults below plant their changes against the 1.1 table.
PIN_TABLE ?= pins/release_1_1_pins.csv
DROPIN_CHECK = $(PYTHON) scripts/check_dropin.py --table $(PIN_TABLE)

pin-table:
	@test -n "$(RELEASE_1_1_LEF)$(RELEASE_2_1_LEF)" \
	    || { echo "pin-table: give RELEASE_1_1_LEF or RELEASE_2_1_LEF, the hand-off abstract of that release"; exit 1; }
	$(if $(RELEASE_1_1_LEF),$(PYTHON) scripts/pin_table.py $(RELEASE_1_1_LEF) --release "1.1 (commit f758d48)" \
	    --out pins/release_1_1_pins.csv)
	$(if $(RELEASE_2_1_LEF),$(PYTHON) scripts/pin_table.py $(RELEASE_2_1_LEF) --release "2.1 (commit ca6fb29)" \
	    --out pins/release_2_1_pins.csv)

# $(1) abstract
define dropin_checks
@test -n "$(DROPIN_TABLES)" || { echo "dropin: no pin tables"; exit 1; }
@failed=0; for table in $(DROPIN_TABLES); do \
    $(PYTHON) scripts/check_dropin.py --table $$table $(1) || failed=1; \
done; exit $$failed
endef

dropin: $(PNR_DIR)/7_place.lef $(DROPIN_TABLES)
	$(call dropin_checks,$<)

dropin-final: $(HANDOFF_DIR)/nle.lef $(DROPIN_TABLES)
	$(call dropin_checks,$<)

# The check must fail on a copy of the placed abstract with fec_decision[0] one M6 track (0.064 um)
# further north, and name that pin. It must also fail on a copy with an M3 wire in the strip between
# 1.1's clear corner and this layout's keep-out, as 2.0's hand-off abstract had, and name the shape.
DROPIN_FAULT = $(PNR_DIR)/dropin_fault

dropin-fault: $(PNR_DIR)/7_place.lef
	@mkdir -p $(DROPIN_FAULT)
	$(PYTHON) -c "import re; text = open('$<').read(); pin = text.index('PIN fec_decision[0]\n'); \
	    rect = re.compile(r'RECT +(\S+) +(\S+) +(\S+) +(\S+) +;').search(text, pin); \
	    assert rect and rect.start() < text.index('END fec_decision[0]\n', pin); \
	    moved = 'RECT %s %.3f %s %.3f ;' % (rect[1], float(rect[2]) + 0.064, rect[3], float(rect[4]) + 0.064); \
	    open('$(DROPIN_FAULT)/nle.lef', 'w').write(text[:rect.start()] + moved + text[rect.end():])"
	@if $(DROPIN_CHECK) $(DROPIN_FAULT)/nle.lef > $(DROPIN_FAULT)/check.log 2>&1; then \
	    echo "dropin-fault: the check passed a moved pin"; exit 1; fi
	@grep "^DIFF pin fec_decision\[0\]: shapes" $(DROPIN_FAULT)/check.log \
	    || { echo "dropin-fault: the check did not name the moved pin"; cat $(DROPIN_FAULT)/check.log; exit 1; }
	$(PYTHON) -c "import csv; corner = next(row for row in csv.reader(open('$(PIN_TABLE)')) if row[0] == 'keepout'); \
	    x, y = float(corner[5]), float(corner[6]); text = open('$<').read(); \
	    shape = '  OBS\n    LAYER M3 ;\n      RECT %.3f %.3f %.3f %.3f ;\n' % (x + 0.9, y - 0.2, x + 0.918, y + 0.018); \
	    open('$(DROPIN_FAULT)/strip.lef', 'w').write(text.replace('  OBS\n', shape, 1))"
	@if $(DROPIN_CHECK) $(DROPIN_FAULT)/strip.lef > $(DROPIN_FAULT)/strip.log 2>&1; then \
	    echo "dropin-fault: the check passed a wire in 1.1's clear corner"; exit 1; fi
	@grep "^DIFF keep-out: OBS M3 " $(DROPIN_FAULT)/strip.log \
	    || { echo "dropin-fault: the check did not name the wire"; cat $(DROPIN_FAULT)/strip.log; exit 1; }
	@echo "dropin-fault: the check failed on the moved pin and on the wire in the corner, as it must"

# PICTURE
# The README's picture is the final layout, scaled down.
picture: $(PNR_DIR)/final.png
	convert $< -resize 640x -colors 64 -strip PNG8:doc/layout.png

# SIGN-OFF
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

early: $(PNR_DIR)/7_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/7_place.def --out $(BUILD)/signoff/early

# The whole sign-off runs on the GDS, the final DEF and the synthesized netlist, then the project's
# own checks on the same layout.
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# RELEASE
# From a clean clone: the whole sign-off with its figures recorded, the release bars on the same
# layout, then the hand-off views with their checks and the drop-in check on the placed and the
# hand-off abstracts. It runs outside CI, which can't record.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--record
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/release
	$(MAKE) handoff
	$(MAKE) dropin dropin-final

# OWN CHECKS OF THE FINAL LAYOUT
cells-final: $(PNR_DIR)/final.def $(FINAL_NETLIST) $(SYNTH_NETLIST) $(PNR_DIR)/7_place.def
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(PNR_DIR)/7_place.def
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) $(FINAL_NETLIST)
	$(PYTHON) scripts/check_cells.py --list $(CELL_CLASSES) --planned $(PLANNED_CELLS) $(PNR_DIR)/final.def

floorplan-final: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/final.def --plan $(PNR_DIR)/plan.json \
	    --chains $(PNR_DIR)/scan_chains.csv --pin-order $(PIN_ORDER) --lef $(PNR_LEFS) $(MACRO_LEF)

own-checks: cells-final floorplan-final spares-final xcheck xcheck-netlist clock-report
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) equiv-placed PLACED_NETLIST=$(FINAL_NETLIST)

# CONTINUOUS INTEGRATION
# The bench, its macro and gated clock runs and the four-state check on the sources, then the flow through
# placement with its checks, the proof of the placed netlist and its REVISION fault, the early sign-off,
# and every check's fault.
CI_STEPS = model-test bench macro-clocks gate-clocks xcheck place cells spares revision-ties dropin scan-shift equiv-placed \
    equiv-placed-revision-fault early check-faults

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/lib $(BUILD)/signoff
