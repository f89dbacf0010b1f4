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

# speed grades, both judged on one layout: the suffix of each one's configuration and files, and its core_clk period
GRADES := 133 150
GRADE_SUFFIX_133 :=
GRADE_SUFFIX_150 := _150
GRADE_PERIOD_133 := 7.5
GRADE_PERIOD_150 := 6.666
CONFIGS := $(foreach grade,$(GRADES),$(TOP)$(GRADE_SUFFIX_$(grade)))
# the grade of the checks that take one at a time
GRADE ?= 133
ifeq ($(GRADE_PERIOD_$(GRADE)),)
$(error GRADE $(GRADE) is not one of $(GRADES))
endif

export PDK_ROOT FLOW_HOME

.PHONY: synth check-reset-paths test-check-reset-paths check-reset-samples test-check-reset-samples floorplan place early check-floorplan test-check-floorplan test-check-utilization equivalence test-equivalence check-place test-check-place picture ci clean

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

# a flop that a core reset alone clears may reach only one sampling element of the ring bridge and the
# configuration registers, so that all of them follow one sample when the reset falls near an edge
check-reset-samples: $(NETLIST)
	NETLIST=$(NETLIST) openroad -no_splash -exit scripts/check_reset_samples.tcl

# the check must refuse a busy flag that two of the bridge's flops sample
test-check-reset-samples: tests/cases/check_reset_samples_bad_decision.v
	@mkdir -p $(BUILD)/check_reset_samples
	! NETLIST=$< openroad -no_splash -exit scripts/check_reset_samples.tcl > $(BUILD)/check_reset_samples/bad_decision.log 2>&1
	grep "^u_ev_receiver.busy_q\$$_DFF_PN0_ reaches 2 elements: u_ring_bridge.result_rejected_q\$$_DFF_P_, u_ring_bridge.state_q\$$_DFF_P_$$" \
	  $(BUILD)/check_reset_samples/bad_decision.log
	grep "^FAIL reset_samples 1 of 2 registers that the core reset clears are sampled by more than one of 6 elements$$" \
	  $(BUILD)/check_reset_samples/bad_decision.log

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

# design file of the 150 MHz grade, design.json with core_clk at that grade's period
DESIGN_JSON ?= design.json
GRADE_DESIGN_DIR ?= $(BUILD)/design_grade

.PHONY: design-grade check-design-grade test-check-design-grade

design-grade:
	$(PYTHON_EXE) scripts/design_grade.py design.json core_clk $(GRADE_PERIOD_150) > design_150.json.new
	mv design_150.json.new design_150.json

# the committed file must be the one that the script writes from DESIGN_JSON
check-design-grade:
	@mkdir -p $(GRADE_DESIGN_DIR)
	$(PYTHON_EXE) scripts/design_grade.py $(DESIGN_JSON) core_clk $(GRADE_PERIOD_150) > $(GRADE_DESIGN_DIR)/design_150.json
	diff design_150.json $(GRADE_DESIGN_DIR)/design_150.json

# the check must refuse a design file that has lost a bench run since design_150.json was written
test-check-design-grade:
	@mkdir -p $(GRADE_DESIGN_DIR)
	sed '/"+test=framing",/d' design.json > $(GRADE_DESIGN_DIR)/fewer_runs.json
	! cmp -s design.json $(GRADE_DESIGN_DIR)/fewer_runs.json || { echo "no bench run removed"; exit 1; }
	! $(MAKE) --no-print-directory check-design-grade DESIGN_JSON=$(GRADE_DESIGN_DIR)/fewer_runs.json \
	  GRADE_DESIGN_DIR=$(GRADE_DESIGN_DIR)/fewer_runs > $(GRADE_DESIGN_DIR)/fewer_runs.log 2>&1
	grep '^< *"+test=framing",$$' $(GRADE_DESIGN_DIR)/fewer_runs.log

# checks on the placed design
early: $(PLACED_DEF)
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/$$config.early || status=1; \
	done; exit $${status:-0}

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) STAGE=placed openroad -no_splash -exit scripts/check_floorplan.tcl

# the check must refuse a placed layout that falls short of the utilization window
test-check-utilization: $(PLACED_DEF)
	@mkdir -p $(BUILD)/check_floorplan
	DEF=$(PLACED_DEF) OUT=$(BUILD)/check_floorplan/low_utilization.def \
	  openroad -no_splash -exit tests/cases/check_floorplan_low_utilization.tcl > $(BUILD)/check_floorplan/low_utilization_make.log 2>&1
	! DEF=$(BUILD)/check_floorplan/low_utilization.def STAGE=placed \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan/low_utilization.log 2>&1
	grep "^FAIL  utilization" $(BUILD)/check_floorplan/low_utilization.log

# the check must refuse a layout with one pin moved off its edge
test-check-floorplan: $(PLACED_DEF)
	@mkdir -p $(BUILD)/check_floorplan
	DEF=$(PLACED_DEF) OUT=$(BUILD)/check_floorplan/moved_pin.def \
	  openroad -no_splash -exit tests/cases/check_floorplan_moved_pin.tcl > $(BUILD)/check_floorplan/moved_pin_make.log 2>&1
	! DEF=$(BUILD)/check_floorplan/moved_pin.def STAGE=placed \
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
ECO_DB := $(FLOW_DIR)/09_eco.odb
FILL_DB := $(FLOW_DIR)/10_fill.odb
FINAL_DEF := $(FLOW_DIR)/10_finish.def
FINAL_GDS := $(FLOW_DIR)/10_finish.gds
FINAL_PNG := $(FLOW_DIR)/10_finish.png
SIGNOFF_TIMEOUT ?= 10800

.PHONY: cts route eco fill test-eco test-eco-buffer test-eco-hold test-eco-clock test-eco-no-change gds signoff own-checks slack check-final test-check-final antenna-strict density test-density

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DEF) flow/cts.tcl
	$(call stage,cts,$(FLOW_DIR)/06_detail_place.odb)

route: $(ROUTED_DB)

$(FLOW_DIR)/08_global_route.odb: $(CTS_DB) flow/global_route.tcl
	$(call stage,global_route,$<)

$(ROUTED_DB): $(FLOW_DIR)/08_global_route.odb flow/detail_route.tcl
	$(call stage,detail_route,$<)

# repair on extracted wires and routing of what it changed, or the routed database as it is
eco: $(ECO_DB)

$(ECO_DB): $(ROUTED_DB) flow/eco.tcl flow/fill_procs.tcl
	$(call stage,eco,$<)

