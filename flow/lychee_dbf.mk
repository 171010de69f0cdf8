# Top: synthesis to GDS, driven from the root Makefile, on the views of the partition as
# now built. A second build folder and another set of views (release 1.4's, for the
# configuration budgets) can be given on the command line.
TOP_BUILD ?= build/lychee_dbf
TOP_CONFIG = $(CURDIR)/flow/lychee_dbf/config.mk
PARTITION_VIEWS ?= $(DISH_VIEWS)
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  TOP_BUILD=$(CURDIR)/$(TOP_BUILD) \
  PARTITION_VIEWS=$(CURDIR)/$(PARTITION_VIEWS) \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(TOP_BUILD)/results \
  LOG_DIR=$(CURDIR)/$(TOP_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/objects \
  $(LAYOUT_TOOL_VARIABLES)

.PHONY: synth-top floorplan-top place-top timing-top picture-top route-check-top top-through-place \
  cts-top grt-top route-top final-top gds-top top-through-gds

synth-top: build/lychee_dbf/synth/synth.v

flow/lychee_dbf/pin_order.txt: $(call sums,flow/lychee_dbf/pin_order.py)
	python3 flow/lychee_dbf/pin_order.py

# The flow takes the netlist as its own synthesis result
# The flow's configuration finds the partition views when it is read, so they must exist
# before its first stage
TOP_PARTITION_VIEWS = $(addprefix $(PARTITION_VIEWS)/,dbf_dish.lef dbf_dish_slow.lib dbf_dish_typ.lib dbf_dish_fast.lib dbf_dish.scan)

$(TOP_BUILD)/results/1_synth.odb: build/lychee_dbf/synth/synth.v $(call sums,constraints/lychee_dbf.func.sdc) $(TOP_PARTITION_VIEWS)
	mkdir -p $(TOP_BUILD)/results
	cp build/lychee_dbf/synth/synth.v $(TOP_BUILD)/results/1_2_yosys.v
	cp constraints/lychee_dbf.func.sdc $(TOP_BUILD)/results/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/lychee_dbf/,revision_ties.tcl floorplan.tcl tracks.tcl macros.tcl rows.tcl guides.tcl \
  clock_gates.tcl regions.tcl pdn.tcl)
TOP_PLACE_SCRIPTS = $(addprefix flow/lychee_dbf/,global_place_done.tcl scan_stitch.tcl port_buffers.tcl repair_placed.tcl revision_spares.tcl) \
  flow/spare_cells.tcl

$(TOP_BUILD)/results/2_floorplan.odb: $(TOP_BUILD)/results/1_synth.odb $(call sums,flow/lychee_dbf/pin_order.txt) \
  $(call sums,$(TOP_FLOORPLAN_SCRIPTS)) $(call sums,flow/lychee_dbf/outline.py) $(call sums,flow/lychee_dbf/config.mk)
	$(TOP_FLOW) do-floorplan

$(TOP_BUILD)/results/3_place.odb: $(TOP_BUILD)/results/2_floorplan.odb $(call sums,$(TOP_PLACE_SCRIPTS))
	$(TOP_FLOW) do-place

floorplan-top: $(TOP_BUILD)/results/2_floorplan.odb

place-top: $(TOP_BUILD)/results/3_place.odb

# Placed timing at the slow corner, the worst paths and the placed DEF
timing-top: $(TOP_BUILD)/placed/timing.rpt

$(TOP_BUILD)/placed/timing.rpt: $(TOP_BUILD)/results/3_place.odb $(call sums,flow/lychee_dbf/report_placed.tcl)
	mkdir -p $(TOP_BUILD)/placed
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lychee_dbf/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  PLACED_DIR=$(CURDIR)/$(TOP_BUILD)/placed

picture-top: $(TOP_BUILD)/placed/lychee_dbf.png

$(TOP_BUILD)/placed/lychee_dbf.png: $(TOP_BUILD)/placed/timing.rpt $(call sums,flow/lychee_dbf/picture.tcl)
	PICTURE_DEF=$(TOP_BUILD)/placed/lychee_dbf.def PICTURE_PNG=$@ PARTITION_LEF=$(PARTITION_VIEWS)/dbf_dish.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lychee_dbf/picture.tcl

# Global route of the placed top, judged by its congestion report and picture
route-check-top: $(TOP_BUILD)/placed/congestion.png

$(TOP_BUILD)/placed/congestion.rpt: $(TOP_BUILD)/placed/timing.rpt $(call sums,flow/lychee_dbf/route_check.tcl) $(call sums,flow/lychee_dbf/route_layers.tcl)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lychee_dbf/route_check.tcl RUN_LOG_NAME_STEM=route_check \
	  PLACED_DIR=$(CURDIR)/$(TOP_BUILD)/placed
	grep -A8 "Final congestion report" $(TOP_BUILD)/logs/route_check.log

$(TOP_BUILD)/placed/congestion.png: $(TOP_BUILD)/placed/congestion.rpt $(call sums,flow/lychee_dbf/congestion_picture.tcl)
	PICTURE_DEF=$(TOP_BUILD)/placed/lychee_dbf.def PICTURE_PNG=$@ PARTITION_LEF=$(PARTITION_VIEWS)/dbf_dish.lef \
	  CONGESTION_REPORT=$(TOP_BUILD)/placed/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lychee_dbf/congestion_picture.tcl

top-through-place: place-top timing-top picture-top route-check-top

