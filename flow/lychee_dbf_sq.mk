# Square derivative top: netlist to GDS on the square outline, driven from the root Makefile.
# TOP_SQ_VIEWS names the partition views, which the flow reads as PARTITION_VIEWS.
TOP_SQ_BUILD = build/lychee_dbf_sq
TOP_SQ_CONFIG = $(CURDIR)/flow/lychee_dbf_sq/config.mk
TOP_SQ_VIEWS ?= build/dbf_dish_sq/views
TOP_SQ_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_SQ_CONFIG) \
  PARTITION_VIEWS=$(CURDIR)/$(TOP_SQ_VIEWS) \
  WORK_HOME=$(CURDIR)/$(TOP_SQ_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/results \
  LOG_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/objects \
  $(LAYOUT_TOOL_VARIABLES)
TOP_SQ_RELEASED = flow/lychee_dbf

.PHONY: floorplan-top-sq place-top-sq timing-top-sq picture-top-sq route-check-top-sq top-sq-through-place \
  cts-top-sq grt-top-sq route-top-sq final-top-sq gds-top-sq top-sq-through-gds

# The partition views are read from the floorplan on. Only the placement, through the
# partition's chain lengths, and the tree and later stages depend on their content, so that
# the top placed on the early views is taken on to the final ones from the tree
TOP_SQ_VIEW_FILES = $(addprefix $(TOP_SQ_VIEWS)/,dbf_dish_sq.lef dbf_dish_sq_slow.lib dbf_dish_sq_typ.lib \
  dbf_dish_sq_fast.lib dbf_dish_sq.scan)

# The flow takes the netlist as its own synthesis result
$(TOP_SQ_BUILD)/results/1_synth.odb: build/lychee_dbf_sq/synth/synth.v $(call sums,constraints/lychee_dbf.func.sdc) \
  | $(TOP_SQ_VIEW_FILES)
	mkdir -p $(TOP_SQ_BUILD)/results
	cp build/lychee_dbf_sq/synth/synth.v $(TOP_SQ_BUILD)/results/1_2_yosys.v
	cp constraints/lychee_dbf.func.sdc $(TOP_SQ_BUILD)/results/1_2_yosys.sdc
	$(TOP_SQ_FLOW) do-1_synth

# Released scripts that the derivative sources, and its own
TOP_SQ_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_SQ_RELEASED)/,config.mk outline.py pin_order.txt revision_ties.tcl floorplan.tcl \
  tracks.tcl macros.tcl rows.tcl clock_gates.tcl regions.tcl pdn.tcl) flow/dbf_dish/scan_swap.tcl \
  $(addprefix flow/lychee_dbf_sq/,config.mk released.tcl floorplan.tcl macros.tcl rows.tcl guides.tcl pdn.tcl)
TOP_SQ_PLACE_SCRIPTS = $(addprefix $(TOP_SQ_RELEASED)/,scan_stitch.tcl port_buffers.tcl repair_placed.tcl revision_spares.tcl) flow/spare_cells.tcl \
  $(addprefix flow/lychee_dbf_sq/,global_place_done.tcl channel_spares.tcl)

$(TOP_SQ_BUILD)/results/2_floorplan.odb: $(TOP_SQ_BUILD)/results/1_synth.odb $(call sums,$(TOP_SQ_FLOORPLAN_SCRIPTS))
	$(TOP_SQ_FLOW) do-floorplan

# The scan stitch balances the chains with the partition's chain lengths
$(TOP_SQ_BUILD)/results/3_place.odb: $(TOP_SQ_BUILD)/results/2_floorplan.odb $(call sums,$(TOP_SQ_PLACE_SCRIPTS)) \
  $(call sums,$(TOP_SQ_VIEWS)/dbf_dish_sq.scan)
	$(TOP_SQ_FLOW) do-place

floorplan-top-sq: $(TOP_SQ_BUILD)/results/2_floorplan.odb

place-top-sq: $(TOP_SQ_BUILD)/results/3_place.odb

# Placed timing at the slow corner, the worst paths and the placed DEF
timing-top-sq: $(TOP_SQ_BUILD)/placed/timing.rpt