ECO_TEST_DIR ?= $(BUILD)/eco_test
# the layouts that the tests damage and that must pass unchanged: the routed one, or the filled one with
# ECO_BASE=$(FILL_DB) ECO_CLEAN=$(FILL_DB)
ECO_BASE ?= $(ROUTED_DB)
ECO_CLEAN ?= $(ECO_DB)
# constraints that the routed layout was closed with
ECO_SDC ?= $(FLOW_SDC)
ECO_SWITCHES = $(if $(ECO_REPAIRS),ECO_REPAIRS="$(ECO_REPAIRS)") $(if $(ECO_SETUP_MOVES),ECO_SETUP_MOVES="$(ECO_SETUP_MOVES)")

# a damaging script on a copy of the routed layout, then the stage on the damaged copy, in folder $(2)
define eco_case
	@mkdir -p $(2)
	FLOW_DIR=$(2) FLOW_SDC=$(ECO_SDC) FLOW_FROM=$(ECO_BASE) \
	  $(LAYOUT) $(1) > $(2)/09_damaged.log 2>&1 || { tail -20 $(2)/09_damaged.log; exit 1; }
	FLOW_DIR=$(2) FLOW_SDC=$(ECO_SDC) FLOW_FROM=$(2)/09_damaged.odb $(ECO_SWITCHES) \
	  $(LAYOUT) flow/eco.tcl > $(2)/09_eco.log 2>&1 || { tail -20 $(2)/09_eco.log; exit 1; }
	grep "^eco: summary" $(2)/09_eco.log
endef

# one field of the stage's summary line, against an extended regular expression
define eco_field
	grep -qE "^eco: summary.* $(2) $(3)( |$$)" $(1) || { echo "eco: summary field $(2) does not match $(3)"; exit 1; }
endef

COUNT := [1-9][0-9]*
NEGATIVE := -[0-9]+\.[0-9]+
NOT_NEGATIVE := [0-9]+\.[0-9]+

