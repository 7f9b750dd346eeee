# METAL-ONLY ECO ON THE SPARES OF A BASE LAYOUT
# Release 2.1 was made by these rules on the routed 2.0 layout (commit ca6fb29 holds its files). A fix on
# a later base layout takes its own files in eco/: start.sha256, the hash of the base release's final DEF
# as make eco-reference rebuilds it in a clean clone of ECO_START_COMMIT, and the patch (patch.txt,
# rtl.patch, tb.patch). The layout that the rules of flow.mk rebuild from this tree is the start, held to
# that hash, so a tree or machine that no longer rebuilds the base release stops here.
ECO_BUILD ?= $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/nle.synth.v
ECO_START_HASH = eco/start.sha256
ECO_START_COMMIT ?=
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SOURCES = $(RTL_FILES) $(wildcard tb/*.svh tb/*.sv tests/cases/k*/*) design.json

.PHONY: eco-start eco-start-fault eco-reference eco-source eco-synth

# START
# $(1) the DEF to hold to the recorded hash
define eco_start_check
test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(awk '{ print $$1 }' $(ECO_START_HASH))"
endef

$(ECO_BUILD)/start.ok: $(ECO_START_HASH) $(PNR_DIR)/final.def
	@mkdir -p $(ECO_BUILD)
	@$(call eco_start_check,$(PNR_DIR)/final.def) \
	    || { echo "eco: the rebuilt layout differs from the base release's ($(ECO_START_HASH))"; exit 1; }
	@echo "eco: the start layout is the base release's, rebuilt from this tree"
	@touch $@

eco-start: $(ECO_BUILD)/start.ok

# The check must refuse a start DEF with the first point of one M2 wire moved to x = 0.
eco-start-fault: $(PNR_DIR)/final.def
	@mkdir -p $(ECO_BUILD)/faults
	awk '!done && /^ *\+ ROUTED M2 / { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' $(PNR_DIR)/final.def \
	    > $(ECO_BUILD)/faults/start.def
	@! cmp -s $(PNR_DIR)/final.def $(ECO_BUILD)/faults/start.def || { echo "eco-start-fault: nothing changed"; exit 1; }
	@if $(call eco_start_check,$(ECO_BUILD)/faults/start.def); then \
	    echo "eco-start-fault: the check passed a changed start DEF"; exit 1; fi
	@echo "eco-start-fault: the check refused a changed start DEF, as it must"

# REFERENCE
# Rebuilds the base release's final DEF in a clean clone of its commit and records the hash. Run once, by
# hand, with ECO_START_COMMIT set; the result is committed.
ECO_REFERENCE_DIR ?= $(ECO_BUILD)/reference

eco-reference:
	@test -n "$(ECO_START_COMMIT)" || { echo "eco-reference: give ECO_START_COMMIT, the base release's commit"; exit 1; }
	rm -rf $(ECO_REFERENCE_DIR) && git clone --quiet --no-local . $(ECO_REFERENCE_DIR)
	git -C $(ECO_REFERENCE_DIR) checkout --quiet $(ECO_START_COMMIT)
	$(MAKE) -C $(ECO_REFERENCE_DIR) build/pnr/final.def
	@mkdir -p eco
	hash=$$(sha256sum < $(ECO_REFERENCE_DIR)/build/pnr/final.def | cut -d' ' -f1) \
	    && commit=$$(git -C $(ECO_REFERENCE_DIR) rev-parse --short=7 HEAD) \
	    && echo "$$hash  final.def of commit $$commit, rebuilt by make eco-reference" > $(ECO_START_HASH)
	cat $(ECO_START_HASH)

# SOURCES
# A copy of the sources takes the fix's patches; rtl/ and tb/ stay the base release's.
$(ECO_SOURCE)/patched: $(ECO_SOURCES) eco/rtl.patch $(wildcard eco/tb.patch)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_SOURCES) $(ECO_SOURCE)/
	patch -p1 --quiet --directory $(ECO_SOURCE) < eco/rtl.patch
	$(if $(wildcard eco/tb.patch),patch -p1 --quiet --directory $(ECO_SOURCE) < eco/tb.patch)
	@touch $@

