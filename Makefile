include tools/tools.mk

TOP := l2t_slice
# the RTL default, so that the netlist is the design that the bench runs
MAC_LANES ?= $(shell sed -n "s/.*parameter int MAC_LANES = \([0-9]*\).*/\1/p" rtl/$(TOP).sv)
RTL ?= $(filter-out rtl/$(TOP).sv,$(sort $(wildcard rtl/*.sv))) rtl/$(TOP).sv

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_SDC := constraints/$(TOP).flow.sdc
FLOW_SCRIPTS := flow/setup.tcl flow/settings.tcl
PLACED_DEF := $(FLOW_DIR)/06_detail_place.def

export PDK_ROOT FLOW_HOME

.PHONY: synth floorplan place early check-floorplan test-check-floorplan clean

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_SDC) $(MAC_LANES) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# layout stages, each from the database of the one before
define stage
	@mkdir -p $(FLOW_DIR)
	FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) $(if $(2),FLOW_FROM=$(2)) \
	  $(LAYOUT) flow/$(1).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef

floorplan: $(FLOW_DIR)/02_pdn.odb

$(FLOW_DIR)/01_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call stage,floorplan)

$(FLOW_DIR)/02_pdn.odb: $(FLOW_DIR)/01_floorplan.odb flow/pdn.tcl
	$(call stage,pdn,$<)

place: $(PLACED_DEF)

$(FLOW_DIR)/03_scan_swap.odb: $(FLOW_DIR)/02_pdn.odb flow/scan_swap.tcl
	$(call stage,scan_swap,$<)

$(FLOW_DIR)/04_global_place.odb: $(FLOW_DIR)/03_scan_swap.odb flow/global_place.tcl
	$(call stage,global_place,$<)

$(FLOW_DIR)/05_scan_stitch.odb: $(FLOW_DIR)/04_global_place.odb flow/scan_stitch.tcl
	$(call stage,scan_stitch,$<)

$(PLACED_DEF): $(FLOW_DIR)/05_scan_stitch.odb flow/detail_place.tcl
	$(call stage,detail_place,$<)

# checks on the placed design
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BUILD)/signoff/$(TOP).early

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

# the check must refuse a layout with one pin moved off its edge
test-check-floorplan: $(PLACED_DEF)
	@mkdir -p $(BUILD)/check_floorplan
	DEF=$(PLACED_DEF) OUT=$(BUILD)/check_floorplan/moved_pin.def \
	  openroad -no_splash -exit tests/cases/check_floorplan_moved_pin.tcl > $(BUILD)/check_floorplan/moved_pin_make.log 2>&1
	! DEF=$(BUILD)/check_floorplan/moved_pin.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan/moved_pin.log 2>&1
	grep "^FAIL  pins .*ev_data\[0\]:north" $(BUILD)/check_floorplan/moved_pin.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/signoff/$(TOP).early
