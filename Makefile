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
PLACED_NETLIST := $(FLOW_DIR)/06_detail_place.v
EQUIV_DIR ?= $(BUILD)/equivalence

export PDK_ROOT FLOW_HOME

.PHONY: synth check-reset-paths test-check-reset-paths floorplan place early check-floorplan test-check-floorplan equivalence test-equivalence check-place test-check-place picture ci clean

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_SDC) $(MAC_LANES) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# flops with an asynchronous reset may not drive SRAM inputs or the configuration register writes
check-reset-paths: $(NETLIST)
	NETLIST=$(NETLIST) openroad -no_splash -exit scripts/check_reset_paths.tcl

# the check must refuse an SRAM enable from a flop with an asynchronous reset
test-check-reset-paths: tests/cases/check_reset_paths_bad_flop.v
	@mkdir -p $(BUILD)/check_reset_paths
	! NETLIST=$< openroad -no_splash -exit scripts/check_reset_paths.tcl > $(BUILD)/check_reset_paths/bad_flop.log 2>&1
	grep "^async  u_collector.enable_q\$$_DFF_PN0_ (RESET_B) reaches u_sram.u_macro/A_MEN$$" $(BUILD)/check_reset_paths/bad_flop.log
	grep "^FAIL reset_paths 1 flip-flops with an asynchronous reset, 0 ports and 0 other startpoints" $(BUILD)/check_reset_paths/bad_flop.log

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

# detailed placement writes no netlist, so it is taken from the placed database
$(PLACED_NETLIST): $(PLACED_DEF)
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_DIR)/06_detail_place.odb $@ \
	  | $(LAYOUT) /dev/stdin > $(FLOW_DIR)/06_detail_place_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/06_detail_place_netlist.log; exit 1; }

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

# the placed design: constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies
SDC_COMPLAINTS := STA-036[3-9]|STA-0473|There (is|are) [0-9]+ unconstrained|CHECK FAIL

define check_place
	FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(1) FLOW_FROM=$(FLOW_DIR)/06_detail_place.odb \
	  $(LAYOUT) flow/check_place.tcl > $(2) 2>&1 || { grep "CHECK\|Error" $(2); exit 1; }
	! grep -E "$(SDC_COMPLAINTS)" $(2)
endef

check-place: $(PLACED_DEF) flow/check_place.tcl
	$(call check_place,$(FLOW_SDC),$(FLOW_DIR)/check_place.log)
	grep "^CHECK macros" $(FLOW_DIR)/check_place.log

# the check must refuse a constraint that names no port
test-check-place: $(PLACED_DEF) flow/check_place.tcl tests/cases/flow_missing_port.sdc
	-FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) FLOW_SDC=tests/cases/flow_missing_port.sdc \
	  FLOW_FROM=$(FLOW_DIR)/06_detail_place.odb $(LAYOUT) flow/check_place.tcl > $(FLOW_DIR)/check_place_missing_port.log 2>&1
	grep -E "$(SDC_COMPLAINTS)" $(FLOW_DIR)/check_place_missing_port.log | grep "ev_strobe"

# layout picture of a DEF, RESOLUTION um per pixel
picture:
	DEF=$(DEF) PNG=$(PNG) RESOLUTION=$(or $(RESOLUTION),2.0) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl

# continuous integration, also the project's test command
ci:
	bash scripts/ci.sh

# equivalence of the placed netlist with the RTL
equivalence: $(PLACED_NETLIST)
	$(PROVE_EQUAL) $(EQUIV_DIR)/placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(MAC_LANES) $(RTL)