# the stage must bring a routed layout with a slowed setup path back to positive slack, routed clean,
# and stop on a database that it cannot read
test-eco: $(ECO_BASE) flow/eco.tcl tests/cases/eco_slow_path.tcl tests/eco/extract.tcl
	$(call eco_case,tests/cases/eco_slow_path.tcl,$(ECO_TEST_DIR))
	$(call eco_field,$(ECO_TEST_DIR)/09_eco.log,setup_worst_before,$(NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/09_eco.log,setup_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/09_eco.log,hold_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/09_eco.log,resized,$(COUNT))
	$(call eco_field,$(ECO_TEST_DIR)/09_eco.log,rerouted,$(COUNT))
	$(call eco_field,$(ECO_TEST_DIR)/09_eco.log,router_violations,0)
	@mkdir -p $(ECO_TEST_DIR)/truncated
	head -c 4096 $(ECO_BASE) > $(ECO_TEST_DIR)/truncated/09_detail_route.odb
	! FLOW_DIR=$(ECO_TEST_DIR)/truncated FLOW_SDC=$(ECO_SDC) FLOW_FROM=$(ECO_TEST_DIR)/truncated/09_detail_route.odb \
	  $(LAYOUT) flow/eco.tcl > $(ECO_TEST_DIR)/truncated/09_eco.log 2>&1
	! grep "^eco:" $(ECO_TEST_DIR)/truncated/09_eco.log
	test ! -e $(ECO_TEST_DIR)/truncated/09_eco.odb

# the stage must buffer a setup path whose driver was given a far load, which sizing alone cannot mend; limit
# repair is left out, because its slew buffers on the long wire would otherwise mend the path before setup repair
test-eco-buffer: ECO_REPAIRS = setup hold
test-eco-buffer: $(ECO_BASE) flow/eco.tcl tests/cases/eco_far_load.tcl tests/eco/extract.tcl
	$(call eco_case,tests/cases/eco_far_load.tcl,$(ECO_TEST_DIR)/far_load)
	$(call eco_field,$(ECO_TEST_DIR)/far_load/09_eco.log,setup_worst_before,$(NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/far_load/09_eco.log,setup_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/far_load/09_eco.log,hold_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/far_load/09_eco.log,buffers,$(COUNT))
	$(call eco_field,$(ECO_TEST_DIR)/far_load/09_eco.log,router_violations,0)

# the stage must pad the short paths into a register whose clock was made late, routed clean
test-eco-hold: $(ECO_BASE) flow/eco.tcl tests/cases/eco_short_path.tcl tests/eco/extract.tcl
	$(call eco_case,tests/cases/eco_short_path.tcl,$(ECO_TEST_DIR)/short_path)
	$(call eco_field,$(ECO_TEST_DIR)/short_path/09_eco.log,hold_worst_before,$(NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/short_path/09_eco.log,hold_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/short_path/09_eco.log,setup_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/short_path/09_eco.log,hold_cells,$(COUNT))
	$(call eco_field,$(ECO_TEST_DIR)/short_path/09_eco.log,router_violations,0)

# the stage must raise the drive of a leaf clock buffer that was set to the weakest size, until no clock net is
# over its clock target, routed clean
test-eco-clock: $(ECO_BASE) flow/eco.tcl tests/cases/eco_weak_clock.tcl tests/eco/extract.tcl
	$(call eco_case,tests/cases/eco_weak_clock.tcl,$(ECO_TEST_DIR)/weak_clock)
	$(call eco_field,$(ECO_TEST_DIR)/weak_clock/09_eco.log,clock_nets_before,$(COUNT))
	$(call eco_field,$(ECO_TEST_DIR)/weak_clock/09_eco.log,clock_nets_after,0)
	$(call eco_field,$(ECO_TEST_DIR)/weak_clock/09_eco.log,resized,$(COUNT))
	$(call eco_field,$(ECO_TEST_DIR)/weak_clock/09_eco.log,setup_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/weak_clock/09_eco.log,hold_worst_after,$(NOT_NEGATIVE))
	$(call eco_field,$(ECO_TEST_DIR)/weak_clock/09_eco.log,router_violations,0)

# the stage must pass a layout that needs nothing on unchanged; its own result is such a layout, whereas the routed
# layout still has limit violations for the stage to repair
test-eco-no-change: $(ECO_CLEAN) flow/eco.tcl
	@mkdir -p $(ECO_TEST_DIR)/no_change
	FLOW_DIR=$(ECO_TEST_DIR)/no_change FLOW_SDC=$(ECO_SDC) FLOW_FROM=$(ECO_CLEAN) $(ECO_SWITCHES) \
	  $(LAYOUT) flow/eco.tcl > $(ECO_TEST_DIR)/no_change/09_eco.log 2>&1 || { tail -20 $(ECO_TEST_DIR)/no_change/09_eco.log; exit 1; }
	grep "^eco: summary" $(ECO_TEST_DIR)/no_change/09_eco.log
	grep -q "^eco: no change$$" $(ECO_TEST_DIR)/no_change/09_eco.log
	grep -q "^eco: summary resized 0 buffers 0 hold_cells 0 removed 0 moved 0 rerouted 0 " $(ECO_TEST_DIR)/no_change/09_eco.log
	cmp $(ECO_CLEAN) $(ECO_TEST_DIR)/no_change/09_eco.odb

gds: $(FINAL_GDS) $(FINAL_PNG)

# filler and decap cells, and metal fill, after any ECO
fill: $(FILL_DB)

$(FILL_DB): $(ECO_DB) flow/fill.tcl flow/fill_procs.tcl flow/fill_rules.json
	$(call stage,fill,$<)

# the final DEF and netlist, and timing on extracted wires
$(FINAL_DEF): $(FILL_DB) flow/finish.tcl
	$(call stage,finish,$<)

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $< $@ > $(FLOW_DIR)/10_finish.gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/10_finish.gds.log; exit 1; }

$(FINAL_PNG): $(FINAL_DEF) scripts/layout_image.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(FLOW_DIR)/10_finish.png.log 2>&1 || { tail -20 $(FLOW_DIR)/10_finish.png.log; exit 1; }

# sign-off of the routed layout at each grade, every check, and the timing checks alone between layouts
# the grades run one after the other, with the project's own checks beside the first: two whole runs side by side
# on the filled layout took more than the machine's 47 GB, and the kernel stopped one of them each time it was tried
# (SIGNOFF_SIDE_BY_SIDE=1 runs them side by side where memory allows); each run rewrites only its own rows of
# runs/signoff.csv, when it ends, and only SIGNOFF PASS from both ends the target without an error
SIGNOFF_SIDE_BY_SIDE ?= 0
signoff: $(FINAL_GDS) $(FINAL_PNG)
	@mkdir -p $(BUILD)/signoff
	run_grade() { timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$$1.toml --record --out $(BUILD)/signoff/$$1 \
	  > $(BUILD)/signoff/$$1.log 2>&1; }; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	  for config in $(CONFIGS); do run_grade $$config & done; \
	else \
	  ( for config in $(CONFIGS); do run_grade $$config; done ) & \
	fi; \
	$(MAKE) --no-print-directory own-checks; status=$$?; wait; \
	for config in $(CONFIGS); do \
	  echo "$$config: $$(tail -n 1 $(BUILD)/signoff/$$config.log)"; \
	  tail -n 1 $(BUILD)/signoff/$$config.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	exit $$status

# the project's own checks of the routed layout, which make signoff runs beside the sign-off;
# every check runs, and the target fails if any failed
OWN_CHECKS := check-final check-power-sources scan-sim scan-sim-final reset-sim prove-mutant paths check-reset-output \
  check-limits test-check-limits

own-checks: $(FINAL_GDS)
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	for grade in $(GRADES); do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory reset-sdf-sim CORNER=$$corner GRADE=$$grade \
	      || { echo "own check failed: reset-sdf-sim GRADE=$$grade CORNER=$$corner"; status=1; }; \
	  done; \
	done; \
	exit $$status

# the stricter antenna deck on the final GDS
antenna-strict: $(FINAL_GDS)
	sh scripts/antenna_strict.sh $(FINAL_GDS) $(BUILD)/antenna

# the kit's density rules on the final GDS (about 15 minutes); TopMetal2's rules fail, since the chip fills it,
# and are listed apart
density: $(FINAL_GDS)
	sh scripts/density.sh $(FINAL_GDS) $(BUILD)/density 4

# the report's reading must fail on a marker of a layer that the slice fills
test-density:
	@mkdir -p $(BUILD)/density/slice_marker
	python3 tests/cases/density_slice_marker.py $(firstword $(wildcard $(BUILD)/density/*_density.lyrdb)) \
	  $(BUILD)/density/slice_marker/report.lyrdb M2.j
	! python3 scripts/density_report.py $(BUILD)/density/slice_marker/report.lyrdb 1 \
	  > $(BUILD)/density/slice_marker/report.log
	grep "^M2.j: 1 markers$$" $(BUILD)/density/slice_marker/report.log
	grep "^density markers: 1 on the slice's layers" $(BUILD)/density/slice_marker/report.log

slack: $(FINAL_GDS)
	$(foreach grade,$(GRADES),timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(TOP)$(GRADE_SUFFIX_$(grade)).toml \
	  --only slack,electrical --out $(BUILD)/signoff/slack$(GRADE_SUFFIX_$(grade)) || status=1;) exit $${status:-0}

# feed points of the drop analysis: the chip's TopMetal2 straps over the TopMetal1 pins
POWER_SOURCES := signoff/$(TOP).power.toml

.PHONY: power-sources check-power-sources test-check-power-sources paths

power-sources: $(FINAL_DEF)
	DEF=$(FINAL_DEF) OUT=$(POWER_SOURCES) openroad -no_splash -exit scripts/power_sources.tcl

# the committed feed points must be the ones that the final layout gives
check-power-sources: $(FINAL_DEF)
	@mkdir -p $(BUILD)/power_sources
	DEF=$(FINAL_DEF) OUT=$(BUILD)/power_sources/$(TOP).power.toml \
	  openroad -no_splash -exit scripts/power_sources.tcl > $(BUILD)/power_sources/power_sources.log 2>&1 \
	  || { tail -5 $(BUILD)/power_sources/power_sources.log; exit 1; }
	diff $(POWER_SOURCES) $(BUILD)/power_sources/$(TOP).power.toml

# the comparison must refuse feed points that miss one strap
test-check-power-sources: $(FINAL_DEF)
	@mkdir -p $(BUILD)/power_sources
	sed 's/\["TopMetal1", 247.000, 400.000\], //' $(POWER_SOURCES) > $(BUILD)/power_sources/missing_point.toml
	! diff -q $(BUILD)/power_sources/missing_point.toml $(POWER_SOURCES) > /dev/null || { echo "no point removed"; exit 1; }
	! $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(BUILD)/power_sources/missing_point.toml \
	  > $(BUILD)/power_sources/missing_point.log 2>&1
	grep '^> .*"TopMetal1", 247.000, 400.000' $(BUILD)/power_sources/missing_point.log

# worst routed paths by group, setup at the slow corner and hold at the fast one, each grade, mode and corner alone
PATHS_DIR ?= $(BUILD)/paths
MODE_SDCS := $(foreach mode,func ring shift,constraints/$(TOP).$(mode).sdc)
PATH_REPORTS := $(foreach grade,$(GRADES),$(foreach mode,func ring shift,\
  $(foreach corner,slow fast,$(PATHS_DIR)$(GRADE_SUFFIX_$(grade))/$(mode).$(corner).rpt)))

paths: $(PATH_REPORTS)

define routed_paths
$(PATHS_DIR)$(GRADE_SUFFIX_$(1))/%.rpt: $(FINAL_DEF) scripts/routed_paths.tcl $(MODE_SDCS)
	@mkdir -p $$(@D)
	NETLIST=$(FLOW_DIR)/10_finish.v SPEF=$(FLOW_DIR)/10_finish.$$(word 2,$$(subst ., ,$$*)).spef \
	  CORNER=$$(word 2,$$(subst ., ,$$*)) MODE=$$(word 1,$$(subst ., ,$$*)) PERIOD=$(GRADE_PERIOD_$(1)) OUT=$$@ \
	  sta -no_splash -exit scripts/routed_paths.tcl > $$(basename $$@).log 2>&1 || { tail -5 $$(basename $$@).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call routed_paths,$(grade))))

# every pin within the transition, capacitance and fanout limits of Liberty and of the mode SDCs, the clock-path
# transition limit among them, on the flow's extraction of the routed layout, each grade, mode and corner alone
LIMITS_DIR ?= $(BUILD)/limits

.PHONY: check-limits test-check-limits
check-limits: $(FINAL_DEF) scripts/check_limits.tcl $(MODE_SDCS)
	@mkdir -p $(foreach grade,$(GRADES),$(LIMITS_DIR)$(GRADE_SUFFIX_$(grade)))
	status=0; \
	for grade in $(GRADES); do \
	  case $$grade in 133) suffix=; period=$(GRADE_PERIOD_133);; *) suffix=_$$grade; period=$(GRADE_PERIOD_150);; esac; \
	  for mode in func ring shift; do for corner in slow fast; do \
	    report=$(LIMITS_DIR)$$suffix/$$mode.$$corner; \
	    NETLIST=$(FLOW_DIR)/10_finish.v SPEF=$(FLOW_DIR)/10_finish.$$corner.spef CORNER=$$corner MODE=$$mode \
	      PERIOD=$$period OUT=$$report.rpt sta -no_splash -exit scripts/check_limits.tcl > $$report.log 2>&1 \
	      || { tail -n 3 $$report.log; status=1; }; \
	    grep "^check-limits: $$mode $$corner " $$report.log || status=1; \
	  done; done; \
	done; \
	exit $$status

# the check must fail on a clock-path transition limit that the routed clock tree breaks
test-check-limits: $(FINAL_DEF) scripts/check_limits.tcl tests/cases/limits_tight_clock.sdc
	@mkdir -p $(LIMITS_DIR)/tight
	! NETLIST=$(FLOW_DIR)/10_finish.v SPEF=$(FLOW_DIR)/10_finish.slow.spef CORNER=slow MODE=func \
	  PERIOD=$(GRADE_PERIOD_133) EXTRA_SDC=tests/cases/limits_tight_clock.sdc OUT=$(LIMITS_DIR)/tight/func.slow.rpt \
	  sta -no_splash -exit scripts/check_limits.tcl > $(LIMITS_DIR)/tight/func.slow.log 2>&1
	grep -E "^check-limits: func slow .* clock_slew [1-9][0-9]*," $(LIMITS_DIR)/tight/func.slow.log
	grep "^check-limits: FAIL" $(LIMITS_DIR)/tight/func.slow.log

# the same paths on parasitics from one extraction script, with the fill counted as grounded metal and without it,
# since the sign-off's extraction passes over fill
FILL_PATHS_DIR ?= $(BUILD)/fill_paths
FILL_KINDS := nofill fill
GROUND_FILL_nofill := 0
GROUND_FILL_fill := 1
FILL_PATH_REPORTS := $(foreach kind,$(FILL_KINDS),$(foreach grade,$(GRADES),$(foreach mode,func ring shift,\
  $(foreach corner,slow fast,$(FILL_PATHS_DIR)/$(kind)$(GRADE_SUFFIX_$(grade))/$(mode).$(corner).rpt))))

.PHONY: fill-timing test-fill-timing

$(FLOW_DIR)/10_finish.%.typ.spef $(FLOW_DIR)/10_finish.%.slow.spef $(FLOW_DIR)/10_finish.%.fast.spef &: \
    $(FINAL_DEF) scripts/fill_parasitics.tcl
	DEF=$(FINAL_DEF) GROUND_FILL=$(GROUND_FILL_$*) SPEF=$(FLOW_DIR)/10_finish.$* \
	  openroad -no_splash -threads 1 -exit scripts/fill_parasitics.tcl > $(FLOW_DIR)/10_finish.$*.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/10_finish.$*.log; exit 1; }

define fill_paths
$(FILL_PATHS_DIR)/$(2)$(GRADE_SUFFIX_$(1))/%.rpt: $(FLOW_DIR)/10_finish.$(2).slow.spef scripts/routed_paths.tcl $(MODE_SDCS)
	@mkdir -p $$(@D)
	NETLIST=$(FLOW_DIR)/10_finish.v SPEF=$(FLOW_DIR)/10_finish.$(2).$$(word 2,$$(subst ., ,$$*)).spef \
	  CORNER=$$(word 2,$$(subst ., ,$$*)) MODE=$$(word 1,$$(subst ., ,$$*)) PERIOD=$(GRADE_PERIOD_$(1)) OUT=$$@ \
	  sta -no_splash -exit scripts/routed_paths.tcl > $$(basename $$@).log 2>&1 || { tail -5 $$(basename $$@).log; exit 1; }
endef
$(foreach kind,$(FILL_KINDS),$(foreach grade,$(GRADES),$(eval $(call fill_paths,$(grade),$(kind)))))

# worst slack of each grade, mode and corner (setup at the slow corner, hold at the fast one), without and with fill
fill-timing: $(FILL_PATH_REPORTS) scripts/fill_timing_table.sh
	sh scripts/fill_timing_table.sh $(FILL_PATHS_DIR)

# the table must fail on a grade that misses with the fill, and on a missing report
test-fill-timing: $(FILL_PATH_REPORTS) scripts/fill_timing_table.sh
	rm -rf $(FILL_PATHS_DIR)/test && mkdir -p $(FILL_PATHS_DIR)/test
	cp -r $(foreach kind,$(FILL_KINDS),$(foreach grade,$(GRADES),$(FILL_PATHS_DIR)/$(kind)$(GRADE_SUFFIX_$(grade)))) \
	  $(FILL_PATHS_DIR)/test/
	sed -i 's/^all \( *\)[0-9.]* ns/all \1-0.010 ns/' $(FILL_PATHS_DIR)/test/fill_150/func.slow.rpt
	rm $(FILL_PATHS_DIR)/test/nofill/ring.fast.rpt
	! sh scripts/fill_timing_table.sh $(FILL_PATHS_DIR)/test > $(FILL_PATHS_DIR)/test/table.log
	grep "^FAIL fill timing: 150 MHz func slow misses by 0.010 ns with the fill" $(FILL_PATHS_DIR)/test/table.log
	grep "^FAIL fill timing: no worst path for 133 ring fast" $(FILL_PATHS_DIR)/test/table.log

# supply power and current of the final layout at each grade and corner, vectorless and with the workload's
# activity, against the current for which the straps are sized
CURRENT_DIR ?= $(BUILD)/current_bound
CURRENT_BOUND_MA ?= 200
CURRENT_CORNERS := typ slow fast
CURRENT_NETLIST ?= $(FLOW_DIR)/10_finish.v
# parasitics with the fill counted as grounded metal
CURRENT_SPEF_typ ?= $(FLOW_DIR)/10_finish.fill.typ.spef
CURRENT_SPEF_slow ?= $(FLOW_DIR)/10_finish.fill.slow.spef
CURRENT_SPEF_fast ?= $(FLOW_DIR)/10_finish.fill.fast.spef
# the workload's activity at each grade, as the power check of that grade's sign-off run (make signoff) leaves it
ACTIVITY_133 ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl
ACTIVITY_150 ?= $(BUILD)/signoff/$(TOP)_150/activity/activity.tcl
CURRENT_ROWS := $(foreach grade,$(GRADES),$(foreach corner,$(CURRENT_CORNERS),\
  $(foreach kind,vectorless workload,$(CURRENT_DIR)/$(grade).$(corner).$(kind).row)))

.PHONY: current-bound test-current-bound

# one session a row, so make -j 4 runs four of the twelve side by side
current-bound: $(CURRENT_ROWS) scripts/current_bound_table.tcl
	tclsh scripts/current_bound_table.tcl $(CURRENT_DIR) $(CURRENT_BOUND_MA) $(GRADES)

define current_row
$(foreach corner,$(CURRENT_CORNERS),$(CURRENT_DIR)/$(1).$(corner).$(2).row): \
  $(CURRENT_DIR)/$(1).%.$(2).row: $(FLOW_DIR)/10_finish.fill.typ.spef scripts/current_bound.tcl constraints/$(TOP).ring.sdc $(3)
	@mkdir -p $$(@D)
	rm -f $$@
	NETLIST=$(CURRENT_NETLIST) SPEF=$$(CURRENT_SPEF_$$*) CORNER=$$* PERIOD=$(GRADE_PERIOD_$(1)) KIND=$(2) GRADE=$(1) \
	  $(if $(3),ACTIVITY=$(3)) OUT=$$@ sta -no_splash -exit scripts/current_bound.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -5 $$(basename $$@).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call current_row,$(grade),vectorless,)))
$(foreach grade,$(GRADES),$(eval $(call current_row,$(grade),workload,$(ACTIVITY_$(grade)))))

# the estimate must stop on an activity that covers a few pins only, and on a missing row
test-current-bound: $(FLOW_DIR)/10_finish.fill.typ.spef $(ACTIVITY_133)
	@mkdir -p $(CURRENT_DIR)/test
	head -n 1000 $(ACTIVITY_133) > $(CURRENT_DIR)/test/short_activity.tcl
	! NETLIST=$(CURRENT_NETLIST) SPEF=$(CURRENT_SPEF_typ) CORNER=typ PERIOD=$(GRADE_PERIOD_133) KIND=workload \
	  GRADE=133 ACTIVITY=$(CURRENT_DIR)/test/short_activity.tcl OUT=$(CURRENT_DIR)/test/short_activity.row \
	  sta -no_splash -exit scripts/current_bound.tcl > $(CURRENT_DIR)/test/short_activity.log 2>&1
	grep "^Error: .*fewer than 95% of the pins" $(CURRENT_DIR)/test/short_activity.log
	test ! -e $(CURRENT_DIR)/test/short_activity.row
	! tclsh scripts/current_bound_table.tcl $(CURRENT_DIR)/test 200 133 > $(CURRENT_DIR)/test/missing_row.log 2>&1
	grep "missing figure: .*133.typ.vectorless.row" $(CURRENT_DIR)/test/missing_row.log

# rec_valid must fall within RESET_OUTPUT_NS of core_rst_n at the slow corner
RESET_OUTPUT_NS ?= 7.5

.PHONY: check-reset-output test-check-reset-output

check-reset-output: $(PATHS_DIR)/func.slow.rpt
	awk -v limit=$(RESET_OUTPUT_NS) '$$1 == "reset_to_rec_valid" { found = 1; ok = ($$2 + 0 > 0 && $$2 + 0 <= limit) } \
	  END { if (!found) { print "FAIL reset output: no path from core_rst_n to rec_valid"; exit 1 } \
	  if (!ok) { print "FAIL reset output: over " limit " ns"; exit 1 } print "reset output: within " limit " ns" }' $<
	grep "^reset_to_rec_valid" $<

# the check must refuse a bound that the layout misses
test-check-reset-output: $(PATHS_DIR)/func.slow.rpt
	! $(MAKE) --no-print-directory check-reset-output RESET_OUTPUT_NS=1.0 > $(PATHS_DIR)/reset_output_bad.log 2>&1
	grep "^FAIL reset output: over 1.0 ns" $(PATHS_DIR)/reset_output_bad.log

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
MODES := func ring shift
CORNERS := slow fast
# a chip SDC of each mode for each grade, and the other views for both
CHIP_SDCS := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(grade)).$(mode).sdc))
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib .pins .v _slow.spef _fast.spef .gds) $(CHIP_SDCS)
GRADE_NOTE := chip SDCs by speed grade: $(foreach grade,$(GRADES),$(TOP)$(GRADE_SUFFIX_$(grade)).MODE.sdc at \
  $(GRADE_PERIOD_$(grade)) ns ($(grade) MHz),) and every other view for both
STAMP := $(VIEWS_DIR)/stamp
# an OpenSTA session passes only without a warning, since an unmatched name or an unannotated pin is one
STA_CLEAN = || { tail -20 $(1); exit 1; }; ! grep -i "warning\|error" $(1)

.PHONY: views FORCE

views: $(VIEWS) $(VIEWS_DIR)/$(TOP).manifest

# the commit and layout run that every view names, rewritten only when it changes
$(STAMP): $(FINAL_DEF) FORCE
	@mkdir -p $(VIEWS_DIR)
	@sh scripts/view_stamp.sh $(FINAL_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one session for each corner, with that corner's libraries and parasitics alone
define view
	@mkdir -p $(VIEWS_DIR)
	FLOW_DIR=$(FLOW_DIR) FLOW_FROM=$(FINAL_DB) FLOW_SDC=$(VIEWS_SDC) VIEW_CORNER=$(1) \
	  VIEW_LIB=$(VIEWS_DIR)/$(TOP)_$(1).lib $(if $(2),VIEW_LEF=$(2)) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
	sed -i "1i /* $$(cat $(STAMP)) */\n/* $(GRADE_NOTE) */" $(VIEWS_DIR)/$(TOP)_$(1).lib
endef

$(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP).lef &: $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS) $(VIEWS_SDC) $(STAMP)
	$(call view,slow,$(VIEWS_DIR)/$(TOP).lef)
	sed -i "1i # $$(cat $(STAMP))" $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP)_fast.lib: $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS) $(VIEWS_SDC) $(STAMP)
	$(call view,fast)

$(VIEWS_DIR)/$(TOP).pins: $(FINAL_DEF) scripts/pin_order.tcl $(STAMP)
	@mkdir -p $(VIEWS_DIR)
	DEF=$< PINS=$@ openroad -no_splash -exit scripts/pin_order.tcl > $(VIEWS_DIR)/pins.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/pins.log; exit 1; }
	sed -i "1i # $$(cat $(STAMP))" $@

