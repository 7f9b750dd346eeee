# HAND-OFF VIEWS
# Included after tools/tools.mk and flow/flow.mk, whose variables name the tools, libraries and layout.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_DATABASE ?= $(PNR_DIR)/final.odb
HANDOFF_GDS ?= $(PNR_DIR)/final.gds
HANDOFF_CHAINS ?= $(PNR_DIR)/scan_chains.csv
FAST_LIBERTY_LIST ?= $(LIB_DIR)/liberty_FF.txt
SHIFT_SDC ?= constraints/nle_shift.sdc
RC_RULES ?= $(KIT_DIR)/rcx_patterns.rules
STA ?= sta -no_init -no_splash -exit

HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/nle_func_model.sdc
HANDOFF_ENV = $(PNR_ENV) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_RC_RULES=$(RC_RULES) HANDOFF_SDC=$(HANDOFF_MODEL_SDC)
FAST_LIBS = $(strip $(file < $(FAST_LIBERTY_LIST))) $(MACRO_LIBERTY)

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,nle.gds nle.lef nle.v nle.spef nle_ss.lib nle_ff.lib \
    nle_func.sdc nle_shift.sdc pins/ffe_pin_order.csv scripts/cell_list.py scan_chains.csv)

# $(1) script, $(2) log name, $(3) more environment
define handoff_session
@echo "handoff: $(2)"
@mkdir -p $(HANDOFF_WORK)
@$(HANDOFF_ENV) $(3) $(PNR) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

.PHONY: handoff check-handoff handoff-fault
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

# CONSTRAINTS BY MODE
$(HANDOFF_DIR)/nle_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_DIR)/nle_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

# The timing models are written from a copy without set_driving_cell, continued lines included.
$(HANDOFF_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $^ > $@
	@! grep -n set_driving_cell $@ || { echo "handoff: set_driving_cell left in $@"; exit 1; }

# LAYOUT VIEWS
$(HANDOFF_DIR)/nle.v $(HANDOFF_DIR)/nle.spef $(HANDOFF_DIR)/nle.lef &: $(HANDOFF_DATABASE) flow/handoff.tcl \
        $(PNR_DIR)/plan.tcl $(SLOW_LIBERTY_LIST)
	$(call handoff_session,flow/handoff.tcl,views)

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

# CHECK
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --rtl $(DESIGN_JSON) --tech-lef $(word 1,$(PNR_LEFS)) \
    --plan $(PNR_DIR)/plan.json --pin-order $(PIN_ORDER) --sta "$(STA)" --lef-reader "$(LAYOUT_VIEWER)"

check-handoff: $(HANDOFF_DIR)/nle.lef $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/check --lef $(HANDOFF_DIR)/nle.lef \
	    --liberty $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib

# The check must fail on a fast view with one pin renamed, and on an abstract with an M3 obstruction in the
# keep-out.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-fault: $(HANDOFF_DIR)/nle.lef $(HANDOFF_DIR)/nle_ss.lib $(HANDOFF_DIR)/nle_ff.lib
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
