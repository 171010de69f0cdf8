# Hand-off views for chip integration, from the routed layouts of both levels
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_DISH ?= $(CURDIR)/build/dbf_dish
# Both levels are named by absolute path, which no rule of their flows makes, so the hand-off
# reads the signed-off layouts as they stand and never merges a GDS again
HANDOFF_TOP ?= $(CURDIR)/build/lychee_dbf
HANDOFF_VIEWS ?= $(HANDOFF_DISH)/views
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture atspeed
HANDOFF_LEVELS = lychee_dbf dbf_dish

.PHONY: handoff handoff-check

# Netlists and SPEF
# Sign-off extracts once with the kit's rules, which hold one nominal model, and takes
# the wire capacitance 12% up at the slow corner and 12% down at the fast one.
HANDOFF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88
HANDOFF_LEFS_dbf_dish = $(HANDOFF_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(HANDOFF_SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
HANDOFF_LEFS_lychee_dbf = $(HANDOFF_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(HANDOFF_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF_VIEWS)/dbf_dish.lef
HANDOFF_DEF_dbf_dish = $(HANDOFF_DISH)/results/6_final.def
HANDOFF_DEF_lychee_dbf = $(HANDOFF_TOP)/results/6_final.def

handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)_$(corner).spef)

define handoff_extraction
$(HANDOFF)/netlist/$(1).v $(call handoff_spef,$(1)) &: $(HANDOFF_DEF_$(1)) $(HANDOFF_LEFS_$(1)) \
  scripts/handoff/extract.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(HANDOFF_DEF_$(1)) HANDOFF_OUT=$(HANDOFF) \
	  HANDOFF_MACRO_LEFS="$(HANDOFF_LEFS_$(1))" \
	  HANDOFF_EXTRACTION_RULES=$(HANDOFF_RULES) HANDOFF_CAP_SCALE="$(HANDOFF_CAP_SCALE)" \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads 2 -exit scripts/handoff/extract.tcl \
	  > $(HANDOFF_WORK)/logs/extract_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/extract_$(1).log; exit 1; }
	tail -4 $(HANDOFF_WORK)/logs/extract_$(1).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_extraction,$(level))))

# Block abstract
# The layout tool writes it, since its abstract gives every pin its antenna values
HANDOFF_LAYOUT_EXE ?= $(PNR_EXE)

$(HANDOFF)/lef/lychee_dbf.lef: $(HANDOFF_DEF_lychee_dbf) $(HANDOFF_LEFS_lychee_dbf) scripts/handoff/abstract.tcl
	@test -n "$(HANDOFF_LAYOUT_EXE)" || { echo "no layout tool: HANDOFF_LAYOUT_EXE is empty"; exit 1; }
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_DEF=$(HANDOFF_DEF_lychee_dbf) HANDOFF_MACRO_LEFS="$(HANDOFF_LEFS_lychee_dbf)" HANDOFF_ABSTRACT=$@ \
	  FLOW_HOME=$(FLOW_HOME) $(HANDOFF_LAYOUT_EXE) -no_init -exit scripts/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/abstract.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/logs/abstract.log

# Trunk report (E1) and enable report (E2)
# Each is the project's own check, run on parasitics of its own in the work folder. Its
# exit status goes to the manifest, which accepts a failing report only under a pending row.
HANDOFF_PARTITION_VIEWS = $(HANDOFF_VIEWS)/dbf_dish.lef $(foreach corner,slow fast,$(HANDOFF_VIEWS)/dbf_dish_$(corner).lib)

$(HANDOFF)/reports/%.rpt: $(HANDOFF_DEF_dbf_dish) $(HANDOFF_DEF_lychee_dbf) $(HANDOFF_PARTITION_VIEWS) \
  scripts/signoff_checks/%.py
	mkdir -p $(@D) $(HANDOFF_WORK)/checks
	CHECK_WORK=$(abspath $(HANDOFF_WORK)/checks) CHECK_JOBS=4 PARTITION_VIEWS=$(abspath $(HANDOFF_VIEWS)) \
	  CHECK_TOP_DEF=$(abspath $(HANDOFF_DEF_lychee_dbf)) CHECK_PARTITION_DEF=$(abspath $(HANDOFF_DEF_dbf_dish)) \
	  python3 scripts/signoff_checks/$*.py > $@.tmp 2>&1; echo $$? > $(HANDOFF_WORK)/$*.status
	mv $@.tmp $@
	tail -1 $@

# Both reports share the work folder's parasitics, so the second waits for the first
$(HANDOFF)/reports/enable_report.rpt: $(HANDOFF)/reports/trunk_report.rpt

HANDOFF_MADE = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(call handoff_spef,$(level))) \
  $(HANDOFF)/lef/lychee_dbf.lef $(HANDOFF)/reports/trunk_report.rpt $(HANDOFF)/reports/enable_report.rpt

# Copies of the layouts, views, constraints and pin order, and the manifest
handoff: $(HANDOFF_MADE) $(HANDOFF_DISH)/results/6_final.gds $(HANDOFF_TOP)/results/6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/dbf_dish_$(corner).lib) \
  $(wildcard constraints/*.sdc) flow/lychee_dbf/pin_order.txt scripts/handoff/collect.py
	python3 scripts/handoff/collect.py --out $(HANDOFF) --work $(HANDOFF_WORK) --partition $(HANDOFF_DISH) \
	  --top $(HANDOFF_TOP) --views $(HANDOFF_VIEWS) --sram $(HANDOFF_SRAM) --cap-scale "$(HANDOFF_CAP_SCALE)"

# Integrator's check of a hand-off folder, one session a level, corner and mode: the
# abstracts read together, the netlist linked with the corner's models and its SPEF, and
# the mode's constraints, each without an unmatched name
handoff-check:
	@mkdir -p $(HANDOFF_WORK)/check; status=0; \
	for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_WORK)/check/$$level.$$corner.$$mode.log; \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_SRAM=$(HANDOFF_SRAM) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -threads 1 -exit scripts/handoff_check.tcl > $$log 2>&1; \
	  result=$$?; grep -E '^(ok|FAIL|ERROR) ' $$log; \
	  if [ $$result -ne 0 ] || ! grep -q '^DONE' $$log; then \
	    echo "FAIL $$level $$corner $$mode: session ended with status $$result, see $$log"; status=1; fi; \
	done; done; done; \
	if [ $$status -eq 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; fi; exit $$status
