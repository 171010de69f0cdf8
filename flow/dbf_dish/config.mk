# Dish partition layout settings, by stage of the flow
export DISH_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(DISH_FLOW_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = dbf_dish
export DESIGN_NICKNAME = dbf_dish
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/dbf_dish/synth/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbf_dish.func.sdc
export FLOW_FREE_TEST_PINS = 1

# Macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# Floorplan
# Utilization is standard-cell area over the core less the macros, 52% on the
# routed layout. TAPS = 2 synthesizes to 576,200 um2 of cells. Scan flops add
# 80,600 (5,553 flops at 14.5 um2 each), placement repair about 6% and the clock
# tree with its repairs about 30,000 more, so about 728,000 um2 at 52% plus
# 285,700 um2 of macros give a core of 1.686 mm2. At the planned shape of about
# 2.25 to 1 that is 4057 sites of 0.48 um by 229 rows of 3.78 um.
export DIE_AREA = 0 0 1956.96 873.18
export CORE_AREA = 4.80 3.78 1952.16 869.40
export MAKE_TRACKS = $(DISH_FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export UTILIZATION_TARGET = 52
export POST_FLOORPLAN_TCL = $(DISH_FLOW_DIR)/floorplan.tcl
# Release 1.2's routed partition, whose port registers' places the new layout keeps
export DISH_PORT_PLACES_DEF = $(PROJECT_ROOT)/build/release_1.2/dbf_dish.def

# Scan
# Chains 0 and 1 shift on clk_dsp, 2 and 3 on clk_pkt, as the constraints assume;
# the two domains hold about as many flops each
export SCAN_CHAIN_CLOCKS = clk_dsp clk_dsp clk_pkt clk_pkt
export POST_GLOBAL_PLACE_TCL = $(DISH_FLOW_DIR)/global_place_done.tcl
export SCAN_PORT_BUFFER = sg13g2_buf_4

# Spare cells
# Every standard cell has a cluster within SPARE_REACH um (Manhattan). The lattice is laid
# out for SPARE_LATTICE_REACH, which leaves room for the moves to free rows and legalization.
export SPARE_REACH = 200
export SPARE_LATTICE_REACH = 185

# Pins on the spine-side edge
# Every pin is fixed by the floorplan hook, on every second Metal3 track (0.84 um) from
# 5 um below the north-east corner, with 8 tracks between groups and around each clock.
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export DISH_PIN_LAYER = Metal3
export DISH_PIN_TRACK = 0.42
export DISH_PIN_PITCH = 2
export DISH_PIN_GROUP_GAP = 8
export DISH_PIN_CORNER_CLEARANCE = 5.0
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude left:*

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(DISH_FLOW_DIR)/macros.tcl
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 16
export MACRO_PLACE_HALO = $(MACRO_HALO_X) $(MACRO_HALO_Y)
export TAPCELL_TCL = $(DISH_FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(DISH_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(DISH_FLOW_DIR)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62

# No padding in detailed placement. With a site of padding the legalizer left one site
# between u_reader.delay[25] and [27] and then refused its own result in the placement
# check; without it the partition routes clean at 51.4% placed.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# Leaf clusters of 8 at most, the library's fanout limit, which binds clock nets too.
# The skew bound keeps the tree builder from spending skew on timing, within the
# partition's 0.35 ns with room for routing. Trunks run on Metal4 and Metal5.
# Leaf edges of 0.15 ns in place of the libraries' 0.084 ns let the tree use small leaf
# buffers, which cut the tree's own power by about a third at the same leaf count and
# skew (Runs, Power recovery).
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export CTS_LEAF_SLEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_LEAF_SLEW) -repair_clock_nets
export DISH_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export DISH_CLOCK_LAYERS = Metal4-Metal5
export PRE_CTS_TCL = $(DISH_FLOW_DIR)/clock_layers.tcl

# The partition's share of the clk_dsp insertion budget at the slow corner
# (Specification, section Clock trunk and budgets), reached by a buffer chain at the
# root, some of them resized to land closest to the aim. The clk_dsp aim holds the
# partition's mean insertion to release 1.4's (2.414 ns on the final database), which
# the configuration budgets count from: the port registers sit at the tree's mean when
# the tree is built, and routing adds 0.005 to 0.02 ns. The clk_pkt aim is release 1.2's
# mean at its port registers (run W4) less the 0.03 ns that repair and legalization add.
export DISH_DSP_TREE_WINDOW = 2.2 2.55
export DISH_DSP_PORT_AIM = 2.405
export DISH_PKT_PORT_AIM = 1.125
export DISH_ROOT_CELL = sg13g2_buf_4
export DISH_ROOT_TRIM_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16
export DISH_ROOT_MAX_CELLS = 40
# The receive FIFO's branch of clk_pkt (Specification, section Bank gates): the cell on the
# clock pin and the skew bound of the subtree that the tree builder gives it
export DISH_BRANCH_CELL = sg13g2_buf_16
export DISH_BRANCH_SKEW = 0.05

# Timing repair after the tree, with the port budgets taken from the built tree
# (the flow has dropped SDC_FILE by then). Hold into the SRAMs needs 0.1 ns in hand.
export SKIP_CTS_REPAIR_TIMING = 1
export DISH_SDC = $(PROJECT_ROOT)/constraints/dbf_dish.func.sdc
export POST_CTS_TCL = $(DISH_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global route
export DISH_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PRE_GLOBAL_ROUTE_TCL = $(DISH_FLOW_DIR)/global_route.tcl

# Detailed route and fill
export DISH_EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Margins over the routed repair's nominal extraction: sign-off's slow corner adds 12% of
# wire capacitance and 5% of derate, and its fast corner takes 12% off, which left the
# table's data inputs 0.065 ns of hold at the fast corner with 0.05 here, and the
# configuration read path from cfg_addr -0.029 ns of setup with 0.1
export DISH_ROUTED_SETUP_MARGIN = 0.2
export DISH_ROUTED_HOLD_MARGIN = 0.1
export POST_DETAIL_ROUTE_TCL = $(DISH_FLOW_DIR)/post_route.tcl
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
