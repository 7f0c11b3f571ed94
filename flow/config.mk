PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
PYTHON ?= python3

# design
export DESIGN_NAME = pyxis_bt
export DESIGN_NICKNAME = pyxis_bt
export PLATFORM = asap7

# reduced seven-metal platform, built by flow/platform.mk
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/platform/asap7_m7

DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
design_list = $(if $(1),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1)))
DESIGN_FILES := $(if $(wildcard $(DESIGN_JSON)),$(call design_list,files))
DESIGN_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(call design_list,inc))
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_INCLUDES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
# the memories have a typical view only, so both corners read it after the cells, whose ps and fF set the units
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the first flavour gives the flops, ties and clock buffers, and SLVT stays out of synthesis (see flow.mk)
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# booth maps each product to a radix-4 Booth array with a compressor tree, where the default array of
# ripple rows missed 800 MHz by 93 ps in the products' first stages at global placement
# nofsm keeps every state register in the RTL's encoding. Recoded one-hot, u_ingest's packet mode register had no
# partner in the RTL, and sign-off's rtl check of run p24 failed on 483 registers of u_ingest that read it
export SYNTH_ARGS = -noabc -booth -nofsm
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
# the outline frozen with the RTL, first sized at 56% utilisation and a height of two thirds of the width, with a
# 2.16 um margin (eight rows) round the core
export DIE_AREA = 0 0 245.579 165.24
export CORE_AREA = 2.16 2.16 243.378 163.08
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# slews are repaired to 80% of the limit, because routed wires read up to 15% slower than the estimates
# (368 ps against 320 on long scan links in run p11)
export SLEW_MARGIN = 20

# clock tree
# the tree and the eco stage read the implementation constraints, which leave scan_en free
export PYXIS_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# antennas
# the technology LEF of asap7 has no antenna rules, so repair has nothing to mend, and its check took over
# 15 minutes at global routing
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
