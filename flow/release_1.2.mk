# Release 1.2's signed-off partition and its views, unpacked and checked against the sums of
# the files that release 1.2's run wrote (flow/release_1.2/README.rst)
R12_DIR = build/release_1.2
R12_FILES = dbf_dish.def dbf_dish_slow.lib dbf_dish_typ.lib dbf_dish_fast.lib

.PHONY: release-1.2-start
release-1.2-start: $(addprefix $(R12_DIR)/,$(R12_FILES))

$(R12_DIR)/%: flow/release_1.2/%.xz flow/release_1.2/SHA256SUMS
	@mkdir -p $(@D)
	xz -dc $< > $@.new
	@want=$$(awk '$$2 == "$*" {print $$1}' flow/release_1.2/SHA256SUMS); \
	got=$$(sha256sum $@.new | cut -d' ' -f1); \
	if [ -z "$$want" ] || [ "$$want" != "$$got" ]; then \
	  echo "$*: sum $$got differs from release 1.2's $${want:-(none listed)}"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@
