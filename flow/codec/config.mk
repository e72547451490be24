include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = zsc_codec
export DESIGN_NICKNAME = codec

export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/codec/synth/zsc_codec.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/zsc_codec.func.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
# the memories have one typical view, taken at both corners
SLOW_MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                       $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
FAST_MACRO_LIB_FILES = $(SLOW_MACRO_LIB_FILES)
TYPICAL_MACRO_LIB_FILES = $(SLOW_MACRO_LIB_FILES)

# floorplan
export START_UTILIZATION = 46
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/partition_outline.tcl
export CORE_MARGIN = 0.54
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/codec/macros.tcl
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_sram_vias.tcl
export MAX_ROUTING_LAYER = M5

# placement
export SCAN_CHAINS = 0:clk 1:clk
export PIN_SIDES = l2_*:south *:north
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/codec/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.45

include $(FLOW_DIR)/route.mk