# the finish stage writes the netlist and the SPEF of each corner with the final DEF
$(VIEWS_DIR)/$(TOP).v: $(FINAL_DEF) $(STAMP)
	{ echo "// $$(cat $(STAMP))"; cat $(FLOW_DIR)/10_finish.v; } > $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DEF) $(STAMP)
	{ echo "// $$(cat $(STAMP))"; cat $(FLOW_DIR)/10_finish.$*.spef; } > $@

# GDS carries no comment, so the manifest names it with the others
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).manifest: $(VIEWS) $(STAMP)
	{ cat $(STAMP); echo "$(GRADE_NOTE)"; cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS)); } > $@

# chip SDC of each mode, from the sign-off SDC, with the budgets moved to the clock pin by the mean
# register arrival of each corner
$(VIEWS_DIR)/arrival_%.txt: $(FINAL_DEF) scripts/clock_arrival.tcl scripts/sta_design.tcl $(VIEWS_SDC)
	@mkdir -p $(VIEWS_DIR)
	CORNER=$* NETLIST=$(FLOW_DIR)/10_finish.v SPEF=$(FLOW_DIR)/10_finish.$*.spef SDC=$(VIEWS_SDC) OUT=$@.new \
	  sta -no_splash -exit scripts/clock_arrival.tcl > $(VIEWS_DIR)/arrival_$*.log 2>&1 $(call STA_CLEAN,$(VIEWS_DIR)/arrival_$*.log)
	mv $@.new $@

