# Project checks of the targets that sign-off does not measure, on the routed layouts
SIGNOFF_CHECKS = trunk_report enable_report clock_slew flat_timing floorplan_figures config_arrival scan_enable power_ir
SIGNOFF_LEVEL_CHECKS = spares
SIGNOFF_CHECKS_OUT = build/signoff_checks/reports

.PHONY: signoff-checks $(addprefix check-,$(SIGNOFF_CHECKS))

# Every check runs and keeps its report, even after an earlier one failed
signoff-checks:
	@status=0; for check in $(SIGNOFF_CHECKS) $(SIGNOFF_LEVEL_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; exit $$status

$(addprefix check-,$(SIGNOFF_CHECKS)): check-%:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@python3 scripts/signoff_checks/$*.py > $(SIGNOFF_CHECKS_OUT)/$*.rpt 2>&1; status=$$?; \
	  cat $(SIGNOFF_CHECKS_OUT)/$*.rpt; exit $$status

# Spare cells of each level at every stage database, read by the layout tool
SPARES_LAYOUT_EXE ?= $(PNR_EXE)
SPARES_LEVELS = dbf_dish lychee_dbf
SPARES_CHECK = CHECK_LAYOUT_EXE=$(SPARES_LAYOUT_EXE) python3 scripts/signoff_checks/spares.py

.PHONY: check-spares check-spares-dish-placed check-spares-fails

check-spares:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@status=0; for level in $(SPARES_LEVELS); do \
	  $(SPARES_CHECK) --level $$level --stages all > $(SIGNOFF_CHECKS_OUT)/spares_$$level.rpt 2>&1 || status=1; \
	  cat $(SIGNOFF_CHECKS_OUT)/spares_$$level.rpt; \
	done; exit $$status

# The placed partition only, for the landing checks
check-spares-dish-placed:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@$(SPARES_CHECK) --level dbf_dish --stages placed > $(SIGNOFF_CHECKS_OUT)/spares_dbf_dish_placed.rpt 2>&1; status=$$?; \
	  cat $(SIGNOFF_CHECKS_OUT)/spares_dbf_dish_placed.rpt; exit $$status

# The spare check must fail on a placed partition with one cluster removed and one spare
# input left open, and this target passes only when it does
SPARES_BREAK_FROM ?= build/dbf_dish
SPARES_BROKEN = build/signoff_checks/spares_broken/dbf_dish

check-spares-fails:
	@test -n "$(SPARES_LAYOUT_EXE)" || { echo "no layout tool: SPARES_LAYOUT_EXE is empty"; exit 1; }
	@rm -rf $(SPARES_BROKEN) && mkdir -p $(SPARES_BROKEN)/results
	@for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  if [ -f $(SPARES_BREAK_FROM)/results/$$stage.odb ]; then cp $(SPARES_BREAK_FROM)/results/$$stage.odb $(SPARES_BROKEN)/results/; fi; \
	done
	@CHECK_DATABASE=$(SPARES_BREAK_FROM)/results/3_place.odb CHECK_BROKEN_DATABASE=$(SPARES_BROKEN)/results/3_place.odb \
	  $(SPARES_LAYOUT_EXE) -no_init -exit scripts/signoff_checks/spares_break.tcl > $(SPARES_BROKEN)/break.log 2>&1 \
	  && grep -q '^DONE' $(SPARES_BROKEN)/break.log || { tail -5 $(SPARES_BROKEN)/break.log; exit 1; }
	@grep '^BROKEN' $(SPARES_BROKEN)/break.log
	@if $(SPARES_CHECK) --level dbf_dish --build $(SPARES_BROKEN) --stages placed; then \
	  echo "the spare check passed a broken database"; exit 1; \
	else \
	  echo "the spare check failed on the broken database, as it must"; \
	fi

# The scan_en settling check must fail on a bound below the measured arrival and on a
# netlist copy whose regional gate u_cg_pack has its scan-enable pin cut, and this target
# passes only when both fail with those misses. The copy is taken from the work folder
# once the first run has brought its parasitics up to date.
SCAN_ENABLE_CHECK = python3 scripts/signoff_checks/scan_enable.py
SCAN_ENABLE_WORK = $(or $(CHECK_WORK),build/signoff_checks)
SCAN_ENABLE_BROKEN = build/scan_enable/broken
SCAN_ENABLE_CUT = u_cg_pack.u_cell
SCAN_ENABLE_LEVELS = dbf_dish lychee_dbf
SCAN_ENABLE_TOP = lychee_dbf

.PHONY: check-scan_enable-fails

check-scan_enable-fails:
	@rm -rf $(SCAN_ENABLE_BROKEN) && mkdir -p $(SCAN_ENABLE_BROKEN)
	@SCAN_ENABLE_BOUND=1.0 $(SCAN_ENABLE_CHECK) > $(SCAN_ENABLE_BROKEN)/bound.rpt 2>&1; status=$$?; \
	  cat $(SCAN_ENABLE_BROKEN)/bound.rpt; \
	  if [ $$status -eq 1 ] && grep -q '^MISS rise: latest arrival .* bound 1.000 ns' $(SCAN_ENABLE_BROKEN)/bound.rpt; then \
	    echo "the scan_en check failed on a bound of 1 ns, as it must"; \
	  else \
	    echo "the scan_en check did not fail on its bound (status $$status)"; exit 1; \
	  fi
	@for level in $(SCAN_ENABLE_LEVELS); do \
	  mkdir -p $(SCAN_ENABLE_BROKEN)/work/$$level && \
	  cp -p $(SCAN_ENABLE_WORK)/$$level/$$level.v $(SCAN_ENABLE_WORK)/$$level/*.spef $(SCAN_ENABLE_WORK)/$$level/*.source \
	    $(SCAN_ENABLE_WORK)/$$level/*.scripts $(SCAN_ENABLE_BROKEN)/work/$$level/ || exit 1; \
	done
	@sed -i '/$(subst .,\.,$(SCAN_ENABLE_CUT)) /,/;/ s/\.SCE([^)]*)/.SCE()/' $(SCAN_ENABLE_BROKEN)/work/$(SCAN_ENABLE_TOP)/$(SCAN_ENABLE_TOP).v
	@# The SPEF copies lose the pin's connection and its wires too, so they still match the netlist
	@for spef in $(SCAN_ENABLE_BROKEN)/work/$(SCAN_ENABLE_TOP)/*.spef; do \
	  index=$$(grep -m 1 '^\*[0-9]* $(subst .,\\\.,$(SCAN_ENABLE_CUT))$$' $$spef | cut -d' ' -f1); \
	  test -n "$$index" || { echo "$(SCAN_ENABLE_CUT) is not in the name map of $$spef"; exit 1; }; \
	  sed -i "/\\$$index:SCE /d; /\\$$index:SCE$$/d" $$spef; \
	done
	@CHECK_WORK=$(abspath $(SCAN_ENABLE_BROKEN)/work) $(SCAN_ENABLE_CHECK) > $(SCAN_ENABLE_BROKEN)/cut.rpt 2>&1; status=$$?; \
	  cat $(SCAN_ENABLE_BROKEN)/cut.rpt; \
	  if [ $$status -eq 1 ] && grep -q '^MISS rise: 1 scan-enable pins not reached .*$(SCAN_ENABLE_CUT)/SCE' $(SCAN_ENABLE_BROKEN)/cut.rpt; then \
	    echo "the scan_en check failed on the cut pin, as it must"; \
	  else \
	    echo "the scan_en check did not fail on the cut pin (status $$status)"; exit 1; \
	  fi

# Configuration arrivals on a top placed and its tree built on release 1.4's partition
# views, in a build folder of its own, with the budgets that they give the partition
CONFIG_TREE_BUILD = build/lychee_dbf_tree14

.PHONY: config-arrival-tree

config-arrival-tree: release-1.4-start
	$(MAKE) TOP_BUILD=$(CONFIG_TREE_BUILD) PARTITION_VIEWS=$(R14_DIR) cts-top
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@CONFIG_ARRIVAL_STAGE=tree CONFIG_ARRIVAL_TOP=$(CONFIG_TREE_BUILD) CONFIG_ARRIVAL_VIEWS=$(R14_DIR) \
	  CHECK_LAYOUT_EXE=$(PNR_EXE) LAYOUT_STEPS_TCL=$(CURDIR)/$(LAYOUT_TOOL_HOOKS) \
	  python3 scripts/signoff_checks/config_arrival.py > $(SIGNOFF_CHECKS_OUT)/config_arrival_tree.rpt 2>&1; status=$$?; \
	  cat $(SIGNOFF_CHECKS_OUT)/config_arrival_tree.rpt; exit $$status

# The same top routed on release 1.4's partition views, measured flat with release 1.4's
# routed partition: the tree stage's placement estimate reads release 1.4's own arrivals
# 0.5 to 0.9 ns early, since repair at global route rebuffers the bus
.PHONY: config-arrival-routed

config-arrival-routed: release-1.4-start
	$(MAKE) TOP_BUILD=$(CONFIG_TREE_BUILD) PARTITION_VIEWS=$(R14_DIR) $(CONFIG_TREE_BUILD)/results/6_final.def
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@CONFIG_ARRIVAL_STAGE=routed CONFIG_ARRIVAL_TOP=$(CONFIG_TREE_BUILD) CONFIG_ARRIVAL_VIEWS=$(R14_DIR) \
	  PARTITION_VIEWS=$(CURDIR)/$(R14_DIR) \
	  python3 scripts/signoff_checks/config_arrival.py > $(SIGNOFF_CHECKS_OUT)/config_arrival_routed.rpt 2>&1; status=$$?; \
	  cat $(SIGNOFF_CHECKS_OUT)/config_arrival_routed.rpt; exit $$status
