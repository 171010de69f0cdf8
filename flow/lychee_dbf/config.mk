# Top layout settings, by stage of the flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = lychee_dbf
export DESIGN_NICKNAME = lychee_dbf
export PLATFORM = ihp-sg13g2
export NUM_CORES = 6

# Netlist and constraints
export TOP_SDC ?= $(PROJECT_ROOT)/constraints/lychee_dbf.func.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lychee_dbf/synth/synth.v
export SDC_FILE = $(TOP_SDC)
export FLOW_FREE_TEST_PINS = 1

# Partition views, from the partition's own flow
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/dbf_dish/views
PARTITION_LEF = $(PARTITION_VIEWS)/dbf_dish.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/dbf_dish_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/dbf_dish_fast.lib

# Macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                         $(PARTITION_LEF)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(wildcard $(PARTITION_SLOW_LIB))
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(wildcard $(PARTITION_FAST_LIB))
export LIB_FILES = $(SLOW_LIB_FILES)
PARTITION_GDS ?= $(PROJECT_ROOT)/build/dbf_dish/results/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                        $(PARTITION_GDS)

# Floorplan
# The outline follows the partition's abstract: two rows of partitions over the south
# strip with a channel between the rows, two partitions either side of the spine.
# Heights are whole rows of 3.78 um and widths whole sites of 0.48 um, so every
# partition orientation keeps the routing grid.
export STRIP_HEIGHT = 332.64
export PARTITION_CHANNEL = 37.80
SPINE_WIDTH = 500.16
TOP_OUTLINE := $(shell python3 $(FLOW_DIR)/outline.py $(PARTITION_LEF) $(STRIP_HEIGHT) $(PARTITION_CHANNEL) $(SPINE_WIDTH))
ifeq ($(words $(TOP_OUTLINE)),8)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
endif

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_ROOT)/flow/dbf_dish/scan_swap.tcl

# Scan
# Four chains on clk_dsp, three on clk_pkt and one on hclk, the partitions' chains dealt
# out to the chains of their clock and the top's flops shared so that the chains of a clock
# are equally long
export SCAN_CHAIN_CLOCKS = clk_dsp clk_dsp clk_dsp clk_dsp clk_pkt clk_pkt clk_pkt hclk
export PARTITION_SCAN_CHAIN_CLOCKS := $(shell sed -n 's/^export SCAN_CHAIN_CLOCKS *= *//p' $(PROJECT_ROOT)/flow/dbf_dish/config.mk)
# The partition's chain lengths, traced in its layout, so that each top chain of a clock
# ends up as long as the others
export PARTITION_SCAN_LENGTHS := $(shell cat $(PARTITION_VIEWS)/dbf_dish.scan 2>/dev/null)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export PORT_BUFFER_CELL = sg13g2_buf_4

# Spare cells
# Clusters over the spine and the strip, placed as in the partition, and a spare tie of
# the other value beside each of the eight tie cells of the REVISION register's metal field
export SPARE_REACH = 200
export SPARE_LATTICE_REACH = 185
export SPARE_REVISION_BITS = 8

# Pins
export PIN_ORDER = $(FLOW_DIR)/pin_order.txt
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 16
export MACRO_PLACE_HALO = $(MACRO_HALO_X) $(MACRO_HALO_Y)
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/guides.tcl

# Clock gates
# Each dish gate stands this far into the spine from its partition's clock pin; the wire
# loads it to about 0.3 ns at the slow corner.
export DISH_GATE_DISTANCE = 210

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PARTITION_ANTENNA_CELL = sg13g2_antennanp
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_trim.tcl

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_placed.tcl
export SKIP_REPORT_METRICS = 1

# Clock trunk and trees
# The clk_dsp trunk is placed by script before the tree builder (Specification, section
# Clock trunk and budgets): buffers every TRUNK_BUFFER_DISTANCE along the strip and the
# spine, pads ahead of the gates up to the aimed arrival, and three taps for the ungated
# leaves. The builder then makes only the trees below the taps and the LMS and packer
# gates, and the clk_pkt and hclk trees; each clk_dsp branch is then delayed at its root
# so that its leaves sit in the middle of the partitions' leaves.
export TRUNK_BUFFER_CELL = sg13g2_buf_16
export TRUNK_TAP_CELL = sg13g2_buf_8
export TRUNK_BUFFER_DISTANCE = 400
export TRUNK_STRIP_CLEARANCE = 30
export TRUNK_LAYERS = Metal5-TopMetal1
export TRUNK_GATE_AIM = 1.80
export TRUNK_GATE_WINDOW = 1.80 1.95
# Earliest fast-corner gate arrival that the block states, and the routed trim's aim for a
# gate under it, both read on the flow's extraction
export TRUNK_GATE_FAST_FLOOR = 0.820 0.830
export TRUNK_PAD_CELLS = sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.12 sg13g2_buf_1 0.07
export BRANCH_PAD_CELLS = sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.12 sg13g2_buf_1 0.07
export LEAF_WINDOW = 4.2 4.85
export GATE_LOAD_CELL = sg13g2_buf_16
export GATE_LOAD_DISTANCE = 150
export CTS_BRANCH_ARGS = -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export TOP_EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Timing repair after the tree, with the port budgets taken from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Configuration bounds
# The repairs after the tree and after routing hold the bus to each partition's
# configuration pins within the partition's budgets, less this margin: the flat check's
# 0.1 ns and 0.1 ns for sign-off's extraction, which reads the bus later than the flow.
export CONFIG_BUDGET_SDC = $(PROJECT_ROOT)/constraints/dbf_dish.func.sdc
export CONFIG_RELEASED_SDC = $(PROJECT_ROOT)/constraints/dbf_dish.func.sdc
export CONFIG_BOUND_MARGIN = 0.2
# Latest edge that the routed stage leaves at a load of a buffer or inverter on sign-off's
# slow wires, 95% of the library's 2.507 ns limit at the slow corner
export TOP_SLOW_EDGE_BOUND = 2.38
export HOLD_SLACK_MARGIN = 0.1
# Sign-off times the slow corner with 12% more wire capacitance than the flow's
# extraction, which took up to 0.4 ns from long paths behind weak drivers (egress, packer
# to control). Slew and load are kept well under the limits, and setup has a margin.
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Detailed route and fill
export TOP_ROUTED_HOLD_MARGIN = 0.05
export TOP_ROUTED_SETUP_MARGIN = 0.3
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
# After routing, sign-off's own antenna check runs on the DEF in a fresh session; every
# ratio must stay this many percent under its limit, within this many rounds of repair
export ANTENNA_CHECK_EXE = openroad
export ANTENNA_RATIO_MARGIN = 5
export ANTENNA_SIGNOFF_ROUNDS = 4
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