# The sign-off reads the copy through a design file whose paths lead into it.
$(ECO_BUILD)/design.json: $(ECO_SOURCE)/patched
	$(PYTHON) -c "import json; d = json.load(open('$(ECO_SOURCE)/design.json')); \
	    at = lambda paths: ['$(ECO_SOURCE)/' + path for path in paths]; \
	    d['files'] = at(d['files']); d['inc'] = at(d['inc']); \
	    d['bench'].update(files=at(d['bench']['files']), inc=at(d['bench']['inc']), data=at(d['bench']['data'])); \
	    json.dump(d, open('$@', 'w'), indent=2)"

eco-source: $(ECO_SOURCE)/patched $(ECO_BUILD)/design.json

# SYNTHESIS
# The patched RTL is synthesized with the base release's script and settings, in a second make with the
# copy's files.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/patched tools/synth.tcl $(FUNC_SDC) $(FLOW_SDC) $(CELL_LIST)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# LAYOUT
# The patch's files (binding, patch script, patched netlist and net lists) come from the patch rules; the
# layout stages take them from ECO_PATCH. Each stage runs in a session of its own and writes a DEF,
# because the held-wire route works only in a session read from one.
ECO_PATCH ?= $(ECO_BUILD)/patch
ECO_ENV = $(PNR_ENV) ECO_BUILD=$(ECO_BUILD) ECO_START_DEF=$(PNR_DIR)/final.def ECO_PATCH_DIR=$(ECO_PATCH)

# $(1) stage script, $(2) more settings
define eco_stage
@echo "eco: $(1)"
@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
@$(ECO_ENV) $(2) $(PNR) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
@grep "^eco" $(ECO_BUILD)/logs/$(1).log || true
endef

$(ECO_BUILD)/1_patch.odb $(ECO_BUILD)/1_patch.def $(ECO_BUILD)/1_patch_pins.txt &: $(ECO_BUILD)/start.ok \
        $(ECO_PATCH)/patch.tcl $(ECO_PATCH)/changed_nets.txt flow/eco_patch.tcl
	$(call eco_stage,eco_patch)

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/1_patch.odb

# The stage must fail on a patch that moves one cell by a site, and on a list of changed nets that leaves
# out one whose pins change. Each case runs in a folder of its own.
ECO_FAULT_DIR = $(ECO_BUILD)/faults

