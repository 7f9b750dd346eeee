# LAYOUT
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SYNTH_SDC)
PIN_ORDER ?= pins/ffe_pin_order.csv
# Pin tables of the released abstracts that this layout replaces in the module floorplan
DROPIN_TABLES ?= pins/release_1_1_pins.csv pins/release_2_1_pins.csv
FINAL_NETLIST ?= $(PNR_DIR)/nle.final.v
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_LEF ?= $(KIT_DIR)/lef/$(MACRO).lef
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit

FAST_LIBERTY_LIST ?= $(LIB_DIR)/liberty_FF.txt
TYPICAL_LIBERTY_LIST ?= $(LIB_DIR)/liberty_TT.txt

PNR_ENV = PNR_BUILD=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC="$(PNR_SDC)" PNR_DONT_USE=$(DONT_USE_LIST) \
    PNR_FUNC_SDC="$(filter-out $(FLOW_SDC),$(FUNC_SDC))" \
    PNR_TECH_LEF=$(word 1,$(PNR_LEFS)) PNR_CELL_LEFS="$(wordlist 2,$(words $(PNR_LEFS)),$(PNR_LEFS))" \
    PNR_MACRO_LEFS=$(MACRO_LEF) PNR_LIBS="$(PNR_LIBS)" PNR_TRACKS=$(KIT_DIR)/openRoad/make_tracks.tcl \
    PNR_RC=$(KIT_DIR)/setRC.tcl PNR_PLACED_NETLIST=$(PLACED_NETLIST) \
    PNR_FAST_LIBS="$(PNR_FAST_LIBS)" PNR_TYPICAL_LIBS="$(PNR_TYPICAL_LIBS)" \
    PNR_RC_RULES=$(KIT_DIR)/rcx_patterns.rules PNR_FINAL_NETLIST=$(FINAL_NETLIST) \
    PNR_SHIFT_SDC=$(SHIFT_SDC) REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN)
PNR_LEFS = $(strip $(file < $(LEF_LIST)))
PNR_LIBS = $(strip $(file < $(SLOW_LIBERTY_LIST))) $(MACRO_LIBERTY)
PNR_FAST_LIBS = $(strip $(file < $(FAST_LIBERTY_LIST))) $(MACRO_LIBERTY)
PNR_TYPICAL_LIBS = $(strip $(file < $(TYPICAL_LIBERTY_LIST))) $(MACRO_LIBERTY)

# Each stage runs in a session of its own from the database of the stage before.
define pnr_stage
@echo "layout: $(1)"
@mkdir -p $(PNR_DIR)/logs
@$(PNR_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

$(PNR_DIR)/1_netlist.odb: $(PNR_NETLIST) flow/setup.tcl flow/netlist.tcl $(LEF_LIST) $(SLOW_LIBERTY_LIST)
	$(call pnr_stage,netlist)

$(PNR_DIR)/plan.tcl: $(PNR_DIR)/1_netlist.odb flow/floorplan.py flow/pin_order.py $(PIN_ORDER) $(DROPIN_TABLES)
	@echo "layout: plan"
	@$(PYTHON) flow/floorplan.py --netlist $(PNR_DIR)/1_netlist.v --lef $(PNR_LEFS) $(MACRO_LEF) \
	    --tracks $(KIT_DIR)/openRoad/make_tracks.tcl --pin-order $(PIN_ORDER) --pin-tables $(DROPIN_TABLES) \
	    --tcl $(PNR_DIR)/plan.tcl --json $(PNR_DIR)/plan.json

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/plan.tcl flow/floorplan.tcl
	$(call pnr_stage,floorplan)

$(PNR_DIR)/3_macros.odb: $(PNR_DIR)/2_floorplan.odb flow/macros.tcl
	$(call pnr_stage,macros)

$(PNR_DIR)/4_pins.odb: $(PNR_DIR)/3_macros.odb flow/pins.tcl
	$(call pnr_stage,pins)

$(PNR_DIR)/5_grid.odb: $(PNR_DIR)/4_pins.odb flow/grid.tcl
	$(call pnr_stage,grid)

$(PNR_DIR)/6_1_first_place.odb: $(PNR_DIR)/5_grid.odb flow/first_place.tcl
	$(call pnr_stage,first_place)

$(PNR_DIR)/6_2_spares.odb: $(PNR_DIR)/6_1_first_place.odb flow/spares.tcl
	$(call pnr_stage,spares)

$(PNR_DIR)/6_3_scan.odb: $(PNR_DIR)/6_2_spares.odb flow/scan_chains.tcl
	$(call pnr_stage,scan_chains)

$(PNR_DIR)/7_place.odb: $(PNR_DIR)/6_3_scan.odb flow/place.tcl $(PNR_SDC) $(FUNC_SDC) $(DONT_USE_LIST)
	$(call pnr_stage,place)

# The placed layout's abstract, written as the hand-off abstract is, for the drop-in check in CI.
$(PNR_DIR)/7_place.lef: $(PNR_DIR)/7_place.odb flow/place_abstract.tcl flow/abstract.tcl
	$(call pnr_stage,place_abstract)

$(PNR_DIR)/7_place.png: $(PNR_DIR)/7_place.odb flow/picture.tcl
	@echo "layout: picture"
	@$(PNR_ENV) PICTURE_DEF=$(PNR_DIR)/7_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/logs/picture.log; exit 1; }

