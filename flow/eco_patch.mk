# PATCH
# The hand-written patch at the four registers' D inputs is bound to the nearest free spares of its kinds.
# The binding writes the interface to the layout: the binding table, the odb script that connects the
# spares, the patched start netlist and the lists of changed and released nets.
ECO_PATCH = $(ECO_BUILD)/patch
ECO_PATCH_FILE = eco/patch.txt
ECO_PATCH_FILES = $(addprefix $(ECO_PATCH)/,binding.csv patch.tcl nle.patched.v changed_nets.txt released_nets.txt)
ECO_BIND = $(PYTHON) scripts/eco_bind.py --patch $(ECO_PATCH_FILE) --lef $(PNR_LEFS) $(MACRO_LEF)

.PHONY: eco-patch eco-binding eco-binding-fault eco-endpoints eco-endpoints-fault

$(ECO_PATCH_FILES) &: $(ECO_BUILD)/start.ok $(ECO_PATCH_FILE) scripts/eco_bind.py scripts/check_spares.py \
        $(PNR_DIR)/final.def $(FINAL_NETLIST)
	@mkdir -p $(ECO_PATCH)
	@$(ECO_BIND) --def $(PNR_DIR)/final.def --netlist $(FINAL_NETLIST) --out $(ECO_PATCH) > $(ECO_PATCH)/bind.log \
	    || { cat $(ECO_PATCH)/bind.log; rm -f $(ECO_PATCH_FILES); exit 1; }
	@cat $(ECO_PATCH)/bind.log
	@$(ECO_BIND) --def $(PNR_DIR)/final.def --check $(ECO_PATCH)/binding.csv || { rm -f $(ECO_PATCH_FILES); exit 1; }

eco-patch: $(ECO_PATCH_FILES)

eco-binding: $(ECO_PATCH)/binding.csv
	$(ECO_BIND) --def $(PNR_DIR)/final.def --check $<

# BINDING CHECK FAULTS
# Each case plants one fault in a copy of the binding (NAME.binding.sed) or of the start DEF (NAME.def.sed).
# The check must fail on it, naming the item given in the case's first line.
ECO_BINDING_FAULTS = $(wildcard tests/cases/eco_binding/*.sed)
ECO_BINDING_FAULT_DIR = $(ECO_BUILD)/binding_fault

eco-binding-fault: $(ECO_PATCH)/binding.csv
	@test -n "$(ECO_BINDING_FAULTS)" || { echo "eco-binding-fault: no fault cases"; exit 1; }
	@rm -rf $(ECO_BINDING_FAULT_DIR) && mkdir -p $(ECO_BINDING_FAULT_DIR)
	@failed=0; for file in $(ECO_BINDING_FAULTS); do \
	    name=$$(basename $$file .sed); def=$(PNR_DIR)/final.def; binding=$(ECO_PATCH)/binding.csv; \
	    case $$name in \
	        *.binding) original=$$binding; binding=$(ECO_BINDING_FAULT_DIR)/$$name;; \
	        *.def) original=$$def; def=$(ECO_BINDING_FAULT_DIR)/$$name;; \
	        *) echo "eco-binding-fault: $$file names neither a binding nor a DEF"; failed=1; continue;; \
	    esac; \
	    sed -f $$file $$original > $(ECO_BINDING_FAULT_DIR)/$$name; \
	    if cmp -s $$original $(ECO_BINDING_FAULT_DIR)/$$name; then \
	        echo "eco-binding-fault, $$name: the case changed nothing"; failed=1; continue; fi; \
	    expected=$$(sed -n '1s/^# //p' $$file); \
	    $(ECO_BIND) --def $$def --check $$binding > $(ECO_BINDING_FAULT_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -q "^$$expected:" $(ECO_BINDING_FAULT_DIR)/$$name.log; then \
	        echo "eco-binding-fault, $$name: $$expected, as it must"; \
	    else \
	        echo "eco-binding-fault, $$name: exit $$status without '$$expected', log $(ECO_BINDING_FAULT_DIR)/$$name.log"; \
	        failed=1; \
	    fi; \
	    case $$name in *.def) rm -f $(ECO_BINDING_FAULT_DIR)/$$name;; esac; \
	done; exit $$failed

# TIMING BEFORE BINDING
# The start layout's slack at SS in func mode of every endpoint that a changed or released net feeds, and of the
# drop-in's nets once they are listed, read against the release's setup goal. With no cell added or
# resized, an endpoint below the goal is mended only by another binding.
ECO_ENDPOINT_LISTS = $(ECO_PATCH)/changed_nets.txt $(ECO_PATCH)/released_nets.txt $(wildcard $(ECO_BUILD)/dropin_nets.txt)

# $(1) report, $(2) log, $(3) goal in ps
define eco_endpoints
ENDPOINT_LEFS="$(SLACK_LEFS)" ENDPOINT_DEF=$(PNR_DIR)/final.def ENDPOINT_LIBS="$(PNR_LIBS)" \
    ENDPOINT_PARASITICS=$(PNR_DIR)/final.spef ENDPOINT_SDC="$(FUNC_SDC)" ENDPOINT_NET_LISTS="$(ECO_ENDPOINT_LISTS)" \
    ENDPOINT_GOAL=$(3) ENDPOINT_REPORT=$(1) $(SLACK_TOOL) flow/eco_endpoints.tcl > $(2) 2>&1
endef

$(ECO_PATCH)/endpoints.rpt: $(ECO_ENDPOINT_LISTS) flow/eco_endpoints.tcl $(PNR_DIR)/final.def $(PNR_DIR)/final.spef
	@echo "eco endpoints: reading the start layout at SS"
	@$(call eco_endpoints,$@.new,$(ECO_PATCH)/endpoints.log,$(SETUP_GOAL)) \
	    || { tail -8 $(ECO_PATCH)/endpoints.log; mv -f $@.new $(ECO_PATCH)/endpoints_missed.rpt 2>/dev/null; exit 1; }
	@mv $@.new $@
	@head -15 $@
	@echo "eco endpoints: the whole list is $@"

eco-endpoints: $(ECO_PATCH)/endpoints.rpt

# The read must fail when the goal lies above the start layout's slack, here 1,000 ps.
eco-endpoints-fault: $(ECO_ENDPOINT_LISTS) flow/eco_endpoints.tcl $(PNR_DIR)/final.def $(PNR_DIR)/final.spef
	@if $(call eco_endpoints,$(ECO_PATCH)/endpoints_fault.rpt,$(ECO_PATCH)/endpoints_fault.log,1000); then \
	    echo "eco-endpoints-fault: the read passed a goal of 1000 ps"; exit 1; fi
	@grep "^eco endpoints: MISS" $(ECO_PATCH)/endpoints_fault.log | head -3 \
	    || { echo "eco-endpoints-fault: the read failed without naming an endpoint"; tail -5 $(ECO_PATCH)/endpoints_fault.log; exit 1; }
	@echo "eco-endpoints-fault: the read failed on the raised goal, as it must"
