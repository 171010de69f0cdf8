# Project checks beside sign-off: scan shift through every chain, four-state reset of the top
.PHONY: scan-shift scan-shift-dish scan-shift-top xprop

scan-shift: scan-shift-dish scan-shift-top

scan-shift-dish:
	python3 scripts/scan_shift.py dbf_dish

scan-shift-top:
	python3 scripts/scan_shift.py lychee_dbf

xprop:
	tools/sim_xprop.sh