$(TOP_SQ_BUILD)/placed/timing.rpt: $(TOP_SQ_BUILD)/results/3_place.odb $(call sums,$(TOP_SQ_RELEASED)/report_placed.tcl)
	mkdir -p $(TOP_SQ_BUILD)/placed
	$(TOP_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/$(TOP_SQ_RELEASED)/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  PLACED_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/placed
	mv $(TOP_SQ_BUILD)/placed/lychee_dbf.def $(TOP_SQ_BUILD)/placed/lychee_dbf_sq.def
	cat $@

picture-top-sq: $(TOP_SQ_BUILD)/placed/lychee_dbf_sq.png

$(TOP_SQ_BUILD)/placed/lychee_dbf_sq.png: $(TOP_SQ_BUILD)/placed/timing.rpt $(call sums,$(TOP_SQ_RELEASED)/picture.tcl)
	PICTURE_DEF=$(TOP_SQ_BUILD)/placed/lychee_dbf_sq.def PICTURE_PNG=$@ PARTITION_LEF=$(TOP_SQ_VIEWS)/dbf_dish_sq.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_SQ_RELEASED)/picture.tcl

# Global route of the placed top, judged by its congestion report and picture
route-check-top-sq: $(TOP_SQ_BUILD)/placed/congestion.png

$(TOP_SQ_BUILD)/placed/congestion.rpt: $(TOP_SQ_BUILD)/placed/timing.rpt \
  $(call sums,$(addprefix $(TOP_SQ_RELEASED)/,route_check.tcl route_layers.tcl clock_layers.tcl))
	$(TOP_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/$(TOP_SQ_RELEASED)/route_check.tcl RUN_LOG_NAME_STEM=route_check \
	  PLACED_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/placed
	grep -A8 "Final congestion report" $(TOP_SQ_BUILD)/logs/route_check.log

$(TOP_SQ_BUILD)/placed/congestion.png: $(TOP_SQ_BUILD)/placed/congestion.rpt $(call sums,$(TOP_SQ_RELEASED)/congestion_picture.tcl)
	PICTURE_DEF=$(TOP_SQ_BUILD)/placed/lychee_dbf_sq.def PICTURE_PNG=$@ PARTITION_LEF=$(TOP_SQ_VIEWS)/dbf_dish_sq.lef \
	  CONGESTION_REPORT=$(TOP_SQ_BUILD)/placed/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_SQ_RELEASED)/congestion_picture.tcl

top-sq-through-place: place-top-sq timing-top-sq picture-top-sq route-check-top-sq

