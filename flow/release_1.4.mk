# Release 1.4's signed-off partition and its views, unpacked and checked against the sums of
# the files that release 1.4's run wrote (flow/release_1.4/README.rst)
R14_DIR = build/release_1.4
R14_FILES = dbf_dish.def dbf_dish.lef dbf_dish_slow.lib dbf_dish_typ.lib dbf_dish_fast.lib

.PHONY: release-1.4-start
release-1.4-start: $(addprefix $(R14_DIR)/,$(R14_FILES)) $(R14_DIR)/dbf_dish.scan

$(R14_DIR)/%: flow/release_1.4/%.xz flow/release_1.4/SHA256SUMS
	@mkdir -p $(@D)
	xz -dc $< > $@.new
	@want=$$(awk '$$2 == "$*" {print $$1}' flow/release_1.4/SHA256SUMS); \
	got=$$(sha256sum $@.new | cut -d' ' -f1); \
	if [ -z "$$want" ] || [ "$$want" != "$$got" ]; then \
	  echo "$*: sum $$got differs from release 1.4's $${want:-(none listed)}"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@

# Its scan chain lengths, for a top placed on these views
$(R14_DIR)/dbf_dish.scan: $(R14_DIR)/dbf_dish.def flow/scan_chains.py
	python3 flow/scan_chains.py $< --chains 4 > $@.new
	mv $@.new $@