ARRIVALS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/arrival_$(corner).txt)

define chip_sdc
$(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(1)).%.sdc: constraints/$(TOP).%.sdc scripts/chip_sdc.py $(STAMP) $(ARRIVALS)
	$(PYTHON_EXE) scripts/chip_sdc.py --period $(GRADE_PERIOD_$(1)) $$< $(STAMP) $(ARRIVALS) > $$@.new
	mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(eval $(call chip_sdc,$(grade))))

# views against the final layout: pins, supplies, obstructions and pin order, the Liberty models' arcs and
# limits, and each chip SDC read on the netlist without a warning
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
SDC_READS := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),\
  $(foreach corner,$(CORNERS),$(VIEW_CHECK_DIR)/read$(GRADE_SUFFIX_$(grade)).$(mode).$(corner).log)))

.PHONY: check-views test-check-views check-view-timing test-check-view-timing

check-views: $(VIEWS) $(SDC_READS) scripts/check_views.tcl scripts/check_liberty.py
	@mkdir -p $(VIEW_CHECK_DIR)
	DEF=$(FINAL_DEF) LEF=$(VIEWS_DIR)/$(TOP).lef PINS=$(VIEWS_DIR)/$(TOP).pins \
	  openroad -no_splash -exit scripts/check_views.tcl > $(VIEW_CHECK_DIR)/views.log 2>&1 \
	  || { grep "^FAIL\|Error" $(VIEW_CHECK_DIR)/views.log; exit 1; }
	grep "^PASS\|^views check passed" $(VIEW_CHECK_DIR)/views.log
	$(PYTHON_EXE) scripts/check_liberty.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib
	cat $(SDC_READS)

