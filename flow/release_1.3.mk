# Release 1.3's partition layout and timing views, built again from its own commit, as the
# reference of the view comparison. The commit's flow is deterministic, so these equal the
# files that release 1.3's run wrote.
R13_COMMIT = 08b1628
R13_DIR = build/release_1.3
R13_SOURCE = $(R13_DIR)/source
R13_FILES = $(addprefix $(R13_DIR)/,dbf_dish.def dbf_dish_slow.lib dbf_dish_typ.lib dbf_dish_fast.lib)

.PHONY: release-1.3-views

release-1.3-views: $(R13_FILES)

$(R13_SOURCE)/Makefile:
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	git archive $(R13_COMMIT) | tar -x -C $(R13_SOURCE)

$(R13_FILES) &: $(R13_SOURCE)/Makefile
	$(MAKE) -C $(R13_SOURCE) dish-through-gds views-dish > $(R13_DIR)/build.log 2>&1 || (tail -20 $(R13_DIR)/build.log; exit 1)
	cp $(R13_SOURCE)/build/dbf_dish/results/6_final.def $(R13_DIR)/dbf_dish.def
	for corner in slow typ fast; do cp $(R13_SOURCE)/build/dbf_dish/views/dbf_dish_$$corner.lib $(R13_DIR)/; done