.PHONY: eco-patch-fault
eco-patch-fault: $(ECO_BUILD)/start.ok $(ECO_PATCH)/patch.tcl $(ECO_PATCH)/changed_nets.txt flow/eco_patch.tcl
	@rm -rf $(ECO_FAULT_DIR)/moved_cell $(ECO_FAULT_DIR)/unlisted_net
	@mkdir -p $(ECO_FAULT_DIR)/moved_cell $(ECO_FAULT_DIR)/unlisted_net
	cp $(ECO_PATCH)/patch.tcl $(ECO_PATCH)/changed_nets.txt $(ECO_FAULT_DIR)/moved_cell/
	echo 'set moved [lindex [[ord::get_db_block] getInsts] 0]; lassign [$$moved getLocation] x y; \
	    $$moved setLocation [expr {$$x + 54}] $$y' >> $(ECO_FAULT_DIR)/moved_cell/patch.tcl
	cp $(ECO_PATCH)/patch.tcl $(ECO_FAULT_DIR)/unlisted_net/
	sed 1d $(ECO_PATCH)/changed_nets.txt > $(ECO_FAULT_DIR)/unlisted_net/changed_nets.txt
	@failed=0; for case in moved_cell:"cells differ from the start layout" \
	        unlisted_net:"are missing from changed_nets.txt: $$(head -1 $(ECO_PATCH)/changed_nets.txt)"; do \
	    name=$${case%%:*}; expected=$${case#*:}; folder=$(ECO_FAULT_DIR)/$$name; \
	    if $(ECO_ENV) ECO_BUILD=$$folder ECO_PATCH_DIR=$$folder $(PNR) flow/eco_patch.tcl > $$folder/eco_patch.log 2>&1; then \
	        echo "eco-patch-fault, $$name: the stage passed"; failed=1; \
	    elif grep -qF "$$expected" $$folder/eco_patch.log; then \
	        echo "eco-patch-fault, $$name: the stage failed with '$$expected', as it must"; \
	    else \
	        echo "eco-patch-fault, $$name: the stage failed without '$$expected', log $$folder/eco_patch.log"; failed=1; \
	    fi; \
	done; exit $$failed

# ROUTE
# The bound (the patch's changed and released nets and the drop-in's nets) is written by the route stage
# before it routes. Every other net is held as the start layout drew it, and the wiring check fails on
# any held net whose wiring differs from the start or any change outside the NETS section.
# Routed on M2 to M5, the 2.1 patch's long wires ran beside clock wires on M4 and
# M5 (the tree uses M4 to M7) and moved about 450 clock sinks by up to +1.65 ps at SS in make
# eco-compare, and the worst setup lost 1.3 ps. Routed on M2 and M3, no sink moved by more than 0.24 ps
# and the worst setup stayed 2.0's.
ECO_ROUTING_LAYERS ?= M2-M3
ECO_DROPIN ?= flow/eco_dropin.tcl
ECO_WIRING_CHECK = $(PYTHON) scripts/eco_wiring.py --start $(PNR_DIR)/final.def --base $(ECO_BUILD)/1_patch.def

$(ECO_BUILD)/2_route.odb $(ECO_BUILD)/2_route.def $(ECO_BUILD)/bound.txt &: $(ECO_BUILD)/1_patch.odb \
        $(ECO_PATCH)/released_nets.txt flow/eco_route.tcl flow/eco_wiring.tcl $(ECO_DROPIN)
	$(call eco_stage,eco_route,ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) ECO_DROPIN=$(ECO_DROPIN))

$(ECO_BUILD)/reports/2_route_wiring.rpt: $(ECO_BUILD)/2_route.def scripts/eco_wiring.py
	$(ECO_WIRING_CHECK) --routed $(ECO_BUILD)/2_route.def --nets $(ECO_BUILD)/bound.txt --report $@.part
	@mv $@.part $@

.PHONY: eco-route
eco-route: $(ECO_BUILD)/reports/2_route_wiring.rpt

# The route must stop before routing, naming the net, when the bound leaves out a held net that lies over
# a bound spare's pin.
.PHONY: eco-route-fault
eco-route-fault: $(ECO_BUILD)/1_patch.odb $(ECO_PATCH)/released_nets.txt flow/eco_route.tcl flow/eco_wiring.tcl
	@test -s $(ECO_PATCH)/released_nets.txt || { echo "eco-route-fault: the patch releases no net to leave out"; exit 1; }
	@rm -rf $(ECO_FAULT_DIR)/unreleased && mkdir -p $(ECO_FAULT_DIR)/unreleased
	cp $(ECO_PATCH)/changed_nets.txt $(ECO_FAULT_DIR)/unreleased/
	sed 1d $(ECO_PATCH)/released_nets.txt > $(ECO_FAULT_DIR)/unreleased/released_nets.txt
	ln -s $(abspath $(ECO_BUILD))/1_patch.def $(abspath $(ECO_BUILD))/1_patch_pins.txt $(ECO_FAULT_DIR)/unreleased/
	@folder=$(ECO_FAULT_DIR)/unreleased; expected="pins connected anew: $$(head -1 $(ECO_PATCH)/released_nets.txt)"; \
	if $(ECO_ENV) ECO_BUILD=$$folder ECO_PATCH_DIR=$$folder ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	        ECO_DROPIN=$(ECO_DROPIN) $(PNR) flow/eco_route.tcl > $$folder/eco_route.log 2>&1; then \
	    echo "eco-route-fault: the route passed"; exit 1; \
	elif grep -qF "$$expected" $$folder/eco_route.log; then \
	    echo "eco-route-fault: the route stopped with '$$expected', as it must"; \
	else \
	    echo "eco-route-fault: the route failed without '$$expected', log $$folder/eco_route.log"; exit 1; \
	fi

