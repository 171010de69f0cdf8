# Square derivative's hand-off, from both routed layouts of the derivative
HANDOFF_SQ ?= build/handoff-sq
HANDOFF_SQ_WORK ?= $(HANDOFF_SQ)-work
HANDOFF_SQ_PARTITION = dbf_dish_sq
HANDOFF_SQ_TOP_LEVEL = lychee_dbf_sq
HANDOFF_SQ_LEVELS = $(HANDOFF_SQ_TOP_LEVEL) $(HANDOFF_SQ_PARTITION)
HANDOFF_SQ_JOBS ?= 4

# The layouts are named by absolute path, which no rule of the derivative's flow makes, so
# the hand-off reads them as they stand and never starts a layout run
HANDOFF_SQ_DISH ?= $(CURDIR)/build/dbf_dish_sq
HANDOFF_SQ_TOP ?= $(CURDIR)/build/lychee_dbf_sq
HANDOFF_SQ_VIEWS ?= $(HANDOFF_SQ_DISH)/views

.PHONY: handoff-sq handoff-check-sq handoff-sq-layouts

# The top takes the partition's views from its clock tree on, so a top whose tree is older
# than one of them was not built on them
HANDOFF_SQ_VIEW_FILES = $(addprefix $(HANDOFF_SQ_VIEWS)/,dbf_dish_sq.lef dbf_dish_sq_slow.lib dbf_dish_sq_fast.lib)

handoff-sq-layouts:
	@for view in $(HANDOFF_SQ_VIEW_FILES); do \
	  test $(HANDOFF_SQ_TOP)/results/4_cts.odb -nt $$view || \
	    { echo "ERROR the top's tree $(HANDOFF_SQ_TOP)/results/4_cts.odb is older than $$view"; exit 1; }; \
	done

# Netlists and SPEF
# The released hand-off's extraction, corners and capacitance scale
HANDOFF_SQ_LEFS_dbf_dish_sq = $(HANDOFF_LEFS_dbf_dish)
HANDOFF_SQ_LEFS_lychee_dbf_sq = $(filter-out %/dbf_dish.lef,$(HANDOFF_LEFS_lychee_dbf)) $(HANDOFF_SQ_VIEWS)/dbf_dish_sq.lef
HANDOFF_SQ_DEF_dbf_dish_sq = $(HANDOFF_SQ_DISH)/results/6_final.def
HANDOFF_SQ_DEF_lychee_dbf_sq = $(HANDOFF_SQ_TOP)/results/6_final.def

handoff_sq_spef = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SQ)/spef/$(1)_$(corner).spef)

define handoff_sq_extraction
$(HANDOFF_SQ)/netlist/$(1).v $(call handoff_sq_spef,$(1)) &: $(HANDOFF_SQ_DEF_$(1)) $(HANDOFF_SQ_LEFS_$(1)) \
  scripts/handoff/extract.tcl | handoff-sq-layouts
	mkdir -p $(HANDOFF_SQ_WORK)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(HANDOFF_SQ_DEF_$(1)) HANDOFF_OUT=$(HANDOFF_SQ) \
	  HANDOFF_MACRO_LEFS="$(HANDOFF_SQ_LEFS_$(1))" \
	  HANDOFF_EXTRACTION_RULES=$(HANDOFF_RULES) HANDOFF_CAP_SCALE="$(HANDOFF_CAP_SCALE)" \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads 2 -exit scripts/handoff/extract.tcl \
	  > $(HANDOFF_SQ_WORK)/logs/extract_$(1).log 2>&1 || { tail -20 $(HANDOFF_SQ_WORK)/logs/extract_$(1).log; exit 1; }
	tail -4 $(HANDOFF_SQ_WORK)/logs/extract_$(1).log
endef

$(foreach level,$(HANDOFF_SQ_LEVELS),$(eval $(call handoff_sq_extraction,$(level))))

# Block abstract
$(HANDOFF_SQ)/lef/lychee_dbf_sq.lef: $(HANDOFF_SQ_DEF_lychee_dbf_sq) $(HANDOFF_SQ_LEFS_lychee_dbf_sq) scripts/handoff/abstract.tcl \
  | handoff-sq-layouts
	@test -n "$(HANDOFF_LAYOUT_EXE)" || { echo "no layout tool: HANDOFF_LAYOUT_EXE is empty"; exit 1; }
	mkdir -p $(HANDOFF_SQ_WORK)/logs
	HANDOFF_DEF=$(HANDOFF_SQ_DEF_lychee_dbf_sq) HANDOFF_MACRO_LEFS="$(HANDOFF_SQ_LEFS_lychee_dbf_sq)" HANDOFF_ABSTRACT=$@ \
	  FLOW_HOME=$(FLOW_HOME) $(HANDOFF_LAYOUT_EXE) -no_init -exit scripts/handoff/abstract.tcl \
	  > $(HANDOFF_SQ_WORK)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_SQ_WORK)/logs/abstract.log; exit 1; }
	tail -1 $(HANDOFF_SQ_WORK)/logs/abstract.log

