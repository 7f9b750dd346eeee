# TOOLS
TOOL_THREADS := 8
SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(TOOL_THREADS)
SIM := poppy
EQUIV := eqcheck

# DESIGN
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
DESIGN_JSON ?= design.json
design_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('$(1)') or []))" 2>/dev/null)
RTL_TOP ?= nle
RTL_FILES ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)

# LIBRARIES
BUILD ?= build
LIB_DIR ?= $(BUILD)/lib
CELL_LIST ?= $(LIB_DIR)/cells.txt
CELL_CLASSES ?= $(LIB_DIR)/cell_classes.tsv
DONT_USE_LIST ?= $(LIB_DIR)/dont_use.txt
SLOW_LIBERTY_LIST ?= $(LIB_DIR)/liberty_SS.txt
LEF_LIST ?= $(LIB_DIR)/lef.txt
MACRO ?= fakeregfile_128x64
MACRO_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(MACRO).lib

# CONSTRAINTS
FUNC_SDC ?= constraints/nle_clocks.sdc constraints/nle_func.sdc constraints/nle_ports.sdc
FLOW_SDC ?= constraints/nle_clocks.sdc constraints/nle_ports.sdc

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/nle.synth.v
SYNTH_SDC ?= $(SYNTH_DIR)/nle.sdc

