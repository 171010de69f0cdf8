# Top layout settings, by stage of the flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = lychee_dbf
export DESIGN_NICKNAME = lychee_dbf
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# Netlist and constraints
TOP_BUILD ?= $(PROJECT_ROOT)/build/lychee_dbf
TOP_SDC ?= $(PROJECT_ROOT)/constraints/lychee_dbf.func.sdc
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/synth.v
export SDC_FILE = $(TOP_SDC)
export FLOW_FREE_TEST_PINS = 1

# Partition views, from the partition's own flow
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/dbf_dish/views
PARTITION_LEF = $(PARTITION_VIEWS)/dbf_dish.lef
PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/dbf_dish_slow.lib
PARTITION_FAST_LIB = $(PARTITION_VIEWS)/dbf_dish_fast.lib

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
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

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
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_ROOT)/flow/dbf_dish/scan_swap.tcl

# Scan
# Four chains on clk_dsp, three on clk_pkt and one on hclk, the partitions' chains dealt
# out to the chains of their clock
export SCAN_CHAIN_CLOCKS = clk_dsp clk_dsp clk_dsp clk_dsp clk_pkt clk_pkt clk_pkt hclk
export PARTITION_SCAN_CHAIN_CLOCKS := $(shell sed -n 's/^export SCAN_CHAIN_CLOCKS *= *//p' $(PROJECT_ROOT)/flow/dbf_dish/config.mk)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl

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

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_placed.tcl
export SKIP_REPORT_METRICS = 1
