VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

VIEWS_DIR ?= $(VIEWS_ROOT)/build/views
VIEWS_ODB ?= $(VIEWS_ROOT)/build/flow/results/asap7/pyxis_bt/eco/6_final.odb
VIEWS_THREADS ?= 3
# rcx extracts the routed database, and placement estimates stand in on one that is not routed yet
VIEWS_PARASITICS ?= rcx

# the sessions run in the flow's folder, so every path handed to them is absolute
VIEWS_OUT := $(abspath $(VIEWS_DIR))
VIEWS_DATABASE := $(abspath $(VIEWS_ODB))
VIEWS_SCRIPTS := $(VIEWS_ROOT)/flow/views
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_SOURCE := $(VIEWS_OUT)/source.txt

# every session takes the corner lists and kit paths from the flow's own settings
VIEWS_SESSION = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk WORK_HOME=$(VIEWS_OUT) NUM_CORES=$(VIEWS_THREADS) \
	LOG_DIR=$(VIEWS_LOGS) RESULTS_DIR=$(VIEWS_LOGS) REPORTS_DIR=$(VIEWS_LOGS) OBJECTS_DIR=$(VIEWS_LOGS) \
	VIEWS_ODB=$(VIEWS_DATABASE) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEW_OUTPUT=$@ RUN_LOG_NAME_STEM=$(notdir $@) run

# a view that is missing or empty fails its target and is removed, so that make does not take it as built
define view_check
	@test -s $@ || { echo "error: $@ is missing or empty"; rm -f $@; exit 1; }
endef

.PHONY: views netlist sdc spef lef lib FORCE

views: netlist sdc spef lef lib

netlist: $(VIEWS_OUT)/pyxis_bt.v
sdc: $(VIEWS_OUT)/pyxis_bt.func.sdc $(VIEWS_OUT)/pyxis_bt.shift.sdc
spef: $(VIEWS_OUT)/pyxis_bt.slow.spef $(VIEWS_OUT)/pyxis_bt.fast.spef
lef: $(VIEWS_OUT)/pyxis_bt.lef
lib: $(VIEWS_OUT)/pyxis_bt.func.slow.lib $(VIEWS_OUT)/pyxis_bt.func.fast.lib

# database and parasitics source
# the record is rewritten only when it changes, so pointing at another database rebuilds every view
$(VIEWS_SOURCE): $(wildcard $(VIEWS_DATABASE)) FORCE
	@test -s $(VIEWS_DATABASE) || { echo "error: database $(VIEWS_DATABASE) not found"; exit 1; }
	@test "$(VIEWS_PARASITICS)" = rcx -o "$(VIEWS_PARASITICS)" = placement || \
		{ echo "error: VIEWS_PARASITICS is rcx or placement, not $(VIEWS_PARASITICS)"; exit 1; }
	$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/platform.mk platform
	@mkdir -p $(VIEWS_LOGS)
	@echo "$(VIEWS_DATABASE) $(VIEWS_PARASITICS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# netlist
$(VIEWS_OUT)/pyxis_bt.v: $(VIEWS_SOURCE) $(VIEWS_SCRIPTS)/open.tcl $(VIEWS_SCRIPTS)/netlist.tcl
	rm -f $@
	$(VIEWS_SESSION) RUN_SCRIPT=$(VIEWS_SCRIPTS)/netlist.tcl VIEW_CORNER=slow || { rm -f $@; exit 1; }
	$(view_check)

# parasitics
$(VIEWS_OUT)/pyxis_bt.%.spef: $(VIEWS_SOURCE) $(VIEWS_SCRIPTS)/open.tcl $(VIEWS_SCRIPTS)/spef.tcl
	rm -f $@
	$(VIEWS_SESSION) RUN_SCRIPT=$(VIEWS_SCRIPTS)/spef.tcl VIEW_CORNER=$* || { rm -f $@; exit 1; }
	$(view_check)

# constraints by mode
# the port budgets are resolved at the slow corner, with its parasitics
$(VIEWS_OUT)/pyxis_bt.%.sdc: $(VIEWS_OUT)/pyxis_bt.slow.spef $(VIEWS_ROOT)/constraints/%.sdc $(VIEWS_SCRIPTS)/open.tcl $(VIEWS_SCRIPTS)/sdc.tcl
	rm -f $@
	$(VIEWS_SESSION) RUN_SCRIPT=$(VIEWS_SCRIPTS)/sdc.tcl VIEW_CORNER=slow VIEW_SPEF=$< \
		VIEW_SDC=$(VIEWS_ROOT)/constraints/$*.sdc || { rm -f $@; exit 1; }
	$(view_check)

# abstract
# a pin or obstruction above M7 fails the target, and the abstract is kept beside it as pyxis_bt.lef.rejected
VIEWS_TECH_LEF = $(VIEWS_ROOT)/build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef
VIEWS_TOP_LAYER = M7
$(VIEWS_OUT)/pyxis_bt.lef: $(VIEWS_SOURCE) $(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_SCRIPTS)/check_lef.tcl
	rm -f $@ $@.rejected
	$(VIEWS_SESSION) RUN_SCRIPT=$(VIEWS_SCRIPTS)/abstract.tcl || { rm -f $@; exit 1; }
	$(view_check)
	tclsh $(VIEWS_SCRIPTS)/check_lef.tcl $@ $(VIEWS_TECH_LEF) $(VIEWS_TOP_LAYER) || { mv $@ $@.rejected; exit 1; }

# timing models
# func only, each corner with its own parasitics
$(VIEWS_OUT)/pyxis_bt.func.%.lib: $(VIEWS_OUT)/pyxis_bt.%.spef $(VIEWS_ROOT)/constraints/func.sdc $(VIEWS_SCRIPTS)/open.tcl \
		$(VIEWS_SCRIPTS)/timing_model.tcl
	rm -f $@
	$(VIEWS_SESSION) RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing_model.tcl VIEW_CORNER=$* VIEW_MODE=func VIEW_SPEF=$< \
		VIEW_SDC=$(VIEWS_ROOT)/constraints/func.sdc || { rm -f $@; exit 1; }
	$(view_check)

FORCE:
