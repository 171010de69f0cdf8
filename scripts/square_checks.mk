# Square derivative: the project's own checks on either block
CHECKS_SQ_SCRATCH = build/checks-sq

# The project's own checks on the derivative
# The same scripts as the released block's, switched to the derivative's levels, build
# folders, views and constraints, with a work folder of their own
SQ_CHECK_JOBS ?= 4
SQ_CHECKS_WORK = build/signoff_checks_sq
SQ_CHECKS_OUT = $(SQ_CHECKS_WORK)/reports
SQ_CHECK = CHECK_BLOCK=square CHECK_JOBS=$(SQ_CHECK_JOBS)
SQ_LAYOUT_CHECKS = trunk_report enable_report clock_slew flat_timing floorplan_figures config_arrival scan_enable \
  power_ir
SQ_OWN_CHECKS = signoff-checks-sq check-scan_enable-sq-fails scan-shift-sq scan-capture-fails-sq xprop-sq \
  check-spares-behind-macro-fails check-dish-sq-routed check-top-sq-routed
SQ_SOURCE = build/square/source

.PHONY: own-checks-sq signoff-checks-sq $(addprefix check-,$(addsuffix -sq,$(SQ_LAYOUT_CHECKS))) check-spares-sq \
  check-spares-dish-sq-placed check-spares-top-sq-placed check-spares-behind-macro-fails check-scan_enable-sq-fails \
  scan-shift-sq scan-shift-dish-sq scan-shift-top-sq scan-capture-fails-sq xprop-sq \
  check-dish-sq-floorplan check-dish-sq-routed check-top-sq-floorplan check-top-sq-routed