# The wiring check must fail when one held net's first routed point moves by one track.
.PHONY: eco-wiring-fault
eco-wiring-fault: $(ECO_BUILD)/2_route.def
	@mkdir -p $(ECO_FAULT_DIR)
	awk 'NR == FNR { routed[$$1] = 1; next } \
	    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && /^ *- / { name = $$2; held = !(name in routed) } \
	    nets && held && !done && match($$0, /ROUTED M[2-7] \( [0-9]+ /) { \
	        split(substr($$0, RSTART, RLENGTH), part, " "); \
	        sub("ROUTED " part[2] " \\( " part[4] " ", "ROUTED " part[2] " ( " part[4] + 54 " "); \
	        done = 1; print name > "$(ECO_FAULT_DIR)/moved_net.txt" } \
	    { print }' $(ECO_BUILD)/bound.txt $(ECO_BUILD)/2_route.def > $(ECO_FAULT_DIR)/moved.def
	@test -s $(ECO_FAULT_DIR)/moved_net.txt || { echo "eco-wiring-fault: no held net was moved"; exit 1; }
	@if $(ECO_WIRING_CHECK) --routed $(ECO_FAULT_DIR)/moved.def --nets $(ECO_BUILD)/bound.txt \
	    --report $(ECO_FAULT_DIR)/wiring.rpt > $(ECO_FAULT_DIR)/wiring.log 2>&1; then \
	    echo "eco-wiring-fault: the check passed a moved held net"; exit 1; \
	fi
	@grep -q "held nets differ from the start layout, first $$(cat $(ECO_FAULT_DIR)/moved_net.txt)" $(ECO_FAULT_DIR)/wiring.log \
	    || { echo "eco-wiring-fault: the check failed without naming the moved net"; cat $(ECO_FAULT_DIR)/wiring.log; exit 1; }
	@echo "eco-wiring-fault: the check failed on the moved held net $$(cat $(ECO_FAULT_DIR)/moved_net.txt), as it must"

# TIMING
# The routed layout is extracted and timed as the base flow's repair rounds time theirs: OpenROAD's
# extraction with the kit's via resistances, then both modes at SS, TT and FF in six sessions side by
# side. No cell may be added or resized, so nothing is repaired here: a miss of the goals is reported,
# and only another binding mends it.
ECO_SLACK_REPORT = $(ECO_BUILD)/reports/eco_slack.rpt

# The table sets each figure beside the start's from the round that ended its repair. It reads the start's round
# report, then the ECO's six lines.
ECO_SLACK_TABLE = awk -v setup_goal=$(SETUP_GOAL) -v hold_goal=$(HOLD_GOAL) ' \
    FNR == NR && /^repair: .* meets the goals/ { final = $$2 } \
    FNR == NR && /^repair: .* misses the goals/ { final = $$2 } \
    FNR == NR && / setup .* hold / { sub(":", "", $$1); start[$$1, $$2, $$3] = $$5 " " $$8 } \
    FNR == NR { next } \
    { after[$$1, $$2] = $$4 " " $$7; order[++rows] = $$1 " " $$2 } \
    END { \
        if (final == "") { print "eco timing: no final round in the start layout's repair report" > "/dev/stderr"; exit 1 } \
        printf "%-5s %-6s  %12s %12s  %12s %12s\n", "mode", "corner", "setup start", "setup ECO", "hold start", "hold ECO"; \
        for (row = 1; row <= rows; row++) { \
            split(order[row], key, " "); \
            if (!((final, key[1], key[2]) in start)) { print "eco timing: the start has no figure for " order[row] > "/dev/stderr"; exit 1 } \
            split(start[final, key[1], key[2]], old, " "); split(after[key[1], key[2]], new, " "); \
            printf "%-5s %-6s  %9.1f ps %9.1f ps  %9.1f ps %9.1f ps\n", key[1], key[2], old[1], new[1], old[2], new[2]; \
            if (new[1] < setup_goal || new[2] < hold_goal) missed = missed " " key[1] "/" key[2] \
        } \
        printf "start figures from its repair round %s\n", final; \
        if (missed) print "MISS of the goals (setup " setup_goal " ps, hold " hold_goal " ps) at" missed; \
        else print "every mode and corner meets the goals (setup " setup_goal " ps, hold " hold_goal " ps)" \
    }'

