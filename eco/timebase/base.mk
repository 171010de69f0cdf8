# Rebuilt base layers of both levels against release 1.5's, compared by content
BASE_COMPARE = build/base-compare
BASE_REFERENCE = eco/timebase/base_1.5.digest
PYTHON_EXE ?= python3
BASE_LAYERS = $(PYTHON_EXE) scripts/base_layers.py

DISH_BASE_DEF = $(DISH_BUILD)/results/6_final.def
DISH_BASE_GDS = $(DISH_BUILD)/results/6_final.gds
TOP_BASE_DEF = $(TOP_BUILD)/results/6_final.def
TOP_BASE_GDS = $(TOP_BUILD)/results/6_final.gds

.PHONY: check-base check-base-fails

# The targets read the final results as they stand and never build them, so that a
# comparison can't start a rebuild of either level
check-base:
	@mkdir -p $(BASE_COMPARE)
	$(BASE_LAYERS) digest --level dbf_dish $(DISH_BASE_DEF) $(DISH_BASE_GDS) \
	  --level lychee_dbf $(TOP_BASE_DEF) $(TOP_BASE_GDS) --out $(BASE_COMPARE)/rebuilt.digest
	@set -o pipefail; $(BASE_LAYERS) compare $(BASE_REFERENCE) $(BASE_COMPARE)/rebuilt.digest \
	  | tee $(BASE_COMPARE)/compare.txt

# The comparison must fail on a top GDS with one shape moved by one grid step and on a
# partition DEF with one routing coordinate changed, and must name what differs
BASE_FAILS = $(BASE_COMPARE)/fails
BASE_MOVED_LAYER = 10/0

check-base-fails:
	@rm -rf $(BASE_FAILS)
	@mkdir -p $(BASE_FAILS)
	$(BASE_LAYERS) move-shape --layer $(BASE_MOVED_LAYER) $(TOP_BASE_GDS) $(BASE_FAILS)/lychee_dbf_moved.gds
	$(BASE_LAYERS) move-coordinate $(DISH_BASE_DEF) $(BASE_FAILS)/dbf_dish_changed.def

	$(BASE_LAYERS) digest --level dbf_dish $(DISH_BASE_DEF) $(DISH_BASE_GDS) --out $(BASE_FAILS)/dbf_dish.digest
	$(BASE_LAYERS) digest --level lychee_dbf $(TOP_BASE_DEF) $(TOP_BASE_GDS) --out $(BASE_FAILS)/lychee_dbf.digest
	$(BASE_LAYERS) digest --level dbf_dish $(BASE_FAILS)/dbf_dish_changed.def $(DISH_BASE_GDS) \
	  --out $(BASE_FAILS)/dbf_dish_changed.digest
	$(BASE_LAYERS) digest --level lychee_dbf $(TOP_BASE_DEF) $(BASE_FAILS)/lychee_dbf_moved.gds \
	  --out $(BASE_FAILS)/lychee_dbf_moved.digest

	@if $(BASE_LAYERS) compare $(BASE_REFERENCE) $(BASE_FAILS)/dbf_dish.digest $(BASE_FAILS)/lychee_dbf_moved.digest \
	  > $(BASE_FAILS)/moved_shape.txt 2>&1; then \
	  cat $(BASE_FAILS)/moved_shape.txt; \
	  echo "check-base-fails: a top GDS with one shape moved compared equal"; exit 1; \
	fi
	@cat $(BASE_FAILS)/moved_shape.txt
	@grep -q "^differs: lychee_dbf gds layer $(BASE_MOVED_LAYER) " $(BASE_FAILS)/moved_shape.txt \
	  || { echo "check-base-fails: the moved shape's layer $(BASE_MOVED_LAYER) is not named"; exit 1; }

	@if $(BASE_LAYERS) compare $(BASE_REFERENCE) $(BASE_FAILS)/dbf_dish_changed.digest $(BASE_FAILS)/lychee_dbf.digest \
	  > $(BASE_FAILS)/changed_coordinate.txt 2>&1; then \
	  cat $(BASE_FAILS)/changed_coordinate.txt; \
	  echo "check-base-fails: a partition DEF with one coordinate changed compared equal"; exit 1; \
	fi
	@cat $(BASE_FAILS)/changed_coordinate.txt
	@grep -q "^differs: dbf_dish def section NETS:" $(BASE_FAILS)/changed_coordinate.txt \
	  || { echo "check-base-fails: the changed DEF section NETS is not named"; exit 1; }

	@echo "check-base-fails: both altered copies fail the base comparison, as they must"