define sdc_read
$(VIEW_CHECK_DIR)/read$(GRADE_SUFFIX_$(1)).%.log: $(VIEWS_DIR)/$(TOP).v \
    $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(1)).$(mode).sdc) scripts/read_sdc.tcl scripts/sta_design.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	CORNER=$$(word 2,$$(subst ., ,$$*)) NETLIST=$$< SDC=$(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(1)).$$(word 1,$$(subst ., ,$$*)).sdc \
	  sta -no_splash -exit scripts/read_sdc.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	! grep -i "warning\|error" $$@.new
	grep -q "^read " $$@.new
	mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(eval $(call sdc_read,$(grade))))

# the checks must refuse an abstract with one pin moved by a pin pitch, a model without a hold arc and an SDC
# that names a port the slice does not have
test-check-views: $(VIEWS) scripts/check_views.tcl scripts/check_liberty.py scripts/read_sdc.tcl
	@mkdir -p $(VIEW_CHECK_DIR)/broken
	$(PYTHON_EXE) tests/cases/check_views_moved_pin.py $(VIEWS_DIR)/$(TOP).lef $(VIEW_CHECK_DIR)/broken/moved_pin.lef ring_in 4.8
	! DEF=$(FINAL_DEF) LEF=$(VIEW_CHECK_DIR)/broken/moved_pin.lef PINS=$(VIEWS_DIR)/$(TOP).pins \
	  openroad -no_splash -exit scripts/check_views.tcl > $(VIEW_CHECK_DIR)/broken/moved_pin.log 2>&1
	grep "^FAIL  pins .*ring_in: DEF Metal2" $(VIEW_CHECK_DIR)/broken/moved_pin.log
	$(PYTHON_EXE) tests/cases/check_liberty_no_hold.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEW_CHECK_DIR)/broken/no_hold.lib ev_valid
	! $(PYTHON_EXE) scripts/check_liberty.py $(VIEW_CHECK_DIR)/broken/no_hold.lib > $(VIEW_CHECK_DIR)/broken/no_hold.log
	grep "^FAIL  liberty .*ev_valid: no setup and hold against core_clk" $(VIEW_CHECK_DIR)/broken/no_hold.log
	sed 's/get_ports ring_in/get_ports ring_input/' $(VIEWS_DIR)/$(TOP).ring.sdc > $(VIEW_CHECK_DIR)/broken/ring_input.sdc
	CORNER=slow NETLIST=$(VIEWS_DIR)/$(TOP).v SDC=$(VIEW_CHECK_DIR)/broken/ring_input.sdc \
	  sta -no_splash -exit scripts/read_sdc.tcl > $(VIEW_CHECK_DIR)/broken/ring_input.log 2>&1
	grep -i "warning.*ring_input" $(VIEW_CHECK_DIR)/broken/ring_input.log

