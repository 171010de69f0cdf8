# Trial metal-only ECO of release 1.5's base layers at both levels, not released. Each level
# takes a copy of its routed database, the ECO rewires spare cells in it, the flow's final
# steps give its DEF, netlist and GDS, and the patched RTL is synthesized in a copy of the
# sources for the equivalence check of its own sign-off configuration.
ECO_TRIAL = build/eco-trial
ECO_TRIAL_CHECKS = frozen,equiv,slack,clocks,electrical,parasitics,corners,routing,antenna,drc,lvs
ECO_TRIAL_CORES ?= 4
ECO_TRIAL_SIGNOFF_FLAGS ?= -j $(ECO_TRIAL_CORES)

.PHONY: eco-trial-dish eco-trial-top eco-trial-dish-layout eco-trial-top-layout

# Sources as they stand, with the level's patch applied to the copy
ECO_TRIAL_SOURCES = Makefile handoff.mk design.json designs constraints rtl tools flow scripts eco tests/checks.mk

$(ECO_TRIAL)/%/source/patched: eco/trial/%.patch eco/trial.mk $(call sums,$(wildcard rtl/*/*.sv) tools/synth.tcl tools/top_synth.tcl) \
  $(call sums,constraints/dbf_dish.func.sdc constraints/lychee_dbf.func.sdc)
	rm -rf $(@D)
	mkdir -p $(@D)/tests
	cp -r $(filter-out tests/%,$(ECO_TRIAL_SOURCES)) $(@D)
	cp tests/checks.mk $(@D)/tests
	patch -d $(@D) -p1 --no-backup-if-mismatch < $<
	touch $@

$(ECO_TRIAL)/dbf_dish/synth.v: $(ECO_TRIAL)/dbf_dish/source/patched
	$(MAKE) --no-print-directory -C $(ECO_TRIAL)/dbf_dish/source synth-dish
	cp $(ECO_TRIAL)/dbf_dish/source/build/dbf_dish/synth/synth.v $@

$(ECO_TRIAL)/lychee_dbf/synth.v: $(ECO_TRIAL)/lychee_dbf/source/patched
	$(MAKE) --no-print-directory -C $(ECO_TRIAL)/lychee_dbf/source synth-top
	cp $(ECO_TRIAL)/lychee_dbf/source/build/lychee_dbf/synth/synth.v $@

# The routed base of each level, copied so that a rebuild of the level leaves the trial whole
$(ECO_TRIAL)/dbf_dish/base/6_final.def: $(DISH_BUILD)/results/6_final.def $(DISH_BUILD)/results/6_final.odb
	mkdir -p $(@D)
	cp $(addprefix $(DISH_BUILD)/results/6_final.,odb def sdc) $(@D)

$(ECO_TRIAL)/lychee_dbf/base/6_final.def: $(TOP_BUILD)/results/6_final.def $(TOP_BUILD)/results/6_final.odb
	mkdir -p $(@D)/views
	cp $(addprefix $(TOP_BUILD)/results/6_final.,odb def sdc) $(@D)
	cp $(DISH_BUILD)/results/6_final.gds $(@D)/dbf_dish.gds
	cp $(addprefix $(DISH_VIEWS)/,dbf_dish.lef dbf_dish_slow.lib dbf_dish_typ.lib dbf_dish_fast.lib dbf_dish.scan) $(@D)/views

# The ECO on the base database, then the flow's final report and GDS in the ECO's own folders
ECO_TRIAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(CURDIR)/$(ECO_TRIAL)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(ECO_TRIAL)/$(1)/results \
  LOG_DIR=$(CURDIR)/$(ECO_TRIAL)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_TRIAL)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(ECO_TRIAL)/$(1)/objects \
  NUM_CORES=$(ECO_TRIAL_CORES) \
  $(LAYOUT_TOOL_VARIABLES)

ECO_TRIAL_DISH_FLOW = $(call ECO_TRIAL_FLOW,dbf_dish) DESIGN_CONFIG=$(DISH_CONFIG)
ECO_TRIAL_TOP_FLOW = $(call ECO_TRIAL_FLOW,lychee_dbf) DESIGN_CONFIG=$(TOP_CONFIG) \
  TOP_BUILD=$(CURDIR)/$(TOP_BUILD) \
  PARTITION_VIEWS=$(CURDIR)/$(ECO_TRIAL)/lychee_dbf/base/views \
  PARTITION_GDS=$(CURDIR)/$(ECO_TRIAL)/lychee_dbf/base/dbf_dish.gds

ECO_TRIAL_SCRIPTS = $(call sums,eco/eco.tcl) $(call sums,$(LAYOUT_TOOL_HOOKS))

$(ECO_TRIAL)/dbf_dish/results/6_final.def: $(ECO_TRIAL)/dbf_dish/base/6_final.def $(ECO_TRIAL_SCRIPTS) \
  $(call sums,eco/trial/dbf_dish.tcl flow/dbf_dish/global_route.tcl flow/dbf_dish/clock_layers.tcl constraints/dbf_dish.func.sdc)
	rm -rf $(ECO_TRIAL)/dbf_dish/results
	mkdir -p $(ECO_TRIAL)/dbf_dish/results
	$(ECO_TRIAL_DISH_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CURDIR)/$(ECO_TRIAL)/dbf_dish/base/6_final.odb ECO_SDC=$(CURDIR)/constraints/dbf_dish.func.sdc \
	  ECO_ROUTE_LAYERS=$(CURDIR)/flow/dbf_dish/global_route.tcl ECO_EDITS=$(CURDIR)/eco/trial/dbf_dish.tcl > /dev/null
	grep "^eco:" $(ECO_TRIAL)/dbf_dish/logs/eco.log
	cat $(ECO_TRIAL)/dbf_dish/reports/eco.rpt
	cp $(ECO_TRIAL)/dbf_dish/base/6_final.sdc $(ECO_TRIAL)/dbf_dish/results/6_1_fill.sdc
	cp $(ECO_TRIAL)/dbf_dish/base/6_final.sdc $(ECO_TRIAL)/dbf_dish/results/6_final.sdc
	$(ECO_TRIAL_DISH_FLOW) do-6_report
	test -s $@

$(ECO_TRIAL)/dbf_dish/results/6_final.gds: $(ECO_TRIAL)/dbf_dish/results/6_final.def
	$(ECO_TRIAL_DISH_FLOW) do-gds

$(ECO_TRIAL)/lychee_dbf/results/6_final.def: $(ECO_TRIAL)/lychee_dbf/base/6_final.def $(ECO_TRIAL_SCRIPTS) \
  $(call sums,eco/trial/lychee_dbf.tcl flow/lychee_dbf/route_layers.tcl flow/lychee_dbf/clock_layers.tcl constraints/lychee_dbf.func.sdc)
	rm -rf $(ECO_TRIAL)/lychee_dbf/results
	mkdir -p $(ECO_TRIAL)/lychee_dbf/results
	$(ECO_TRIAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(CURDIR)/$(ECO_TRIAL)/lychee_dbf/base/6_final.odb ECO_SDC=$(CURDIR)/constraints/lychee_dbf.func.sdc \
	  ECO_ROUTE_LAYERS=$(CURDIR)/flow/lychee_dbf/route_layers.tcl ECO_EDITS=$(CURDIR)/eco/trial/lychee_dbf.tcl > /dev/null
	grep "^eco:" $(ECO_TRIAL)/lychee_dbf/logs/eco.log
	cat $(ECO_TRIAL)/lychee_dbf/reports/eco.rpt
	cp $(ECO_TRIAL)/lychee_dbf/base/6_final.sdc $(ECO_TRIAL)/lychee_dbf/results/6_1_fill.sdc
	cp $(ECO_TRIAL)/lychee_dbf/base/6_final.sdc $(ECO_TRIAL)/lychee_dbf/results/6_final.sdc
	$(ECO_TRIAL_TOP_FLOW) do-6_report
	test -s $@

$(ECO_TRIAL)/lychee_dbf/results/6_final.gds: $(ECO_TRIAL)/lychee_dbf/results/6_final.def
	$(ECO_TRIAL_TOP_FLOW) do-gds

eco-trial-dish-layout: $(ECO_TRIAL)/dbf_dish/results/6_final.gds $(ECO_TRIAL)/dbf_dish/synth.v

eco-trial-top-layout: $(ECO_TRIAL)/lychee_dbf/results/6_final.gds $(ECO_TRIAL)/lychee_dbf/synth.v

# Sign-off of each level's ECO in its own configuration
eco-trial-dish: eco-trial-dish-layout
	signoff run eco/trial/dbf_dish.toml --only $(ECO_TRIAL_CHECKS) $(ECO_TRIAL_SIGNOFF_FLAGS) --out build/signoff/eco-trial-dbf_dish

eco-trial-top: eco-trial-top-layout
	signoff run eco/trial/lychee_dbf.toml --only $(ECO_TRIAL_CHECKS) $(ECO_TRIAL_SIGNOFF_FLAGS) --out build/signoff/eco-trial-lychee_dbf
