# POWER MEASUREMENT
# A power record reads one sign-off run (its per-instance power and its gate-level activity), the layout
# that the run signed off and an RTL run of the same tree's bench with the power probe. Each output folder
# holds inputs.sh, which names those inputs for every later step.
POWER_TOOL ?= openroad -no_init -no_splash -exit -threads 1

# POWER OF RELEASE 2.1
# Every figure of the run record "Power of release 2.1" comes from release 2.1's own sign-off run, its
# layout and an RTL run of its bench. A tree that lacks the sign-off run is cloned from the release commit
# and signed off there first.
RELEASE_2_1_COMMIT = ca6fb29
RELEASE_2_1_TREE ?= $(BUILD)/release_2_1
POWER_DIR ?= $(BUILD)/power_2_1
POWER_RUN = $(RELEASE_2_1_TREE)/build/signoff/nle
POWER_LAYOUT = $(RELEASE_2_1_TREE)/build/eco
POWER_INPUTS = $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(POWER_RUN)/parasitics/TT.spef \
    $(POWER_LAYOUT)/final.def $(POWER_LAYOUT)/final.spef $(POWER_LAYOUT)/nle.final.v $(POWER_LAYOUT)/design.json \
    $(RELEASE_2_1_TREE)/build/lib/lef.txt $(RELEASE_2_1_TREE)/build/lib/liberty_TT.txt

.PHONY: power-2-1 power-2-1-fault power-2-1-record power-3-0 power-3-0-inputs power-3-0-fault power-trials \
    power-3-0-record power-3-0-inputs-fault power-3-0-record-fault

# The sub-make gets none of this make's variables, so that it builds the release as its own tree would.
$(POWER_RUN)/report.json:
	@if [ ! -d $(RELEASE_2_1_TREE) ]; then \
	    git clone --quiet --no-local . $(RELEASE_2_1_TREE) && git -C $(RELEASE_2_1_TREE) checkout --quiet $(RELEASE_2_1_COMMIT); \
	fi
	MAKEFLAGS= $(MAKE) -C $(RELEASE_2_1_TREE) signoff

# $(1) output folder, $(2) tree, $(3) layout folder, $(4) sign-off run, $(5) design file
define power_inputs
{ echo "export POWER_TREE=$(abspath $(2))"; echo "export POWER_LAYOUT=$(abspath $(3))"; \
  echo "export POWER_RUN=$(abspath $(4))"; echo "export POWER_DESIGN=$(abspath $(5))"; \
  echo "export POWER_DEF=$(abspath $(3))/final.def"; \
  echo "export POWER_LEFS=\"$$(cat $(2)/build/lib/lef.txt) $(MACRO_LEF)\""; \
  echo "export POWER_LIBS=\"$$(cat $(2)/build/lib/liberty_TT.txt) $(MACRO_LIBERTY)\""; \
  echo "export POWER_SDC=\"$(addprefix $(abspath $(2))/,$(FUNC_SDC))\""; } > $(1)/inputs.sh
endef

$(POWER_DIR)/release.txt $(POWER_DIR)/inputs.sh &: $(POWER_RUN)/report.json
	@mkdir -p $(POWER_DIR)
	@commit=$$(git -C $(RELEASE_2_1_TREE) rev-parse --short=7 HEAD) \
	    && test "$$commit" = $(RELEASE_2_1_COMMIT) \
	    || { echo "power: $(RELEASE_2_1_TREE) is at commit $$commit, not release 2.1 ($(RELEASE_2_1_COMMIT))"; exit 1; }
	@for file in $(POWER_INPUTS); do \
	    test -s $$file || { echo "power: $$file is missing from the release tree"; exit 1; }; done
	@verdict=$$($(PYTHON) -c "import json; print(json.load(open('$<'))['verdict'])") \
	    && test "$$verdict" = PASS || { echo "power: the release tree's sign-off says $$verdict"; exit 1; }
	@$(call power_inputs,$(POWER_DIR),$(RELEASE_2_1_TREE),$(POWER_LAYOUT),$(POWER_RUN),$(POWER_LAYOUT)/design.json)
	@{ echo "release 2.1 tree $(abspath $(RELEASE_2_1_TREE)) at commit $(RELEASE_2_1_COMMIT), sign-off PASS"; \
	    sha256sum $(POWER_LAYOUT)/final.def $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl; } \
	    > $(POWER_DIR)/release.txt
	@cat $(POWER_DIR)/release.txt

