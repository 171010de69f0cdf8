# Top synthesis with the partitions as boxes, timed by the partition views that the top's
# layout was built with (release 1.1's, flow/release_1.1.mk)
PARTITION_VIEWS ?= build/release_1.1
TOP_PARTITION_LIB = $(PARTITION_VIEWS)/dbf_dish_slow.lib
TOP_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/dish/dbf_dish.sv

build/lychee_dbf/synth/synth.v: $(call sums,tools/top_synth.tcl) $(call sums,constraints/lychee_dbf.func.sdc) $(call sums,$(TOP_RTL)) \
  $(TOP_PARTITION_LIB)
	mkdir -p build/lychee_dbf/synth
	$(SYNTH_EXE) --run-record build/lychee_dbf/synth/run.json tools/top_synth.tcl constraints/lychee_dbf.func.sdc \
	  build/lychee_dbf/synth $(TOP_PARTITION_LIB) $(TOP_RTL) \
	  > build/lychee_dbf/synth/synth.log 2>&1 || (tail -20 build/lychee_dbf/synth/synth.log; exit 1)
	tail -12 build/lychee_dbf/synth/synth.log