# worst port slacks of each group: the Liberty models under a top against the routed netlist with its SPEF,
# both with the chip SDC of each grade, one corner for each session
TIMED_MODES := func ring
VIEW_SLACK_TOLERANCE_PS ?= 10
PORT_SLACK_CASES := $(foreach mode,$(TIMED_MODES),$(foreach corner,$(CORNERS),$(mode).$(corner)))
# the 133 MHz grade's slacks in VIEW_CHECK_DIR, each other grade's in a folder of its own below it
port_slack_dir = $(VIEW_CHECK_DIR)$(if $(GRADE_SUFFIX_$(1)),/$(1))

define port_slack
$(call port_slack_dir,$(3))/model.$(1).$(2).slack: $(VIEWS_DIR)/$(TOP)_$(2).lib $(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(3)).$(1).sdc \
    tests/views/slice_top.v scripts/port_slack.tcl scripts/sta_design.tcl
	@mkdir -p $$(@D)
	CORNER=$(2) MODEL=$$< WRAPPER=tests/views/slice_top.v SDC=$(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(3)).$(1).sdc OUT=$$@.new \
	  sta -no_splash -exit scripts/port_slack.tcl > $$(basename $$@).log 2>&1 $$(call STA_CLEAN,$$(basename $$@).log)
	mv $$@.new $$@

$(call port_slack_dir,$(3))/layout.$(1).$(2).slack: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$(2).spef \
    $(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(3)).$(1).sdc scripts/port_slack.tcl scripts/sta_design.tcl
	@mkdir -p $$(@D)
	CORNER=$(2) NETLIST=$$< SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef SDC=$(VIEWS_DIR)/$(TOP)$(GRADE_SUFFIX_$(3)).$(1).sdc OUT=$$@.new \
	  sta -no_splash -exit scripts/port_slack.tcl > $$(basename $$@).log 2>&1 $$(call STA_CLEAN,$$(basename $$@).log)
	mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(foreach mode,$(TIMED_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call port_slack,$(mode),$(corner),$(grade))))))

check-view-timing: $(foreach grade,$(GRADES),$(foreach case,$(PORT_SLACK_CASES),\
    $(call port_slack_dir,$(grade))/model.$(case).slack $(call port_slack_dir,$(grade))/layout.$(case).slack))
	$(foreach grade,$(GRADES),echo "$(grade) MHz grade"; \
	  $(PYTHON_EXE) scripts/compare_port_slack.py $(VIEW_SLACK_TOLERANCE_PS) $(call port_slack_dir,$(grade)) \
	  $(PORT_SLACK_CASES) > $(call port_slack_dir,$(grade))/port_slack.txt || status=1; \
	  cat $(call port_slack_dir,$(grade))/port_slack.txt;) exit $${status:-0}

# the comparison must refuse a slow model whose rec_valid is 50 ps late, at that port, which is not the worst of
# its group
test-check-view-timing: $(VIEW_CHECK_DIR)/layout.func.slow.slack $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP).func.sdc
	@mkdir -p $(VIEW_CHECK_DIR)/late_output
	$(PYTHON_EXE) tests/cases/port_slack_slow_output.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEW_CHECK_DIR)/late_output/model.lib rec_valid 0.05
	cp $(VIEW_CHECK_DIR)/layout.func.slow.slack $(VIEW_CHECK_DIR)/late_output/
	CORNER=slow MODEL=$(VIEW_CHECK_DIR)/late_output/model.lib WRAPPER=tests/views/slice_top.v SDC=$(VIEWS_DIR)/$(TOP).func.sdc \
	  OUT=$(VIEW_CHECK_DIR)/late_output/model.func.slow.slack sta -no_splash -exit scripts/port_slack.tcl
	! $(PYTHON_EXE) scripts/compare_port_slack.py $(VIEW_SLACK_TOLERANCE_PS) $(VIEW_CHECK_DIR)/late_output func.slow \
	  > $(VIEW_CHECK_DIR)/late_output/compare.log
	grep "^FAIL func.slow rec_valid setup: " $(VIEW_CHECK_DIR)/late_output/compare.log
	grep "^FAIL port slacks" $(VIEW_CHECK_DIR)/late_output/compare.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(ECO_TEST_DIR) $(BUILD)/views $(SDF_DIR) \
	  $(foreach grade,$(GRADES),$(BUILD)/signoff/$(TOP)$(GRADE_SUFFIX_$(grade)).early $(RESET_SDF_DIR)$(GRADE_SUFFIX_$(grade)))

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

# the bench's own checks of its phase sweeps must fail when every case of a sweep has the same phase against
# core_clk (+fixed_phase): the steps between covered phases, and the releases inside the 2.0 ns window
BENCH_SIM_DIR ?= $(BUILD)/bench_sim
BENCH_FILES := model/l2t_model_pkg.sv tb/l2t_stimulus_pkg.sv tb/l2t_tb.sv

