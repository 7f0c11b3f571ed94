# functional eco beam_edge on the final database of the base level
BEAM_EDGE := build/eco/beam_edge
BEAM_EDGE_SOURCE := $(BEAM_EDGE)/source
BEAM_EDGE_DESIGN := $(BEAM_EDGE)/design.json
BEAM_EDGE_CONFIG := signoff/pyxis_bt_beam_edge.toml
BEAM_EDGE_PATCHES := eco/beam_edge/rtl.patch eco/beam_edge/model.patch eco/beam_edge/bench.patch \
	eco/beam_edge/cases.patch
BEAM_EDGE_RESULTS = $(FLOW_WORK)/results/asap7/pyxis_bt/beam_edge
BEAM_EDGE_LOGS = $(FLOW_WORK)/logs/asap7/pyxis_bt/beam_edge
BEAM_EDGE_START ?= $(ECO_RESULTS)/6_final.odb
BEAM_EDGE_CORES ?= 12

.PHONY: beam-edge-source beam-edge-synth eco-beam-edge beam-edge-function

# patched copy
# the frozen sources are copied and patched under build/, and the level's design description points at the copy.
# A patch that no longer applies exactly fails the target
beam-edge-source: $(BEAM_EDGE_DESIGN)

$(BEAM_EDGE_DESIGN): design.json $(BEAM_EDGE_PATCHES) eco/beam_edge/design.py $(wildcard rtl/*.sv model/*.py tb/*.sv \
		tests/*.py tests/*/*.sv tests/*/*.sh tests/cases/*/*.hex)
	rm -rf $(BEAM_EDGE_SOURCE) $@
	mkdir -p $(BEAM_EDGE_SOURCE)
	cp -r design.json rtl model tb tests $(BEAM_EDGE_SOURCE)/
	for patch in $(BEAM_EDGE_PATCHES); do \
		patch -p1 -s -F 0 --no-backup-if-mismatch -d $(BEAM_EDGE_SOURCE) < $$patch || exit 1; \
	done
	$(PYTHON) eco/beam_edge/design.py $(BEAM_EDGE_SOURCE) $@

# synthesis of the patched RTL, whose netlist the level's equivalence check reads
beam-edge-synth: $(BEAM_EDGE_DESIGN)
	$(MAKE) -f flow/platform.mk platform
	$(ORFS) FLOW_VARIANT=beam_edge DESIGN_JSON=$(CURDIR)/$(BEAM_EDGE_DESIGN) synth DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# the eco on the base level's final database
eco-beam-edge: eco beam-edge-synth
	$(MAKE) $(BEAM_EDGE_RESULTS)/6_final.odb

# the patch netlist, which the frozen cone feeds
$(BEAM_EDGE)/patch.v: eco/beam_edge/beam_edge_patch.sv eco/beam_edge/patch_synth.tcl
	$(MAKE) -f flow/platform.mk platform
	PATCH_RTL=eco/beam_edge/beam_edge_patch.sv PATCH_LIBERTY=build/platform/asap7_m7/lib/NLDM PATCH_NETLIST=$@ \
		yosys -c eco/beam_edge/patch_synth.tcl > $(BEAM_EDGE)/patch_synth.log 2>&1 || { rm -f $@; exit 1; }
	grep -A30 'Printing statistics' $(BEAM_EDGE)/patch_synth.log | grep -E 'cells|ASAP7'

$(BEAM_EDGE_RESULTS)/6_final.odb: $(BEAM_EDGE_START) $(BEAM_EDGE)/patch.v eco/beam_edge/eco.tcl eco/beam_edge/patch.py
	rm -f $@
	$(ORFS) FLOW_VARIANT=beam_edge run RUN_SCRIPT=$(CURDIR)/eco/beam_edge/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_START=$(abspath $(BEAM_EDGE_START)) ECO_PATCH_NETLIST=$(CURDIR)/$(BEAM_EDGE)/patch.v \
		ECO_PATCH=$(CURDIR)/eco/beam_edge/patch.py NUM_CORES=$(BEAM_EDGE_CORES)
	$(ORFS) FLOW_VARIANT=beam_edge do-6_report do-gds
	test -s $@

# function checks of the level on the patched copy, as CI runs them
beam-edge-function: $(BEAM_EDGE_DESIGN)
	signoff run $(BEAM_EDGE_CONFIG) --only lock,design,bench --out build/signoff_beam_edge_function