# POWER OF A RELEASE 3.0 LAYOUT
# Any tree of release 3.0 with a routed layout and a sign-off run of that layout: by default this tree's
# layout and its whole sign-off. A trial's run folder is given as POWER_3_0_RUN.
POWER_3_0_TREE ?= .
POWER_3_0_LAYOUT ?= $(POWER_3_0_TREE)/build/pnr
POWER_3_0_RUN ?= $(POWER_3_0_TREE)/build/signoff/nle
POWER_3_0_DIR ?= $(BUILD)/power_3_0
POWER_3_0_REFERENCE ?= runs/power_2_1
# The run must have signed off this layout and passed its power check; its other checks are reported.
# The step runs every time, and rewrites inputs.sh only when an input or its digest changed.
$(POWER_3_0_DIR)/inputs.sh: power-3-0-inputs
	@$(PYTHON) scripts/power_inputs.py --tree $(POWER_3_0_TREE) --layout $(POWER_3_0_LAYOUT) --run $(POWER_3_0_RUN) \
	    --macro-lef $(MACRO_LEF) --macro-liberty $(MACRO_LIBERTY) --sdc $(FUNC_SDC) --out $(POWER_3_0_DIR)

POWER_FOLDERS = $(POWER_DIR) $(POWER_3_0_DIR)

# CLOCK TREE TRACE
$(POWER_FOLDERS:=/clock_trace.csv): %/clock_trace.csv: flow/power_clock_tree.tcl %/inputs.sh
	. $*/inputs.sh && POWER_CLOCK_TREE=$@ POWER_CFG_GATE=u_cfg_clock_gate.u_cell $(POWER_TOOL) $< \
	    > $*/clock_trace.log 2>&1 || { tail -5 $*/clock_trace.log; exit 1; }
	@grep -q "power clock tree: written" $*/clock_trace.log \
	    || { echo "power: the trace stopped"; tail -5 $*/clock_trace.log; exit 1; }

# ACTIVITY
# The sign-off's activity as commands, and a copy in which no register's data pins or output toggle.
$(POWER_FOLDERS:=/activity.tcl): %/activity.tcl: scripts/power_activity.py %/inputs.sh
	. $*/inputs.sh && $(PYTHON) $< $$POWER_RUN/activity/activity.tcl --out $@

$(POWER_FOLDERS:=/activity_clock_only.tcl): %/activity_clock_only.tcl: scripts/power_activity.py %/clock_trace.csv
	awk -F, '$$4 == "flop" { print $$1 }' $*/clock_trace.csv > $*/register_instances.txt
	. $*/inputs.sh && $(PYTHON) $< $$POWER_RUN/activity/activity.tcl --zero-data $*/register_instances.txt --out $@

# POWER REPORTS
# The flow's analysis on the layout's own extraction, again on the sign-off's, and on the sign-off's
# with no data toggle on any register. Each session is single-threaded; make -j 3 runs them side by side.
# $(1) folder, $(2) parasitics, $(3) activity, $(4) inputs file
define power_report
@mkdir -p $(1)
. $(4) && POWER_PARASITICS=$(2) POWER_ACTIVITY=$(abspath $(3)) POWER_OUT=$(abspath $(1)) \
    $(POWER_TOOL) flow/power_report.tcl > $(1)/log 2>&1 || { tail -5 $(1)/log; exit 1; }
@grep -q "power report: written" $(1)/log || { echo "power: report in $(1) stopped"; tail -5 $(1)/log; exit 1; }
endef

$(POWER_FOLDERS:=/flow/totals.json): %/flow/totals.json: flow/power_report.tcl %/activity.tcl
	$(call power_report,$*/flow,$$POWER_LAYOUT/final.spef,$*/activity.tcl,$*/inputs.sh)

$(POWER_FOLDERS:=/flow_signoff_extraction/totals.json): %/flow_signoff_extraction/totals.json: flow/power_report.tcl \
    %/activity.tcl
	$(call power_report,$*/flow_signoff_extraction,$$POWER_RUN/parasitics/TT.spef,$*/activity.tcl,$*/inputs.sh)

$(POWER_FOLDERS:=/clock_only/totals.json): %/clock_only/totals.json: flow/power_report.tcl %/activity_clock_only.tcl
	$(call power_report,$*/clock_only,$$POWER_RUN/parasitics/TT.spef,$*/activity_clock_only.tcl,$*/inputs.sh)

