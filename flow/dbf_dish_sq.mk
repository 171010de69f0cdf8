# Square derivative's partition: placement to GDS and views, driven from the root Makefile
DISH_SQ_BUILD = build/dbf_dish_sq
DISH_SQ_CONFIG = $(CURDIR)/flow/dbf_dish_sq/config.mk
DISH_SQ_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DISH_SQ_CONFIG) \
  WORK_HOME=$(CURDIR)/$(DISH_SQ_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/results \
  LOG_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/objects \
  $(LAYOUT_TOOL_VARIABLES)
DISH_SQ_SDC = constraints/dbf_dish_sq.func.sdc
DISH_SQ_RELEASED_SDC = constraints/dbf_dish.func.sdc

# The derivative's constraints source the released file beside them. The flow's copy and
# the views' constraints are written as one file, with the released text in that line's place.
DISH_SQ_SDC_TEXT = sed -e '/^source .*[ /]$(subst .,\.,$(notdir $(DISH_SQ_RELEASED_SDC)))\]$$/{r $(DISH_SQ_RELEASED_SDC)' -e 'd;}' $(DISH_SQ_SDC)

.PHONY: floorplan-dish-sq place-dish-sq timing-dish-sq picture-dish-sq dish-sq-through-place early-dish-sq \
  cts-dish-sq grt-dish-sq congestion-dish-sq route-dish-sq final-dish-sq gds-dish-sq dish-sq-through-gds \
  views-early-dish-sq views-dish-sq

# The flow takes the derivative's netlist as its own synthesis result
$(DISH_SQ_BUILD)/results/1_synth.odb: $(DISH_SQ_BUILD)/synth/synth.v $(call sums,$(DISH_SQ_SDC) $(DISH_SQ_RELEASED_SDC))
	mkdir -p $(DISH_SQ_BUILD)/results
	cp $(DISH_SQ_BUILD)/synth/synth.v $(DISH_SQ_BUILD)/results/1_2_yosys.v
	$(DISH_SQ_SDC_TEXT) > $(DISH_SQ_BUILD)/results/1_2_yosys.sdc
	! grep -q 'info script' $(DISH_SQ_BUILD)/results/1_2_yosys.sdc
	$(DISH_SQ_FLOW) do-1_synth

DISH_SQ_FLOORPLAN_SCRIPTS = $(addprefix flow/dbf_dish_sq/,config.mk macros.tcl) \
  $(addprefix flow/dbf_dish/,config.mk floorplan.tcl scan_swap.tcl pins.tcl tracks.tcl rows.tcl pdn.tcl grid_check.tcl)

$(DISH_SQ_BUILD)/results/2_floorplan.odb: $(DISH_SQ_BUILD)/results/1_synth.odb $(call sums,$(DISH_SQ_FLOORPLAN_SCRIPTS))
	$(DISH_SQ_FLOW) do-floorplan

$(DISH_SQ_BUILD)/results/3_place.odb: $(DISH_SQ_BUILD)/results/2_floorplan.odb \
  $(call sums,flow/spare_cells.tcl flow/dbf_dish_sq/global_place_done.tcl flow/dbf_dish_sq/channel_spares.tcl \
    flow/dbf_dish/scan_stitch.tcl flow/dbf_dish/port_buffers.tcl)
	$(DISH_SQ_FLOW) do-place

floorplan-dish-sq: $(DISH_SQ_BUILD)/results/2_floorplan.odb

place-dish-sq: $(DISH_SQ_BUILD)/results/3_place.odb

# Placed timing at the slow corner, the placed DEF and netlist under the derivative's name,
# and the layout picture
timing-dish-sq: $(DISH_SQ_BUILD)/placed/timing.rpt

$(DISH_SQ_BUILD)/placed/timing.rpt: $(DISH_SQ_BUILD)/results/3_place.odb $(call sums,flow/dbf_dish/report_placed.tcl)
	mkdir -p $(DISH_SQ_BUILD)/placed
	$(DISH_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  PLACED_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/placed
	mv $(DISH_SQ_BUILD)/placed/dbf_dish.def $(DISH_SQ_BUILD)/placed/dbf_dish_sq.def
	mv $(DISH_SQ_BUILD)/placed/dbf_dish.v $(DISH_SQ_BUILD)/placed/dbf_dish_sq.v

$(DISH_SQ_BUILD)/placed/dbf_dish_sq.def $(DISH_SQ_BUILD)/placed/dbf_dish_sq.v: $(DISH_SQ_BUILD)/placed/timing.rpt ;

picture-dish-sq: $(DISH_SQ_BUILD)/placed/dbf_dish_sq.png

# The picture comes from OpenROAD itself, which reads the placed DEF
$(DISH_SQ_BUILD)/placed/dbf_dish_sq.png: $(DISH_SQ_BUILD)/placed/timing.rpt $(call sums,flow/dbf_dish_sq/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(DISH_SQ_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(CURDIR)/flow/dbf_dish_sq/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(CURDIR)/$(DISH_SQ_BUILD)/placed/dbf_dish_sq.def PICTURE_FILE=$(CURDIR)/$@

dish-sq-through-place: place-dish-sq timing-dish-sq picture-dish-sq

# Constraints and taps before routing, on the placed partition
early-dish-sq: $(DISH_SQ_BUILD)/placed/timing.rpt
	signoff run signoff/dbf_dish_sq.toml --early $(DISH_SQ_BUILD)/placed/dbf_dish_sq.def --out build/signoff/early-dbf_dish_sq

# Clock tree with timing repair, global route, detailed route with fill, and the final
# database with its extraction, DEF and GDS. Each stage keeps its database, and each
# rule starts from the stage before it.
DISH_SQ_STAGE_REPORT = $(DISH_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/report_stage.tcl \
  STAGE_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/stages

cts-dish-sq: $(DISH_SQ_BUILD)/stages/4_cts.rpt

$(DISH_SQ_BUILD)/results/4_cts.odb: $(DISH_SQ_BUILD)/results/3_place.odb $(call sums,$(DISH_SQ_SDC) $(DISH_SQ_RELEASED_SDC)) \
  $(call sums,$(addprefix flow/dbf_dish/,clock_layers.tcl clock_sinks.tcl clock_root.tcl post_cts.tcl)) \
  $(call sums,flow/dbf_dish_sq/post_cts.tcl)
	$(DISH_SQ_FLOW) do-cts

grt-dish-sq: $(DISH_SQ_BUILD)/stages/5_1_grt.rpt

$(DISH_SQ_BUILD)/results/5_1_grt.odb: $(DISH_SQ_BUILD)/results/4_cts.odb $(call sums,flow/dbf_dish/global_route.tcl)
	$(DISH_SQ_FLOW) do-grt

congestion-dish-sq: $(DISH_SQ_BUILD)/stages/congestion.png

# The congestion map of the global route, from OpenROAD itself
$(DISH_SQ_BUILD)/stages/congestion.png: $(DISH_SQ_BUILD)/stages/5_1_grt.def $(call sums,flow/dbf_dish/congestion.tcl)
	QT_QPA_PLATFORM=offscreen $(DISH_SQ_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  STAGE_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/stages

# One stage's database as DEF, for the open tools and the scan chain count
$(DISH_SQ_BUILD)/stages/%.def: $(DISH_SQ_BUILD)/results/%.odb $(call sums,flow/dbf_dish/write_def.tcl)
	mkdir -p $(DISH_SQ_BUILD)/stages
	$(DISH_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/write_def.tcl RUN_LOG_NAME_STEM=def_$* \
	  STAGE=$* STAGE_DIR=$(CURDIR)/$(DISH_SQ_BUILD)/stages

route-dish-sq: $(DISH_SQ_BUILD)/stages/5_route.rpt

$(DISH_SQ_BUILD)/results/5_route.odb: $(DISH_SQ_BUILD)/results/5_1_grt.odb $(call sums,flow/dbf_dish/post_route.tcl) \
  $(call sums,$(LAYOUT_TOOL_HOOKS))
	$(DISH_SQ_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-dish-sq: $(DISH_SQ_BUILD)/stages/6_final.rpt

$(DISH_SQ_BUILD)/results/6_final.odb $(DISH_SQ_BUILD)/results/6_final.def &: $(DISH_SQ_BUILD)/results/5_route.odb
	$(DISH_SQ_FLOW) do-finish

gds-dish-sq: $(DISH_SQ_BUILD)/results/6_final.gds

$(DISH_SQ_BUILD)/results/6_final.gds: $(DISH_SQ_BUILD)/results/6_final.def
	$(DISH_SQ_FLOW) do-gds

# Timing, clock tree and utilization of one stage's database, at both corners
$(DISH_SQ_BUILD)/stages/%.rpt: $(DISH_SQ_BUILD)/results/%.odb $(call sums,flow/dbf_dish/report_stage.tcl) \
  $(call sums,flow/dbf_dish/clock_sinks.tcl)
	mkdir -p $(DISH_SQ_BUILD)/stages
	$(DISH_SQ_STAGE_REPORT) RUN_LOG_NAME_STEM=report_$* STAGE=$*

dish-sq-through-gds: final-dish-sq gds-dish-sq

# Abstract and timing views under the derivative's cell name: early ones from the
# tree-built partition, on which the top is floorplanned, and final ones from the routed
# partition. Chain lengths are traced on the placed DEF: the chains are stitched at
# global placement and keep their flops, and the chain tracer passes buffers but not the
# inverter pairs that repair after the tree puts on some chains. Each corner's Liberty comes from a session of its own, since with several
# corners loaded every view gets the slow clock-to-output.
DISH_SQ_VIEW_CORNERS = slow typ fast

define dish_sq_views
$(1)/dbf_dish_sq.scan: $(DISH_SQ_BUILD)/$(3) flow/scan_chains.py
	mkdir -p $(1)
	python3 flow/scan_chains.py $$< --chains $$(words $$(shell sed -n 's/^export SCAN_CHAIN_CLOCKS *= *//p' flow/dbf_dish/config.mk)) > $$@.new
	mv $$@.new $$@

$(1)/dbf_dish_sq.sdc: $(call sums,$(DISH_SQ_SDC) $(DISH_SQ_RELEASED_SDC))
	mkdir -p $(1)
	$$(DISH_SQ_SDC_TEXT) | sed '/set_driving_cell/d' > $$@
	! grep -q 'info script' $$@

$(1)/dbf_dish_sq_%.lib: $(DISH_SQ_BUILD)/results/$(2).odb $(1)/dbf_dish_sq.sdc $(call sums,flow/dbf_dish_sq/timing_view.tcl)
	$(DISH_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish_sq/timing_view.tcl RUN_LOG_NAME_STEM=view_$(2)_$$* \
	  VIEW_STAGE=$(2) VIEW_CORNER=$$* VIEWS_DIR=$(CURDIR)/$(1)
	test -s $$@

$(1)/dbf_dish_sq.lef: $(DISH_SQ_BUILD)/results/$(2).odb $(call sums,flow/dbf_dish_sq/abstract.tcl)
	mkdir -p $(1)
	$(DISH_SQ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish_sq/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2) \
	  VIEW_STAGE=$(2) VIEWS_DIR=$(CURDIR)/$(1)
	test -s $$@
endef

DISH_SQ_EARLY_VIEWS = $(DISH_SQ_BUILD)/views-early
DISH_SQ_VIEWS = $(DISH_SQ_BUILD)/views
$(eval $(call dish_sq_views,$(DISH_SQ_EARLY_VIEWS),4_cts,placed/dbf_dish_sq.def))
$(eval $(call dish_sq_views,$(DISH_SQ_VIEWS),6_final,placed/dbf_dish_sq.def))

views-early-dish-sq: $(DISH_SQ_EARLY_VIEWS)/dbf_dish_sq.lef \
  $(foreach corner,$(DISH_SQ_VIEW_CORNERS),$(DISH_SQ_EARLY_VIEWS)/dbf_dish_sq_$(corner).lib) $(DISH_SQ_EARLY_VIEWS)/dbf_dish_sq.scan

views-dish-sq: $(DISH_SQ_VIEWS)/dbf_dish_sq.lef \
  $(foreach corner,$(DISH_SQ_VIEW_CORNERS),$(DISH_SQ_VIEWS)/dbf_dish_sq_$(corner).lib) $(DISH_SQ_VIEWS)/dbf_dish_sq.scan
