# POWER OF RELEASE 2.1
# Every figure of the run record "Power of release 2.1" comes from release 2.1's own sign-off run (its
# per-instance power and its gate-level activity), its layout and an RTL run of its bench. A tree that
# lacks the sign-off run is cloned from the release commit and signed off there first.
RELEASE_2_1_COMMIT = ca6fb29
RELEASE_2_1_TREE ?= $(BUILD)/release_2_1
POWER_DIR ?= $(BUILD)/power_2_1
POWER_RUN = $(RELEASE_2_1_TREE)/build/signoff/nle
POWER_LAYOUT = $(RELEASE_2_1_TREE)/build/eco
POWER_TOOL ?= openroad -no_init -no_splash -exit -threads 1
POWER_INPUTS = $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(POWER_RUN)/parasitics/TT.spef \
    $(POWER_LAYOUT)/final.def $(POWER_LAYOUT)/final.spef $(POWER_LAYOUT)/nle.final.v $(POWER_LAYOUT)/design.json \
    $(RELEASE_2_1_TREE)/build/lib/lef.txt $(RELEASE_2_1_TREE)/build/lib/liberty_TT.txt

.PHONY: power-2-1 power-2-1-fault

# RELEASE TREE
# The sub-make gets none of this make's variables, so that it builds the release as its own tree would.
$(POWER_RUN)/report.json:
	@if [ ! -d $(RELEASE_2_1_TREE) ]; then \
	    git clone --quiet --no-local . $(RELEASE_2_1_TREE) && git -C $(RELEASE_2_1_TREE) checkout --quiet $(RELEASE_2_1_COMMIT); \
	fi
	MAKEFLAGS= $(MAKE) -C $(RELEASE_2_1_TREE) signoff

$(POWER_DIR)/release.txt: $(POWER_RUN)/report.json
	@mkdir -p $(POWER_DIR)
	@commit=$$(git -C $(RELEASE_2_1_TREE) rev-parse --short=7 HEAD) \
	    && test "$$commit" = $(RELEASE_2_1_COMMIT) \
	    || { echo "power: $(RELEASE_2_1_TREE) is at commit $$commit, not release 2.1 ($(RELEASE_2_1_COMMIT))"; exit 1; }
	@for file in $(POWER_INPUTS); do \
	    test -s $$file || { echo "power: $$file is missing from the release tree"; exit 1; }; done
	@verdict=$$($(PYTHON) -c "import json; print(json.load(open('$<'))['verdict'])") \
	    && test "$$verdict" = PASS || { echo "power: the release tree's sign-off says $$verdict"; exit 1; }
	@{ echo "release 2.1 tree $(abspath $(RELEASE_2_1_TREE)) at commit $(RELEASE_2_1_COMMIT), sign-off PASS"; \
	    sha256sum $(POWER_LAYOUT)/final.def $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl; } > $@
	@cat $@

# LAYOUT, LIBRARIES AND CONSTRAINTS OF THE RELEASE
POWER_ENV = POWER_LEFS="$$(cat $(RELEASE_2_1_TREE)/build/lib/lef.txt) $(MACRO_LEF)" POWER_DEF=$(POWER_LAYOUT)/final.def \
    POWER_LIBS="$$(cat $(RELEASE_2_1_TREE)/build/lib/liberty_TT.txt) $(MACRO_LIBERTY)" \
    POWER_SDC="$(addprefix $(abspath $(RELEASE_2_1_TREE))/,$(FUNC_SDC))"

# CLOCK TREE TRACE
$(POWER_DIR)/clock_trace.csv: flow/power_clock_tree.tcl $(POWER_DIR)/release.txt
	$(POWER_ENV) POWER_CLOCK_TREE=$@ POWER_CFG_GATE=u_cfg_clock_gate.u_cell $(POWER_TOOL) $< \
	    > $(POWER_DIR)/clock_trace.log 2>&1 || { tail -5 $(POWER_DIR)/clock_trace.log; exit 1; }
	@grep -q "power clock tree: written" $(POWER_DIR)/clock_trace.log \
	    || { echo "power: the trace stopped"; tail -5 $(POWER_DIR)/clock_trace.log; exit 1; }

# ACTIVITY
# The sign-off's activity as commands, and a copy in which no register's data pins or output toggle.
$(POWER_DIR)/activity.tcl: scripts/power_activity.py $(POWER_DIR)/release.txt
	$(PYTHON) $< $(POWER_RUN)/activity/activity.tcl --out $@

$(POWER_DIR)/activity_clock_only.tcl: scripts/power_activity.py $(POWER_DIR)/clock_trace.csv
	awk -F, '$$4 == "flop" { print $$1 }' $(POWER_DIR)/clock_trace.csv > $(POWER_DIR)/register_instances.txt
	$(PYTHON) $< $(POWER_RUN)/activity/activity.tcl --zero-data $(POWER_DIR)/register_instances.txt --out $@

# POWER REPORTS
# The flow's analysis on the layout's own extraction, again on the sign-off's, and on the sign-off's
# with no data toggle on any register. Each session is single-threaded; make -j 3 runs them side by side.
# $(1) folder, $(2) parasitics, $(3) activity
define power_report
@mkdir -p $(1)
$(POWER_ENV) POWER_PARASITICS=$(2) POWER_ACTIVITY=$(abspath $(3)) POWER_OUT=$(abspath $(1)) \
    $(POWER_TOOL) flow/power_report.tcl > $(1)/log 2>&1 || { tail -5 $(1)/log; exit 1; }
@grep -q "power report: written" $(1)/log || { echo "power: report in $(1) stopped"; tail -5 $(1)/log; exit 1; }
endef

$(POWER_DIR)/flow/totals.json: flow/power_report.tcl $(POWER_DIR)/activity.tcl
	$(call power_report,$(POWER_DIR)/flow,$(POWER_LAYOUT)/final.spef,$(POWER_DIR)/activity.tcl)

$(POWER_DIR)/flow_signoff_extraction/totals.json: flow/power_report.tcl $(POWER_DIR)/activity.tcl
	$(call power_report,$(POWER_DIR)/flow_signoff_extraction,$(POWER_RUN)/parasitics/TT.spef,$(POWER_DIR)/activity.tcl)

$(POWER_DIR)/clock_only/totals.json: flow/power_report.tcl $(POWER_DIR)/activity_clock_only.tcl
	$(call power_report,$(POWER_DIR)/clock_only,$(POWER_RUN)/parasitics/TT.spef,$(POWER_DIR)/activity_clock_only.tcl)

# TABLES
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

# FAULTS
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