# TABLES OF RELEASE 2.1
POWER_REPORTS = $(POWER_DIR)/flow/totals.json $(POWER_DIR)/flow_signoff_extraction/totals.json \
    $(POWER_DIR)/clock_only/totals.json
POWER_TABLES = scripts/power_groups.csv scripts/power_units.csv

# $(1) output folder, $(2) more options
define power_tables
$(PYTHON) scripts/power_2_1.py --signoff $(POWER_RUN) --netlist $(POWER_LAYOUT)/nle.final.v \
    --lef $$(grep -v _tech_ $(RELEASE_2_1_TREE)/build/lib/lef.txt) $(MACRO_LEF) \
    --clock-tree $(POWER_DIR)/clock_trace.csv --clock-only $(POWER_DIR)/clock_only/instances.rpt \
    --flow "flow=$(POWER_DIR)/flow" "flow, sign-off extraction=$(POWER_DIR)/flow_signoff_extraction" \
    --probe $(POWER_DIR)/probe.log --out $(1) $(2)
endef

$(POWER_DIR)/checks.txt: scripts/power_2_1.py $(POWER_TABLES) $(POWER_DIR)/clock_trace.csv $(POWER_DIR)/probe.log \
    $(POWER_REPORTS)
	$(call power_tables,$(POWER_DIR),--groups scripts/power_groups.csv --units scripts/power_units.csv --quiet-passes)

power-2-1: $(POWER_DIR)/checks.txt

# The 2.1 tables that the 3.0 measurement sets beside its own stand in runs/power_2_1/.
POWER_2_1_RECORD = groups.csv units.csv clock_tree_levels.csv registers.csv workload.csv
power-2-1-record: $(POWER_DIR)/checks.txt
	@mkdir -p runs/power_2_1
	cp $(addprefix $(POWER_DIR)/,$(POWER_2_1_RECORD)) runs/power_2_1/

