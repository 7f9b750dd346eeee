# ECO EQUIVALENCE
# The patched 1.0 synthesized netlist against the fresh synthesis of the 1.1 RTL, before any layout work.
.PHONY: eco-equiv
eco-equiv: $(ECO_PATCH)/nle.patched.v $(ECO_SYNTH_NETLIST)
	folder=$$(realpath -m $(ECO_PATCH))/equiv && rm -rf $$folder && mkdir -p $$folder/in \
	&& cp $(ECO_SYNTH_NETLIST) $(ECO_PATCH)/nle.patched.v $$folder/in/ \
	&& $(call equiv_job,tools/eqcheck/eco.yaml,$$folder/job.yaml) \
	&& cd $$folder && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	tail -1 $$folder/equiv.out; exit $$status

# The routed 1.1 netlist against the 1.1 RTL, as the placed netlist of 1.0 is checked, with the scan
# outputs taken off both.
.PHONY: eco-equiv-final
eco-equiv-final: $(ECO_BUILD)/nle.final.v $(ECO_SYNTH_NETLIST)
	folder=$$(realpath -m $(ECO_SYNTH_DIR))/equiv_final && rm -rf $$folder && mkdir -p $$folder/in \
	&& $(SYNTH) ref --top $(RTL_TOP) $$(sed 's/^/--lib /' $(SLOW_LIBERTY_LIST)) --lib $(MACRO_LIBERTY) \
	    $$(grep -lqE "^\s*module\s+$(MACRO)\b" $(ECO_RTL_FILES) && echo --blackbox $(MACRO)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) -o $$folder/in/reference.v $(ECO_RTL_FILES) > $$folder/reference.log 2>&1 \
	&& $(PYTHON) tools/eqcheck/remove_ports.py $(ECO_BUILD)/nle.final.v $$folder/in/nle.placed.v --top $(RTL_TOP) \
	    $(addprefix --port ,$(SCAN_OUTPUTS)) \
	&& cp -r $(ECO_SYNTH_DIR)/stages $$folder/in/ \
	&& $(call equiv_job,tools/eqcheck/placed.yaml,$$folder/job.yaml) \
	&& cd $$folder && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	tail -1 $$folder/equiv.out; exit $$status

# The comparison must fail on a patched netlist with one OR of the read path turned into an AND.
.PHONY: eco-equiv-fault
eco-equiv-fault: $(ECO_PATCH)/nle.patched.v $(ECO_SYNTH_NETLIST)
	folder=$$(realpath -m $(ECO_PATCH))/equiv_fault && rm -rf $$folder && mkdir -p $$folder/in \
	&& cp $(ECO_SYNTH_NETLIST) $$folder/in/ \
	&& awk '!done && /^ *OR2x2_ASAP7_75t_R eco_axi_slave_/ { sub(/OR2x2/, "AND2x2"); done = 1 } { print }' \
	    $(ECO_PATCH)/nle.patched.v > $$folder/in/nle.patched.v \
	&& ! cmp -s $(ECO_PATCH)/nle.patched.v $$folder/in/nle.patched.v \
	&& $(call equiv_job,tools/eqcheck/eco.yaml,$$folder/job.yaml) \
	&& cd $$folder && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	tail -1 $$folder/equiv.out; \
	if [ $$status -eq 1 ]; then echo "eco-equiv-fault: the comparison failed on the planted gate, as it must"; \
	else echo "eco-equiv-fault: the comparison ended with exit $$status on the planted gate"; exit 1; fi