# Clock trunk and trees with timing repair, global route with the partitions' antenna
# diodes, detailed route with fill, and the final database with its DEF and GDS. Each
# stage keeps its database, and each rule starts from the stage before it. The tree is
# the first stage that depends on the partition views' content.
TOP_SQ_STAGE_REPORT = $(TOP_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lychee_dbf_sq/report_stage.tcl \
  STAGE_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/stages
TOP_SQ_CLOCK_SCRIPTS = $(addprefix $(TOP_SQ_RELEASED)/,clock_arrivals.tcl clock_trunk.tcl clock_layers.tcl \
  clock_pads.tcl clock_branches.tcl post_cts.tcl config_bounds.tcl) \
  $(addprefix flow/lychee_dbf_sq/,clock_trunk.tcl clock_pkt_root.tcl clock_pkt_arrivals.tcl clock_pkt_branch.tcl post_cts.tcl \
    lms_branch.tcl test_pin_bounds.tcl) constraints/dbf_dish_sq.func.sdc constraints/dbf_dish.func.sdc

cts-top-sq: $(TOP_SQ_BUILD)/stages/4_cts.rpt

$(TOP_SQ_BUILD)/results/4_cts.odb: $(TOP_SQ_BUILD)/results/3_place.odb $(call sums,constraints/lychee_dbf.func.sdc) \
  $(call sums,$(TOP_SQ_CLOCK_SCRIPTS)) $(call sums,$(LAYOUT_TOOL_HOOKS)) $(call sums,$(TOP_SQ_VIEW_FILES)) \
  $(call sums,flow/lychee_dbf_sq/config.mk)
	$(TOP_SQ_FLOW) do-cts

grt-top-sq: $(TOP_SQ_BUILD)/stages/5_1_grt.rpt $(TOP_SQ_BUILD)/stages/congestion.png

$(TOP_SQ_BUILD)/results/5_1_grt.odb: $(TOP_SQ_BUILD)/results/4_cts.odb $(call sums,$(LAYOUT_TOOL_HOOKS)) \
  $(call sums,$(addprefix $(TOP_SQ_RELEASED)/,global_route.tcl partition_antennas.tcl route_layers.tcl clock_layers.tcl clock_trim.tcl)) \
  $(call sums,flow/lychee_dbf_sq/global_route.tcl)
	$(TOP_SQ_FLOW) do-grt

# The congestion map of the global route, drawn by OpenROAD from the stage's DEF
$(TOP_SQ_BUILD)/stages/congestion.png: $(TOP_SQ_BUILD)/results/5_1_grt.odb $(call sums,$(TOP_SQ_RELEASED)/congestion_picture.tcl)
	mkdir -p $(TOP_SQ_BUILD)/stages
	$(TOP_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/$(TOP_SQ_RELEASED)/write_def.tcl RUN_LOG_NAME_STEM=grt_def \
	  STAGE=5_1_grt STAGE_DIR=$(CURDIR)/$(TOP_SQ_BUILD)/stages
	PICTURE_DEF=$(TOP_SQ_BUILD)/stages/5_1_grt.def PICTURE_PNG=$@ PARTITION_LEF=$(TOP_SQ_VIEWS)/dbf_dish_sq.lef \
	  CONGESTION_REPORT=$(TOP_SQ_BUILD)/reports/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_SQ_RELEASED)/congestion_picture.tcl

route-top-sq: $(TOP_SQ_BUILD)/stages/5_route.rpt

$(TOP_SQ_BUILD)/results/5_route.odb: $(TOP_SQ_BUILD)/results/5_1_grt.odb $(call sums,$(LAYOUT_TOOL_HOOKS)) \
  $(call sums,$(addprefix $(TOP_SQ_RELEASED)/,post_route.tcl clock_routed_trim.tcl clock_layers.tcl partition_antennas.tcl antenna_signoff.tcl antenna_check.tcl config_bounds.tcl)) \
  $(call sums,$(addprefix flow/lychee_dbf_sq/,post_route.tcl clock_pkt_routed.tcl clock_pkt_arrivals.tcl released.tcl test_pin_bounds.tcl \
    lms_branch_routed.tcl spare_leaves.tcl))
	$(TOP_SQ_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top-sq: $(TOP_SQ_BUILD)/stages/6_final.rpt

$(TOP_SQ_BUILD)/results/6_final.odb $(TOP_SQ_BUILD)/results/6_final.def &: $(TOP_SQ_BUILD)/results/5_route.odb
	$(TOP_SQ_FLOW) do-finish

# The merge takes the partition's routed GDS, whose cell is dbf_dish_sq
gds-top-sq: $(TOP_SQ_BUILD)/results/6_final.gds

$(TOP_SQ_BUILD)/results/6_final.gds: $(TOP_SQ_BUILD)/results/6_final.def build/dbf_dish_sq/results/6_final.gds
	$(TOP_SQ_FLOW) do-gds

# Timing, the trunk report and utilization of one stage's database, at both corners
$(TOP_SQ_BUILD)/stages/%.rpt: $(TOP_SQ_BUILD)/results/%.odb \
  $(call sums,$(TOP_SQ_RELEASED)/report_stage.tcl $(TOP_SQ_RELEASED)/clock_arrivals.tcl) \
  $(call sums,$(addprefix flow/lychee_dbf_sq/,report_stage.tcl clock_pkt_arrivals.tcl))
	mkdir -p $(TOP_SQ_BUILD)/stages
	$(TOP_SQ_STAGE_REPORT) RUN_LOG_NAME_STEM=report_$* STAGE=$*

# The routed trunk over the outline
$(TOP_SQ_BUILD)/stages/trunk.png: $(TOP_SQ_BUILD)/results/6_final.def $(call sums,$(TOP_SQ_RELEASED)/trunk_picture.tcl)
	PICTURE_DEF=$(TOP_SQ_BUILD)/results/6_final.def PICTURE_PNG=$@ PARTITION_LEF=$(TOP_SQ_VIEWS)/dbf_dish_sq.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_SQ_RELEASED)/trunk_picture.tcl

top-sq-through-gds: final-top-sq gds-top-sq $(TOP_SQ_BUILD)/stages/congestion.png $(TOP_SQ_BUILD)/stages/trunk.png