.PHONY: test-phase-coverage

test-phase-coverage: design.json scripts/bench_sim.sh $(BENCH_FILES)
	! SIMULATE="$(SIMULATE_BENCH)" PYTHON_EXE=$(SIM_PYTHON) sh scripts/bench_sim.sh $(BENCH_SIM_DIR)/fixed_phase \
	  +test=core_reset +period_ns=$(GRADE_PERIOD_133) +fixed_phase
	grep "^BENCH FAIL: phase coverage: core reset: releases: a step of 7.500 ns" $(BENCH_SIM_DIR)/fixed_phase/sim.log
	grep "^BENCH FAIL: phase coverage: short resets: request edges: a step of" $(BENCH_SIM_DIR)/fixed_phase/sim.log
	grep "^BENCH FAIL: no core reset was released inside the 2.0 ns window" $(BENCH_SIM_DIR)/fixed_phase/sim.log

# mutants that survive the bench, proved equal to the RTL from reset
MUTANT_DIR ?= $(BUILD)/mutant_proof
MUTANT_PATCHES := tests/mutants/event_timer_bit4.patch

.PHONY: prove-mutant test-prove-mutant

prove-mutant: scripts/prove_mutant.sh $(MUTANT_PATCHES)
	for patch in $(MUTANT_PATCHES); do \
	  sh scripts/prove_mutant.sh $$patch $(MUTANT_DIR)/$$(basename $$patch .patch) || exit 1; \
	done

# the proof must fail on an observable mutant, with a counterexample, and on a too short induction
test-prove-mutant: scripts/prove_mutant.sh tests/mutants/event_timer_bit0.patch tests/mutants/event_timer_bit4.patch
	@mkdir -p $(MUTANT_DIR)
	! sh scripts/prove_mutant.sh tests/mutants/event_timer_bit0.patch $(MUTANT_DIR)/event_timer_bit0 \
	  > $(MUTANT_DIR)/event_timer_bit0.log 2>&1
	grep "^mutant proof: FAIL, the mutation is observable at the outputs of event_timer" $(MUTANT_DIR)/event_timer_bit0.log
	grep "model found for base case: FAIL" $(MUTANT_DIR)/event_timer_bit0/proof.log
	! MUTANT_STEPS=20 sh scripts/prove_mutant.sh tests/mutants/event_timer_bit4.patch $(MUTANT_DIR)/event_timer_bit4_short \
	  > $(MUTANT_DIR)/event_timer_bit4_short.log 2>&1
	grep "^mutant proof: FAIL, undecided after 20 steps" $(MUTANT_DIR)/event_timer_bit4_short.log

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

# the bench's core and ring reset tests on the routed netlist, at CORNER and the period of GRADE
CORNER ?= slow
RESET_SDF_DIR ?= $(BUILD)/reset_sdf
RESET_SDF_TESTS ?= core_reset ring_reset

define reset_sdf_sim
	SIMULATE_SDF="$(SIMULATE_SDF)" PYTHON_EXE=$(SIM_PYTHON) PERIOD=$(GRADE_PERIOD_$(GRADE)) sh scripts/reset_sdf_sim.sh $(1) $(2) \
	  $(SDF_DIR)/$(TOP)_$(CORNER).port_timing $(CORNER) $(3) $(4)
endef

reset-sdf-sim: $(FINAL_NETLIST) $(SDF_DIR)/$(TOP)_$(CORNER).sdf tests/sdf/port_timing.sv
	$(call reset_sdf_sim,$(FINAL_NETLIST),$(SDF_DIR)/$(TOP)_$(CORNER).sdf,$(RESET_SDF_DIR)$(GRADE_SUFFIX_$(GRADE))/$(CORNER),$(RESET_SDF_TESTS))

# the check must fail when the bridge's acknowledge reaches the ring 100 ns late, so that a write done
# just before a short core reset is reported as failed, on a run judged at the other grade's period, and on
# a log without the bench's phase coverage and first-event summaries
OTHER_PERIOD := $(if $(filter 150,$(GRADE)),$(GRADE_PERIOD_133),$(GRADE_PERIOD_150))

test-reset-sdf-sim: $(FINAL_NETLIST) $(SDF_DIR)/$(TOP)_$(CORNER).sdf tests/sdf/port_timing.sv
	@mkdir -p $(RESET_SDF_DIR)/late_ack
	$(SIM_PYTHON) tests/cases/reset_sdf_late_ack.py $(SDF_DIR)/$(TOP)_$(CORNER).sdf $(RESET_SDF_DIR)/late_ack/late_ack.sdf
	! $(call reset_sdf_sim,$(FINAL_NETLIST),$(RESET_SDF_DIR)/late_ack/late_ack.sdf,$(RESET_SDF_DIR)/late_ack,core_reset)
	grep "short core reset .*: write of [A-Z]* failed but [A-Z]* reads" $(RESET_SDF_DIR)/late_ack/core_reset/verdict.txt
	! $(SIM_PYTHON) scripts/reset_sdf_check.py $(RESET_SDF_DIR)/late_ack/core_reset/sim.log \
	  $(RESET_SDF_DIR)/late_ack/core_reset/checks.tsv $(SDF_DIR)/$(TOP)_$(CORNER).port_timing core_reset $(CORNER) 0 \
	  $(OTHER_PERIOD) > $(RESET_SDF_DIR)/late_ack/other_period.txt
	grep "the bench ran core_clk at [0-9.]* ns, not $(OTHER_PERIOD) ns" $(RESET_SDF_DIR)/late_ack/other_period.txt
	grep -v "^phase coverage: \|^first events after a core reset: " $(RESET_SDF_DIR)/late_ack/core_reset/sim.log \
	  > $(RESET_SDF_DIR)/late_ack/no_phases.log
	! $(SIM_PYTHON) scripts/reset_sdf_check.py $(RESET_SDF_DIR)/late_ack/no_phases.log \
	  $(RESET_SDF_DIR)/late_ack/core_reset/checks.tsv $(SDF_DIR)/$(TOP)_$(CORNER).port_timing core_reset $(CORNER) 0 \
	  $(GRADE_PERIOD_$(GRADE)) > $(RESET_SDF_DIR)/late_ack/no_phases.txt
	grep "no phase coverage lines" $(RESET_SDF_DIR)/late_ack/no_phases.txt
	grep "no summary of the first events after the core resets" $(RESET_SDF_DIR)/late_ack/no_phases.txt
