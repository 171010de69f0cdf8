# Square derivative's sources (Specification, section Square derivative): a copy of the
# block's sources with the derivative's revision and its module names
SQUARE = build/square
SQUARE_SOURCE = $(SQUARE)/source
SQUARE_TIMEBASE = $(SQUARE)/timebase
SQUARE_COPIED = rtl tb model tests/cases/generate.py tests/dish_cases tests/scan tests/xprop
SQUARE_COPIED_FILES = $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv model/*.py model/*.rst tests/dish_cases/* tests/scan/* tests/xprop/*) \
  tests/cases/generate.py

.PHONY: square-source square-model-test square-bench-fails

# copy_sources(folder, patches)
define copy_sources
rm -rf $(1)
mkdir -p $(1)
cp -r --parents $(SQUARE_COPIED) $(1)
$(foreach patch,$(2),patch -d $(1) -p1 --no-backup-if-mismatch < $(patch)
)
python3 square/rename.py $$(find $(1) -name '*.sv' -o -name '*.vlt' | sort) > $(1).rename.log || (cat $(1).rename.log; exit 1)
tail -1 $(1).rename.log
endef

# The benches run from the project's root, so they read their case files from the copy
$(SQUARE_SOURCE)/ready: $(call sums,square/revision.patch square/source.mk square/rename.py $(SQUARE_COPIED_FILES))
	$(call copy_sources,$(SQUARE_SOURCE),square/revision.patch)
	sed -i 's|"tests/cases/|"$(SQUARE_SOURCE)/tests/cases/|' $(SQUARE_SOURCE)/tb/lychee_dbf_tb.sv $(SQUARE_SOURCE)/tb/difi_checker.sv
	sed -i 's|"tests/dish_cases/|"$(SQUARE_SOURCE)/tests/dish_cases/|' $(SQUARE_SOURCE)/tb/dish/dbf_dish_tb.sv
	cd $(SQUARE_SOURCE) && python3 tests/cases/generate.py > ../cases.log 2>&1 || (tail -20 ../cases.log; exit 1)
	touch $@

# Sums of the copy, rewritten only when its content changes, so that a copy made again
# alike starts no synthesis
SQUARE_SOURCE_SUMS = $(SQUARE)/source.sums

$(SQUARE_SOURCE_SUMS): $(SQUARE_SOURCE)/ready
	cd $(SQUARE_SOURCE) && find rtl tb model tests -type f ! -path '*/__pycache__/*' | sort | xargs sha256sum > $(CURDIR)/$@.new
	if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

square-source: $(SQUARE_SOURCE_SUMS)

square-model-test: $(SQUARE_SOURCE_SUMS)
	python3 -m pytest -q $(SQUARE_SOURCE)/model

# The derivative's top bench on the block's own sources (REVISION 0x00000300) must fail, and
# only on its reads of REVISION
$(SQUARE_TIMEBASE)/ready: $(call sums,square/source.mk square/rename.py $(SQUARE_COPIED_FILES))
	$(call copy_sources,$(SQUARE_TIMEBASE),)
	touch $@

square-bench-fails: $(SQUARE_SOURCE_SUMS) $(SQUARE_TIMEBASE)/ready
	square/bench_fails.sh designs/lychee_dbf_sq.json $(SQUARE_SOURCE)/rtl $(SQUARE_TIMEBASE)/rtl $(SQUARE)/bench-fails
