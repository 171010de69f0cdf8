# Square derivative's partition: the released partition's settings with its own outline,
# macro places, spare channels and clock window
export DISH_SQ_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DISH_SQ_FLOW_DIR)/../dbf_dish/config.mk

export DESIGN_NAME = dbf_dish_sq
export DESIGN_NICKNAME = dbf_dish_sq
export NUM_CORES = 6

# Netlist and constraints
# The derivative's constraints read the released ones and set the configuration budgets
# that its own top gives
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/dbf_dish_sq/synth/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbf_dish_sq.func.sdc
export DISH_SDC = $(PROJECT_ROOT)/constraints/dbf_dish_sq.func.sdc

# Outline
# The released core area on the site and row grid of a square slot: 2,678 sites by 347
# rows (1,285.44 by 1,311.66 um) inside the released margins
export DIE_AREA = 0 0 1295.04 1319.22
export CORE_AREA = 4.80 3.78 1290.24 1315.44

# Macros and keep-outs
# The alignment buffers stand one above the other against the north edge at the west
# end, pins facing each other across a channel open only to the east. The channel holds
# the cells on their pins: 510 tie cells, the address, data and enable registers of both
# ports with the logic ahead of the pins, and the read data registers, 27,700 um2 with
# their share of the clock tree. At the placement density of 0.62 that is 17 rows along
# the 702.83 um buffers, and 98.27 um with the two 16 um halos and the part of a row left
# under the upper buffer. A channel sized for the whole write engines and read ports (68
# rows) drew a staging FIFO into it, 500 um from the parser, and missed placed setup by
# 1.65 ns.
export MACRO_PLACEMENT_TCL = $(DISH_SQ_FLOW_DIR)/macros.tcl
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 16
export DISH_CHANNEL_ROWS = 17

# Power grid check after the grid. The port registers keep no released place, since
# the outline is new.
export POST_PDN_TCL = $(DISH_FLOW_DIR)/grid_check.tcl

# Spare cells
# Each channel between two macros gets clusters of its own, one at least every
# DISH_CHANNEL_SPARE_PITCH um along its depth, since its cells reach the grid's clusters
# outside only through its mouth
export POST_GLOBAL_PLACE_TCL = $(DISH_SQ_FLOW_DIR)/global_place_done.tcl
export DISH_CHANNEL_SPARE_PITCH = 200

# Clock tree
# The partition tree lies in 2.2 to 2.5 ns at the slow corner, so that with a trunk of 1.8
# to 1.95 ns and a gate of 0.3 to 0.4 ns the leaves land at 4.3 to 4.85 ns. Sign-off's
# extraction puts the routed tree about 0.09 ns after the flow's. The dish gate's wire
# reaches the pin with an edge of 0.27 to 0.30 ns, at which the view's tree is about
# 0.14 ns later than from a sharp edge, so the port registers are aimed at 2.30 ns, which
# keeps the view's latest leaf about 0.02 ns inside the window at that edge. The skew
# bound is halved, since at 0.2 ns the tree builder left the SRAM clock pins 0.15 ns ahead
# of the flops.
export DISH_DSP_TREE_WINDOW = 2.2 2.5
export DISH_DSP_PORT_AIM = 2.30
export CTS_MAX_SKEW = 0.1
# After the tree the configuration inputs' buffers are held at their pins, then the
# released root delay and repair run
export POST_CTS_TCL = $(DISH_SQ_FLOW_DIR)/post_cts.tcl
# The clk_pkt tree spans the taller partition, with its mean near 1.37 ns at the tree
# step. The port registers are aimed at that mean: at the released 1.125 ns sign-off found
# them 0.276 ns ahead of it.
export DISH_PKT_PORT_AIM = 1.37