# The sources are copied first, so that the netlist and the reference for the equivalence check are built
# from one text while the RTL is being edited.
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(FLOW_SDC) $(CELL_LIST)
	@test -n "$(strip $(RTL_FILES))" || { echo "synthesis: $(DESIGN_JSON) names no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/source $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)/source
	cp -r --parents $(RTL_FILES) $(RTL_INCLUDES) $(SYNTH_DIR)/source/
	$(SYNTH) tools/synth.tcl -top $(RTL_TOP) -files "$(addprefix $(SYNTH_DIR)/source/,$(RTL_FILES))" \
	    -include "$(addprefix $(SYNTH_DIR)/source/,$(RTL_INCLUDES))" \
	    -liberty $(SLOW_LIBERTY_LIST) -macro_liberty $(MACRO_LIBERTY) -lef $(LEF_LIST) \
	    -dont_use $(DONT_USE_LIST) -sdc "$(FUNC_SDC)" -sdc_dir $(SIGNOFF_HOME) -out $(SYNTH_DIR) \
	    -threads $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(ERROR|Warning)|FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log | sort -u || true
	cat $(FLOW_SDC) > $(SYNTH_SDC)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# eqcheck refuses paths through a link, such as build/, and inputs in its own folder, so each job runs in
# the real folder with its inputs one level below. Only exit 0 is a pass.
PLACED_NETLIST ?= $(BUILD)/pnr/nle.placed.v
SCAN_OUTPUTS ?= scan_out

# A metal-only ECO proves its routed netlist against its own RTL, with the hints of that RTL's synthesis,
# in a folder of its own. The hints of the start layout's synthesis left the 2.1 proof without an answer.
PLACED_RTL_FILES ?= $(RTL_FILES)
PLACED_HINTS ?= $(SYNTH_DIR)/stages
PLACED_EQUIV_DIR ?= $(SYNTH_DIR)/equiv_placed

# Inputs that a fault job holds besides scan_en, as entries of the job's constants map, each after a comma.
PLACED_CONSTANTS ?=

define equiv_job
sed -e "s|@LIBERTY@|$$(sed -e "s/.*/'&'/" $(SLOW_LIBERTY_LIST) | paste -sd, -), '$(MACRO_LIBERTY)'|" \
    -e "s|@IGNORED@|$$(awk -F'\t' '$$3 == "physical" { printf "%s'\''%s'\''", separator, $$1; separator = ", " }' $(CELL_CLASSES))|" \
    -e "s|^threads: .*|threads: $(TOOL_THREADS)|" $(1) > $(2)
endef

.PHONY: equiv equiv-placed
equiv: $(SYNTH_NETLIST)
	folder=$$(realpath -m $(SYNTH_DIR))/equiv && rm -rf $$folder && mkdir -p $$folder/in \
	&& cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $$folder/in/ \
	&& $(call equiv_job,tools/eqcheck/synth.yaml,$$folder/job.yaml) \
	&& cd $$folder && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	tail -1 $$folder/equiv.out; exit $$status

equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	folder=$$(realpath -m $(PLACED_EQUIV_DIR)) && rm -rf $$folder && mkdir -p $$folder/in \
	&& $(SYNTH) ref --top $(RTL_TOP) $(addprefix -I ,$(RTL_INCLUDES)) $$(sed 's/^/--lib /' $(SLOW_LIBERTY_LIST)) \
	    --lib $(MACRO_LIBERTY) $$(grep -lqE "^\s*module\s+$(MACRO)\b" $(PLACED_RTL_FILES) && echo --blackbox $(MACRO)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) -o $$folder/in/reference.v $(PLACED_RTL_FILES) \
	    > $$folder/reference.log 2>&1 \
	&& $(PYTHON) tools/eqcheck/remove_ports.py $(PLACED_NETLIST) $$folder/in/nle.placed.v --top $(RTL_TOP) \
	    $(addprefix --port ,$(SCAN_OUTPUTS)) \
	&& cp -r $(PLACED_HINTS) $$folder/in/stages \
	&& $(call equiv_job,tools/eqcheck/placed.yaml,$$folder/job.yaml) \
	&& sed -i "s/^constants: {\(.*\)}$$/constants: {\1$(PLACED_CONSTANTS)}/" $$folder/job.yaml \
	&& cd $$folder && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	tail -1 $$folder/equiv.out; exit $$status

# The proof must fail with the checker's answer, not for want of one, where PLACED_NETLIST lacks a change
# that PLACED_RTL_FILES has.
.PHONY: equiv-placed-fault
equiv-placed-fault:
	@mkdir -p $(dir $(PLACED_EQUIV_DIR))
	@if $(MAKE) --no-print-directory equiv-placed > $(PLACED_EQUIV_DIR).log 2>&1; then \
	    echo "equiv-placed-fault: $(PLACED_NETLIST) was proved equal to the RTL"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(PLACED_EQUIV_DIR)/equiv.out \
	    || { echo "equiv-placed-fault: the proof ended without an answer"; tail -3 $(PLACED_EQUIV_DIR).log; exit 1; }
	@grep -o "Found difference for .*" $(PLACED_EQUIV_DIR)/equiv.out
	@echo "equiv-placed-fault: the proof failed on $(PLACED_NETLIST), as it must"

# A later metal-only release changes REVISION by moving bit nets to the other cell of their pairs, so the
# placed netlist must fail against a copy of the RTL that reads 0x0301, bit 0 on its TIEHI, at read data
# bit 0. The job holds the read address at 0x0FC: with the address free the checker found no run that
# read REVISION and ended INCONCLUSIVE (exit 2) after 2.7 minutes, also with the hints of the copy's own
# synthesis.
REVISION_FAULT_PATCH ?= tests/cases/revision_ties/bit_0_moved.patch
REVISION_EQUIV_DIR ?= $(SYNTH_DIR)/revision_fault
REVISION_READ_ADDRESS = , 's_axi_araddr[11]': 0, 's_axi_araddr[10]': 0, 's_axi_araddr[9]': 0, 's_axi_araddr[8]': 0, \
    's_axi_araddr[7]': 1, 's_axi_araddr[6]': 1, 's_axi_araddr[5]': 1, 's_axi_araddr[4]': 1, \
    's_axi_araddr[3]': 1, 's_axi_araddr[2]': 1, 's_axi_araddr[1]': 0, 's_axi_araddr[0]': 0

.PHONY: equiv-placed-revision-fault
equiv-placed-revision-fault: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(REVISION_EQUIV_DIR) && mkdir -p $(REVISION_EQUIV_DIR)/source
	@cp --parents $(RTL_FILES) $(REVISION_EQUIV_DIR)/source/
	patch -p1 --quiet -d $(REVISION_EQUIV_DIR)/source < $(REVISION_FAULT_PATCH)
	@$(MAKE) --no-print-directory equiv-placed-fault PLACED_EQUIV_DIR=$(REVISION_EQUIV_DIR)/equiv \
	    PLACED_RTL_FILES="$(addprefix $(REVISION_EQUIV_DIR)/source/,$(RTL_FILES))" \
	    PLACED_CONSTANTS="$(REVISION_READ_ADDRESS)"
	@grep -q "Found difference for PO: s_axi_rdata\[0\] " $(REVISION_EQUIV_DIR)/equiv/equiv.out \
	    || { echo "equiv-placed-revision-fault: the proof failed elsewhere than s_axi_rdata[0]"; exit 1; }
	@echo "equiv-placed-revision-fault: the proof failed at s_axi_rdata[0] against the RTL of 0x0300, as it must"