# The worst setup and hold through each net of the bound over both modes and the three corners. It reads
# the bound, then each session's table, whose file name ends in its mode and corner.
ECO_NET_SLACK_TABLE = awk -F'\t' ' \
    FNR == NR { bound[$$1] = 1; order[++count] = $$1; next } \
    FNR == 1 { match(FILENAME, /[a-z]+_[A-Z]+\.tsv$$/); run = substr(FILENAME, RSTART, RLENGTH - 4); runs++; next } \
    { if (!($$1 in bound)) { print "eco timing: " FILENAME " times net " $$1 " outside the bound" > "/dev/stderr"; bad = 1 } \
      seen[$$1]++; \
      if ($$2 != "-" && (!($$1 in setup) || $$2 + 0 < setup[$$1] + 0)) { setup[$$1] = $$2; setup_at[$$1] = run " " $$3 } \
      if ($$4 != "-" && (!($$1 in hold) || $$4 + 0 < hold[$$1] + 0)) { hold[$$1] = $$4; hold_at[$$1] = run " " $$5 } } \
    END { \
        if (bad || runs != 6) { print "eco timing: " runs " net tables read, 6 expected" > "/dev/stderr"; exit 1 } \
        print ""; print "WORST PATH THROUGH EACH NET OF THE BOUND (both modes, SS, TT and FF)"; \
        printf "%-40s %9s  %-50s %9s  %s\n", "net", "setup ps", "mode_corner endpoint", "hold ps", "mode_corner endpoint"; \
        for (row = 1; row <= count; row++) { \
            net = order[row]; \
            if (seen[net] != 6) { print "eco timing: net " net " missing from a net table" > "/dev/stderr"; exit 1 } \
            printf "%-40s %9s  %-50s %9s  %s\n", net, (net in setup) ? setup[net] : "-", (net in setup) ? setup_at[net] : "no timed path", \
                (net in hold) ? hold[net] : "-", (net in hold) ? hold_at[net] : "no timed path" \
        } \
    }'

$(ECO_BUILD)/2_route_parasitics/nle.spef: $(ECO_BUILD)/2_route.def flow/handoff_parasitics.tcl
	@echo "eco: extraction of 2_route"
	@mkdir -p $(ECO_BUILD)/2_route_parasitics $(ECO_BUILD)/logs
	@HANDOFF_LEFS="$(SLACK_LEFS)" HANDOFF_DEF=$(ECO_BUILD)/2_route.def HANDOFF_LIBS="$(PNR_LIBS)" \
	    HANDOFF_RC=$(KIT_DIR)/setRC.tcl HANDOFF_RC_RULES=$(KIT_DIR)/rcx_patterns.rules \
	    HANDOFF_DIR=$(ECO_BUILD)/2_route_parasitics $(SLACK_TOOL) flow/handoff_parasitics.tcl \
	    > $(ECO_BUILD)/logs/parasitics_2_route.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/parasitics_2_route.log; exit 1; }

