# LYCHEE-DBF: RTL to placed layout, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# A stage is redone when the content of a file that it reads changes, not its date: each
# source file stands behind a checksum stamp that is rewritten only when the sum differs
SUMS = build/sums
sums = $(addprefix $(SUMS)/,$(addsuffix .sum,$(1)))

$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include flow/release_1.1.mk
include flow/release_1.2.mk
include flow/release_1.4.mk
include tools/tools.mk
include tools/top_synth.mk
include flow/dbf_dish.mk
include flow/lychee_dbf.mk
include tests/checks.mk
include scripts/signoff_checks.mk
include handoff.mk

# The square derivative
include square/source.mk
include tools/square.mk
include flow/dbf_dish_sq.mk
include flow/lychee_dbf_sq.mk
include scripts/square_checks.mk
include square/signoff.mk
include square/handoff.mk

.PHONY: help model-test bench bench-dish ci signoff-quick-top signoff-quick-dish early-dish early-top clean

help:
	@echo "make bench        top-level testbench, every run"
	@echo "make bench-dish   partition testbench, every run and the listed misses"
	@echo "make model-test   reference model checks"
	@echo "make ci           the landing checks (README, section Tests)"
	@echo "make dish-through-place / top-through-place   layouts through placement"

model-test:
	python3 -m pytest -q model

bench:
	tb/run.sh

bench-dish:
	tb/dish/run.sh

# Sign-off groups that need only the sources
signoff-quick-top:
	signoff run signoff/lychee_dbf.toml --only $(QUICK_CHECKS) --out build/signoff/quick-lychee_dbf

signoff-quick-dish:
	signoff run signoff/dbf_dish.toml --only $(QUICK_CHECKS) --out build/signoff/quick-dbf_dish

QUICK_CHECKS ?= lock,design,bench,coverage,mutants

# Constraints and taps before routing, on the placed partition and the synthesized top
early-dish: build/dbf_dish/placed/timing.rpt
	signoff run signoff/dbf_dish.toml --early build/dbf_dish/placed/dbf_dish.def --out build/signoff/early-dbf_dish

early-top: build/lychee_dbf/synth/synth.v
	signoff run signoff/lychee_dbf.toml --early build/lychee_dbf/synth/synth.v --out build/signoff/early-lychee_dbf

ci:
	scripts/ci.sh

clean:
	rm -rf build/*

# Sign-off of every level from a clean checkout: the block's partition, then its top, then
# the project's own checks, then the square derivative's two levels and its own checks. Each
# level's run keeps its report under build/signoff/NAME.
.PHONY: layouts signoff signoff-block signoff-dish signoff-top own-checks

layouts: dish-through-gds views-dish top-through-gds

# Each level's run is judged by the release bars, under which nothing may be open, and
# compares its figures with runs/signoff.csv, which a run of its own with --record writes
SIGNOFF_RUN_FLAGS ?= -j 8 --release

signoff-dish: dish-through-gds views-dish release-1.4-start
	signoff run signoff/dbf_dish.toml $(SIGNOFF_RUN_FLAGS)

signoff-top: top-through-gds release-1.1-start
	signoff run signoff/lychee_dbf.toml $(SIGNOFF_RUN_FLAGS)

own-checks: layouts
	$(MAKE) -k signoff-checks check-scan_enable-fails scan-shift scan-capture-fails xprop mutant-proof bench-dish check-dish-abstract

signoff-block:
	$(MAKE) signoff-dish; dish=$$?; \
	$(MAKE) signoff-top; top=$$?; \
	$(MAKE) own-checks; own=$$?; \
	echo "partition $$dish, top $$top, own checks $$own (0 passes)"; \
	[ $$dish -eq 0 ] && [ $$top -eq 0 ] && [ $$own -eq 0 ]

signoff:
	$(MAKE) signoff-block; block=$$?; \
	$(MAKE) signoff-sq; square=$$?; \
	echo "block $$block, square derivative $$square (0 passes)"; \
	echo "pending items (signoff/pending):"; sed 's/^/  /' signoff/pending; \
	[ $$block -eq 0 ] && [ $$square -eq 0 ]

# Which values of the test pins the partition's timing views hold (Runs, Capture and
# at-speed timing)
.PHONY: view-modes
view-modes:
	python3 scripts/view_modes.py $(foreach corner,slow typ fast,build/dbf_dish/views/dbf_dish_$(corner).lib)

# The README's layout picture, from the top's merged GDS
readme-picture: build/lychee_dbf/results/6_final.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd png=doc/images/lychee_dbf.png -rd width=800
