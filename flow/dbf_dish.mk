# Dish partition: synthesis to GDS and views, driven from the root Makefile
DISH_BUILD = build/dbf_dish
DISH_CONFIG = $(CURDIR)/flow/dbf_dish/config.mk
DISH_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DISH_CONFIG) \
  WORK_HOME=$(CURDIR)/$(DISH_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(DISH_BUILD)/results \
  LOG_DIR=$(CURDIR)/$(DISH_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(DISH_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(DISH_BUILD)/objects \
  $(LAYOUT_TOOL_VARIABLES)

.PHONY: synth-dish floorplan-dish place-dish timing-dish picture-dish check-dish-floorplan dish-through-place views-dish \
  cts-dish grt-dish route-dish final-dish gds-dish dish-through-gds check-dish-routed

synth-dish: $(DISH_BUILD)/synth/synth.v

# The flow takes the netlist as its own synthesis result
$(DISH_BUILD)/results/1_synth.odb: $(DISH_BUILD)/synth/synth.v $(call sums,constraints/dbf_dish.func.sdc)
	mkdir -p $(DISH_BUILD)/results
	cp $(DISH_BUILD)/synth/synth.v $(DISH_BUILD)/results/1_2_yosys.v
	cp constraints/dbf_dish.func.sdc $(DISH_BUILD)/results/1_2_yosys.sdc
	$(DISH_FLOW) do-1_synth

DISH_FLOORPLAN_SCRIPTS = $(addprefix flow/dbf_dish/,config.mk floorplan.tcl scan_swap.tcl pins.tcl tracks.tcl \
  macros.tcl rows.tcl pdn.tcl grid_check.tcl post_pdn.tcl port_places.tcl)

$(DISH_BUILD)/results/2_floorplan.odb: $(DISH_BUILD)/results/1_synth.odb $(call sums,$(DISH_FLOORPLAN_SCRIPTS)) \
  $(call sums,$(R12_DIR)/dbf_dish.def)
	$(DISH_FLOW) do-floorplan

$(DISH_BUILD)/results/3_place.odb: $(DISH_BUILD)/results/2_floorplan.odb \
  $(call sums,flow/spare_cells.tcl flow/dbf_dish/global_place_done.tcl flow/dbf_dish/scan_stitch.tcl flow/dbf_dish/port_buffers.tcl)
	$(DISH_FLOW) do-place

floorplan-dish: $(DISH_BUILD)/results/2_floorplan.odb

place-dish: $(DISH_BUILD)/results/3_place.odb

# Placed timing at the slow corner, the placed DEF and the layout picture
timing-dish: $(DISH_BUILD)/placed/timing.rpt

$(DISH_BUILD)/placed/timing.rpt: $(DISH_BUILD)/results/3_place.odb $(call sums,flow/dbf_dish/report_placed.tcl)
	mkdir -p $(DISH_BUILD)/placed
	$(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  PLACED_DIR=$(CURDIR)/$(DISH_BUILD)/placed

picture-dish: $(DISH_BUILD)/placed/dbf_dish.png

# The picture comes from OpenROAD itself, which reads the placed DEF
$(DISH_BUILD)/placed/dbf_dish.png: $(DISH_BUILD)/placed/timing.rpt $(call sums,flow/dbf_dish/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(DISH_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PLACED_DIR=$(CURDIR)/$(DISH_BUILD)/placed

# Floorplan and scan targets held on the placed layout
check-dish-floorplan: $(DISH_BUILD)/placed/timing.rpt flow/check_floorplan.py
	python3 flow/check_floorplan.py --def $(DISH_BUILD)/placed/dbf_dish.def --config flow/dbf_dish/config.mk \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

dish-through-place: place-dish timing-dish picture-dish check-dish-floorplan

# Clock tree with timing repair, global route, detailed route with fill, and the final
# database with its extraction, DEF and GDS. Each stage keeps its database, and each
# rule starts from the stage before it.
DISH_STAGE_REPORT = $(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/report_stage.tcl \
  STAGE_DIR=$(CURDIR)/$(DISH_BUILD)/stages

cts-dish: $(DISH_BUILD)/stages/4_cts.rpt

$(DISH_BUILD)/results/4_cts.odb: $(DISH_BUILD)/results/3_place.odb $(call sums,constraints/dbf_dish.func.sdc) \
  $(call sums,$(addprefix flow/dbf_dish/,clock_layers.tcl clock_sinks.tcl clock_root.tcl post_cts.tcl))
	$(DISH_FLOW) do-cts

grt-dish: $(DISH_BUILD)/stages/5_1_grt.rpt

$(DISH_BUILD)/results/5_1_grt.odb: $(DISH_BUILD)/results/4_cts.odb $(call sums,flow/dbf_dish/global_route.tcl)
	$(DISH_FLOW) do-grt

# The congestion map of the global route, from OpenROAD itself
$(DISH_BUILD)/stages/congestion.png: $(DISH_BUILD)/results/5_1_grt.odb $(call sums,flow/dbf_dish/congestion.tcl)
	mkdir -p $(DISH_BUILD)/stages
	$(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/write_def.tcl RUN_LOG_NAME_STEM=grt_def \
	  STAGE=5_1_grt STAGE_DIR=$(CURDIR)/$(DISH_BUILD)/stages
	QT_QPA_PLATFORM=offscreen $(DISH_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  STAGE_DIR=$(CURDIR)/$(DISH_BUILD)/stages

route-dish: $(DISH_BUILD)/stages/5_route.rpt

$(DISH_BUILD)/results/5_route.odb: $(DISH_BUILD)/results/5_1_grt.odb $(call sums,flow/dbf_dish/post_route.tcl) $(call sums,$(LAYOUT_TOOL_HOOKS))
	$(DISH_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-dish: $(DISH_BUILD)/stages/6_final.rpt

$(DISH_BUILD)/results/6_final.odb $(DISH_BUILD)/results/6_final.def &: $(DISH_BUILD)/results/5_route.odb
	$(DISH_FLOW) do-finish

gds-dish: $(DISH_BUILD)/results/6_final.gds

$(DISH_BUILD)/results/6_final.gds: $(DISH_BUILD)/results/6_final.def
	$(DISH_FLOW) do-gds

# Timing, clock tree and utilization of one stage's database, at both corners
$(DISH_BUILD)/stages/%.rpt: $(DISH_BUILD)/results/%.odb $(call sums,flow/dbf_dish/report_stage.tcl) $(call sums,flow/dbf_dish/clock_sinks.tcl)
	mkdir -p $(DISH_BUILD)/stages
	$(DISH_STAGE_REPORT) RUN_LOG_NAME_STEM=report_$* STAGE=$*

dish-through-gds: final-dish gds-dish check-dish-routed

check-dish-routed: $(DISH_BUILD)/results/6_final.def flow/check_floorplan.py
	python3 flow/check_floorplan.py --stage routed --def $(DISH_BUILD)/results/6_final.def --config flow/dbf_dish/config.mk \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Abstract and timing views of the routed partition for the top. Each corner's Liberty
# comes from a session of its own, since with several corners loaded every view gets
# the slow clock-to-output.
DISH_VIEWS = $(DISH_BUILD)/views
DISH_VIEW_CORNERS = slow typ fast

views-dish: $(DISH_VIEWS)/dbf_dish.lef $(foreach corner,$(DISH_VIEW_CORNERS),$(DISH_VIEWS)/dbf_dish_$(corner).lib) $(DISH_VIEWS)/dbf_dish.scan

# Scan chain lengths, which the top's stitch needs to balance its chains. They are traced on
# the placed DEF: the chains are stitched at global placement and keep their flops, and the
# tracer passes buffers but not the inverter pairs that repair after the tree puts on some
# chains.
$(DISH_VIEWS)/dbf_dish.scan: $(DISH_BUILD)/placed/timing.rpt flow/scan_chains.py
	mkdir -p $(DISH_VIEWS)
	python3 flow/scan_chains.py $(DISH_BUILD)/placed/dbf_dish.def --chains $(words $(shell sed -n 's/^export SCAN_CHAIN_CLOCKS *= *//p' flow/dbf_dish/config.mk)) > $@.new
	mv $@.new $@

$(DISH_VIEWS)/dbf_dish.sdc: $(call sums,constraints/dbf_dish.func.sdc)
	mkdir -p $(DISH_VIEWS)
	sed '/set_driving_cell/d' constraints/dbf_dish.func.sdc > $@

$(DISH_VIEWS)/dbf_dish_%.lib: $(DISH_BUILD)/results/6_final.odb $(DISH_VIEWS)/dbf_dish.sdc $(call sums,flow/dbf_dish/timing_view.tcl)
	$(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/timing_view.tcl RUN_LOG_NAME_STEM=view_$* \
	  VIEW_CORNER=$* VIEWS_DIR=$(CURDIR)/$(DISH_VIEWS)
	test -s $@

$(DISH_VIEWS)/dbf_dish.lef: $(DISH_BUILD)/results/6_final.odb $(call sums,flow/dbf_dish/abstract.tcl)
	mkdir -p $(DISH_VIEWS)
	$(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  VIEWS_DIR=$(CURDIR)/$(DISH_VIEWS)
	test -s $@
