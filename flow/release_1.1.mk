# Release 1.1's signed-off layouts and partition views, unpacked and checked against the
# sums of the files that release 1.1's run wrote (flow/release_1.1/README.rst)
R11_DIR = build/release_1.1
R11_FILES = dbf_dish.def lychee_dbf.def lychee_dbf.v dbf_dish_slow.lib dbf_dish_typ.lib dbf_dish_fast.lib dbf_dish.lef

.PHONY: release-1.1-start
release-1.1-start: $(addprefix $(R11_DIR)/,$(R11_FILES))

$(R11_DIR)/%: flow/release_1.1/%.xz flow/release_1.1/SHA256SUMS
	@mkdir -p $(@D)
	xz -dc $< > $@.new
	@want=$$(awk '$$2 == "$*" {print $$1}' flow/release_1.1/SHA256SUMS); \
	got=$$(sha256sum $@.new | cut -d' ' -f1); \
	if [ -z "$$want" ] || [ "$$want" != "$$got" ]; then \
	  echo "$*: sum $$got differs from release 1.1's $${want:-(none listed)}"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@
