# Square derivative top: the released top's settings, with its own outline, macros and clock roots
SQUARE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SQUARE_ROOT := $(abspath $(SQUARE_FLOW_DIR)/../..)

# Names, netlist and partition views
# These stand ahead of the released settings, which read some of them at once, and are
# kept from being reset there.
override export DESIGN_NAME = lychee_dbf_sq
override export DESIGN_NICKNAME = lychee_dbf_sq
override export SYNTH_NETLIST_FILES = $(SQUARE_ROOT)/build/lychee_dbf_sq/synth/synth.v
PARTITION_VIEWS ?= $(SQUARE_ROOT)/build/dbf_dish_sq/views
override PARTITION_LEF = $(PARTITION_VIEWS)/dbf_dish_sq.lef
override export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/dbf_dish_sq_slow.lib
override export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/dbf_dish_sq_fast.lib
override PARTITION_GDS = $(SQUARE_ROOT)/build/dbf_dish_sq/results/6_final.gds
override export PARTITION_SCAN_LENGTHS := $(shell cat $(PARTITION_VIEWS)/dbf_dish_sq.scan 2>/dev/null)

# Outline
# The square slot keeps the released arrangement with taller partitions and a taller strip:
# 2 x 1295.04 + 500.16 + 9.60 = 3099.84 um across and 415.80 + 2 x 1319.22 + 37.80 + 7.56 =
# 3099.60 um up. The strip's 110 rows hold the stacked beam buffers.
override export STRIP_HEIGHT = 415.80

include $(SQUARE_ROOT)/flow/lychee_dbf/config.mk

# Floorplan
# The released scripts that name the partition's cell run through released.tcl, with the
# derivative's cell name in its place.
export RELEASED_TOP_DIR = $(SQUARE_ROOT)/flow/lychee_dbf
export POST_FLOORPLAN_TCL = $(SQUARE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SQUARE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(SQUARE_FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(SQUARE_FLOW_DIR)/guides.tcl
export PDN_TCL = $(SQUARE_FLOW_DIR)/pdn.tcl

# Beam buffers
# Stacked at the east end of the strip, the lower one flipped so that their pins face each
# other across the channel. The lower one stands this far above the core's south edge, which
# leaves the last south pins a way west under it, and the upper one two rows under the
# partition above.
export BEAM_BUFFER_ESCAPE = 30.24
export BEAM_BUFFER_CLEARANCE = 7.56

# Unit regions
# The packer and egress region also takes the strip under the spine above this band, which
# the input registers keep (Specification, section Square derivative)
export INPUT_REGISTER_BAND = 100

# Spare cells
# Besides the lattice, clusters along the beam buffers' channel, which a cell at its closed
# end could otherwise reach only through its mouth
export POST_GLOBAL_PLACE_TCL = $(SQUARE_FLOW_DIR)/global_place_done.tcl
export SPARE_CHANNEL_PITCH = 180
# Spare flops stand on clock leaves of at most this many loads, the library's fanout limit
# on clock nets, after the routed stage's antenna diodes too
export SPARE_LEAF_SINKS = 8

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(SQUARE_FLOW_DIR)/global_route.tcl

# Clock trunk and trees
# The derivative's stage budgets (Specification, section Square derivative): trunk 1.8 to
# 1.95 ns, gate cell 0.3 to 0.4 ns and partition tree 2.2 to 2.5 ns put every leaf at 4.3 to
# 4.85 ns. The gates are aimed under the window, since the routed trunk reached them 0.14
# to 0.18 ns later than its placement estimate.
export TRUNK_GATE_AIM = 1.76
export TRUNK_GATE_FAST_FLOOR = 0.807 0.817
export LEAF_WINDOW = 4.3 4.85
# The LMS and packer gates' first load stands farther out than released, since their
# shorter wires here left the gate cell under 0.3 ns
export GATE_LOAD_DISTANCE = 230
# Likewise the dish gates stand farther into the spine than released, as far as the spine
# lets the two gates of a row stand apart, and this far along it away from the hub. The
# routed gate cell came out 0.27 to 0.30 ns without the rise. A longer rise slows the edge
# at the partition pin, which the partition's own tree then adds to its delay.
export DISH_GATE_DISTANCE = 230
export DISH_GATE_RISE = 30
export PRE_CTS_TCL = $(SQUARE_FLOW_DIR)/clock_trunk.tcl
# Leaves of seven sinks at most, one under the fanout limit, so that a diode that the
# antenna rounds put beside a sink leaves the leaf within the limit
export CTS_BRANCH_ARGS = -sink_clustering_size 7 -max_skew 0.15 -apply_ndr none
export POST_CTS_TCL = $(SQUARE_FLOW_DIR)/post_cts.tcl
# The LMS branch is aimed this much below the others. Its tree spreads over about 0.1 ns,
# and sign-off's RC corner reads its leaves about 0.145 ns later than the flow, so at the
# common aim its latest leaves would end past 4.85 ns.
export LMS_BRANCH_LOWER = 0.05
# After routing, the latest LMS leaf on the flow's extraction stays this far under the
# window's end: sign-off's extraction reads it 0.145 ns later, and 0.035 ns is kept in hand.
export LMS_ROUTED_MARGIN = 0.18

# Configuration bounds
# The repairs after the tree and after routing hold the bus to each partition's
# configuration pins within the partition's budgets, less this margin: the flat check's
# 0.1 ns and 0.1 ns for sign-off's extraction, which reads the bus later than the flow.
export CONFIG_BUDGET_SDC = $(SQUARE_ROOT)/constraints/dbf_dish_sq.func.sdc
export CONFIG_RELEASED_SDC = $(SQUARE_ROOT)/constraints/dbf_dish.func.sdc
export CONFIG_BOUND_MARGIN = 0.2

# clk_pkt root
# A root buffer beside the port drives a run up the spine to four pin buffers, one beside
# each partition's clk_pkt pin, and a tap for the top's own registers, below which alone the
# tree builder works. The pin buffers stand this far outside the partitions.
export PKT_PIN_BUFFER_CELL = sg13g2_buf_8
export PKT_PIN_BUFFER_DISTANCE = 12
export PKT_SPINE_OFFSET = 40

# Detailed route
# A cumulative antenna ratio on a clock leaf (197 against 200 on Metal4) stayed through
# three rounds, because a diode does not raise that limit and only a new route lowers it.
# Two more rounds give the router that chance.
export POST_DETAIL_ROUTE_TCL = $(SQUARE_FLOW_DIR)/post_route.tcl
export ANTENNA_SIGNOFF_ROUNDS = 6