# the check must refuse the placed netlist with one gate changed
test-equivalence: $(PLACED_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	sh tests/cases/equivalence_one_gate.sh $(PLACED_NETLIST) $(EQUIV_DIR)/one_gate.v
	$(PROVE_EQUAL) $(EQUIV_DIR)/one_gate $(EQUIV_DIR)/one_gate.v $(SYNTH_DIR)/stages $(MAC_LANES) $(RTL); \
	  test $$? -eq 1

# clock tree, routing and the final views
CTS_DB := $(FLOW_DIR)/07_cts.odb
ROUTED_DB := $(FLOW_DIR)/09_detail_route.odb
FINAL_DEF := $(FLOW_DIR)/10_finish.def
FINAL_GDS := $(FLOW_DIR)/10_finish.gds
FINAL_PNG := $(FLOW_DIR)/10_finish.png
SIGNOFF_TIMEOUT ?= 7200

.PHONY: cts route gds signoff slack check-final test-check-final antenna-strict

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DEF) flow/cts.tcl
	$(call stage,cts,$(FLOW_DIR)/06_detail_place.odb)

route: $(ROUTED_DB)

$(FLOW_DIR)/08_global_route.odb: $(CTS_DB) flow/global_route.tcl
	$(call stage,global_route,$<)

$(ROUTED_DB): $(FLOW_DIR)/08_global_route.odb flow/detail_route.tcl
	$(call stage,detail_route,$<)

gds: $(FINAL_GDS) $(FINAL_PNG)

# fill, the final DEF and netlist, and timing on extracted wires
$(FINAL_DEF): $(ROUTED_DB) flow/finish.tcl
	$(call stage,finish,$<)

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $< $@ > $(FLOW_DIR)/10_finish.gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/10_finish.gds.log; exit 1; }

$(FINAL_PNG): $(FINAL_DEF) scripts/layout_image.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(FLOW_DIR)/10_finish.png.log 2>&1 || { tail -20 $(FLOW_DIR)/10_finish.png.log; exit 1; }

# sign-off of the routed layout, every check, and the timing checks alone between layouts
# the project's own checks run after it, and only SIGNOFF PASS ends the target without an error
signoff: $(FINAL_GDS) $(FINAL_PNG)
	@mkdir -p $(BUILD)/signoff
	-timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) | tee $(BUILD)/signoff/$(TOP).log
	$(MAKE) --no-print-directory check-final scan-sim scan-sim-final reset-sim
	tail -n 1 $(BUILD)/signoff/$(TOP).log | grep "^SIGNOFF PASS"

# the stricter antenna deck on the final GDS
antenna-strict: $(FINAL_GDS)
	sh scripts/antenna_strict.sh $(FINAL_GDS) $(BUILD)/antenna

slack: $(FINAL_GDS)
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(TOP).toml --only slack,electrical --out $(BUILD)/signoff/slack

# floorplan items that the sign-off does not measure, on the final layout
check-final: $(FINAL_DEF)
	DEF=$(FINAL_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_final.log 2>&1 \
	  || { grep "^FAIL" $(FLOW_DIR)/check_final.log; exit 1; }
	grep "^floorplan check passed" $(FLOW_DIR)/check_final.log

# the check must refuse a final layout with half its rows, a stray register file cell and a moved pin
test-check-final: $(FINAL_DEF)
	@mkdir -p $(BUILD)/check_floorplan
	DEF=$(FINAL_DEF) OUT=$(BUILD)/check_floorplan/final_broken.def \
	  openroad -no_splash -exit tests/cases/check_floorplan_final_broken.tcl > $(BUILD)/check_floorplan/final_broken_make.log 2>&1
	! DEF=$(BUILD)/check_floorplan/final_broken.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan/final_broken.log 2>&1
	grep "^FAIL  outline" $(BUILD)/check_floorplan/final_broken.log
	grep "^FAIL  utilization" $(BUILD)/check_floorplan/final_broken.log
	grep "^FAIL  regfile" $(BUILD)/check_floorplan/final_broken.log
	grep "^FAIL  pins .*ev_data\[0\]:north" $(BUILD)/check_floorplan/final_broken.log

# hand-off views of the final layout
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SDC := constraints/$(TOP).views.sdc
FINAL_DB := $(FLOW_DIR)/10_finish.odb
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib .pins .v _slow.spef _fast.spef .gds)

.PHONY: views

views: $(VIEWS)

