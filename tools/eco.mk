# ECO EQUIVALENCE
# The patched start netlist against the fresh synthesis of the patched RTL, before any routing, in two jobs:
# by behaviour on the patched netlist as it stands, and register by register on a copy whose spare flops
# are tied off, which names every register that differs. The scan outputs are taken off both designs.
# Only exit 0 of both jobs is a pass.
ECO_EQUIV_DIR ?= $(ECO_PATCH)/equiv

# $(1) folder, $(2) patched netlist, $(3) name in the messages
define eco_equiv_jobs
status=2; paired=2; folder=$$(realpath -m $(1)) && rm -rf $$folder && mkdir -p $$folder/in \
&& $(PYTHON) tools/eqcheck/remove_ports.py $(ECO_SYNTH_NETLIST) $$folder/in/nle.synth.v --top $(RTL_TOP) \
    $(addprefix --port ,$(SCAN_OUTPUTS)) \
&& $(PYTHON) tools/eqcheck/remove_ports.py $(2) $$folder/in/nle.patched.v --top $(RTL_TOP) \
    $(addprefix --port ,$(SCAN_OUTPUTS)) \
&& $(PYTHON) tools/eqcheck/tie_spare_flops.py $$folder/in/nle.patched.v $$folder/in/nle.paired.v \
&& $(call equiv_job,tools/eqcheck/eco.yaml,$$folder/job.yaml) \
&& $(call equiv_job,tools/eqcheck/eco_paired.yaml,$$folder/job_paired.yaml) \
&& sed -i "s/^threads: .*/threads: $(TOOL_THREADS)/" $$folder/job.yaml $$folder/job_paired.yaml \
&& cd $$folder && { \
    start=$$(date +%s); $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
    echo "$(3) by behaviour, $$(( $$(date +%s) - start )) s: $$(tail -1 equiv.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -d';' -f1)"; \
    start=$$(date +%s); $(EQUIV) --config job_paired.yaml > equiv_paired.out 2>&1; paired=$$?; \
    echo "$(3) register by register, $$(( $$(date +%s) - start )) s: $$(tail -1 equiv_paired.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -d';' -f1)"; \
    grep -h "Found difference\|diagnosis: points that differ" equiv.out equiv_paired.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /  /' || true; }
endef

.PHONY: eco-equiv eco-equiv-fault
eco-equiv: $(ECO_PATCH)/nle.patched.v $(ECO_SYNTH_NETLIST)
	@$(call eco_equiv_jobs,$(ECO_EQUIV_DIR),$(ECO_PATCH)/nle.patched.v,eco-equiv); \
	test $$status -eq 0 && test $$paired -eq 0

# Both jobs must fail on a patched netlist whose gate for read data bit 0 is an AND2 in place of its OR2.
eco-equiv-fault: $(ECO_PATCH)/nle.patched.v $(ECO_PATCH)/binding.csv $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_EQUIV_DIR)_fault
	@instance=$$(awk -F, '$$1 == "read_data_0_next" && $$2 == "or2" { print $$4 }' $(ECO_PATCH)/binding.csv); \
	test -n "$$instance" || { echo "eco-equiv-fault: the binding has no or2 gate read_data_0_next"; exit 1; }; \
	sed "s/^\( *\)OR2x2_ASAP7_75t_R $$instance (/\1AND2x2_ASAP7_75t_R $$instance (/" $(ECO_PATCH)/nle.patched.v \
	    > $(ECO_EQUIV_DIR)_fault/nle.patched.v
	@! cmp -s $(ECO_PATCH)/nle.patched.v $(ECO_EQUIV_DIR)_fault/nle.patched.v \
	    || { echo "eco-equiv-fault: the gate was not changed"; exit 1; }
	@$(call eco_equiv_jobs,$(ECO_EQUIV_DIR)_fault/jobs,$(ECO_EQUIV_DIR)_fault/nle.patched.v,eco-equiv-fault); \
	if [ $$status -eq 1 ] && [ $$paired -eq 1 ]; then echo "eco-equiv-fault: both jobs failed on the changed gate, as they must"; \
	else echo "eco-equiv-fault: the jobs ended with exit $$status and $$paired on the changed gate"; exit 1; fi