# Clock trunk and trees with timing repair, global route with the partitions' antenna
# diodes, detailed route with fill, and the final database with its DEF and GDS. Each
# stage keeps its database, and each rule starts from the stage before it.
TOP_STAGE_REPORT = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lychee_dbf/report_stage.tcl \
  STAGE_DIR=$(CURDIR)/$(TOP_BUILD)/stages
TOP_CLOCK_SCRIPTS = $(addprefix flow/lychee_dbf/,clock_arrivals.tcl clock_trunk.tcl clock_layers.tcl \
  clock_pads.tcl clock_branches.tcl post_cts.tcl config_bounds.tcl)

cts-top: $(TOP_BUILD)/stages/4_cts.rpt

$(TOP_BUILD)/results/4_cts.odb: $(TOP_BUILD)/results/3_place.odb $(call sums,constraints/lychee_dbf.func.sdc constraints/dbf_dish.func.sdc) $(call sums,$(TOP_CLOCK_SCRIPTS)) $(call sums,$(LAYOUT_TOOL_HOOKS))
	$(TOP_FLOW) do-cts

grt-top: $(TOP_BUILD)/stages/5_1_grt.rpt $(TOP_BUILD)/stages/congestion.png

$(TOP_BUILD)/results/5_1_grt.odb: $(TOP_BUILD)/results/4_cts.odb $(call sums,$(LAYOUT_TOOL_HOOKS)) \
  $(call sums,$(addprefix flow/lychee_dbf/,global_route.tcl partition_antennas.tcl route_layers.tcl clock_layers.tcl clock_trim.tcl))
	$(TOP_FLOW) do-grt

# The congestion map of the global route, drawn by OpenROAD from the stage's DEF
$(TOP_BUILD)/stages/congestion.png: $(TOP_BUILD)/results/5_1_grt.odb $(call sums,flow/lychee_dbf/congestion_picture.tcl)
	mkdir -p $(TOP_BUILD)/stages
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lychee_dbf/write_def.tcl RUN_LOG_NAME_STEM=grt_def \
	  STAGE=5_1_grt STAGE_DIR=$(CURDIR)/$(TOP_BUILD)/stages
	PICTURE_DEF=$(TOP_BUILD)/stages/5_1_grt.def PICTURE_PNG=$@ PARTITION_LEF=$(PARTITION_VIEWS)/dbf_dish.lef \
	  CONGESTION_REPORT=$(TOP_BUILD)/reports/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lychee_dbf/congestion_picture.tcl

route-top: $(TOP_BUILD)/stages/5_route.rpt

$(TOP_BUILD)/results/5_route.odb: $(TOP_BUILD)/results/5_1_grt.odb $(call sums,$(LAYOUT_TOOL_HOOKS)) $(call sums,flow/lychee_dbf/post_route.tcl flow/lychee_dbf/config_bounds.tcl flow/lychee_dbf/slow_edges.tcl) $(call sums,flow/lychee_dbf/clock_routed_trim.tcl flow/lychee_dbf/clock_layers.tcl) \
  $(call sums,$(addprefix flow/lychee_dbf/,partition_antennas.tcl antenna_signoff.tcl antenna_check.tcl))
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top: $(TOP_BUILD)/stages/6_final.rpt

$(TOP_BUILD)/results/6_final.odb $(TOP_BUILD)/results/6_final.def &: $(TOP_BUILD)/results/5_route.odb
	$(TOP_FLOW) do-finish

gds-top: $(TOP_BUILD)/results/6_final.gds

$(TOP_BUILD)/results/6_final.gds: $(TOP_BUILD)/results/6_final.def $(DISH_BUILD)/results/6_final.gds | check-dish-abstract
	$(TOP_FLOW) do-gds

# Timing, the trunk report and utilization of one stage's database, at both corners
$(TOP_BUILD)/stages/%.rpt: $(TOP_BUILD)/results/%.odb $(call sums,flow/lychee_dbf/report_stage.tcl) $(call sums,flow/lychee_dbf/clock_arrivals.tcl)
	mkdir -p $(TOP_BUILD)/stages
	$(TOP_STAGE_REPORT) RUN_LOG_NAME_STEM=report_$* STAGE=$*

# The routed trunk over the outline
$(TOP_BUILD)/stages/trunk.png: $(TOP_BUILD)/results/6_final.def $(call sums,flow/lychee_dbf/trunk_picture.tcl)
	PICTURE_DEF=$(TOP_BUILD)/results/6_final.def PICTURE_PNG=$@ PARTITION_LEF=$(PARTITION_VIEWS)/dbf_dish.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lychee_dbf/trunk_picture.tcl

# The partition's abstract keeps release 1.4's outline, pins and obstructions, which the
# top's floorplan and pin order follow. The pins' antenna values come from the partition's
# own routing, which a new layout changes, so they are counted and left to the antenna
# checks of the top's merged layout.
.PHONY: check-dish-abstract
check-dish-abstract: $(DISH_VIEWS)/dbf_dish.lef $(R14_DIR)/dbf_dish.lef
	cmp <(grep -v ANTENNA $(DISH_VIEWS)/dbf_dish.lef) <(grep -v ANTENNA $(R14_DIR)/dbf_dish.lef)
	@echo "outline, pins and obstructions equal to release 1.4's; antenna lines differing:" \
	  $$(diff <(grep ANTENNA $(DISH_VIEWS)/dbf_dish.lef) <(grep ANTENNA $(R14_DIR)/dbf_dish.lef) | grep -c '^<') \
	  "of" $$(grep -c ANTENNA $(R14_DIR)/dbf_dish.lef)

top-through-gds: final-top gds-top $(TOP_BUILD)/stages/congestion.png $(TOP_BUILD)/stages/trunk.png
