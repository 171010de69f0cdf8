# Release 1.6: the timebase's second wrap as a metal-only change of the top's routed base
# layers (Specification, section Metal-only change of the timebase). The sources are copied
# and patched in ECO_ROOT, which is the project's root for the change's own sign-off; the
# change is made on a copy of the top's routed database, in ECO_ROOT/build/eco.
ECO = build/eco
ECO_ROOT = $(ECO)/source
ECO_LAYOUT = $(ECO_ROOT)/build/eco
ECO_FORM ?= registered
ECO_CORES ?= 4
ECO_NET_LAYERS ?= Metal2-Metal4
ECO_SIGNOFF_FLAGS ?= -j 8 --release
ECO_SOURCES = Makefile handoff.mk design.json designs constraints rtl tb model tools flow scripts eco signoff doc runs tests

.PHONY: eco-source eco-synth eco-layout eco-timing-trial eco-signoff eco-quick eco-masks eco-frozen-probe eco-select-net eco-select-net-fails

# Sources as they stand, with the change applied, and the bench's case files generated again
# by the changed generator from the changed model
$(ECO_ROOT)/patched: eco/timebase/lychee_dbf.patch eco/timebase.mk $(call sums,$(wildcard rtl/*/*.sv) $(wildcard tb/*.sv) model/lychee_model.py tests/cases/generate.py)
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)
	cp -r $(ECO_SOURCES) $(ECO_ROOT)
	patch -d $(ECO_ROOT) -p1 --no-backup-if-mismatch < $<
	mkdir -p $(ECO_ROOT)/build
	cd $(ECO_ROOT) && python3 tests/cases/generate.py > build/cases.log 2>&1 || (tail -20 build/cases.log; exit 1)
	touch $@

eco-source: $(ECO_ROOT)/patched

# Synthesis of the changed RTL, for the equivalence check of the change's sign-off
$(ECO_ROOT)/build/lychee_dbf/synth/synth.v: $(ECO_ROOT)/patched
	$(MAKE) --no-print-directory -C $(ECO_ROOT) synth-top

eco-synth: $(ECO_ROOT)/build/lychee_dbf/synth/synth.v

# The routed base, copied so that a rebuild of either level leaves the change whole, with
# the partition's GDS, views and sign-off report where the change's own sign-off reads them
ECO_DISH = $(ECO_ROOT)/build/dbf_dish

$(ECO_LAYOUT)/base/6_final.odb: $(BASE_COMPARE)/equal $(TOP_BUILD)/results/6_final.odb $(TOP_BUILD)/results/6_final.def $(TOP_BUILD)/results/6_final.gds \
  $(DISH_BUILD)/results/6_final.gds $(ECO_ROOT)/patched
	rm -rf $(ECO_LAYOUT)/base $(ECO_DISH)
	mkdir -p $(ECO_LAYOUT)/base $(ECO_DISH)/results $(ECO_DISH)/views
	cp $(addprefix $(TOP_BUILD)/results/6_final.,odb def sdc gds) $(ECO_LAYOUT)/base
	cp $(DISH_BUILD)/results/6_final.gds $(ECO_DISH)/results
	cp $(addprefix $(DISH_VIEWS)/,dbf_dish.lef dbf_dish_slow.lib dbf_dish_typ.lib dbf_dish_fast.lib dbf_dish.scan) $(ECO_DISH)/views

# The change on the base database, then the flow's final report and GDS in its own folders
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  TOP_BUILD=$(CURDIR)/$(TOP_BUILD) \
  PARTITION_VIEWS=$(CURDIR)/$(ECO_DISH)/views \
  PARTITION_GDS=$(CURDIR)/$(ECO_DISH)/results/6_final.gds \
  WORK_HOME=$(CURDIR)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(1)/results \
  LOG_DIR=$(CURDIR)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(1)/objects \
  NUM_CORES=$(ECO_CORES) \
  $(LAYOUT_TOOL_VARIABLES)

ECO_SCRIPTS = $(call sums,eco/eco.tcl eco/timebase/lychee_dbf.tcl flow/lychee_dbf/route_layers.tcl flow/lychee_dbf/clock_layers.tcl constraints/lychee_dbf.func.sdc) \
  $(call sums,$(LAYOUT_TOOL_HOOKS))

# eco_layout(folder, form)
define eco_layout
rm -rf $(1)/results $(1)/logs $(1)/reports
mkdir -p $(1)/results
$(call ECO_FLOW,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
  ECO_BASE=$(CURDIR)/$(ECO_LAYOUT)/base/6_final.odb ECO_SDC=$(CURDIR)/constraints/lychee_dbf.func.sdc \
  ECO_ROUTE_LAYERS=$(CURDIR)/flow/lychee_dbf/route_layers.tcl ECO_EDITS=$(CURDIR)/eco/timebase/lychee_dbf.tcl \
  ECO_FORM=$(2) ECO_NET_LAYERS=$(ECO_NET_LAYERS) > $(1)/eco.out 2>&1 || (tail -30 $(1)/eco.out; exit 1)
grep "^eco:" $(1)/logs/eco.log
cat $(1)/reports/eco.rpt $(1)/reports/eco_paths.rpt
endef

$(ECO_LAYOUT)/results/6_final.def: $(ECO_LAYOUT)/base/6_final.odb $(ECO_SCRIPTS)
	$(call eco_layout,$(ECO_LAYOUT),$(ECO_FORM))
	cp $(ECO_LAYOUT)/base/6_final.sdc $(ECO_LAYOUT)/results/6_1_fill.sdc
	cp $(ECO_LAYOUT)/base/6_final.sdc $(ECO_LAYOUT)/results/6_final.sdc
	$(call ECO_FLOW,$(ECO_LAYOUT)) do-6_report
	test -s $@

$(ECO_LAYOUT)/results/6_final.gds: $(ECO_LAYOUT)/results/6_final.def
	$(call ECO_FLOW,$(ECO_LAYOUT)) do-gds

eco-layout: $(ECO_LAYOUT)/results/6_final.gds $(ECO_ROOT)/build/lychee_dbf/synth/synth.v

# The direct form first, timed on the rebuilt base (design review, finding N2)
ECO_TRIAL_LAYOUT = $(ECO)/direct
eco-timing-trial: $(ECO_LAYOUT)/base/6_final.odb
	$(call eco_layout,$(ECO_TRIAL_LAYOUT),direct)

# The partition's whole run, which the top's levels check reads, beside the change's
$(ECO_ROOT)/build/signoff/dbf_dish/report.json: build/signoff/dbf_dish/report.json
	mkdir -p $(@D)
	cp $< $@

# The change's own sign-off, from the patched sources' root
eco-signoff: eco-layout $(ECO_ROOT)/build/signoff/dbf_dish/report.json
	cd $(ECO_ROOT) && signoff run eco/timebase/lychee_dbf.toml $(ECO_SIGNOFF_FLAGS)

# Sources, bench and model of the change, for the landing checks
eco-quick: $(ECO_ROOT)/patched
	cd $(ECO_ROOT) && signoff run eco/timebase/lychee_dbf.toml --only lock,design,bench --out build/signoff/quick-eco-lychee_dbf

# The rebuilt base must equal release 1.5's before the change may use it (eco/timebase/base.mk)
$(BASE_COMPARE)/equal: $(TOP_BUILD)/results/6_final.def $(TOP_BUILD)/results/6_final.gds \
  $(DISH_BUILD)/results/6_final.def $(DISH_BUILD)/results/6_final.gds $(BASE_REFERENCE)
	rm -f $@
	$(MAKE) --no-print-directory check-base
	touch $@

# The masks that the change alters: GDS layers that differ from the base, with the nets
$(ECO)/masks.txt: $(ECO_LAYOUT)/results/6_final.gds scripts/base_layers.py
	$(BASE_LAYERS) masks --gds $(ECO_LAYOUT)/base/6_final.gds $(ECO_LAYOUT)/results/6_final.gds \
	  --def $(ECO_LAYOUT)/base/6_final.def $(ECO_LAYOUT)/results/6_final.def > $@.tmp
	mv $@.tmp $@
	cat $@

eco-masks: $(ECO)/masks.txt

# What sign-off's frozen figures count: the change's layout with one more base cell that has
# no connection in the base (the spare tie of REVISION bit 1) joined to a net of its own
ECO_PROBE = $(ECO_LAYOUT)/probe

eco-frozen-probe: eco-layout
	mkdir -p $(ECO_PROBE)
	python3 eco/timebase/frozen_probe.py --cell spare_revision_1 --pin L_HI \
	  $(ECO_LAYOUT)/results/6_final.def $(ECO_PROBE)/6_final.def
	sed -e 's|^name = "eco-lychee_dbf"|name = "eco-frozen-probe"|' \
	  -e 's|^def = "build/eco/results/6_final.def"|def = "build/eco/probe/6_final.def"|' \
	  eco/timebase/lychee_dbf.toml > $(ECO_PROBE)/probe.toml
	cd $(ECO_ROOT) && signoff run build/eco/probe/probe.toml --only frozen -j 2 --out build/signoff/eco-frozen-probe
	python3 -c 'import json; print(json.load(open("$(ECO_ROOT)/build/signoff/eco-frozen-probe/report.json"))["checks"]["frozen"]["figures"])'

# The select in release 1.5's synthesized and routed netlists (design review, N4), and the
# search seen to fail on a netlist whose select has lost its driver
SELECT_NET = python3 eco/timebase/select_net.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

eco-select-net:
	@mkdir -p $(ECO)
	$(SELECT_NET) $(TOP_BUILD)/synth/synth.v | tee $(ECO)/select_synth.txt
	$(SELECT_NET) $(TOP_BUILD)/results/6_final.v | tee $(ECO)/select_routed.txt
	@driver=$$(sed -n 's/^select: \(.*\)$$/\1/p' $(ECO)/select_synth.txt); \
	  test "$$driver" = "$$(sed -n 's/^select: \(.*\)$$/\1/p' $(ECO)/select_routed.txt)" \
	  || { echo "the synthesized and routed netlists differ in their select"; exit 1; }

eco-select-net-fails:
	@mkdir -p $(ECO)
	net=$$(sed -n 's/^select: \([^,]*\),.*/\1/p' $(ECO)/select_synth.txt); \
	  sed "s/\.X($$net)/.X($${net}_cut)/; s/\.Y($$net)/.Y($${net}_cut)/" $(TOP_BUILD)/synth/synth.v > $(ECO)/select_cut.v; \
	  if $(SELECT_NET) $(ECO)/select_cut.v; then echo "the search found a select in a netlist without one"; exit 1; fi
	@echo "eco-select-net-fails: the search fails on a netlist whose select has lost its driver, as it must"
