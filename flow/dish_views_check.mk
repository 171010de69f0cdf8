# Partition's port arcs and port-register clock arrivals against release 1.2's
DISH_VIEW_CHECK_CORNERS = slow fast
DISH_PORT_CLOCKS_SOURCES = $(DISH_VIEWS)/dbf_dish.sdc flow/dbf_dish/port_clocks.tcl

.PHONY: check-dish-views

check-dish-views: $(foreach corner,$(DISH_VIEW_CHECK_CORNERS),$(DISH_VIEWS)/dbf_dish_$(corner).lib \
  $(DISH_VIEWS)/port_clocks_$(corner).txt $(R12_DIR)/dbf_dish_$(corner).lib $(R12_DIR)/port_clocks_$(corner).txt) \
  flow/compare_views.py
	python3 flow/compare_views.py --new $(DISH_VIEWS) --reference $(R12_DIR) \
	  --corners $(DISH_VIEW_CHECK_CORNERS) --report $(DISH_VIEWS)/compare_release_1.2.txt

# Both layouts are read from DEF, since release 1.2 is archived only so. The same layout
# read from its .odb extracts other wires and reaches the port registers 0.05 to 0.1 ns
# earlier at slow, which alone would fail the check.
PORT_CLOCKS = $(DISH_FLOW) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/dbf_dish/port_clocks.tcl \
  VIEWS_DIR=$(CURDIR)/$(DISH_VIEWS)

$(DISH_VIEWS)/port_clocks_%.txt: $(call sums,$(DISH_BUILD)/results/6_final.def $(DISH_PORT_CLOCKS_SOURCES))
	rm -f $@
	$(PORT_CLOCKS) RUN_LOG_NAME_STEM=port_clocks_$* VIEW_CORNER=$* \
	  PORT_CLOCKS_LAYOUT=$(CURDIR)/$(DISH_BUILD)/results/6_final.def PORT_CLOCKS_FILE=$(CURDIR)/$@
	test -s $@

$(R12_DIR)/port_clocks_%.txt: $(call sums,$(R12_DIR)/dbf_dish.def $(DISH_PORT_CLOCKS_SOURCES))
	rm -f $@
	$(PORT_CLOCKS) RUN_LOG_NAME_STEM=release_1.2_port_clocks_$* VIEW_CORNER=$* \
	  PORT_CLOCKS_LAYOUT=$(CURDIR)/$(R12_DIR)/dbf_dish.def PORT_CLOCKS_FILE=$(CURDIR)/$@
	test -s $@
