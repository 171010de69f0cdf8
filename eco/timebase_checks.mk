# The project's own checks on release 1.6's top, read from the change's results as they stand
ECO_CHECKS = $(ECO)/checks
ECO_CHECKS_WORK = $(ECO_CHECKS)/work
ECO_CHECKS_JOBS = 4

# The partition as release 1.5 built it, which the change carries unchanged, and its views
# where the change's own sign-off reads them
ECO_PARTITION_BUILD = $(DISH_BUILD)
ECO_PARTITION_VIEWS = $(ECO_DISH)/views

# Chain lengths as release 1.5's stitch step logged them
ECO_CHAIN_BUILD = build

ECO_LAYOUT_CHECKS = flat_timing trunk_report enable_report clock_slew scan_enable
ECO_OWN_CHECKS = $(addprefix eco-check-,$(ECO_LAYOUT_CHECKS)) eco-scan-shift eco-xprop eco-check-spares

.PHONY: eco-own-checks $(ECO_OWN_CHECKS)

# Every check runs and keeps its report, even after an earlier one failed. No target here
# builds the layouts that it reads.
eco-own-checks:
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-own-checks: every check passed"

# Timing, trunk, enables and clock slew of the changed top, flat with the partitions
ECO_LAYOUT_ENVIRONMENT = CHECK_TOP_DEF=$(abspath $(ECO_LAYOUT)/results/6_final.def) \
  CHECK_PARTITION_DEF=$(abspath $(ECO_PARTITION_BUILD)/results/6_final.def) \
  PARTITION_VIEWS=$(abspath $(ECO_PARTITION_VIEWS)) \
  CHECK_CONSTRAINTS=$(abspath $(ECO_ROOT)/constraints) \
  CHECK_WORK=$(abspath $(ECO_CHECKS_WORK)) \
  CHECK_JOBS=$(ECO_CHECKS_JOBS)

$(addprefix eco-check-,$(ECO_LAYOUT_CHECKS)): eco-check-%:
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_LAYOUT_ENVIRONMENT) python3 scripts/signoff_checks/$*.py > $(ECO_CHECKS)/$*.rpt 2>&1; status=$$?; \
	  cat $(ECO_CHECKS)/$*.rpt; exit $$status

# Every chain of the routed, changed netlist
eco-scan-shift:
	@mkdir -p $(ECO_CHECKS)
	@python3 scripts/scan_shift.py lychee_dbf --netlist $(ECO_LAYOUT)/results/6_final.v \
	  --partition-netlist $(ECO_PARTITION_BUILD)/results/6_final.v --build $(ECO_CHAIN_BUILD) \
	  --out $(ECO_CHECKS)/scan --jobs $(ECO_CHECKS_JOBS) > $(ECO_CHECKS)/scan_shift.rpt 2>&1; status=$$?; \
	  cat $(ECO_CHECKS)/scan_shift.rpt; exit $$status

# Four-state reset of the patched RTL, from the change's root
eco-xprop:
	@mkdir -p $(ECO_CHECKS)
	@XPROP_ROOT=$(abspath $(ECO_ROOT)) XPROP_OUT=$(abspath $(ECO_CHECKS)/xprop) XPROP_THREADS=$(ECO_CHECKS_JOBS) \
	  tools/sim_xprop.sh > $(ECO_CHECKS)/xprop.rpt 2>&1; status=$$?; \
	  cat $(ECO_CHECKS)/xprop.rpt; exit $$status

# Spares of both levels. At the top the spares that the change lists are reported as used
# with their connections, and every other spare is held to its ties as before.
ECO_SPARES_CHECK = CHECK_WORK=$(abspath $(ECO_CHECKS_WORK)) CHECK_JOBS=$(ECO_CHECKS_JOBS) $(SPARES_CHECK)

eco-check-spares:
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	$(ECO_SPARES_CHECK) --level lychee_dbf --build $(ECO_LAYOUT) --stages all \
	  --used $(ECO_LAYOUT)/reports/eco_spares.txt > $(ECO_CHECKS)/spares_lychee_dbf.rpt 2>&1 || status=1; \
	cat $(ECO_CHECKS)/spares_lychee_dbf.rpt; \
	$(ECO_SPARES_CHECK) --level dbf_dish --build $(ECO_PARTITION_BUILD) --stages all \
	  > $(ECO_CHECKS)/spares_dbf_dish.rpt 2>&1 || status=1; \
	cat $(ECO_CHECKS)/spares_dbf_dish.rpt; \
	exit $$status