# the patched bench, model and cases on the frozen RTL must fail the run beam_edge
BEAM_EDGE_ON_BASE := $(BEAM_EDGE)/bench_on_base
beam-edge-bench-on-base: $(BEAM_EDGE_DESIGN)
	rm -rf $(BEAM_EDGE_ON_BASE)
	mkdir -p $(BEAM_EDGE_ON_BASE)
	cp -r design.json rtl model tb tests $(BEAM_EDGE_ON_BASE)/
	for patch in $(filter-out eco/beam_edge/rtl.patch,$(BEAM_EDGE_PATCHES)); do \
		patch -p1 -s -F 0 --no-backup-if-mismatch -d $(BEAM_EDGE_ON_BASE) < $$patch || exit 1; \
	done
	! $(MAKE) --no-print-directory -C $(BEAM_EDGE_ON_BASE) -f tb/bench.mk bench > $(BEAM_EDGE)/bench_on_base.log 2>&1
	cat $(BEAM_EDGE)/bench_on_base.log
	grep -q '^test=beam_edge .* FAIL' $(BEAM_EDGE)/bench_on_base.log

# checks of the level: its views, sign-off and own scripts, as for the base level
BEAM_EDGE_ODB = $(BEAM_EDGE_RESULTS)/6_final.odb
BEAM_EDGE_LEVEL = FINAL_RESULTS=$(BEAM_EDGE_RESULTS) VIEWS_DIR=$(CURDIR)/build/views_beam_edge \
	VIEWS_SIGNOFF=$(CURDIR)/build/signoff/pyxis_bt_beam_edge OWN=build/signoff_own_beam_edge \
	VIEWS_REFRESH_NOTE="make beam-edge-views-refresh copies it from build/views_beam_edge into views/beam_edge/"
.PHONY: beam-edge-bench-on-base signoff-check-beam-edge signoff-own-beam-edge views-beam-edge beam-edge-views-refresh