# Every check runs and keeps its report, even after an earlier one failed. No target here
# builds the layouts that it reads, but for the floorplan checks of the placed levels.
own-checks-sq:
	@failed=""; for check in $(SQ_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-sq: failed:$$failed"; exit 1; fi; \
	echo "own-checks-sq: every check passed"

signoff-checks-sq:
	@status=0; for check in $(SQ_LAYOUT_CHECKS) spares; do \
	  $(MAKE) --no-print-directory check-$$check-sq || status=1; \
	done; exit $$status

$(addprefix check-,$(addsuffix -sq,$(SQ_LAYOUT_CHECKS))): check-%-sq:
	@mkdir -p $(SQ_CHECKS_OUT)
	@$(SQ_CHECK) python3 scripts/signoff_checks/$*.py > $(SQ_CHECKS_OUT)/$*.rpt 2>&1; status=$$?; \
	  cat $(SQ_CHECKS_OUT)/$*.rpt; exit $$status

# Spare cells
SQ_SPARES_CHECK = $(SQ_CHECK) CHECK_LAYOUT_EXE=$(SPARES_LAYOUT_EXE) python3 scripts/signoff_checks/spares.py

check-spares-sq:
	@mkdir -p $(SQ_CHECKS_OUT)
	@status=0; for level in dbf_dish_sq lychee_dbf_sq; do \
	  $(SQ_SPARES_CHECK) --level $$level --stages all > $(SQ_CHECKS_OUT)/spares_$$level.rpt 2>&1 || status=1; \
	  cat $(SQ_CHECKS_OUT)/spares_$$level.rpt; \
	done; exit $$status

check-spares-dish-sq-placed check-spares-top-sq-placed: check-spares-%-sq-placed:
	@mkdir -p $(SQ_CHECKS_OUT)
	@level=$(if $(filter dish,$*),dbf_dish_sq,lychee_dbf_sq); \
	  $(SQ_SPARES_CHECK) --level $$level --stages placed > $(SQ_CHECKS_OUT)/spares_$${level}_placed.rpt 2>&1; status=$$?; \
	  cat $(SQ_CHECKS_OUT)/spares_$${level}_placed.rpt; exit $$status

# A cell behind a macro is reached by a path round it, not across it. The spare check must
# fail on a copy of a placed database whose clusters inside one macro channel are removed,
# naming a cell that is out of reach round the macros but within reach by Manhattan distance,
# and this target passes only when it does.
SPARES_CHANNEL_LEVEL ?= dbf_dish_sq
SPARES_CHANNEL_FROM ?= build/$(SPARES_CHANNEL_LEVEL)
SPARES_CHANNEL_BROKEN = $(SQ_CHECKS_WORK)/spares_channel_broken/$(SPARES_CHANNEL_LEVEL)
SPARES_CHANNEL_MISS = cell farther than 200 um from a cluster around the macros, within it Manhattan

check-spares-behind-macro-fails:
	@test -n "$(SPARES_LAYOUT_EXE)" || { echo "no layout tool: SPARES_LAYOUT_EXE is empty"; exit 1; }
	@rm -rf $(SPARES_CHANNEL_BROKEN) && mkdir -p $(SPARES_CHANNEL_BROKEN)/results
	@for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  if [ -f $(SPARES_CHANNEL_FROM)/results/$$stage.odb ]; then cp $(SPARES_CHANNEL_FROM)/results/$$stage.odb $(SPARES_CHANNEL_BROKEN)/results/; fi; \
	done
	@$(SQ_SPARES_CHECK) --level $(SPARES_CHANNEL_LEVEL) --build $(SPARES_CHANNEL_FROM) --stages placed --channel-clusters \
	  > $(SPARES_CHANNEL_BROKEN)/channel.rpt 2>&1; \
	  clusters=$$(sed -n 's/^CHANNEL_CLUSTERS //p' $(SPARES_CHANNEL_BROKEN)/channel.rpt); \
	  grep -E '^(MISS|3_place)' $(SPARES_CHANNEL_BROKEN)/channel.rpt; \
	  test -n "$$clusters" || { echo "no clusters found in a macro channel"; exit 1; }; \
	  CHECK_DATABASE=$(SPARES_CHANNEL_FROM)/results/3_place.odb CHECK_BROKEN_DATABASE=$(SPARES_CHANNEL_BROKEN)/results/3_place.odb \
	  CHECK_REMOVE_CLUSTERS="$$clusters" $(SPARES_LAYOUT_EXE) -no_init -exit scripts/signoff_checks/spares_channel_break.tcl \
	  > $(SPARES_CHANNEL_BROKEN)/break.log 2>&1 && grep -q '^DONE' $(SPARES_CHANNEL_BROKEN)/break.log \
	  || { tail -5 $(SPARES_CHANNEL_BROKEN)/break.log; exit 1; }
	@grep '^BROKEN' $(SPARES_CHANNEL_BROKEN)/break.log
	@$(SQ_SPARES_CHECK) --level $(SPARES_CHANNEL_LEVEL) --build $(SPARES_CHANNEL_BROKEN) --stages placed \
	  > $(SPARES_CHANNEL_BROKEN)/check.rpt 2>&1; status=$$?; \
	  grep '^MISS' $(SPARES_CHANNEL_BROKEN)/check.rpt; \
	  cell=$$(sed -n 's/^MISS 3_place: $(SPARES_CHANNEL_MISS): [0-9]* (\([^ ]*\) at .*/\1/p' $(SPARES_CHANNEL_BROKEN)/check.rpt); \
	  if [ $$status -eq 1 ] && [ -n "$$cell" ]; then \
	    echo "the spare check failed on $$cell behind a macro, within reach only by Manhattan distance, as it must"; \
	  else \
	    echo "the spare check did not name a cell behind a macro (status $$status)"; exit 1; \
	  fi

# scan_en settling must fail on a bound below the measured arrival and on a netlist copy
# with a regional gate's scan-enable pin cut, as the released block's check does
check-scan_enable-sq-fails:
	@CHECK_BLOCK=square CHECK_JOBS=$(SQ_CHECK_JOBS) $(MAKE) --no-print-directory check-scan_enable-fails \
	  SCAN_ENABLE_LEVELS="dbf_dish_sq lychee_dbf_sq" SCAN_ENABLE_TOP=lychee_dbf_sq \
	  SCAN_ENABLE_WORK=$(SQ_CHECKS_WORK) SCAN_ENABLE_BROKEN=$(SQ_CHECKS_WORK)/scan_enable_broken

# Scan shift through every chain, and the capture cycles at the top, with the benches of the
# derivative's copy of the sources
scan-shift-sq: scan-shift-dish-sq scan-shift-top-sq

scan-shift-dish-sq: $(SQ_SOURCE)/ready
	python3 scripts/scan_shift.py dbf_dish_sq --jobs $(SQ_CHECK_JOBS)

scan-shift-top-sq: $(SQ_SOURCE)/ready
	python3 scripts/scan_shift.py lychee_dbf_sq --jobs $(SQ_CHECK_JOBS)

scan-capture-fails-sq: $(SQ_SOURCE)/ready
	python3 scripts/scan_shift.py lychee_dbf_sq --failing-copies --out build/scan/lychee_dbf_sq_failing --jobs $(SQ_CHECK_JOBS)

# Four-state reset of the derivative's top. The simulation script reads its design list and
# benches from a root folder, so the derivative gets one that points into its copy.
XPROP_SQ_ROOT = $(SQ_CHECKS_WORK)/xprop_root

xprop-sq: $(SQ_SOURCE)/ready designs/lychee_dbf_sq.json
	@rm -rf $(XPROP_SQ_ROOT) && mkdir -p $(XPROP_SQ_ROOT)
	@python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [os.path.abspath(name) for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' designs/lychee_dbf_sq.json $(XPROP_SQ_ROOT)/design.json
	@ln -s $(abspath $(SQ_SOURCE)/tb) $(XPROP_SQ_ROOT)/tb
	@ln -s $(abspath $(SQ_SOURCE)/tests) $(XPROP_SQ_ROOT)/tests
	@mkdir -p $(SQ_CHECKS_OUT)
	@XPROP_ROOT=$(abspath $(XPROP_SQ_ROOT)) XPROP_OUT=$(abspath $(SQ_CHECKS_WORK)/xprop) XPROP_THREADS=$(SQ_CHECK_JOBS) \
	  tools/sim_xprop.sh > $(SQ_CHECKS_OUT)/xprop.rpt 2>&1; status=$$?; \
	  cat $(SQ_CHECKS_OUT)/xprop.rpt; exit $$status

# Floorplan and scan targets of both derivative levels, placed and routed
SQ_FLOORPLAN = python3 flow/check_floorplan.py
SQ_FLOORPLAN_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SQ_DISH_FLOORPLAN = $(SQ_FLOORPLAN) --level dbf_dish_sq --config flow/dbf_dish_sq/config.mk $(SQ_FLOORPLAN_LEFS) \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
SQ_TOP_VIEWS = $(or $(TOP_SQ_VIEWS),build/dbf_dish_sq/views)
SQ_TOP_FLOORPLAN = PARTITION_VIEWS=$(abspath $(SQ_TOP_VIEWS)) $(SQ_FLOORPLAN) --level lychee_dbf_sq \
  --config flow/lychee_dbf_sq/config.mk $(SQ_FLOORPLAN_LEFS) \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  --lef $(SQ_TOP_VIEWS)/dbf_dish_sq.lef

check-dish-sq-floorplan: build/dbf_dish_sq/placed/timing.rpt flow/check_floorplan.py
	$(SQ_DISH_FLOORPLAN) --def build/dbf_dish_sq/placed/dbf_dish_sq.def

check-dish-sq-routed: flow/check_floorplan.py
	$(SQ_DISH_FLOORPLAN) --stage routed --def build/dbf_dish_sq/results/6_final.def

check-top-sq-floorplan: build/lychee_dbf_sq/placed/timing.rpt flow/check_floorplan.py
	$(SQ_TOP_FLOORPLAN) --def build/lychee_dbf_sq/placed/lychee_dbf_sq.def

check-top-sq-routed: flow/check_floorplan.py
	$(SQ_TOP_FLOORPLAN) --stage routed --def build/lychee_dbf_sq/results/6_final.def

# Configuration arrivals on the derivative top at its tree stage, flat with the derivative's
# partition layout, and the budgets that they give the partition (Architecture, Square
# derivative, Data flow and budgets)
SQ_CONFIG_PARTITION_DEF ?= $(firstword $(wildcard build/dbf_dish_sq/results/6_final.def) build/dbf_dish_sq/placed/dbf_dish_sq.def)
SQ_CONFIG_PARTITION_LIB ?= $(SQ_TOP_VIEWS)/dbf_dish_sq_slow.lib

.PHONY: config-arrival-tree-sq

config-arrival-tree-sq:
	@mkdir -p $(SQ_CHECKS_OUT)
	@$(SQ_CHECK) CONFIG_ARRIVAL_STAGE=tree CONFIG_ARRIVAL_TOP=build/lychee_dbf_sq \
	  CONFIG_ARRIVAL_PARTITION_DEF=$(SQ_CONFIG_PARTITION_DEF) CONFIG_ARRIVAL_PARTITION_LIB=$(SQ_CONFIG_PARTITION_LIB) \
	  CHECK_LAYOUT_EXE=$(PNR_EXE) LAYOUT_STEPS_TCL=$(CURDIR)/$(LAYOUT_TOOL_HOOKS) \
	  python3 scripts/signoff_checks/config_arrival.py > $(SQ_CHECKS_OUT)/config_arrival_tree.rpt 2>&1; status=$$?; \
	  cat $(SQ_CHECKS_OUT)/config_arrival_tree.rpt; exit $$status