# FAULTS OF RELEASE 2.1
# Each case plants one fault in a copy of the register group table (NAME.groups.sed), of the unit table
# (NAME.units.sed) or of the sign-off's instance table (NAME.instances.sed). The tables must fail on it,
# with the check named in the case's first line.
POWER_FAULTS = $(wildcard tests/cases/power/*.sed)
POWER_FAULT_DIR = $(POWER_DIR)/faults

power-2-1-fault: $(POWER_DIR)/checks.txt
	@test -n "$(POWER_FAULTS)" || { echo "power-2-1-fault: no fault cases"; exit 1; }
	@rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)
	@failed=0; for file in $(POWER_FAULTS); do \
	    name=$$(basename $$file .sed); groups=scripts/power_groups.csv; units=scripts/power_units.csv; table=; \
	    case $$name in \
	        *.groups) original=$$groups; groups=$(POWER_FAULT_DIR)/$$name.table;; \
	        *.units) original=$$units; units=$(POWER_FAULT_DIR)/$$name.table;; \
	        *.instances) original=$(POWER_RUN)/power/instances.tsv; table="--instances $(POWER_FAULT_DIR)/$$name.table";; \
	        *) echo "power-2-1-fault: $$file names no table"; failed=1; continue;; \
	    esac; \
	    sed -f $$file $$original > $(POWER_FAULT_DIR)/$$name.table; \
	    if cmp -s $$original $(POWER_FAULT_DIR)/$$name.table; then \
	        echo "power-2-1-fault, $$name: the case changed nothing"; failed=1; continue; fi; \
	    expected=$$(sed -n '1s/^# //p' $$file); \
	    $(call power_tables,$(POWER_FAULT_DIR)/$$name,--groups $$groups --units $$units $$table --quiet-passes) \
	        > $(POWER_FAULT_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -q "^power 2.1: FAIL $$expected" $(POWER_FAULT_DIR)/$$name.log; then \
	        echo "power-2-1-fault, $$name: $$expected, as it must"; \
	    else \
	        echo "power-2-1-fault, $$name: exit $$status without '$$expected', log $(POWER_FAULT_DIR)/$$name.log"; failed=1; \
	    fi; \
	done; exit $$failed

# TABLES OF A RELEASE 3.0 LAYOUT
# The trials T0 to T3 were laid out before the snapshot's row write gates: their layouts are read with
# POWER_3_0_GROUPS=$(POWER_3_0_TRIAL_GROUPS), the register group table with that group ungated on its
# load enable alone, as the RTL of those trials had it.
POWER_3_0_GROUPS ?= scripts/power_groups_3_0.csv
POWER_3_0_TRIAL_GROUPS = $(BUILD)/power_groups_3_0_trials.csv

$(POWER_3_0_TRIAL_GROUPS): scripts/power_groups_3_0.csv scripts/power_groups_3_0_trials.sed
	@mkdir -p $(@D)
	sed -f scripts/power_groups_3_0_trials.sed $< > $@
	@if cmp -s $< $@; then echo "power: the trial group table changed nothing"; rm -f $@; exit 1; fi

POWER_3_0_REPORTS = $(POWER_3_0_DIR)/flow/totals.json $(POWER_3_0_DIR)/flow_signoff_extraction/totals.json \
    $(POWER_3_0_DIR)/clock_only/totals.json
POWER_3_0_TABLES = $(POWER_3_0_GROUPS) scripts/power_units_3_0.csv \
    $(addprefix $(POWER_3_0_REFERENCE)/,$(POWER_2_1_RECORD))

# $(1) output folder, $(2) more options
define power_3_0_tables
. $(POWER_3_0_DIR)/inputs.sh && $(PYTHON) scripts/power_3_0.py --signoff $$POWER_RUN \
    --netlist $$POWER_LAYOUT/nle.final.v --lef $$(grep -v _tech_ $$POWER_TREE/build/lib/lef.txt) $(MACRO_LEF) \
    --clock-tree $(POWER_3_0_DIR)/clock_trace.csv --clock-only $(POWER_3_0_DIR)/clock_only/instances.rpt \
    --flow "flow=$(POWER_3_0_DIR)/flow" "flow, sign-off extraction=$(POWER_3_0_DIR)/flow_signoff_extraction" \
    --probe $(POWER_3_0_DIR)/probe.log --inputs $(POWER_3_0_DIR)/inputs.txt --out $(1) $(2)
endef

$(POWER_3_0_DIR)/checks.txt: scripts/power_3_0.py scripts/power_2_1.py $(POWER_3_0_TABLES) \
    $(POWER_3_0_DIR)/clock_trace.csv $(POWER_3_0_DIR)/probe.log $(POWER_3_0_REPORTS)
	$(call power_3_0_tables,$(POWER_3_0_DIR),--groups $(POWER_3_0_GROUPS) --units scripts/power_units_3_0.csv \
	    --reference $(POWER_3_0_REFERENCE) --quiet-passes)

power-3-0: $(POWER_3_0_DIR)/checks.txt

# TRIALS
# Each entry of POWER_TRIALS is NAME=TREE, whose trial run stands in TREE/build/signoff/trial. A tree
# without that run yet is listed as not run.
POWER_TRIALS ?=
power-trials:
	@mkdir -p $(POWER_3_0_DIR)
	$(PYTHON) scripts/power_trials.py --out $(POWER_3_0_DIR)/trials.csv $(POWER_TRIALS)

# The record's tables and figures, written as reStructuredText into runs/power_3_0/. POWER_3_0_BESIDE
# (NAME=FOLDER ...) sets the groups of other 3.0 layouts' tables beside this layout's.
POWER_3_0_BESIDE ?=
power-3-0-record: $(POWER_3_0_DIR)/checks.txt $(if $(POWER_TRIALS),power-trials)
	$(PYTHON) scripts/power_record.py --tables $(POWER_3_0_DIR) $(if $(POWER_3_0_BESIDE),--beside $(POWER_3_0_BESIDE)) \
	    --out runs/power_3_0

# FAULTS OF RELEASE 3.0
# Each case plants one fault in a copy of the 3.0 register group table (NAME.groups.sed), of the 2.1
# register table that the 3.0 tables compare with (NAME.reference.sed) or of the sign-off's instance
# table (NAME.instances.sed). The tables must fail on it, with the check named in the case's first line.
POWER_3_0_FAULTS = $(wildcard tests/cases/power_3_0/*.sed)
POWER_3_0_FAULT_DIR = $(POWER_3_0_DIR)/faults

power-3-0-fault: $(POWER_3_0_DIR)/checks.txt
	@test -n "$(POWER_3_0_FAULTS)" || { echo "power-3-0-fault: no fault cases"; exit 1; }
	@rm -rf $(POWER_3_0_FAULT_DIR) && mkdir -p $(POWER_3_0_FAULT_DIR)
	@failed=0; for file in $(POWER_3_0_FAULTS); do \
	    name=$$(basename $$file .sed); groups=scripts/power_groups_3_0.csv; reference=$(POWER_3_0_REFERENCE); table=; \
	    case $$name in \
	        *.groups) original=$$groups; groups=$(POWER_3_0_FAULT_DIR)/$$name.table; copy=$$groups;; \
	        *.reference) original=$(POWER_3_0_REFERENCE)/registers.csv; reference=$(POWER_3_0_FAULT_DIR)/$$name; \
	            mkdir -p $$reference && cp $(addprefix $(POWER_3_0_REFERENCE)/,$(POWER_2_1_RECORD)) $$reference/; \
	            copy=$$reference/registers.csv;; \
	        *.instances) . $(POWER_3_0_DIR)/inputs.sh; original=$$POWER_RUN/power/instances.tsv; \
	            copy=$(POWER_3_0_FAULT_DIR)/$$name.table; table="--instances $$copy";; \
	        *) echo "power-3-0-fault: $$file names no table"; failed=1; continue;; \
	    esac; \
	    sed -f $$file $$original > $$copy.new && mv $$copy.new $$copy; \
	    if cmp -s $$original $$copy; then \
	        echo "power-3-0-fault, $$name: the case changed nothing"; failed=1; continue; fi; \
	    expected=$$(sed -n '1s/^# //p' $$file); \
	    $(call power_3_0_tables,$(POWER_3_0_FAULT_DIR)/$$name.out,--groups $$groups --units scripts/power_units_3_0.csv \
	        --reference $$reference $$table --quiet-passes) > $(POWER_3_0_FAULT_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -q "^power 3.0: FAIL $$expected" $(POWER_3_0_FAULT_DIR)/$$name.log; then \
	        echo "power-3-0-fault, $$name: $$expected, as it must"; \
	    else \
	        echo "power-3-0-fault, $$name: exit $$status without '$$expected', log $(POWER_3_0_FAULT_DIR)/$$name.log"; failed=1; \
	    fi; \
	done; exit $$failed
	@$(MAKE) --no-print-directory power-3-0-inputs-fault power-3-0-record-fault

# The inputs step must refuse a layout whose final DEF is not the one that the run signed off, here a
# copy with one line added, and the record must refuse tables whose checks failed.
power-3-0-inputs-fault: $(POWER_3_0_DIR)/inputs.sh
	@. $(POWER_3_0_DIR)/inputs.sh && rm -rf $(POWER_3_0_FAULT_DIR)/layout && mkdir -p $(POWER_3_0_FAULT_DIR)/layout \
	    && sed '1a # one line more' $$POWER_LAYOUT/final.def > $(POWER_3_0_FAULT_DIR)/layout/final.def \
	    && ln -s $$POWER_LAYOUT/final.spef $$POWER_LAYOUT/nle.final.v $(POWER_3_0_FAULT_DIR)/layout/ \
	    && $(PYTHON) scripts/power_inputs.py --tree $$POWER_TREE --layout $(POWER_3_0_FAULT_DIR)/layout --run $$POWER_RUN \
	        --macro-lef $(MACRO_LEF) --macro-liberty $(MACRO_LIBERTY) --sdc $(FUNC_SDC) \
	        --out $(POWER_3_0_FAULT_DIR)/layout_inputs > $(POWER_3_0_FAULT_DIR)/layout.log 2>&1; status=$$?; \
	rm -f $(POWER_3_0_FAULT_DIR)/layout/final.def; \
	if [ $$status -eq 1 ] && grep -q "^power inputs: FAIL, the run signed off a final.def" $(POWER_3_0_FAULT_DIR)/layout.log; then \
	    echo "power-3-0-fault, changed layout: the run signed off another final.def, as it must"; \
	else echo "power-3-0-fault, changed layout: exit $$status, log $(POWER_3_0_FAULT_DIR)/layout.log"; exit 1; fi

power-3-0-record-fault:
	@test -f $(POWER_3_0_FAULT_DIR)/product_gate_power.instances.out/checks.txt \
	    || { echo "power-3-0-fault: the tables of product_gate_power.instances are missing"; exit 1; }
	@$(PYTHON) scripts/power_record.py --tables $(POWER_3_0_FAULT_DIR)/product_gate_power.instances.out \
	    --out $(POWER_3_0_FAULT_DIR)/record > $(POWER_3_0_FAULT_DIR)/record.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^power record: FAIL, the tables failed" $(POWER_3_0_FAULT_DIR)/record.log; then \
	    echo "power-3-0-fault, record of failed tables: refused, as it must"; \
	else echo "power-3-0-fault, record of failed tables: exit $$status, log $(POWER_3_0_FAULT_DIR)/record.log"; exit 1; fi
