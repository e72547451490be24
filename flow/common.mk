export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PROJECT_BUILD ?= $(PROJECT_DIR)/build

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIB_FILES)
# the typical corner serves only the views of the partitions
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIB_FILES)

# every stage's wire estimate
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/partition_wire_rc.tcl

# floorplan; the partitions stand in one row at the top, all of one height
export PARTITION_HEIGHT = 126
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# placement; scan chains are stitched by the cells' places after the
# timing-driven global placement, so that their nets never pull on it
export POST_GLOBAL_PLACE_TCL ?= $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/dont_use.tcl

# port buffers strong enough to drive the top's wires to its nearest rows
export BUFFER_PORTS_ARGS = -buffer_cell BUFx6f_ASAP7_75t_R

# reports: the flow's own metrics are left out, the placement report is ours
export SKIP_REPORT_METRICS = 1
