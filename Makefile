SIGNOFF_CONFIG := signoff/pyxis_bt.toml
PYTHON ?= python3
export PYTHONPYCACHEPREFIX := $(CURDIR)/build/pycache

include flow/platform.mk
include flow/flow.mk
include tb/bench.mk
include flow/views.mk

.PHONY: test ci model-test cases-check signoff-function signoff-early own-checks count-cells four-state picture \
	signoff signoff-check signoff-own check-slvt check-slvt-selftest scan-flush bumps hold-cells check-clock-power \
	check-clock-power-selftest

# the command that CI runs first, and that the README names
test: model-test cases-check signoff-function own-checks

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases-check:
	$(PYTHON) model/make_cases.py --check

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

own-checks: check-platform check-platform-selftest check-gds-selftest four-state

# the copy of another level runs its own script, on its own RTL
FOUR_STATE_ROOT ?= .
four-state:
	bash $(FOUR_STATE_ROOT)/tests/four_state/run.sh
	bash $(FOUR_STATE_ROOT)/tests/four_state/run.sh selftest

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_early

ci: test ci-place ci-place-faults signoff-early check-floorplan-faults

count-cells: platform
	mkdir -p build/count
	yosys -c flow/count_cells.tcl > build/count/yosys.log
	cat build/count/units.txt

# layout picture for runs/, of the CI database unless another is named
PICTURE_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=build/picture/boxes.txt \
		openroad -no_init -exit scripts/layout_boxes.tcl > build/picture/log.txt
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/boxes.txt build/picture/layout.png 1100

# whole sign-off
# every check runs even after one fails, and the target fails if any did
# the checks read the ECO stage's database unless FINAL_RESULTS names another. Overriding ECO_RESULTS instead
# would point the ECO stage's own rule, which removes its target first, at that database
FINAL_RESULTS ?= $(ECO_RESULTS)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS = $(FINAL_RESULTS)/6_final.gds
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
SIGNOFF_ARGS ?=
OWN = build/signoff_own

# the eco stage, sign-off, then the own scripts, since the drop report of the views reads sign-off's analysis
# every step runs even after one fails, and the target fails if any did
SIGNOFF_LOGS = build/signoff_logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -f flow/platform.mk platform
	status=0; \
	$(MAKE) eco || status=1; \
	$(MAKE) signoff-check > $(SIGNOFF_LOGS)/base.log 2>&1 || status=1; \
	$(MAKE) -k signoff-own > $(SIGNOFF_LOGS)/base_own.log 2>&1 || status=1; \
	for log in base base_own; do \
		echo "== $(SIGNOFF_LOGS)/$$log.log"; grep -E '^(SIGNOFF|[A-Z-]+ (PASS|FAIL)|make.*Error)' $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	exit $$status

# the committed abstract and timing models are built first, since sign-off holds them to a fresh build, and the
# other views after it, since the drop report reads sign-off's own analysis
signoff-check:
	status=0; \
	$(MAKE) -j 3 lef lib VIEWS_ODB=$(FINAL_ODB) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-own: four-state check-platform check-platform-selftest check-gds-selftest check-slvt check-slvt-selftest \
		scan-flush check-clock-power check-clock-power-selftest check-macro-clocks check-macro-clocks-selftest \
		check-clock-slew check-clock-slew-selftest
	$(MAKE) check-gds GDS=$(FINAL_GDS)
	$(MAKE) -f flow/flow.mk check-floorplan CHECK_ODB=$(FINAL_ODB)
	$(MAKE) -j 3 views VIEWS_ODB=$(FINAL_ODB)
	$(MAKE) check-handoff check-handoff-selftest VIEWS_ODB=$(FINAL_ODB)

check-slvt:
	mkdir -p $(OWN)
	CHECK_ODB=$(or $(CHECK_ODB),$(FINAL_ODB)) openroad -no_init -exit scripts/check_slvt.tcl > $(OWN)/slvt.log 2>&1 || true
	grep -E '^(FIGURE|SLVT)' $(OWN)/slvt.log
	grep -qx 'SLVT PASS' $(OWN)/slvt.log

