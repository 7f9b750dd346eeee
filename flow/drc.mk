# DRC COVERAGE AND MARKERS
# The sign-off's deck checks a sample of the die's windows a draw, chosen by its seed. Further draws of
# the deck alone run side by side (make -j 3 drc-draws DRC_SEEDS="1 2 3"), and the reports below read
# every run in DRC_RUNS, each given as SEED:FOLDER.
DRC_SEEDS ?=
DRC_DRAW_DIR ?= $(BUILD)/signoff/drc
DRC_DRAW_CORES ?= 4
DRC_RUNS ?= 0:$(BUILD)/signoff/nle $(foreach seed,$(DRC_SEEDS),$(seed):$(DRC_DRAW_DIR)/seed$(seed))
DRC_LAYOUT ?= $(PNR_DIR)/final.def
DRC_DECK ?= $(lastword $(subst :, ,$(firstword $(DRC_RUNS))))/drc/deck.drc
DRC_REPORTS ?= $(BUILD)/drc
DRC_RUN_FOLDERS = $(foreach run,$(DRC_RUNS),$(lastword $(subst :, ,$(run))))

.PHONY: drc-draws drc-windows drc-markers drc-spacing drc-report drc-faults drc-windows-fault \
    drc-markers-fault drc-spacing-fault

drc-draws: $(foreach seed,$(DRC_SEEDS),$(DRC_DRAW_DIR)/seed$(seed)/report.json)

$(DRC_DRAW_DIR)/seed%/report.json: $(DRC_LAYOUT)
	@mkdir -p $(DRC_DRAW_DIR)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(DRC_DRAW_CORES) --only drc --seed $* --out $(DRC_DRAW_DIR)/seed$* \
	    > $(DRC_DRAW_DIR)/seed$*.log 2>&1 || { tail -20 $(DRC_DRAW_DIR)/seed$*.log; exit 1; }
	@grep -E "^(PASS|FAIL|N/A) +drc|^ +note: the deck" $(DRC_DRAW_DIR)/seed$*.log

drc-windows: $(DRC_LAYOUT)
	@mkdir -p $(DRC_REPORTS)
	$(GDS_PYTHON) scripts/drc_windows.py --def $(DRC_LAYOUT) --runs $(DRC_RUNS) --lef $(MACRO_LEF) \
	    --csv $(DRC_REPORTS)/windows.csv --png $(DRC_REPORTS)/windows.png > $(DRC_REPORTS)/windows.txt
	@cat $(DRC_REPORTS)/windows.txt

drc-markers: $(DRC_LAYOUT) $(LEF_LIST)
	@mkdir -p $(DRC_REPORTS)
	$(PYTHON) scripts/drc_markers.py --def $(DRC_LAYOUT) --runs $(DRC_RUNS) --lef $(PNR_LEFS) $(MACRO_LEF) \
	    --csv $(DRC_REPORTS)/markers.csv > $(DRC_REPORTS)/markers.txt
	@cat $(DRC_REPORTS)/markers.txt

drc-spacing: $(LEF_LIST)
	@mkdir -p $(DRC_REPORTS)
	$(PYTHON) scripts/drc_spacing.py --deck $(DRC_DECK) --lef $(word 1,$(PNR_LEFS)) > $(DRC_REPORTS)/spacing.txt
	@cat $(DRC_REPORTS)/spacing.txt

drc-report: drc-windows drc-markers drc-spacing

# FAULTS OF THE DRC SCRIPTS
# Each script must refuse its bad input with the reason given here, not with another error.
DRC_CASES = tests/cases/drc
DRC_FAULT_DIR = $(BUILD)/faults/drc

# $(1) name, $(2) message the script must print, $(3) command
define drc_fault
@mkdir -p $(DRC_FAULT_DIR)
@if $(3) > $(DRC_FAULT_DIR)/$(1).log 2>&1; then echo "$(1): the script accepted its bad input"; exit 1; fi
@grep -q "$(2)" $(DRC_FAULT_DIR)/$(1).log \
    || { echo "$(1): the script failed for another reason"; cat $(DRC_FAULT_DIR)/$(1).log; exit 1; }
@echo "$(1): refused, as it must: $$(tail -1 $(DRC_FAULT_DIR)/$(1).log)"
endef

# A run of another layout counts for nothing.
drc-windows-fault:
	$(call drc_fault,drc-windows-fault,the run checked another layout,\
	    $(PYTHON) scripts/drc_windows.py --def $(DRC_CASES)/other.def --runs 0:$(DRC_CASES)/run)

# More markers in the rules that the report does not fail than its note counts.
drc-markers-fault:
	$(call drc_fault,drc-markers-fault,and the report notes 3 in 2,\
	    $(PYTHON) scripts/drc_markers.py --def $(DRC_CASES)/layout.def --runs 0:$(DRC_CASES)/run \
	    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef)

# A metal spacing rule whose distance is a name.
drc-spacing-fault:
	$(call drc_fault,drc-spacing-fault,has no distance that this script reads,\
	    $(PYTHON) scripts/drc_spacing.py --deck $(DRC_CASES)/unread.drc --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef)

drc-faults: drc-windows-fault drc-markers-fault drc-spacing-fault

check-faults: drc-faults
