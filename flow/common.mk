export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PROJECT_BUILD ?= $(PROJECT_DIR)/build

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)

# floorplan
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1
