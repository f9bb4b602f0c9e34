# Orkney-AJ layout settings

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = orkney_aj
export PLATFORM = sky130hd

# constraints
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# memory
SRAM_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MACRO).gds
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM_MACRO)_TT_1p8V_25C.lib

# Time and repair at ss and ff with the project's views of the memory. The kit's typical view has a
# shorter read and hold and no corner, so repair would miss the holds into the macros at ff.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/$(SRAM_MACRO)__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_DIR)/$(SRAM_MACRO)__ff_n40C_1v95.lib

# Size the core by the memories and the 45% target. The west column holds three macros and the east
# column two under the keep-out, and their channels set the height. The width is where the routed cells,
# which grow by about 800 um2 for each um the core narrows, fill 45% of the free core.
export CORE_WIDTH ?= 2317
export CORE_HEIGHT ?= 1446

# outline, with a 30 um margin for the pins and for the wires to the west pins of the memories
export CORE_SPACE = 30
evaluate = $(shell python3 -c "print($(1))")
export DIE_AREA := 0 0 $(call evaluate,$(CORE_WIDTH) + 2 * $(CORE_SPACE)) $(call evaluate,$(CORE_HEIGHT) + 2 * $(CORE_SPACE))
export CORE_AREA := $(CORE_SPACE) $(CORE_SPACE) $(call evaluate,$(CORE_WIDTH) + $(CORE_SPACE)) $(call evaluate,$(CORE_HEIGHT) + $(CORE_SPACE))

# Memory slots as INSTANCE:COLUMN:LEVEL:ORIENTATION, with columns counted from the west edge. In R0 a
# macro's dout1 lies on its north edge. The middle level faces the north macro of its column across
# one capture band, and the upper level faces the south macro of its column.
export MEMORY_SLOTS = \
  u_fb_l1.u_macro:1:north:MX \
  u_history.u_macro:1:middle:R0 \
  u_fb_l5.u_macro:1:south:R0 \
  u_noise.u_bank0.u_macro:2:north:MX \
  u_spectrum.u_bank0.u_macro:2:south:R0 \
  u_noise.u_bank1.u_macro:3:north:MX \
  u_spectrum.u_bank1.u_macro:3:south:R0 \
  u_synthesis.u_bank1.u_macro:4:upper:MX \
  u_synthesis.u_bank0.u_macro:4:south:R0

# Pins at the places of release 2.0's abstract, so that revision 2.1 drops into a chip built for 2.0
export PIN_ABSTRACT ?= $(PROJECT_ROOT)/release-2.0/orkney_aj.lef

# floorplan rules
export KEEPOUT_WIDTH_FRACTION = 0.25
export KEEPOUT_HEIGHT_FRACTION = 0.3333333
export KEEPOUT_MARGIN = 5
export WRITE_CHANNEL = 60
export MACRO_GAP = 60
export KEEPOUT_STRIP = 60
export EAST_STRIP = 60
export CAPTURE_BAND = 40
export READ_PASS = 60
export MACRO_HALO = 10
export DOUT1_HALO_MIN = 1.0
export DOUT1_HALO_MAX = 2.0
export DOUT1_LOAD_FF = 3.3
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 0.8
export CHANNEL_BLOCKAGES ?= 1
# The gaps between the columns narrowed to about 112 um at the 45% outline, and with 20 um of blockage
# past their mouths the global route ended 4 to 6 tracks over at the north gap's mouth (run M7)
export CHANNEL_MOUTH = 60

# clk_core tree estimate at ss, fitted to release 1.0's routed tree, built from the pin: 2.588 ns to sinks
# up to 2,894 um from it, with 1.0 ns of that in the leaf levels and a clock gate
export CLOCK_PIN = clk_core
export CLOCK_TRUNK_NS_PER_UM = 0.00055
export CLOCK_LEAF_NS = 1.0
export CLOCK_LATENCY_LIMIT = 3.5

# hooks
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/port_clocks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl

# routing layers, with met5 left to the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
export PLACE_DENSITY ?= 0.6
export GPL_TIMING_DRIVEN = 1
# The placer makes room for routes: it swells the cells where its estimate of the global route is
# crowded. Without it the pin-dense register clusters of the logic band leave a few gcell edges over
# the router's adjusted capacity after the global route stage's repairs.
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.15

# Clock trees. The clk_core top level is laid by the clock script from clkbuf_16: a trunk from the pin
# to a hub at the centre of the band, and from the hub one branch to the centre of each group of sinks,
# with early branches to the clock gates and the pulse registers. The tree builder works below the taps,
# and the groups are then balanced with delay cells at the hub. Timing is repaired after the
# constraints are read again on the built trees, which the flow's SDC variable no longer names.
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_SEGMENTS = 1
export CLOCK_BRANCH_SEGMENTS = 1
export CLOCK_ROW_DEPTH = 12
export PULSE_LOAD_REACH = 20
export PULSE_LOAD_BUFFER = sky130_fd_sc_hd__buf_2
export CLOCK_HUB_SPREAD = 40
export CLOCK_GATE_PATTERN = sky130_fd_sc_hd__sdlclkp_*
# A group's gates hang on the net ahead of its tap buffer, at most this many on one buffer. One group of
# 2.1 had 38 gates there, which gave that net 0.6 ns of slew at ss.
export CLOCK_GATE_FANOUT = 12
export CLOCK_MAX_SKEW = 0.3
export CTS_CLUSTER_SIZE = 32
export CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_BALANCE_ROUNDS = 8
export CTS_CLUSTER_DIAMETER = 120
export CLOCK_SLEW = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(FLOW_DIR)/layout.sdc
export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4
export SCAN_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd3_1

# routing, antennas and fill
export SKIP_ANTENNA_REPAIR = 1
export USE_FILL = 1