# one session for each corner, with that corner's libraries and parasitics alone
define view
	@mkdir -p $(VIEWS_DIR)
	FLOW_DIR=$(FLOW_DIR) FLOW_FROM=$(FINAL_DB) FLOW_SDC=$(VIEWS_SDC) VIEW_CORNER=$(1) \
	  VIEW_LIB=$(VIEWS_DIR)/$(TOP)_$(1).lib $(if $(2),VIEW_LEF=$(2)) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

$(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP).lef &: $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS) $(VIEWS_SDC)
	$(call view,slow,$(VIEWS_DIR)/$(TOP).lef)

$(VIEWS_DIR)/$(TOP)_fast.lib: $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS) $(VIEWS_SDC)
	$(call view,fast)

$(VIEWS_DIR)/$(TOP).pins: $(FINAL_DEF) scripts/pin_order.tcl
	@mkdir -p $(VIEWS_DIR)
	DEF=$< PINS=$@ openroad -no_splash -exit scripts/pin_order.tcl > $(VIEWS_DIR)/pins.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/pins.log; exit 1; }

# the finish stage writes the netlist and the SPEF of each corner with the final DEF
$(VIEWS_DIR)/$(TOP).v: $(FINAL_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/10_finish.v $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/10_finish.$*.spef $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(BUILD)/views $(BUILD)/signoff/$(TOP).early $(SDF_DIR) $(RESET_SDF_DIR)

# scan shift simulation of the placed netlist, four-state reset simulation of the RTL
include tools/simulation.mk

SCAN_SIM_DIR ?= $(BUILD)/scan_sim
RESET_SIM_DIR ?= $(BUILD)/reset_sim
SCAN_NETLIST ?= $(PLACED_NETLIST)
SIM_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: scan-sim scan-sim-final test-scan-sim reset-sim test-reset-sim

scan-sim: $(SCAN_NETLIST)
	SIMULATE="$(SIMULATE_NETLIST)" PYTHON_EXE=$(SIM_PYTHON) sh scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_SIM_DIR)/placed

# the same shift on the routed netlist, fill and antenna cells included
FINAL_NETLIST := $(FLOW_DIR)/10_finish.v

$(FINAL_NETLIST): $(FINAL_DEF)
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_DIR)/10_finish.odb $@ \
	  | $(LAYOUT) /dev/stdin > $(FLOW_DIR)/10_finish_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/10_finish_netlist.log; exit 1; }

scan-sim-final: $(FINAL_NETLIST)
	SIMULATE="$(SIMULATE_NETLIST)" PYTHON_EXE=$(SIM_PYTHON) sh scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_SIM_DIR)/final

# the check must fail on an SRAM enabled in test mode and on a flop that does not shift
test-scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SIM_DIR)/sram_enable $(SCAN_SIM_DIR)/scan_enable
	$(SIM_PYTHON) tests/cases/scan_sim_sram_enable.py $(SCAN_NETLIST) $(SCAN_SIM_DIR)/sram_enable/netlist.v u_weight_sram2
	! SIMULATE="$(SIMULATE_NETLIST)" PYTHON_EXE=$(SIM_PYTHON) \
	  sh scripts/scan_shift.sh $(SCAN_SIM_DIR)/sram_enable/netlist.v $(SCAN_SIM_DIR)/sram_enable
	grep "SRAM u_weight_sram2: [0-9]* words changed" $(SCAN_SIM_DIR)/sram_enable/sim.log
	$(SIM_PYTHON) tests/cases/scan_sim_scan_enable.py $(SCAN_NETLIST) $(SCAN_SIM_DIR)/scan_enable/netlist.v 5
	! SIMULATE="$(SIMULATE_NETLIST)" PYTHON_EXE=$(SIM_PYTHON) \
	  sh scripts/scan_shift.sh $(SCAN_SIM_DIR)/scan_enable/netlist.v $(SCAN_SIM_DIR)/scan_enable
	grep "chain 5 (length [0-9]*): [0-9]* of [0-9]* bits wrong" $(SCAN_SIM_DIR)/scan_enable/sim.log

