# Synthesis and equivalence of the square derivative, from its copy of the sources
# (square/source.mk), with the released scripts and the derivative's module names
SQUARE_CPUS ?= 12-14
SQUARE_RUN = taskset -c $(SQUARE_CPUS)

# The copy's files are the released ones, known before it is made, with the two renamed
# modules' files under their new names
square_files = $(addprefix $(SQUARE_SOURCE)/,$(patsubst rtl/dish/dbf_dish.sv,rtl/dish/dbf_dish_sq.sv,$(patsubst rtl/top/lychee_dbf.sv,rtl/top/lychee_dbf_sq.sv,$(1))))
SQUARE_DISH_RTL = $(call square_files,$(wildcard rtl/common/*.sv) $(wildcard rtl/dish/*.sv))
SQUARE_TOP_RTL = $(call square_files,$(TOP_RTL))

.PHONY: synth-dish-sq synth-top-sq equivalence-dish-sq

# Partition, with the RTL's own parameter values. Its constraints source the released
# partition's, which synthesis reads beside them.
build/dbf_dish_sq/synth/synth.v: $(SQUARE_SOURCE_SUMS) \
  $(call sums,tools/synth.tcl constraints/dbf_dish_sq.func.sdc constraints/dbf_dish.func.sdc)
	mkdir -p build/dbf_dish_sq/synth
	$(SQUARE_RUN) $(SYNTH_EXE) --run-record build/dbf_dish_sq/synth/run.json tools/synth.tcl dbf_dish_sq constraints/dbf_dish_sq.func.sdc \
	  build/dbf_dish_sq/synth "" $(SQUARE_DISH_RTL) \
	  > build/dbf_dish_sq/synth/synth.log 2>&1 || (tail -20 build/dbf_dish_sq/synth/synth.log; exit 1)
	grep -E "FLOW-040|^(cells|registers|area|worst slack)" build/dbf_dish_sq/synth/synth.log

synth-dish-sq: build/dbf_dish_sq/synth/synth.v

# Top, with the partitions as boxes timed by release 1.4's partition view under the
# derivative's cell name, so that its synthesis does not wait for the partition's layout
SQUARE_PARTITION_LIB = $(SQUARE)/views/dbf_dish_sq_slow.lib

$(SQUARE_PARTITION_LIB): $(TOP_PARTITION_LIB)
	mkdir -p $(@D)
	sed -e 's/^library (dbf_dish_slow)/library (dbf_dish_sq_slow)/' -e 's/^\(  cell ("\)dbf_dish")/\1dbf_dish_sq")/' $< > $@.new
	test $$(grep -c '^  cell ("dbf_dish_sq")' $@.new) -eq 1
	mv $@.new $@

build/lychee_dbf_sq/synth/synth.v: $(SQUARE_SOURCE_SUMS) $(SQUARE_PARTITION_LIB) \
  $(call sums,tools/top_synth_sq.tcl tools/top_synth.tcl constraints/lychee_dbf.func.sdc)
	mkdir -p build/lychee_dbf_sq/synth
	$(SQUARE_RUN) $(SYNTH_EXE) --run-record build/lychee_dbf_sq/synth/run.json tools/top_synth_sq.tcl constraints/lychee_dbf.func.sdc \
	  build/lychee_dbf_sq/synth $(SQUARE_PARTITION_LIB) $(SQUARE_TOP_RTL) \
	  > build/lychee_dbf_sq/synth/synth.log 2>&1 || (tail -20 build/lychee_dbf_sq/synth/synth.log; exit 1)
	tail -12 build/lychee_dbf_sq/synth/synth.log
	test $$(grep -c '^ *dbf_dish_sq u_dish[0-3] ' $@) -eq 4

synth-top-sq: build/lychee_dbf_sq/synth/synth.v

# Equivalence of the placed partition with the derivative's RTL, as for the released
# partition (tools/tools.mk), with the job's top names changed
SQUARE_DISH_EQ = $(realpath build)/dbf_dish_sq/eq
SQUARE_DISH_PLACED = build/dbf_dish_sq/placed

equivalence-dish-sq: $(SQUARE_DISH_PLACED)/timing.rpt build/dbf_dish_sq/synth/synth.v $(call sums,tools/dbf_dish.eq.yaml)
	rm -rf $(SQUARE_DISH_EQ) && mkdir -p $(SQUARE_DISH_EQ)/in
	$(SYNTH_EXE) ref --top dbf_dish_sq $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(SQUARE_DISH_EQ)/in/ref.v $(SQUARE_DISH_RTL) \
	  > $(SQUARE_DISH_EQ)/ref.log 2>&1 || (cat $(SQUARE_DISH_EQ)/ref.log; exit 1)
	python3 tools/drop_port.py scan_out $(SQUARE_DISH_PLACED)/dbf_dish_sq.v $(SQUARE_DISH_EQ)/in/net.v
	cp -r build/dbf_dish_sq/synth/stages $(SQUARE_DISH_EQ)/in/stages
	sed -e 's|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	  -e 's|^\(verilog_design[12]_top:\) dbf_dish$$|\1 dbf_dish_sq|' tools/dbf_dish.eq.yaml > $(SQUARE_DISH_EQ)/job.yaml
	test $$(grep -c '^verilog_design[12]_top: dbf_dish_sq$$' $(SQUARE_DISH_EQ)/job.yaml) -eq 2
	cd $(SQUARE_DISH_EQ) && $(SQUARE_RUN) $(EQUIV_EXE) --config job.yaml > eq.log 2>&1; status=$$?; tail -20 eq.log; exit $$status
