FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG ?= $(FLOW_ROOT)/flow/config.mk
FLOW_CORES ?= 8

# cells kept out of the netlist
# the platform overwrites DONT_USE_CELLS, so it goes on make's command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pyxis_bt/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pyxis_bt/base

.PHONY: synth floorplan place final eco ci-place ci-place-faults check-floorplan check-floorplan-faults

synth:
	$(MAKE) -f $(FLOW_ROOT)/flow/platform.mk platform
	$(ORFS) synth DONT_USE_CELLS="$(SYNTH_DONT_USE)"

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) 3_3_place_gp

# clock tree, routing, fill, the final database and the GDS
final: synth
	$(ORFS) finish

# timing eco on the routed database, as a flow variant of its own
# it runs again only when the routed database or the script changes
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pyxis_bt/eco
eco: final
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/eco.tcl
	rm -f $@
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_START=$(FLOW_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	test -s $@

ci-place: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_place_shift \
		CI_MODE=shift CI_SDC=$(FLOW_ROOT)/constraints/shift.sdc
	grep -qx 'CI-PLACE PASS' $(FLOW_LOGS)/ci_place_shift.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_place_func \
		CI_MODE=func CI_SDC=$(FLOW_ROOT)/constraints/func.sdc
	grep -qx 'CI-PLACE PASS' $(FLOW_LOGS)/ci_place_func.log
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk check-floorplan

# the shift check must fail on constraints that give scan_in no budget
ci-place-faults: place
	mkdir -p $(FLOW_WORK)/faults
	grep -v 'scan_in' $(FLOW_ROOT)/constraints/shift.sdc > $(FLOW_WORK)/faults/shift_no_scan_in.sdc
	! $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_place_fault \
		CI_MODE=shift CI_SDC=$(FLOW_WORK)/faults/shift_no_scan_in.sdc
	grep -q '^FAIL check_setup: .*missing set_input_delay' $(FLOW_LOGS)/ci_place_fault.log
	grep -q '^  scan_in\[0\]' $(FLOW_LOGS)/ci_place_fault.log

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(or $(CHECK_ODB),$(FLOW_RESULTS)/3_3_place_gp.odb)
	grep -qx 'FLOORPLAN PASS' $(FLOW_LOGS)/check_floorplan.log

# the check must fail on a settings file that routes on M8, on one that widens the frozen die, on a database with a
# macro turned by 90 degrees and on one with a scan chain cut open
FAULTS = $(FLOW_WORK)/faults
check-floorplan-faults:
	mkdir -p $(FAULTS)
	printf 'include %s\nexport MAX_ROUTING_LAYER = M8\n' $(FLOW_CONFIG) > $(FAULTS)/config.mk
	! $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk check-floorplan FLOW_CONFIG=$(FAULTS)/config.mk
	grep -q '^FAIL MAX_ROUTING_LAYER' $(FLOW_LOGS)/check_floorplan.log
	printf 'include %s\nexport DIE_AREA = 0 0 250.0 165.24\n' $(FLOW_CONFIG) > $(FAULTS)/wide.mk
	! $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk check-floorplan FLOW_CONFIG=$(FAULTS)/wide.mk
	grep -q '^FAIL DIE_AREA' $(FLOW_LOGS)/check_floorplan.log
	printf '%s\n' 'read_db $(FLOW_RESULTS)/3_3_place_gp.odb' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R90; $$inst setPlacementStatus FIRM; break } }' \
		'write_db $(FAULTS)/turned.odb' > $(FAULTS)/turn_macro.tcl
	openroad -no_init -exit $(FAULTS)/turn_macro.tcl
	! $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk check-floorplan CHECK_ODB=$(FAULTS)/turned.odb
	grep -q '^FAIL orientation' $(FLOW_LOGS)/check_floorplan.log
	printf '%s\n' 'read_db $(FLOW_RESULTS)/3_3_place_gp.odb' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[string match SDFH* [[$$inst getMaster] getName]]} { [$$inst findITerm SI] disconnect; break } }' \
		'write_db $(FAULTS)/cut_chain.odb' > $(FAULTS)/cut_chain.tcl
	openroad -no_init -exit $(FAULTS)/cut_chain.tcl
	! $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk check-floorplan CHECK_ODB=$(FAULTS)/cut_chain.odb
	grep -q '^FAIL scan_chain' $(FLOW_LOGS)/check_floorplan.log