reset-sim: design.json tests/reset/reset_tb.sv
	SIMULATE="$(SIMULATE)" PYTHON_EXE=$(SIM_PYTHON) sh scripts/reset_sim.sh $(RESET_SIM_DIR)/rtl

# the check must fail on a record transmitter whose rec_valid flop has no reset
test-reset-sim: design.json tests/reset/reset_tb.sv
	sh tests/cases/reset_sim_valid_no_reset.sh $(RESET_SIM_DIR)/valid_no_reset/record_tx.sv
	! SIMULATE="$(SIMULATE)" PYTHON_EXE=$(SIM_PYTHON) \
	  sh scripts/reset_sim.sh $(RESET_SIM_DIR)/valid_no_reset $(RESET_SIM_DIR)/valid_no_reset/record_tx.sv
	grep "both resets: rec_valid is unknown" $(RESET_SIM_DIR)/valid_no_reset/sim.log

# cell and wire delays of the routed layout, one corner a session
SDF_DIR ?= $(BUILD)/sdf
SDF_CORNERS := slow fast

.PHONY: sdf reset-sdf-sim test-reset-sdf-sim

sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(TOP)_$(corner).sdf)

$(SDF_DIR)/$(TOP)_%.sdf $(SDF_DIR)/$(TOP)_%.port_timing: $(FINAL_DEF) scripts/write_sdf.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	@mkdir -p $(SDF_DIR)
	FLOW_DIR=$(FLOW_DIR) FLOW_FROM=$(FINAL_DB) FLOW_SDC=$(FLOW_SDC) SDF_CORNER=$* SDF=$(SDF_DIR)/$(TOP)_$*.sdf \
	  SDF_PORT_TIMING=$(SDF_DIR)/$(TOP)_$*.port_timing $(LAYOUT) scripts/write_sdf.tcl > $(SDF_DIR)/write_sdf_$*.log 2>&1 \
	  || { tail -20 $(SDF_DIR)/write_sdf_$*.log; exit 1; }

# the bench's core and ring reset tests on the routed netlist, at CORNER
CORNER ?= slow
RESET_SDF_DIR ?= $(BUILD)/reset_sdf
RESET_SDF_TESTS ?= core_reset ring_reset

define reset_sdf_sim
	SIMULATE_SDF="$(SIMULATE_SDF)" PYTHON_EXE=$(SIM_PYTHON) sh scripts/reset_sdf_sim.sh $(1) $(2) \
	  $(SDF_DIR)/$(TOP)_$(CORNER).port_timing $(CORNER) $(3) $(4)
endef

reset-sdf-sim: $(FINAL_NETLIST) $(SDF_DIR)/$(TOP)_$(CORNER).sdf tests/sdf/port_timing.sv
	$(call reset_sdf_sim,$(FINAL_NETLIST),$(SDF_DIR)/$(TOP)_$(CORNER).sdf,$(RESET_SDF_DIR)/$(CORNER),$(RESET_SDF_TESTS))

# the check must fail when the bridge's acknowledge reaches the ring 100 ns late, so that a write done
# just before a short core reset is reported as failed
test-reset-sdf-sim: $(FINAL_NETLIST) $(SDF_DIR)/$(TOP)_$(CORNER).sdf tests/sdf/port_timing.sv
	@mkdir -p $(RESET_SDF_DIR)/late_ack
	$(SIM_PYTHON) tests/cases/reset_sdf_late_ack.py $(SDF_DIR)/$(TOP)_$(CORNER).sdf $(RESET_SDF_DIR)/late_ack/late_ack.sdf
	! $(call reset_sdf_sim,$(FINAL_NETLIST),$(RESET_SDF_DIR)/late_ack/late_ack.sdf,$(RESET_SDF_DIR)/late_ack,core_reset)
	grep "short core reset .*: write of [A-Z]* failed but [A-Z]* reads" $(RESET_SDF_DIR)/late_ack/core_reset/verdict.txt