$(ECO_SLACK_REPORT): $(ECO_BUILD)/2_route_parasitics/nle.spef flow/slack.tcl flow/eco_slack.tcl $(FUNC_SDC) \
        $(SHIFT_SDC) $(TYPICAL_LIBERTY_LIST) $(FAST_LIBERTY_LIST)
	@echo "eco: timing of 2_route, both modes at SS, TT and FF"
	@mkdir -p $(ECO_BUILD)/reports
	@rm -f $(ECO_BUILD)/reports/2_route_slack_*.rpt $(ECO_BUILD)/reports/2_route_nets_*.tsv
	@for mode in func shift; do for corner in SS TT FF; do \
	    libs="$(PNR_LIBS)"; [ $$corner = TT ] && libs="$(PNR_TYPICAL_LIBS)"; [ $$corner = FF ] && libs="$(PNR_FAST_LIBS)"; \
	    sdc="$(FUNC_SDC)"; [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    SLACK_LEFS="$(SLACK_LEFS)" SLACK_DEF=$(ECO_BUILD)/2_route.def SLACK_LIBS="$$libs" \
	        SLACK_PARASITICS=$(ECO_BUILD)/2_route_parasitics/nle.spef SLACK_SDC="$$sdc" SLACK_MODE=$$mode \
	        SLACK_CORNER=$$corner SLACK_REPORT=$(ECO_BUILD)/reports/2_route_slack_$${mode}_$$corner.rpt \
	        SLACK_NETS=$(ECO_BUILD)/bound.txt SLACK_NET_REPORT=$(ECO_BUILD)/reports/2_route_nets_$${mode}_$$corner.tsv \
	        $(SLACK_TOOL) flow/eco_slack.tcl > $(ECO_BUILD)/logs/slack_2_route_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@rm -f $@.part
	@for mode in func shift; do for corner in SS TT FF; do \
	    line=$$(head -1 $(ECO_BUILD)/reports/2_route_slack_$${mode}_$$corner.rpt 2>/dev/null); \
	    echo "$$line" | grep -qE "setup +-?[0-9.]+ ps +hold +-?[0-9.]+ ps" \
	        || { echo "eco timing: no slack for $$mode $$corner, see $(ECO_BUILD)/logs/slack_2_route_$${mode}_$$corner.log"; \
	             exit 1; }; \
	    echo "$$line" >> $@.part; \
	done; done
	@$(ECO_SLACK_TABLE) $(PNR_DIR)/reports/10_repair_slack.rpt $@.part > $@ || { rm -f $@; exit 1; }
	@rm $@.part
	@$(ECO_NET_SLACK_TABLE) $(ECO_BUILD)/bound.txt $(foreach mode,func shift,$(foreach corner,SS TT FF,\
	    $(ECO_BUILD)/reports/2_route_nets_$(mode)_$(corner).tsv)) >> $@ || { rm -f $@; exit 1; }
	@cat $@

# The goals are checked apart from the report, so that a miss leaves its figures behind.
.PHONY: eco-timing
eco-timing: $(ECO_SLACK_REPORT)
	@! grep -q "MISS" $(ECO_SLACK_REPORT) || { echo "eco timing: the routed ECO misses its goals"; exit 1; }

# FINAL
# No fill is added, since every base layer stays. The scan chains are the start layout's.
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef $(ECO_BUILD)/nle.final.v &: \
        $(ECO_BUILD)/reports/2_route_wiring.rpt flow/eco_final.tcl
	$(call eco_stage,eco_final)

$(ECO_BUILD)/scan_chains.csv: $(PNR_DIR)/scan_chains.csv
	cp $< $@

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	@echo "eco: GDS"
	@$(GDS_PYTHON) flow/gds.py --def $(ECO_BUILD)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(PNR_LEFS) $(MACRO_LEF) --cells $(CELL_GDS) \
	    --black-box $(MACRO) --top nle --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/gds.log; exit 1; }

.PHONY: eco eco-final
eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/scan_chains.csv
eco: eco-final $(ECO_BUILD)/final.gds eco-timing

