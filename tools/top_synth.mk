# Top synthesis with the partitions as boxes, timed by release 1.4's partition views
# (flow/release_1.4.mk), whose ports the new partition keeps, so that the top's synthesis
# does not wait for the partition's layout
TOP_PARTITION_LIB = $(R14_DIR)/dbf_dish_slow.lib
TOP_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/dish/dbf_dish.sv

build/lychee_dbf/synth/synth.v: $(call sums,tools/top_synth.tcl) $(call sums,constraints/lychee_dbf.func.sdc) $(call sums,$(TOP_RTL)) \
  $(TOP_PARTITION_LIB)
	mkdir -p build/lychee_dbf/synth
	$(SYNTH_EXE) --run-record build/lychee_dbf/synth/run.json tools/top_synth.tcl constraints/lychee_dbf.func.sdc \
	  build/lychee_dbf/synth $(TOP_PARTITION_LIB) $(TOP_RTL) \
	  > build/lychee_dbf/synth/synth.log 2>&1 || (tail -20 build/lychee_dbf/synth/synth.log; exit 1)
	tail -12 build/lychee_dbf/synth/synth.log
