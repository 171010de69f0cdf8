# Release 1.6's bench on a copy whose packets start off their boundary, which it must fail
BOUNDARY_PROBE = build/boundary_probe
BOUNDARY_PROBE_RUNS = seconds packets

.PHONY: eco-boundary-probe

# The timebase change's packet checker no longer tests that a packet starts on its boundary,
# because a load of a count past the second moves correct stamps off it (Specification,
# section Metal-only change of the timebase). A packet off its boundary must then match no
# expected record: the bench must pass the patched sources and fail, first on a packet, the
# same sources framed one sample late.
eco-boundary-probe:
	rm -rf $(BOUNDARY_PROBE)
	mkdir -p $(BOUNDARY_PROBE)/source/tests

	cp -r design.json rtl tb model $(BOUNDARY_PROBE)/source
	cp -r tests/cases $(BOUNDARY_PROBE)/source/tests
	patch -d $(BOUNDARY_PROBE)/source -p1 --no-backup-if-mismatch < eco/timebase/lychee_dbf.patch
	cd $(BOUNDARY_PROBE)/source && python3 tests/cases/generate.py $(BOUNDARY_PROBE_RUNS) > ../cases.log 2>&1 \
	  || (tail -20 ../cases.log; exit 1)

	cp -r $(BOUNDARY_PROBE)/source $(BOUNDARY_PROBE)/mutant
	patch -d $(BOUNDARY_PROBE)/mutant -p1 --no-backup-if-mismatch < eco/boundary_probe.patch

	bash eco/boundary_probe.sh pass $(BOUNDARY_PROBE)/source $(BOUNDARY_PROBE_RUNS)
	bash eco/boundary_probe.sh fail $(BOUNDARY_PROBE)/mutant $(BOUNDARY_PROBE_RUNS)
	@echo "eco-boundary-probe: the bench passes the patched sources and fails on packets off their boundary, as it must"
