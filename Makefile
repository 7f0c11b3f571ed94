SIGNOFF_CONFIG := signoff/pyxis_bt.toml
PYTHON ?= python3
export PYTHONPYCACHEPREFIX := $(CURDIR)/build/pycache

include flow/platform.mk
include flow/flow.mk
include tb/bench.mk
include flow/views.mk

.PHONY: test ci model-test cases-check signoff-function signoff-early own-checks count-cells four-state picture \
	signoff signoff-check signoff-own check-slvt check-slvt-selftest scan-flush bumps hold-cells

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
		scan-flush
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

scan-flush:
	bash tests/scan_flush/run.sh $(FINAL_NETLIST)
	bash tests/scan_flush/run.sh selftest $(FINAL_NETLIST)

# bump feed points for the drop analysis, from the floorplan's M7 straps
# hold cells of a tree-stage database, by endpoint, with the clock skew across each register pair
hold-cells:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells \
		HOLD_ODB=$(or $(HOLD_ODB),$(FLOW_RESULTS)/4_cts.odb)
	grep -E '^(REGISTERS|HOLD)' $(FLOW_LOGS)/hold_cells.log

bumps: floorplan
	BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/bumps.toml openroad -no_init -exit scripts/bump_sources.tcl