# the check must fail on a database with every cell that has an SLVT twin swapped to it
check-slvt-selftest:
	mkdir -p $(OWN)
	printf '%s\n' 'read_db $(FINAL_ODB)' \
		'foreach inst [[ord::get_db_block] getInsts] { set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$$} [[$$inst getMaster] getName] _ASAP7_75t_SL]]; if {$$twin ne "NULL" && $$twin ne [$$inst getMaster]} { $$inst swapMaster $$twin } }' \
		'write_db $(OWN)/slvt_fault.odb' > $(OWN)/slvt_fault.tcl
	openroad -no_init -exit $(OWN)/slvt_fault.tcl > $(OWN)/slvt_fault.log 2>&1
	! $(MAKE) check-slvt CHECK_ODB=$(OWN)/slvt_fault.odb
	grep -q '^SLVT FAIL' $(OWN)/slvt.log

.PHONY: check-macro-clocks check-macro-clocks-selftest

# macro clock pins, each behind a clock gate of its own
# the check reads a netlist rather than a database, so that the synthesized netlist, the final one and the netlist
# of an older release all go through the same script with the platform's LEF and Liberty
MACRO_CLOCKS_LOG ?= macro_clocks
check-macro-clocks:
	mkdir -p $(OWN)
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_macro_clocks.tcl RUN_LOG_NAME_STEM=$(MACRO_CLOCKS_LOG) \
		MACRO_NETLIST=$(abspath $(or $(MACRO_NETLIST),$(FINAL_NETLIST))) > $(OWN)/$(MACRO_CLOCKS_LOG).log 2>&1 || status=1; \
	grep -E '^MACRO-CLOCKS? ' $(OWN)/$(MACRO_CLOCKS_LOG).log; \
	test $$status = 0 && grep -qx 'MACRO-CLOCKS PASS' $(OWN)/$(MACRO_CLOCKS_LOG).log

# the check must fail on exactly one macro when its clock pin is moved onto the net ahead of its gate
MACRO_FAULT = u_engine.g_track[1].u_track.u_macro
check-macro-clocks-selftest:
	mkdir -p $(OWN)
	rm -f $(OWN)/macro_clock_fault.v
	MACRO_FAULT_ODB=$(or $(CHECK_ODB),$(FINAL_ODB)) MACRO_FAULT='$(MACRO_FAULT)' \
		MACRO_FAULT_NETLIST=$(OWN)/macro_clock_fault.v \
		openroad -no_init -exit tests/cases/macro_clock_fault.tcl > $(OWN)/macro_clock_fault.log 2>&1
	! $(MAKE) check-macro-clocks MACRO_NETLIST=$(OWN)/macro_clock_fault.v MACRO_CLOCKS_LOG=macro_clocks_fault
	grep -qx 'MACRO-CLOCKS FAIL' $(OWN)/macro_clocks_fault.log
	test "$$(grep -c '^MACRO-CLOCK .* FAIL ' $(OWN)/macro_clocks_fault.log)" = 1
	grep '^MACRO-CLOCK .* FAIL ' $(OWN)/macro_clocks_fault.log | grep -qF 'MACRO-CLOCK $(MACRO_FAULT) '

.PHONY: macro-clock-offset macro-clock-offset-selftest

# clock arrival at each macro against its input and read registers, at the fast corner
# a tree-stage database gets the tree stage's estimates, and a routed one the parasitics in MACRO_SPEF
MACRO_OFFSET_LOG ?= macro_offset
macro-clock-offset:
	mkdir -p $(OWN)
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/macro_clock_offset.tcl RUN_LOG_NAME_STEM=$(MACRO_OFFSET_LOG) \
		MACRO_ODB=$(abspath $(or $(MACRO_ODB),$(FLOW_RESULTS)/4_cts.odb)) \
		MACRO_SPEF=$(if $(MACRO_SPEF),$(abspath $(MACRO_SPEF))) > $(OWN)/$(MACRO_OFFSET_LOG).log 2>&1 || status=1; \
	grep -E '^(MACRO-OFFSET|OFFSET) ' $(OWN)/$(MACRO_OFFSET_LOG).log; \
	test $$status = 0 && grep -q '^OFFSET min .* read register' $(OWN)/$(MACRO_OFFSET_LOG).log

