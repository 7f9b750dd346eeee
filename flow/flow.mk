# LAYOUT
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SYNTH_SDC)
PIN_ORDER ?= pins/ffe_pin_order.csv
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_LEF ?= $(KIT_DIR)/lef/$(MACRO).lef
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit

PNR_ENV = PNR_BUILD=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC="$(PNR_SDC)" PNR_DONT_USE=$(DONT_USE_LIST) \
    PNR_FUNC_SDC="$(filter-out $(FLOW_SDC),$(FUNC_SDC))" \
    PNR_TECH_LEF=$(word 1,$(PNR_LEFS)) PNR_CELL_LEFS="$(wordlist 2,$(words $(PNR_LEFS)),$(PNR_LEFS))" \
    PNR_MACRO_LEFS=$(MACRO_LEF) PNR_LIBS="$(PNR_LIBS)" PNR_TRACKS=$(KIT_DIR)/openRoad/make_tracks.tcl \
    PNR_RC=$(KIT_DIR)/setRC.tcl PNR_PLACED_NETLIST=$(PLACED_NETLIST)
PNR_LEFS = $(strip $(file < $(LEF_LIST)))
PNR_LIBS = $(strip $(file < $(SLOW_LIBERTY_LIST))) $(MACRO_LIBERTY)

# Each stage runs in a session of its own from the database of the stage before.
define pnr_stage
@echo "layout: $(1)"
@mkdir -p $(PNR_DIR)/logs
@$(PNR_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

$(PNR_DIR)/1_netlist.odb: $(PNR_NETLIST) flow/setup.tcl flow/netlist.tcl $(LEF_LIST) $(SLOW_LIBERTY_LIST)
	$(call pnr_stage,netlist)

$(PNR_DIR)/plan.tcl: $(PNR_DIR)/1_netlist.odb flow/floorplan.py flow/pin_order.py $(PIN_ORDER)
	@echo "layout: plan"
	@$(PYTHON) flow/floorplan.py --netlist $(PNR_DIR)/1_netlist.v --lef $(PNR_LEFS) $(MACRO_LEF) \
	    --tracks $(KIT_DIR)/openRoad/make_tracks.tcl --pin-order $(PIN_ORDER) \
	    --tcl $(PNR_DIR)/plan.tcl --json $(PNR_DIR)/plan.json

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/plan.tcl flow/floorplan.tcl
	$(call pnr_stage,floorplan)

$(PNR_DIR)/3_macros.odb: $(PNR_DIR)/2_floorplan.odb flow/macros.tcl
	$(call pnr_stage,macros)

$(PNR_DIR)/4_pins.odb: $(PNR_DIR)/3_macros.odb flow/pins.tcl
	$(call pnr_stage,pins)

$(PNR_DIR)/5_grid.odb: $(PNR_DIR)/4_pins.odb flow/grid.tcl
	$(call pnr_stage,grid)

$(PNR_DIR)/6_scan.odb: $(PNR_DIR)/5_grid.odb flow/scan_chains.tcl
	$(call pnr_stage,scan_chains)

$(PNR_DIR)/7_place.odb: $(PNR_DIR)/6_scan.odb flow/place.tcl $(PNR_SDC) $(FUNC_SDC) $(DONT_USE_LIST)
	$(call pnr_stage,place)

$(PNR_DIR)/7_place.png: $(PNR_DIR)/7_place.odb flow/picture.tcl
	@echo "layout: picture"
	@$(PNR_ENV) PICTURE_DEF=$(PNR_DIR)/7_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/logs/picture.log; exit 1; }

.PHONY: floorplan place check-floorplan pin-order
floorplan: $(PNR_DIR)/5_grid.odb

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
