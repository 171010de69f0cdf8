# Project checks of the targets that sign-off does not measure, on the routed layouts
SIGNOFF_CHECKS = trunk_report enable_report clock_slew flat_timing floorplan_figures config_arrival
SIGNOFF_CHECKS_OUT = build/signoff_checks/reports

.PHONY: signoff-checks $(addprefix check-,$(SIGNOFF_CHECKS))

# Every check runs and keeps its report, even after an earlier one failed
signoff-checks:
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; exit $$status

$(addprefix check-,$(SIGNOFF_CHECKS)): check-%:
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@python3 scripts/signoff_checks/$*.py > $(SIGNOFF_CHECKS_OUT)/$*.rpt 2>&1; status=$$?; \
	  cat $(SIGNOFF_CHECKS_OUT)/$*.rpt; exit $$status