# Trunk report (E1) and enable report (E2)
# The project's own checks switched to the derivative, on parasitics of their own in the
# work folder. A failing report stands only under a pending row named after it.
$(HANDOFF_SQ)/reports/%_sq.rpt: $(HANDOFF_SQ_DEF_dbf_dish_sq) $(HANDOFF_SQ_DEF_lychee_dbf_sq) $(HANDOFF_SQ_VIEW_FILES) \
  scripts/signoff_checks/%.py scripts/signoff_checks/layout.py | handoff-sq-layouts
	mkdir -p $(@D) $(HANDOFF_SQ_WORK)/checks
	CHECK_BLOCK=square CHECK_WORK=$(abspath $(HANDOFF_SQ_WORK)/checks) CHECK_JOBS=$(HANDOFF_SQ_JOBS) \
	  PARTITION_VIEWS=$(abspath $(HANDOFF_SQ_VIEWS)) CHECK_TOP_DEF=$(abspath $(HANDOFF_SQ_DEF_lychee_dbf_sq)) \
	  CHECK_PARTITION_DEF=$(abspath $(HANDOFF_SQ_DEF_dbf_dish_sq)) CHECK_TOP_GDS=$(abspath $(HANDOFF_SQ_TOP)/results/6_final.gds) \
	  python3 scripts/signoff_checks/$*.py > $@.tmp 2>&1; echo $$? > $(HANDOFF_SQ_WORK)/$*.status
	mv $@.tmp $@
	tail -1 $@

# Both reports share the work folder's parasitics, so the second waits for the first
$(HANDOFF_SQ)/reports/enable_report_sq.rpt: $(HANDOFF_SQ)/reports/trunk_report_sq.rpt

HANDOFF_SQ_MADE = $(foreach level,$(HANDOFF_SQ_LEVELS),$(HANDOFF_SQ)/netlist/$(level).v $(call handoff_sq_spef,$(level))) \
  $(HANDOFF_SQ)/lef/lychee_dbf_sq.lef $(HANDOFF_SQ)/reports/trunk_report_sq.rpt $(HANDOFF_SQ)/reports/enable_report_sq.rpt

# Copies of the layouts, views, constraints and pin order, and the manifest. The constraints
# are those of the derivative's sign-off configurations, released files among them, under
# the derivative's names.
handoff-sq: $(HANDOFF_SQ_MADE) $(HANDOFF_SQ_DISH)/results/6_final.gds $(HANDOFF_SQ_TOP)/results/6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SQ_VIEWS)/dbf_dish_sq_$(corner).lib) \
  $(wildcard constraints/*.sdc) signoff/dbf_dish_sq.toml signoff/lychee_dbf_sq.toml flow/lychee_dbf/pin_order.txt \
  scripts/handoff/collect.py | handoff-sq-layouts
	python3 scripts/handoff/collect.py --out $(HANDOFF_SQ) --work $(HANDOFF_SQ_WORK) --partition $(HANDOFF_SQ_DISH) \
	  --top $(HANDOFF_SQ_TOP) --views $(HANDOFF_SQ_VIEWS) --sram $(HANDOFF_SRAM) --cap-scale "$(HANDOFF_CAP_SCALE)" \
	  --levels $(HANDOFF_SQ_PARTITION) $(HANDOFF_SQ_TOP_LEVEL) --suffix _sq --check-block square --target handoff-sq

# Integrator's check of the derivative's hand-off folder: the released check, every level,
# corner and mode, with the derivative's level names. It runs from the released include
# alone, whose hand-off rules then name no file of the derivative's.
handoff-check-sq:
	HANDOFF_PARTITION_LEVEL=$(HANDOFF_SQ_PARTITION) HANDOFF_TOP_LEVEL=$(HANDOFF_SQ_TOP_LEVEL) \
	  $(MAKE) --no-print-directory -f handoff.mk handoff-check HANDOFF=$(HANDOFF_SQ) HANDOFF_WORK=$(HANDOFF_SQ_WORK) \
	  HANDOFF_LEVELS="$(HANDOFF_SQ_LEVELS)" FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