signoff-check-beam-edge:
	status=0; \
	$(MAKE) -j 3 lef lib $(BEAM_EDGE_LEVEL) VIEWS_ODB=$(BEAM_EDGE_ODB) || status=1; \
	signoff run $(BEAM_EDGE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-own-beam-edge: beam-edge-changed beam-edge-changed-selftest beam-edge-patch-proof beam-edge-patch-proof-selftest
	$(MAKE) -k signoff-own $(BEAM_EDGE_LEVEL) FOUR_STATE_ROOT=$(BEAM_EDGE_SOURCE)

# hand-off views of the level in build/views_beam_edge
views-beam-edge:
	$(MAKE) -j 3 views $(BEAM_EDGE_LEVEL) VIEWS_ODB=$(BEAM_EDGE_ODB)

# the level's timing models in views/beam_edge; its abstract is the base level's, in views/
beam-edge-views-refresh:
	$(MAKE) lib $(BEAM_EDGE_LEVEL) VIEWS_ODB=$(BEAM_EDGE_ODB)
	mkdir -p views/beam_edge
	cp build/views_beam_edge/*.lib views/beam_edge/

# registers whose next state the change alters, from both levels' RTL as synthesis reads it
# the check must find exactly the eight beam_s13 bits, and must fail when the level is compared with itself
.PHONY: beam-edge-changed beam-edge-changed-selftest
beam-edge-changed: $(BEAM_EDGE_DESIGN)
	$(MAKE) -f flow/platform.mk platform
	$(call beam_edge_compare,$(shell $(call BENCH_READ," ".join(design["files"]))),\
		$(shell python3 -c 'import json; print(" ".join(json.load(open("$(BEAM_EDGE_DESIGN)"))["files"]))'),changed)

beam-edge-changed-selftest: $(BEAM_EDGE_DESIGN)
	$(MAKE) -f flow/platform.mk platform
	! ( $(call beam_edge_compare,$(shell $(call BENCH_READ," ".join(design["files"]))),\
		$(shell $(call BENCH_READ," ".join(design["files"]))),changed_selftest) )
	grep -qx 'CHANGED FAIL: 0 of 8 beam_s13 bits differ, 0 other signals' $(BEAM_EDGE)/changed_selftest.txt
	mkdir -p $(BEAM_EDGE)/changed_fault
	sed 's/accept_s13 <= accept_s12;/accept_s13 <= !accept_s12;/' $(BEAM_EDGE_SOURCE)/rtl/pyx_engine_loop.sv \
		> $(BEAM_EDGE)/changed_fault/pyx_engine_loop.sv
	! cmp -s $(BEAM_EDGE_SOURCE)/rtl/pyx_engine_loop.sv $(BEAM_EDGE)/changed_fault/pyx_engine_loop.sv
	! ( $(call beam_edge_compare,$(shell $(call BENCH_READ," ".join(design["files"]))),\
		$(subst $(BEAM_EDGE_SOURCE)/rtl/pyx_engine_loop.sv,$(BEAM_EDGE)/changed_fault/pyx_engine_loop.sv,\
		$(shell python3 -c 'import json; print(" ".join(json.load(open("$(BEAM_EDGE_DESIGN)"))["files"]))')),changed_fault) )
	grep -qx 'CHANGED FAIL: 8 of 8 beam_s13 bits differ, 1 other signals' $(BEAM_EDGE)/changed_fault.txt

define beam_edge_compare
	CHANGED_LIBERTY=build/platform/asap7_m7/lib/NLDM CHANGED_BASE="$(1)" CHANGED_PATCHED="$(2)" \
		CHANGED_REPORT=$(BEAM_EDGE)/$(3).status yosys -c eco/beam_edge/changed_registers.tcl \
		> $(BEAM_EDGE)/$(3).log 2>&1 && \
	python3 eco/beam_edge/changed_registers.py $(BEAM_EDGE)/$(3).status $(BEAM_EDGE)/$(3).txt
endef

# the patch netlist, with its cells' Liberty functions, against the patched RTL's limit over every angle and rate
# the proof must fail when the angle's sign reaches the patch without inversion
.PHONY: beam-edge-patch-proof beam-edge-patch-proof-selftest
beam-edge-patch-proof: $(BEAM_EDGE)/patch.v
	PATCH_LIBERTY=build/platform/asap7_m7/lib/NLDM PATCH_NETLIST=$(BEAM_EDGE)/patch.v PROOF_INVERT_SIGN=0 \
		yosys -c eco/beam_edge/patch_proof.tcl > $(BEAM_EDGE)/patch_proof.log 2>&1 || true
	grep 'SAT proof finished' $(BEAM_EDGE)/patch_proof.log
	grep -q 'SAT proof finished - no model found: SUCCESS!' $(BEAM_EDGE)/patch_proof.log

beam-edge-patch-proof-selftest: $(BEAM_EDGE)/patch.v
	! PATCH_LIBERTY=build/platform/asap7_m7/lib/NLDM PATCH_NETLIST=$(BEAM_EDGE)/patch.v PROOF_INVERT_SIGN=1 \
		yosys -c eco/beam_edge/patch_proof.tcl > $(BEAM_EDGE)/patch_proof_fault.log 2>&1
	grep 'SAT proof finished' $(BEAM_EDGE)/patch_proof_fault.log
	grep -q 'SAT proof finished - model found: FAIL!' $(BEAM_EDGE)/patch_proof_fault.log

# the patched model's unit tests, and the patched cases against their generator
.PHONY: beam-edge-model-test
beam-edge-model-test: $(BEAM_EDGE_DESIGN)
	cd $(BEAM_EDGE_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	cd $(BEAM_EDGE_SOURCE) && $(PYTHON) model/make_cases.py --check

# both must fail on a copy whose model rounds half a beam down
BEAM_EDGE_MODEL_FAULT := $(BEAM_EDGE)/model_fault
.PHONY: beam-edge-model-test-selftest
beam-edge-model-test-selftest: $(BEAM_EDGE_DESIGN)
	rm -rf $(BEAM_EDGE_MODEL_FAULT)
	cp -r $(BEAM_EDGE_SOURCE) $(BEAM_EDGE_MODEL_FAULT)
	sed -i 's/^    total = context.angle + context.rate + (1 << 15)$$/& - 1/' $(BEAM_EDGE_MODEL_FAULT)/model/pyxis_bt_model.py
	! cmp -s $(BEAM_EDGE_SOURCE)/model/pyxis_bt_model.py $(BEAM_EDGE_MODEL_FAULT)/model/pyxis_bt_model.py
	! ( cd $(BEAM_EDGE_MODEL_FAULT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py )
	! ( cd $(BEAM_EDGE_MODEL_FAULT) && $(PYTHON) model/make_cases.py --check )

# the level's timing models against release 1.2's, arc by arc
.PHONY: beam-edge-arcs
beam-edge-arcs:
	for lib in views/*.lib; do \
		$(PYTHON) scripts/compare_liberty.py $$lib build/views_beam_edge/$$(basename $$lib) || exit 1; \
	done

# picture of the ECO's region, its cells and their nets' wires marked
.PHONY: beam-edge-picture
beam-edge-picture:
	sed -n 's/^eco: fill \(added\|changed\) \([^ ]*\) .*/\2/p' $(BEAM_EDGE_LOGS)/eco.log > $(BEAM_EDGE)/refill.txt
	REGION_ODB=$(BEAM_EDGE_ODB) REGION_BOXES=$(BEAM_EDGE)/region.txt REGION_CELLS='eco_beam_edge_*' REGION_MARGIN=4 \
		REGION_REFILL=$(BEAM_EDGE)/refill.txt \
		openroad -no_init -exit scripts/eco_region_boxes.tcl > $(BEAM_EDGE)/region.log 2>&1
	$(PYTHON_EXE) scripts/eco_region_picture.py $(BEAM_EDGE)/region.txt $(BEAM_EDGE)/region.png 900