# CLOCK TREE, ROUTING AND FINAL LAYOUT
LATE_STAGE_FILES = flow/corners.tcl flow/reports.tcl $(FAST_LIBERTY_LIST)

# The release's timing goals in ps, as its sign-off configuration states them, and the repair margins
# above them. The router's timer reads some cells slower and others faster than the sign-off's, so the
# margins keep about 5 ps of setup and 4 ps of hold in hand.
SETUP_GOAL ?= 20
HOLD_GOAL ?= 8
REPAIR_SETUP_MARGIN ?= 25
REPAIR_HOLD_MARGIN ?= 12
REPAIR_ROUNDS ?= 3
SHIFT_SDC ?= constraints/nle_shift.sdc

$(PNR_DIR)/8_cts.odb: $(PNR_DIR)/7_place.odb flow/cts.tcl $(wildcard tools/hooks/cts.tcl) $(LATE_STAGE_FILES)
	$(call pnr_stage,cts)

$(PNR_DIR)/9_route.odb: $(PNR_DIR)/8_cts.odb flow/route.tcl $(wildcard tools/hooks/route.tcl) $(LATE_STAGE_FILES)
	$(call pnr_stage,route)

# REPAIR AFTER ROUTING
# Each round writes the layout, extracts it as the sign-off does, vias included, and times both modes at
# SS, TT and FF in plain timing sessions, one mode and corner each, as the sign-off reads them. Only a miss
# of the goals in that timing starts another round, since the router's own timer read up to 100 ps away
# from the sign-off on such layouts. The rounds' figures stand in reports/10_repair_slack.rpt.
SLACK_TOOL ?= openroad -no_init -no_splash -exit -threads 1
SLACK_LEFS = $(PNR_LEFS) $(MACRO_LEF)

# $(1) stage
define route_parasitics
mkdir -p $(PNR_DIR)/$(1)_parasitics && HANDOFF_LEFS="$(SLACK_LEFS)" HANDOFF_DEF=$(PNR_DIR)/$(1).def \
    HANDOFF_LIBS="$(PNR_LIBS)" HANDOFF_RC=$(KIT_DIR)/setRC.tcl HANDOFF_RC_RULES=$(KIT_DIR)/rcx_patterns.rules \
    HANDOFF_DIR=$(PNR_DIR)/$(1)_parasitics $(SLACK_TOOL) flow/handoff_parasitics.tcl \
    > $(PNR_DIR)/logs/parasitics_$(1).log 2>&1 || { tail -20 $(PNR_DIR)/logs/parasitics_$(1).log; exit 1; }
endef