# COMPARISON
# Every cell, net, layer and clock sink's arrival at SS and FF against the start layout; cells added, removed, moved or
# resized must all be 0, which the sign-off's frozen table judges.
ARRIVALS_TOOL ?= openroad -no_init -no_splash -exit -threads 4
ECO_COMPARE_DIR = $(ECO_BUILD)/compare

# $(1) output, $(2) layout, $(3) parasitics, $(4) libraries, $(5) corner
define arrivals_run
@mkdir -p $(dir $(1))
@$(PNR_ENV) ARRIVALS_LAYOUT=$(2) ARRIVALS_PARASITICS=$(3) ARRIVALS_LIBS="$(4)" ARRIVALS_SDC="$(FUNC_SDC)" \
    ARRIVALS_CORNER=$(5) ARRIVALS_OUT=$(1) $(ARRIVALS_TOOL) flow/eco_clock_arrivals.tcl > $(1).log 2>&1 \
    || { tail -20 $(1).log; exit 1; }
endef

$(ECO_COMPARE_DIR)/start_ss.tsv: $(PNR_DIR)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(PNR_DIR)/final.def,$(PNR_DIR)/final.spef,$(PNR_LIBS),ss)
$(ECO_COMPARE_DIR)/start_ff.tsv: $(PNR_DIR)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(PNR_DIR)/final.def,$(PNR_DIR)/final.spef,$(PNR_FAST_LIBS),ff)
$(ECO_COMPARE_DIR)/eco_ss.tsv: $(ECO_BUILD)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.spef,$(PNR_LIBS),ss)
$(ECO_COMPARE_DIR)/eco_ff.tsv: $(ECO_BUILD)/final.spef flow/eco_clock_arrivals.tcl
	$(call arrivals_run,$@,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.spef,$(PNR_FAST_LIBS),ff)

$(ECO_COMPARE_DIR)/compare_%.rpt $(ECO_COMPARE_DIR)/compare_%.csv &: $(ECO_BUILD)/final.def \
        $(ECO_COMPARE_DIR)/start_%.tsv $(ECO_COMPARE_DIR)/eco_%.tsv scripts/eco_compare.py
	$(PYTHON) scripts/eco_compare.py --before $(PNR_DIR)/final.def --after $(ECO_BUILD)/final.def \
	    --lef $(PNR_LEFS) $(MACRO_LEF) \
	    --arrivals-before $(ECO_COMPARE_DIR)/start_$*.tsv --arrivals-after $(ECO_COMPARE_DIR)/eco_$*.tsv \
	    --report $(ECO_COMPARE_DIR)/compare_$*.rpt --csv $(ECO_COMPARE_DIR)/compare_$*.csv

.PHONY: eco-compare
eco-compare: $(ECO_COMPARE_DIR)/compare_ss.rpt $(ECO_COMPARE_DIR)/compare_ff.rpt

# PICTURE
# The ECO's rerouted nets and rewired cells over the start layout, as doc/eco_NAME.png.
ECO_START_NAME ?= release $(ECO_START_COMMIT)
ECO_NAME ?= fix
$(ECO_COMPARE_DIR)/eco.png: $(ECO_COMPARE_DIR)/compare_ss.csv scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) scripts/eco_picture.py --before $(PNR_DIR)/final.def \
	    --after $(ECO_BUILD)/final.def --lef $(PNR_LEFS) $(MACRO_LEF) --csv $(ECO_COMPARE_DIR)/compare_ss.csv \
	    --start-name "$(ECO_START_NAME)" --png $@

.PHONY: eco-picture
eco-picture: $(ECO_COMPARE_DIR)/eco.png
	convert $(ECO_COMPARE_DIR)/eco.png -colors 64 -strip PNG8:doc/eco_$(ECO_NAME).png

# FAULTS OF THE LAYOUT STAGES
.PHONY: eco-layout-faults
eco-layout-faults: eco-patch-fault eco-route-fault eco-wiring-fault
