# HAND-OFF VIEWS
# Included after tools/tools.mk and flow/flow.mk, whose variables name the tools, libraries and layout.
HANDOFF_DIR ?= $(BUILD)/handoff

# The folder of the released layout: the flow's, or that of an ECO which keeps the flow's plan.
HANDOFF_LAYOUT ?= $(PNR_DIR)
HANDOFF_DATABASE ?= $(HANDOFF_LAYOUT)/final.odb
HANDOFF_GDS ?= $(HANDOFF_LAYOUT)/final.gds
HANDOFF_CHAINS ?= $(HANDOFF_LAYOUT)/scan_chains.csv
FAST_LIBERTY_LIST ?= $(LIB_DIR)/liberty_FF.txt
SHIFT_SDC ?= constraints/nle_shift.sdc
RC_RULES ?= $(KIT_DIR)/rcx_patterns.rules
STA ?= sta -no_init -no_splash -exit
OPENROAD ?= openroad -no_init -no_splash -exit -threads 1
SIGNOFF_REPORT ?= build/signoff/nle/report.json
SIGNOFF_LAYOUT ?= $(HANDOFF_LAYOUT)/final.def
HANDOFF_JOBS ?= 3
HANDOFF_MODEL_MODE ?= func

HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DEF = $(HANDOFF_WORK)/nle.def
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/nle_func_model.sdc
HANDOFF_ENV = $(PNR_ENV) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_RC_RULES=$(RC_RULES) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_DEF=$(HANDOFF_DEF) \
    HANDOFF_LEFS="$(PNR_LEFS) $(MACRO_LEF)" HANDOFF_RC=$(KIT_DIR)/setRC.tcl HANDOFF_MODEL_MODE=$(HANDOFF_MODEL_MODE)
FAST_LIBS = $(strip $(file < $(FAST_LIBERTY_LIST))) $(MACRO_LIBERTY)

# CORNERS AND MODES OF THE HAND-OFF CONSTRAINTS
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_MODES ?= func shift
handoff_liberty_ss = $(SLOW_LIBERTY_LIST)
handoff_liberty_tt = $(TYPICAL_LIBERTY_LIST)
handoff_liberty_ff = $(FAST_LIBERTY_LIST)
handoff_corner_ss = SS, 0.63 V, 100 C
handoff_corner_tt = TT, 0.70 V, 25 C
handoff_corner_ff = FF, 0.77 V, 0 C
handoff_sdc_func = $(FUNC_SDC)
handoff_sdc_shift = $(SHIFT_SDC)
handoff_mode_func = Functional mode
handoff_mode_shift = Scan shift mode
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/nle_$(mode)_$(corner).sdc))

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,nle.gds nle.lef nle.v nle.spef nle_ss.lib nle_ff.lib \
    pins/ffe_pin_order.csv scripts/cell_list.py scan_chains.csv) $(HANDOFF_SDC_FILES)

# $(1) script, $(2) log name, $(3) more environment
define handoff_session
@echo "handoff: $(2)"
@mkdir -p $(HANDOFF_WORK)
@$(HANDOFF_ENV) $(3) $(PNR) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

# The same in OpenROAD, for the steps that must match the timing sign-off, which runs there.
define handoff_open_session
@echo "handoff: $(2)"
@mkdir -p $(HANDOFF_WORK)
@$(HANDOFF_ENV) $(3) $(OPENROAD) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

.PHONY: handoff check-handoff check-handoff-views check-handoff-sdc check-handoff-model handoff-fault sdc-fault \
    model-fault
handoff: $(HANDOFF_FILES) check-handoff