# $(1) stage; six sessions side by side
define route_slack
for mode in func shift; do for corner in SS TT FF; do \
    libs="$(PNR_LIBS)"; [ $$corner = TT ] && libs="$(PNR_TYPICAL_LIBS)"; [ $$corner = FF ] && libs="$(PNR_FAST_LIBS)"; \
    sdc="$(FUNC_SDC)"; [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
    SLACK_LEFS="$(SLACK_LEFS)" SLACK_DEF=$(PNR_DIR)/$(1).def SLACK_LIBS="$$libs" \
        SLACK_PARASITICS=$(PNR_DIR)/$(1)_parasitics/nle.spef SLACK_SDC="$$sdc" SLACK_MODE=$$mode \
        SLACK_CORNER=$$corner SLACK_REPORT=$(PNR_DIR)/reports/$(1)_slack_$${mode}_$$corner.rpt \
        $(SLACK_TOOL) flow/slack.tcl > $(PNR_DIR)/logs/slack_$(1)_$${mode}_$$corner.log 2>&1 & \
done; done; wait; \
for mode in func shift; do for corner in SS TT FF; do \
    line=$$(head -1 $(PNR_DIR)/reports/$(1)_slack_$${mode}_$$corner.rpt 2>/dev/null); \
    echo "$$line" | grep -qE "setup +-?[0-9.]+ ps +hold +-?[0-9.]+ ps" \
        || { echo "repair: no slack for $(1) $$mode $$corner"; exit 1; }; \
    echo "$(1): $$line" | tee -a $(PNR_DIR)/reports/10_repair_slack.rpt; \
done; done
endef

# A round also starts on hold within HOLD_GUARD of the goal. The port budgets count from the register
# nearest the mean clock arrival, and on the first 3.0 layout the sign-off's extraction chose another one
# than the flow's: shift-mode hold at FF read 9.3 ps here and 7.4 ps in the sign-off.
HOLD_GUARD ?= 2
define route_slack_met
awk 'FNR == 1 { if ($$4 < $(SETUP_GOAL) || $$7 < $(HOLD_GOAL) + $(HOLD_GUARD)) missed = 1 } END { exit missed }' \
    $(PNR_DIR)/reports/$(1)_slack_*.rpt
endef

$(PNR_DIR)/10_repair.odb $(PNR_DIR)/10_repair.def &: $(PNR_DIR)/9_route.odb flow/repair.tcl flow/slack.tcl \
        flow/handoff_parasitics.tcl $(LATE_STAGE_FILES) $(TYPICAL_LIBERTY_LIST)
	@echo "layout: repair after routing"
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@rm -f $(PNR_DIR)/reports/10_repair_slack.rpt
	@set -e; input=9_route; \
	for round in $$(seq 1 $$(($(REPAIR_ROUNDS) + 1))); do \
	    $(call route_parasitics,$${input}); \
	    $(call route_slack,$${input}); \
	    if $(call route_slack_met,$${input}); then echo "repair: $$input meets the goals" \
	        | tee -a $(PNR_DIR)/reports/10_repair_slack.rpt; break; fi; \
	    if [ $$round -gt $(REPAIR_ROUNDS) ]; then echo "repair: $$input misses the goals after $(REPAIR_ROUNDS) rounds" \
	        | tee -a $(PNR_DIR)/reports/10_repair_slack.rpt; break; fi; \
	    $(PNR_ENV) REPAIR_INPUT=$$input REPAIR_OUTPUT=10_repair_$$round $(PNR) flow/repair.tcl \
	        > $(PNR_DIR)/logs/repair_$$round.log 2>&1 || { tail -20 $(PNR_DIR)/logs/repair_$$round.log; exit 1; }; \
	    grep "^repair" $(PNR_DIR)/logs/repair_$$round.log || true; \
	    input=10_repair_$$round; \
	done; \
	cp $(PNR_DIR)/$$input.odb $(PNR_DIR)/10_repair.odb; cp $(PNR_DIR)/$$input.def $(PNR_DIR)/10_repair.def

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.spef $(FINAL_NETLIST) &: $(PNR_DIR)/10_repair.odb \
        flow/final.tcl $(wildcard tools/hooks/final.tcl) $(LATE_STAGE_FILES)
	$(call pnr_stage,final)

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/picture.tcl
	@echo "layout: final picture"
	@$(PNR_ENV) PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/logs/final_picture.log; exit 1; }

# Placement by unit against the floorplan, with the worst setup endpoints of the sign-off's SS run in
# func mode marked.
UNIT_TIMING ?= $(BUILD)/signoff/nle/timing/func/SS/sta.tsv
UNIT_OUT ?= $(PNR_DIR)/reports
.PHONY: unit-picture
unit-picture: $(PNR_DIR)/final.def scripts/placement_units.py
	@mkdir -p $(UNIT_OUT)
	$(GDS_PYTHON) scripts/placement_units.py --def $(PNR_DIR)/final.def --lef $(PNR_LEFS) $(MACRO_LEF) \
	    --plan $(PNR_DIR)/plan.json --setup-slacks $(UNIT_TIMING) \
	    --report $(UNIT_OUT)/placement_units.rpt --png $(UNIT_OUT)/placement_units.png
	convert $(UNIT_OUT)/placement_units.png -colors 64 -strip PNG8:doc/placement_units.png

