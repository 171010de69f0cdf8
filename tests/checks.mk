# Project checks beside sign-off: scan shift through every chain and capture cycles at the top,
# four-state reset of the top, the proofs about surviving mutants that sign-off's own proof
# leaves undecided, and the beam output's tolerance of m_axis_tready low
.PHONY: scan-shift scan-shift-dish scan-shift-top scan-capture-fails xprop mutant-proof tolerance

scan-shift: scan-shift-dish scan-shift-top

scan-shift-dish:
	python3 scripts/scan_shift.py dbf_dish

# Shift and capture at the top
scan-shift-top:
	python3 scripts/scan_shift.py lychee_dbf

# Passes only when each broken capture fails its claim
scan-capture-fails:
	python3 scripts/scan_shift.py lychee_dbf --failing-copies --out build/scan/lychee_dbf_failing

xprop:
	tools/sim_xprop.sh

MUTANT_PROOFS = begin_descriptor count_sync_stage count_sync_second_stage descriptor_acknowledge_reset \
	run_ok_descriptor parser_beat_reset reader_phase_reset staging_gate_scan_enable written_count_bound table_row_stale

# all run, any failure fails
mutant-proof:
	failed=""; \
	for proof in $(MUTANT_PROOFS); do \
		python3 tests/proofs/$$proof.py || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs failed:$$failed"; exit 1; fi

# Largest burst of m_axis_tready low per 237-cycle period without a lost packet, 12 seeds a
# pattern (Interface specification, section Beam output bus)
tolerance:
	tests/tolerance/run.sh
