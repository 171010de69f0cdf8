# Partition's port arcs and port-register clock arrivals against releases 1.2 and 1.3
DISH_VIEW_CHECK_CORNERS = slow fast
DISH_PORT_CLOCKS_SOURCES = $(DISH_VIEWS)/dbf_dish.sdc flow/dbf_dish/port_clocks.tcl
DISH_VIEW_RELEASES = 1.2 1.3

.PHONY: check-dish-views

# Both comparisons run and keep their reports, even after the first has failed
check-dish-views: $(foreach release,$(DISH_VIEW_RELEASES),$(DISH_VIEWS)/compare_release_$(release).txt)
	@status=0; for release in $(DISH_VIEW_RELEASES); do \
	  tail -1 $(DISH_VIEWS)/compare_release_$$release.txt | grep -q '^PASS' || status=1; \
	  echo "release $$release: $$(tail -1 $(DISH_VIEWS)/compare_release_$$release.txt)"; \
	done; exit $$status

$(DISH_VIEWS)/compare_release_%.txt: $(foreach corner,$(DISH_VIEW_CHECK_CORNERS),$(DISH_VIEWS)/dbf_dish_$(corner).lib \
  $(DISH_VIEWS)/port_clocks_$(corner).txt build/release_%/dbf_dish_$(corner).lib build/release_%/port_clocks_$(corner).txt) \
  flow/compare_views.py
	python3 flow/compare_views.py --new $(DISH_VIEWS) --reference build/release_$* \
	  --corners $(DISH_VIEW_CHECK_CORNERS) --report $@ > $@.log 2>&1; status=$$?; \
	  tail -1 $@.log >> $@; cat $@.log; exit 0

# Every layout is read from DEF, since release 1.2 is archived only so. The same layout
# read from its .odb extracts other wires and reaches the port registers 0.05 to 0.1 ns
# earlier at slow, which alone would fail the check.
PORT_CLOCKS = $(DISH_FLOW) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/port_clocks.tcl \
  VIEWS_DIR=$(CURDIR)/$(DISH_VIEWS)

$(DISH_VIEWS)/port_clocks_%.txt: $(call sums,$(DISH_BUILD)/results/6_final.def $(DISH_PORT_CLOCKS_SOURCES))
	rm -f $@
	$(PORT_CLOCKS) RUN_LOG_NAME_STEM=port_clocks_$* VIEW_CORNER=$* \
	  PORT_CLOCKS_LAYOUT=$(CURDIR)/$(DISH_BUILD)/results/6_final.def PORT_CLOCKS_FILE=$(CURDIR)/$@
	test -s $@

build/release_%/port_clocks_slow.txt: $(call sums,build/release_%/dbf_dish.def $(DISH_PORT_CLOCKS_SOURCES))
	rm -f $@
	$(PORT_CLOCKS) RUN_LOG_NAME_STEM=release_$*_port_clocks_slow VIEW_CORNER=slow \
	  PORT_CLOCKS_LAYOUT=$(CURDIR)/build/release_$*/dbf_dish.def PORT_CLOCKS_FILE=$(CURDIR)/$@
	test -s $@

build/release_%/port_clocks_fast.txt: $(call sums,build/release_%/dbf_dish.def $(DISH_PORT_CLOCKS_SOURCES))
	rm -f $@
	$(PORT_CLOCKS) RUN_LOG_NAME_STEM=release_$*_port_clocks_fast VIEW_CORNER=fast \
	  PORT_CLOCKS_LAYOUT=$(CURDIR)/build/release_$*/dbf_dish.def PORT_CLOCKS_FILE=$(CURDIR)/$@
	test -s $@