# Spare islands framed over the placement by unit.
.PHONY: spare-picture
spare-picture: $(PNR_DIR)/final.def scripts/placement_units.py
	@mkdir -p $(UNIT_OUT)
	$(GDS_PYTHON) scripts/placement_units.py --def $(PNR_DIR)/final.def --lef $(PNR_LEFS) $(MACRO_LEF) \
	    --plan $(PNR_DIR)/plan.json --spares --report $(UNIT_OUT)/spare_units.rpt --png $(UNIT_OUT)/spare_islands.png

# The DEF is streamed with the kit's cell layouts; the macros have none and stay black boxes.
CELL_GDS = $(foreach threshold,L R SL,$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_$(threshold)_*.gds))
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds.py
	@echo "layout: GDS"
	@$(GDS_PYTHON) flow/gds.py --def $(PNR_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(PNR_LEFS) $(MACRO_LEF) --cells $(CELL_GDS) \
	    --black-box $(MACRO) --top nle --out $@ > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/logs/gds.log; exit 1; }

# Clock arrival at the port registers, at the slow corner for the budgets and at the typical one for the
# slew limit, on the final layout with its extracted wires.
$(PNR_DIR)/reports/clock_%.rpt: $(PNR_DIR)/final.odb flow/clock_report.tcl
	@echo "layout: clock report, corner $*"
	@$(PNR_ENV) CLOCK_REPORT_CORNER=$* CLOCK_REPORT_LAYOUT=$(PNR_DIR)/final.def \
	    CLOCK_REPORT_PARASITICS=$(PNR_DIR)/final.spef \
	    CLOCK_REPORT_LIBS="$(if $(filter typical,$*),$(PNR_TYPICAL_LIBS),$(PNR_LIBS))" \
	    $(PNR) flow/clock_report.tcl > $(PNR_DIR)/logs/clock_$*.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/logs/clock_$*.log; exit 1; }
	@sed -n '/^clock arrival/,$$p' $(PNR_DIR)/logs/clock_$*.log > $@
	@cat $@

# Static drop at the typical corner, fed over the M9 straps as sign-off feeds it; IR_ACTIVITY is a rate
# per core cycle or propagated.
IR_ACTIVITY ?= 0.5
$(PNR_DIR)/reports/ir_drop.rpt: $(PNR_DIR)/final.odb flow/ir_drop.tcl $(TYPICAL_LIBERTY_LIST)
	@echo "layout: static drop, activity $(IR_ACTIVITY)"
	@$(PNR_ENV) IR_LAYOUT=$(PNR_DIR)/final.odb IR_SPEF=$(PNR_DIR)/final.spef IR_ACTIVITY=$(IR_ACTIVITY) \
	    $(PNR) flow/ir_drop.tcl > $(PNR_DIR)/logs/ir_drop.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/logs/ir_drop.log; exit 1; }
	@grep -E "^(static|Net|Total power|Worstcase IR|Percentage)" $@

$(TYPICAL_LIBERTY_LIST): $(SLOW_LIBERTY_LIST)
	@test -f $@

.PHONY: floorplan place cts route repair final gds clock-report ir check-floorplan pin-order
floorplan: $(PNR_DIR)/5_grid.odb
cts: $(PNR_DIR)/8_cts.odb
route: $(PNR_DIR)/9_route.odb
repair: $(PNR_DIR)/10_repair.odb
final: $(PNR_DIR)/final.odb $(PNR_DIR)/final.png
gds: $(PNR_DIR)/final.gds
clock-report: $(PNR_DIR)/reports/clock_slow.rpt $(PNR_DIR)/reports/clock_typical.rpt
ir: $(PNR_DIR)/reports/ir_drop.rpt

place: $(PNR_DIR)/7_place.odb $(PNR_DIR)/7_place.png check-floorplan

check-floorplan: $(PNR_DIR)/7_place.odb
	@echo "layout: floorplan check"
	@$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/7_place.def --plan $(PNR_DIR)/plan.json \
	    --chains $(PNR_DIR)/scan_chains.csv --pin-order $(PIN_ORDER) --lef $(PNR_LEFS) $(MACRO_LEF)

# The FFE hand-off file is generated and committed; the floorplan stage refuses one that is out of date.
pin-order:
	$(PYTHON) flow/pin_order.py $(PIN_ORDER)

$(PLACED_NETLIST): $(PNR_DIR)/7_place.odb
	@test -f $@
