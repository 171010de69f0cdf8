# Project checks beside sign-off: scan shift through every chain, four-state reset of the top,
# and the proofs of surviving mutants that sign-off's own proof leaves undecided
.PHONY: scan-shift scan-shift-dish scan-shift-top xprop mutant-proof

scan-shift: scan-shift-dish scan-shift-top

scan-shift-dish:
	python3 scripts/scan_shift.py dbf_dish

scan-shift-top:
	python3 scripts/scan_shift.py lychee_dbf

xprop:
	tools/sim_xprop.sh

mutant-proof:
	python3 tests/proofs/begin_descriptor.py; descriptor=$$?; \
	python3 tests/proofs/count_sync_stage.py; count=$$?; \
	[ $$descriptor -eq 0 ] && [ $$count -eq 0 ]