# the report must fail on a database in which one macro's clock pin is left open
macro-clock-offset-selftest:
	mkdir -p $(OWN)
	printf '%s\n' 'read_db $(abspath $(or $(MACRO_ODB),$(FLOW_RESULTS)/4_cts.odb))' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[string match fakeram_* [[$$inst getMaster] getName]]} { [$$inst findITerm clk] disconnect; break } }' \
		'write_db $(abspath $(OWN))/offset_fault.odb' > $(OWN)/offset_fault.tcl
	openroad -no_init -exit $(OWN)/offset_fault.tcl > $(OWN)/offset_fault.log 2>&1
	! $(MAKE) macro-clock-offset MACRO_ODB=$(OWN)/offset_fault.odb MACRO_OFFSET_LOG=macro_offset_fault
	test "$$(grep -c '^OFFSET FAIL' $(OWN)/macro_offset_fault.log)" = 1
	grep -q '^OFFSET FAIL .*: no clock arrival at clk$$' $(OWN)/macro_offset_fault.log

# clock network power on the workload, from sign-off's own power report
SIGNOFF_REPORT ?= build/signoff/pyxis_bt/report.json
CLOCK_POWER_LIMIT_MW = 8.2
check-clock-power:
	mkdir -p $(OWN)
	$(PYTHON) scripts/check_clock_power.py $(SIGNOFF_REPORT) $(CLOCK_POWER_LIMIT_MW) | tee $(OWN)/clock_power.log
	grep -q '^CLOCK-POWER PASS' $(OWN)/clock_power.log

# the check must fail on a report whose clock figure is over the limit and on one without it
check-clock-power-selftest:
	mkdir -p $(OWN)/clock_power_faults
	printf '{"figures": {"power_mw": 40.0, "clock_power_mw": 8.3}}' > $(OWN)/clock_power_faults/over.json
	printf '{"figures": {"power_mw": 40.0}}' > $(OWN)/clock_power_faults/missing.json
	printf '{"figures": {"power_mw": 40.0, "clock_power_mw": 8.1}}' > $(OWN)/clock_power_faults/under.json
	! $(PYTHON) scripts/check_clock_power.py $(OWN)/clock_power_faults/over.json $(CLOCK_POWER_LIMIT_MW)
	! $(PYTHON) scripts/check_clock_power.py $(OWN)/clock_power_faults/missing.json $(CLOCK_POWER_LIMIT_MW)
	$(PYTHON) scripts/check_clock_power.py $(OWN)/clock_power_faults/under.json $(CLOCK_POWER_LIMIT_MW)

scan-flush:
	bash tests/scan_flush/run.sh $(FINAL_NETLIST)
	bash tests/scan_flush/run.sh selftest $(FINAL_NETLIST)

# clock tree cells by size, insertion delay, spread and the worst clock-pin slew, of the tree stage's database unless
# TREE_ODB names another. TREE_SPEF gives extracted parasitics, else they are estimated from the placement
.PHONY: clock-tree-report check-clock-slew check-clock-slew-selftest
TREE_LOG ?= clock_tree_report
clock-tree-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=$(TREE_LOG) \
		TREE_ODB=$(abspath $(or $(TREE_ODB),$(FLOW_RESULTS)/4_cts.odb)) TREE_SPEF=$(if $(TREE_SPEF),$(abspath $(TREE_SPEF))) \
		TREE_SLEW_LIMIT=$(TREE_SLEW_LIMIT)
	grep -E '^TREE' $(FLOW_LOGS)/$(TREE_LOG).log
	grep -qx 'TREE-REPORT DONE' $(FLOW_LOGS)/$(TREE_LOG).log

# clock-pin slew of the final database at SS with the routed parasitics, held to the 60 ps that sign-off holds at TT
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef
CLOCK_SLEW_LIMIT_PS = 60
check-clock-slew:
	$(MAKE) clock-tree-report TREE_ODB=$(FINAL_ODB) TREE_SPEF=$(FINAL_SPEF) TREE_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS) \
		TREE_LOG=$(or $(CLOCK_SLEW_LOG),clock_slew)
	grep -q '^TREE-SLEW PASS' $(FLOW_LOGS)/$(or $(CLOCK_SLEW_LOG),clock_slew).log

