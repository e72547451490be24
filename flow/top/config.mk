include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = zsc_top
export DESIGN_NICKNAME = top

export SYNTH_NETLIST_FILES ?= $(PROJECT_BUILD)/top/synth/zsc_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/zsc_top.func.sdc

# partitions, from the views and the GDS of their routed layouts
# The top takes in copies of the partitions' GDS whose via cells carry the
# partition's name. The merge joins cells of one name, and each level names
# its grid's vias by layers and size alone, so the partitions' 120 x 96 nm
# M4 pad of VIA45_1_2_58_58 was drawn into every via stack of the top.
export ADDITIONAL_GDS = $(PROJECT_BUILD)/top/pnr/partitions/zsc_bank.gds \
                        $(PROJECT_BUILD)/top/pnr/partitions/zsc_codec.gds
export ADDITIONAL_LEFS = $(PROJECT_BUILD)/bank/views/zsc_bank.lef \
                         $(PROJECT_BUILD)/codec/views/zsc_codec.lef
SLOW_MACRO_LIB_FILES = $(PROJECT_BUILD)/bank/views/zsc_bank_slow.lib \
                       $(PROJECT_BUILD)/codec/views/zsc_codec_slow.lib
FAST_MACRO_LIB_FILES = $(PROJECT_BUILD)/bank/views/zsc_bank_fast.lib \
                       $(PROJECT_BUILD)/codec/views/zsc_codec_fast.lib
TYPICAL_MACRO_LIB_FILES = $(PROJECT_BUILD)/bank/views/zsc_bank_typical.lib \
                          $(PROJECT_BUILD)/codec/views/zsc_codec_typical.lib

# every stage's wire estimate
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/top/wire_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/top/outline.tcl
export CORE_MARGIN = 0.54
# the specification's outline of about 5:1, held within 5%
export DIE_ASPECT_RANGE = 4.75 5.25
# Every partition pin is on the partition's north edge, so the top's wires
# and their repeaters gather over the north strip, which is the taller.
export SOUTH_STRIP_HEIGHT = 3.5
export NORTH_STRIP_HEIGHT = 30
export LOGIC_UTILIZATION = 50
# the die of release 1.0.1, from whose abstract the chip places the top
export TOP_WIDTH = 791.64
export WEST_BLOCK_MODULES = u_regfile u_reg_bridge u_ahb_slave u_fabric_reset u_core_reset
export CHANNEL_WIDTH = 4
export WRITEBACK_GROUP = u_writeback_bus.east_* u_writeback_bus.data_q*
export GROUP_BAND_HEIGHT = 8
export COUNTER_EVENT_GROUP = u_event_stage.* u_scoreboard.stencil_wait_q*
export COUNTER_EVENT_SPAN = 60
export COUNTERS_GROUP = u_regfile.hits_q* u_regfile.misses_q* u_regfile.stencil_waits_q*
export COUNTERS_SPAN = 60
export COUNTERS_EDGE_CLEARANCE = 15
export COUNTERS_BAND_HEIGHT = 24
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top/partitions.tcl
export MACRO_ORIENTATION = R0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export STRIP_DENSITY = 10
export MACRO_PLACE_HALO = 1 1
export POST_TAPCELL_TCL = $(FLOW_DIR)/top/channel_rows.tcl
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/top/fastroute.tcl

# placement
export SCAN_CHAINS = 10:clk 11:hclk
export SCAN_ENTRY_EDGE = west
export PIN_SIDES = quad_*:north result_*:north clk:north rst_n:north l2_*:south *:west
export PIPE_PINS = 1
export PIPE_PIN_TRACKS = 2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/top/pins.tcl
export WEST_PINS = $(FLOW_DIR)/top/west_pins.txt
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/top/after_global_place.tcl
export SCOREBOARD_DENSITY = 50
export SPARE_CELLS = 460
export SPARE_REACH = 60
export LONG_NET_LENGTH = 100
export LONG_NET_LAYERS = M4-M7
export PLACE_DENSITY = 0.60

# the L2 ports meet the codec's pins straight below them
export DONT_BUFFER_PORTS = 1

# The views give each partition's rst_n a setup and hold check where the
# flat design has its reset synchronizer's recovery check, and the reset's
# hold side is cut by the constraints, so these pins read as unconstrained.
export UNCONSTRAINED_ALLOWED = u_bank*/rst_n u_codec/rst_n

include $(FLOW_DIR)/route.mk

# No repair between global and detailed routing. Timing and slews are met
# after the clock tree; on the global routes the repair found 1,056 slew
# misses and 4,932 nets near their limits, buffered 5,480 nets, and the
# wires to and from its 6,057 buffers crossed the junction of the hub and
# the codec up to 2,821 times where placement had 1,577, so the incremental
# routing overflowed on 9% of the die. What the routed wires still miss is
# repaired by the ECO stage on the extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1

# Global routing ends with 110 tracks over its adjusted capacity on 109
# gcell edges, none above the raw tracks, spread over the hub's strip and
# the codec's west end; detailed routing of that result closed with no
# violation, so the global route goes on to it rather than stop.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The partitions' clock pins stay on the tree, which reaches each of them
# early by the insertion delay that its view gives; the top has no memory
# of its own to take off the clock.
export PRE_CTS_TCL =

# After routing, delay cells in front of each partition's clock pin bring
# its registers' mean to the top's (flow/top/clock_balance.tcl), from the
# mean clk arrival at the partition's registers from its pin, in ps at the
# slow corner, as the partitions' own release runs give it
# (clock_arrival_clk_func_SS_ns).
export CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_R
export CLOCK_BALANCE_ROUNDS = 2
export PARTITION_REGISTER_MEAN = u_bank0 212.5 u_bank1 212.5 u_bank2 212.5 u_bank3 212.5 u_codec 226.6


# Hold at the top. The repair pads every end that meets hold by less than
# its margin for coupling and variation; on layout T4 the ECO stage put
# 2,025 buffers on 1,470 such ends where none failed, and the tree step
# 2,503 on 1,886 ends within 10 ps. A margin just under zero ends the
# padding, and the tree step keeps 5 ps for what routing takes away. The
# repairs on the routed wires keep 10 ps: on layout V4 sign-off's fast
# corner read 16 scan inputs up to 8.8 ps worse than the ECO stage did
# (u_crossbar.xq_depth[278] SI, +5.6 ps in the stage, -3.2 ps at sign-off),
# where the ends of a path hang from different branches of the tree.
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 10

# Three ECO rounds at the top, then a pass on slew and load limits alone:
# the third round, chasing the last picoseconds of the setup margin, added
# 4,854 buffers of one inverter drive whose wires broke the slew limit at
# 14 pins in sign-off (record Top closure runs, run C6), and two rounds
# left -13.9 ps once the power grid took a quarter of M6 over the
# partitions (run C8).
export ECO_ROUNDS = 3
export ECO_LIMITS_PASS = 1
