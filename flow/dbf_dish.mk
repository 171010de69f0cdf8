# Dish partition: synthesis to placement, driven from the root Makefile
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

.PHONY: synth-dish floorplan-dish place-dish timing-dish picture-dish check-dish-floorplan dish-through-place views-dish

synth-dish: $(DISH_BUILD)/synth/synth.v

# The flow takes the netlist as its own synthesis result
$(DISH_BUILD)/results/1_synth.odb: $(DISH_BUILD)/synth/synth.v constraints/dbf_dish.func.sdc
	mkdir -p $(DISH_BUILD)/results
	cp $(DISH_BUILD)/synth/synth.v $(DISH_BUILD)/results/1_2_yosys.v
	cp constraints/dbf_dish.func.sdc $(DISH_BUILD)/results/1_2_yosys.sdc
	$(DISH_FLOW) do-1_synth

$(DISH_BUILD)/results/2_floorplan.odb: $(DISH_BUILD)/results/1_synth.odb $(wildcard flow/dbf_dish/*)
	$(DISH_FLOW) do-floorplan

$(DISH_BUILD)/results/3_place.odb: $(DISH_BUILD)/results/2_floorplan.odb
	$(DISH_FLOW) do-place

floorplan-dish: $(DISH_BUILD)/results/2_floorplan.odb

place-dish: $(DISH_BUILD)/results/3_place.odb

# Placed timing at the slow corner, the placed DEF and the layout picture
timing-dish: $(DISH_BUILD)/placed/timing.rpt

$(DISH_BUILD)/placed/timing.rpt: $(DISH_BUILD)/results/3_place.odb flow/dbf_dish/report_placed.tcl
	mkdir -p $(DISH_BUILD)/placed
	$(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  PLACED_DIR=$(CURDIR)/$(DISH_BUILD)/placed

picture-dish: $(DISH_BUILD)/placed/dbf_dish.png

# The picture comes from OpenROAD itself, which reads the placed DEF
$(DISH_BUILD)/placed/dbf_dish.png: $(DISH_BUILD)/placed/timing.rpt flow/dbf_dish/picture.tcl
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

# Abstract and timing views of the placed partition, so the top can be placed before the
# partition is routed: make place-top PARTITION_VIEWS=build/dbf_dish/views. Each corner's
# Liberty comes from a session of its own, since with several corners loaded every view
# gets the slow clock-to-output.
DISH_VIEWS = $(DISH_BUILD)/views
DISH_VIEW_CORNERS = slow typ fast

views-dish: $(DISH_VIEWS)/dbf_dish.lef $(foreach corner,$(DISH_VIEW_CORNERS),$(DISH_VIEWS)/dbf_dish_$(corner).lib)

$(DISH_VIEWS)/dbf_dish.sdc: constraints/dbf_dish.func.sdc
	mkdir -p $(DISH_VIEWS)
	sed '/set_driving_cell/d' $< > $@

$(DISH_VIEWS)/dbf_dish_%.lib: $(DISH_BUILD)/results/3_place.odb $(DISH_VIEWS)/dbf_dish.sdc flow/dbf_dish/timing_view.tcl
	$(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/timing_view.tcl RUN_LOG_NAME_STEM=view_$* \
	  VIEW_CORNER=$* VIEWS_DIR=$(CURDIR)/$(DISH_VIEWS)
	test -s $@

$(DISH_VIEWS)/dbf_dish.lef: $(DISH_BUILD)/results/3_place.odb flow/dbf_dish/abstract.tcl
	mkdir -p $(DISH_VIEWS)
	$(DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  VIEWS_DIR=$(CURDIR)/$(DISH_VIEWS)
	test -s $@
