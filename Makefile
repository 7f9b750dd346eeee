PYTHON ?= python3
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/nle.toml
SIGNOFF_CORES ?= 8

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

.PHONY: all ci model-test cases cells bench early signoff clean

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

# SIGN-OFF
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

early: $(PNR_DIR)/7_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/7_place.def --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
ci: model-test bench xcheck place cells scan-shift equiv-placed early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/lib $(BUILD)/signoff
