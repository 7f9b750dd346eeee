# RELEASE 2.1: METAL-ONLY ECO ON THE 2.0 SPARES
# The ECO starts from the routed 2.0 layout, which the rules of flow.mk rebuild from this tree's 2.0 RTL
# and scripts. eco/release_2_0.sha256 holds the hash of release 2.0's final DEF as a clean clone of its
# commit rebuilt it, so a tree or machine that no longer rebuilds release 2.0 stops here.
ECO_BUILD ?= $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/nle.synth.v
RELEASE_2_0 = eco/release_2_0.sha256
RELEASE_2_0_COMMIT = 9db7abd
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SOURCES = $(RTL_FILES) $(wildcard tb/*.svh tb/*.sv tests/cases/k*/*) design.json

.PHONY: eco-start eco-start-fault eco-reference eco-source eco-synth

# START
# $(1) the DEF to hold to the recorded hash
define eco_start_check
test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(awk '{ print $$1 }' $(RELEASE_2_0))"
endef

$(ECO_BUILD)/start.ok: $(RELEASE_2_0) $(PNR_DIR)/final.def
	@mkdir -p $(ECO_BUILD)
	@$(call eco_start_check,$(PNR_DIR)/final.def) \
	    || { echo "eco: the rebuilt 2.0 layout differs from release 2.0's ($(RELEASE_2_0))"; exit 1; }
	@echo "eco: the start layout is release 2.0's, rebuilt from this tree"
	@touch $@

eco-start: $(ECO_BUILD)/start.ok

# The check must refuse a start DEF with one via moved by a track.
eco-start-fault: $(PNR_DIR)/final.def
	@mkdir -p $(ECO_BUILD)/faults
	awk '!done && /^ *\+ ROUTED M2 / { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' $(PNR_DIR)/final.def \
	    > $(ECO_BUILD)/faults/start.def
	@! cmp -s $(PNR_DIR)/final.def $(ECO_BUILD)/faults/start.def || { echo "eco-start-fault: nothing changed"; exit 1; }
	@if $(call eco_start_check,$(ECO_BUILD)/faults/start.def); then \
	    echo "eco-start-fault: the check passed a changed start DEF"; exit 1; fi
	@echo "eco-start-fault: the check refused a changed start DEF, as it must"

# REFERENCE
# Rebuilds release 2.0's final DEF in a clean clone of its commit and records the hash. Run once, by hand;
# the result is committed.
ECO_REFERENCE_DIR ?= $(ECO_BUILD)/reference

eco-reference:
	rm -rf $(ECO_REFERENCE_DIR) && git clone --quiet --no-local . $(ECO_REFERENCE_DIR)
	git -C $(ECO_REFERENCE_DIR) checkout --quiet $(RELEASE_2_0_COMMIT)
	$(MAKE) -C $(ECO_REFERENCE_DIR) build/pnr/final.def
	@mkdir -p eco
	hash=$$(sha256sum < $(ECO_REFERENCE_DIR)/build/pnr/final.def | cut -d' ' -f1) \
	    && commit=$$(git -C $(ECO_REFERENCE_DIR) rev-parse --short=7 HEAD) \
	    && echo "$$hash  final.def of release 2.0 (commit $$commit), rebuilt by make eco-reference" > $(RELEASE_2_0)
	cat $(RELEASE_2_0)

# SOURCES
# A copy of the sources takes the 2.1 patches; rtl/ and tb/ stay release 2.0's.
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
# The 2.1 RTL is synthesized with the 2.0 script and settings, in a second make with the copy's files.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/patched tools/synth.tcl $(FUNC_SDC) $(FLOW_SDC) $(CELL_LIST)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth
endif

eco-synth: $(ECO_SYNTH_NETLIST)