# COPIES
$(HANDOFF_DIR)/nle.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pins/ffe_pin_order.csv: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scripts/cell_list.py: scripts/cell_list.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.csv: $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from a copy without set_driving_cell, continued lines included.
$(HANDOFF_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $^ > $@
	@! grep -n set_driving_cell $@ || { echo "handoff: set_driving_cell left in $@"; exit 1; }

# LAYOUT VIEWS
$(HANDOFF_DIR)/nle.v $(HANDOFF_DIR)/nle.lef $(HANDOFF_DEF) &: $(HANDOFF_DATABASE) flow/handoff.tcl \
        flow/abstract.tcl $(PNR_DIR)/plan.tcl $(SLOW_LIBERTY_LIST)
	$(call handoff_session,flow/handoff.tcl,views)

# The router's extractor leaves the vias without resistance, which left the SS setup slack 4.4 ps below
# the sign-off's. The SPEF is therefore extracted in OpenROAD with the kit's via resistances, as the
# sign-off extracts it.
$(HANDOFF_DIR)/nle.spef: $(HANDOFF_DEF) flow/handoff_parasitics.tcl $(SLOW_LIBERTY_LIST)
	$(call handoff_open_session,flow/handoff_parasitics.tcl,parasitics,HANDOFF_LIBS="$(PNR_LIBS)")

# CONSTRAINTS BY MODE AND CORNER
# $(1) mode, $(2) corner
define handoff_sdc_rule
$(HANDOFF_DIR)/nle_$(1)_$(2).sdc: $(HANDOFF_DEF) $(HANDOFF_DIR)/nle.spef $(handoff_sdc_$(1)) flow/handoff_sdc.tcl \
        $(handoff_liberty_$(2))
	@echo "handoff: constraints $(1) $(2)"
	@$$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_SDC_FILES="$(handoff_sdc_$(1))" HANDOFF_SDC_OUT=$$@ \
	    HANDOFF_LIBS="$$(strip $$(file < $(handoff_liberty_$(2)))) $$(MACRO_LIBERTY)" \
	    HANDOFF_MODE_TEXT="$$(handoff_mode_$(1))" HANDOFF_CORNER_TEXT="$$(handoff_corner_$(2))" \
	    $$(OPENROAD) flow/handoff_sdc.tcl > $$(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -30 $$(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# TIMING MODELS
# One session a corner, with only that corner's Liberty loaded. The fast session waits for the slow
# one, so that the two never share the cores.
$(HANDOFF_DIR)/nle_ss.lib: $(HANDOFF_DIR)/nle.spef $(HANDOFF_MODEL_SDC) flow/handoff_model.tcl $(SLOW_LIBERTY_LIST)
	$(call handoff_session,flow/handoff_model.tcl,model_ss,HANDOFF_CORNER=ss)

$(HANDOFF_DIR)/nle_ff.lib: $(HANDOFF_DIR)/nle.spef $(HANDOFF_MODEL_SDC) flow/handoff_model.tcl $(FAST_LIBERTY_LIST) \
        | $(HANDOFF_DIR)/nle_ss.lib
	$(call handoff_session,flow/handoff_model.tcl,model_ff,HANDOFF_CORNER=ff PNR_LIBS="$(FAST_LIBS)")

$(FAST_LIBERTY_LIST): $(SLOW_LIBERTY_LIST)
	@test -f $@

# CHECKS
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --rtl $(DESIGN_JSON) --tech-lef $(word 1,$(PNR_LEFS)) \
    --plan $(PNR_DIR)/plan.json --pin-order $(PIN_ORDER) --sta "$(STA)" --lef-reader "$(LAYOUT_VIEWER)"

check-handoff: check-handoff-views check-handoff-sdc check-handoff-model

check-handoff-views: $(HANDOFF_DIR)/nle.lef $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/check --lef $(HANDOFF_DIR)/nle.lef \
	    --liberty $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib

# Flat timing of the hand-off netlist, SPEF and constraints in bare sessions, one a mode and corner,
# against the sign-off's figures on the same layout. Its port paths are the reference of the model check.
HANDOFF_FLAT = $(HANDOFF_WORK)/flat/flat.json
HANDOFF_SDC_CHECK = $(PYTHON) scripts/check_handoff_sdc.py --sta "$(STA)" --netlist $(HANDOFF_DIR)/nle.v \
    --spef $(HANDOFF_DIR)/nle.spef --macro-liberty $(MACRO_LIBERTY) --cell-classes $(CELL_CLASSES) \
    --liberty-list $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(handoff_liberty_$(corner))) \
    --same-inputs $(SIGNOFF_LAYOUT)=$(HANDOFF_DEF) $(sort $(FUNC_SDC) $(SHIFT_SDC)) --jobs $(HANDOFF_JOBS)

$(HANDOFF_FLAT): $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/nle.v $(HANDOFF_DIR)/nle.spef $(SIGNOFF_REPORT) \
        $(HANDOFF_DEF) $(CELL_CLASSES) scripts/check_handoff_sdc.py
	@mkdir -p $(@D)
	$(HANDOFF_SDC_CHECK) --constraints $(HANDOFF_DIR) --report $(SIGNOFF_REPORT) --modes $(HANDOFF_MODES) \
	    --corners $(HANDOFF_CORNERS) --work $(@D) --summary $(@D)/summary.txt --flat $@.part > $(@D)/check.log 2>&1 \
	    || { cat $(@D)/check.log; exit 1; }
	@mv $@.part $@

check-handoff-sdc: $(HANDOFF_FLAT)
	@cat $(<D)/summary.txt

# Each timing model in a wrapper with the budgets counted from the stated arrivals, against the flat
# port paths of its corner.
HANDOFF_MODEL_CHECK = $(PYTHON) scripts/check_handoff_model.py --sta "$(STA)" --netlist $(HANDOFF_DIR)/nle.v \
    --flat $(HANDOFF_FLAT) --constraints $(HANDOFF_DIR) \
    --liberty-list $(foreach corner,ss ff,$(corner)=$(handoff_liberty_$(corner)))

check-handoff-model: $(HANDOFF_FLAT) $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib scripts/check_handoff_model.py
	$(HANDOFF_MODEL_CHECK) --work $(HANDOFF_WORK)/model_check \
	    --model ss=$(HANDOFF_DIR)/nle_ss.lib ff=$(HANDOFF_DIR)/nle_ff.lib

# FAULTS
# The view check must fail on a fast view with one pin renamed, and on an abstract with an M3
# obstruction in the keep-out. The constraint and model checks have faults of their own.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-fault: $(HANDOFF_DIR)/nle.lef $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib sdc-fault model-fault
	@mkdir -p $(HANDOFF_FAULT)
	sed -e 's/pin("s_axi_bvalid")/pin("s_axi_bvalid_n")/' $(HANDOFF_DIR)/nle_ff.lib > $(HANDOFF_FAULT)/nle_ff.lib
	$(PYTHON) -c "import json; x, y = json.load(open('$(PNR_DIR)/plan.json'))['keepout'][:2]; \
	    text = open('$(HANDOFF_DIR)/nle.lef').read(); \
	    shape = '  OBS\n    LAYER M3 ;\n      RECT %.3f %.3f %.3f %.3f ;\n' % (x + 5, y + 5, x + 6, y + 6); \
	    open('$(HANDOFF_FAULT)/nle.lef', 'w').write(text.replace('  OBS\n', shape, 1))"
	@if $(HANDOFF_CHECK) --work $(HANDOFF_FAULT)/check --lef $(HANDOFF_DIR)/nle.lef \
	    --liberty $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_FAULT)/nle_ff.lib > $(HANDOFF_FAULT)/pin.log 2>&1; then \
	    echo "handoff-fault: the check passed a view with a renamed pin"; exit 1; fi
	@grep -q "^FAIL timing model nle_ff.lib: .*s_axi_bvalid" $(HANDOFF_FAULT)/pin.log \
	    || { echo "handoff-fault: the check did not name the renamed pin"; cat $(HANDOFF_FAULT)/pin.log; exit 1; }
	@if $(HANDOFF_CHECK) --work $(HANDOFF_FAULT)/check --lef $(HANDOFF_FAULT)/nle.lef \
	    --liberty $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib > $(HANDOFF_FAULT)/keepout.log 2>&1; then \
	    echo "handoff-fault: the check passed an obstruction in the keep-out"; exit 1; fi
	@grep -q "^FAIL keep-out: .* M3 " $(HANDOFF_FAULT)/keepout.log \
	    || { echo "handoff-fault: the check did not fail on the keep-out"; cat $(HANDOFF_FAULT)/keepout.log; exit 1; }
	@echo "handoff-fault: the check failed on both faulty views, as it must"

# The constraint check must fail on a report without one of its figures, and on slow functional
# constraints whose setup uncertainty is 3 ps above the sign-off's.
SDC_FAULT = $(HANDOFF_FAULT)/sdc

sdc-fault: $(HANDOFF_DIR)/nle_func_ss.sdc $(HANDOFF_DIR)/nle.v $(HANDOFF_DIR)/nle.spef $(SIGNOFF_REPORT)
	@mkdir -p $(SDC_FAULT)/constraints
	$(PYTHON) -c "import json; report = json.load(open('$(SIGNOFF_REPORT)')); \
	    del report['figures']['hold_slack_func_SS_ns']; json.dump(report, open('$(SDC_FAULT)/report.json', 'w'))"
	@if $(HANDOFF_SDC_CHECK) --constraints $(HANDOFF_DIR) --report $(SDC_FAULT)/report.json --modes func \
	    --corners ss --work $(SDC_FAULT)/missing > $(SDC_FAULT)/missing.log 2>&1; then \
	    echo "sdc-fault: the check passed a report without the SS hold figure"; exit 1; fi
	@grep -q "^FAIL hold func SS: .*missing" $(SDC_FAULT)/missing.log \
	    || { echo "sdc-fault: the check did not name the missing figure"; cat $(SDC_FAULT)/missing.log; exit 1; }
	sed -e 's/^set_clock_uncertainty -setup 28 /set_clock_uncertainty -setup 31 /' $(HANDOFF_DIR)/nle_func_ss.sdc \
	    > $(SDC_FAULT)/constraints/nle_func_ss.sdc
	@! cmp -s $(HANDOFF_DIR)/nle_func_ss.sdc $(SDC_FAULT)/constraints/nle_func_ss.sdc \
	    || { echo "sdc-fault: the uncertainty line was not found"; exit 1; }
	@if $(HANDOFF_SDC_CHECK) --constraints $(SDC_FAULT)/constraints --report $(SIGNOFF_REPORT) --modes func \
	    --corners ss --work $(SDC_FAULT)/uncertainty > $(SDC_FAULT)/uncertainty.log 2>&1; then \
	    echo "sdc-fault: the check passed constraints with a larger uncertainty"; exit 1; fi
	@grep -q "^FAIL setup func SS: " $(SDC_FAULT)/uncertainty.log \
	    || { echo "sdc-fault: the check did not fail on the SS setup slack"; cat $(SDC_FAULT)/uncertainty.log; exit 1; }
	@grep -E "^FAIL" $(SDC_FAULT)/missing.log $(SDC_FAULT)/uncertainty.log
	@echo "sdc-fault: the check failed on both faults, as it must"

# The model check must fail on a slow model whose cfg_clk_en setup arc is 20 ps larger, and name the group.
MODEL_FAULT = $(HANDOFF_FAULT)/model

model-fault: $(HANDOFF_FLAT) $(HANDOFF_DIR)/nle_ss.lib
	@mkdir -p $(MODEL_FAULT)
	$(PYTHON) -c "import re; text = open('$(HANDOFF_DIR)/nle_ss.lib').read(); \
	    pin = text.index('pin(\"cfg_clk_en\")'); arc = text.index('timing_type : setup_rising;', pin); \
	    end = text.index('\n      }\n', arc); assert arc < text.index('pin(', pin + 1); \
	    later = lambda number: '%.2f' % (float(number.group()) + 20); \
	    table = lambda values: re.sub(r'-?[0-9.]+', later, values.group()); \
	    group = re.sub(r'values[(][^)]*[)]', table, text[arc:end]); \
	    open('$(MODEL_FAULT)/nle_ss.lib', 'w').write(text[:arc] + group + text[end:])"
	@if $(HANDOFF_MODEL_CHECK) --work $(MODEL_FAULT)/check --model ss=$(MODEL_FAULT)/nle_ss.lib \
	    > $(MODEL_FAULT)/check.log 2>&1; then \
	    echo "model-fault: the check passed a model with a changed arc"; exit 1; fi
	@grep -q "^FAIL ss cfg_clk_en setup" $(MODEL_FAULT)/check.log \
	    || { echo "model-fault: the check did not name cfg_clk_en"; cat $(MODEL_FAULT)/check.log; exit 1; }
	@grep -E "^FAIL" $(MODEL_FAULT)/check.log
	@echo "model-fault: the check failed on the changed arc, as it must"
