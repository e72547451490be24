include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = zsc_bank
export DESIGN_NICKNAME = bank

export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/bank/synth/zsc_bank.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/zsc_bank.func.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
# the memories have one typical view, taken at both corners
SLOW_MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                       $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
FAST_MACRO_LIB_FILES = $(SLOW_MACRO_LIB_FILES)
TYPICAL_MACRO_LIB_FILES = $(SLOW_MACRO_LIB_FILES)

# floorplan
export START_UTILIZATION = 50
# the outline of release 1.0.1, which the top's floorplan and the abstract keep
export PARTITION_WIDTH = 137.484
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/partition_outline.tcl
export CORE_MARGIN = 0.54
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/bank/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_sram_vias.tcl
export MAX_ROUTING_LAYER = M5

# placement
export SCAN_CHAINS = 0:clk 1:clk
export PIN_SIDES = *:north
export PINS_BETWEEN_MACROS = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/bank/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.45

include $(FLOW_DIR)/route.mk