# the check must fail when the limit lies below the worst pin
check-clock-slew-selftest:
	! $(MAKE) check-clock-slew CLOCK_SLEW_LIMIT_PS=1 CLOCK_SLEW_LOG=clock_slew_fault
	grep -q '^TREE-SLEW FAIL' $(FLOW_LOGS)/clock_slew_fault.log

# hold cells of a tree-stage database, by endpoint, with the clock skew across each register pair
HOLD_CELLS_LOG ?= hold_cells
hold-cells:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl RUN_LOG_NAME_STEM=$(HOLD_CELLS_LOG) \
		HOLD_ODB=$(abspath $(or $(HOLD_ODB),$(FLOW_RESULTS)/4_cts.odb))
	grep -E '^(REGISTERS|HOLD)' $(FLOW_LOGS)/$(HOLD_CELLS_LOG).log
	grep -q '^HOLD endpoint class ' $(FLOW_LOGS)/$(HOLD_CELLS_LOG).log

.PHONY: hold-cells-selftest

# the memory input class must gain exactly one cell on a copy in which an inverter at a macro input bears a hold
# cell's name
hold-cells-selftest:
	mkdir -p $(OWN)
	$(MAKE) hold-cells HOLD_CELLS_LOG=hold_cells_base
	HOLD_FAULT_ODB=$(or $(HOLD_ODB),$(FLOW_RESULTS)/4_cts.odb) HOLD_FAULT_OUTPUT=$(OWN)/hold_fault.odb \
		openroad -no_init -exit tests/cases/hold_cell_fault.tcl > $(OWN)/hold_fault.log 2>&1
	$(MAKE) hold-cells HOLD_ODB=$(OWN)/hold_fault.odb HOLD_CELLS_LOG=hold_cells_fault
	base=$$(sed -n 's/^HOLD endpoint class *\([0-9]*\) cells  memory input$$/\1/p' $(FLOW_LOGS)/hold_cells_base.log); \
	fault=$$(sed -n 's/^HOLD endpoint class *\([0-9]*\) cells  memory input$$/\1/p' $(FLOW_LOGS)/hold_cells_fault.log); \
	echo "memory input class: $${base:-0} cells, $${fault:-0} with $$(grep '^hold_selftest is' $(OWN)/hold_fault.log)"; \
	test "$$(($${base:-0} + 1))" = "$${fault:-0}"

# power of a database on the workload's activity at the typical corner, the tree stage's unless POWER_ODB names
# another. POWER_SPEF gives extracted parasitics, else they are estimated from the placement
.PHONY: power-estimate power-estimate-selftest
POWER_ACTIVITY ?= build/signoff/pyxis_bt/activity/activity.tcl
POWER_LOG ?= power_estimate
power-estimate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power_estimate.tcl RUN_LOG_NAME_STEM=$(POWER_LOG) \
		POWER_ODB=$(abspath $(or $(POWER_ODB),$(FLOW_RESULTS)/4_cts.odb)) \
		POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
		POWER_SDC=$(CURDIR)/constraints/func.sdc POWER_LIMITS=$(CURDIR)/signoff/pyxis_bt.limits.toml
	grep -E '^(ESTIMATE|ACTIVITY|POWER|CLOCK) ' $(FLOW_LOGS)/$(POWER_LOG).log
	grep -qx 'POWER-ESTIMATE DONE' $(FLOW_LOGS)/$(POWER_LOG).log

# the estimate must fail on a missing activity file and on an empty one
power-estimate-selftest:
	mkdir -p build/power_estimate
	rm -f build/power_estimate/missing.tcl
	: > build/power_estimate/empty.tcl
	! $(MAKE) power-estimate POWER_ACTIVITY=build/power_estimate/missing.tcl POWER_LOG=power_estimate_missing
	grep -q 'activity file .*/missing.tcl not found' $(FLOW_LOGS)/power_estimate_missing.log
	! $(MAKE) power-estimate POWER_ACTIVITY=build/power_estimate/empty.tcl POWER_LOG=power_estimate_empty
	grep -q 'activity file .*/empty.tcl names no pin' $(FLOW_LOGS)/power_estimate_empty.log

# bump feed points for the drop analysis, from the floorplan's M7 straps
bumps: floorplan
	BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/bumps.toml openroad -no_init -exit scripts/bump_sources.tcl
